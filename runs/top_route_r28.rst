Top, run 28: leaf buffers at their registers, a shorter trunk step along x, and the post-route ECO
====================================================================================================

Run 28 builds the top again from run 27's placement (the current RTL, on the
partition of run 25 and its views), from the clock tree stage to GDS. The
flow is run 27's with three changes to the top's clock trunk
(flow/rwc_top/clock_trunk.tcl), each for a cause read on run 27
(runs/top_route_r27.rst):

- leaf buffers of the banks' gated trees are moved to the centre of their
  registers, and wide leaves are split (``gather_leaves``, commit 7dd5b41):
  run 27 missed the clock slew limit at TT on 147 registers, from leaf
  buffers 30 to 80 um from them;
- along x the main runs of the fab_clk, scan_clk and south trunks place
  their buffers at most 80 um apart, where they were 140 um (commit
  97e3a82): runs along x are routed on M6, which extraction makes about
  three times as resistive as M7, and two 120 um steps on M6 carried most of
  the 60 ps by which the routed trunk reached the partitions' pins late;
- the link ports' buffers are SLVT, as the fab_clk port's is (commit
  31b7542). A first start of the run took them out, since each port drives
  one partition pin 6 um away; sign-off wants a buffer at every port that
  switches, so that start was stopped at the start of its detailed route and
  the run was made again from the tree stage.

The chain runs the post-route ECO (``5_8_post_eco``) and its second route
(``5_9_post_route``), on 10 threads as the first route, for the first time
on the current RTL.

Clock tree to global route
--------------------------

The stages' own sessions (mode full unless named; ps)::

    stage                     setup (SS)   hold (FF)   area
    4_2_repair (after hold)   +10.34       +8.74       89,744 um2 (55%), 1,852 hold buffers
    4_3_hold_half             +1.74        +14.82      89,744 um2
    4_4_hold_shift            (shift)      +19.00      89,744 um2
    5_1_groute                -6.32        +16.11      89,850 um2 (55%), 8 hold buffers

Run 27 read -2.87 and +14.71 after the tree with 613 hold buffers, and +5.00
and +15.14 at global route. The tree stage reports::

    link clocks: 8 buffers on 8 ports sized to BUFx12f_ASAP7_75t_SL
    fab_clk trunk: partition pins at 365.6 ps, the top's sinks aimed at 613.0 ps
    fab_clk trunk: 180 leaf buffers moved to their registers, 89 copies for split leaves
    fab_clk trunk: trim put in 812 pads at 534 leaves and took out 0, against 613.5 ps

The estimate puts the partitions' pins 16.7 ps later than in run 27 (348.9
ps), since it gives M6 the resistance of M7 and so counts only the two
added buffers of each main run. On the clock-first stage's global routes the
registers' clock pins read (the flow's session with ``estimate_parasitics
-global_routing``)::

    TT: worst slew 55.3 ps, 0 of 20,550 over 60 ps    (run 27: 133.1 ps, 147 over)
    SS: worst slew 62.7 ps, 12 over 60 ps; latest register 678.0 ps

Route, setup swaps and the post-route ECO
-----------------------------------------

The detailed route (``5_2_route``) took 1 h 47 min on 10 threads (peak
35.3 GB, with the constraint audits of run 27 beside it), through 48,331,
7,664, 5,186, 145, 4, 1, 1 and 0 violations; 1,945,802 um of wire (M6
362,050 um, M7 30,956 um). Run 27's took 1 h 39 min alone.

``5_7_setup_swap`` on it, extracted, mode full (ps)::

    setup swap: before      worst slack max -23.86     worst slack min +4.33
    setup swap: 47 swaps

Run 27 read -49.33 and -28.44 there, before 251 swaps. The stage's own
figure after its swaps (-1011.52 ps) is not what the paths read, as on run
24 and run 27; the post-route ECO's first session on the same database,
extracted anew, reads::

    post eco full: before                           setup +2.39    hold +4.33   (TNS 0)
    slew and capacitance: 839 buffers in 568 nets, then 146 in 182; 148 cells resized
    post eco full: after the setup repair           setup +10.68   hold -2.34
    12 hold buffers
    post eco full: after the repairs, new nets without wires
                                                    setup +10.68   hold +8.06
    post eco full: 1164 cells added or changed, 1797 nets to route again

The second route (``5_9_post_route``, every signal wire taken off and the
level routed again on the kept guides) took 1 h 38 min on 10 threads (peak
35.9 GB), through 48,118, 7,538, 4,859, 167, 6 and 0 violations; 1,945,094
um of wire (M6 350,713 um, M7 30,733 um). Run 20's, on 8 threads, took about
3 h. The final database and its GDS followed (``6_finish``, ``gds``), and
the picture (runs/rwc_top_route_r28.png, ``make
build/rwc_top/reports/final_layout.png``).

The routed top after the second route
-------------------------------------

A session of the flow's own, as the ECO stages open one (``open.tcl``,
``mode_session.tcl`` and ``extract_routed`` of flow/extract.tcl, both
corners loaded, the SPEF extracted from the database), on
``5_9_post_route.odb``, one session a mode (ps)::

    mode full:  setup -25.81 at SS (TNS -167.66), hold +4.00
    mode half:  setup -25.81 at SS (TNS -167.66), hold +4.00
    mode shift: setup +927.57, hold -35.32 at FF (-34.06 at SS)
    slew: 1 pin over 320 ps in every mode (wire48717/A, 369.07 ps)

    setup misses (mode full, SS): u_miss_engine/u_put/buffer[302] D -25.81,
        buffer[46] D -24.20, buffer[174] D -13.47
    hold miss (mode shift): u_bank0/u_resp/g_queue[4].payload_q[27] SI -35.32
        (the scan input that run 27's sign-off read at -23.3 ps)

In these sessions hold in modes full and half has no miss and one pin is
left over the slew limit. The second route, which lays every wire again, took setup from +10.68 ps (the ECO's
session, new nets unwired) to -25.81 ps; in run 27 the setup swaps after the
first route did that work, and no stage followed the second. The post-route
ECO repairs in mode full with the scan inputs held (``POST_ECO_HELD_rwc_top``),
so the shift miss on a scan input is outside its reach.

The flow now runs the setup swaps again after the second route
(``5_10_setup_swap``, added after run 28's second route), and run 28's final
database, GDS and picture were made again from it::

    setup swap: before      worst slack max -25.81     worst slack min +4.00
    setup swap: 28 swaps
    setup swap: after       worst slack max +2.78      worst slack min +4.00

The same sessions on the final database (ps)::

    mode full:  setup +2.78 (TNS 0), hold +4.00
    mode shift: setup +927.57, hold -35.32 at FF on the one scan input above
    slew: 1 pin over 320 ps (wire48717/A, 369.07 ps)

These are the flow's figures.

Sign-off of the final database
------------------------------

``signoff run --only parasitics,slack,electrical,corners,routing,placement,grid,power,ir,lvs``
on the final database took 1 h 53 min and gives SIGNOFF PARTIAL: lvs,
placement, grid, power, parasitics, corners, ir and routing pass, slack and
electrical stay open::

    OPEN  electrical   16 of 19 items passed
    OPEN  slack        51 of 54 items passed
    setup/full/SS   0.002226 ns, rtr_out_credit[0] to u_fabric_port/in_credit[0]
    hold/full/FF    0.004 ns, u_bank1/wr_put_id[0] to u_miss_engine/u_put/order_q[1][14]
    hold/shift/SS  -0.025755 ns, hold/shift/TT -0.032052 ns, hold/shift/FF -0.030807 ns
        scan_in[32] to u_bank0/u_resp/g_queue[4].payload_q[27] SI (one endpoint)
    slew/full/SS    1 pins over; worst wire48717/A 0.3691 ns (at most 0.32), in every mode

    power 218.99 mW, IR drop 1.43% (9.98 mV), die 167,232.6 um2,
    114,273 placed cells, 1,945,095 um of wire, 0 router violations

Sign-off agrees with the flow's sessions. Setup and hold in modes full and
half pass at every corner, and the two misses left are the ones the flow
showed. The shift miss is one buffer from scan_in[32] into a scan input of
bank 0's response queue, whose clock comes 84 ps after the inputs'
reference register (u_miss_engine/u_put/wd_pull_id[3]) at FF. The top runs
no ECO rounds (``ECO_rwc_top`` is 0), and the post-route ECO repairs in mode
full with the scan inputs held, so nothing repaired shift hold after the
tree. The slew miss is a load of a buffer that the post-route ECO added,
timed there without its wire.

Two flow changes follow from this for the next layout. The post-route ECO
runs a second time in mode shift (``5_8_post_eco_shift``), repairing hold
alone, and ``5_10_setup_swap`` also swaps the driver of a pin over the slew
limit to a faster flavour where its hold slack allows. Their trials on this
run's databases are below.

``make views-rwc_top`` then wrote the top's hand-off views from run 28's
final database in about 20 minutes: its LEF, its Liberty at SS, FF and TT
(one corner a session), its netlist, its SPEF (289 MB) and the SDC of the
three modes. A CI run of ``.ci/run`` on a fresh clone of this commit's
parent passed.

Trials of the two flow changes
------------------------------

Both ran as scratch sessions of the flow's scripts on this run's databases,
3 threads each, outside ``make``.

``post_eco.tcl`` in mode shift on ``5_8_post_eco.odb`` (hold repair alone,
new nets without wires, ps)::

    post eco shift: before                           setup +927.85   hold -51.95
    [INFO RSZ-0046] Found 58 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 44 hold buffers.
    post eco shift: after the repairs                setup +927.85   hold +8.08
    post eco shift: 44 cells added or changed, 88 nets to route again

The stage now sits between ``5_8_post_eco`` and the second route, so the
second route lays these 88 nets with the rest. Its effect on the routed
figure is not measured: that needs a second route of its own (about 1 h 40
min), which was not run on run 28.

``setup_swap.tcl`` with ``SWAP_CELLS=any`` on ``5_9_post_route.odb``: the
setup swaps as before (-25.81 to +2.78 ps), then the slew passes::

    setup swap: slew pass 0, 11 drivers of pins over the limit, 11 swapped
    setup swap: slew pass 1, 3 drivers of pins over the limit, 2 swapped
    setup swap: slew pass 2, 3 drivers of pins over the limit, 0 swapped

    u_channel3/rsp_data[110]     320.00  393.49  -73.49 (VIOLATED)
    wire48717/A                  320.00  339.40  -19.40 (VIOLATED)
    u_channel3/rsp_snp_line[18]  320.00  333.40  -13.40 (VIOLATED)

The driver of wire48717/A (wire48718, a BUFx2 that the post-route ECO added)
went from L to SLVT, which took the pin from 369.07 to 339.40 ps in this
session, still 19.40 ps over. A flavour swap keeps the cell's footprint and
its wires, and no further flavour is left for these drivers, so the last
three need a larger cell and a route of their nets. The two partition pins
read over the limit here, with both corners loaded and the partition's
Liberty pin limit applied; sign-off's electrical check did not list them.
The stage keeps the pass, since every swap it makes removes slew that a
later route would otherwise carry. The cause is that the post-route ECO
times its new nets without wires, which the flow cannot change in this
release (EST-0104, noted in flow/rwc_top/backend.tcl).

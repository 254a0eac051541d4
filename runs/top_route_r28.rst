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

These are the flow's figures; run 28 has no sign-off run yet, and no flat
timing or trunk walk, which read the sign-off SPEF.

``make views-rwc_top`` then wrote the top's hand-off views from run 28's
final database in about 20 minutes: its LEF, its Liberty at SS, FF and TT
(one corner a session), its netlist, its SPEF (289 MB) and the SDC of the
three modes. A CI run of ``.ci/run`` on a fresh clone of this commit's
parent passed.

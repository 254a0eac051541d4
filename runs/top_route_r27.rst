Top, run 27: the current RTL laid out on run 25's views
=======================================================

Run 27 builds the top of the current RTL (the writer's snoop, the banks'
read-data slot schedule) on the partition of run 25 and its views, from
global placement to GDS. Synthesis, the floorplan and scan swap are run 26's
(80,090 cells without buffers, 86,173 in all). The flow is that of run 24
with three changes, each for a cause read on run 26 or run 21:

- the top's SDC of modes full and half time the link clocks propagated at
  every stage (commit 3645d88);
- the top's clock leaves are clustered as the partition's are, 24 sinks over
  at most 30 um, where they were 30 over 60 (commit 11835cb);
- the chain runs ``5_2_route``, ``5_7_setup_swap``, ``6_finish`` and the GDS
  with ``POST_ECO_rwc_top=0`` on make's command line, as run 24 did: the
  post-route ECO's second route took about 3 h in run 20 and did not fit the
  session. The ECO rounds stay off at the top, as by default.

Placement: the link clocks as ideal clocks
------------------------------------------

Run 26 placed the top and read -295.9 ps in mode full (TNS -246,742 ps),
where run 24 had read -41 ps at the same stage. The worst paths were every
link input into its partition::

    ch2_rx_flit[187] (in)  400.0 input delay, 441.7 at u_channel2/rx_flit[187]
    clock lnk_full2 (rise edge)          1000.0
    clock uncertainty                     -30.0
    macro clock tree delay               -347.5
    library setup time                   -476.8
    slack (VIOLATED)                     -295.9

The partition's view gives the link clock a tree of 347.5 to 416.9 ps past
its pin (min and max clock tree path at SS), and its setup arcs count from
the pin. With an ideal clock OpenSTA takes the clock's edge as the time at
the partition's registers and subtracts that tree to reach the pin, which
is right for fab_clk (the trunk aims the partitions' pins early by it), but
the link clocks reach no register at the top: each runs from its port
through one buffer to its partition's pin. Timed propagated on the same
placed database the same path read +82.8 ps, and the worst link paths were
four rx_credit[0] outputs at -11.6 ps. With the link clocks propagated in
the SDC the top was placed again::

    stage                      run 26                  run 27
    placed, mode full (SS)     -295.9 (TNS -246,742)   -45.2 (TNS -1,150)
    placed, mode half (SS)     -34.5                   -45.2 (TNS -985)

Every miss left at placement is a fab_clk path inside the top
(``u_cfg_decode/state[3]`` into ``u_bank3/l0_line[2]``, bank 0's response
queue into its snoop block).

Clock tree to global route
--------------------------

The stages' own sessions::

    stage                     setup (SS)   hold (FF)   area
    4_2_repair (after hold)   -2.87        +14.71      89,711 um2 (55%), 613 hold buffers
    4_3_hold_half             -0.17        +17.17      89,711 um2
    4_4_hold_shift            (shift)      +17.17      89,711 um2
    5_1_groute                +5.00        +15.14      89,811 um2 (55%), 18 hold buffers, no overflow

The trunk aimed the partitions' fab_clk pins at 348.9 ps and the top's sinks
at 596.3 ps, as in run 24 (347.9 and 596.0).

A first attempt raised the hold margin of the repairs after the tree from 25
to 60 ps, to cover the 55 ps that run 24 lost at FF from global route to the
routed top. After the tree 32,980 endpoints lay short of 60 ps (17.1 ns in
all), and the attempt was stopped ahead of its hold repair; the margin is
back at 25.

Clock slew at the registers
---------------------------

Run 21's routed top missed the clock slew limit at TT (155.89 ps against 60,
144 of 20,497 registers). The smaller leaves did not mend it. On this
run's global routes (the clock-first stage's guides, estimated at TT) the
registers read::

    worst 133.1 ps at u_bank2/l2_mt_match[2] CLK, 147 of 20,550 over 60 ps

The nets behind the misses are the trees of bank 2's and bank 3's clock
gates (``l2_clk``, ``m_clk``, ``u_wb/entry_clk``), each driving 5 to 19
registers. Their drivers are strong (BUFx12 and BUFx16f, 10 to 20 ps of
slew at the output), but sit 30 to 80 um from the registers: the buffer of
``clknet_3_1_0_u_bank2/l2_clk`` stands at (425.2, 59.1) and its 12 registers
at x 371 to 390, y 89 to 95. That wire, routed low, makes the slew.

Route and setup swaps
---------------------

The detailed route (``5_2_route``) took 1 h 39 min on 10 threads (peak
35.0 GB), through 48,024, 7,389, 5,043, 135, 2, 1, 1 and 0 violations;
1,946,669 um of wire (M6 371,854 um, M7 31,699 um). Run 24's took 2 h 23 min.

``5_7_setup_swap`` on it, extracted, mode full::

    setup swap: before      worst slack max -49.33     worst slack min -28.44
    setup swap: 251 swaps to a faster flavour in five passes

The stage's own figures after its first pass are not to be read at the top
(the timer's worst slack after swaps interleaved with hold queries, as in
run 24, runs/top_route_r24.rst); the figures below come from sign-off.
The final database and its GDS followed (``6_finish``, ``gds``).

Flat timing of the routed levels
--------------------------------

``make flat-timing CHECK_STAGE=final`` on run 27's top and run 25's
partition, each with the SPEF and netlist of its own sign-off run with
``--only`` (runs/top_flat_timing_r27.txt)::

    setup_wns_ps full slow: -49.0       hold_wns_ps full fast: -28.4
    fab_clk insertion_ps full slow: max 700.4, min 588.7 (57,446 sinks)
    fab_clk skew_ps full slow: 111.8    fab_clk skew_ps full fast: 104.2
    lnk_full0 insertion_ps full slow: max 441.0, min 415.1 from lnk_full[0]
    lnk_full0 skew_ps full slow: 25.9
    hold_wns_ps shift slow: -5.1

This is the first measure of the link clocks from the top's own pins on a
routed top (the plan's table of targets counts them from there): 441.0 ps
at SS against 420. The setup miss is the one that sign-off reads below.
The failing cases of the check (``make flat-timing-fails``) were run as a
whole for the first time, on the placed top of run 27 and the placed
partition of run 25, and fail as they must::

    FAIL lnk_full0: no registers found      (rate mux cut)
    FAIL shift: 56052 scan inputs without a hold check, e.g. u_bank0/g_miss[0].chan_q[0]$_DFF_P_/SI
    lnk_full0 insertion_ps full slow: max 2623.9 ... FAIL   (four hold cells ahead of the pin)
    lnk_full1 insertion_ps full slow: max 2281.6 ... FAIL
    flat_timing fails on a rate mux that drives nothing, on untimed scan inputs and on a late link pin, as it must

Leaf buffers beside their registers (after run 27)
--------------------------------------------------

The clock slew at the registers comes from leaf buffers standing far from
their registers, not from the leaves' size. A step added to the top's clock
trunk (``gather_leaves`` in flow/rwc_top/clock_trunk.tcl, called where the
tree stage trims the taps) moves each leaf buffer whose registers lie more
than 20 um from it to the centre of their box, splits a leaf whose
registers still lie beyond that into two with a copy of its buffer, and
moves the tree builder's dummy loads with their buffer. In a scratch run of
the tree stage and the clock-first stage on run 27's placement (3 threads,
outside the build)::

    fab_clk trunk: 180 leaf buffers moved to their registers, 89 copies for split leaves

    registers' clock pins at global route   run 27      with the step
    TT: worst slew, pins over 60 ps          133.1, 147  55.3, 0
    SS: worst slew, pins over 60 ps          135.4, 240  62.6, 12
    SS: latest register                      642.1 ps    654.9 ps

The step costs 12.8 ps at the latest register at SS, since each moved
buffer's input wire grows by what its output wire loses. It is committed
after run 27 and has not been routed.

Sign-off with --only, scan shift and views
------------------------------------------

``signoff run signoff/rwc_top.toml --only
parasitics,slack,electrical,corners,routing,placement,grid,power,ir,lvs -j 6``
on the final database, with the partition of run 25, 1 h 30 min to its
timing checks::

    PASS  grid         7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  lvs          7 of 7 items passed (the GDS traced to the cells' pins;
                       rwc_channel traced to its pins, not inside)
    PASS  parasitics   3 of 3 items passed
    PASS  corners      14 of 14 items passed
    PASS  routing      6 of 6 items passed
    OPEN  slack        47 of 54 items passed
      setup/full/SS: -0.044701 ns, u_channel0/wd_beat[0] to
        u_miss_engine/u_put/g_beat[0].u_gate/u_icg/ENA; 3 of 46484 endpoints
        miss, by 0.09708 ns in all (the same in half)
      hold/full/FF: -0.028439 ns, u_bank1/wr_line[9] to
        u_bank1/u_snoop/victim_lines[63]; 564 of 46475 endpoints miss, by
        4.577 ns in all (the same in half and shift)
      hold/shift/SS: -0.023304 ns, scan_in[32] to
        u_bank0/u_resp/g_queue[4].payload_q[27] SI; 1 endpoint (TT -0.019192)
    OPEN  electrical   7 of 19 items passed
      slew/full/SS: 174 pins over; worst u_rd_xbar/rsp_data[874] SI 2.619 ns
      slew at TT 17 pins, at FF 7 pins (every mode)
      capacitance/shift/SS: 9 pins over; worst input31974/Y 123 fF (92.16)
    ERROR power, ir    the partition's sign-off report was not where the
                       top's configuration reads it (build/signoff/rwc_channel)

With that folder linked to the partition's whole run of run 25, ``--only
power,ir -j 4``::

    PASS  power        12 of 12 items passed (each rwc_channel with its 8.849 mW)
    PASS  ir           2 of 2 items passed
    figures: power_mw=218.43, ir_drop_pct 1.44 (10.05 mV)

With the partition's 0.328% the two levels drop 1.76% against 3%, added by
hand. The first run's routing check passed last (6 of 6 items, 1 h 44 min
into the run); that run took 1 h 44 min in all.

On the setup path the partition's wd_beat[0] leaves 556 ps after its
fab_clk pin, crosses two wire buffers and three gates of the put engine,
and reaches the enable of a clock gate that is clocked 420.8 ps after the
capturing edge, from an early tap. The hold misses lie inside the banks and
the request crossbar, as in run 24, from skew inside the top.

The post-route ECO (``5_8_post_eco``) mends exactly the hold and slew
classes above beside their pins; it and its second route did not fit.

``make scan-shift-rwc_top CHECK_STAGE=final`` on the routed netlists of run
27 and run 25: 40 chains of 1,483 to 2,564 flops, 69,284 scan flops, 2,644
shift cycles in 1,886 s, SCAN_SHIFT PASS.

``make views-rwc_top`` wrote the top's LEF, its Liberty at SS, FF and TT (one
corner a session), its netlist, SPEF (281 MB) and the SDC of the three modes
from the final database in about 17 minutes.

The routed trunk, buffer by buffer
----------------------------------

The final database of run 27 with the sign-off SPEF at SS, mode full, in
one session (arrival at each trunk buffer's input and output, ps)::

    fab_trunk_0      in  52.0  out  73.4   input slew  32.6
    fab_trunk_1      in  85.5  out 107.3               40.9
    fab_trunk_2      in 128.4  out 152.6               67.5
    fab_trunk_3      in 193.3  out 221.6              127.3
    fab_trunk_w_0    in 264.6  out 293.3              135.3
    fab_trunk_w_1    in 309.1  out 332.8               56.2
    fab_trunk_ww_0   in 350.4  out 374.5               59.8
    fab_trunk_ww_pin in 395.9  out 418.1               71.3
    u_channel0..3/fab_clk   409.4 to 418.4 (the tree stage aimed them at 348.9)

Two nets carry most of the gap: ``fab_trunk_2`` to ``fab_trunk_3`` (40.7 ps
of wire, 127 ps of slew at the far end) and ``fab_trunk_3`` to the west and
east branches (43.0 ps, 135 ps of slew), each driven by one BUFx12f over a
long span. Every other trunk net takes 12 to 21 ps. More repeaters on those
two spans, or the trunk's aim taken from routed figures, is the next step
for fab_clk's insertion.

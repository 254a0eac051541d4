Top, run 15: rebuilt on the partition of run 14 with the flow's mends
======================================================================

Run 15 rebuilds the top from synthesis with every flow change made after
run 13, on the views of the partition of run 14 (runs/channel_fourth_route.rst),
through global route. It was not detailed-routed in this session: the top's
detailed route took 5 h 23 min on 8 threads in run 13, longer than what was
left, and the router cannot resume a stopped run.

What changed against run 13
---------------------------

- Synthesis maps register arrays word by word, so that the netlist's
  registers keep the RTL's names: 85,769 cells, 79,768 without buffers
  (run 13: 79,431), 20,497 flops, 9.6% SLVT.
- Tie cells get one load each at the floorplan (472 ties). Placed next to
  loads that had no place yet, the first try left them off the rows and over
  a macro, and the power grid's connectivity check stopped the grid stage
  (PSM-0069 on 472 instances); they are now left unplaced for global
  placement.
- ``test_mode`` is buffered at global route, and repair keeps 10% of slew
  and 20% of load in hand.
- The reworked fab_clk trunk (runs/top_clock_tree.rst) and a scan_clk trunk
  beside it (below).
- Setup and hold margins at the top's repair of 30 and 25 ps (10 and 5
  before), for what routing cost run 13: +9.9 ps of setup and +5.2 ps of hold
  at global route became -22.6 and -20.9 ps at sign-off.

The scan clock at the partitions
--------------------------------

In mode shift the root mux passes ``scan_clk`` down the fab_clk trunk to the
top's registers and to the partitions' ``fab_clk`` pins, while each partition
clocks its registers from its own ``scan_clk`` pin. Placement had buffered
that pin's net as data (one BUFx6f for the four pins across the die), so in
flat timing of mode shift the partitions' registers clocked about 1.1 ns
after the top's. The trunk script now drives the four ``scan_clk`` pins by a
copy of the fab_clk H-tree: a cell of the root mux's kind with its other
inputs tied, so that it passes ``scan_clk`` alone, then the same buffers and
splits one row band below the fab_clk trunk. Timed in mode shift at SS on
run 13's placement after the tree::

    u_channel0/scan_clk slow rise 337.9 slew 9.8
    u_channel0/fab_clk  slow rise 350.1 slew 9.9
    u_channel3/scan_clk slow rise 335.7 slew 9.7
    u_channel3/fab_clk  slow rise 350.4 slew 10.1

The scan_clk pins come 13 to 15 ps ahead of the fab_clk pins, since the root
mux also drives the south trunk. The partition's views carry no scan_clk
arcs, so only flat timing of mode shift judges this, on a routed top.

The trunk's step
----------------

After the tree the partitions' pins are reached at 348 ps at SS: 52 ps in the
port buffer and the root mux, then eight buffers over the 712 um to the
northeast pin, about 42 ps a step of 121 um on the spine. The partitions' own
trees then take their registers to 575 to 614 ps, past the 600 ps target. A
step of 170 um (one buffer fewer on the spine and on each first split) was
tried on the same placement and was slower: 65 ps a step, the pins at 368 ps.
The wire dominates at this spacing, so the step stays at 140 um. What is left
is a wider trunk wire (M6 allows 0.16 um, five times the default), which the
estimate cannot show before extraction and which has not been tried.

Arrivals of fab_clk after the tree, from the pin, with the partitions'
registers taken from the view's clock tree path plus the offset that the
routed partition shows (``make clock-groups``)::

    fab_clk arrival from the pin at slow (ps)
    group            sinks     mean      min      max   spread
    SRAM                26    582.9    572.4    597.3     24.9
    all sinks        20531    584.5    556.3    615.1     58.8
    fab_clk arrival from the pin at fast (ps)
    SRAM                26    373.6    365.6    383.2     17.6
    all sinks        20531    385.0    361.2    420.2     59.0

Skew is within the 100 ps target at both corners in this estimate; the
latest sinks miss the 600 ps insertion target by 15 ps at SS.

Repair
------

After the tree, setup repair reached +29.6 ps with 693 resized cells (630
threshold swaps). Hold repair against the 25 ps margin found 13,956
endpoints under it (worst -101.8 ps, an input register of the fabric port),
inserted 605 hold buffers (+1.5% area) and left +10.8 ps, with setup down to
+0.4 ps. The half and shift stages added 4 and 1 hold buffers.

Layout
------

``runs/rwc_top_groute.png`` is the placement after the global-route stage
(``make build/rwc_top/reports/groute_layout.png``, drawn by
``flow/picture.py``): the four partitions along the north edge, the SRAM row
along the south edge, and the top's cells gathered in the middle of the die
and between the SRAMs, with the west and east ends above the SRAM row nearly
empty.

Global route: the clock band
----------------------------

The first global route did not end. The top routes clock nets that drive no
register on M6 and M7 only (``clock_layers``, taken from the trunk work and
judged until now at the tree stage alone), and the tree builder gives its
root nets double spacing. On that narrow band the router dropped those rules
one net at a time (GRT-0273), each after another round of congestion
iterations, and after an hour it had run 80 iterations. The global-route
stage now takes the rule off every net when a level keeps its clock nets to
a narrower band than the default (640 nets here), and the same database then
routed with no overflow in 10 min 39 s (M6 31.0%, M7 2.5% used).

Repair at global route, on its parasitics at SS and FF together: 515 slew
misses mended with 356 buffers; setup from -67.8 ps (-97.8 against the 30 ps
margin, 1,329 endpoints) to one endpoint at -28.1 ps (``scan_out[31]``, whose
mode full bound is a 1 ns max delay from the northeast partition's last
chain register across the die); hold from -61.8 ps (1,424 endpoints, the
bank's ``u_resp/capture_line``) to +17.3 ps with 59 buffers. After the last
incremental route the stage closed at::

    worst slack max -66.76
    worst slack min 14.33
    tns max -2810.78
    Design area 89911 um^2 55% utilization.

So global route reads setup about 95 ps worse than the tree stage (+29.6 ps
there), where run 13 lost nothing between the two. The figures point to
the clock band. Timed on the same database in a session of its own, at SS alone::

    placement estimate:     worst slack max -107.61, min +40.81, tns -1780.64
    global-route estimate:  worst slack max -109.74, min +23.48, tns -7747.74
                            clock source latency u_bank2/_4403_/B 778.26 ps

The trunk itself is where the tree stage put it (the partitions' pins at 345
ps at SS under the placement estimate), but below the taps the clock arrives
up to 778 ps, against the 595 ps that the taps were aimed at. Every clock
net above the leaves is held to the band, the tree builder's short nets below
each tap and the 257 pads and 709 trim pads in series included, so each climbs
to M6 through the via stack and comes back down, while the estimate at the
tree stage prices them as M6 wire alone. This reading has not been checked
net by net: the skew report that would have listed the arrivals crashed in
OpenSTA (``ClkSkews::reportClkSkew``, signal 6). The band suits the trunk and its paths to the taps, not
the trees below them. The next run must keep only the trunk on M6 and M7
and judge it at global route, before any detailed route. This database is
not worth routing.

How the router picks the band, from OpenROAD's source
(``GlobalRouter::initClockNets`` and ``isNonLeafClock``, read, not run): at
the start of a global route every net of the timer's clock network is marked
CLOCK, and a CLOCK net that reaches no register clock pin or pad is held to
the clock layers. So marking the trees' nets as signals does not help while
the constraints are loaded; a first global route made before the SDC is read
would leave the marks as the flow sets them (CLOCK on the trunk, the hubs and
the paths to the taps only). That is the plan for the next run; it has not
been tried.

Detailed route, threads
-----------------------

To size the next route, the detailed route of this database ran on 10
threads for a while beside the analyses above and was stopped unfinished:
pin access took 7 min 45 s (6 min 06 s on 8 threads in run 13) and the
first pass reached 10% in 4 min 13 s with 2,396 violations (run 13: 3 min 59
s) and 50% in 24 min 49 s with 18,244 (run 13: 30 min 13 s and 20,231) at
26.4 GB, when it was stopped. Ten threads gain about a fifth on eight, so a
whole route of the top stays near four and a half hours.

The trunk alone on the band
---------------------------

The plan above was tried on the database before the global-route stage
(``4_4_hold_shift``), in a session of its own: every CLOCK net but the 188 of
the trunks, their hubs and the paths to the taps marked as a signal, the
double spacing taken off, a global route before the constraints were read
(the router then found no clock nets and kept those marks), then the
constraints and the global-route estimate at SS::

    band: 188 trunk nets kept as clock, 3488 clock nets marked as signals
    Global routing runtime = 00:09:20, no overflow
    worst slack max -143.61
    worst slack min -117.06
    tns max -23172.96
    clock pins: 20751, earliest 460.9 ps (the clock input of a clock gate
                in u_bank3/u_resp), latest 787.6 ps (u_bank1/u_resp/capture_line[10])

(The list takes clock gates' inputs with the registers' clock pins, so its
earliest figure is a gate's, which leads its registers by design; the latest
is a register's.) So the band is not the whole cause: with the trees below
the taps on the signal layers, registers still clock up to 788 ps, against
the 595 ps that the taps were aimed at.

A second trial set the same marks at the tree stage itself, once the tree
was built and again after the clock nets' repair, so that the trim balanced
the trees below the taps as signal wiring; then the same global route ahead
of the constraints. At the tree stage fab_clk then reached 558.4 to 628.9 ps
at SS (spread 70.5 ps, estimate, 856 trim pads), and at global route::

    band: 188 trunk nets kept as clock, 856 clock nets marked as signals
    Global routing runtime = 00:07:18, no overflow
    clock pins: 20751, earliest 460.2 ps (a clock gate's input, u_bank3/u_cg_m),
                latest 762.7 ps (u_bank2/u_wb/datas[8])

The latest register came 25 ps earlier, still 134 ps past the tree stage's
estimate, so the marks do not close the gap either. The trials changed no
committed stage. What remains to be found is which clock nets the global
route makes slower than the placement estimate, net by net along the path
to the latest registers; the skew report that would list the arrivals
crashed in OpenSTA (``ClkSkews::reportClkSkew``, signal 6), so a script of
our own has to walk them. That is the work for the next run, judged at
global route before any detailed route.

The clock net by net at global route
------------------------------------

A script of our own (``flow/clock_compare.tcl``, ``make clock-compare``)
walks the fab_clk network from the port, cell by cell, on the database
before the global-route stage (``4_4_hold_shift``), at SS in one session:
every clock cell's input and output arrival and slew and every sink's
arrival, first under the placement estimate, then after a global route as
the flow runs it (double spacing off, 30 congestion iterations) under the
global-route estimate. Over the 20,523 top sinks (``make clock-compare``;
excerpts of its three reports in runs/top_clock_compare.txt;
``clock_compare_global_route.txt``)::

    sink arrival, global route less placement: mean +79.4 ps, max +157.3 ps
    top sinks  placement 562.4 to 621.2 ps   global route 630.9 to 760.5 ps
    partition pins  placement 348.0 to 349.6 ps   global route 410.1 to 421.8 ps
    mean gain at the taps' inputs 74.5 ps (wire 62.9, cells 11.2)
    mean gain on the leaf nets 1.8 ps

(A first walk in a scratch session, with the same global route, read a mean
of +81.7 ps and a latest sink at 772.4 ps; the router's result is not quite
the same from one session to the next.)

So the gap lies above the taps, on the trunk and the paths to the taps, not
in the trees below them, which is why the two trials above (both about the
trees below the taps) left it. Each trunk net is a few picoseconds slower;
a few are much slower. On the path to the latest register
(``u_bank1/u_resp/capture_line[10]``)::

    net fab_south_1   placement 16.9 ps  global route 51.4 ps  slew 57 -> 156 ps
    net fab_south_2   14.0 -> 18.5       fab_south_w_1  6.5 -> 16.0
    net fab_south_we_0  8.0 -> 22.4      leaf net below the tap  20.1 -> 93.8 ps

``fab_south_1`` joins two buffers 120 um apart on one row (y = 38.6 um, in
the SRAM row); its route climbs to y = 75 um and back, with stretches on M4
and M5. Of the 1,402 clock nets above the leaves, 77 carry more than 20 um
of their guides below M6 (``fab_trunk_3``, a two-buffer trunk net: 152 um
on M2 to M5, 59 um on M6), so the band is a preference in the router, not a
bound. Over the SRAM row M1 to M4 are blocked by the macros, and M6 is the
only horizontal layer left for the signals that cross it; along the spine
the same layer carries the signals into the partitions.

The same walk after a global route of the clock nets above the leaves alone
(every other net marked special for that route, so the router leaves it
out; ``clock_compare_clock_only.txt``)::

    partition pins  349.9 to 351.7 ps   (placement 348.0 to 349.6)
    mean gain at the taps' inputs 4.5 ps (wire 7.1, cells -2.9)
    global routing runtime 14 s; M6 1.40%, M7 1.06% used

With the band to themselves the trunk nets route as the tree stage priced
them, within 2 to 3 ps at the partitions' pins. The gap is the trunk's
competition with the signal nets in one global route, not the estimate at
the tree stage. (The path and net figures above come from the first walk,
made in a scratch session; the make target's own figures for those nets
differ by a few picoseconds, ``fab_south_1`` reading 16.9 -> 41.3 ps.)

Clock first
-----------

Three ways to give the clock its routes ahead of the signals were tried on
the same database:

- A detailed route of the clock nets above the leaves alone, every other net
  marked special, so that the signals would route round real wires. Its
  first pass took 45 minutes on 5 threads at 20 GB, since the router walks
  the whole die whatever it has to route, and the second was as slow; it
  was stopped. Too slow for a stage.
- A global route of the clock nets alone, then of the signals with the
  clock's gcells made smaller by region adjustments. The adjustments raised
  the capacity of M6 and M7 instead of lowering it (M6 from 2,027,852 to
  2,387,505 tracks), whatever the figure given, so this was dropped; the
  router's region adjustment replaces the layer adjustment (0.25) on the
  gcells that it names.
- A global route of the clock nets alone (every other net marked special),
  their guides kept, then a global route of the signals with the clock nets
  marked special in turn, and the clock's guides put back. A later session
  reads both sets of guides from the database for its estimate (the router
  loads them when it holds no routes of its own) and for its incremental
  routes, and the detailed router routes on them. This is the new stage
  ``5_0_clock_first`` (``flow/clock_first.tcl``), used by the top
  (``CLOCK_FIRST_rwc_top``).

Its two forms, each followed by the unchanged global-route stage (repair at
SS and FF), on ``4_4_hold_shift`` of run 15::

                                  clock nets above      the whole clock
                                  the leaves first      network first
    nets routed first             2,022                 3,670
    partition pins (SS)           352.6 to 354.4 ps     352.7 to 354.5 ps
    top sinks (SS)                up to 656.5 ps        578.0 to 638.1 ps
    worst sink gain on placement  +53.7 ps              +28.8 ps
    stage close: setup / hold     -41.59 / +10.86 ps    -26.08 / +13.55 ps
    setup TNS                     -695.4 ps             -407.4 ps

against 410 to 422 ps at the pins, 772 ps at the latest sink and setup
-66.76 ps (TNS -2,810.8 ps) with one global route of every net. With only the
upper nets first, the leaf nets still met the signals, and one of them
(13 registers of ``u_bank1/u_resp``, on M2 and M3) took 110 ps of wire and
404 ps of slew. The whole network goes first: ``CLOCK_FIRST_rwc_top = all``.
The clock's global route takes 18 s and the signals' 5 min; M6 is 31.4% used
and no layer overflows.

At SS in a session of its own, the stage's database reads setup -21.93 ps
(TNS -311.2 ps) on 40-odd endpoints: the fabric port's inputs
``rtr_in_flit`` behind three hold cells each (about 360 ps at SS, put in for
the input budget's hold at FF) and ``u_bank3/u_replay/lines``; in the
two-corner session of the stage, ``scan_out[31]`` as well (the 1 ns bound
from the northeast partition's chain across the die). The ECO rounds after
the detailed route take out hold cells that cost setup. The top's detailed
route of this database (about four and a half hours) is for the next
session, and its sign-off after that.

The detailed router on the clock-first guides
---------------------------------------------

The detailed route of this database was started on 6 threads beside the
partition's sign-off, to see whether the clock's guides, laid before the
signals', trouble the router, and stopped after its first pass had reached
30% of the die::

                      clock first (6 threads)   run 15 test (10)   run 13 (8)
    10% of pass 0     3,032 violations           2,396              2,553
    20%               11,083                     8,989              9,849
    30%               12,326                     9,906              10,753
    memory            24.0 GB at 30%

About a quarter more violations than before in the first pass, which the
later passes clear on the earlier databases (run 13 ended with none after
33,687 at the end of pass 0). The top now routes on 10 threads.

The partition's views under this database
-----------------------------------------

This top was built on the views of the partition of run 14. The partition
was then routed again after its ECO rounds (run 16, runs/channel_eco.rst):
its LEF came out identical, and its Liberty views differ only in the
timing of the north inputs, which the top drives straight from its own
ports. Since ``make`` weighs those views by date, this build of the top was
held on them by hand (``make -o`` on the partition's final database and
views); a build from a clean checkout makes the top on run 16's views.

The detailed route (run 15)
---------------------------

``make build/rwc_top/final/rwc_top.gds`` on the clock-first database, on
10 threads and alone but for the partition's sign-off beside it (4 cores).
The partition under it is run 17's views (runs/channel_eco.rst); its LEF is
the same as run 14's, which the database was built on::

    pass                 0        1       2       3     4     5
    violations after     47,662   7,321   5,029   150   5     0
    elapsed              1:01:50  0:54:55 0:23:01 0:08:58 0:01:33 0:00:06
    total                2 h 30 min 31 s, peak 34.8 GB
    wire                 1,926,185 um (M2 423k, M3 504k, M4 423k, M5 186k, M6 364k, M7 25k), 1,393,838 vias

Run 13 took 5 h 23 min on 8 threads for the same count of passes from
43,626 violations; its second and third passes took 2 h 55 min where these
took 1 h 18 min.

Stage ``5_7_setup_swap`` on the routed top, extracted, mode full, SS and FF
in one session::

    setup swap: before
    worst slack max -50.02
    worst slack min -9.75
    eco full: hold slacks of 12899 hold cells read from mode half
    setup swap: pass 0 moved 16 hold cells to a faster flavour, 0 refused so far
    worst slack max -50.02
    setup swap: 16 swaps

The sixteen cells (HB4 R to L, 83 to 93 ps of hold slack after) sat on
fabric-port input paths, which now pass; the worst paths carry no hold
cell, so the worst slack stayed. Finish, GDS and the picture
(runs/rwc_top_final.png) followed. On the final netlists of both levels
``make scan-shift-rwc_top CHECK_STAGE=final`` passed: 40 chains of 1,483
to 2,563 flops, 69,153 scan flops, 2,643 shift cycles in 32 minutes.

Flat timing of the routed levels (top run 15, partition run 17)
---------------------------------------------------------------

``make flat-timing CHECK_STAGE=final`` on both final netlists and the SPEF
that the sign-off command extracted for each level (the top's from a run
with ``--only``), summary and worst paths in runs/top_flat_timing.txt::

    setup_wns_ps full slow: -198.9 (target at least 0) FAIL
    hold_wns_ps full fast: -27.0 (target at least 0) FAIL
    hold_wns_ps shift slow: 23.8 (target at least 0) pass
    fab_clk insertion_ps full slow: max 676.2, min 588.2 from the fab_clk pin over 57315 sinks (target at most 600) FAIL
    fab_clk skew_ps full slow: 88.1 (target at most 100) pass
    fab_clk skew_ps full fast: 79.9 (target at most 100) pass
    lnk_full0 insertion_ps full slow: max 417.1, min 394.3 ... (target at most 420) pass

Against run 13 (768 ps of insertion, 229 ps of skew, -726 ps of hold in
shift), the reworked trunk, the clock routed first and the scan_clk trunk
hold skew and shift. Read from the paths, not yet mended:

- Setup -198.9 ps: ``u_rd_xbar/_07943_`` (INVx3) drives ``rsp_data[190]``
  of ``u_channel0`` with 67.7 fF and 347 ps of slew at SS, and the net up
  to the partition's first hold cell takes 734 ps. The launching register
  clocks at 663 ps, the capturing one at 576 ps.
- Setup -53.6 ps on the link inputs: the top puts a hold cell and an input
  buffer (141 ps) between ``ch0_rx_flit[85]`` and the partition's pin,
  ahead of the partition's own six hold cells.
- Hold -27.0 ps at FF: ``u_bank0/u_resp/b_data[294]`` clocks at 351 ps and
  ``u_rd_xbar/launch_data[38]`` at 459 ps, with 90 ps of logic between.
- fab_clk insertion: the latest register is ``u_bank0/fill_offer_line[25]``
  at 676 ps.

Sign-off of the routed top, in part (run 15)
--------------------------------------------

``signoff run signoff/rwc_top.toml --only
parasitics,slack,clocks,electrical,levels,macros,routing,ir -j 8``
on the final database, with the partition's views and sign-off report of
run 17. The whole run was not made: its constraint audits took over five
hours on run 13, and the early run on this netlist passes them. Its lines::

    FAIL  macros       19 of 20 items passed, 5683 s
            fail pending/*: nothing fails under the pending row rwc_top:macros: remove the row
    FAIL  ir           2 of 3 items passed, 7022 s
            fail pending/*: nothing fails under the pending row rwc_top:ir: remove the row
    OPEN  electrical   7 of 19 items passed, 7510 s
            fail slew/full/SS: 173 pins over; worst u_bank2/mv_line[18]$_DFF_P_/SI 2.189 ns (at most 0.32)
            fail capacitance/shift/SS: 14 pins over; worst input31554/Y 116.8 fF (at most 92.16)
    PASS  parasitics   3 of 3 items passed, 7516 s
    OPEN  slack        46 of 54 items passed, 7521 s
            fail setup/full/SS: -0.062027 ns, u_bank0/u_resp/capture_second$_DFF_P_/QN to
                 u_bank0/u_resp/b_data[291]$_DFF_P_/D; 140 of 46454 endpoints miss, by 1.75 ns in all
            fail hold/full/FF: -0.027004 ns, u_bank0/u_resp/b_data[294]$_DFF_P_/QN to
                 u_rd_xbar/launch_data[38]$_DFF_P_/D; 297 of 46445 endpoints miss, by 1.862 ns in all
            fail hold/full/TT: -0.003296 ns; 4 endpoints

The rows for macros and ir left the pending list. Against run 13, pins
over the slew limit fell from 659 to 173 at SS (the worst two on scan
inputs), the drop reads 1.68% on VDD and 1.73% on VSS (ir/VDD.log and
VSS.log, worst 12.1 mV), and setup went from -22.6 to
-62.0 ps: the worst path's launching register clocks 147 ps after the
capturing one (behind the south trunk's gated branch), which the flow's
extracted timing read as -50.0 ps in mode full. The ECO rounds, which
repair hold and slew on the routed database, have not run on the top;
each costs a full route of about 2.5 hours after them.

The run was stopped at landing after 2 h 15 min, in the timing audit of
mode shift at SS, before clocks, levels and routing reported.

Run 25: the partition laid out again with the snoop queue's mend
=================================================================

The partition's RTL changed once since run 17: the snoop queue now lets the
oldest slot that is free to go leave first (commit 38d489d), so a snoop no
longer waits behind another line's snoop that is held behind wide data. The
settings lost ``scan_chain_max``, which no stage read. Everything else is
run 17's flow, so run 25 goes from synthesis to GDS with ``make
final-rwc_channel abstract`` (ECO rounds on, as by default). Only the route
after the rounds changed its thread count, from 8 to 14, in a variable of
its own, since it runs on an otherwise idle machine.

Synthesis to global route
-------------------------

Synthesis gives 29,473 cells (27,492 without buffers, 12,220 flops, 70
clock gates, 6.5% SLVT). Placement reads 60% and the chains come out at
1,483 to 1,538 flops (run 17: 1,483 to 1,533). The stages' own sessions::

    stage                     setup (SS)    hold (FF)    area
    4_2_repair (after hold)   -151.74       +4.28        6,838 um2 (65%)
    4_3_hold_half             +12.85        +13.48       6,881 um2
    4_4_hold_shift            (shift)       +14.94       6,922 um2
    5_1_groute                -16.28        -35.75       6,927 um2 (66%), no overflow

The hold figure at global route is a north input (``rx_flit[59]`` into
``u_link_rx/wide_data[59]``, after detailed placement moved the hold
repair's cells), the class of path that the ECO full round mends on the
routed database. Run 11 read -6.75 and -7.21 ps at the same stage.

Route and ECO rounds
--------------------

The detailed route took 2 h 07 min on 8 threads (peak 15.5 GB), through
17,651, 2,891, 2,052, 47, 4, 4 and 0 violations. The rounds on it, each
with extracted parasitics::

    routed, mode full:             setup -50.36   hold -13.89
    full round, hold cells out:    setup -20.29   (32 taken out)
    full round, smaller cells:     setup -4.22    (10 moved)
    full round, hold repair:       hold +5.19     (9 added, 1 slew net)
    half round:                    setup +15.42   hold +5.09 (1 cell)
    shift round:                   hold +6.75     (no cell)

Run 16's rounds had read -30.43 ps from the routed database and +0.33 ps
after the full round.

The route after the rounds (``5_6_eco_route``, every wire taken off and the
level routed again on the kept guides) took 1 h 06 min on 14 threads (peak
17.9 GB), through 17,935, 2,840, 2,200 and then to 0 violations.

Setup swaps and final database
------------------------------

The first attempt at ``5_7_setup_swap`` stopped at its first candidate::

    Error: setup_swap.tcl, 101 wrong # args: should be "faster_flavour master"

The hold-cell branch, which only the partition takes, had been one bracket
short since the stage learnt to swap any cell at the top (run 20), and the
partition had not been built since. With the lookup mended (commit
184ab6d) the stage read::

    setup swap: before      worst slack max -15.34   worst slack min 6.17
    setup swap: pass 0 moved 8 hold cells to a faster flavour
    setup swap: after       worst slack max 1.47     worst slack min 6.17

Eight HB3 and HB4 hold cells moved from R to L, each 5.5 to 7.7 ps faster at
FF with at least 16.3 ps of hold slack left in every mode. The final
database holds 6,925 um2 of cells (66%); its GDS and the four views (LEF,
Liberty at SS, FF and TT, one corner a session) followed.

==========================  ============  ============
figure, the flow's own      run 17        run 25
==========================  ============  ============
chains (flops)              1,483-1,533   1,483-1,538
routed, setup (SS)          -30.43        -50.36
after the rounds, setup     +0.33         -4.22
after the route, setup      -16.39        -15.34
after the swaps, setup      +2.39         +1.47
after the swaps, hold (FF)  +5.57         +6.17
==========================  ============  ============

Sign-off with --only
--------------------

``signoff run signoff/rwc_channel.toml --only
parasitics,slack,electrical,corners,clocks,routing,antenna,ir,placement,grid
-j 8`` on the final database (commit 184ab6d's flow, the RTL of commit
8206189)::

    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  corners      14 of 14 items passed
    PASS  slack        45 of 45 items passed
    PASS  routing      6 of 6 items passed
    PASS  clocks       21 of 21 items passed, 1122 s
    N/A   antenna      the kit has no antenna rules
    ERROR ir           the workload test=workload fails on the final netlist

    setup/full/SS   0.001469 ns, u_tx_wide/rsel[3] to u_link_tx/tx_flit[206]
    hold/full/FF    0.006174 ns, rx_flit[34] to u_link_rx/narrow_line[12]
    slew/full/TT    57.269 ps (at most 60), 0 of 12220 pins over

The IR check takes its activity from the workload run, which then still
held the drifting set and failed. With that set moved into a run of its own
(commit 8b3640b) the power and IR checks were run again::

    PASS  power        6 of 6 items passed, 510 s
    PASS  ir           2 of 2 items passed, 623 s
    drop/VDD   0.31629 % (at most 0.5), 2.21 mV at input1993
    drop/VSS   0.32771 % (at most 0.5), 2.29 mV at delaybuf_11_lnk_full
    power_mw=8.8486 (run 17: 8.11, IR drop 0.416%)

The own checks on the routed netlist: ``make scan-shift-rwc_channel
CHECK_STAGE=final`` passed (8 chains, 1,618 shift cycles in 160 s), and
``make rate-switch`` on the routed netlist passed. ``make views-rwc_channel``
wrote the netlist, the SPEF (77 MB) and the three modes' SDC in about 12
minutes.

Whole sign-off run
------------------

``signoff run signoff/rwc_channel.toml -j 6`` on the same final database
(commit d7f327d), 33 minutes::

    PASS  lock, placement, size, structure, design, grid, crossings
    PASS  lvs          7 of 7 items passed (the GDS traced to the cells' pins)
    PASS  equiv        5 of 5 items passed
    PASS  parasitics, electrical, slack, corners, routing
    PASS  drc          3 of 3 items passed (36 of the die's 120 windows)
    PASS  power, rtl, ir
    PASS  clocks       21 of 21 items passed
    PASS  constrained  26 of 26 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          32 of 32 items passed
    OPEN  mutants, bench, coverage   (the drift run, signoff/pending)
    FAIL  gatesim      18 of 20 items passed
            fail synth/test=drift, final/test=drift: 127.62 GB/s at 1 ns a
            link cycle, below 128 GB/s, from every start state
    FAIL  record       20 of 23 items passed
            bench_workload_end_ns 9117.5 (recorded 3837.5),
            bench_workload_start_ns 2211.5 (1837.5), power_mw 8.8486 (8.1063)
    SIGNOFF FAIL rwc_channel (not signed off): 22 passed

The gate-level runs miss where the RTL misses, in the drift run alone, and
signoff/pending lists them beside the bench's row. The recorded figures
came from run 17 and the workload run as it was before the read-data
schedule: the new workload runs eight phase sets, hence its later end, and
the power figure is run 25's. ``signoff run signoff/rwc_channel.toml
--only bench,power --record`` renewed those figures in runs/signoff.csv
(bench_read_random_gbps 97.44 to 97.41 with them).

The run marks levels, goals and faults not applicable to the partition.

SLVT clock cells
----------------

The partition's own tree is most of the insertion that the top's clock
budget must cover. A scratch session on run 25's final database, extracted
as the flow's sessions are, swapped every cell that drives a clock net
(932 buffers, clock gates and the clock muxes' cells) from LVT or RVT to
SLVT in place and measured the registers' clock arrival at SS::

    before fab_clk: 9227 pins, arrival 236.2 .. 279.2 ps
    before lnk_full: 2989 pins, arrival 398.1 .. 449.7 ps
    swapped 932 clock cells to SLVT
    after fab_clk: 9227 pins, arrival 200.4 .. 237.8 ps
    after lnk_full: 2989 pins, arrival 335.5 .. 385.2 ps

The partition's tree is built in SLVT from the next layout on
(flow/rwc_channel/backend.tcl). The kit's BUFx8 leaks 48 nW at TT in SLVT
against 5 nW in LVT, about 40 uW more for the partition. The top keeps LVT.

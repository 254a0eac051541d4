Partition, run 29: the held-snoop and slot-order mends
======================================================

Run 29 lays the partition out again, from synthesis, on the RTL of commit
37f2f54 (the held-snoop and slot-order mends) with the flow of run 25 and
one change: every clock cell of the partition's tree is SLVT (commit
c603aa8), which took 41 ps (fab_clk) and 65 ps (lnk_full) off the latest
register of run 25 at SS in a scratch swap (runs/channel_route_r25.rst).

Synthesis to global route
-------------------------

Synthesis gives 31,311 cells (29,169 without buffers, 12,232 flops, 70
clock gates, 6.8% SLVT), against run 25's 29,473 and 12,220; the cell area
at synthesis is 5,529 um2 against 5,320. The new partition input
``req_slot_bank`` is placed on the south row with the other ``req_*`` pins.
The stages' own sessions (ps)::

    stage                     setup (SS)    hold (FF)    area
    4_2_repair (after hold)   -202.54       +5.14        7,052 um2 (67%)
    4_3_hold_half             +10.76        +13.77       7,075 um2
    4_4_hold_shift            (shift)       +14.79       7,108 um2
    5_1_groute                +4.58         -2.47        7,082 um2 (67%), no overflow

Run 25 read -16.28 and -35.75 at global route, on 6,927 um2 (66%). The
figure after ``4_2_repair`` is the stage's report after its hold pass, as
in run 25 (-151.74); the next stage's session reads +10.76.

Route and ECO rounds
--------------------

The detailed route took 1 h 30 min on 8 threads (peak 16.2 GB), through
18,763, 2,938, 2,153, 64, 3, 3 and 0 violations; 291,534 um of wire. Run
25's took 2 h 07 min. The rounds on it, each with extracted parasitics::

    routed, mode full:             setup -27.02   hold -16.41
    full round, hold cells out:    setup -2.97    (24 taken out)
    full round, smaller cells:     setup +1.22    (1 moved)
    full round, repairs:           hold +5.32     (12 buffers in 7 nets, 16 hold buffers)
    half round:                    setup +7.03    hold +4.87, then +5.32 (1 hold buffer)
    shift round:                   hold +5.32     (nothing to do)

Run 25 read -50.36 and -13.89 on its route.

The full route after the rounds (``5_6_eco_route``) took 1 h 25 min on 14
threads (peak 18.7 GB), with a CI run on a fresh clone beside it, through
18,968, 2,987, 2,119, 82, 11, 11 and 0 violations; 291,658 um of wire.
``5_7_setup_swap`` on it, extracted::

    setup swap: before      worst slack max -4.31     worst slack min +3.82
    setup swap: pass 0 moved 4 hold cells to a faster flavour
    setup swap: after       worst slack max +2.10     worst slack min +3.82

Run 25 swapped eight. The final database, its GDS, the LEF and the Liberty
at SS, FF and TT (one corner a session) followed, and the picture
(runs/rwc_channel_route.png, flow/picture.py with ``wires_only=1`` on the
final DEF).

Whole sign-off run
------------------

``signoff run signoff/rwc_channel.toml -j 8`` on the final database (commit
dc9e3c6's flow and RTL), 22 minutes, with ``make views-rwc_channel``
beside it::

    PASS  lock, placement, size, structure, design, lvs, equiv, grid
    PASS  parasitics, electrical (19 of 19), slack (45 of 45), corners
    PASS  bench, crossings, coverage, power, drc, routing, ir
    PASS  clocks, constrained, exceptions, sdc, rtl, mutants
    FAIL  gatesim      22 of 23 items passed
            fail pending/*: nothing fails under the pending row rwc_channel:gatesim: remove the row
    FAIL  record       18 of 23 items passed
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): bench_read_drift_gbps
            fail cell_area_um2: 7047.1, recorded as 6851.5 (within 137)
    SIGNOFF FAIL rwc_channel (not signed off): 25 passed; failed: gatesim, record

    setup/full/SS   +2.1 ps   rx_flit[38] to u_link_rx/narrow_line[16]
    hold/full/FF    +3.8 ps   rx_flit[121] to u_link_rx/wide_data[121]
    hold/shift/FF   +4.8 ps   u_tracker/ent_end[32] to u_tracker/ent_end[27] SI
    clock slew at TT 47.2 ps (at most 60); port skew at SS 11.8 ps (fab_clk), 11.8 ps (lnk_full)
    port registers' fab_clk arrival at SS: mean 206.8 ps, latest 218.5 ps
    power 8.78 mW on the workload, IR drop 0.355%, cell area 7,047 um2 (67.1%)

The netlists now pass every bench run, the drift run among them, so the
pending row went. The recorded figures came from run 25 and the bench before
the mends, and a second whole run with ``--record`` renews them. Hold at FF
is 3.8 ps on a north input, within the 4 to 6 ps by which hold inside a
partition can read worse in flat timing than alone, so flat timing of the
top on this partition must be read for it.

Clock offsets for the top
-------------------------

The top aims its trunk at the partition's register latency, which it reads
from the view's clock tree path of ``fab_clk`` plus ``partition_tree_offset``
(flow/rwc_top/backend.tcl). ``make
build/rwc_channel/reports/clock_arrival_slow.txt`` (and ``_fast``) times the
routed partition with its own parasitics and the views' constraints::

    slow fab_clk: 9239 registers, late arrival 204.0 to 224.9 ps
    fast fab_clk: 9239 registers, late arrival 134.4 to 153.6 ps
    slow lnk_full: 2989 registers, late arrival 326.5 to 354.1 ps

The views give 183.8 to 214.2 ps at SS and 122.1 to 146.3 ps at FF, so the
offsets are 20 and 11 ps at SS and 12 and 7 ps at FF (run 25: 22 and 13, 13
and 8). Measured the same way, the latest register at SS moved from 267 ps
on run 25 to 224.9 ps, mostly from the SLVT tree.

``signoff run signoff/rwc_channel.toml -j 10 --record`` on the same final
database, after the gatesim row went (commit 0a79620), 21 minutes::

    PASS  gatesim      22 of 22 items passed
    PASS  mutants      2 of 2 items passed
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rwc_channel: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Every other check read as in the first run. The figures written replace
run 25's (cell area 6,851 to 7,047 um2, synthesis cells 29,280 to 31,311,
wire 275,428 to 291,659 um, power 8.85 to 8.78 mW), and the next whole run
compares against them.

Partition, run 33: 20 tracker entries
=====================================

Run 33 lays the partition out again, from synthesis, on the RTL of commit
6555288, whose tracker has 20 entries instead of 16, with the flow of run 29.
The machine had been replaced, so every stage ran from an empty build folder.

Synthesis to global route
-------------------------

Synthesis gives 34,348 cells (31,982 without buffers, 12,505 flops, 74
clock gates, 6.9% SLVT), against run 29's 31,311 and 12,232; the cell area
at synthesis is 5,874 um2 against 5,529. The four entries cost 273 flops
and about 2,800 other cells; the tracker now has 8,569 cells at synthesis
and its snoop queue 4,239. The stages' own sessions
(ps)::

    stage                     setup (SS)    hold (FF)    area
    4_2_repair (after hold)   -240.32       +4.68        7,460 um2 (71%)
    4_3_hold_half             +11.00        +13.79       7,490 um2
    4_4_hold_shift            (shift)       +14.84       7,522 um2
    5_1_groute                -13.43        -19.11       7,493 um2 (71%), no overflow

Run 29 read +4.58 and -2.47 at global route on 7,082 um2 (67%). The repair
at global route started from -341 ps on ``u_link_rx/narrow_line[24]`` (an
``rx_flit`` input) and stopped at -8.9 ps on the tx wide FIFO's words
(32 endpoints), before its hold pass and legalization.

Route and ECO rounds
--------------------

The detailed route took 2 h 28 min on 8 threads (peak 17.5 GB), through
20,092, 2,942, 2,209, 50, 7, 6, 6 and 0 violations; 310,098 um of wire (run 29:
291,534). Run 31 routed run 29's partition in 52 minutes on the previous
machine; this one has 2.0 GHz cores, and for the first hour the route
shared them with bench sweeps and the mutants check. The rounds on it, each
with extracted parasitics::

    routed, mode full:             setup -26.24   hold -33.01
    full round, hold cells out:    setup -9.77    (22 taken out)
    full round, smaller cells:     setup +0.58    (2 moved)
    full round, repairs:           hold +5.66     (2 buffers in 1 net, 23 hold buffers)
    half round:                    setup +5.60    hold +4.98, then +5.66 (1 hold buffer)
    shift round:                   hold -7.82, then +5.66 (1 hold buffer)

Run 29 read -27.02 and -16.41 on its route and +1.22 and +5.32 after the
rounds. The full route after the rounds (``5_6_eco_route``, 14 threads) took
1 h 46 min (peak 19.6 GB), through 20,188, 2,996, 2,435, 73, 8, 3, 3 and 0
violations; 310,153 um of wire. On its wires the setup swaps read::

    setup swap: before      worst slack max -8.86     worst slack min +5.30
    setup swap: pass 0 moved 10 hold cells to a faster flavour
    setup swap: after       worst slack max -0.66     worst slack min +5.30

So the flow's own session leaves setup 0.66 ps short at SS in mode full,
where run 29's read +2.10. The swaps ran out of hold cells on failing paths
to move; no other stage repairs setup on the final wires.

The picture (runs/rwc_channel_route.png, flow/picture.py with ``wires_only=1`` on the
final DEF) replaces run 29's.

Sign-off
--------

``signoff run signoff/rwc_channel.toml -j 10 --record`` on the final
database, beside ``make views-rwc_channel``, was cut off by the end of the
session after 18 checks::

    PASS  lock, placement, size, structure, design, grid, equiv, parasitics
    PASS  electrical (19 of 19), corners, lvs, crossings, bench (17 of 17)
    FAIL  slack        43 of 45 items passed
            fail setup/full/SS: -0.000656 ns, u_fab_reset/ack$_DFF_P_/QN to
                 u_tracker/u_snoop/owed[1]$_SDFF_PN0_/D; 1 of 25049 endpoints
            fail setup/half/SS: the same path

Coverage, power, IR drop, DRC, routing, clocks, mutants, gatesim, the
constraint audits and record did not report, so nothing was recorded and
the run must be repeated. The one setup miss is a path from the fab-side
reset handshake into the snoop queue's owed count; it is listed in
signoff/pending. The partition's
function check alone (``--only lock,design,bench,mutants,coverage``) passed
on the same RTL (runs/bench.rst).

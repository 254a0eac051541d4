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
rounds. The full route after the rounds (``5_6_eco_route``, 14 threads)
had reached its second optimization pass with 2,996 violations after 1 h
when the session's time ran out, so the setup swaps, GDS, views and the
sign-off run of this partition are still to come. Nothing of run 33 beyond
the rounds is measured yet.

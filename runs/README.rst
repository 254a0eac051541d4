Runs
====

One row per run that reached a stage. WNS and TNS are setup at SS in mode
``full`` (ps), hold is the worst hold slack (ps), overflow is global-route
overflow, area is placed standard-cell area. A dash means the stage did not
produce the figure.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - 1
     - rwc_channel
     - detailed placement
     - -453
     - -187,020
     - \-
     - \-
     - \-
     - 5,782 (59%)
     - channel_first_place.rst
   * - 2
     - rwc_channel
     - detailed placement
     - -38
     - -3,944
     - \-
     - \-
     - \-
     - 6,330 (65%)
     - channel_second_place.rst
   * - 3
     - rwc_top
     - global route
     - -970
     - -1,020,002
     - \-
     - 0
     - \-
     - \-
     - top_first_place.rst
   * - 4
     - rwc_channel
     - detailed route, GDS, sign-off
     - +17.6
     - 0
     - -278 (half)
     - 0
     - 0
     - 6,636 (63%)
     - channel_first_route.rst
   * - 5
     - rwc_top
     - clock tree, global route stopped
     - -433
     - -302,980
     - -8
     - 43,043
     - \-
     - \-
     - top_first_route.rst
   * - 6
     - rwc_top
     - detailed placement (bank pipeline)
     - -41.2
     - -128
     - \-
     - \-
     - \-
     - \-
     - top_second_place.rst
   * - 7
     - rwc_channel
     - detailed route, GDS, sign-off
     - -31.0
     - -272
     - -49 (shift)
     - 0
     - 0
     - 6,802 (65%)
     - channel_second_route.rst
   * - 8
     - rwc_top
     - detailed route, GDS, partial sign-off
     - -496 (global route)
     - -367,284 (global route)
     - -275 (global route)
     - 0
     - 0
     - 88,185 (54%)
     - top_second_route.rst
   * - 9
     - rwc_channel
     - ECO rounds on the routed database (not routed)
     - -7.2 (extracted, before route)
     - \-
     - +4.4 (full, extracted)
     - \-
     - \-
     - \-
     - channel_eco.rst
   * - 10
     - rwc_top
     - global route (current RTL, south trunk, setup and hold repair)
     - +6.4 (global route)
     - 0
     - +4.9 (global route)
     - 0
     - \-
     - 88,511 with macros (54%)
     - top_third_route.rst
   * - 11
     - rwc_channel
     - rebuilt from an empty build folder: detailed route, GDS, sign-off
     - -31.9
     - -314
     - -64.0 (shift)
     - 0
     - 0
     - 6,802 (65%)
     - channel_third_route.rst
   * - 12
     - rwc_top
     - global route (on the partition of run 11)
     - +9.9 (global route)
     - 0
     - +5.2 (global route)
     - 0
     - \-
     - 88,509 with macros (54%)
     - top_fourth_route.rst
   * - 13
     - rwc_top
     - detailed route (the top of run 12), finish, GDS, sign-off
     - -22.6
     - -414
     - -20.9 (FF)
     - 0
     - 0 (router and sign-off)
     - 88,509 with macros (54%)
     - top_fifth_route.rst
   * - 14
     - rwc_channel
     - rebuilt with the flow's mends: detailed route, GDS, views, sign-off
     - -30.4
     - -319
     - -8.5 (FF)
     - 0
     - 0
     - 6,852 (65%)
     - channel_fourth_route.rst
   * - 15
     - rwc_top
     - rebuilt on run 14 with the flow's mends: global route (not routed further)
     - -66.8
     - -2,811
     - +14.3
     - 0
     - \-
     - 89,911 with macros (55%)
     - top_sixth_route.rst
   * - 16
     - rwc_channel
     - ECO rounds on run 14, the whole partition routed again, GDS, views, sign-off
     - -16.4
     - -38.7
     - +5.6 (FF)
     - 0
     - 0
     - 6,851 (65%)
     - channel_eco.rst
   * - 15
     - rwc_top
     - global route again, the clock network routed first (not routed further)
     - -26.1
     - -407
     - +13.6
     - 0
     - \-
     - 89,818 with macros (55%)
     - top_sixth_route.rst
   * - 17
     - rwc_channel
     - run 16 with hold cells on the failing paths moved to a faster flavour in place, GDS, views, sign-off (SIGNOFF PASS)
     - +2.4
     - 0
     - +5.6 (FF)
     - 0
     - 0
     - 6,851 (65%)
     - channel_eco.rst
   * - 15
     - rwc_top
     - detailed route of the clock-first database, setup swaps in place, GDS; flat timing with run 17 (whole sign-off not run; the flow had read -50.0 and -9.8 with the trunk's SPEF nodes dropped, top_eco.rst)
     - -62.0
     - -1,750
     - -27.0 (FF)
     - 0
     - 0
     - 89,818 with macros (55%)
     - top_sixth_route.rst
   * - 18
     - rwc_top
     - ECO chain on run 15 (rounds in modes full, half and shift, full route, setup swaps), GDS; whole sign-off run (stopped at landing after 5 h 34 min, in the constraint audit of mode shift, 24 checks reported: size, electrical and slack open); sdc, constrained and exceptions pass in a run with --only
     - -139.5
     - -6,239
     - +4.8 (FF)
     - 0
     - 0
     - 89,897 with macros (55%)
     - top_eco.rst, top_signoff.rst
   * - 19
     - rwc_top
     - ECO rounds on run 15 with a setup guard on the half and shift rounds and the kit's slew limit on the partitions' pins (+10.5 setup, -4.9 hold before routing, the changed nets without wires), full route, hold-cell swaps, GDS; sign-off with --only parasitics, slack, electrical, corners, clocks (slack and electrical open)
     - -57.2
     - -1,202
     - -6.2 (FF)
     - \-
     - 0 (router; the kit's deck not run)
     - \-
     - top_eco_guard.rst
   * - 20
     - rwc_top
     - run 19's route with stage 5_7 swapping any combinational cell of a failing path (86 cells), GDS; figures from the flow's sessions on the final database; the timing reports of a sign-off run with --only sdc,constrained,exceptions,clocks, stopped in its first audit, read setup -0.2 and hold -6.2
     - +2.5
     - 0
     - -6.2 (FF)
     - \-
     - 0 (router; the kit's deck not run)
     - \-
     - top_eco_guard.rst
   * - 21
     - rwc_top
     - run 20 with a post-route ECO (5_8: 89 slew buffers and 356 hold cells beside their pins) and a route again on the kept guides (5_9, 3 h 02 min on 8 threads), GDS; figures from the flow's sessions with the partition's views as now written (with wires)
     - -173.6
     - -10,872
     - -1.65 (FF)
     - \-
     - 0 (router; the kit's deck not run)
     - 90,002 with macros (55%)
     - top_post_eco.rst
   * - 22
     - rwc_top
     - floorplan to global route on the partition's views with wires; scan_out bound then corrected, stopped after global route
     - -171.9
     - -3,557
     - +24.3
     - \-
     - \-
     - 89,771 with macros (55%)
     - top_views_rebuild.rst
   * - 23
     - rwc_top
     - run 22 from global placement with the scan_out bound of modes full and half at 1500 ps; stopped after global route (950 hold cells after the tree, no overflow)
     - +4.1
     - 0
     - +23.9
     - 0
     - \-
     - 89,753 with macros (55%)
     - top_views_rebuild.rst
   * - 24
     - rwc_top
     - run 23 routed (5_2, 2 h 23 min on 10 threads), setup swaps (5_7), GDS, without the ECO rounds; sign-off with --only: setup -11.9 ps, hold -30.7 ps (FF, 445 endpoints), electrical fails (scan inputs' slew, scan_in buffers' capacitance); post-route ECO (5_8) written, its route not run
     - -9.6
     - -9.6
     - -30.7 (FF)
     - \-
     - 0 (router; the kit's deck not run)
     - 89,753 with macros (55%)
     - top_route_r24.rst
   * - 25
     - rwc_channel
     - current RTL (snoop queue mended) from synthesis to GDS and views: ECO rounds, their full route (1 h 06 min on 14 threads), setup swaps of 8 hold cells
     - +1.5
     - 0
     - +6.2 (FF)
     - 0
     - 0 (router)
     - 6,925 (66%)
     - channel_route_r25.rst
   * - 26
     - rwc_top
     - current RTL (writer's snoop, read-data slot schedule) on run 25's views, through detailed placement; mode full's -295.9 ps came from the link clocks timed as ideal clocks at the top (mode half -34.5 ps)
     - -295.9
     - -246,742
     - \-
     - \-
     - \-
     - \-
     - top_route_r27.rst
   * - 27
     - rwc_top
     - run 26 placed again with the link clocks propagated (-45.2 ps), one route (1 h 39 min on 10 threads), setup swaps, GDS and views, without the post-route ECO; sign-off with --only: setup -44.7 ps at SS, hold -28.4 ps at FF, 174 pins over slew, LVS pass; flat timing: fab_clk 700.4 ps, link clocks 441.0 ps from the top's pins
     - -44.7
     - -97.1
     - -28.4 (FF)
     - 0
     - 0 (router; the kit's deck not run)
     - 89,811 with macros (55%)
     - top_route_r27.rst
   * - 28
     - rwc_top
     - run 27's placement with leaf buffers moved to their registers, trunk buffers at most 80 um apart along x and SLVT link port buffers; route (1 h 47 min on 10 threads), 47 setup swaps, post-route ECO (1,164 cells), second route (1 h 38 min), 28 setup swaps, GDS; sign-off with --only: setup +2.2 ps at SS, hold +4.0 ps at FF in full and half, -32.1 ps at TT in shift on one scan input, 1 pin over slew, LVS pass; flat timing: setup -33.2 ps, fab_clk 707.1 ps
     - +2.2
     - 0
     - -32.1 (TT, shift; +4.0 at FF in full and half)
     - 0
     - 0 (router, second route)
     - 89,850 with macros (55%) at global route
     - top_route_r28.rst
   * - 29
     - rwc_channel
     - current RTL (held snoops, slot-order issue) from synthesis to GDS and views, SLVT clock tree: route (1 h 30 min on 8 threads), ECO rounds, their full route (1 h 25 min on 14 threads), setup swaps of 4 hold cells; whole sign-off run SIGNOFF PASS
     - +2.1
     - 0
     - +3.8 (FF)
     - 0
     - 0 (router)
     - 7,047 (67%)
     - channel_route_r29.rst
   * - 30
     - rwc_top
     - the RTL of 37f2f54 on run 29's views, stopped at the power grid when its machine was replaced; no figure was read
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - 31
     - rwc_channel
     - run 29 rebuilt from committed files on a new machine: the same cell count at synthesis and the same slack at global route and after the setup swaps, 291,534 and 291,658 um of wire after the two routes as in run 29; route 52 min on 8 threads, full route after the ECO rounds 43 min on 14 threads
     - +2.1
     - 0
     - +3.8 (FF)
     - 0
     - 0 (router)
     - 7,047 (67%)
     - channel_route_r29.rst
   * - 32
     - rwc_top
     - the RTL of e109750 on run 31's views, stopped in global placement when the session ended; no figure was read
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - 33
     - rwc_channel
     - the RTL of 6555288 (20 tracker entries) from synthesis to GDS: route (2 h 28 min on 8 threads, 0 violations), ECO rounds, their full route (1 h 46 min on 14 threads, 0 violations), 10 setup swaps; the flow's session reads setup -0.66 ps at SS; sign-off with --record cut off by the session's end after 18 checks, slack failing on one endpoint (-0.66 ps at SS in full and half)
     - -0.66 (flow)
     - \-
     - +5.30 (flow)
     - 0
     - 0 (first route)
     - 7,493 (71%) at global route
     - channel_route_r33.rst
   * - 34
     - rwc_top
     - trial on views of run 33's placed partition (``CHANNEL_VIEW_DB``), which have no clock tree: after the top's tree, setup -480 ps at the partitions' ``ready`` outputs and hold -493 ps at their ``rx_flit`` inputs, with 15,485 hold cells inserted, figures of the untreed views rather than of the design; stopped at the trunk stage to free its threads
     - -480
     - -18,059
     - -493 (before hold repair)
     - \-
     - \-
     - 91,018 with macros (56%)
     - \-

Bench runs on the RTL are recorded in bench.rst.

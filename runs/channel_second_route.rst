Partition, second route: hold in every mode, north ports against the pin
========================================================================

The first routed partition (runs/channel_first_route.rst) missed hold in mode
``half`` by 278 ps and in mode ``shift`` by 66 ps, clock slew at TT (83 ps
against 60) and three data slews, and its ECO rounds did not finish. This run
rebuilt it from synthesis with the flow of commit 01b2e6c and went through a
whole ``signoff run`` again (``build/signoff/rwc_channel``).

Causes and fixes
----------------

Mode ``half`` times ``half_on`` and ``half_pre`` (raw ``lnk_half`` near the
pins) into ``stop_soon`` and ``rate_now`` (about 400 ps down the tree at SS)
as one clock, and only mode ``full`` was repaired. Each other mode now gets a
hold-repair session of its own before routing (``4_3_hold_half``,
``4_4_hold_shift``). The first such pass put about 630 ps of delay cells on
that path, which the mode ``full`` crossing bound of 1.0 ns then failed::

    u_ratemux/half_on -> ... -> u_link_tx/tx_flit[221]   max_delay 1000   -375.5 (VIOLATED)

An idle side's enable moves only while the running side's gated clock is
stopped, and the first edge after it comes at least four cycles later, so
those paths now take a bound of 2.0 ns (the plan, Constraints).

The top has no link registers, so at the top the north budgets count from
the link clock pin, and the partition's north inputs needed about 135 ps of
hold at FF at the top (1,040 pins). The partition now times its north ports
against its own pin. Its link registers sit 374 ps (SS) and 220 ps (FF)
behind that pin, so the inputs take delay cells: the HB cells are freed for
hold repair alone, and the first repair put in 2,157 of them. The outputs
must reach the pin 540 ps after the edge. Repair may now size the scan flops
and swap their threshold flavour: the worst setup at global route went from
-62 ps (the output ports, -47 ps at ``tx_valid``) to -6.6 ps.

The estimate of clock wires in every stage after the tree now uses M5 (19
ohm/um), as the tree builder does; before, the repair read the platform's 51
ohm/um. Leaves hold 24 sinks within 30 um (30 within 60 before), and the
clock muxes' OR and AO22 cells are LVT.

Route
-----

Global route ended with no overflow (35.5%) at -6.6 ps setup and -5.5 ps
hold in mode ``full``. Detailed route took 63 minutes on 8 threads with a
peak of 15.7 GB::

    [INFO DRT-0199]   Number of violations = 17720.
    ... 2778, 1988, 58, 1, 1
    [INFO DRT-0199]   Number of violations = 0.

The ECO round of mode ``half`` (36 hold buffers, 12 slew buffers, 90 nets to
route again) was stopped in its detailed route: the top's detailed route
(32 GB) was killed once for memory beside this one, so the partition's final
database was written from the routed one without ECO.

Sign-off
--------

=====================================  =====================  ====================
figure                                 first route            this run
=====================================  =====================  ====================
setup, SS, worst mode                  +17.6 ps               -31.0 ps (full, 25 endpoints)
hold, mode full                        -1.8 ps (FF)           -6.8 ps (FF, 3 endpoints)
hold, mode half                        -278 ps (SS)           -6.3 ps (FF, 3 endpoints)
hold, mode shift                       -66 ps (SS)            -49.4 ps (SS, 4 endpoints)
clock slew at TT                       83.0 ps (56 pins)      51.2 ps
data slew                              0.341 ns (3 pins)      within 0.32 ns
link clock mean arrival, SS            400 ps                 374 ps
fab_clk mean arrival, SS               241 ps                 240 ps
placed cells                           32,549                 33,355
cell area                              6,636 um2 (63%)        6,802 um2 (65%)
power (workload, TT)                   7.13 mW                7.52 mW
IR drop                                0.371%                 0.366%
mutants, control                       29/30, 19/20           29/30, 19/20
DRC, LVS                               clean, pass            clean, pass
=====================================  =====================  ====================

The run passes 23 checks, among them clocks and electrical, which were open
before. ``slack`` stays open on the figures above. The setup misses are
north inputs whose delay cells were sized for FF hold and came out about 30
ps too slow at SS (``rx_flit[129]`` to ``u_link_rx/wide_data[129]``); the
hold misses in mode ``shift`` are ``scan_in`` to the first flop of a chain.
Those paths met hold after ``4_4_hold_shift`` (+15.2 ps), but the setup
repair at global route, which times mode ``full`` alone, removed 255
buffers, and mode ``full`` holds ``scan_in`` by case analysis, so delay cells
there look useless to it. That is the likely cause, not traced buffer by
buffer. The other modes' hold sessions belong after global route.
The verdict was FAIL only for the ``record`` check and the two pending rows
that no longer fail.

The rate-switch simulation now passes on this routed netlist (8 switches,
shortest phase 500.0 ps), and the scan shift simulation passes through all
8 chains (1,613 shift cycles, 138 s).

The picture (runs/rwc_channel_route.png, cells of the routed database) shows
the north inputs' delay cells as the dense band along the north-west edge,
over the rx port registers.

Not done: the ECO rounds, so the slack misses remain; flat timing and the
level report on this database.

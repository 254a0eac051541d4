Partition, ECO rounds on the routed database
============================================

The first sign-off run of the routed partition missed hold in mode ``half``
(-278 ps) and ``shift`` (-66 ps), because the repair stages time mode
``full`` alone. ``flow/eco.tcl`` repairs one mode a round on the routed
database (``5_3_eco_half``, ``5_4_eco_shift``, ``5_5_eco_full``) and routes
again what it touched. None of the rounds finished in this session, so the
signed-off database is still the one before any ECO.

The repair itself works on placement estimates, since the guides in the
routed database no longer match every net (``RSZ-0074 ... found route to 7
pins, expected 8`` with global-route parasitics)::

    worst slack min -302.70
    [INFO RSZ-0046] Found 298 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 41 hold buffers.

Routing the change was the problem. Each trial stopped in the router's first
pass on a scan-enable pin that had lost its access point::

    [ERROR DRT-1231] Pin u_tracker/valid\[2\]$_SDFFE_PN0P_/SE does not have access point

.. list-table::
   :header-rows: 1

   * - trial
     - what moved, what was routed again
     - result
   * - 1
     - legalizer free; nets of moved cells (150)
     - DRT-1231 on ``u_tracker/valid[2]/SE``
   * - 2
     - and the nets of every neighbour of a moved cell (3,519)
     - the same pin
   * - 3
     - old cells locked, one site of padding for new ones (3,403)
     - the same pin
   * - 4
     - only the new cells' nets (78)
     - the same pin
   * - 5
     - as 4, and the failing pin's net freed, route again
     - next SE pin (``u_tx_wide/g_entry[14].word[47]``)
   * - 6
     - as 4, and every scan-enable buffer net (330)
     - no DRT-1231, but 5,070 markers after the second pass and over 20
       minutes a pass; stopped

The SE pins keep failing while their own routed wires stay, so the scan
enable's nets are routed again in the kept version of the stage. That turns
an ECO of 41 buffers into a route of nets that span the partition, and the
router's passes then cost nearly as much as a first route. The next try is to
repair the half and shift modes before detailed routing, as extra sessions
after ``4_2_repair``, and to keep the ECO for what is left.

Second attempt: extracted parasitics, hold cells that cost setup
----------------------------------------------------------------

Run 9. ``flow/eco.tcl`` now extracts the routed nets with the platform's
rules and via resistances and reads the result for both corners. On the
routed partition (the database of the sign-off run in channel_second_route.rst)
that read the same worst slacks as the sign-off command, where placement
estimates did not::

    placement estimate:  worst slack max 2.78    worst slack min -20.37
    extracted:           worst slack max -31.05  worst slack min -6.77

The setup misses are north inputs behind six HB4xp67 hold cells (0.43 ns of
input delay, 1.31 ns at the register at SS). In mode full, the round now
takes out a hold cell on a path that misses setup when the hold slack through
it at FF exceeds its own delay by the mode hold margin (15 ps)::

    eco full: pass 0 took out 23 hold cells on paths that miss setup
    worst slack max -7.17
    worst slack min 4.35
    eco full: pass 1 took out 0 hold cells on paths that miss setup

The half round added 7 hold cells (worst hold -6.25 ps before, extracted).
The shift round then read no hold miss (+6.21 ps), where the sign-off run had
read -49.4 ps in shift on the database before; the half round's unrouted nets
had no parasitics in that reading, and the difference was not traced. The
full round added 1 hold cell.

Routing the change did not work out:

- In one session, half round: the router passed over every net (20 minutes
  a pass at 4 threads, 894 then 667 markers, one DRT-1231 retry) and was
  stopped after 50 minutes.
- Rounds that left their nets to the full round's route (``ROUTE=0``): the
  full round's route stopped with a segmentation fault after
  ``checkConnectivity`` errors on nets that no round touched
  (``Error: clknet_leaf_6_net2035 3 pin not visited #guides = 17``): a new
  session's incremental global route wrote guides that no longer matched the
  routed nets.

``make`` keeps one route per round. The routed partition in use is still the
one before any ECO, with the misses that its sign-off run listed. The
remaining -7.2 ps setup at SS is on paths whose hold cells have less than
15 ps to spare at FF; they were not read further.

Third attempt: every mode in one session
----------------------------------------

OpenROAD 26Q2 carries OpenSTA's scenes (a mode and a corner each), so one
session could time ``full``, ``half`` and ``shift`` at SS and FF together
and repair hold in all of them against setup in all of them. On the
partition's database after the per-mode hold stages (``4_4_hold_shift``,
placement estimates) it read what the per-mode sessions had hidden: in mode
full the north input ``rx_flit[89]`` sat behind seven HB4xp67 cells, added
by the full, half and shift sessions in turn, and missed setup by 203 ps::

    430.00  430.00 v input external delay
    128.77  564.13 v hold5436/Y (HB4xp67_ASAP7_75t_R)
    ...
    145.48 1500.23 v hold4938/Y (HB4xp67_ASAP7_75t_R)
    -202.69   slack (VIOLATED)

It could not carry the sign-off constraints, though. Their port budgets
(``at_mean_arrival``) give input delays a reference pin, and with two or
more modes loaded OpenSTA stopped with a segmentation fault in
``ArrivalVisitor::enqueueRefPinInputDelays``; with one thread the shift
constraints stopped on ``ORD-2018 Pin is not ITerm or BTerm``, and with full
and half alone the full scenes read slacks of 1e42 ps. Read before the
scenes were defined, the budgets lost their reference pins and hold read
120 ps short on the south inputs. The scenes were therefore left out.

``flow/eco.tcl`` keeps one mode a session, with mode full first. Its round
reads every hold cell's hold slack in modes half and shift from sessions of
their own on the same database (``flow/hold_slacks.tcl``) and weighs each
cell that it takes out or shrinks against the worst of the three modes. A
cell that can't come out may move to a smaller delay cell (HB4 to HB3 and so
on) if its hold slack stays above the margin.

Fourth attempt: run 11
----------------------

On the partition rebuilt in run 11 (runs/channel_third_route.rst) the full
round read setup -31.93 ps and hold -7.78 ps, read the hold slacks of 2,313
hold cells from modes half and shift, took out 29 hold cells (setup -5.62
ps before routing; no cell could shrink without breaking another mode's
hold), inserted 12 buffers on 6 nets over the slew limit and 8 hold cells::

    eco full: pass 0 took out 29 hold cells on paths that miss setup
    worst slack max -5.62
    eco full: 20 cells added or moved, 63 nets to route again

Its first detailed route routed every net again: track assignment took the
same 318,000 wires as the first route, and the first pass stood at 592,914
violations at 30% after 11 minutes, so it was stopped. The guides of every
net stay in the routed database, and the router takes every net that has
guides. With the guides of the 33,608 routed nets cleared, track assignment
took 425 wires and the first pass found no violations at 10% and 20%; but a
pass still walks the whole die, 12 minutes of pin access and about 8
minutes for every tenth of the first pass at four threads.

The rounds were then chained as ``make`` now runs them: full and half
without routing, shift routing all of it at eight threads. The half round
found no hold miss (+6.46 ps, setup +2.95 ps), the shift round one
(-10.61 ps) and one hold cell. Its route took 437 wires into track
assignment, yet its first pass stood at 592,909 violations at 30% of the
die and 955,627 at 60%, nearly the count of the attempt that kept every
guide (592,914 at 30%). So the violations do not come from the nets being
routed; the router finds them in the routed database itself once its
workers reach that part of the die, and the first route of the same
database had ended with none. The cause was not found, and the route was
stopped after 25 minutes. No ECO round has yet routed. A lead for the next
try: most of the router's marker warnings in that pass name port nets
(``rxw_rdata[244]``, ``rxw_wdata[219]`` and others, nine warnings each),
several near the north edge (y = 68.1 um of 74.25), none of which the ECO
touched.

The shift round does not see what sign-off sees. In an openroad session
with the partition's shift constraints, on the same extracted database,
``report_checks -from scan_in[7]`` finds no path, with one corner or two,
where the sign-off command reports ``scan_in[7]`` 64 ps short of hold at
SS. The port budgets' reference register differs as well
(``u_rx_narrow/rbin[0]`` in the session, a register of ``u_tx_wide`` in
sign-off). So the flow's shift hold stages have never repaired the
``scan_in`` paths; the cause inside the session was not found.

The cause of the router's violations
------------------------------------

Every ECO round extracted the routed database in its own session
(``extract_parasitics``) and then wrote that database. OpenRCX re-encodes
the wires of every net that it extracts. On the partition's routed database
of run 11, written as DEF before and after ``extract_parasitics`` in one
session, the file fell from 47.6 MB to 24.5 MB and every one of the 33,682
routed nets changed: the router's short patch segments and stacked vias came
back merged into one path per net, for example on net ``_0_``::

    before   + ROUTED M2 ( 65565 53037 ) ( 65583 * )
             NEW M2 ( 66447 52461 ) ( 66465 * )
             ...
    after    + ROUTED M1 ( 66933 52695 ) VIA12 ( 66465 * ) VIA23 ( * 52461 ) ...

The router's first pass read those re-encoded wires and found its 593,000
violations in them, whatever it had to route, which is why the count did not
depend on the guides. The sign-off views and the final database were never
written after an extraction (``flow/finish.tcl`` does not extract, and
``flow/abstract.tcl`` writes only views), so the routed partition that was
signed off is not affected.

The extraction now runs in a session of its own on a saved database
(``flow/extract_spef.tcl``) and the round reads only its SPEF; the routing
round writes its database before extracting it for its closing report.

The chain after the mend
------------------------

With extraction in its own session, the chain on run 11 ran its full, half
and shift rounds (``build/exp/eco3``): setup -31.93 to -5.62 ps before
routing in mode full (29 hold cells out, 8 in), half clean, and in mode
shift the ``scan_in`` paths seen at last (-75.17 to +5.02 ps, 10 hold
cells), since the shift sessions now hold the clock gates open
(runs/shift_gate_arcs.rst). Its routing round then read a database that the
router accepts::

    Completing 10% with 0 violations.
    Completing 30% with 333 violations.
    Completing 90% with 760 violations.
    [ERROR DRT-1231] Pin u_tx_wide/g_entry\[8\].word\[91\]$_DFF_P_/SE does not have access point
    eco shift: 1 nets freed for pin access, routing again

where the route before the mend stood at 593,000 violations at 30%. The
first pass took 30 minutes on 6 threads at about 16 GB, and the round
started over after freeing the ``scan_en`` net at the pin without access,
as it is written to. Four starts were stopped before the end: three by a
watchdog on free memory beside the top's detailed route, and the fourth by
hand, to give its memory and cores to the partition's rebuild (run 14),
which carries every flow mend since run 11 and replaces this database. So
no ECO chain has yet routed to the end, and the slack of run 11 stays open.

The chain on run 14
-------------------

The chain ran on the routed partition of run 14 (``build`` of run 14 copied
to a folder of its own, ``make ECO=1`` on 6 threads for the route). The
rounds themselves did what they are meant to. Mode full took out 24 hold
cells on the north inputs and moved 4 to smaller delay cells, which took
setup from -30.43 to +0.33 ps at SS, and repaired hold with 10 buffers::

    worst slack max -30.43
    worst slack min -8.53
    eco full: pass 0 took out 24 hold cells on paths that miss setup
    eco full: pass 0 moved 4 hold cells on paths that miss setup to a smaller delay cell
    worst slack max 0.33
    eco full: 20 cells added or moved, 62 nets to route again
    worst slack max 15.07
    worst slack min 6.27

Mode half and mode shift found nothing to mend (hold +5.54 ps in shift).
The routing round then had 62 nets without wires and cleared the guides of
the other 33,959. It stopped three times on DRT-1231 (2, 1 and 1 nets freed)
and started over each time, about 15 to 40 minutes a start. The fourth start
got through four passes but did not converge::

    Number of violations = 2248.    (pass 0)
    Number of violations = 2031.    (pass 1)
    Number of violations = 2028.    (pass 2)
    Number of violations = 2027.    (pass 3)
    Metal Spacing      728 on M1, 1103 on M2; shorts 51 on M2, 42 on M3

It was stopped there, about 4 hours after the chain began. Since the guides of
every routed net are cleared, the router may rip up only the 62 new nets,
and the violations between them and the wires around them stay. The way
that is left is the one the earlier trials point to: keep every net's
guides, take every wire off and route the partition again after the
rounds, at the cost of a first route (2 h 12 min on 8 threads for run 14).
It has not been run, and the partition's slack stays open.

The chain routed again in full
------------------------------

The rounds no longer route. Each leaves what it touched without wires and
with the guides of its incremental global route; the stage after the last
round (``5_6_eco_route``, ``flow/droute.tcl`` with ``STRIP_WIRES=1``) takes
the wires off every signal net and routes the partition again on the guides
in the database, and stops if a net that must be connected has none. On
run 14 the rounds' databases of the chain above were taken as they were
(full and half; the shift round found nothing to mend, hold +5.54 ps) and
the route ran on 8 threads::

    wires taken off 33959 nets
    Number of violations = 17279.   (pass 0; the first route of run 14: 17433)
    Number of violations = 2813.
    Number of violations = 2104.
    Number of violations = 75.
    Number of violations = 10.
    Number of violations = 10.
    Number of violations = 0.
    elapsed time = 02:30:28, peak 15.9 GB

So a full route after the rounds costs what a first route costs (2 h 12 min
for run 14) and ends clean, where the route of the rounds' nets alone had
stalled at 2,027 violations. ``make ECO=1`` builds the final database from
it.

Sign-off of the chain (run 16)
------------------------------

The final database, GDS and views were written from that route
(``make ECO=1``; the partition's LEF came out identical to run 14's, its
Liberty views differ in the north inputs' windows). The whole
``signoff run signoff/rwc_channel.toml`` on it::

    OPEN  slack        44 of 45 items passed
        fail setup/full/SS: -0.016389 ns, rx_flit[79] to u_link_rx/wide_data[79]$_DFF_P_/D;
        6 of 24417 endpoints miss, by 0.03867 ns in all
    SIGNOFF OPEN rwc_channel (not signed off): 26 passed; open: slack

Hold is met in every mode and corner (+5.6 ps at FF in mode full), and
setup in modes half and shift. Against run 14, setup went from -30.4 to
-16.4 ps and hold from -8.5 to +5.6 ps. IR drop reads 0.416% and power
8.11 mW. The north inputs' window is what is left: ``rx_flit[79]`` passes
seven hold cells (0.84 ns at SS) between the port and its register, since
the link tree brings the register's clock 0.36 ns after the port's edge at
SS and the hold at FF needs the delay; the full round read +0.33 ps before
routing, and the route that follows it gave back 17 ps. Another round
costs another full route (2.5 hours).

On the routed netlist of this run, ``make scan-shift-rwc_channel
CHECK_STAGE=final`` passed (8 chains of 1,483 to 1,533 flops) and ``make
rate-switch`` passed (8 switches, 3,582 edges at the mux output, none under
500 ps).

A second full round, not routed
-------------------------------

The full round was run once more on the routed database of run 16, in a
scratch folder, to see what a second chain would start from. Its extracted
timing reads what sign-off read (setup -16.39 ps, hold +5.57 ps), and it
would take out 5 hold cells and move 1 to a smaller delay cell::

    worst slack max -16.39
    worst slack min 5.57
    eco full: pass 0 took out 5 hold cells on paths that miss setup
    worst slack max -0.76
    eco full: pass 0 moved 1 hold cells on paths that miss setup to a smaller delay cell
    worst slack max 0.20
    eco full: 1 cells added or moved, 7 nets to route again

The first chain read +0.33 ps at this point and the full route after it
gave back 17 ps, so rounds that aim at zero slack leave the full route no
room. The rounds need a setup margin of about that size on the paths they
trim, weighed against the north inputs' hold (+5.6 ps at FF). Neither that
margin nor a second route has been run.

Setup by flavour swaps in place (run 17)
----------------------------------------

Cause. The north inputs' setup paths at SS consist of hold cells alone
(``rx_flit[79]``: seven HB4xp67 of the R flavour and one input buffer, 0.84 ns).
Taking a cell out or moving it to a smaller delay cell changes placement
and wires, and every such change has cost a full route that moved the slack
by about 17 ps. The kit's flavours of a cell share one footprint and pin
layout, so a cell can move to a faster flavour on the routed database with
no wire changed, and the extracted parasitics stay exact. In the kit's
tables HB4xp67 from R to L is 25 to 30 ps faster at SS and only 7 to 9 ps at
FF, where taking it out gains about 120 ps at SS for about 50 ps at FF.

Fix. New stage ``5_7_setup_swap`` (flow/setup_swap.tcl) on the routed
database: in mode full, on each path under a setup target of +2 ps, the
hold cell with the most hold slack over every mode moves to the next faster
flavour (R to L, L to SL) and stays there only if its hold slack over every
mode stays above the ECO hold margin (5 ps); other modes' hold slacks come
from sessions of their own, as in the ECO rounds. The final database is
written from it at both levels. Its log on run 16's routed partition::

    setup swap: before
    worst slack max -16.39
    worst slack min 5.57
    setup swap: pass 0 moved 8 hold cells to a faster flavour, 0 refused so far
    worst slack max 2.39
    worst slack min 5.57
      hold4288 HB4xp67_ASAP7_75t_R -> HB4xp67_ASAP7_75t_L, 6.8 ps faster at FF, hold slack 45.7 ps
      ... (eight cells, 5.8 to 8.0 ps faster at FF, hold slack 38.2 to 58.8 ps after)
    setup swap: 8 swaps

The failing paths' hold cells had 38 to 59 ps of hold slack left; the worst
hold slack of the partition (+5.57 ps) lies on other paths and did not
move. The stage took 8 minutes.

Sign-off of run 17
------------------

The final database, GDS and views were written from ``5_7_setup_swap``;
the partition's LEF is unchanged. The whole ``signoff run
signoff/rwc_channel.toml`` on it (``--record``, 4 cores, 56 minutes, beside
the top's detailed route)::

    PASS  slack        45 of 45 items passed, 1308 s
        setup/full/SS: 0.00239 ns, rx_flit[152] to u_link_rx/wide_data[152]$_DFF_P_/D
        hold/full/FF: 0.005565 ns, rx_flit[137] to u_link_rx/wide_data[137]$_DFF_P_/D
    PASS  ir           2 of 2 items passed (VDD 0.41643 %, at most 0.5)
    PASS  drc          3 of 3 items passed
    PASS  gatesim      18 of 18 items passed
    PASS  clocks       21 of 21 items passed
    SIGNOFF PASS rwc_channel: 26 passed; not applicable: frozen, macros,
        antenna, rebuilt, levels, goals, faults, record

A first run on the same database had failed only on the pending row for
the partition's slack, under which nothing failed any more; the row was
removed and the whole run made again. Power reads 8.11 mW. On its routed
netlist ``make scan-shift-rwc_channel CHECK_STAGE=final`` passed (8 chains
of 1,483 to 1,533 flops) and ``make rate-switch`` passed (8 switches, 3,582
edges at the mux output, none under 500 ps; 866 data flits, 130 snoops and
every credit counted across the switches).

The partition's setup at SS in mode full is +2.4 ps and its hold at FF
+5.6 ps: flat timing, which found hold inside a block 4 to 6 ps worse than
the block alone on another design, has not run on this partition with the
top (the top has no routed database of the current flow yet).

Top, run 18: the whole sign-off run
===================================

``signoff run signoff/rwc_top.toml -j 8`` on the final files of run 18 (the
ECO chain on run 15, runs/top_eco.rst) with the partition of run 17 (its
final files, views and sign-off report), from a checkout of commit bf18b1d
whose ``build/`` held copies of those files, so that the build folder could
go on with run 19 meanwhile. Nothing as large as a route ran beside it:
run 19's ECO rounds (three times, about 5 GB), timing sessions of 2 to
4 GB, flat timing (two sessions of about 4 GB) and a CI run on a fresh
clone; the run's main process held 15.5 GB.

What reported, in the order that the checks ended (seconds from the
start)::

    PASS  lock         2 of 2 items passed (0 s)
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    OPEN  size         1 of 2 items passed (94 s)
    PASS  design       14 of 14 items passed (128 s)
    PASS  bench        21 of 21 items passed (168 s)
    PASS  structure    6 of 6 items passed (180 s)
    PASS  equiv        6 of 6 items passed (217 s)
    N/A   antenna      the kit has no antenna rules
    PASS  coverage     5 of 5 items passed (319 s)
    PASS  rtl          7 of 7 items passed (840 s)
    PASS  crossings    7 of 7 items passed (917 s)
    PASS  gatesim      18 of 18 items passed (1054 s)
    PASS  grid         7 of 7 items passed (1130 s)
    PASS  placement    4 of 4 items passed (1416 s)
    PASS  mutants      2 of 2 items passed (1605 s)
    PASS  lvs          7 of 7 items passed (2993 s)
    PASS  macros       19 of 19 items passed (5327 s)
    PASS  drc          3 of 3 items passed (6336 s)
    PASS  parasitics   3 of 3 items passed (7477 s)
    OPEN  electrical   16 of 19 items passed (7478 s)
    OPEN  slack        52 of 54 items passed (7485 s)
    PASS  corners      14 of 14 items passed (7485 s)
    PASS  power        12 of 12 items passed (7949 s)

The open items, with the pending rows that cover them:

- size: 79,768 cells, buffers and ties aside, against 54,000;
- electrical: slew at SS in modes full, half and shift, 4 pins over 320 ps,
  worst ``u_rd_xbar/_06221_/Y`` 352.0 ps and
  ``u_rd_xbar/rsp_data[139]/D`` 327.2 ps; no pin over capacitance, no
  fanout limit in Liberty or the SDC;
- slack: setup at SS in modes full and half, -0.13951 ns,
  ``u_cfg_decode/state[3]`` to ``u_bank3/l0_line[14]``, 138 of 46,454
  endpoints, -6.239 ns in all. Every other item of slack passes: hold
  +4.8 ps at FF, +26.6 at TT and +41.1 at SS in every mode; setup +155.4 ps
  at TT and +230.3 ps at FF in full and half; mode shift +865.9 ps at SS.

DRC ran its deck on 335 of the die's 1,674 windows with no marker beyond
the 138,209 in 17 rules that stock blocks break too; LVS traced the GDS's
metal and vias to the cells' pins (the kit has no LVS deck). The notes of
crossings, rtl, equiv, mutants and power are those of the run of run 15
(runs/top_eco.rst): the same five mutant survivors, which runs/bench.rst
answers, and 30 of 68,303 compare points on 20,000 random cycles.

What did not report
-------------------

The run was stopped at landing after 5 h 34 min, in the constraint audit of mode shift. The routing, ir, clocks, sdc,
constrained, exceptions, levels, goals, faults and record checks had not
reported. The run schedules its large sessions one at a time, and its
last routing tile and IR jobs (written at 07:54 and 07:59) waited behind
the constraint audits, which trace every port of the top on its own, before
and after the exceptions, in a session of one thread a mode and corner:

- mode half at SS: 07:59 to 09:27 (2,709 ports);
- mode full at SS: 09:28 to 10:52 (2,709 ports);
- mode shift at SS: from 10:52, under way when the run was stopped.

At that pace a whole run of the top lasts about seven hours with nothing
beside it, more than a session leaves after a route. The earlier whole
runs ended in the same audits (run 13 after 5 h 08 min; run 15 by the
out-of-memory killer beside a route, after 1 h 24 min). The level report
(``make level-report``) reads each level's report of a whole run, so it
has not run on the top.

The flow's figures and sign-off's
---------------------------------

Sign-off's slack check read the figures that the flow's extraction had read
for run 18 (runs/top_eco.rst): setup -0.13951 ns at SS in modes full and
half, ``u_cfg_decode/state[3]`` to ``u_bank3/l0_line[14]``, 138 of 46,454
endpoints, -6.239 ns in all (the flow: -139.51 ps, 142 endpoints); hold
+4.8 ps at FF in every mode (the flow, mode full: +4.78 ps); the same four
pins over slew at SS, in every mode (``u_rd_xbar/_06221_/Y`` 352.0 ps), and
none over capacitance. The worst setup path is the one that run 19's setup
guard answers (runs/top_eco_guard.rst).

Sign-off's slew check, like the flow's, sees no limit on the partitions'
pins: the partition's view carries none. 302 of them took more than 320 ps
at SS in the top's own timing of run 18 (runs/top_eco_guard.rst), and the
electrical check passes them.

Flat timing with sign-off's SPEF
--------------------------------

``make flat-timing CHECK_STAGE=final`` with this run's layout netlist and
SPEF for the top and the partition's sign-off run of run 17 (28 min, two
sessions at a time) read the same figures as with the flow's SPEF
(runs/top_eco_flat_timing.txt): setup -147.8 ps at SS in full and half,
hold +3.3 ps at FF in full, +4.2 in half, +2.3 in shift, fab_clk insertion
594.0 to 684.5 ps at SS (skew 90.5 ps) and 400.6 to 473.9 ps at FF (skew
73.3 ps), the link trees at most 417.1 ps. Four sessions pass, full and half
at SS fail on setup and fab_clk insertion.

The constraint audits (run 18, ``--only``)
------------------------------------------

``signoff run signoff/rwc_top.toml --only sdc,constrained,exceptions -j 2``
on the same snapshot of run 18, beside run 19's route (its processes given
the out-of-memory killer's first choice). It ran the nine timing sessions
one at a time (11:48 to 12:57), then the constraint audits at SS, one mode
after another in one thread: full 12:57 to 14:23, half 14:23 to 15:52,
shift 15:52 to 17:19 (5 h 38 min in all)::

    FAIL  exceptions   3 of 4 items passed, 20247 s
            fail pending/*: nothing fails under the pending row rwc_top:exceptions: remove the row
    FAIL  sdc          38 of 39 items passed, 20267 s
            fail pending/*: nothing fails under the pending row rwc_top:sdc: remove the row
    FAIL  constrained  26 of 27 items passed, 20269 s
            fail pending/*: nothing fails under the pending row rwc_top:constrained: remove the row
            note: timed by set_max_delay alone, with no port budget: ch0_rate_half, ch1_rate_half, ch2_rate_half, ch3_rate_half, fab_rst_n and 12 more
    figures: timed_endpoints=1.4139e+05 exceptions=29 excepted_endpoints=195 max_delays_ns=1

So the top's constraints pass all three checks in every mode; the one
failing item of each is the pending row that said they had not reported,
and those rows are taken out. The clocks, routing, IR, levels, goals,
faults and record checks have still not reported on a routed top: a run of
run 19 with ``--only`` showed that clocks, too, waits behind the audits
(runs/top_eco_guard.rst).

The constraint audits on the current RTL (run 27, ``--only``)
-------------------------------------------------------------

``signoff run signoff/rwc_top.toml --only sdc,constrained,exceptions`` on
the final database of run 27 (the current RTL and SDC, runs/top_route_r27.rst)
with the partition of run 25, beside run 28's tree stage, route and
post-route ECO (its processes given the out-of-memory killer's first
choice). The nine timing sessions took 00:59 to 02:01, then the audits at
SS one mode after another: full 02:01 to 03:09, half 03:09 to 04:16, shift
from 04:16 (4 h 20 min in all)::

    PASS  exceptions   3 of 3 items passed, 15584 s
    PASS  sdc          38 of 38 items passed, 15596 s
    PASS  constrained  26 of 26 items passed, 15601 s
            note: timed by set_max_delay alone, with no port budget: ch0_rate_half, ch1_rate_half, ch2_rate_half, ch3_rate_half, fab_rst_n and 12 more
    figures: timed_endpoints=1.4148e+05 exceptions=29 excepted_endpoints=195 max_delays_ns=2.5

The SDC of run 27 and run 28 is the same (the link clocks propagated in
every mode, commit 3645d88); run 28's netlist differs from run 27's in its
clock tree, its hold and slew cells and the flavour of the link ports'
buffers.

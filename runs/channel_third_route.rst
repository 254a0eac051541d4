Partition, third route: rebuilt from an empty build folder
==========================================================

Run 11. The build folder was empty at the start of this pass, so ``make``
rebuilt the partition from synthesis with the committed flow (commit
9ad2ae9): 29,379 cells at synthesis, the same count as before. Placement,
the tree, repair and the per-mode hold stages took about 20 minutes in all.

Detailed route
--------------

The detailed route ran on 8 threads and took 2 h 08 min (63 minutes in the
first route, run 7), with a peak of 16.0 GB. Its passes::

    [INFO DRT-0199]   Number of violations = 17896.
    [INFO DRT-0199]   Number of violations = 2754.
    [INFO DRT-0199]   Number of violations = 1962.
    ...
    [INFO DRT-0199]   Number of violations = 0.

Sign-off run
------------

``signoff run signoff/rwc_channel.toml -j 8`` on the final database written
from that route (no ECO rounds)::

    SIGNOFF FAIL rwc_channel (not signed off): 24 passed; failed: electrical, record; open: slack

- ``electrical``: one pin over the slew limit at SS in every mode, a scan
  input: ``u_rx_wide/g_entry[3].word[27]$_DFF_P_/SI 0.3269 ns (at most
  0.32)``. Not seen in run 7.
- ``record``: runs/signoff.csv held run 7's figures; it now holds this run's.
- ``slack``::

      fail setup/full/SS: -0.031934 ns, rx_flit[145] to u_link_rx/wide_data[145]$_DFF_P_/D; 31 of 24417 endpoints miss
      fail hold/full/FF: -0.007783 ns, rx_flit[53] to u_link_rx/wide_data[53]$_DFF_P_/D; 3 of 24372 endpoints miss
      fail setup/half/SS: -0.000134 ns, wd_ready to u_wdata/wd_data[55]$_DFFE_PP_/D; 1 of 24417 endpoints miss
      fail hold/half/FF: -0.007155 ns, rx_flit[53] to u_link_rx/wide_data[53]$_DFF_P_/D; 2 of 24373 endpoints miss
      fail hold/shift/SS: -0.063972 ns, scan_in[7] to u_rx_wide/g_entry[1].word[221]$_DFF_P_/SI; 4 of 24393 endpoints miss
      fail hold/shift/TT: -0.047314 ns, 4 endpoints
      fail hold/shift/FF: -0.040436 ns, 7 endpoints

The shift misses have a plain cause in the report: the port budgets of mode
shift count from the register nearest the mean arrival of ``scan_clk``,
which lies on the fab tree (232 ps at SS), while the first flops of chains 6
and 7 are on the link tree behind the test mux (330 ps). A ``scan_in`` with
one buffer before its first flop then misses hold by 64 ps at SS. Shift
setup has 650 ps to spare, so the cure is more delay on the ``scan_in``
nets; the hold stage of mode shift met its own margin on placement
estimates (+15.2 ps) and did not foresee it.

Own checks on the routed netlist
--------------------------------

- Scan shift (``scripts/scan_shift/run.py``): all 8 chains shift, 1,483 to
  1,533 flops, 12,164 scan flops; 1,613 cycles simulated in 122 s.
- Rate switch (``tests/rate_switch/run.sh --netlist``): PASS; 8 switches,
  shortest mux output phase 500.0 ps, 433 READs and 130 snoop responses in,
  866 data flits and 130 snoops out, every one delivered, credits counted
  back (12 of 12 wide, 8 of 8 narrow).

ECO
---

The ECO round of mode full (runs/channel_eco.rst, fourth attempt) read
setup -31.93 ps and hold -7.78 ps, took out 29 hold cells (setup -5.62 ps
before routing) and added 8 hold cells. Its detailed route is the subject
of that record.

A fault of the build
--------------------

Twice in this pass ``make``, asked for targets after the detailed route
(the final database, then the top's global route), started the partition
over from synthesis although no input of synthesis had changed in content
and every stamp in the build folder was older than the synthesized
netlist; ``make -o`` on the routed database did not stop it. Both times the
run was stopped before it reached placement, and synthesis and the
floorplan, rebuilt, wrote the same cell count. The cause was not found. The
stages after the route were then run from the command lines that ``make -n``
printed, so that the routed database stayed the one routed here.

Sign-off runs again, through make
---------------------------------

The partition's sign-off ran twice more on the same routed database, as
``make signoff-rwc_channel SIGNOFF_CORES=4`` (beside the top's detailed
route, so each took about 55 minutes):

- with the figures of run 11 in runs/signoff.csv: record passed its figures
  and failed only on the pending row that still named it
  (``nothing fails under the pending row rwc_channel:record: remove the
  row``); the row was removed;
- then::

    SIGNOFF OPEN rwc_channel (not signed off): 25 passed; open: slack,
    electrical; not applicable: frozen, macros, antenna, rebuilt, levels,
    goals, faults

  Every failure is on the pending list: setup -31.9 ps (full, SS), hold
  -7.8 / -7.2 ps (full / half, FF), -64.0 / -47.3 / -40.4 ps in shift at
  SS / TT / FF on ``scan_in[7]``, and one scan input's slew (326.9 ps
  against 320 at SS).

The fault of the build above was found: a bare ``.SECONDARY:`` in the
Makefile (README, Building).

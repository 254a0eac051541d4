Scan shift in the flow's sessions: the clock gates' rising edge
================================================================

What was seen
-------------

The partition's sign-off run of run 11 finds ``scan_in[7]`` 64 ps short of
hold in mode shift at SS, yet in an openroad session with the partition's
shift constraints ``report_checks -from scan_in[7]`` found no path, and the
flow's shift hold stage (``4_4_hold_shift``) had repaired 20 endpoints only.
The probes below ran on the routed partition of run 11
(``5_2_route.odb``), one corner (SS), placement parasitics.

- Every path from the eight ``scan_in`` ports ends on a scan input and is
  reported unconstrained (``slack INF``), with or without the port budgets'
  reference pin.
- Of 12,164 scan inputs (``SI`` pins) 1,594 have a hold check at all.
- ``report_clock_latency -clock scan_clk`` lists the gated registers
  (``u_rx_narrow``, ``u_rx_wide`` and the other clock-gated banks) under
  ``fall -> fall`` only: no rising edge of ``scan_clk`` reaches them.

Cause
-----

The kit's clock gate ``ICGx*`` carries three ``CLK -> GCLK`` arcs: two
conditional arcs, ``when ENA+(!ENA*SE)`` and ``when !ENA*!SE``, that model
the falling edge only, and the unconditional arc that carries both edges.
OpenSTA drops an unconditional arc when a conditional arc between the same
pins is known to be on. The shift constraints hold ``scan_en`` at 1, which
reaches every gate's ``SE``; ``ENA + !ENA*1`` is then always 1, so the
unconditional arc goes and the rising edge stops at every gate
(``report_lib_cell``; ``report_disabled_edges`` lists the gates' ``SE`` pins
at constant 1). With ``sta_cond_default_arcs_enabled`` at 0 no scan input is
checked at all.

Fix
---

``flow/open.tcl`` gets ``hold_gates_open_in_shift``: in a session of mode
shift it holds the gates' ``SE`` at 0 before the constraints are read. The
condition then rests on ``ENA`` (unknown), the unconditional arc stays, and
the port budgets' mean arrival counts the gated registers too. The shift
hold stage, the ECO round and the hold slack sessions call it. The
constraints are not changed; the sign-off command reads them as they are
and times the gated registers (it reports the link-tree flop behind
``scan_in[7]`` at about 330 ps).

Probe with the gates held open, same database: 12,164 of 12,164 scan inputs
checked; both edges reach the gated registers (rise 160 to 261 ps); every
``scan_in`` path is timed, worst ``-73.5 ps`` at
``u_rx_narrow/g_entry[4].word[11]/SI`` and ``-49.7 ps`` at
``u_rx_wide/g_entry[1].word[221]/SI``, the sign-off run's endpoint.

The shift hold stage, rerun with the fix on the partition's
``4_3_hold_half.odb`` of run 11 (slow and fast corners, placement
parasitics), against the stage as it ran in run 11::

                                    run 11     with the fix
    worst hold slack before         -20.00     -77.53 ps
    endpoints short of hold             20        156
    hold cells inserted                 20        308
    worst hold slack after          +15.22     +15.00 ps
    worst setup slack after        +648.51    +648.51 ps
    cell area                         6849       6879 um2

The routed databases of run 11 (partition) and run 12 (top) were built
before the fix; it takes effect at the next build of either level from its
shift hold stage.

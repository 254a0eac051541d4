Top, runs 22 and 23: the top again on partition views timed with wires
=======================================================================

The partition's views were written without a wire until this change
(runs/channel_views.rst). Their arcs to the partition's outputs came out up
to about 190 ps short, and their hold arcs on its inputs about 25 ps short
at FF (``rsp_data[211]``: 50.7 ps before, 75.8 ps now). The top, placed and
repaired on them, is built again from its floorplan. Same RTL, same
synthesis (``1_synth.v`` unchanged), the partition of run 17, the trunk's
offsets to the partition's register latency set against the new views
(22 and 13 ps at SS, 13 and 8 ps at FF, from 69 and 60, 45 and 41).

Run 22: floorplan to global route
---------------------------------

Placed, ideal clocks, mode full, SS (``report_place``): -296.9 ps, TNS
-249.4 ns, all in the link-input groups, where the ideal clock leaves out
the partition's link tree that the view's setup arc (480.8 ps on a falling
input) counts; the worst fab_clk path -39.4 ps (run 15: -41.2 ps).

After the tree (stage ``4_2_repair``, the stage's log; run 15 from its own
log of the same stage)::

                               run 15              run 22
    setup repair, start        -161.7 ps           -272.6 ps (scan_out[31])
    setup repair, end          +29.6 ps            -103.7 ps (scan_out[30])
    hold endpoints             13,956              13,591
    hold, start                -101.8 ps           -88.6 ps
    hold cells inserted        605                 12,695
    stage end: setup / hold    +0.44 / +8.76 ps    -97.19 / +12.95 ps, TNS -3.59 ns

At global route (stage ``5_1_groute``): setup -171.9 ps, hold +24.3 ps,
TNS -3.56 ns, 89,771 um2 (55%); run 15 read -26.1 ps there. A session on
the stage's database with its global-route estimate, mode full, SS:

- ``scan_out[30]`` -171.9 ps, and 6 more scan outputs of ``u_channel3``
  and ``u_channel2``. Mode full bounds scan_out at 1000 ps with
  ``-ignore_clock_latency``; the view's arc from ``u_channel3/lnk_full`` to
  ``scan_out[7]`` is 643.9 ps (the old view's arc to ``scan_out[6]`` read
447.2 ps in sign-off's timing of run 20), with the
  partition's link tree inside it, and the top's spine to the SW corner
  adds 477.5 ps.
- fab_clk paths inside the top down to -87.8 ps
  (``u_bank1/u_snoop/w_ack_error[2]``), then the miss engine's
  ``fill_install``, bank 0's acknowledge clock-gate enables and its L0
  line registers.

So the functional-mode bound on scan_out went to 1500 ps (1000 past the
partition's tree, with the reason in the SDC), and the top starts again
from global placement (run 23). The sign-off command's early run on the
top's netlist passes the changed constraints (exceptions, constrained and
sdc, 29 exceptions over 163 endpoints).

Run 23: global placement to global route
----------------------------------------

The same inputs with the new scan_out bound. Stage ``4_2_repair``::

    setup repair, start   -195.9 ps (u_miss_engine/u_put/g_beat[2] clock-gate enable), 2,551 endpoints
    setup repair, end     +4.8 ps, TNS 0 (700 cells resized, 464 of them to a faster flavour)
    hold endpoints        13,471, from -103.1 ps
    hold cells inserted   950
    stage end             setup +2.14 ps, hold +9.49 ps, TNS 0

So with the scan_out misses gone the hold repair took 950 cells, near run
15's 605, where run 22 took 12,695. The trunk: 130 taps, 252 pads, 713
trim pads at 528 leaves against an aim of 596.0 ps.

At global route (stage ``5_1_groute``, the flow's global-route estimate,
SS and FF, mode full): setup +4.05 ps, hold +23.86 ps, TNS 0, 89,753 um2
(55%); the clock-first global route had no overflow on any layer (M2
29.1%, M6 29.7% used). Run 15 read -26.1 ps there. The picture of the
placement after that stage is runs/rwc_top_groute_r23.png (made by
flow/picture.py).

Run 23 stops at global route in this session: its detailed route takes
about 2 h 30 min on 10 threads and 35 GB, and the ECO chain after it
two routes more.

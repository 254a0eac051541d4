Top, fifth route: the detailed route of run 12 (run 13)
=======================================================

Run 13 is the detailed route of the top of run 12 (runs/top_fourth_route.rst:
current RTL, the partition's views of run 11, +9.9 ps setup and +5.2 ps hold
at global route), from ``build/rwc_top/5_1_groute.odb``, alone in memory on
8 threads (``flow/droute.tcl``, the command line that ``make`` prints).

Detailed route
--------------

Violations at the end of each iteration (``DRT-0199``), with the partition's
ECO route killed twice beside it by a watchdog on free memory::

    iteration 0   43,626   (about 1 h 50 min after the start)
    iteration 1    6,794
    iteration 2    5,257

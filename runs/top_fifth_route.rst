Top, fifth route: the detailed route of run 12 (run 13)
=======================================================

Run 13 is the detailed route of the top of run 12 (runs/top_fourth_route.rst:
current RTL, the partition's views of run 11, +9.9 ps setup and +5.2 ps hold
at global route), from ``build/rwc_top/5_1_groute.odb``, alone in memory on
8 threads (``flow/droute.tcl``, the command line that ``make`` prints).

Detailed route
--------------

Violations at the end of each iteration (``DRT-0199``); the partition's ECO
route, started beside it, was stopped three times by a watchdog on free
memory, and ran only after it::

    43,626  6,965  5,257  228  31  25  2  2  0

    [INFO DRT-0267] cpu time = 37:39:38, elapsed time = 05:23:15,
    memory = 30120.88 (MB), peak = 33997.38 (MB)

The top routes clean in 5 h 23 min, twice the 2 h 35 min of run 8 (which
had no hold repair and the RTL before the bank pipeline): the first pass
took about 1 h 50 min and the second about 1 h 45 min, each over the whole
die. The finish stage and the GDS follow from ``make final-rwc_top`` with
the hold stages held fixed (``-o``, README, Building).

``make final-rwc_top`` (with ``-o`` on the hold stages) then wrote the final
database, DEF, netlist (20.2 MB) and GDS (394 MB, ``203 cells, 0 errors``,
the partition's GDS merged; KLayout warns that the DEF reader found no LEF
macro for ``rwc_channel`` and made a dummy one, as before). No sign-off run
has read them yet.

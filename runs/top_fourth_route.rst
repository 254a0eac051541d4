Top, fourth pass: rebuilt on the partition of run 11
=====================================================

Run 12. With the build folder empty, the top was synthesized again from
the RTL of commit 234e349 (85,492 cells, 79,431 without buffers, the counts
of run 10) and taken to global route on the views of the partition routed
in run 11, written one corner a session from its final database (no ECO
rounds). The stages after synthesis ran from the command lines that
``make -n`` printed, with the partition's databases and views held fixed,
because ``make`` had started the partition over from synthesis unasked
(runs/channel_third_route.rst). The flow scripts are those of commit
280e965 and later; none of the top's stage scripts changed since run 10.

Placement: 87,340 um2, 53% utilization. Clock trunk, as in run 10::

    fab_clk trunk: partition pins at 400.3 ps, the top's sinks aimed at 583.6 ps, 36.0 ps a pad
    fab_clk trunk: 4 partition pins, 99 taps, 133 pads, 353 nets for the tree builder
    fab_clk trunk: trim put in 58 pads at 32 leaves and took out 2, against 584.6 ps

Repair, placement estimates, mode full unless named::

    after the tree:   worst slack max 1.75    worst slack min -47.26   (3 hold cells; 2,138 endpoints short of hold)
    hold, mode half:  worst slack max -0.52   worst slack min 11.33    (1 hold cell)
    hold, mode shift: worst slack max 854.36  worst slack min 15.05    (14 hold cells)

Global route with repair on its parasitics::

    [INFO RSZ-0046] Found 170 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 6 hold buffers.
    worst slack max 9.87
    worst slack min 5.15
    tns max 0.00
    Design area 88509 um^2 54% utilization.
    Total         15135561       3314873           21.90%             0 /  0 /  0

So the top closes setup and hold in mode full at global route again (+9.9
ps and +5.2 ps, estimates), with no overflow and M6 the busiest layer
(30.7%). It took 24 hold cells over the stages where run 10 took 407; the
repair after the tree left 2,138 endpoints short of hold and inserted 3
cells, since its hold repair keeps setup, which had 1.75 ps to spare, and
the global-route stage mended the rest (170 endpoints, 6 cells). Why run 10
needed so many more was not traced; its partition views came from run 7.

The detailed route (about 2.5 h and 34 GB on 8 threads in run 8) was not
started: it could not end before this landing, and a stopped session ends
every run. The global-route database is saved for it.

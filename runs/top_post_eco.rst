Top, run 21: post-route ECO for the last hold and slew misses
=============================================================

Run 21 takes the routed top of run 20 (run 19's route with its setup swaps,
``5_7_setup_swap.odb``) through a new stage pair: ``5_8_post_eco``
(flow/post_eco.tcl) puts cells beside the pins that miss hold or slew, and
``5_9_post_route`` routes the level again on the kept guides. The partition
is that of run 17. The top's timing in this run still reads the partition's
old views, which were timed without wires (runs/channel_views.rst).

Before
------

The flow's session on run 20 (mode full, SS and FF, the flow's extraction),
as in runs/top_eco_guard.rst::

    worst slack max 2.46
    worst slack min -6.21
    tns max 0.00

Sign-off of run 19 had read hold -6.2 ps at FF in every mode on 45 inputs
of the read crossbar's launch registers, and 4 pins over 320 ps of slew at
SS; the flow found 6 partition pins over the kit's limit besides.

A sign-off run of run 20 with ``--only sdc,constrained,exceptions,clocks``
(on a copy of the checkout and of the final files, with the old views)
wrote its timing reports for every mode and corner and was then stopped in
the constraint audit of mode full, after 2 h 38 min, to give this run's
route its memory; it reached no verdict. The worst slacks in those reports
(``setup.rpt`` and ``hold.rpt`` of each mode and corner)::

    full, half   SS setup -0.0002 ns   TT +0.1457   FF +0.2236
                 hold SS +0.0401       TT +0.0158   FF -0.0062
    shift        SS setup +0.8933      hold as in full

The setup miss is a fabric input, ``rtr_in_flit[53]`` to
``u_fabric_port/in_flit[53]``, behind two HB4 hold cells; the max-slew
report at SS names ``wire48674/A`` at 0.3685 ns.

Stage 5_8
---------

One session in mode full at SS and FF, on the routed database with its
extracted parasitics: ``repair_design`` with the kit's 320 ps limit on every
pin (15% slew margin), once more with ``test_mode`` and ``scan_en`` lifted,
then ``repair_hold_timing`` with a hold margin of 8 ps and a setup margin of
10 ps. Only the new and resized cells are legalized, every old cell locked
(flow/eco_cells.tcl). The stage's log::

    [INFO RSZ-0034] Found 68 slew violations.
    [INFO RSZ-0038] Inserted 83 buffers in 68 nets.
    [INFO RSZ-0034] Found 18 slew violations.
    [INFO RSZ-0038] Inserted 6 buffers in 18 nets.
    [INFO RSZ-0046] Found 253 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 356 hold buffers.
    post eco full: after the repairs, new nets without wires
    worst slack max 2.46
    worst slack min 8.00
    post eco full: 445 cells added or changed, 857 nets to route again

The 253 endpoints are those under the 8 ps margin, not only the 45 that
miss. Legalization moved the new cells by 19.1 um at most (281 um in all).

Stage 5_9: the route
--------------------

A detailed route that kept every other wire (``droute.tcl`` without
``STRIP_WIRES``) did not stay local: its first pass worked over the whole
die (22.3 GB and 260 violations at 10% after 4 min 35 s) and stopped
there::

    [ERROR DRT-1231] Pin u_req_xbar/g_bank\[1\].g_chan\[1\].u_req_queue/entry\[57\]$_DFF_P_/SE does not have access point

That flop, its scan-enable net ``net33299`` (45 pins, driven by
``wire33300``) and every cell within 4 um of it were untouched by the
stage; the net still had its wire. So 5_9 routes as 5_6 does: every signal
wire comes off (119,296 nets) and the level is routed again on the guides
of the global route and of the stage's incremental global route. It runs
on 8 threads (``POST_ROUTE_THREADS``), beside a sign-off run, where the
route of 5_6 ran on 10.

The route: 3 h 01 min 30 s on 8 threads, peak 35.1 GB; violations after
each pass 48,024, 7,238, 4,797, 138, 0 (run 19's route of 5_6 on 10
threads: 47,543, 7,099, 4,857, 133, 0 in 2 h 30 min). Then fill, the
final database and GDS (214 cells, no error) as in stage 6, in a folder of
their own, since the top's stages in ``build/`` were by then being built
again on the new views (runs/top_views_rebuild.rst).

After
-----

Sessions of their own on the final database of run 21, one a mode, the
flow's extraction, SS and FF, the kit's 320 ps slew limit on every pin, the
partition's views as now written (with wires)::

    mode    setup      TNS          hold     slew or cap violators
    full    -173.59    -10,871.63   -1.65    0
    half    -173.59    -10,755.72   -1.65    0
    shift   +893.28    0            -1.65    0

- Slew: none left, where run 20 had 10 pins over 320 ps.
- Hold: the 45 crossbar inputs now pass (``u_rd_xbar/launch_data[664]``
  +2.6 ps at FF); the route moved others, and the worst is now -1.65 ps at
  FF on an SRAM data input (``u_bank2/fill_offer_line[23]`` to
  ``u_bank2/u_tag/u_macro/wd_in[48]``, against the macro's 50 ps hold
  time).
- Setup: the partition outputs that flat timing had shown, now in the top's
  own timing through the new views: ``u_channel3/wd_data[21]`` to
  ``u_miss_engine/u_put/buffer[21]``, -173.6 ps (flat timing of run 19:
  -177.1 ps on ``wd_data[18]`` to ``buffer[402]``). With the old views the
  flow read +2.46 ps on run 20.

Flat timing of run 21
---------------------

``make flat-timing CHECK_STAGE=final`` with the final netlists and SPEF
that the sign-off command wrote for run 21 (its parasitics step) and for
the partition of run 17, FLAT_JOBS=2::

    full, half   SS  setup -177.9 ps (u_channel3/wd_data[21] to u_miss_engine/u_put/buffer[21])
                     hold +21.8; fab_clk 589.2 to 683.8 ps, skew 94.5
                 FF  setup +207.3, hold -1.6 (u_bank2/u_tag/u_macro/wd_in[48])
                     fab_clk 396.8 to 479.5 ps, skew 82.7
    shift        SS  pass (setup +592.2, hold +24.9)
                 FF  hold -2.3 (rtr_out_flit[112], an output port)
    link inputs  SS  -31.5 ps (u_channel0/u_link_rx/wide_data[80]), as in run 18

The top's own timing through the new views read -173.6 ps on the same
endpoint, 4.3 ps short of flat timing; through the old views it read
+2.46 ps on run 20. The partition's link trees reach 417.0 ps at SS.

Sign-off of run 21
------------------

``signoff run signoff/rwc_top.toml --only parasitics,slack,electrical,corners``
on a copy of the checkout at commit 6f6c3cd with run 21's final files, the
partition of run 17 and its views as now written (1 h 12 min)::

    PASS  parasitics   3 of 3 items passed
    FAIL  electrical   19 of 20 items passed
            fail pending/*: nothing fails under the pending row rwc_top:electrical: remove the row
    OPEN  slack        48 of 54 items passed
            fail output_setup/full/SS: -0.015613 ns (at least 0), u_channel3/ready to ch3_ready; 16 of 1393 endpoints miss, by 0.1159 ns in all
            fail setup/full/SS: -0.17359 ns (at least 0), u_channel3/wd_data[21] to u_miss_engine/u_put/buffer[21]$_DFF_P_/D; 231 of 46454 endpoints miss, by 10.76 ns in all
            fail hold/full/FF: -0.001646 ns (at least 0), u_bank2/fill_offer_line[23]$_DFF_P_/QN to u_bank2/u_tag/u_macro/wd_in[48]; 1 of 46445 endpoints miss
            (half: the same setup and hold; shift: the same hold)
    PASS  corners      14 of 14 items passed
    figures: period_ns=1 setup_slack_ns=-0.17359 hold_slack_ns=-0.001646

Every electrical item passes, so the pending row on slew is gone. The
output miss on ``ch3_ready`` was not in the sign-off run of run 19, which
read the old views; its path has not been looked at here.

A second run beside it, ``--only routing,ir,levels,goals,faults,record``::

    PASS  ir           2 of 2 items passed, 3200 s   (VDD 1.69%, VSS 1.74%, against 2.5%)
    FAIL  routing      6 of 7 items passed, 4316 s
            fail pending/*: nothing fails under the pending row rwc_top:routing: remove the row
    FAIL  levels       1 of 2 items passed, 0 s
            fail pending/*: nothing fails under the pending row rwc_top:levels: remove the row
    ERROR goals        0 of 3 items passed, 0 s
            error bench_read_gbps: this run measured no figure bench_read_gbps; ...
    N/A   faults       no [[fault]] is listed for this run
    OPEN  record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for rwc_top: run once with --record, and commit it
    figures: wire_length_um=1.9292e+06

Routing and levels pass on every item of their own, so their pending rows
are gone. The goals are the bench's figures, which a run measures only with
its bench check: this run left the bench out, so the goals check could not
run there. A third run, ``--only bench,goals``, passed both (bench 21 of
21 items in 133 s, goals 3 of 3). The record has no row of the top yet.
A fourth, ``--only antenna,placement,grid,macros``, passed grid (7 of 7),
placement (4 of 4) and macros (19 of 19); antenna is not applicable (the
kit has no antenna rules). Not run on run 21: drc, lvs, power, the
function and logic checks, the constraint audits and clocks.

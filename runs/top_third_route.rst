Top, third pass: current RTL, south trunk, setup and hold repair
=================================================================

Run 10. The top rebuilt from synthesis with the RTL of the bank pipeline
(commit 234e349), on the partition's views written from its routed database
one corner a session, with setup and hold repair after the tree
(``flow/rwc_top/backend.tcl``: ``repair_setup 1``, ``repair_hold 1``). The
stages ran one at a time from a worktree at commit 280e965, not through
``make``, because ``make`` would first rebuild the partition through its ECO
rounds. Detailed routing started shortly before the landing and ends with
it; the next pass restarts it from the saved global-route database.

Synthesis: 85,492 standard cells, 79,431 without buffers, 20,497 flops, 254
clock gates, 9.5% SLVT.

Placement, ideal clocks
-----------------------

``reports/place_full.setup.rpt`` reads -275.6 ps, but on the north ports
alone, where the partition's view takes its internal clock latency off the
required time while clocks are ideal::

    970.0 ^ u_channel1/lnk_full (rwc_channel)
   -270.9  699.1   macro clock tree delay
   -539.7  159.4   library setup time
   -275.6   slack (VIOLATED)

With propagated clocks after the tree these paths close (below). The worst
path inside the top at placement is -69.0 ps (``u_bank1/fill_ready`` to
``u_bank1/u_snoop/snoop_chan[0]``); mode half reads -69.0 ps as well.

Clock trunk
-----------

The first try of this pass hung every top sink on the spine's hubs. The
trunk's own estimate then put the taps of the SRAM row 50 to 123 ps past
their aim (``fab_trunk_we_register_e0_1 ... +123.5 from its aim``), and after
hold repair the fabric port's inputs missed setup by 226 ps at global route
(``u_fabric_port/in_flit[133]``). That run was stopped at global route.

``flow/rwc_top/clock_trunk.tcl`` now runs a second H-tree of the same shape
from the root mux east along the SRAM row, at the mean height of the row's
sinks, and hangs those sinks on it. In the same estimate the row's taps came
out 36 ps early to 27 ps late, and the pads bring the early ones to the aim
(584.6 ps at SS). The spine's taps stay 9 to 65 ps late, and the taps of
clock gates 50 to 148 ps late (their trees are a level deeper)::

    fab_clk trunk: partition pins at 400.3 ps, the top's sinks aimed at 583.6 ps, 36.0 ps a pad
    fab_clk trunk: 4 partition pins, 99 taps, 133 pads, 353 nets for the tree builder

These are the trunk script's placement estimates. The routed top of run 8,
read by the sign-off command, had its hubs at 186 to 224 ps at SS, so the
estimate runs well above the extracted figure; the insertion and skew
targets are to be read from the routed top.

Repair and global route
-----------------------

Figures from each stage's log (SS and FF together, mode full unless named):

.. list-table::
   :header-rows: 1

   * - stage
     - setup before
     - setup after
     - hold after
     - hold buffers
   * - 4_2_repair
     - -189.4 ps (1,284 endpoints)
     - +10.2 ps (repair), +1.7 ps after legalizing
     - -47.2 ps
     - 3
   * - 4_3_hold_half
     - \-
     - -0.5 ps
     - +11.3 ps (half)
     - 364
   * - 4_4_hold_shift
     - \-
     - \-
     - +15.1 ps (shift)
     - 14
   * - 5_1_groute
     - -186.2 ps (792 endpoints)
     - +6.4 ps
     - +4.9 ps
     - 26

Global route: no overflow on any layer, 2.13 m of wire, usage 29% on M2,
32% on M6 and 1.7% on M7. The picture ``rwc_top_route.png`` is this
database.

Open
----

- Detailed route, finish and GDS of this pass: ``5_2_route`` started at
  14:32 (11,236 markers at 30% of the first pass, 24 GB) and is stopped by
  the landing. No sign-off run has read this top.
- The ECO rounds are left out of this pass (see channel_eco.rst).

Crossings
---------

The top's asynchronous inputs now have entries in ``signoff/rwc_top.toml``.
``signoff run --only crossings`` on the routed top of run 8 (its netlist has
the same crossings) passed::

    PASS  crossings    7 of 7 items passed, 267 s
            note: listed with a reason, and not verified: other/ch*_rate_half, other/lnk_rst_n

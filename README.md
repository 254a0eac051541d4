# rwc: remote-memory window cache

rwc caches lines of a remote-memory window for one NIC and keeps them coherent
with four host caching agents over four host-link channels. Host reads that hit
are answered from the cache, misses become GETs on the fabric port, and host
writes invalidate the NIC and host copies, the writer's too, before they leave
as PUTs. The block is four identical channel partitions (`rwc_channel`) along
the north edge and a shared top (`rwc_top`) with four banks, the crossbars, the
miss and put engines, translation and configuration, in ASAP7 at 1.0 GHz.

![rwc_channel routed (run 33, made by flow/picture.py): the partition's wires and outline](runs/rwc_channel_route.png)

## Status

The design is **not signed off**.

The RTL at commit 6555288 carries four mends made after the last finished
layout of the top:

- a snoop held behind data of its own line in the tx wide FIFO takes no
  snoop slot: it is counted on the tracker entry whose data leaves last and
  returns its credit at once, so other snoops are never stopped by held ones
  (b4d3665);
- each tracker issues first to the bank whose slot for its channel comes
  next, as the read-data crossbar tells it (`req_slot_bank`), so a channel
  whose link drifts moves to the next slot instead of waiting a round
  (37f2f54);
- each bank's request arbiter grants first the READ that meets its
  channel's slot at the bank, and passes the round-robin's choice over at
  most twice running, so a READ of a faster link issued out of slot order no
  longer pushes a slot owner's line a round late (e109750);
- the tracker has 20 entries instead of 16, so that with a link slower than
  fab_clk every bank list still holds a READ when its slot comes after a
  slip of the link (6555288).

On this RTL all 11 bench runs pass at the top (`signoff run --only
lock,design,bench,mutants,coverage`, commit e76ce42). The workload run reads
128.00 GB/s in each of its eight phase sets. The drift run reads 128.00 GB/s
with a data flit in every link cycle of every window, in five sets (links at
1000 to 1003 ps, at 996 to 999 ps, faster and slower at once, and all at
1001 ps) and from four fixed starting phases: three at which the RTL of
e109750 lost flits, and one at which a slow channel 3 loses flits without
the slot precedence at bank 1. The drift sweep (`make drift-sweep`) starts
each set with a slower link from 200 link phases. It found no short window
in the four sets of commit 526b45d (800 phases, where the RTL of e109750 had
23 short windows at 19 phases) nor in 200 phases of the set added after.

The partition's RTL changed with the tracker's entries. Run 33 lays it out
again from synthesis on commit 6555288 (runs/channel_route_r33.rst): 34,348
cells at synthesis, 71% of the core at global route with no overflow, a
route to no violation, the ECO rounds, their full route (no violation) and
setup swaps, to GDS. The flow's last session reads setup -0.66 ps at SS in
mode full and hold +5.30 ps. A whole sign-off run with `--record` on it was
cut off by the end of the session after 18 checks: lock, placement, size,
structure, design, grid, equiv, parasitics, electrical (19 of 19), corners,
LVS, crossings and the bench (17 of 17) pass, and slack fails on one
endpoint (setup -0.66 ps at SS in modes full and half, `u_fab_reset/ack` to
`u_tracker/u_snoop/owed[1]`; hold passes). Coverage, power, IR drop, DRC,
routing, clocks, mutants, gatesim, the constraint audits and record did not
report, and no figure was recorded. The last signed-off partition is run 29,
on the partition RTL of 37f2f54 with 16 tracker entries: a whole sign-off
run with `--record` gave SIGNOFF PASS, 26 checks, among them slack (setup
+2.1 ps at SS, hold +3.8 ps at FF, every mode), clocks, electrical, DRC,
LVS, equiv, gatesim, the bench, mutants and coverage, the constraint audits,
power (8.78 mW) and IR drop (0.355%). Run 31 rebuilt run 29 from committed
files with the same figures at every stage compared.

The last finished layout of the top is run 28, of the RTL of commit 8206189
on the partition of run 25: it has none of the four mends above. The top on
the current RTL and the views of run 33 is run 35, which waits for those
views (`make final-rwc_top`, then `make views-rwc_top`).

The top was laid out on the RTL of commit 8206189 in run 27
(runs/top_route_r27.rst) and again in run 28, on the partition's views of
run 25. The top's constraint
audits (sdc, constrained, exceptions) pass on run 27 in every mode
(runs/top_signoff.rst). No whole sign-off run of the top has finished.

Run 28 (runs/top_route_r28.rst) lays the top out again from run 27's
placement with three changes to its clock trunk: leaf buffers moved to their
registers, trunk buffers closer along x, where the trunk runs on M6, and
SLVT link port buffers. It went through the post-route ECO (1,164 cells for
slew, capacitance and hold), its second route and setup swaps after it, to
GDS. A sign-off run of it with `--only` passes LVS, placement, grid, power
(218.99 mW), parasitics, corners, IR drop (1.43%) and routing. Setup (+2.2
ps at SS) and hold (+4.0 ps at FF) pass in modes full and half; one scan
input misses hold in shift (-32.1 ps at TT), and one pin misses the slew
limit (369.1 ps against 320). Flat timing of run 28 with the partition of
run 25 reads setup -33.2 ps at SS and fab_clk at 605.0 to 707.1 ps against
600 (runs/top_flat_timing_r28.txt). The flow now repairs shift hold after
the post-route ECO and swaps slew drivers after the second route, and the
partition's clock tree is built in SLVT; their trials on run 28 and run 25
are in the run records.

![rwc_top routed (run 28, made by flow/picture.py): M4 to M7 and the outlines](runs/rwc_top_route_r28.png)

`signoff/pending` lists every miss with its figure.

## Targets and results

Figures on the current RTL come from the bench and synthesis. Figures of a
layout name the run that made it. The partition's run 29 carries the
partition RTL of 37f2f54, with 16 tracker entries, and run 33 on the current
RTL reached GDS, with a sign-off run cut off after 18 checks (Status). Every finished layout of the top listed here
carries the RTL of commit 8206189, before the four mends of the Status. Each
figure that rests on the typical-only SRAM models or on the partition's
timing views is an estimate.

| target | specification | measured | source |
|---|---|---|---|
| sustained read hits, full rate | at least 128 GB/s at every phase of the link clocks | 128.00 GB/s in each of eight phase sets | bench `+test=workload`, commit 526b45d |
| sustained read hits, drifting links | data in every link cycle (128 GB/s at 1 ns a cycle) | 128.00 GB/s, a data flit in every link cycle of every 1 us window, with links at 1000 to 1003 ps, faster and slower at once (997, 1001, 1002 and 1003 ps; 999, 1001, 997 and 1003 ps) and all at 1001 ps, and from four fixed starting phases; with every link at 996 to 999 ps, one flit per fab_clk cycle in every window. No short window in 1,000 starting phases of five sets, 20 windows each | bench `+test=drift`, commit e76ce42; `make drift-sweep` on the RTL of 6555288 |
| read hits, random lines | recorded | 105.57 GB/s | bench `+test=workload`, commit 526b45d |
| read-hit latency, full rate | at most 18 ns | 17 ns | bench `+test=latency`, commit 526b45d |
| read-hit latency, half rate | at most 26 ns | 22 ns | bench `+test=latency`, commit 526b45d |
| bench runs on RTL | all pass | 11 of 11 at the top (23 of 23 items, commit e76ce42) and at the partition (17 of 17, commit 9ea43ba) | `signoff run --only lock,design,bench,mutants,coverage` |
| mutants and coverage | 85% of mutants, 70% in control logic; 90% lines and branches | top 27 of 30 and 18 of 20, 99.66% lines and 99.18% branches (commit e76ce42); partition 28 of 30 and 20 of 20, 99.15% and 99.01% (commit 9ea43ba) (pass); survivors in runs/bench.rst | `signoff run --only lock,design,bench,mutants,coverage` at each level |
| top cells, own logic | 54,000 at most (1.5 x 36,000) | 80,585 without buffers (miss) | synthesis, commit 6555288 |
| partition cells | about 23,000 | 34,348 at synthesis, 31,982 without buffers (20 tracker entries; 31,311 with 16 in run 29) | run 33 |
| partition setup and hold, run 29 | slack at least 0 | setup +2.1 ps at SS in full (rx_flit[38] to u_link_rx/narrow_line[16]), hold +3.8 ps at FF in full and half (rx_flit[121] to u_link_rx/wide_data[121]), +4.8 ps in shift | whole sign-off run of run 29, runs/channel_route_r29.rst |
| partition clocks, run 29 | clock slew at most 60 ps at TT, port-register skew at most 50 ps | clock slew 47.2 ps; port skew 11.8 ps (fab_clk) and 11.8 ps (lnk_full) at SS; port registers' fab_clk arrival 206.8 ps on average at SS | the same run |
| partition slew, capacitance and routing rules, run 29 | the kit's limits and the LEF's rules | pass (electrical 19 of 19 items, routing 6 of 6) | the same run |
| IR drop and power, partition, run 29 | IR drop at most 0.5% | 0.355%; 8.78 mW on the workload | the same run |
| scan shift, partition, run 25 | every chain | 8 of 8 chains, 1,483 to 1,538 flops | `make scan-shift-rwc_channel CHECK_STAGE=final`, run 25 |
| rate-mux output phases, run 25 | at least 500 ps | 500 ps shortest over 8 switches (3,582 edges); 433 READs and 866 data flits counted across them | `make rate-switch` on the routed netlist of run 25 |
| partition sign-off, run 29 | SIGNOFF PASS | SIGNOFF PASS, 26 checks (DRC, LVS, equiv, gatesim, the constraint audits, slack, clocks, IR drop among them); record wrote the figures and compared none | whole partition sign-off run of run 29 with `--record`, runs/channel_route_r29.rst |
| top setup and hold, routed, run 28 | slack at least 0 | setup +2.2 ps at SS and hold +4.0 ps at FF in full and half; hold -32.1 ps at TT in shift on one scan input (scan_in[32] into u_bank0/u_resp/g_queue[4].payload_q[27] SI; -25.8 at SS, -30.8 at FF) (miss) | sign-off run of run 28 with `--only`, runs/top_route_r28.rst |
| top slew and capacitance, routed, run 28 | slew at most 320 ps, the kit's capacitance limits | one pin over slew at SS in every mode (wire48717/A, 369.1 ps, a load of a post-route ECO buffer) (miss); capacitance passes | the same sign-off run |
| fab_clk insertion, run 28 | at most 600 ps, skew at most 100 ps | 605.0 to 707.1 ps at SS, skew 102.1 ps at SS and 66.1 ps at FF (miss) | `make flat-timing CHECK_STAGE=final`, runs/top_flat_timing_r28.txt |
| top clock tree, run 21 and run 27 | clock slew at most 60 ps at TT; fab_clk port skew at most 50 ps | run 21: port skew 49.4 ps at SS; clock slew 155.89 ps, 144 of 20,497 pins over (miss). Run 27's global routes at TT: 133.1 ps, 147 of 20,550 over; with leaf buffers moved to their registers (flow change after run 27) 55.3 ps, none over | sign-off run of run 21 with `--only clocks`; the flow's sessions at global route, runs/top_route_r27.rst |
| flat timing, both levels routed, run 28 | slack at least 0 | setup -33.2 ps at SS in full and half (into u_channel0/u_wdata/wd_data[5]); hold +4.0 ps at FF in full and half, -22.0 ps at FF in shift (the scan input above) (miss) | `make flat-timing CHECK_STAGE=final`, runs/top_flat_timing_r28.txt |
| link clock insertion, run 28 | at most 420 ps from the top's link pins, skew 80 ps | 411.7 to 437.8 ps at SS, skew 25.9 ps; 243.6 to 263.7 ps at FF (miss at SS) | the same flat timing |
| IR drop and power, top and partition, run 28 | at most 3% with the partition's | 1.43% at the top (9.98 mV), 1.76% with run 25's 0.328% added by hand; 218.99 mW on the workload with the partitions' | sign-off run of run 28 with `--only` |
| DRC and LVS, top | clean | runs 27 and 28: LVS passes (the GDS traced to the cells' pins); DRC not run on them. Run 18: no DRC marker beyond the stock deck's | sign-off runs of runs 27 and 28 with `--only`; whole top sign-off run of run 18, runs/top_signoff.rst |
| scan shift, top, run 20 | every chain | 40 of 40 chains, 1,483 to 2,563 flops | `make scan-shift-rwc_top CHECK_STAGE=final` |

## RTL freeze

The RTL was frozen at commit 7db279b. A later RTL change needs a reason from
a report, a review or a failing test, named in its commit message. The
changes since:

| commit | change | reason |
|---|---|---|
| 234e349 | bank pipeline | the top's placed setup, -303 ps before and -41 ps after (runs/top_second_place.rst) |
| 38d489d | snoop queue serves the oldest slot that is free to go | a snoop waited behind another line's snoop that was held behind wide data |
| ebafb7a | a WRITE's snoop mask keeps the writer's presence bit | a host that wrote a line while its own READ of it was open kept a stale copy |
| f258cd5 | banks send read data on a slot schedule, and the crossbar favours each slot's owner | sustained read hits settled at 102.4 GB/s at some clock phases |
| 8206189 | a queue with one channel's entries alone is served off the schedule | the schedule cut a host streaming from one bank from 18.27 to 8.00 GB/s |
| b4d3665 | a snoop held behind its line's data is counted on a tracker entry and takes no snoop slot | a snoop waited for the host's wide credits once four held snoops filled the partition's slots |
| 37f2f54 | trackers issue to the bank whose slot comes next (`req_slot_bank`); a READ entry frees in its drain cycle | sustained read hits lost about three flits each time a link clock slipped against fab_clk |
| e109750 | a bank's request arbiter grants first the READ that meets its channel's slot, passing the round-robin over at most twice running | with links faster and slower than fab_clk at once, a slower link lost 1 to 9 flits in each 1 us |
| 6555288 | the tracker has 20 entries (16 before) | with a link slower than fab_clk a bank list could be empty when its slot came after a slip, and a 1001 ps link lost 2 to 6 flits in 1 us at about two starting phases in 100 |

No ECO patch or metal change stands outside the flow: the ECO rounds, the
setup swaps and the post-route ECO are stages of `make`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `channel/` (the partition), `top/` (the top's units), `mem/` (SRAM wrappers), `common/` (synchronizers, clock gates and clock muxes) |
| `tb/` | the self-checking system testbench; `tb/models/` holds overwriting models of the three SRAMs |
| `model/` | the Python reference model (writes `tests/cases/directed.hex`) and the Murphi protocol models |
| `constraints/` | one SDC per mode (`full`, `half`, `shift`) for each level |
| `flow/` | Yosys and OpenROAD scripts, one per stage, with per-level settings and the top's clock trunk |
| `signoff/` | the sign-off configurations of both levels, the specification's limits and the pending list |
| `scripts/` | own checks: floorplan targets, scan shift simulation, flat timing, level report |
| `tests/` | four-state reset check, rate-switch simulation, test inputs in `tests/cases/` |
| `doc/` | the plan, the interface specification, the design review, the protocol models and the integration notes |
| `runs/` | the table of runs, short records of runs that decided something, layout pictures |

## Building

The tools needed are Yosys (with read_slang), OpenROAD, Verilator, Icarus
Verilog, KLayout, Python 3, the ASAP7 platform under `$FLOW_HOME/platforms/asap7`,
and the machine's `signoff` command, which is the project's sign-off. rumur is
needed only for `make model`.

    make synth              # both levels
    make final-rwc_channel  # the partition to GDS, with the ECO rounds, a full route after them (ECO=0: without) and setup swaps in place
    make final-rwc_top      # the top to GDS, on the routed partition's views, with the post-route ECO (ECO_rwc_top=1 adds the ECO rounds)
    make views              # the hand-off views of both levels from their routed databases (Integration, Views)
    make signoff            # both levels to GDS, the sign-off command on each, the hand-off views, then the own checks
    make own-checks         # scan shift through every chain, flat timing, level targets
    make own-checks-fails   # each of them on a bad input
    make drift-sweep        # the drift run from 200 starting phases of each set, on the bench of the top's sign-off run (about 25 min on four jobs)
    make model              # the Murphi protocol models (not in CI)
    make ci                 # the test command, run by .ci/run

`make ci` runs `signoff run --only lock,design,bench,mutants,coverage` at both
levels, the partition through placement with its checks, `signoff run --early`
on the placed partition and on the top's netlist, the floorplan check on the
placed partition and on bad inputs, and the four-state and rate-switch
simulations with their failing inputs. On a fresh clone of commit d07489c it
passed in 18 min 43 s with four jobs on this machine, with the partition's
detailed route running on 14 threads beside it (9 min 47 s alone at commit
9b93925).

Each stage saves its database under `build/LEVEL/`, and a stage reruns only
when the content of one of its inputs changed. `build/` is a link to a folder
outside the checkout, and every result is rebuilt by `make` from committed
files. The partition's final database comes from the ECO rounds, a full route
after them and stage `5_7_setup_swap`. The top's comes from its route, the
setup swaps, a post-route ECO for its last hold and slew misses
(`5_8_post_eco`, then `5_8_post_eco_shift` for hold in mode shift), a route
again on the kept guides (`5_9_post_route`) and setup and slew swaps on
those wires (`5_10_setup_swap`).
Detailed routing repeats exactly only at a fixed thread count, so each route
stage has its own pinned count in the Makefile. The top's detailed route
needs about 35 GB, so the two levels must not route at the same time.
`make signoff` has not been run end to end.

## Own checks

The sign-off command does not trace scan chains, time the levels flat, or add
the levels' IR drop. `make own-checks` does (`CHECK_STAGE=final` on routed
databases, `placed` before). Each check fails on a missing input and was seen
to fail on a bad one (`make own-checks-fails`). Flat timing measures every
clock's insertion and skew from the block's own pins, the link clocks from
`lnk_full[I]` and `lnk_half[I]`. The floorplan check holds the placed
partition to the floorplan and scan targets in CI, and passes a miss only
where `signoff/pending` lists it with the measured figure.

## Open items

`signoff/pending` lists every miss with its figure. The main ones:

- the top of run 28, signed off with `--only`, misses hold in shift by 32.1
  ps at TT on one scan input and slew on one pin (369.1 ps against 320);
- the partition's run 33, on the current RTL, reached GDS and misses setup by 0.66 ps at SS on one endpoint in
  sign-off; its whole sign-off run must be run again to the end;
- the top must be laid out and signed off again on the current RTL and
  the views of run 33 (run 35; see Status), after `partition_tree_offset`
  is measured again on run 33 (`make
  build/rwc_channel/reports/clock_arrival_slow.txt`, and `_fast`);
- the placed partition fills 66.2% of its core against the floorplan's
  60%, since the tracker's 20 entries added about 3,000 cells;
- the top's cell count (80,585 at synthesis against the 54,000 that the
  specification's size allows; about 11,000 in each bank);
- fab_clk insertion: 707.1 ps at SS in flat timing of run 28 against 600,
  skew 102.1 ps against 100; the routed trunk reaches the partitions' pins
  later than the placement estimate that it is aimed by;
- link clock insertion from the top's link pins: 411.7 to 437.8 ps at SS
  against 420 (run 28);
- clock slew at TT (run 21: 155.89 ps against 60; with the leaf-buffer
  change run 28 reads 55.3 ps at global route; the clocks check was not run
  on run 28);
- a whole sign-off run of the top lasts longer than a session allows after a
  route: each mode's constraint audit takes about 1.5 h, one mode after the
  other (runs/top_signoff.rst);
- chain lengths of about 1,500 and 2,564 flops against about 1,000;
- stage `5_7_setup_swap` reports its slack with `report_worst_slack`, which
  read -1038 ps on run 24 and -1330 ps on run 27 where the paths do not
  (runs/top_route_r24.rst).

Weaknesses found and not yet answered:

- A busy bank serves a channel whose lines it shares with other channels only
  in that channel's slot, once in eight cycles. Random lines read 105.57 GB/s
  in the workload run.
- The drift run and sweep hold hosts that send a READ whenever they hold a
  wide credit, as the plan's workload does. Hosts that paced their READs,
  one every other link cycle, at 1001 ps lost 3 to 7 flits a link in the
  first 9 us and none after, in a scratch run on the RTL of e109750 with 16
  tracker entries; it was not repeated with 20.
- Links more than 0.3% slower than fab_clk lose flits at most starting
  phases: a scratch sweep on the current RTL read up to 11 flits short in a
  window of 996 link cycles at 1004 to 1008 ps, and about 1.4% short at
  1040 ps. The drift run and sweep stop at 1003 ps.
- A trial with the tx skid buffer at 8 entries instead of 4 stopped one
  channel's data for a whole 500-cycle window of the workload run; the
  cause was not traced, and the skid stays at 4.
- The tracker's bypass of an idle block ignores the slot order; it matters
  only while the banks are idle.
- No bench run holds more than one snoop of a line on one tracker entry, and
  none reaches the fallback that counts a snoop on the line's first match
  after its newest entry has left, and none releases held snoops while
  snoops of other lines wait in the queue (coverage misses those lines). The bound of five held snoops an entry
  comes from reading the bank's RTL, and an assertion in the snoop queue
  checks it in simulation only.
- Two snoops of one line held on different tracker entries (a host that read
  the line twice) may leave in either order; they are the same flit.
- A WRITE from a host whose presence bit is still set costs a snoop round
  trip before WR_CMP, and no run measures write latency.
- The message model checks the writer's own snoop with one line only; its
  two-line and link-reset runs leave it out to stay within minutes.
- A WRITE's snoop reaches an idle host 25.7 ns after the WRITE; no
  specification figure covers snoop latency.
- The bank's acknowledge table was never written in any run; an
  acknowledgement seems unable to arrive before its WRITE's entry.
- Error injection reaches data bits 0 and 1 only, so correction of the other
  positions is not exercised at RTL.
- The bench never reaches a WRITE in L2 directly behind the READ that evicts
  its line, and victims occur only in the directed and link-reset runs, so
  the bank's L3 victim register is barely exercised. The Murphi pipeline
  model leaves victims out.
- The rate-switch testbench needs `rate_now` to move exactly at a mux output
  edge, so it runs the netlist without cell delays; the real skew is left to
  static timing.
- The top's SDC view names pins inside the partitions, so it reads only with
  the partition's netlist linked in.

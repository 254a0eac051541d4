# rwc: remote-memory window cache

rwc caches lines of a remote-memory window for one NIC and keeps them coherent
with four host caching agents over four host-link channels. Host reads that hit
are answered from the cache, misses become GETs on the fabric port, and host
writes invalidate the NIC and host copies, the writer's too, before they leave
as PUTs. The block is four identical channel partitions (`rwc_channel`) along
the north edge and a shared top (`rwc_top`) with four banks, the crossbars, the
miss and put engines, translation and configuration, in ASAP7 at 1.0 GHz.

![rwc_channel routed (run 25, made by flow/picture.py): the partition's wires and outline](runs/rwc_channel_route.png)

## Status

The design is **not signed off**.

The RTL at commit 8206189 carries three mends made after the partition's
run 17 and the top's run 24:

- the partition's snoop queue lets a snoop leave ahead of an older snoop of
  another line that waits for wide data (38d489d);
- a WRITE snoops its writer too, behind the data of the writer's own READ
  of the line (ebafb7a);
- the banks send read data on a slot schedule, so that sustained hits no
  longer lock into a repeating collision at some clock phases, and a queue
  that holds one channel's entries alone is served at once (f258cd5,
  8206189).

On this RTL the bench passes 9 of its 10 runs at both levels. The workload
run reads 128.00 GB/s in each of its eight phase sets, and the drift run,
with every link at 1001 ps, misses: 127.62 GB/s, data in 99.7% of the link
cycles, against 128 (Plan, Throughput). While one run fails, sign-off cannot
judge mutants and coverage, which need every run to pass.

The partition was laid out again on this RTL in run 25
(runs/channel_route_r25.rst), from synthesis to GDS and its hand-off views,
with the ECO rounds, their full route and setup swaps of eight hold cells.
Its whole sign-off run passes 22 checks, among them slack (setup +1.5 ps at
SS, hold +6.2 ps at FF, every mode), clocks, electrical, DRC, LVS, equiv,
the constraint audits, power (8.85 mW on the workload) and IR drop (0.328%).
The bench, mutants, coverage and gatesim stay open on the drift run alone.

The top was laid out on this RTL in run 27 (runs/top_route_r27.rst), on the
partition's views of run 25, through one detailed route and setup swaps,
without the post-route ECO and its second route. A sign-off run of it with
`--only` misses setup by 44.7 ps at SS (a partition output into a clock
gate's enable in the put engine), hold by 28.4 ps at FF on 564 endpoints
(inside the banks) and by 23.3 ps at SS in shift on one scan input, and
slew on 174 pins at SS; LVS, grid, placement, parasitics, corners, routing,
power (218.43 mW) and IR drop (1.44%) pass. Flat timing of the
two routed levels reads fab_clk at 588.7 to 700.4 ps at SS, and the link
clocks at 441.0 ps from the top's link pins, against 600 and 420. The
top's constraint audits (sdc, constrained, exceptions) pass on run 27 in
every mode (runs/top_signoff.rst). No whole sign-off run of the top has
finished.

Run 28 (runs/top_route_r28.rst) lays the top out again from run 27's
placement with three changes to its clock trunk: leaf buffers moved to their
registers (clock slew at TT on its global routes 55.3 ps, none over 60),
trunk buffers closer along x, where the trunk runs on M6, and SLVT link
port buffers. It went through the post-route ECO (1,164 cells for slew,
capacitance and hold), its second route and setup swaps after it, to GDS.
The flow's extracted sessions of its final database read setup +2.78 ps and
hold +4.00 ps in mode full (run 27 after its route: -49.33 and -28.44), one
pin over the slew limit, and hold -35.32 ps in shift on one scan input. It
has no sign-off run yet.

![rwc_top routed (run 28, made by flow/picture.py): M4 to M7 and the outlines](runs/rwc_top_route_r28.png)

`signoff/pending` lists every miss with its figure.

## Targets and results

Figures on the current RTL come from the bench and synthesis. Figures of a
layout name the run that made it, and every layout listed here predates the
current RTL unless it is run 25 or later. Each figure that rests on the
typical-only SRAM models or on the partition's timing views is an estimate.

| target | specification | measured | source |
|---|---|---|---|
| sustained read hits, full rate | at least 128 GB/s at every phase of the link clocks | 128.00 GB/s in each of eight phase sets | bench `+test=workload`, commit 8b3640b |
| sustained read hits, drifting links | data in every link cycle (128 GB/s at 1 ns a cycle) | 127.62 GB/s with every link at 1001 ps, data in 99.7% of the link cycles (miss) | bench `+test=drift`, commit 8b3640b |
| read hits, random lines | recorded | 97.41 GB/s | bench `+test=workload`, commit 8b3640b |
| read-hit latency, full rate | at most 18 ns | 17 ns | bench `+test=latency`, commit 8b3640b |
| read-hit latency, half rate | at most 26 ns | 22 ns | bench `+test=latency`, commit 8b3640b |
| bench runs on RTL | all pass | 9 of 10 at both levels (the drift run misses) | `signoff run --only bench`, commit 8b3640b |
| mutants and coverage | 26 of 30 mutants, control 14 of 20; 90% lines and branches | not judged on the committed bench while its drift run misses; on a scratch copy of the bench of commit 062bf43 without the drifting set: top 27 of 30 and 17 of 20, 99.9% lines and 99.6% branches; partition 29 of 30 and 20 of 20, 100% and 100% | `signoff run --only mutants,coverage` on the scratch copy; survivors in runs/bench.rst |
| top cells, own logic | 54,000 at most (1.5 x 36,000) | 80,090 without buffers (miss) | synthesis, commit 8206189 |
| partition cells | about 23,000 | 29,473 at synthesis, 27,492 without buffers | run 25 |
| partition setup and hold, run 25 | slack at least 0 | setup +1.5 ps at SS in full (u_tx_wide/rsel[3] to u_link_tx/tx_flit[206]), hold +6.2 ps at FF in full (rx_flit[34] to u_link_rx/narrow_line[12]); half and shift met | sign-off run of run 25 with `--only`, runs/channel_route_r25.rst |
| partition clocks, run 25 | clock slew at most 60 ps at TT, port-register skew at most 50 ps | clock slew 57.3 ps; port skew 15.7 ps (fab_clk) and 12.2 ps (lnk_full) at SS | the same run |
| partition slew, capacitance and routing rules, run 25 | the kit's limits and the LEF's rules | pass (electrical 19 of 19 items, routing 6 of 6) | the same run |
| IR drop and power, partition, run 25 | IR drop at most 0.5% | 0.328% (VSS), 0.316% (VDD); 8.85 mW on the workload | sign-off run of run 25 with `--only power,ir` after the drift run was split off (commit 8b3640b) |
| scan shift, partition, run 25 | every chain | 8 of 8 chains, 1,483 to 1,538 flops | `make scan-shift-rwc_channel CHECK_STAGE=final`, run 25 |
| rate-mux output phases, run 25 | at least 500 ps | 500 ps shortest over 8 switches (3,582 edges); 433 READs and 866 data flits counted across them | `make rate-switch` on the routed netlist of run 25 |
| partition sign-off, run 25 | SIGNOFF PASS | 22 checks pass (DRC, LVS, equiv, the constraint audits, slack, clocks, IR drop among them); bench, mutants and coverage open, gatesim failed and record failed on figures recorded before the read-data schedule; gatesim is now listed for the drift run and the record renewed | whole partition sign-off run of run 25, runs/channel_route_r25.rst |
| top setup and hold, routed, run 27 | slack at least 0 | setup -44.7 ps at SS in full and half (u_channel0's wd_beat[0] into the put engine's clock gate of beat 0, 3 endpoints); hold -28.4 ps at FF in every mode (u_bank1/wr_line[9] into u_bank1/u_snoop/victim_lines[63], 564 endpoints, -4.58 ns in all), -23.3 ps at SS in shift (scan_in[32], 1 endpoint) (miss) | sign-off run of run 27 with `--only`, runs/top_route_r27.rst |
| top slew and capacitance, routed, run 27 | slew at most 320 ps, the kit's capacitance limits | 174 pins over slew at SS (scan inputs up to 2.619 ns, input buffers of ports up to 0.93 ns), 17 at TT, 7 at FF; 9 scan_in input buffers over capacitance in mode shift (up to 123 fF against 92.16) (miss) | the same sign-off run |
| fab_clk insertion, run 27 | at most 600 ps, skew at most 100 ps | 588.7 to 700.4 ps at SS, skew 111.8 ps at SS and 104.2 ps at FF (miss) | `make flat-timing CHECK_STAGE=final`, runs/top_flat_timing_r27.txt |
| top clock tree, run 21 and run 27 | clock slew at most 60 ps at TT; fab_clk port skew at most 50 ps | run 21: port skew 49.4 ps at SS; clock slew 155.89 ps, 144 of 20,497 pins over (miss). Run 27's global routes at TT: 133.1 ps, 147 of 20,550 over; with leaf buffers moved to their registers (flow change after run 27) 55.3 ps, none over | sign-off run of run 21 with `--only clocks`; the flow's sessions at global route, runs/top_route_r27.rst |
| flat timing, both levels routed, run 27 | slack at least 0 | setup -49.0 ps at SS in full and half; hold -28.4 ps at FF in every mode, -5.1 ps at SS in shift (miss) | `make flat-timing CHECK_STAGE=final`, runs/top_flat_timing_r27.txt |
| link clock insertion, run 27 | at most 420 ps from the top's link pins, skew 80 ps | 415.1 to 441.0 ps at SS, skew 25.9 ps; 244.8 to 264.5 ps at FF (miss at SS) | the same flat timing |
| IR drop and power, top and partition, run 27 | at most 3% with the partition's | 1.44% at the top (10.05 mV), 1.76% with run 25's 0.328% added by hand; 218.43 mW on the workload with the partitions' | sign-off run of run 27 with `--only power,ir` |
| DRC and LVS, top | clean | run 27: LVS passes (the GDS traced to the cells' pins); DRC not run on it. Run 18: no DRC marker beyond the stock deck's | sign-off run of run 27 with `--only`; whole top sign-off run of run 18, runs/top_signoff.rst |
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
    make model              # the Murphi protocol models (not in CI)
    make ci                 # the test command, run by .ci/run

`make ci` runs `signoff run --only lock,design,bench,mutants,coverage` at both
levels, the partition through placement with its checks, `signoff run --early`
on the placed partition and on the top's netlist, the floorplan check on the
placed partition and on bad inputs, and the four-state and rate-switch
simulations with their failing inputs. On a fresh clone it took 9 min 47 s
with four jobs on this machine (commit 9b93925).

Each stage saves its database under `build/LEVEL/`, and a stage reruns only
when the content of one of its inputs changed. `build/` is a link to a folder
outside the checkout, and every result is rebuilt by `make` from committed
files. The partition's final database comes from the ECO rounds, a full route
after them and stage `5_7_setup_swap`. The top's comes from its route, the
setup swaps, a post-route ECO for its last hold and slew misses
(`5_8_post_eco`) and a route again on the kept guides (`5_9_post_route`).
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

- the top of run 27, signed off with `--only`, misses setup by 44.7 ps at
  SS and hold by 28.4 ps at FF, with 174 pins over the slew limit. Run 28,
  with the post-route ECO and the leaf-buffer change, is built to GDS and
  awaits its sign-off run; the flow's sessions leave one scan input 35.32
  ps short of hold in shift and one pin over slew;
- with the link clocks drifting against fab_clk the read path loses about
  0.3% of the link cycles (127.62 GB/s at 1001 ps); closing it needs about
  eight more tx slots in the partition, which its area does not hold;
- the top's cell count (80,090 at synthesis against the 54,000 that the
  specification's size allows; about 11,000 in each bank);
- fab_clk insertion: 700.4 ps at SS in flat timing of run 27 against 600,
  skew 111.8 ps against 100; the routed trunk reaches the partitions' pins
  later than the placement estimate that it is aimed by;
- link clock insertion from the top's link pins: 415.1 to 441.0 ps at SS
  against 420;
- clock slew at TT (run 21: 155.89 ps against 60; with the leaf-buffer
  change run 28 reads 55.3 ps at global route, not yet signed off);
- a whole sign-off run of the top lasts longer than a session allows after a
  route: each mode's constraint audit takes about 1.5 h, one mode after the
  other (runs/top_signoff.rst);
- chain lengths of about 1,500 and 2,564 flops against about 1,000;
- stage `5_7_setup_swap` reports its slack with `report_worst_slack`, which
  read -1038 ps on run 24 and -1330 ps on run 27 where the paths do not
  (runs/top_route_r24.rst).

Weaknesses found and not yet answered:

- A busy bank serves a channel whose lines it shares with other channels only
  in that channel's slot, once in eight cycles; random lines read 97.41 GB/s in the workload run.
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

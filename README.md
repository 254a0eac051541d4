# rwc: remote-memory window cache

rwc caches lines of a remote-memory window for one NIC and keeps them coherent
with four host caching agents over four host-link channels. Host reads that hit
are answered from the cache, misses become GETs on the fabric port, and host
writes invalidate the NIC and host copies before they leave as PUTs. The block
is four identical channel partitions (`rwc_channel`) along the north edge and a
shared top (`rwc_top`) with four banks, the crossbars, the miss and put engines,
translation and configuration, in ASAP7 at 1.0 GHz.

![rwc_top routed (run 24: run 23 routed, with setup swaps; made by flow/picture.py): M4 to M7 with the outlines of the partitions along the north edge and the SRAM row along the south edge](runs/rwc_top_final.png)

The design is **not signed off** as a whole. The partition `rwc_channel` is:
the whole `signoff run signoff/rwc_channel.toml` on its routed database of
run 17 ends **SIGNOFF PASS** (26 checks pass; setup +2.4 ps at SS, hold
+5.6 ps at FF, IR drop 0.416%, runs/channel_eco.rst). Run 17 is run 16's
ECO chain (rounds on run 14, then a full route) followed by stage
`5_7_setup_swap`, which moved eight hold cells on the north inputs' paths
to a faster flavour in place, with no wire changed, and took setup from
-16.4 to +2.4 ps with hold unchanged.

The top `rwc_top` is not signed off. Run 15 rebuilt it on the partition's
views with the flow's mends for the misses of run 13 (register arrays kept
word by word, one tie cell a load, test_mode buffered, repair with slew,
load, setup and hold margins, the reworked fab_clk trunk with a scan_clk
trunk beside it, and the whole clock network routed globally ahead of the
signals, runs/top_sixth_route.rst); its detailed route ended with no
violations in 2 h 30 min. Run 18 is the top's first ECO chain on it
(`make ECO_rwc_top=1`, runs/top_eco.rst): rounds in modes full, half and
shift, a full route (no violations, 2 h 21 min), setup swaps, GDS.

A whole sign-off run of run 18 (runs/top_signoff.rst) reported 24 checks
before it was stopped at landing after 5 h 34 min, in the constraint audit of mode shift. Lock, design, bench, structure,
equiv, coverage, rtl, crossings, gatesim, grid, placement, mutants, lvs,
macros, drc, parasitics, corners and power pass. Size (79,768 cells
against 54,000), electrical (4 pins over the slew limit at SS, worst
352 ps) and slack are open: setup -139.5 ps at SS in modes full and half
(`u_cfg_decode/state[3]` to `u_bank3/l0_line[14]`, through hold cells of
the ECO rounds), hold +4.8 ps at FF in every mode. A second run of run 18
with `--only sdc,constrained,exceptions` passed all three in every mode
(5 h 38 min: the constraint audits take about 1.5 h a mode on the top, one
mode after another). The routing, IR, clock and level checks have not
reported on a routed top; clocks waits behind the audits too. The flow's
extracted timing had read the same setup, hold and slew figures. Flat
timing of run 18 with sign-off's SPEF passes hold at FF (+3.3 ps) and
fab_clk skew (90.5 ps), and misses setup (-147.8 ps into `u_channel0`,
where the top's net brings 987 ps of slew to the partition's pin) and
fab_clk insertion (684.5 ps against 600).

Run 19 reworks the rounds for what run 18 showed (runs/top_eco_guard.rst):
the half and shift rounds keep their hold cells off nets that mode full
needs, the hold repair keeps a setup margin for the wires that its cells
lack, and the design takes the kit's 320 ps slew limit, which the
partition's view does not carry on its pins (302 of them were over it on
run 18, up to 2.58 ns, seen by neither the flow nor sign-off). Before
routing, the rounds read setup +10.49 ps and hold -4.90 ps in modes full
and half with no pin over slew. The full route after them ended with no
violations (2 h 31 min), and a sign-off run of it with `--only
parasitics,slack,electrical,corners,clocks` read setup -57.2 ps at SS
(bank 0's SRAM read paths, which carry no hold cell), hold -6.2 ps at FF
in every mode (45 endpoints into the read crossbar) and 4 pins over slew
(368.5 ps). Run 20 is the same route with stage `5_7_setup_swap` moving
any combinational cell of a failing path to a faster flavour, not only hold
cells (86 cells): the flow's sessions on its final database read setup
+2.46 ps in every mode and hold -6.21 ps.

The partition's timing views were then found to have been written without
a wire (runs/channel_views.rst): they timed the partition's outputs up to
about 190 ps early, in the flow and in sign-off alike, which is why flat
timing missed setup where the top's own timing did not. The views now read
an extracted SPEF. Run 21 puts cells for the last hold and slew misses on
run 20's routed database and routes it again (stages `5_8_post_eco` and
`5_9_post_route`, runs/top_post_eco.rst). Sign-off of run 21 with `--only`
and the new views passes parasitics, corners, electrical (no pin over
slew), routing, levels, IR (1.74%), bench, goals, grid, placement and
macros (drc, lvs, power and the constraint audits were not run on it); slack stays open at
setup -173.6 ps at SS on partition outputs into the miss engine, and hold
-1.6 ps at FF on one SRAM input. Flat timing agrees within 4.3 ps. The top
was built again on the new views: run 23 read setup +4.05 ps and hold
+23.86 ps at global route (runs/top_views_rebuild.rst). Run 24 routes it
(no violations, 2 h 23 min) and swaps cells for setup, without the ECO
rounds (runs/top_route_r24.rst). Sign-off with `--only` reads setup
-11.9 ps at SS on four fabric-port inputs and hold -30.7 ps at FF on 445
endpoints, from skew inside the top, and fails electrical on scan nets
that the rounds used to repair. Its clock reaches the partitions' pins
77 ps later than the trunk's placement estimate, and every sink of the top
arrives past 600 ps at SS. The post-route ECO on it, which now repairs setup too, is
written; its route (about 3 h) has not run. `make` builds the top without
the ECO rounds, with the post-route ECO.

`signoff/pending` lists every miss with its figure.

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| sustained read hits, full rate | at least 128 GB/s | 128.00 GB/s | bench `+test=workload`, commit 7db279b |
| read hits, random lines | recorded | 97.44 GB/s | bench `+test=workload`, commit 7db279b |
| read-hit latency, full rate | at most 18 ns | 17 ns | bench `+test=latency`, commit 7db279b |
| read-hit latency, half rate | at most 26 ns | 22 ns | bench `+test=latency`, commit 7db279b |
| bench runs on RTL | all pass | 9 of 9, both levels | `signoff run --only bench`, commit 7db279b |
| mutants, partition | 26 of 30, control 14 of 20 | 29 of 30, control 19 of 20 | partition sign-off run, runs/channel_second_route.rst |
| mutants, top | 26 of 30, control 14 of 20 | 27 of 30, control 18 of 20 (the seven survivors before are answered in runs/bench.rst) | `--only mutants`, commit 6266551 |
| coverage, partition | 90% lines and branches | 100% and 100% | partition sign-off run |
| coverage, top | 90% lines and branches | 99.9% and 99.6% (two written exclusions) | `--only coverage`, commit 7db279b |
| partition cells | about 23,000 | 29,379 at synthesis (TRACKER_ENTRIES 16), 33,355 placed | partition sign-off run |
| top cells, own logic | 54,000 at most (1.5 x 36,000) | 79,431 without buffers (miss) | synthesis, commit 234e349 |
| partition setup and hold, run 17 | slack at least 0 | setup +2.4 ps at SS in full (rx_flit[152] to u_link_rx/wide_data[152]); hold +5.6 ps at FF (rx_flit[137]); half and shift met | partition sign-off run of run 17 (SIGNOFF PASS), runs/channel_eco.rst |
| partition setup and hold, run 16 | slack at least 0 | setup -16.4 ps at SS in full (6 north inputs, -38.7 ps in all); hold +5.6 ps (miss; mended in place by run 17) | partition sign-off run of run 16, runs/channel_eco.rst |
| partition slew | at most 320 ps | within the limit (electrical check passes; run 11 had 326.9 ps on one scan input) | partition sign-off run of run 17 |
| partition clock slew at TT | at most 60 ps | 51.2 ps | partition sign-off run |
| top setup, placed, ideal clocks | within about 50 ps of the period | -41.2 ps in full and half | runs/top_second_place.rst, commit 234e349 |
| top setup and hold, global route | slack at least 0 | +9.9 ps setup, +5.2 ps hold in full, SS and FF (estimates) | run 12, runs/top_fourth_route.rst |
| top setup and hold, routed, run 18 | slack at least 0 | setup -139.5 ps at SS in full and half, 138 of 46,454 endpoints, -6.24 ns in all (u_cfg_decode/state[3] to u_bank3/l0_line[14]); hold +4.8 ps at FF in every mode (setup miss; the flow's extraction read -139.51 and +4.78) | top sign-off run of run 18, runs/top_signoff.rst |
| top setup and hold, routed, run 20 | slack at least 0 | setup +2.46 ps at SS in full and half, TNS 0; hold -6.21 ps at FF in every mode (hold miss; the flow's extraction, no sign-off run) | sessions of their own on the final database of run 20, runs/top_eco_guard.rst |
| top setup and hold, routed, run 24 | slack at least 0 | setup -11.9 ps at SS in full and half, 4 of 46,454 endpoints (rtr_in_flit[22] to u_fabric_port/in_flit[22]); hold -30.7 ps at FF in every mode, 445 endpoints, -3.21 ns in all (u_bank0/u_resp/b_data[327] to u_rd_xbar/launch_data[71]); -6.6 ps at TT (miss). The flow's session read setup -9.56 and hold -30.74 ps | sign-off run of run 24 with `--only parasitics,slack,electrical,corners` (slack open, electrical fails, parasitics and corners pass), runs/top_route_r24.rst |
| top slew and capacitance, routed, run 24 | slew at most 320 ps, the kit's capacitance limits | 118 pins over slew at SS (scan inputs of the top's flops, up to 2.221 ns), 13 scan_in buffers over capacitance in mode shift (119.9 fF against 92.16) (miss; no ECO rounds on run 24) | the same sign-off run |
| top clock tree, routed, run 21 | clock slew at most 60 ps at TT; fab_clk port skew at most 50 ps | port skew 49.4 ps at SS (pass); clock slew 155.89 ps at u_bank2/l2_slot[1], 144 of 20,497 pins over, in every mode (miss) | sign-off run of run 21 with `--only clocks` (5 h 33 min, behind the constraint audits), runs/top_route_r24.rst |
| fab_clk arrival at the top's sinks, routed, run 24 | insertion at most 600 ps | 601.6 to 694.9 ps at SS over 20,497 sinks; the partitions' pins at 425.1 ps, estimated at 347.9 ps when the trunk was aimed (miss) | the top's own session through the partition's views (not flat timing), runs/top_route_r24.rst |
| top setup and hold, routed, run 21, views with wires | slack at least 0 | setup -173.6 ps at SS in full and half, 231 of 46,454 endpoints, -10.76 ns in all (u_channel3/wd_data[21] to u_miss_engine/u_put/buffer[21], a partition output that the old views timed about 190 ps early); output setup -15.6 ps at SS in full (u_channel3/ready to ch3_ready); hold -1.6 ps at FF in every mode, one SRAM data input of bank 2; shift setup met (miss). The flow's sessions read the same -173.6 and -1.65 ps | sign-off run of run 21 with `--only parasitics,slack,electrical,corners` (slack open, parasitics and corners pass), runs/top_post_eco.rst |
| top slew, routed, run 21 | at most 320 ps | no pin over the limit: sign-off's electrical check passes all 19 items; the flow's sessions, with the kit's limit set on every pin including the partitions', find none either (run 20: 10 pins, up to 380.5 ps) | sign-off run of run 21 with `--only parasitics,slack,electrical,corners`; the flow's sessions, runs/top_post_eco.rst |
| top setup and hold, routed, run 20, sign-off's timing | slack at least 0 | setup -0.2 ps at SS in full and half (rtr_in_flit[53] to u_fabric_port/in_flit[53]); hold -6.2 ps at FF in every mode (miss; old views) | the timing reports of a sign-off run of run 20 with `--only sdc,constrained,exceptions,clocks`, stopped in its first constraint audit to free memory (no verdict) |
| top timing at global route, run 23, views with wires | slack at least 0 | setup +4.05 ps, hold +23.86 ps in full, SS and FF, TNS 0, no overflow (estimates; run 15: -26.1 ps) | stage 5_1 of run 23, runs/top_views_rebuild.rst |
| top timing at global route, run 22, views with wires | slack at least 0 | setup -171.9 ps at SS on scan_out[30] (bound of mode full), -87.8 ps inside the top; hold +24.3 ps; 12,695 hold cells after the tree against 605 in run 15 (miss; the scan_out bound was then corrected) | stage 5_1 of run 22, runs/top_views_rebuild.rst |
| partition views, clock-to-output | the routed partition's own timing | wd_data[18] 494.5 ps at SS from the fab_clk pin (1.44 fF); sign-off's SPEF in the same script 512.7 ps; the views before read 330.1 ps, written without wires | flow/abstract.tcl on the partition of run 17, runs/channel_views.rst |
| top setup and hold, routed, run 19 | slack at least 0 | setup -57.2 ps at SS in full and half, 67 of 46,454 endpoints, -1.20 ns in all (u_bank0/u_data0a/u_macro/rd_out[5] to u_bank0/u_resp/b_data[261]); hold -6.2 ps at FF in every mode, 45 endpoints, -0.10 ns in all (u_bank2/u_resp/b_data[462] to u_rd_xbar/launch_data[718]) (miss) | sign-off run of run 19 with `--only parasitics,slack,electrical,corners,clocks`, runs/top_eco_guard.rst |
| top slew, routed, run 19 | at most 320 ps | 368.5 ps, 4 pins at SS in every mode, none over capacitance (miss); with the kit's limit on the whole design the flow also finds 6 partition pins over it, up to 380.5 ps | sign-off run of run 19 with `--only`, runs/top_eco_guard.rst |
| top setup and hold, ECO rounds of run 19, before routing | slack at least 0 | setup +10.49 ps, hold -4.90 ps in full and half, SS and FF; the nets that the rounds changed are timed without wires (estimates) | a session on 5_5_eco_shift.odb of run 19, runs/top_eco_guard.rst |
| top setup, routed, run 15 | slack at least 0 at SS | -62.0 ps in full and half, 140 endpoints, -1.75 ns in all (miss; partitions by their views of run 17) | top sign-off run with `--only`, runs/top_sixth_route.rst |
| top setup, routed, run 13 | slack at least 0 at SS | -22.6 ps in full and half, 52 endpoints, TNS -414 ps (miss; partitions by their views) | top sign-off run, run 13 |
| top hold, routed, run 15 | slack at least 0 | -27.0 ps at FF in every mode, 297 endpoints; -3.3 ps at TT; met at SS (miss) | top sign-off run with `--only`, runs/top_sixth_route.rst |
| top hold, routed, run 13 | slack at least 0 | -8.4 ps at SS, -17.4 at TT, -20.9 at FF in every mode, u_bank0/u_resp (miss) | top sign-off run, run 13 |
| top slew, routed, run 18 | at most 320 ps | 352.0 ps, 4 pins at SS in every mode; no pin over capacitance (miss). The partitions' pins have no limit in their view and are not checked: 302 of them exceed 320 ps (up to 2.58 ns) | top sign-off run of run 18, runs/top_signoff.rst; the top's own timing of run 18, runs/top_eco_guard.rst |
| top slew, routed, run 15 | at most 320 ps | 2,189 ps, 173 pins at SS, 16 at TT, 7 at FF (miss) | top sign-off run with `--only`, runs/top_sixth_route.rst |
| IR drop, top, run 15 | at most 3% with the partition's | 1.73% (VSS), 1.68% (VDD); 2.15% with the partition's 0.416% | top sign-off run with `--only` |
| top slew, routed, run 13 | at most 320 ps | 1,123 ps, 659 pins at SS (miss; 368 behind tie cells) | top sign-off run, run 13 |
| top DRC and LVS, run 18 | clean | 0 DRC markers beyond the stock deck's on 335 of 1,674 windows (138,209 markers in 17 rules that stock blocks break too are not judged), LVS pass (metal and vias traced to the cells' pins) | top sign-off run of run 18, runs/top_signoff.rst |
| top DRC and LVS | clean | 0 DRC markers beyond the stock deck's on 335 windows, LVS pass | top sign-off run, run 13 |
| flat timing, both levels routed, run 21 | slack at least 0 | setup -177.9 ps at SS in full and half (u_channel3/wd_data[21] to u_miss_engine/u_put/buffer[21]; the top's own timing reads -173.6 ps through the new views), link inputs -31.5 ps; hold -1.6 ps at FF in full and half, -2.3 ps in shift; shift at SS passes (miss) | `make flat-timing CHECK_STAGE=final` with sign-off's SPEF of run 21 and of the partition of run 17, runs/top_post_eco.rst |
| clock insertion and skew, fab_clk, run 21 | insertion at most 600 ps, skew at most 100 ps | 589.2 to 683.8 ps at SS (skew 94.5), 396.8 to 479.5 ps at FF (skew 82.7) (insertion miss) | flat timing of run 21, runs/top_post_eco.rst |
| routing rules and connectivity, top, run 21 | the technology LEF's rules hold, no open or short | pass (routing check: every item but the stale pending row, which is now removed; wire length 1.929 m) | sign-off run of run 21 with `--only routing,ir,levels,goals,faults,record` |
| hardened partition, top, run 21 | the partition passed a whole run on this GDS and RTL | pass (levels check) | the same run |
| IR drop, top, run 21 | at most 2.5% at the top, 3% with the partition's | 1.74% (VSS), 1.69% (VDD); 2.16% with the partition's 0.416% | sign-off run of run 21 with `--only routing,ir,levels,goals,faults,record` (ir passes) |
| flat timing, both levels routed, run 19 | slack at least 0 | setup -177.1 ps at SS in full and half (u_channel3/u_wdata/wd_data[18] to u_miss_engine/u_put/buffer[402], the partition's register clocked 143 ps after the top's; link inputs -31.7 ps), hold -6.2 ps at FF in every mode; shift at SS passes (miss) | `make flat-timing CHECK_STAGE=final` with sign-off's SPEF, run 19, runs/top_eco_guard.rst |
| clock insertion and skew, fab_clk, run 19 | insertion at most 600 ps, skew at most 100 ps | 589.6 to 683.6 ps at SS (skew 94.0), 397.2 to 479.2 ps at FF (skew 82.0) (insertion miss) | flat timing of run 19, runs/top_eco_guard.rst |
| flat timing, both levels routed, run 18 | slack at least 0 | setup -147.8 ps at SS in full and half (fab_clk into u_channel0/u_tx_wide behind 987 ps of slew at the partition's pin; link inputs -31.5 ps), hold +3.3 ps at FF and +21.8 ps at SS in full, +2.3 ps at FF in shift (miss) | `make flat-timing CHECK_STAGE=final` on run 18 with the partition of run 17, both SPEFs from sign-off (runs/top_signoff.rst); the flow's SPEF for the top read the same (runs/top_eco.rst) |
| flat timing, both levels routed, run 15 | slack at least 0 | setup -198.9 ps at SS in full and half (fab_clk into u_channel0/u_tx_wide; link inputs -53.6 ps), hold -27.0 ps at FF in every mode (u_rd_xbar/launch_data[38]), +21.8 ps at SS, +23.8 ps in shift at SS (miss) | `make flat-timing CHECK_STAGE=final`, top of run 15 with the partition of run 17, runs/top_flat_timing.txt |
| flat timing, both levels routed, run 13 | slack at least 0 | setup -167.4 ps at SS (top's own paths; link inputs -34.9), hold -9.4 / -21.7 ps at SS / FF, -725.8 ps in shift (miss) | `make flat-timing CHECK_STAGE=final`, run 13 |
| top clock tree, run 15 | insertion at most 600 ps, skew at most 100 ps | 556.3 to 615.1 ps at SS, 361.2 to 420.2 ps at FF, spread 58.8 and 59.0 ps (estimates after the tree) | `make clock-groups`, run 15 |
| top setup and hold at global route, run 15 | slack at least 0 | setup -26.1 ps, TNS -0.41 ns, hold +13.6 ps with the clock routed first (estimates, SS and FF; -66.8 ps and TNS -2.8 ns with one global route of every net) (miss) | run 15, stage log, runs/top_sixth_route.rst |
| top clock at global route, run 15 | insertion at most 600 ps | partitions' pins 352.7 to 354.5 ps, top registers 578.0 to 638.1 ps at SS (estimates, clock routed first; 410 to 422 and up to 760 ps with one global route of every net) | `make clock-compare`, run 15 |
| top detailed route, run 15 | no violations | 0 violations after 2 h 30 min on 10 threads (peak 34.8 GB) | runs/top_sixth_route.rst |
| top detailed route, run 13 | no violations | 0 violations after 5 h 23 min (current RTL) | run 13, runs/top_fifth_route.rst |
| clock insertion, partition link tree | at most 420 ps through the mux | 374 ps mean at SS (full), 372 ps (half) | partition sign-off run |
| clock insertion and skew, fab_clk, run 18 | insertion at most 600 ps, skew at most 100 ps | 594.0 to 684.5 ps at SS (skew 90.5), 400.6 to 473.9 ps at FF (skew 73.3) (insertion miss) | flat timing of run 18, runs/top_eco.rst |
| clock insertion, fab_clk from the SW pin | at most 600 ps | 588.2 to 676.2 ps at SS, 395.8 to 475.8 at FF, flat on both routed levels (miss; run 13: up to 767.9 ps) | flat timing of run 15, runs/top_flat_timing.txt |
| clock skew, fab_clk | at most 100 ps | 88.1 ps at SS, 79.9 at FF (run 13: 229.2 and 163.2) | flat timing of run 15, runs/top_flat_timing.txt |
| port-register skew, partition | at most 50 ps | within the limit (clocks check passes) | partition sign-off run |
| IR drop, partition | at most 0.5% | 0.416% | partition sign-off run of run 17 |
| power, partition (workload) | recorded | 8.11 mW | partition sign-off run of run 17 |
| rate-mux output phases | at least 500 ps | 500 ps shortest over 8 switches, flits and credits counted, on RTL, the synthesized and the routed partition | `make rate-switch CHANNEL_NETLIST=build/rwc_channel/final/rwc_channel.v`, routed netlist of run 17 |
| scan shift, partition | every chain | 8 of 8 chains on the routed netlist | `make scan-shift-rwc_channel CHECK_STAGE=final`, routed netlist of run 17 |
| scan shift, top, run 20 | every chain | 40 of 40 chains, 1,483 to 2,563 flops, 2,643 shift cycles (1,872 s) | `make scan-shift-rwc_top CHECK_STAGE=final`, routed top of run 20 with the partition of run 17 |
| scan shift, top, run 18 | every chain | 40 of 40 chains, 1,483 to 2,563 flops, 2,643 shift cycles | `make scan-shift-rwc_top CHECK_STAGE=final`, routed top of run 18 with the partition of run 17 |
| scan shift, top | every chain | 40 of 40 chains (8 top, 32 in the partitions), 1,483 to 2,563 flops | `make scan-shift-rwc_top CHECK_STAGE=final`, routed top of run 15 with the partition of run 17 |
| DRC and LVS, partition | clean | 0 DRC markers beyond the stock deck's, LVS pass | partition sign-off run |

"Partition sign-off run" is the whole `signoff run signoff/rwc_channel.toml`;
where no run is named, on the partition routed in run 11
(runs/channel_third_route.rst), which was OPEN on slack and one scan pin's
slew. Run 16's was OPEN on slack alone, and run 17's is SIGNOFF PASS, its
figures in runs/signoff.csv (runs/channel_eco.rst). "Top sign-off run" is the whole `signoff run signoff/rwc_top.toml` on
the top routed in run 13 (runs/top_fifth_route.rst), which times the
partitions by their Liberty views. Each figure that rests on the typical-only SRAM models or on the
partition's timing views is an estimate.

## RTL freeze

The RTL was frozen at commit 7db279b. Later RTL changes need a reason from a
report, a review or a failing test, named in the commit message. The one
change since is the bank pipeline, for the top's placed setup
(runs/top_second_place.rst): -303 ps before, -41 ps after, in modes full and
half.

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
simulations with their failing inputs. On a fresh clone it took 16 minutes
with four jobs on this machine (commit 9db86db).

`make signoff` has not been run end to end yet. In run 11 `make` twice
started the partition over from synthesis, asked for the top's targets, with
every input older than its output. The cause was a bare `.SECONDARY:`, which
makes every target secondary: make then weighs a secondary file's
prerequisites against the date of the goal, which does not exist yet, and
remakes the chain "due to: unknown reasons" (`make --debug=why` on a copy of
the build folder with empty files of the same dates). The Makefile now
declares no file intermediate (`.NOTINTERMEDIATE:`, GNU make 4.4).

The routed top of run 13 predates the flow changes that its sign-off run
called for, so `make` rebuilds the top from synthesis. The partition of run
14 was built from commit 579ab2d. The later change to `flow/open.tcl` leaves
it as it was (its final database and views were written again and came out
identical), but those to `flow/groute.tcl` (a load margin, test_mode
buffered) would change its global route, so `make` keeps its routed databases
only with `-o build/rwc_channel/5_2_route.odb` and `-o
build/rwc_channel/5_6_eco_route.odb` and would otherwise rebuild them from
the floorplan. The partition's final database comes from the ECO rounds, a
full route after them and stage `5_7_setup_swap`, the top's from the same
chain and then a post-route ECO for its last hold and slew misses
(`5_8_post_eco`) and a route again on the kept guides (`5_9_post_route`,
runs/top_post_eco.rst); `ECO=0` or `ECO=1` sets the rounds for both levels
(runs/channel_eco.rst).
The top's detailed route needs about 32 GB, so the two levels must not route
at the same time.

Each stage saves its database under `build/LEVEL/`, and a stage reruns only
when the content of one of its inputs changed. `build/` is a link to a folder
outside the checkout; every result is rebuilt by `make` from committed files.

## Own checks

The sign-off command does not trace scan chains, time the levels flat, or add
the levels' IR drop. `make own-checks` does (`CHECK_STAGE=final` on routed
databases, `placed` before). Each check fails on a missing input and was seen
to fail on a bad one (`make own-checks-fails`).

## Open items

The list of misses with their figures is `signoff/pending`. The main ones:

- the top's cell count (79,768 against the 54,000 that the specification's
  size allows; about 11,000 in each bank);
- the top's slack on a routed database built on the partition's views
  with wires: run 24 misses setup by 11.9 ps at SS on four fabric-port
  inputs and hold by 30.7 ps at FF on 445 endpoints, from skew inside the
  top that the trunk's placement estimate did not show, and fails
  electrical on scan nets (runs/top_route_r24.rst). Its post-route ECO is
  written (setup -1.38 ps and hold +8.04 ps before routing, with nets
  that have no wires yet); its route has not run. Run 21, on views
  written without wires, missed setup by 173.6 ps through them;
- the top's fab_clk insertion: every sink of the top arrives past 600 ps at
  SS on run 24 (601.6 to 694.9 ps in the top's own session), since the
  routed trunk reaches the partitions' pins 77 ps after its placement
  estimate, which the trunk is aimed by;
- stage `5_7_setup_swap` misreports its own slack on the top (run 24:
  -1038 ps in its session, where a replay of the same swaps reads -32.23 ps
  and the written database -9.56 ps): a replay with the stage's hold
  queries between the swaps showed that `report_worst_slack` gives the
  wrong figure while `report_checks` in the same session gives the right
  path; the stage still reports with the former;
- the partition's view gives scalar setup and hold times on its pins and
  no slew limit there, so the top's timing charges no input slew to the
  partition; the top's ECO stages give the design the kit's limit;
- the top's fab_clk insertion in flat timing, 683.8 ps at SS on run 21
  against 600 (skew 94.5 ps, within its limit);
- the link-input budgets of both levels: flat timing of run 18 misses the
  partitions' link inputs by 31.5 ps at SS and holds them by 3.3 ps at FF;
- a whole sign-off run of the top lasts longer than the rest of a session
  after a route: in the run of run 18 each mode's constraint audit took
  about 1.5 h, one mode after the other (runs/top_signoff.rst);
- `make signoff` from a clean checkout has not run end to end;
- chain lengths of 1,500 and 2,500 flops against about 1,000.

Thirteen faults of the flow were found and mended, after the routed databases
of runs 11, 13, 15, 18 and 20 were built:

- The partition's timing views were written in a session that extracted
  the routed partition with `extract_parasitics`, which annotates nothing
  that the timer reads, so they were timed without a wire: an output's
  clock-to-output arc read 330 ps where the partition's own timing gives
  494 ps at SS, and the top's repair and sign-off both counted partition
  outputs up to about 190 ps early. The views now read the SPEF of an
  extraction in a session of its own (runs/channel_views.rst).

- In mode shift the kit's clock gates lose their rising-edge arc in OpenSTA
  (scan_en holds their SE at 1), so the flow's shift hold stages timed 1,594
  of the partition's 12,164 scan inputs; the shift sessions now hold the
  gates open (runs/shift_gate_arcs.rst). Flat timing does the same and
  fails when a scan input has no hold check.
- OpenRCX re-encodes the wires of the database that it extracts, and the ECO
  rounds wrote that database: the router then found 593,000 violations in
  it. Extraction now runs in a session of its own (runs/channel_eco.rst).
- Synthesis joined neighbouring words of small register arrays into wider
  ones, so 48 of the top's registers carried another bit's name and the RTL
  comparison failed on them; register arrays are now mapped word by word.
- Synthesis leaves one tie cell a module, and at the top one drove 210
  loads; each load now gets its own tie cell at the floorplan, left
  unplaced for global placement (placed beside loads that had no place
  yet, they sat off the rows and the grid's check stopped the grid stage).
- On the top's narrow clock band the global router dropped the tree
  builder's double spacing one net at a time, a round of congestion
  iterations each, and had not finished after an hour; the rule is now
  taken off before global route there.
- No stage tracked the top's trunk script, so a change to it did not
  rebuild the tree; the tree stage now depends on it.
- In one global route with the signals, the top's trunk took detours round
  them on M6 (the one horizontal layer over the SRAM row) and partly fell to
  M2 to M5, 60 to 70 ps at the partitions' pins; the clock is now routed
  globally ahead of the signals.
- The ECO rounds' route of their own nets among the old wires stalled; the
  partition is now routed again in full after the rounds.
- That full route gave back 17 ps of setup that the rounds had read, and
  each further round costs another full route; the last setup misses are
  now mended on the routed database by moving hold cells to a faster
  flavour in place, with no wire changed (stage `5_7_setup_swap`).
- The top's trunk script names each buffer's output net after the buffer,
  and the SPEF reader took those nets' nodes for the buffers' pins and
  dropped them: the flow timed 1,287 clock nets on broken networks and read
  -50.0 and -9.8 ps where sign-off read -62.0 and -27.0. The ECO stages
  rename such nets before extraction (runs/top_eco.rst).
- The shift round's hold repair weighs no setup of mode full, and one of
  its cells took 96 to 119 ps from a configuration path of mode full
  (-139.5 ps in run 18's sign-off). The half and shift rounds now keep
  their hold cells off nets under a setup guard of mode full
  (runs/top_eco_guard.rst).
- The partition's view carries no slew limit on its pins, so neither the
  top's repair nor its timing checks saw 302 pins over 320 ps (up to
  2.58 ns). The top's rounds now give the design the kit's limit, and
  repair the constant test_mode and scan_en nets with their constants
  lifted (runs/top_eco_guard.rst).

Weaknesses found by the bench and not yet answered:

- The bank's acknowledge table was never written in any run; an
  acknowledgement seems unable to arrive before its WRITE's entry.
- Error injection reaches data bits 0 and 1 only, so correction of the other
  positions is not exercised at RTL.
- The bench never reaches a WRITE in L2 directly behind the READ that evicts
  its line, and victims occur only in the directed and link-reset runs, so
  the bank's L3 victim register is barely exercised. The Murphi pipeline
  model leaves victims out.
- The rate-switch testbench needs `rate_now` to move exactly at a mux output
  edge, so it runs the netlist without cell delays. Flop outputs move after
  every clock edge of the zero-delay tree (without that the routed netlist
  fails, 4 of 8 switches); the real skew is left to static timing.

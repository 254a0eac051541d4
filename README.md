# rwc: remote-memory window cache

rwc caches lines of a remote-memory window for one NIC and keeps them coherent
with four host caching agents over four host-link channels. Host reads that hit
are answered from the cache, misses become GETs on the fabric port, and host
writes invalidate the NIC and host copies before they leave as PUTs. The block
is four identical channel partitions (`rwc_channel`) along the north edge and a
shared top (`rwc_top`) with four banks, the crossbars, the miss and put engines,
translation and configuration, in ASAP7 at 1.0 GHz.

![rwc_top after the clock tree and global route, run 12](runs/rwc_top_route.png)

The design is **not signed off**. The partition was rebuilt from an empty
build folder by `make` (run 11): it is routed with no violations, has GDS, and
its whole `signoff run` in all three modes passes 24 checks and fails on
slack (tens of ps in full and half, 64 ps of hold on the scan inputs in
shift), one scan pin's slew and the record of figures (runs/channel_third_route.rst).
The ECO rounds that would mend the slack repair it before routing (setup
-31.9 to -5.6 ps, and the scan inputs' hold in shift); their route had
failed on wires that the rounds' own extraction had re-encoded, and with
extraction moved to a session of its own it has not yet run to its end
(runs/channel_eco.rst). The top, rebuilt on that partition's views, closes
at global route (+9.9 ps setup, +5.2 ps hold in mode full, estimates, no
overflow; run 12 in runs/top_fourth_route.rst) and was routed with no
violations in run 13 (5 h 23 min on 8 threads, runs/top_fifth_route.rst). No whole sign-off run of a routed top has
finished. `signoff/pending` lists
every miss with its figure.

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| sustained read hits, full rate | at least 128 GB/s | 128.00 GB/s | bench `+test=workload`, commit 7db279b |
| read hits, random lines | recorded | 97.44 GB/s | bench `+test=workload`, commit 7db279b |
| read-hit latency, full rate | at most 18 ns | 17 ns | bench `+test=latency`, commit 7db279b |
| read-hit latency, half rate | at most 26 ns | 22 ns | bench `+test=latency`, commit 7db279b |
| bench runs on RTL | all pass | 9 of 9, both levels | `signoff run --only bench`, commit 7db279b |
| mutants, partition | 26 of 30, control 14 of 20 | 29 of 30, control 19 of 20 | partition sign-off run, runs/channel_second_route.rst |
| mutants, top | 26 of 30, control 14 of 20 | 26 of 30, control 17 of 20 | `--only mutants`, commit 7db279b |
| coverage, partition | 90% lines and branches | 100% and 100% | partition sign-off run |
| coverage, top | 90% lines and branches | 99.9% and 99.6% (two written exclusions) | `--only coverage`, commit 7db279b |
| partition cells | about 23,000 | 29,379 at synthesis (TRACKER_ENTRIES 16), 33,355 placed | partition sign-off run |
| top cells, own logic | 54,000 at most (1.5 x 36,000) | 79,431 without buffers (miss) | synthesis, commit 234e349 |
| partition setup, routed | slack at least 0 at SS | -31.9 ps in full on 31 north inputs, -0.1 ps in half (miss) | partition sign-off run, run 11 (SIGNOFF OPEN, 25 pass) |
| partition hold, routed | slack at least 0 | -7.8 ps in full, -7.2 ps in half, -64.0 ps in shift, at 2 to 7 endpoints (miss) | partition sign-off run, run 11 |
| partition slew | at most 320 ps | 326.9 ps on one scan input at SS (miss) | partition sign-off run, run 11 |
| partition clock slew at TT | at most 60 ps | 51.2 ps | partition sign-off run |
| top setup, placed, ideal clocks | within about 50 ps of the period | -41.2 ps in full and half | runs/top_second_place.rst, commit 234e349 |
| top setup and hold, global route | slack at least 0 | +9.9 ps setup, +5.2 ps hold in full, SS and FF (estimates) | run 12, runs/top_fourth_route.rst |
| top detailed route | no violations | 0 violations after 5 h 23 min (current RTL) | run 13, runs/top_fifth_route.rst |
| clock insertion, partition link tree | at most 420 ps through the mux | 374 ps mean at SS (full), 372 ps (half) | partition sign-off run |
| clock insertion, fab_clk from the SW pin | at most 600 ps | about 640 ps to the partitions' registers (miss) | runs/top_first_route.rst |
| port-register skew, partition | at most 50 ps | within the limit (clocks check passes) | partition sign-off run |
| IR drop, partition | at most 0.5% | 0.367% | partition sign-off run, run 11 |
| power, partition (workload) | recorded | 7.52 mW | partition sign-off run, run 11 |
| rate-mux output phases | at least 500 ps | 500 ps shortest over 8 switches, flits and credits counted, on RTL, the synthesized and the routed partition | `tests/rate_switch/run.sh`, routed netlist of run 11 |
| scan shift, partition | every chain | 8 of 8 chains on the routed netlist | `scripts/scan_shift/run.py`, routed netlist of run 11 |
| DRC and LVS, partition | clean | 0 DRC markers beyond the stock deck's, LVS pass | partition sign-off run |

"Partition sign-off run" is the whole `signoff run signoff/rwc_channel.toml`
on the partition routed in run 11 (runs/channel_third_route.rst), whose
figures are in runs/signoff.csv. It fails on slack, one scan pin's slew and
the record (the file then held run 7's figures), and passes every other
check. Each figure that rests on the typical-only SRAM models or on the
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
    make final-rwc_channel  # the partition to GDS (ECO=1: with the ECO rounds, not yet routed through)
    make final-rwc_top      # the top to GDS, on the routed partition's views
    make signoff            # both levels to GDS, the sign-off command on each, then the own checks
    make own-checks         # scan shift through every chain, flat timing, level targets
    make own-checks-fails   # each of them on a bad input
    make model              # the Murphi protocol models (not in CI)
    make ci                 # the test command, run by .ci/run

`make ci` runs `signoff run --only lock,design,bench,mutants,coverage` at both
levels, the partition through placement with its checks, `signoff run --early`
on the placed partition and on the top's netlist, the floorplan check on a bad
input, and the four-state and rate-switch simulations with their failing
inputs. On a fresh clone it took 8 minutes with four jobs on this machine.

`make signoff` has not been run end to end yet. In run 11 `make` twice
started the partition over from synthesis, asked for the top's targets, with
every input older than its output. The cause was a bare `.SECONDARY:`, which
makes every target secondary: make then weighs a secondary file's
prerequisites against the date of the goal, which does not exist yet, and
remakes the chain "due to: unknown reasons" (`make --debug=why` on a copy of
the build folder with empty files of the same dates). The Makefile now
declares no file intermediate (`.NOTINTERMEDIATE:`, GNU make 4.4), and the
same copy then runs only the top's detailed route, finish and GDS. The hold
stages changed after the routed databases of runs 11 to 13 were built
(the shift sessions hold the clock gates open), so `make` would rebuild both
levels from those stages; the later targets of this pass ran with
`-o build/LEVEL/4_3_hold_half.odb -o build/LEVEL/4_4_hold_shift.odb` for
both levels, which keeps what was built. The final
database comes from the detailed route unless `ECO=1` is given, since no
chain of ECO rounds has routed. The
top's detailed route needs about 32 GB, so the two levels must not route at
the same time.

Each stage saves its database under `build/LEVEL/`, and a stage reruns only
when the content of one of its inputs changed. `build/` is a link to a folder
outside the checkout; every result is rebuilt by `make` from committed files.

## Own checks

The sign-off command does not trace scan chains, time the levels flat, or add
the levels' IR drop. `make own-checks` does (`CHECK_STAGE=final` on routed
databases, `placed` before). Each check fails on a missing input and was seen
to fail on a bad one (`make own-checks-fails`).

## Open items

The list of misses with their figures is `signoff/pending`. The main ones: the
top's cell count (79,000 against the 54,000 that the specification's size
allows), the top's clock trunk (insertion and skew not yet read on a routed top with
the new south trunk; the spine's clock-gate taps come out late in the
trunk's estimate), the partition's slack (the ECO rounds that mend it have
not yet routed to the end: runs/channel_eco.rst), chain lengths of
1,500 and 2,500 flops against about 1,000, and the top's sign-off run.

Two faults of the flow were found and mended in the flow, and the routed
databases of runs 11 to 13 were built before the mend:

- In mode shift the kit's clock gates lose their rising-edge arc in OpenSTA
  (scan_en holds their SE at 1), so the flow's shift hold stages timed 1,594
  of the partition's 12,164 scan inputs; the shift sessions now hold the
  gates open (runs/shift_gate_arcs.rst). Flat timing does the same and
  fails when a scan input has no hold check.
- OpenRCX re-encodes the wires of the database that it extracts, and the ECO
  rounds wrote that database: the router then found 593,000 violations in
  it. Extraction now runs in a session of its own (runs/channel_eco.rst).

Weaknesses found by the bench and not yet answered:

- A snoop can wait in the partition's snoop queue behind a snoop that is held
  behind wide data for another line, which the interface specification rules
  out for narrow messages. Hosts return credits independently, so it does not
  deadlock.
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

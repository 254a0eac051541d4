# rwc: remote-memory window cache

rwc caches lines of a remote-memory window for one NIC and keeps them coherent
with four host caching agents over four host-link channels. Host reads that hit
are answered from the cache, misses become GETs on the fabric port, and host
writes invalidate the NIC and host copies before they leave as PUTs. The block
is four identical channel partitions (`rwc_channel`) along the north edge and a
shared top (`rwc_top`) with four banks, the crossbars, the miss and put engines,
translation and configuration, in ASAP7 at 1.0 GHz.

![rwc_top after placement and global route](runs/rwc_top_place.png)

The design is **not signed off**. The RTL, the testbench, both levels
through placement and the top's global route exist; clock trees, routing and the full sign-off run are
still to come. The table below says what is measured so far and by which run.

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| sustained read hits, full rate | at least 128 GB/s | 128.00 GB/s | bench `+test=workload`, this landing |
| read hits, random lines | recorded | 97.44 GB/s | bench `+test=workload`, this landing |
| read-hit latency, full rate | at most 18 ns | 17 ns | bench `+test=latency`, commit 75e5620 |
| read-hit latency, half rate | at most 26 ns | 22 ns | bench `+test=latency`, commit 75e5620 |
| bench runs on RTL | all pass | 9 of 9 | `signoff run --only bench`, commit 75e5620 |
| partition cells | about 23,000 | 26,073 at first synthesis, 29,379 now (TRACKER_ENTRIES 16) | runs/channel_second_place.rst |
| top cells, own logic | 54,000 at most (1.5 x 36,000) | 85,056 without buffers (miss) | runs/ |
| setup at placement, partition | WNS no worse than about -50 ps | -38 ps in full and half (ideal clocks) | runs/channel_second_place.rst |
| rate-mux output phases | at least 500 ps | 500 ps shortest over 8 switches | `make rate-switch` |
| setup at placement, top | WNS no worse than about -50 ps | -970 ps (put engine to wd_pull across the spine) | runs/top_first_place.rst |
| global route, top | no overflow | 0 overflow | runs/top_first_place.rst |
| clock insertion and skew, IR drop, SLVT share, utilization | see the plan | not measured yet: no clock tree or routing | |

Each figure that rests on the typical-only SRAM models is an estimate.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `channel/` (the partition), `top/` (the top's units), `mem/` (SRAM wrappers), `common/` (synchronizers, clock gates and clock muxes) |
| `tb/` | the self-checking system testbench; `tb/models/` holds overwriting models of the three SRAMs |
| `model/` | the Python reference model (writes `tests/cases/directed.hex`) and the Murphi protocol models |
| `constraints/` | one SDC per mode (`full`, `half`, `shift`) for each level |
| `flow/` | Yosys and OpenROAD scripts, one per stage, with per-level settings |
| `signoff/` | the sign-off configurations of both levels and the specification's limits |
| `tests/` | own checks: four-state reset check, rate-switch simulation, test inputs in `tests/cases/` |
| `doc/` | the plan, the interface specification, the design review, the protocol models and the integration notes |
| `runs/` | the table of runs, short records of runs that decided something, layout pictures |

## Building

The tools needed are Yosys (with read_slang), OpenROAD, Verilator, Icarus
Verilog, KLayout, Python 3, the ASAP7 platform under `$FLOW_HOME/platforms/asap7`,
and the machine's `signoff` command, which is the project's sign-off. rumur is
needed only for `make model`.

    make synth        # both levels
    make place        # partition, its abstract, then the top
    make route        # the top's global route and layout picture
    make model        # the Murphi protocol models (not in CI)
    make ci           # the test command, run by .ci/run

`make ci` runs `signoff run --only lock,design,bench` at both levels, the
partition through global placement with its checks, `signoff run --early` on the
placed partition and on the top's netlist, the floorplan check on a bad input,
and the four-state and rate-switch simulations with their failing inputs. It
runs four jobs at once and takes about 40 minutes on 15 cores, twice the 20
that CI aims at, mostly the top's synthesis for its early check. Mutants run
at the partition level only so far.

`build/` is a link to a folder outside the checkout; every result is rebuilt by
`make` from committed files.

## Open items

The list of misses with their figures is `signoff/pending`. The main ones: the
top's cell count (85,000 against
the 54,000 that the specification's size allows), placed timing, and every
stage from the clock tree on.

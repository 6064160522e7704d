# Drift compensator

The drift compensator corrects the line-to-line shift and brightness drift of 32 electron beamlets in a multi-beam
inspector and assembles the corrected lines into mosaic rows. It is built in ASAP7 at 1.0 GHz as two levels: the
hardened partition `beamlet_group` (eight beamlets, six 256 x 64 memories) placed four times, and the top
`drift_compensator` with the row buffer (four 256 x 256 memories), the mosaic assembler and the register block.

![routed partition](runs/pictures/beamlet_group_routed.png)

Routed partition (run bg-05): the six memories in two mirrored columns on the west side, logic toward the
spine-facing east edge, pins on that edge.

**The design is not signed off.** Both levels have been built to GDS by `make signoff` from a clean checkout and
run through `signoff` in every mode and at every corner; neither says SIGNOFF PASS. The partition's run (bg-05) is
open on hold at its input registers and one clock pin's slew; the top's run (dc-04) is open on hold at
its scan inputs, one pin's slew and the `levels` check, which waits for the partition. What fails is
listed in `signoff/pending` with its figure and cause, and summarised below.

## Targets and results

Figures name the run that made them (records in `runs/`).

| target | specification | measured | run |
|---|---|---|---|
| setup at SS, 5% OCV, 30 ps uncertainty | 1.0 GHz, slack >= 0 | partition +1.2 ps (met in every mode and corner); top met in every mode and corner (+1.8 ps at SS in func); flat: -88.5 ps only on the south partitions' scan inputs in func mode | bg-05, dc-04, ft-02 |
| hold at FF, TT, SS | slack >= 0 | partition -29.6 / -31.5 / -38.3 ps, 111 endpoints at FF, all at the input registers; top -10.5 / -11.5 / -21.9 ps, 7 endpoints at FF (scan inputs into top scan flops, one configuration input of `u_group0`) | bg-05, dc-04 |
| clock slew at TT | at most 60 ps | partition 66.8 ps on 1 of 12,901 pins (385.5 ps on 58 in bg-04); top within the limit (`clocks` passes) | bg-05, dc-04 |
| partition outline and utilization | 2:1, 53% at the start | 2.000, 55.3% after routing (111.24 x 224.64 um core) | bg-05 |
| top outline, channels | 1.25:1, at most 12 um | 1.250 (376.056 x 470.070 um), channels 12.000 um | dc-04 |
| SLVT share | at most 32% per level | partition 5.9%, top 16.9% | bg-05, dc-04 |
| routing layers | partition to M6, top to M7, M8/M9 supply | as specified; no router marker at either level | bg-05, dc-04 |
| static IR drop | 0.75% partition, 2.25% top | partition 0.33%; top 1.60% (11.2 mV, from the bump sources) | bg-05, dc-04 |
| power at TT, workload | -- | partition 57.1 mW; top 283.2 mW, the four partitions and the row buffer's memories included | bg-05, dc-04 |
| eight updates after a line | at most 128 cycles | 81 cycles | partition bench, workload |
| partition line time | at most 4,224 cycles | 4,102 cycles | partition bench, workload |
| mosaic row time | at most 4,224 cycles | 2,063 cycles | top bench, workload |
| cells per partition | about 26,000 (ceiling 52,000) | 59,532 routed (51,988 without buffers) | bg-05 |
| cells at the top | about 15,000 (ceiling 30,000) | 31,626 routed (22,474 without buffers and ties; 5,282 hold buffers) | dc-04 |
| bench, coverage, mutants | all runs pass; 90% lines and branches; 85% and 70% of mutants | pass at both levels: partition 99.3% / 97.9%, 29 of 30 and 19 of 20; top 99.7% / 98.6%, 29 of 30 and 19 of 20 | `make bench` |
| flat timing, per partition port group | -- | setup met at every boundary in func mode but the south copies' scan inputs (-88.5 ps at SS); hold inside each copy +2.7 ps at FF, on the boundaries -17.6 ps at worst (FF) | ft-02 |

## Status

The RTL is frozen (specification, section RTL freeze): this pass called for no RTL change.

Closed: the specification, interface and review table; the reference model (73 tests); both benches pass every run
on the RTL, with coverage and mutants above their bars; the four-state reset simulation; the scan shift simulation
of all 8 partition chains and all 40 top chains; both levels routed to GDS; the project's floorplan and size checks
on the routed databases.

Open (each with its row in `signoff/pending`):
- Partition (bg-05): hold at the input registers (`stream_data`, from `in_data` and `scan_in`): -38.3 ps at SS and
  -29.6 ps at FF, 111 endpoints at FF. Their clocks arrive about 68 ps after the register that the input budgets
  refer to, so the window between the 200 ps input budget (setup +1.2 ps at `in_data[44]`) and hold is a few ps
  wide; the scan inputs' misses stand behind their port buffers, where the global-route repair left them. One clock pin
  (`u_line_memory.read_select[1]`) has 66.8 ps of slew against 60. The next step is an ECO on the routed database
  (`make beamlet_group-eco`, flow/common/eco.tcl). It was tried once, on bg-04's database at 3 threads: its repair
  took hold from -84.8 to -14.1 ps and setup from -9.0 to -4.0 ps on the flow's parasitics, but its detailed route
  still had 1,185 markers in its second round after 54 minutes and was stopped to leave memory for bg-05.
- Top (dc-04): hold -21.9 ps at SS and -10.5 ps at FF on the top's scan inputs into its own scan flops and, at
  FF, -5.6 ps into `u_group0`'s configuration input; one pin 1.6 ps over the 320 ps slew limit at SS. The
  `scan_mode` net and the `reg_rst_n` hold misses of dc-03 are gone.
- Flat timing (ft-02) shows boundary hold misses at FF (up to -17.6 ps, from `u_group3`'s estimate output into the
  assembler) that the top's sign-off, reading the partitions through their views, shows only in part; and -88.5 ps of setup
  at SS in func mode on the south copies' scan inputs. These are the figures for the rebudget.
- The top's `levels` check needs a partition run that passes.
- Both levels are about twice their cell estimates (runs bg-01, bg-03, bg-05, dc-04). The die grew from the plan's
  310 x 388 um to 376 x 470 um with them.
- Surviving mutants, each examined: `u_correlator.add_valid`'s reset constant, which changes no output (the
  estimator ignores the stray score and every accumulator reloads at a line's first term);
  `u_estimator.pending_first` and `pending_valid`, reachable only with line starts closer than the specification
  allows; `u_mosaic_assembler.head_load`, which changes a value in the one cycle in which nothing reads it.
- The top's scan chain 0 mixes 87 `reg_clk` flops with `clk` flops without lockup latches; the test modes time the
  two clocks as one, and their trees are balanced at the root, so its hold rests on that balance.
- `make signoff` from a clean checkout (bg-05, dc-04) did not run uninterrupted: started at one commit, it built the
  partition, was stopped in the top's tree stage by a fault of the top's flow SDC, and its top and checks ran from
  the same clone at the commit with the fix (`make layout-drift_compensator signoff-checks`), which then ran to its
  end. A whole run takes about four hours at 12 threads.
- The 13-lag partition runs only the estimator case (`make bench-lags13`), on a copy of the RTL with that default,
  because the sign-off bench may not override parameters.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review table, bump model |
| `rtl/` | Verilog: `group/` the partition, `top/` the top, `lib/` memory, clock-gate and synchronizer wrappers |
| `model/` | bit-exact reference model, its tests and the case generator |
| `tests/cases/` | generated bench cases (inputs and expected outputs) |
| `tb/` | partition and top benches, the four-state reset and scan shift benches, behavioural cell models |
| `constraints/` | one SDC per mode and level over a shared interface file, and the flow's SDC |
| `flow/` | OpenROAD-flow-scripts configuration and hooks per level; shared scan, clock tree, views and ECO scripts |
| `scripts/` | the project's own checks, reports, flat timing and scan shift simulation |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `runs/` | run table and run records with pictures |

## Use

### Tools

Every tool below is installed on the project's build machine. CI checks that `signoff`, `openroad`, `yosys`,
`verilator` and `iverilog` are on `PATH`, and installs only pytest.

| tool | used by |
|---|---|
| `signoff`, the sign-off command (with `/opt/signoff/sdc.tcl`, which every SDC sources) | `make bench`, `make signoff`, CI |
| OpenROAD-flow-scripts in `$FLOW_HOME` (default `/opt/orfs/flow`) with its ASAP7 platform; `openroad`, `yosys` and `sta` (OpenSTA) on `PATH` | the flow, flat timing |
| Verilator, Icarus Verilog (`iverilog`) | benches, four-state and scan shift simulations |
| KLayout's Python module in `$PYTHON_EXE` (default `/opt/eda/bin/python`) | pictures, `make handoff` |
| Python 3 with pytest (`python3 -m pip install pytest`), `tclsh`, GNU make, git | model tests, the top's outline, everything |

### From a clean clone

    git clone REPOSITORY drift_compensator
    cd drift_compensator
    mkdir build
    make ci
    make signoff
    make handoff

Every result goes to `build/`, which is not part of the repository. A fresh clone has none, so make it before the
first target, as CI does (`mkdir build`). A whole `make signoff` wrote 9.6 GB there (runs bg-05 and dc-04), so
`build` may instead be a link to a larger disk (`ln -s /some/disk/drift_build build`).

- `make ci` is what CI runs: the model tests, the four-state simulation, the benches with coverage and mutants at
  both levels, and the partition's flow through global placement with its checks. It takes about 20 minutes and
  ends with `ci: N passed, 0 failed`.
- `make signoff` builds both levels from the checkout to GDS and runs the sign-off command and the project's own
  checks on them: `layout-beamlet_group`, then `layout-drift_compensator`, then `signoff-checks`, which ends with
  `make handoff`. It takes about four hours at 12 threads, and the partition's detailed routing took 25.7 GB of
  memory (runs bg-05 and dc-04). The thread counts are make variables, 8, 4 and 6 by default
  (`BEAMLET_GROUP_THREADS=12 DRIFT_COMPENSATOR_THREADS=12 SIGNOFF_CORES=12`). Start it so that it outlives the
  shell (`nohup make signoff > signoff.log 2>&1 &`).
- `make handoff` copies the hand-off views of that run into `build/handoff` with `manifest.json` and `SHA256SUMS`,
  in a few seconds. It fails, and copies nothing, when a view is missing, older than the database that it is written
  from, or written from another database, so run it on the `build` folder of one `make signoff` run. It reads, for
  each level, `build/LEVEL/results/asap7/LEVEL/base/` (`6_final.odb`, `.gds`, `.v`, `.spef` and
  `clock_period.txt`), and `build/beamlet_group/views/`, the views' logs `views_*.log` in
  `build/beamlet_group/logs/asap7/beamlet_group/base/`, and `build/flat_timing/*.tsv`. It compares file dates, so
  a build folder that is moved or copied must keep them (`cp -a`, `rsync -a`). The views and the manifest are
  described in the Drift compensator integration notes (`doc/`).

### Targets

    make ci                          what CI runs
    make model-test cases            model tests; regenerate tests/cases
    make bench                       signoff lock, design, bench, coverage and mutant checks of both levels
    make bench-lags13 fourstate      own simulations
    make beamlet_group-place         partition flow through detailed placement (also -synth, -floorplan)
    make beamlet_group-layout        partition clock tree, routing, final report and GDS (-cts, -grt, -route, ...)
    make beamlet_group-views         partition abstract, timing views and insertion delay for the top
    make drift_compensator-place     top flow through detailed placement, then drift_compensator-layout
    make signoff-beamlet_group       the sign-off command on one level (also signoff-drift_compensator)
    make flat-timing                 both levels flat, at SS and FF, in every mode
    make scan-flush-beamlet_group    scan shift simulation (also -drift_compensator, scan-flush-selftest)
    make handoff                     hand-off views and manifest in build/handoff (also handoff-selftest)
    make signoff                     all of the above from a clean checkout: layout-beamlet_group,
                                     layout-drift_compensator, then signoff-checks

## Release

A release is a commit of this repository and the `build/handoff` folder that one `make signoff` run from a clean
checkout of it wrote: GDS, netlist and SPEF of both levels, the partition's LEF and Liberty views at the slow,
typical and fast corners, the SDCs of both levels, and the flat timing tables at SS and FF. Its figures are those of
that run, recorded in `runs/` and in the table of targets above, and its status is that of `signoff/pending`.

| release | figures from runs | commit | `manifest.json` sha256 |
|---|---|---|---|
| 1.0 | (filled in at release) | (filled in at release) | (filled in at release) |

The manifest records the commit at hand-off and whether the tree was clean. A release needs a clean tree and an
empty `commits_after_synthesis` list at both levels.

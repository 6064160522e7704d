# Drift compensator

The drift compensator corrects the line-to-line shift and brightness drift of 32 electron beamlets in a multi-beam
inspector and assembles the corrected lines into mosaic rows. It is built in ASAP7 at 1.0 GHz as two levels: the
hardened partition `beamlet_group` (eight beamlets, six 256 x 64 memories) placed four times, and the top
`drift_compensator` with the row buffer (four 256 x 256 memories), the mosaic assembler and the register block.

<img src="runs/pictures/dc-16_drift_compensator_routed_cells.png" alt="routed top" width="300">

Routed top (run dc-16): the four partitions (blue) at the corners, the row buffer's four memories (orange) on the
spine, the top's logic around them.

**Release 1.1 is signed off.** One uninterrupted `make signoff` from a clean checkout of commit 2b807e3 (runs
bg-12, dc-13 and ft-11; record bg-12-dc-13-make-signoff) gives SIGNOFF PASS at both levels, the partition with 28
checks passed and the top with 29, and `signoff run signoff/NAME.toml --release` on its databases, from a clean
checkout of 9951afd, gives SIGNOFF PASS at both levels (29 and 30 passed, `record` and `levels` among them). The
hand-off was written by `make handoff` from a clean tree at 9951afd (see Release). The project's own checks passed
on the same databases: floorplan and size checks, the scan shift simulation of every chain at both levels, the
top's func-mode scan proof, and flat timing at SS and FF in every mode with every endpoint timed. Two of the project's
own rows stayed open in `signoff/pending`, the cell counts of both levels, which are about twice their estimates
(`--release` printed nothing on them), and one flat-timing budget entry lay 9.3 ps outside the partition's budget
(ft-11). The first release run of 1.1
(bg-11, dc-12, from 33adaeb) failed at the top on one net's slew; the ECO's fix (cab648e) is in this run.

**The current design is laid out and signed off at both levels, but is no release.** Since release 1.1 the RTL has
changed three times for failing tests at the ports (see Status). Runs bg-15 (the partition) and dc-16 (the top) lay
out the RTL of 02bfd19 in one build folder, and ft-13 times them flat (record bg-15-dc-16-layout):
`make signoff-beamlet_group` gives SIGNOFF PASS (27 passed) and `make signoff-drift_compensator` SIGNOFF PASS (28
passed). Flat timing meets setup (+21.1 ps at SS) and hold (+5.7 ps at FF) with every endpoint timed in every mode;
four of 112 port group entries lie outside their partition budgets, by up to 133.9 ps (`scan_enable` of `u_group2`
in shift mode), each listed in `signoff/pending` with its cause. The project's own checks passed on those databases:
the floorplan and size checks, the scan shift simulation of every chain at both levels and the func-mode scan proof
of both levels. The partition's steps ran from ee76538 and the top's from 02bfd19, whose partition inputs are equal;
no `make signoff` as one call, no `--release` run and no hand-off were made of them, so release 1.1 remains the last
release.

## Targets and results

Figures are those of the current layout and name the run that made them (records in `runs/`); release 1.1's are in
its record.

| target | specification | measured | run |
|---|---|---|---|
| setup at SS, 5% OCV, 30 ps uncertainty | 1.0 GHz, slack >= 0 | partition +21.1 ps; top +18.7 ps; flat +21.1 ps | bg-15, dc-16, ft-13 |
| hold at FF, TT, SS | slack >= 0 | partition +9.0 / +14.1 / +19.3 ps; top +5.7 / +17.8 / +23.5 ps; flat +5.7 ps at FF | bg-15, dc-16, ft-13 |
| clock slew at TT | at most 60 ps | partition 23.6 ps; top 26.0 ps | bg-15, dc-16 |
| data slew | at most 320 ps | no pin over at either level; worst partition 277.8 ps at SS, top 296.5 ps at SS (bg-13: 17 pins of one net at FF, up to 331.5 ps) | bg-15, dc-16 |
| port-register skew | within 50 ps of the mean | partition 13.3 ps at SS; top 32.2 ps | bg-15, dc-16 |
| partition outline and utilization | 2:1, 53% at the start | 2.000, 58.8% after routing (111.24 x 224.64 um core) | bg-15 |
| top outline, channels | 1.25:1, at most 12 um | 1.250 (376.056 x 470.070 um), channels 12.000 um | dc-16 |
| SLVT share | at most 32% per level | partition 5.2%, top 14.9% | bg-15, dc-16 |
| routing layers | partition to M6, top to M7, M8/M9 supply | as specified; no router marker at either level (the partition after its wire patch) | bg-15, dc-16 |
| static IR drop | 0.75% partition, 2.25% top | partition 0.54%; top 1.67% (from the bump sources) | bg-15, dc-16 |
| power at TT, workload | -- | partition 59.7 mW; top 294.0 mW, the four partitions and the row buffer's memories included | bg-15, dc-16 |
| eight updates after a line | at most 128 cycles | 81 cycles | partition bench, workload |
| partition line time | at most 4,224 cycles | 4,102 cycles | partition bench, workload |
| mosaic row time | at most 4,224 cycles | 2,063 cycles (default placement; the bound for every placement is in the specification) | top bench, workload |
| cells per partition | about 26,000 (52,000 planned in the limits) | 57,556 without buffers (floorplan check; sign-off counts 56,349 without buffers and ties, against its bound of 78,000) | bg-15 |
| cells at the top | about 15,000 (30,000 planned in the limits) | 34,436 routed (23,310 without buffers by the floorplan check, 22,798 without buffers and ties by sign-off's count, against its bound of 45,000; 4,858 hold buffers from the tree stage, 373 from global route and 1,274 from the ECO, counted in the databases) | dc-16 |
| bench, coverage, mutants | all runs pass; 90% lines and branches; 85% and 70% of mutants | pass at both levels: partition 99.3% / 98.0%, 28 of 30 and 19 of 20; top 99.7% / 98.6%, 29 of 30 and 19 of 20 | bg-15, dc-16 |
| flat timing, per partition port group | -- | every endpoint timed in every mode; setup +21.1 ps at SS, hold +5.7 ps at FF; four of 112 group and copy entries outside their partition budgets (the largest `u_group2` `scan_enable` input maximum in shift mode, by 133.9 ps), no flat slack negative; the least margin inside 0.0 ps | ft-13 |

## Status

The RTL is frozen (specification, section RTL freeze). Since release 1.1 it has changed three times, each time for
failing tests at the ports that the commit names: d6f791e (the resampler's 17-bit line counts and its queue of 64
sub-field starts, both levels), 8cc26a6 and 02bfd19 (misaligned rows, the top). The rule of 02bfd19 judges scan
order by the line starts that the partitions accept, counted in rounds (specification, Mosaic assembler).

Closed: the specification, interface and review table; the reference model (124 tests); both benches pass every run
on the RTL, with coverage and mutants above their bars; the four-state reset simulation; the scan shift simulation
of all 8 partition chains and all 40 top chains on the final netlists (bg-15, dc-16); the func-mode scan proof of both
levels (bg-15, dc-16); the port budget set again from flat timing (specification, Partition port budget); the
partition's timing views, which read every boundary path within 2.5 ps of flat timing (vw-01); the top's scan chains
split by clock (chain 0 holds the 87 `reg_clk` flops), with no lockup latch needed; the ECO stage, the wire patch
stage and the threshold-voltage ECO as scripted stages at both levels; the sign-off of both levels on the current
RTL (bg-15 and dc-16, SIGNOFF PASS at both levels, made step by step; release 1.1's bg-12 and dc-13 gave SIGNOFF PASS in one
uninterrupted `make signoff` and under `--release`); the project's floorplan and size checks on the routed databases
(bg-15, dc-16); the top's registers all on leaf nets of the clock tree (the tree stage's trunk-register step); the
top's gated clock branches balanced against the registers around them (the tree stage's gated-branch step); the data
slew limit at both levels after the ECO's routing of every net (the ECO repairs slews within its margin and moves
loads near the limit to a buffer of their own since 63ab9ff).
Flat timing of the latest databases (ft-13) times every endpoint in every mode and meets setup (+21.1 ps at SS) and
hold (+5.7 ps at FF) everywhere; four port group entries miss their partition budgets (see below). The hand-off of
release 1.1 passes `make handoff` from a clean tree (29 files); release 1.0's views are those of bg-07 and dc-08.
The `rst_n` and `reg_rst_n` bounds count from the clock's source edge since 1f20848; counted from the
reference register's arrival they had shrunk with the insertion delay (dc-09: -185.4 ps).

Open and listed (the cell counts with their rows in `signoff/pending`, where sign-off judges them):
- Flat timing (ft-13): four of 112 group and copy entries lie outside their partition budgets, each listed in
  `signoff/pending` with its cause, and no flat slack is negative. The `scan_enable` input maximum of `u_group2` in
  shift mode lies 133.9 ps outside: the top's net takes 632.5 ps from the pin through nine buffers, where the
  tester's 1,450 ps in the shift and capture SDCs assume up to 477 ps, and the flow's SDC, which gives the net the
  whole core period, does not hold it to that (flat setup +1,912.0 ps). The `scan_*` input maximum of `u_group0` in
  shift mode lies 6.5 ps outside (flat setup +2,322.1 ps). The `cfg_*` output minimum of `u_group0` at FF (-11.3 ps,
  ft-12: -1.7 ps) and the `pix_*` output minimum of `u_group2` at SS (-10.8 ps) come from top registers that capture
  later than the partition copy's mean clock arrival (flat hold +47.6 and +53.3 ps). The top is timed against the
  partition's views, and no limit in the top's flow holds the outside part of a partition port path to the
  partition's budget; such a limit is not written. The least margin inside is 0.0 ps (`pix_*` output minimum of
  `u_group0` at SS).
- The partition's ECO routes every net again, and in bg-14 the router's own count ended at 0 violations while
  sign-off's routing check found one M3 corner spacing (`net7061` and `_034168_`). A new route with the two nets'
  wires destroyed (a1a31c2) stopped with DRT-1231 after 954 markers, so the wire patch stage (fffff53) gives
  `net7061` a route written by hand (`flow/beamlet_group/eco_wires.def`). The patch names nets of bg-14's routing,
  which bg-15 repeated exactly at the same 12 threads: a run whose ECO routes differently needs a new patch or none. The stage stops on a net that is missing or
  unrouted and on a marker of a patched net in its window; outside the window only sign-off's routing check reads
  the result.
- Flat hold on a top input can read a few ps below sign-off's, because the flat session chooses another reference
  register for the input budgets: in ft-10 `scan_in[7]` to `u_pipeline3/cfg_wdata_1[25]` read -1.1 ps flat and
  +3.0 ps at sign-off, and the 4.1 ps between them is the difference of the two reference registers' arrivals
  (record bg-12-dc-13-make-signoff). In ft-13 flat hold is +5.7 ps at FF and sign-off's +5.7 ps.
- The first release run of 1.1 (bg-11, dc-12, ft-10, from 33adaeb) failed sign-off's data slew limit at the top on
  one net, which the ECO's routing of every net had raised from 269.1 to 327.1 ps; the ECO repairs slews within 25%
  of the limit since cab648e, and the second run (bg-12, dc-13) passes.
- The top carries 4,858 hold buffers from its tree stage, 373 from global route and 1,274 from its ECO (dc-16,
  counted in the databases by instance name, the ECO's matching its log; dc-15's record gave 2,530, 117 and 690 by a
  count that it does not describe, and dc-13 5,053, 937 and 1,418). The ECO's 15 ps hold target gave +5.7 ps at
  sign-off in dc-16 (+5.9 ps in dc-15, 9.7 ps in dc-13). They come from the
  5% derates on clock paths that launch and capture do not share: an input's budget counts from the reference
  register's early arrival, and the capturing register's late arrival is about 10% of the whole insertion delay
  later, with no reconvergence credit. Three trials of a faster clock trunk (ct-01) lowered the insertion by 38 ps
  but not the count.
- The top's scan inputs get a second cycle for setup in func mode, where the scan proof shows that they are not
  read: from the north edge to a south partition's scan pin the route takes about the whole cycle that their 550 ps
  budget leaves. The flow's SDC gives them the same second cycle since 8b48e1d, so the ECO no longer repairs them
  (dc-10: +33.4 ps before its repair, against -119.1 ps in dc-08). The partition bounds its own scan inputs by the
  test period instead, which its limits allow.
- Both levels are about twice their cell estimates (runs bg-01, bg-03, bg-09, dc-10), and the partition is now above
  the 52,000 that its limits plan (56,349 by sign-off's count in bg-15, inside sign-off's bound of 78,000), after
  d6f791e added about 5,500. The die grew from the plan's 310 x 388 um to 376 x 470 um with them.
- The misaligned-row rule (specification, Mosaic assembler) is checked at the ports by seven top cases (lostend,
  missend, twostreams, threefirst, skew, stallmiss, stallcut) and by the model's tests. Scratch runs, which are not
  part of the repository, gave stallmiss and stallcut each stream in turn as the faulty one, stallcut stalls of 2,500
  to 6,300 cycles and stall starts from 2,031 cycles before line 11 to 1,969 after it, and stallmiss stall starts
  every 400 cycles from row 8 to row 12: all 110 runs pass. Hand-made mutants of the rule's logic that the top bench
  does not kill: `first_after` without `& ~line_is_first`, which differs only when two first lines have different
  counts and no line that is not first has a higher one (no port sequence found reaches it; a model test pins the
  rule), and `in_round` not cleared when a round closes, which delays an equal count in all four partitions (argued,
  not proved, to change no output). An extra line start on a stream whose starts lag the others' can be counted as
  an early start of its next line (specification, Mosaic assembler); no top case has one.
- The row-time bound of the specification (n - 1 + 128 cycles, n - 1 + 640 in or after a misaligned row) is derived
  from the assembler's read schedule and was checked by a scratch simulation of about 60,000 random and adversarial
  rows (worst 102 cycles over n - 1), which is not part of the repository; it is not proved. The bench measures the
  default placement only (2,063 cycles for 2,064 words).
- Surviving mutants, each examined (bg-15, dc-16): in the partition's run, `u_correlator.add_valid`'s reset
  constant (`correlator.v`, line 279), which changes no output (the estimator ignores the stray score and every
  accumulator reloads at a line's first term); `u_estimator.pending_first` (`estimator.v`, line 222), reachable only
  with line starts closer than the specification allows; and the resampler's `WINDOW_READY` case match stuck at 1
  (`resampler.v`, line 453), which `job_take` makes equivalent, since it holds only in that state (argued, not proved
  by a tool). In the top's run, `u_estimator.pending_valid` (`estimator.v`, line 187), reachable only with line starts
  closer than the specification allows, and `u_mosaic_assembler.head_load` (`mosaic_assembler.v`, line 594), which
  changes a value in the one cycle in which nothing reads it.
- The ECO stage (`flow/common/eco.tcl`) routes every net again on its old guides, because routing only the changed
  nets stopped with DRT-1231 on a net that it had not touched (dc-06). That costs 33 minutes of routing in the
  partition and 53 at the top (bg-09, dc-10), and 34 GB of memory at the top: nothing else may run beside it on this
  machine's 47 GB. Its repairs are judged on estimated wires for the nets that they change: a pin swap on the
  partition's divider path read +18.0 ps there and -3.7 ps extracted (bg-08); the threshold-voltage ECO after it,
  which reads the extraction and changes no wire, mended that path in bg-09 (+12.8 ps), but a path that only a
  resize or a buffer can mend would need a second ECO round, and a second round on an ECO-written database stopped
  with RSZ-0074 in a dry run (record bg-07-dc-08), not looked into.
- A row-buffer net (`u_row_buffer/net13911` in dc-10, 68 loads; `u_row_buffer/_0042_` in dc-11, 81 loads of one
  INVx8 over a 56 um memory column) read its extracted slew above the limit before the ECO in every run (356 ps in
  dc-09, 339 ps in dc-10, 345.5 ps in dc-11), which only the ECO's slew repair mended: placement's repair read
  198 ps on its estimate. Since a48c4ed the top's flow SDC sets a fanout limit of 64, and placement's repair builds
  the net as a tree over column segments of 30 to 58 loads; in ct-02 the ECO found no slew or capacitance
  violation (dc-11: 24, 23 of them on that net) and ran no repair_design (dc-11: 274 buffers); dc-12 and dc-13
  alike found none at the ECO's input, and sign-off's worst slew at the top in dc-13 is 267.3 ps at SS, on a
  row-buffer pin.
- The tree stage's estimate of the top's clock arrival differs from the extracted one (646.5 ps against 598.3 ps in
  dc-05), so the tree stage leaves hold and port-skew misses that only the ECO, which times the extracted layout with
  sign-off's mean arrival, mends. Its gated group offsets differ from the extracted ones by 9.0 ps (standard
  deviation over the top's 126 groups, dc-11), and one delay buffer or buffer level moves a branch by 31 to 42 ps,
  so the gated step leaves about 18 ps at the estimate (ct-02).
- The top's root balancing stopped 15.0 ps late in ct-02 (at -9.1 ps, outside its 8 ps stop window, it took one
  more 24 ps step); a 12 ps window was tried on the tree stage only and not kept, since it would move the
  top's registers about 24 ps earlier against the partitions and the `cfg_*` output maximum of `u_group2` further
  outside (record ct-02).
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
  both levels, and the partition's flow through global placement with its checks. Its steps run in four lanes
  that share `CI_CORES` (default: every core); it took 13.6 minutes at `CI_CORES=6` and
  ends with `ci: N passed, 0 failed`.
- `make signoff` builds both levels from the checkout to GDS and runs the sign-off command and the project's own
  checks on them: `layout-beamlet_group`, then `layout-drift_compensator`, then `signoff-checks`, which ends with
  `make handoff`. It took about five hours at 12 threads (runs bg-07 and dc-08: the partition 1 h 49 min, the top
  2 h 13 min with its ECO stage, the checks 57 min; bg-08 and dc-09 took 5 h 15 min in all, bg-09 and dc-10 5 h 3
  min, bg-10 and dc-11 5 h 33 min with a CI dry run beside the partition's flow, bg-11 and dc-12 6 h 5 min, bg-12 and
  dc-13 4 h 36 min; with the top's flow of ct-02, whose
  top took 3 h 18 min from floorplan to its final reports, reckon about six hours). The top's detailed routing, and its ECO's, took up to 35 GB of memory (dc-13's ECO route):
  on a machine of 47 GB, run nothing else beside it (a second sign-off run did not fit, and the kernel stopped the
  ECO). The thread counts are make variables, 8, 4 and 6 by default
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

| release | figures from runs | commit of the build, of the hand-off | `manifest.json` sha256 | `--release`: partition, top |
|---|---|---|---|---|
| 1.0 | bg-07, dc-08, ft-06 | 6e9bd28, 368d671 | `ee06988a555e8a6d2bafb42707f4e0b0de4e2c5f1f582b8a8e0653388aab18d5` | SIGNOFF FAIL (slack), SIGNOFF FAIL (levels) |
| 1.1 | bg-12, dc-13, ft-11 | 2b807e3, 9951afd | `db6a7c87f611d38e7d4b5e0f86f1bac5ceaed19ffe065f793b41079f7840eff8` | SIGNOFF PASS (29 passed), SIGNOFF PASS (30 passed) |

The layout of the current RTL (bg-15, dc-16, ft-13; record bg-15-dc-16-layout) is in no release: it was built
step by step, not by one `make signoff` from a clean checkout, and neither `--release` nor `make handoff` was run on
it.

Release 1.1 is commit 399355c (tag `release-1.1`); later commits are not part of it. Its databases were
built by one uninterrupted `make signoff` from a clean checkout of 2b807e3, with an empty `HOME` and its own build
folder. The commits after 2b807e3 up to the release change `runs/signoff.csv` (9951afd, the figures that the run's
`--record` wrote), records, documents and the wording of the two rows of `signoff/pending`, and no input of either
level (the manifest lists no commit after either level's synthesis). The `--release` runs and the hand-off ran
from a clean checkout of 9951afd on the run's build folder, each sign-off run with its own `--out`
(`build/signoff/release_bg`, then `build/signoff/release_dc`, whose `levels` check read the first).

Release 1.0 is commit d8cb5bf (tag `release-1.0`); later commits are not part of it. Its databases were built by `make signoff` from a clean checkout
of 6e9bd28; the commits after it up to the release change documents, `signoff/pending`, the recorded figures and
the hand-off script, and no input of either level (the manifest lists no commit after either level's synthesis).
The hand-off was written at 368d671 from a clean tree.

**Release 1.0 is not signed off.** `signoff run signoff/NAME.toml --release` on the release run's databases:
- `beamlet_group`: SIGNOFF FAIL, 27 passed; failed: slack (the setup path of 3.8 ps that the ordinary run lists
  as open; `--release` admits nothing open).
- `drift_compensator`: SIGNOFF FAIL, 28 passed; failed: levels, which reads the partition's release verdict. Every
  other check of the top passes, the DRC deck and LVS among them.

Both ran from a checkout of 368d671 on the release run's build folder, each with its own `--out`. The top's `levels`
check read the partition's report of an earlier `--release` run on the same databases (from a checkout of a21734e,
which failed on slack and on one recorded figure, the wire length, since `runs/signoff.csv` then still held bg-06's).

What a user must install: the tools under Use (the sign-off command, OpenROAD-flow-scripts with its ASAP7 platform,
Yosys, OpenSTA, Verilator, Icarus Verilog, KLayout's Python module, Python 3 with pytest, GNU make and git). The
hand-off views need none of them; the integration notes describe each view and the manifest.

The manifest records the commit at hand-off and whether the tree was clean. A release needs a clean tree and an
empty `commits_after_synthesis` list at both levels.

# Drift compensator

The drift compensator corrects the line-to-line shift and brightness drift of 32 electron beamlets in a multi-beam
inspector and assembles the corrected lines into mosaic rows. It is built in ASAP7 at 1.0 GHz as two levels: the
hardened partition `beamlet_group` (eight beamlets, six 256 x 64 memories) placed four times, and the top
`drift_compensator` with the row buffer (four 256 x 256 memories), the mosaic assembler and the register block.

![routed partition](runs/pictures/beamlet_group_routed.png)

Routed partition (run bg-04): the six memories in two mirrored columns on the west side, logic toward the
spine-facing east edge, pins on that edge.

**The design is not signed off.** Both levels have been taken through the first full pass to GDS and run through
`signoff` in every mode and at every corner; neither says SIGNOFF PASS. The partition's run is open (bg-04); the
top's run had finished every check but the DRC deck, levels, goals and record when the pass ended (dc-03). What fails is listed in `signoff/pending`
with its figure and cause, and summarised below.

## Targets and results

Figures name the run that made them (records in `runs/`).

| target | specification | measured | run |
|---|---|---|---|
| setup at SS, 5% OCV, 30 ps uncertainty | 1.0 GHz, slack >= 0 | partition -19.9 ps (pixel outputs; -2.5 ps inside); top met in every mode and corner (the func SDC); flat: -38.2 ps only on the south partitions' scan inputs in func mode | bg-04, dc-03 |
| hold at FF, TT, SS | slack >= 0 | partition -84.8 / -54.2 / -22.8 ps; top -22.2 ps at SS in func (scan inputs, 4 endpoints), -48.7 ps at SS in shift and capture (`reg_rst_n` into its synchronizer) | bg-04, dc-03 |
| clock slew at TT | at most 60 ps | partition 385.5 ps on 58 pins; top within the limit (`clocks` passes) | bg-04, dc-03 |
| partition outline and utilization | 2:1, 53% at the start | 2.000, 55.5% after routing (111.24 x 224.64 um core) | bg-04 |
| top outline, channels | 1.25:1, at most 12 um | 1.250 (376.056 x 470.070 um), channels 12.000 um | dc-03 |
| SLVT share | at most 32% per level | partition 6.1%, top 16.0% | bg-04, dc-03 |
| routing layers | partition to M6, top to M7, M8/M9 supply | as specified; partition 4 router markers, top no marker | bg-04, dc-03 |
| static IR drop | 0.75% partition, 2.25% top | partition 0.36%; top within 2.25% (`ir` passes, from the bump sources) | bg-04, dc-03 |
| power at TT, workload | -- | partition 57.2 mW; top see run dc-03 | bg-04, dc-03 |
| eight updates after a line | at most 128 cycles | 81 cycles | partition bench, workload |
| partition line time | at most 4,224 cycles | 4,102 cycles | partition bench, workload |
| mosaic row time | at most 4,224 cycles | 2,063 cycles | top bench, workload |
| cells per partition | about 26,000 (ceiling 52,000) | 60,431 routed (51,980 without buffers) | bg-04 |
| cells at the top | about 15,000 (ceiling 30,000) | 33,233 routed (22,446 without buffers and ties; 6,204 hold buffers) | dc-03 |
| bench, coverage, mutants | all runs pass; 90% lines and branches; 85% and 70% of mutants | pass at both levels: partition 99.3% / 97.9%, 29 of 30 and 19 of 20; top 99.7% / 98.6%, 29 of 30 and 19 of 20 | `make bench` |
| flat timing, per partition port group | -- | setup met at every boundary in func mode but the south copies' scan inputs (-38.2 ps at SS); hold -84.7 ps inside each copy at FF, -2.9 ps at worst on a boundary | ft-01 |

## Status

The RTL is frozen (specification, section RTL freeze): this pass called for no RTL change.

Closed: the specification, interface and review table; the reference model (73 tests); both benches pass every run
on the RTL, with coverage and mutants above their bars; the four-state reset simulation; the scan shift simulation
of all 8 partition chains and all 40 top chains; both levels routed to GDS; the project's floorplan and size checks
on the routed databases.

Open (each with its row in `signoff/pending`):
- Partition (bg-04): 58 flops of the correlator's reference words, in the channel between the memory columns, hang
  on leaf buffers placed east of the east column, which gives 385 ps of clock slew there and the hold misses at
  FF; the pixel outputs miss setup by 19.9 ps; four router markers where the upper memory of each stacked pair
  abuts the one below. The fixes (an ECO that moves those leaf buffers into the channel and repairs timing, and a
  gap of whole M4 tracks between stacked memories) are the next pass.
- Top (dc-03): the `scan_mode` net has 1.6 ns of slew at 69 pins, since the flow holds it constant and repair left it unbuffered; hold misses of 22 ps on four scan inputs and of 49 ps on `reg_rst_n` into its synchronizer in the test modes, which the flow does not time.
- The top's `levels` check needs a partition run that passes.
- Both levels are about twice their cell estimates (runs bg-01, bg-03, bg-04). The die grew from the plan's
  310 x 388 um to 376 x 470 um with them.
- Surviving mutants, each examined: `u_correlator.add_valid`'s reset constant, which changes no output (the
  estimator ignores the stray score and every accumulator reloads at a line's first term);
  `u_estimator.pending_first` and `pending_valid`, reachable only with line starts closer than the specification
  allows; `u_mosaic_assembler.head_load`, which changes a value in the one cycle in which nothing reads it.
- The top's scan chain 0 mixes 87 `reg_clk` flops with `clk` flops without lockup latches; the test modes time the
  two clocks as one, and their trees are balanced at the root, so its hold rests on that balance.
- `make signoff` has not yet run from a clean checkout: the stages that it chains ran one by one in this pass
  (bg-04, dc-03), and a whole run takes longer than the pass left.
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

## Tools

The project needs the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts in
`$FLOW_HOME` with OpenROAD, OpenSTA and Yosys, Verilator, Icarus Verilog, KLayout's Python module in `$PYTHON_EXE`,
and Python 3 with pytest.

## Use

    make ci                          what CI runs (the test command)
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
    make handoff                     GDS, netlist, SPEF, SDC and the partition's LEF and Liberty in build/handoff
    make signoff                     all of the above from a clean checkout

`build/` holds every result and is not part of the repository.

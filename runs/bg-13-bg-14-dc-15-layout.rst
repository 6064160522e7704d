bg-13, bg-14, dc-14, dc-15, ft-12: the layout of d6f791e and 8cc26a6, stage by stage
=====================================================================================

These runs lay out the two RTL changes since release 1.1 (d6f791e: the resampler's 17-bit line counts and its queue of
64 sub-field starts, at both levels; 8cc26a6: misaligned rows by the order in which the lines were completed, at the
top). They were made stage by stage in one build folder, each stage from a clean checkout of the commit named, with
an empty ``HOME``, at 12 threads for the flow. They are no ``make signoff`` from a clean checkout, so no release, no
``--release`` run and no hand-off were made from them.

bg-13: the partition at d6f791e
-------------------------------

``make layout BEAMLET_GROUP_THREADS=12 DRIFT_COMPENSATOR_THREADS=12`` from a clean checkout of d6f791e, started at
19:52 on 28 December: the partition with its views (bg-13), then the top (dc-14). The partition's detailed route
took 51.7 min at 26.9 GB peak, 0 violations. ECO stage::

    [INFO FLW-0984] ECO: setup 21.7 ps, hold 0.5 ps, 31 slew and capacitance violations.
    [INFO FLW-0992] ECO: least slew slack -4.7% of its limit; pins within 5% are repaired.
    [INFO RSZ-0034] Found 2 slew violations.
    [INFO RSZ-0037] Found 1 long wires.
    [INFO RSZ-0038] Inserted 3 buffers in 3 nets.
    [INFO RSZ-0032] Inserted 143 hold buffers.
    [INFO FLW-0904] VT ECO: setup 23.1 ps, hold 8.3 ps on the extracted ECO result.

The sign-off command on bg-13: SIGNOFF FAIL, failed electrical. 17 load pins of ``net11363`` read up to 331.5 ps of
slew at FF against 320. ``repair_design`` had judged the 83-load net ``net6014`` on its own estimate and given it a
long-wire repeater, which left those loads on ``net11363``. A dry run on bg-13's routed database read that net at
282.5 ps on the global-route estimate and 335.2 ps extracted. Fix: 63ab9ff (the ECO moves load pins within
``ECO_SLEW_MARGIN`` of the limit that still share a net after ``repair_design`` to a buffer at their centre).

dc-14: the top at d6f791e
-------------------------

The top on bg-13's views, to GDS with its ECO (detailed route 50.7 min at 33.7 GB peak). A sign-off run from a
checkout of 0c51755 on its databases passed every check but two: ``levels`` (bg-13's FAIL) and ``record`` (its power,
293.77 mW, against the 283.77 mW recorded for dc-13). Its top RTL is that of d6f791e, which 8cc26a6 replaces, so
dc-14 is not used further.

bg-14: the partition, ECO of 63ab9ff and wire patch of fffff53
--------------------------------------------------------------

``git diff d6f791e 63ab9ff`` on the partition's inputs shows only ``flow/common/eco.tcl`` and the ECO variables of
``flow/beamlet_group/config.mk``, so bg-14 starts from bg-13's routed database before its ECO
(``6_1_fill_routed.odb``, restored as ``6_1_fill.odb``). From a clean checkout of 63ab9ff: ``make
beamlet_group-finish``, then ``make beamlet_group-eco beamlet_group-views`` (05:53 to 07:11 on 29 December; the later
times below are of that day too). ECO stage::

    [INFO FLW-0984] ECO: setup 21.7 ps, hold 0.5 ps, 31 slew and capacitance violations.
    [INFO FLW-0992] ECO: least slew slack -4.7% of its limit; pins within 5% are repaired.
    [INFO FLW-0993] ECO: 46 load pins on 2 nets within 5% of the slew limit.
    [INFO FLW-0994] ECO: 33 near loads of net6014 moved from net11363 to eco_slew_buffer_0 at (48.003 183.384).
    [INFO FLW-0994] ECO: 13 near loads of net5190 moved from net11362 to eco_slew_buffer_1 at (62.975 99.93).
    [INFO FLW-0980] ECO: after repair, setup 21.7 ps, hold 10.0 ps (the repair's own parasitics).
    [INFO FLW-0982] ECO: 69833 cells, 65857 held in place.
    [INFO FLW-0981] ECO: 65297 nets to route again.
    [INFO FLW-0904] VT ECO: setup 21.1 ps, hold 9.0 ps on the extracted ECO result.
    [INFO FLW-0907] VT ECO: 0 cells to SLVT; setup 21.1 ps, hold 9.0 ps (extracted wires, unchanged).

The ECO's route ended with 0 violations in the router's count. ``make signoff-beamlet_group`` from a clean checkout of
e1ce2de (whose partition inputs are those of 63ab9ff): SIGNOFF FAIL, 26 passed; failed: routing, one marker::

    fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: _034168_ and net7061 at 75.951 202.977 um

Electrical passed: the slew misses of bg-13 are gone. The router's own check (``drt::check_drc`` over the whole
partition, a scratch session) lists the same marker among others at its grid boundaries.

Two ways of mending it were tried:

- a1a31c2: the two nets' wires destroyed, the rest kept, and ``detailed_route`` on the database. The first attempt
  ran at 4 threads beside the top's detailed route and the kernel stopped it for memory. The second, with nothing
  heavy beside it, at 12 threads, routed every net again on its guides (track assignment of 491,048 wires), read 954
  markers after its first pass, 953 and 961 after the next two, and stopped with ``DRT-1231`` on pins of other nets.
- fffff53: a wire patch. In the ECO's routing, ``net7061`` rose on M3 at x = 75.933 um to a via at y = 202.959 um
  and turned left there on M2, so its M3 end came 18 nm beside and 8 nm below the M3 start of ``_034168_``. The patch
  (``flow/beamlet_group/eco_wires.def``, written by ``eco_wires.py``) turns it on M2 at y = 202.545 um, where its
  M2 already ran, and raises its M3 at x = 75.285 um from there. On a scratch copy, ``drt::check_drc`` over
  74.0 201.5 77.5 204.5 um read the marker before the patch and nothing after; the stage logged::

      [INFO FLW-0917] Wire patch: 1 nets rewired from flow/beamlet_group/eco_wires.def: net7061.
      [INFO FLW-0909] Wire patch: no marker on a patched net in the window 74.0 201.5 77.5 204.5 um.
      [INFO FLW-0904] VT ECO: setup 21.1 ps, hold 9.0 ps on the extracted ECO result.

``make beamlet_group-eco-wires beamlet_group-views`` ran from a clean checkout of fffff53 (17:00 to 17:18), then
``beamlet_group-final-reports`` and ``scan-flush-beamlet_group`` (8 chains, 13,961 flops, no mismatch), and
``make signoff-beamlet_group SIGNOFF_CORES=2`` (17:31 on, beside the top's ECO route, with the kernel told to stop
it first for memory). The kernel stopped one session of its routing check (``openroad exited with -9``), and the
run ended SIGNOFF FAIL on that check alone, every other check passing. ``make signoff-beamlet_group
SIGNOFF_CORES=4`` again, 18:45 to 19:19, beside the top's sign-off::

    SIGNOFF PASS beamlet_group: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Setup +21.1 ps at SS; hold +9.0 / +14.1 / +19.3 ps at FF, TT and SS; clock slew 23.6 ps at TT; worst data slew
277.8 ps at SS; port-register skew 13.3 ps; static IR drop 0.54%; 59.7 mW at TT on the workload; 56,349 cells by
sign-off's count (78,000 at most, 52,000 planned). Mutants: 28 of 30 and 19 of 20. The survivors are
``correlator.v`` line 279 (``add_valid``'s reset constant, as in earlier runs), ``estimator.v`` line 222
(``pending_first``, as in earlier runs) and ``resampler.v`` line 453, the ``WINDOW_READY`` case match stuck at 1:
``job_take`` holds only in ``WINDOW_READY``, so in any other state that item's body does nothing, as the default
item that it displaces does. That equivalence is argued here, not proved by a tool.

dc-15: the top at e1ce2de
-------------------------

``make layout-drift_compensator DRIFT_COMPENSATOR_THREADS=12`` from a clean checkout of e1ce2de, on bg-14's views of
63ab9ff, from 14:43. Synthesis to global route took 20 minutes. The kernel stopped the first detailed route for
memory at 15:23, 19.5 minutes in, when a whole-partition ``drt::check_drc`` session and the partition's sign-off ran
beside it; the route was started again from global route at 15:30 with nothing heavy beside it and took 51.0 min at
33.2 GB peak, 0 violations, 440,255 um. Its finish and ECO ran from a clean checkout of a1a31c2, whose top inputs
equal e1ce2de's apart from the ECO's make targets (the top lists no net for the reroute and no wire patch); the ECO
started at 17:01 on bg-14's views before the wire patch, which changes no port path. ECO stage::

    [INFO FLW-0990] ECO: 1 of 439 port registers moved to another leaf net.
    [INFO FLW-0984] ECO: setup 25.7 ps, hold -18.3 ps, 0 slew and capacitance violations.
    [INFO FLW-0992] ECO: least slew slack 7.9% of its limit; pins within 25% are repaired.
    [INFO FLW-0993] ECO: 109 load pins on 27 nets within 25% of the slew limit.
    [INFO FLW-0994] ECO: 37 near loads of u_register_bank/net5823 moved from u_register_bank/net12711 to eco_slew_buffer_1 at (126.988 206.749).
    [INFO RSZ-0038] Inserted 372 buffers in 367 nets.
    [INFO RSZ-0032] Inserted 1430 hold buffers.
    [INFO FLW-0980] ECO: after repair, setup 25.7 ps, hold 15.0 ps (the repair's own parasitics).
    [INFO FLW-0981] ECO: 35411 nets to route again.
    [INFO FLW-0904] VT ECO: setup 12.5 ps, hold 4.1 ps on the extracted ECO result.
    [INFO FLW-0907] VT ECO: 0 cells to SLVT; setup 12.5 ps, hold 4.1 ps (extracted wires, unchanged).

Three more ``FLW-0994`` lines moved 2, 4 and 4 loads, and 23 ``FLW-0996`` lines left single near loads to the repair.
The ECO's route ended with 0 violations; the GDS (18:20) merges the partition's GDS of the wire patch.

``make signoff-drift_compensator SIGNOFF_CORES=8`` from a clean checkout of fffff53 (18:21 to 19:14) passed every
check but ``levels``, which ran while the partition's second sign-off run had emptied its folder (``no run of its own
has judged this GDS``); its power read only the top's own cells (55.2 mW). Run again once the partition's PASS stood,
``SIGNOFF_CORES=11``, 19:24 to 20:09::

    SIGNOFF PASS drift_compensator: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Setup +29.3 ps at SS; hold +5.9 / +16.7 / +19.3 ps at FF, TT and SS; clock slew 32.4 ps at TT; worst data slew
257.9 ps at SS; port-register skew 44.2 ps at SS (``u_pipeline3/cfg_wdata_2[30]``, the register that the ECO moved);
static IR drop 1.67% from the bump sources; 294.0 mW at TT on the workload with the four partitions; 22,628 cells by
sign-off's count (45,000 at most, 30,000 planned). Mutants: 29 of 30 and 19 of 20; survivors ``estimator.v`` line
187 (``pending_valid``) and ``mosaic_assembler.v`` line 597 (``head_load``), as in earlier runs. Coverage 99.7% of
lines and 98.6% of branches. ``drift_compensator-final-reports`` (top floorplan check PASS: outline 1.250, channels
12.000 um; 33,973 cells, 23,139 without buffers, SLVT 14.6%), ``scan-flush-drift_compensator`` (every chain, no
mismatch) and ``scan-func-proof-drift_compensator`` (both levels PASS) ran from the same checkout.

Hold buffers counted in the databases by name: 2,530 from the tree stage, 117 from global route and 690 from the ECO,
whose log reports 1,430 inserted; the difference was not looked into.

ft-12: flat timing
------------------

``make flat-timing`` from a clean checkout of fffff53 on bg-14 and dc-15 (18:21 to 18:26), both corners side by side;
tables in ``flat/ft-12``. Every endpoint is timed in every mode. Setup is +21.1 ps at SS (inside ``u_group0``, a
divider path) and hold +5.9 ps at FF (``u_packer3`` into a row-buffer memory's write data). The verdict::

    flat_timing: OUTSIDE flat_budget/fast/func/u_group0/cfg_*/output/min -1.7 ps at u_group0/cfg_rdata[2]: not listed in signoff/pending
    flat_timing: FAILED, 1 negative or outside (0 listed), 0 stale pending rows, 0 table or row problems; 182 slacks and 208 budget margins judged in build/flat_timing

The entry's row, with its figure and cause, went into ``signoff/pending``, and ``scripts/flat_timing.sh --judge``
then read::

    flat_timing: PASSED, 1 negative or outside (1 listed), 0 stale pending rows, 0 table or row problems; 182 slacks and 208 budget margins judged in build/flat_timing

The top's hold requirement on ``cfg_rdata[2]``, measured from ``u_group0``'s mean clock arrival at FF (339.4 ps),
leaves 38.3 ps against the partition's 40 ps minimum output budget; the capturing register
``u_register_bank/partition_rdata[2]`` is clocked later than that copy's registers, and flat hold on the path is
+57.4 ps. The ``pix_*`` input maximum of ``u_group1`` at SS, -9.3 ps in ft-11, is +31.5 ps. The least margin inside is
+3.6 ps (``cfg_*`` output minimum of ``u_group1`` at FF).

Not run
-------

- No ``make signoff`` from a clean checkout, so the ECO of 63ab9ff, the wire patch and the top were not built in one
  run; a clean run at 12 threads is expected to repeat them, since every stage repeated exactly at a fixed thread
  count in earlier runs, but that was not seen here.
- No ``--release`` run and no ``make handoff``.

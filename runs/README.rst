Runs
====

Each run that decided something has a record here. Timing is at SS with 5% derates and 30 ps setup uncertainty, in
ps: before any timing repair with ideal clocks up to bg-03 and dc-02, and from the sign-off command on the routed
layout from bg-04 and dc-03 on. Area is the cell area without macros.

======== ================== ========================= ====== ======= ====== ======== ===== ==========
Run      Level              Stage reached             WNS    TNS     Hold   Overflow DRC   Area (um2)
======== ================== ========================= ====== ======= ====== ======== ===== ==========
bg-01    beamlet_group      synthesis (9 lags)        --     --      --     --       --    9,820
bg-02    beamlet_group      detailed placement        -83.7  -8,977  -9.2   not run  --    11,086
dc-01    drift_compensator  detailed placement        0      0       -4.5   not run  --    --
bg-03    beamlet_group      detailed placement        -19.2  -488    -7.0   not run  --    8,856
dc-02    drift_compensator  detailed placement        0      0       -4.7   not run  --    4,208
bg-04    beamlet_group      GDS and sign-off          -19.9  -533    -84.8  0        4     9,553
dc-03    drift_compensator  GDS and sign-off          0      0       -33.5  0        0     4,979
bg-05    beamlet_group      GDS and sign-off          0      0       -29.6  0        0     9,482
dc-04    drift_compensator  GDS and sign-off          0      0       -10.5  0        0     4,592
bg-06    beamlet_group      GDS and sign-off (PASS)   0      0       +4.4   0        0     9,614
dc-05    drift_compensator  GDS and sign-off (part)   -171.3 --      -71.0  0        0     4,611
dc-06    drift_compensator  ECO and sign-off          0      0       +4.0   --       0     4,647
dc-07    drift_compensator  ECO and sign-off          0      0       +3.6   --       0     4,673
bg-07    beamlet_group      make signoff (OPEN)       -3.8   -3.8    +9.1   0        0     9,523
dc-08    drift_compensator  make signoff (OPEN)       0      0       +8.4   0        0     4,676
bg-08    beamlet_group      make signoff (OPEN)       -3.7   -3.7    +8.8   0        0     9,635
dc-09    drift_compensator  make signoff (FAIL)       -185.4 -429.0  +4.8   0        0     4,981
bg-09    beamlet_group      make signoff (PASS)       0      0       +8.8   0        0     9,523
dc-10    drift_compensator  make signoff (FAIL)       0      0       +7.5   0        0     4,659
bg-10    beamlet_group      make signoff (PASS)       0      0       +8.8   0        0     9,523
dc-11    drift_compensator  make signoff (PASS)       0      0       +8.7   0        0     4,655
ct-02    drift_compensator  ECO, trial (no sign-off)  0      0       +2.5   0        0     --
bg-11    beamlet_group      make signoff (PASS)       0      0       +8.8   0        0     9,523
dc-12    drift_compensator  make signoff (FAIL)       0      0       +3.0   0        0     4,757
bg-12    beamlet_group      make signoff (PASS)       0      0       +8.8   0        0     9,523
dc-13    drift_compensator  make signoff (PASS)       0      0       +9.7   0        0     4,790
bg-13    beamlet_group      GDS and sign-off (FAIL)   0      0       +8.3   0        0     10,359
dc-14    drift_compensator  GDS and sign-off (probe)  0      0       +4.1   0        0     4,732
bg-14    beamlet_group      patch, sign-off (PASS)    0      0       +9.0   0        0     10,359
dc-15    drift_compensator  GDS and sign-off (PASS)   0      0       +5.9   0        0     4,811
bg-15    beamlet_group      GDS and sign-off (PASS)   0      0       +9.0   0        0     10,359
dc-16    drift_compensator  GDS and sign-off (PASS)   0      0       +5.7   0        0     4,858
======== ================== ========================= ====== ======= ====== ======== ===== ==========

Hold up to bg-03 and dc-02 is the placement report's worst hold slack (the partition's with both corners loaded,
the top's at FF); from bg-04 and dc-03 on it is sign-off's at FF. DRC is the router's marker count; the kit's deck
found no judged marker in bg-04.

The partition at 9 lags (bg-01, bg-02) and 7 lags (bg-03, bg-04, bg-05) and the top on each (dc-01 to dc-04) are
recorded in the files of the same names; bg-05 and dc-04 are the run of ``make signoff`` from a clean checkout. bg-06 is the partition on the rebudgeted
ports, built stage by stage from bg-05's placement, and the first level to give SIGNOFF PASS. dc-05 is the top on
bg-06's views, signed off without its RTL checks and DRC deck for time (its record lists them). ft-04 is the flat
timing of bg-06 and dc-05. dc-06 is the ECO stage on dc-05's routed database; its setup was met under a 5 ns bound
on the scan inputs that the top's limits do not allow. dc-07 is a second ECO round on dc-06, with repeaters by length
and two setup cycles for the scan inputs in func mode, and ft-05 its flat timing. ct-01 records three trials of a
faster top clock trunk, judged at global route and not merged.
bg-07, dc-08 and ft-06 are one ``make signoff`` from a clean checkout of 6e9bd28, whose top ECO stage was started
again after the kernel stopped it for memory; all three are in ``bg-07-dc-08-make-signoff.rst``.
bg-08, dc-09 and ft-07 are one uninterrupted ``make signoff`` from a clean checkout of 8b48e1d, in
``bg-08-dc-09-make-signoff.rst``, with the diagnosis of the partition's setup path (the ECO's estimated wires) and of
the top's failures (the tree stage's root balancing), and the fixes written after it.
bg-09, dc-10 and ft-08 are one uninterrupted ``make signoff`` from a clean checkout of 46a186f, in
``bg-09-dc-10-make-signoff.rst``: the partition's first SIGNOFF PASS in a whole run, and the top failing one clock
pin's slew, with its cause (a register left on a trunk net of the tree) and the fix written after it.
bg-10, dc-11 and ft-09 are one uninterrupted ``make signoff`` from a clean checkout of 7e82da3, in
``bg-10-dc-11-make-signoff.rst``: SIGNOFF PASS at both levels, with the tree stage's trunk-register step in the flow.
ct-02 is the top from dc-11's synthesis netlist on bg-10's views with the tree stage's gated-branch step and the
flow's fanout limit, through its ECO, final reports and flat timing (tables in ``flat/ct-02``, clock group tables in
``clock_groups``), with the tree-stage runs t1 to t8 that shaped the step, in ``ct-02-gated-branches.rst``; it had
no sign-off run, and its hold column is the threshold-voltage ECO's extracted figure.
bg-11, dc-12 and ft-10 are one uninterrupted ``make signoff`` from a clean checkout of 33adaeb, the release run of
1.1, in ``bg-11-dc-12-make-signoff.rst``: the partition repeats bg-10 (SIGNOFF PASS), and the top fails sign-off's
data slew limit on one net at FF (eight pins up to 327.1 ps), which the ECO's routing of every net raised from
269.1 ps; the fix written after it; no release was cut. Its hold buffers are counted in the databases, as are
ct-02's there.
bg-12, dc-13 and ft-11 are one uninterrupted ``make signoff`` from a clean checkout of 2b807e3, the second release
run of 1.1, in ``bg-12-dc-13-make-signoff.rst``: SIGNOFF PASS at both levels with the top ECO's near-miss slew
repair, the ``--release`` runs on its databases and the hand-off from a clean tree.
bg-13, dc-14, bg-14, dc-15 and ft-12 lay out the RTL changes d6f791e and 8cc26a6 stage by stage in one build folder,
in ``bg-13-bg-14-dc-15-layout.rst``: bg-13 (the partition at d6f791e) failed sign-off on slew, which the ECO of 63ab9ff
mends; dc-14 is the top at d6f791e, whose top RTL 8cc26a6 replaces; bg-14 is bg-13's routed database through the ECO
of 63ab9ff and the wire patch of fffff53; dc-15 is the top at e1ce2de on bg-14's views; ft-12 is their flat timing
(tables in ``flat/ft-12``). None of them is a release run.
bg-15, dc-16 and ft-13 lay out the RTL of 02bfd19 in one build folder, in ``bg-15-dc-16-layout.rst``: bg-15 is the
partition built again from ee76538 (equal inputs), repeating bg-14, and dc-16 the top at 02bfd19 on its views, both
SIGNOFF PASS; ft-13 is their flat timing (tables in ``flat/ft-13``). None of them is a release run.
ft-01 is the flat timing of bg-04 and dc-03 and ft-02 that of bg-05 and dc-04, with their tables in ``flat/ft-01``
and ``flat/ft-02`` (written by ``scripts/flat_timing.tcl``). ft-03 times ft-02's databases again with every endpoint
of shift mode timed and measures the port budgets (``flat/ft-03``). vw-01 compares the partition's timing views with
flat timing. ``signoff.csv`` holds the figures that the sign-off command recorded
(``--record``). ``pictures/`` holds the placed layouts of bg-03 and dc-02, the routed layouts of bg-10 and dc-11,
``ct-02_drift_compensator_routed_cells.png``, ``bg-11_beamlet_group_routed_cells.png`` (bg-12's is byte for
byte the same), ``dc-12_drift_compensator_routed_cells.png``, ``dc-13_drift_compensator_routed_cells.png``,
``bg-14_beamlet_group_routed_cells.png`` (bg-15's is byte for byte the same), ``dc-15_drift_compensator_routed_cells.png``
and ``dc-16_drift_compensator_routed_cells.png``:
the ``*_routed.png`` pictures are the flow's own final routing images, the ``*_cells.png`` ones come from
``scripts/layout_picture.py``.

Checks of the project's own that were seen to fail once on a bad input: the flat timing script (a partition netlist
with one cell renamed, ``make flat-timing-selftest``; also a missing SPEF, an unknown SDC port, a deleted SPEF net),
the flat timing script's shift mode (a shift SDC that holds the clock gates' test enable at 1: 65,551 unconstrained
endpoints), the scan shift simulation (six broken partition netlists and three top ones, among them a chain that
crosses clocks, ``make scan-flush-selftest``), the func-mode scan input proof (both levels with the test controls
left free, ``make scan-func-proof-selftest``), the hand-off (a missing view and a view older than its database,
``make handoff-selftest``), the four-state simulation
without a reset (``make fourstate-selftest``), the placed-database check (a misspelt port, missing output delays,
overlapping macros, an unconnected buffer, a macro without grid vias), the partition floorplan check (a macro turned
to R0), the top floorplan check (partitions moved and mis-mirrored), the views script (supply pins asked on M5), and the
partition's memory placement (a stack gap of 0.5 um, not a whole number of M4 tracks: FLW-0912), the wire patch stage
(``flow/common/eco_wires.tcl`` given bg-14's unpatched routing of ``net7061`` as its patch: FLW-0919 on the M3
corner spacing to ``_034168_``) and its patch generator (``eco_wires.py`` on a DEF with one of the lines that it
changes altered).

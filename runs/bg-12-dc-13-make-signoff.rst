bg-12, dc-13, ft-11: make signoff for release 1.1, second run
=============================================================

One ``make signoff`` from a fresh clone of commit 2b807e3, with an empty ``HOME`` and its own build folder, at
``BEAMLET_GROUP_THREADS=12 DRIFT_COMPENSATOR_THREADS=12 SIGNOFF_CORES=12``, started at 17:45 and not interrupted:
the partition to GDS and its views (bg-12), the top on those views to GDS with its ECO stages (dc-13), then
``signoff-checks`` (the sign-off command on both levels, the final reports, the scan shift simulations, the top's
func-mode scan proof, flat timing, ft-11, and the hand-off). The clone stayed at 2b807e3 for the whole run. Beside
the partition's flow from synthesis into the first ten minutes of its detailed route (17:46 to 18:14), three
scratch jobs ran at lower priority on three other cores, on the build folder of bg-11 and dc-12 (below: a
``--release`` run of the partition, the ECO dry run, and a one-thread STA session that read
``sta::max_slew_check_slack_limit`` on dc-12's final database, -2.2%); during the top's sign-off run, one-thread
database counts of its hold buffers ran beside it. Nothing ran beside the top's detailed route or its ECO's route,
nor beside the partition's ECO route.

Against bg-11 and dc-12 (commit 33adaeb) the run's inputs differ in one commit, cab648e: the top ECO counts a slew
within ``ECO_SLEW_MARGIN`` of its limit as a miss (``flow/common/eco.tcl``, ``FLW-0992``), and the top's margin is
25% (was 15%). 2b807e3 changes records, documents and ``signoff/pending`` only.

Before the run
--------------

- The ECO change was dry-run on a scratch copy of dc-12's routed database before its ECO (``6_1_fill_routed.odb``
  with the pre-ECO extraction), with ``eco.tcl`` of 2b807e3 cut before its placement and routing, at 3 threads:
  ``FLW-0992`` read a least slew slack of 3.3% of the limit, repair_design found 23 slew violations and 259 long
  wires and inserted 281 buffers in 274 nets, and the hold repair inserted 1,418 buffers. The run's ECO logged the
  same lines (below).
- ``signoff run signoff/beamlet_group.toml --release`` on bg-11's databases (its build folder), from a clean
  checkout of 2b807e3, 3 cores: ``SIGNOFF PASS beamlet_group: 29 passed`` (``goals`` 3 of 3, ``record`` 17 of 17).
  It shows that ``--release`` does not read the two cell-count rows of ``signoff/pending`` as open items. It is no
  part of a release: those databases came from the run whose top failed.

bg-12: the partition
--------------------

No input of the partition changed since bg-11, and its flow repeated bg-11 step for step. The ECO read
``setup -23.4 ps, hold 1.3 ps, 20 slew and capacitance violations``, logged ``FLW-0992`` (least slew slack -3.7% of
the limit, against its margin of 5%; the repair ran on the violations as before) and inserted the same 302 hold
buffers; the threshold-voltage ECO swapped the same three divider flops to SLVT (setup 11.5 ps, hold 8.8 ps on the
extraction). Its four views are byte for byte those of bg-11 and bg-10 (``cmp``). Synthesis to GDS and views took
1 h 43 min (17:45 to 19:28; bg-11 2 h 35 min, with the scratch jobs above beside it here); the detailed route took
35.3 min at 25.0 GB peak and the ECO's route 31.4 min at 26.7 GB.

dc-13: the top
--------------

The top's synthesis netlist, its placed database and its tree-stage database are byte for byte dc-12's (``cmp``).
Global route logged the same repairs as dc-12 (its database differs from dc-12's in bytes, not in any logged
figure), and the detailed route gave the same wire length, 446,485 um, with 0 violations, in 48.6 min at 33.1 GB
peak (19:45 to 20:33). ECO stage::

    [INFO FLW-0984] ECO: setup 30.6 ps, hold -34.2 ps, 0 slew and capacitance violations.
    [INFO FLW-0992] ECO: least slew slack 3.3% of its limit; pins within 25% are repaired.
    [INFO RSZ-0034] Found 23 slew violations.
    [INFO RSZ-0037] Found 259 long wires.
    [INFO RSZ-0038] Inserted 281 buffers in 274 nets.
    [INFO RSZ-0046] Found 988 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1418 hold buffers.
    [INFO FLW-0980] ECO: after repair, setup 32.8 ps, hold 15.0 ps (the repair's own parasitics).
    [INFO FLW-0982] ECO: 43471 cells, 32559 held in place.
    [INFO FLW-0981] ECO: 35703 nets to route again.

Placement's repair, the tree stage (the same 27 lines of the gated-branch step, 5 branches lifted, 11 delay
buffers) and global route's repair logged the same lines as dc-12. The ECO read the same input as dc-12's; the new
near-miss rule found the least slew slack at 3.3% of the limit and ran the slew repair, which took the 23 slews
within 25% of their limit and 259 nets over ``ECO_MAX_WIRE_LENGTH``. The ECO's route took 46.3 min at 35.0 GB peak,
0 markers. The threshold-voltage stage read the extraction of the new routes::

    [INFO FLW-0904] VT ECO: setup 30.8 ps, hold 9.7 ps on the extracted ECO result.
    [INFO FLW-0907] VT ECO: 0 cells to SLVT; setup 30.8 ps, hold 9.7 ps (extracted wires, unchanged).

Hold buffers, counted in the databases (cells named ``hold*`` that one stage adds), with the log's ``RSZ-0032``
line:

================================= ==================== ==================== ====================
Stage                             dc-11                dc-12                dc-13
================================= ==================== ==================== ====================
Tree stage                        5,442 (log 5,442)    5,053 (log 2,840)    5,053 (log 2,840)
Global route                      128 (log 65)         937 (log 937)        937 (log 937)
ECO                               80 (log 80)          1,267 (log 6)        1,418 (log 1,418)
================================= ==================== ==================== ====================

The ECO's slew repair added 281 more buffers (dc-12: none). Synthesis to GDS took 2 h 5 min (19:28 to 21:33;
dc-12: 2 h 37 min).

Sign-off
--------

``make signoff-beamlet_group`` in ``signoff-checks`` (12 cores), from 21:33::

    PASS  electrical   19 of 19 items passed, 100 s
    PASS  slack        54 of 54 items passed, 104 s
    PASS  clocks       15 of 15 items passed, 217 s
    PASS  drc          3 of 3 items passed, 430 s
    SIGNOFF PASS beamlet_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its recorded figures equal bg-11's (setup +11.1 ps, hold +8.8 ps, 57.193 mW, wire length 310,272 um).

``make signoff-drift_compensator`` (12 cores), from 21:42::

    PASS  electrical   19 of 19 items passed, 61 s
    PASS  slack        54 of 54 items passed, 62 s
    PASS  clocks       24 of 24 items passed, 307 s
    PASS  drc          3 of 3 items passed, 1558 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS drift_compensator: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +29.2 ps at SS (``mosaic_ready`` to ``u_mosaic_assembler/mosaic_data[12]``); hold +9.7 / +16.2 / +28.6 ps
(FF / TT / SS; ``u_register_bank/beamlet_column[12]`` to ``u_register_bank/beamlet[23].column[12]``, SI, at FF);
no data slew or capacitance pin over its limit, the worst slew 267.3 ps at SS on ``u_row_buffer/_3144_/A1``;
port-register skew 36.1 ps at SS (``u_pipeline3/cfg_wdata_2[25]``); clock slew 48.3 ps at TT
(``u_register_bank/access_wdata[2]``); register spread 64.7 ps at SS; the DRC deck and LVS; 0 router markers; IR
drop 1.60%; 283.77 mW; 34,258 cells placed (21,977 without buffers and ties by sign-off's count); ``levels`` on
the partition's report of this run.

The project's checks
--------------------

- Final reports: ``FLOORPLAN CHECK PASS`` (partition: 51,964 cells without buffers, SLVT 5.8%) and ``TOP FLOORPLAN
  CHECK PASS`` (34,258 cells, 22,482 without buffers, SLVT 15.8%).
- Clock groups (``clock_groups/dc-13_tree.tsv`` and ``dc-13_final.tsv``, written by the final reports): on the
  final extraction at SS the registers spread over 64.7 ps, the gated group means lie -25.2 to +24.7 ps from the
  mean of 585.0 ps, and the 16 packer lanes -14.6 to +4.4 ps; at FF 45.0 ps and -9.5 to +9.9 ps.
- Scan shift simulation: ``SCAN FLUSH PASS`` at both levels. Func-mode scan proof: PASS at both levels (partition
  13,020 state cells matched, 22,625 equivalence points; top 6,493 and 11,792).
- Flat timing, ft-11 (tables in ``flat/ft-11/``, written by the scripts): every endpoint timed in every mode (0
  unconstrained in each); setup +17.3 ps at SS (the divider path of ``u_group2``, as in ft-09 and ft-10); hold at
  FF +7.3 ps in func and capture mode (``det3_data[5]`` to ``u_pipeline3/data_1[5]``) and +8.8 ps in shift mode;
  hold at SS +18.2 ps (func), +12.2 ps (shift) and +6.1 ps (capture, ``rst_n`` to the core reset synchronizer).
  One of 112 budget entries lies outside: the ``pix_*`` input maximum of ``u_group1`` at SS by 9.3 ps
  (``pix_ready``; ft-10 10.3 ps). The least margin inside is +6.3 ps (the ``cfg_*`` output minimum of ``u_group0``
  at FF); the ``pix_*`` output minimum of ``u_group0`` is +13.7 ps.
- Hand-off: ``HANDOFF PASS: 29 files`` in the run, with the tree dirty from the sign-off runs' ``--record``.

``make signoff`` ended at 22:21, 4 h 36 min after it began, with ``signoff: 0 steps failed``.

The partition's picture is byte for byte bg-11's (``pictures/bg-11_beamlet_group_routed_cells.png``); the top's is
``pictures/dc-13_drift_compensator_routed_cells.png``.

Flat hold against sign-off on ``scan_in[7]``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

ft-10 read -1.1 ps of hold at FF on ``scan_in[7]`` to ``u_pipeline3/cfg_wdata_1[25]`` (SI), where sign-off read
+3.0 ps. Read from the two reports of that path (flat timing's ``fast_func.log`` and sign-off's
``timing/func/FF/hold.rpt`` and ``effective.sdc`` on dc-12): the input's minimum budget counts from a reference
register, and the two runs choose different ones. Sign-off's SDC takes ``u_register_bank/beamlet[13].width[1]``,
whose clock arrives at 330.6 ps; flat timing sources the same SDC in a session with all five netlists and
chooses ``u_pipeline1/data_2[20]``, at 326.5 ps. Arrival is 416.5 and 412.4 ps, the required time 413.5 ps in
both: the 4.1 ps between them is the reference arrival alone. Which registers the flat session's mean counts was
not read. In ft-11 the design's worst hold at FF is +7.3 ps, on ``det3_data[5]``; ``scan_in[7]`` was not read
there.

Before and after
----------------

====================================== ===================== ===================== =====================
Figure                                 ft-09 / dc-11         ft-10 / dc-12         ft-11 / dc-13
====================================== ===================== ===================== =====================
Register spread SS / FF, final         81.2 / 62.8 ps        68.9 / 47.7 ps        64.7 / 45.0 ps
Gated group means SS, final            -37.2 to +38.2 ps     -27.4 to +23.0 ps     -25.2 to +24.7 ps
Packer lanes SS, final                 -8.1 to +38.2 ps      -16.4 to +1.4 ps      -14.6 to +4.4 ps
``u_group0`` ``pix_*`` output minimum  -6.4 ps               +15.4 ps              +13.7 ps
Budget entries outside (of 112)        1                     4                     1
Least budget margin                    -6.4 ps               -10.3 ps              -9.3 ps
ECO input slew and capacitance count   24 (23 on one net)    0                     0
ECO's slew repair                      274 buffers           not run               281 buffers
Flat setup SS / hold FF                +17.3 / +8.7 ps       +17.3 / -1.1 ps       +17.3 / +7.3 ps
Sign-off setup / hold FF               +28.9 / +8.7 ps       +23.5 / +3.0 ps       +29.2 / +9.7 ps
Port-register skew SS / clock slew TT  37.0 / 26.1 ps        38.1 / 45.3 ps        36.1 / 48.3 ps
Data slew misses (sign-off)            none                  8 pins at FF, 327.1   none (worst 267.3 ps)
Top cells (without buffers)            32,416 (22,468)       33,826 (22,482)       34,258 (22,482)
Verdict                                SIGNOFF PASS          SIGNOFF FAIL          SIGNOFF PASS
====================================== ===================== ===================== =====================

bg-12's figures equal bg-11's and bg-10's in every row that sign-off reports. The ECO's slew repair in dc-11 mended
24 violations; in dc-13 it ran on 23 near misses and 259 long wires, with no violation at its input.

Release runs
------------

After ``make signoff`` ended, ``runs/signoff.csv`` as the run's ``--record`` had written it was committed (9951afd;
the partition's figures unchanged, the top's new), and from a fresh clone of 9951afd on this run's build folder
(``build`` a link to it, the tree clean, empty ``HOME``), 12 cores:

- ``signoff run signoff/beamlet_group.toml --release --out build/signoff/release_bg``, 22:21 to 22:30:
  ``SIGNOFF PASS beamlet_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
  (``record`` 17 of 17, ``goals`` 3 of 3).
- ``signoff run signoff/drift_compensator.toml --release --out build/signoff/release_dc``, 22:30 to 22:57:
  ``SIGNOFF PASS drift_compensator: 30 passed; not applicable: frozen, antenna, rebuilt, faults``, with ``levels``
  reading ``build/signoff/release_bg/report.json says PASS`` and ``record`` 17 of 17, ``goals`` 2 of 2.

Neither run printed a line on the two cell-count rows of ``signoff/pending`` (``partition_cells``, ``top_cells``):
its ``goals`` check lists only the limits' goals (``bench_update_cycles``, ``bench_line_cycles`` and
``die_area_um2`` in the partition; ``bench_row_cycles`` and ``die_area_um2`` at the top), and they pass.

- ``make handoff`` from the same clone, 22:57: ``commit 9951afd7b307725766ddb26e5682b62670647964 (clean tree)``,
  ``HANDOFF PASS: 29 files in build/handoff, manifest.json and SHA256SUMS``; ``commits_after_synthesis`` is empty
  at both levels, ``changed_paths`` empty; ``manifest.json`` sha256
  ``db6a7c87f611d38e7d4b5e0f86f1bac5ceaed19ffe065f793b41079f7840eff8``.

What this run gives
-------------------

Release 1.1: both levels signed off in one uninterrupted ``make signoff`` from a clean checkout of 2b807e3, and
under ``--release`` on its databases, with the hand-off written from a clean tree. Of the two items that came
before the run:

- The gated branches are balanced in every routed run since ct-02: packer lanes -14.6 to +4.4 ps from the mean at
  SS (dc-11 -8.1 to +38.2 ps), gated group means -25.2 to +24.7 ps (dc-11 -37.2 to +38.2 ps), and the ``pix_*``
  output minimum of ``u_group0`` +13.7 ps inside its budget (ft-09 -6.4 ps). Not every entry lies inside: the
  ``pix_*`` input maximum of ``u_group1`` at SS is 9.3 ps outside. It lay 45.5 ps inside in ft-09 and has lain
  outside in every run with the gated-branch step (ct-02 4.7 ps, ft-10 10.3 ps, ft-11 9.3 ps). Nothing in the
  top's flow holds the outside part of that path to the partition's budget, since the top is timed against the
  partition's views, so the top's repair does not see it; which top registers and cells make up its outside part
  was not read. It is listed in the README's status with this figure and cause.
- The row-buffer net reaches no ECO: 0 slew and capacitance violations at the ECO's input in ct-02, dc-12 and
  dc-13 (dc-11 24, 23 on that net), and sign-off's worst top slew 267.3 ps at SS.

Next
----

- A limit in the top's flow for the outside part of the partition port paths (the ``pix_ready`` input of
  ``u_group1``), so that the budget table holds in all four contexts.

bg-10, dc-11, ft-09: make signoff from a clean checkout
=======================================================

One ``make signoff`` from a fresh clone of commit 7e82da3, with an empty ``HOME`` and its own build folder, at
``BEAMLET_GROUP_THREADS=12 DRIFT_COMPENSATOR_THREADS=12 SIGNOFF_CORES=12``, started at 23:14 and not interrupted:
the partition to GDS and its views (bg-10), the top on those views to GDS with its ECO stages (dc-11), then
``signoff-checks`` (the sign-off command on both levels, the final reports, the scan shift simulations, the top's
func-mode scan proof, flat timing, ft-09, and the hand-off). Beside the partition's flow, up to its detailed route,
a CI dry run at ``CI_CORES=3`` ran from its own clone (15 of 15 steps passed in 37 min); nothing else large ran
beside the detailed routers.

Against bg-09 and dc-10 (commit 46a186f) the run's inputs differ in one place, written after dc-10 for the cause
recorded in bg-09-dc-10: the tree stage moves every register whose clock pin is on a net that also drives clock
buffers to the nearest leaf net below that net (``flow/common/cts_trunk_sinks.tcl``, 80c0813 and 6aab8c9). The
other commits between them change records, documents and ``signoff/pending``.

bg-10: the partition
--------------------

The partition's flow repeats bg-09 step for step: the tree stage's new step found no register on a trunk net, the
ECO read ``setup -23.4 ps, hold 1.3 ps, 20 slew and capacitance violations`` and inserted the same 302 hold buffers,
and the threshold-voltage ECO swapped the same three divider flops to SLVT::

    [INFO FLW-0904] VT ECO: setup -3.7 ps, hold 8.8 ps on the extracted ECO result.
    [INFO FLW-0906] VT ECO: round 1, 3 cells to SLVT, setup 11.5 ps.
    [INFO FLW-0907] VT ECO: 3 cells to SLVT; setup 11.5 ps, hold 8.8 ps (extracted wires, unchanged).

The final report read ``worst slack max 12.77`` as in bg-09. Synthesis to GDS and views took 2 h 13 min (bg-09:
1 h 54 min); the detailed route took 46.3 min at 25.3 GB peak (bg-09: 37.8 min), with the CI dry run beside it.

dc-11: the top
--------------

The tree stage's root balancing took the same steps as in dc-10 and stopped at the same place (top registers
615.6 ps, partition registers 620.8 ps at SS). The new step then moved the one register that dc-10 had left on a
trunk net, to the same leaf as on the scratch copy of dc-10's database::

    [INFO FLW-0927] Register u_mosaic_assembler/record\[3\].in_data\[17\]$_DFF_P_ moved from trunk net clknet_5_31_0_clk_regs to leaf net clknet_leaf_103_clk_regs, 4.3 um from its driver.
    [INFO FLW-0928] 1 registers moved off trunk nets of the clock tree.

The tree stage inserted 5,442 hold buffers (dc-10: 5,483), global-route repair 65 (dc-10: 130) and buffered 23
nets for slew (65 buffers); global route read +9.7 ps of setup on the flow's estimate (dc-10: +9.7 ps). The tree
stage took 5.9 min and global route 3.5 min.

Synthesis to the routed database took 1 h 7 min (detailed route 50.0 min at 33.5 GB peak, 0 markers).

ECO stage::

    [INFO FLW-0986] ECO: mean clock arrival at the registers, slow corner: 569.0 ps
    [INFO FLW-0990] ECO: 0 of 439 port registers moved to another leaf net.
    [INFO FLW-0984] ECO: setup 29.8 ps, hold -14.1 ps, 24 slew and capacitance violations.
    [INFO RSZ-0034] Found 15 slew violations.
    [INFO RSZ-0038] Inserted 274 buffers in 272 nets.
    [INFO RSZ-0032] Inserted 80 hold buffers.
    [INFO FLW-0980] ECO: after repair, setup 29.8 ps, hold 10.1 ps (the repair's own parasitics).
    [INFO FLW-0981] ECO: 33876 nets to route again.

The slew misses that the ECO read on the extracted routing are again the row-buffer net of dc-09 and dc-10 (22 of
the 24 pins in ``u_row_buffer``, up to 345.5 ps, where the flow had held the net under its limit with a 15%
margin on global-route wires). Its detailed route took 54.5 min at 34.5 GB peak, 0 markers. The
threshold-voltage stage found nothing under its margin (``VT ECO: setup 30.4 ps, hold 8.7 ps on the extracted ECO
result``, 0 cells). Synthesis to GDS took 2 h 18 min (03:45).

``make signoff-drift_compensator`` in ``signoff-checks`` (12 cores), from 03:56::

    PASS  slack        54 of 54 items passed, 106 s
    PASS  electrical   19 of 19 items passed, 101 s
    PASS  clocks       24 of 24 items passed, 452 s
    PASS  drc          3 of 3 items passed, 2098 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS drift_compensator: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

This is the top's first SIGNOFF PASS. Setup +28.9 ps at SS (``mosaic_ready`` to
``u_mosaic_assembler/mosaic_data[41]``), hold +8.7 / +15.8 / +13.5 ps (FF / TT / SS, the least of the three
modes), clock slew 26.1 ps at TT (``u_pipeline0/rst_n_2``; 0 of 6,359 pins over), port-register skew 37.0 ps at SS
(``u_pipeline3/cfg_wdata_2[31]``), no data slew miss (worst 281.1 ps at SS on ``u_row_buffer/_4690_/A2``: the
ECO's slew repair mended the row-buffer net again), DRC deck and LVS, 0 router markers, IR drop 1.60%, 283.7 mW,
32,416 cells (22,468 without buffers and ties), SLVT 16.5%.

At 02:52, while the top's ECO ran and after its tree stage had logged ``FLW-0927`` for the register, the clone was
moved to commit eff8967, which removes the top's three clock slew rows from ``signoff/pending`` (one file, which no
flow step reads; it also brought 5137bf9, which changes the README and the record of bg-09-dc-10). A sign-off run
of ``clocks`` alone on dc-11's final database, from a scratch checkout on this build folder with its own ``--out``
and 3 cores, from 03:52 while the partition's sign-off ran, read ``PASS clocks 24 of 24 items passed, 676 s`` with
the same 26.1 ps (not recorded).

============================= =========================== ======================================
Figure                        dc-10                       dc-11
============================= =========================== ======================================
Registers on trunk nets       1 (from the tree stage on)  0 (1 moved by the tree stage)
Mean clock arrival SS (ECO)   569.7 ps                    569.0 ps
Setup SS, func                +16.8 ps                    +28.9 ps
Hold FF / TT / SS             +7.5 / +11.2 / +13.9 ps     +8.7 / +15.8 / +13.5 ps
Port-register skew SS, func   34.2 ps                     37.0 ps
Clock slew TT                 184.4 ps (one register)     26.1 ps
Slew misses                   none                        none
Router markers                0                           0
Cells (without buffers, ties) 32,477 (22,468)             32,416 (22,468)
Hold buffers: tree, GRT, ECO  5,483, 130, 98              5,442, 65, 80
SLVT share                    16.5%                       16.5%
IR drop                       1.60%                       1.60%
Power at TT, workload         283.7 mW                    283.7 mW
Verdict                       SIGNOFF FAIL (clocks)       SIGNOFF PASS
============================= =========================== ======================================

bg-10: sign-off
---------------

``make signoff-beamlet_group`` in ``signoff-checks`` (12 cores)::

    PASS  slack        54 of 54 items passed, 136 s
    PASS  electrical   19 of 19 items passed, 128 s
    PASS  clocks       15 of 15 items passed, 305 s
    PASS  drc          3 of 3 items passed, 579 s
    SIGNOFF PASS beamlet_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure repeats bg-09: setup +11.1 ps at SS, hold +8.8 / +15.1 / +24.5 ps (FF / TT / SS), clock slew 43.7 ps
at TT, port-register skew 21.7 ps at SS, DRC deck and LVS, 0 router markers, IR drop 0.48%, 57.2 mW, 50,870 cells
by sign-off's count (60,250 in all and 51,964 without buffers by the size report), SLVT 5.8%.

ft-09 and the project's checks
------------------------------

``make flat-timing`` in ``signoff-checks`` on the final netlists and parasitics of bg-10 and dc-11, every endpoint
timed in every mode (0 unconstrained in each). Tables: ``flat/ft-09/`` (written by the scripts, whose headers name
the netlists and the extraction dates).

- Setup at SS, func: +17.3 ps, on the divider path in ``u_group2`` (``divisor[2]`` to ``bits[0]``), as in ft-08.
- Hold at FF: +8.7 ps in every mode (``u_mosaic_assembler/out_slot[2].entry[23]`` to ``mosaic_data[2]``, the
  scan input); at SS +15.5 ps (capture mode, ``rst_n`` to the core reset synchronizer) and +23.6 ps in func mode.
- Budget check: one group and copy entry is outside its partition budget, the ``pix_*`` output minimum of
  ``u_group0`` at SS, by 6.4 ps (``u_group0/pix_data[22]``, as in ft-08 by 7.0 ps, whose capturing register sits
  behind the packer lane's clock gate: see bg-09-dc-10); the next smallest margin is 5.7 ps (``scan_enable`` input
  maximum of ``u_group2`` in shift mode). Flat timing meets hold on those paths; the entry is listed.

The project's other checks in ``signoff-checks``:

- Final reports: ``FLOORPLAN CHECK PASS`` (partition: 51,964 cells without buffers, SLVT 5.8%) and ``TOP FLOORPLAN
  CHECK PASS`` (32,416 cells, 22,468 without buffers and ties, SLVT 16.5%); the pictures are in ``pictures/``.
- Scan shift simulation: ``SCAN FLUSH PASS`` at both levels, every chain.
- Func-mode scan proof: PASS at both levels (partition 13,020 state cells matched, 22,625 equivalence points; top
  6,493 and 11,792).
- Hand-off: ``HANDOFF PASS: 29 files``, commit eff8967, tree dirty (``runs/signoff.csv``, which the sign-off runs'
  ``--record`` rewrote), no commit after either level's synthesis, ``manifest.json`` of sha256
  ``49131d391994f36c25112b112d5fc936c038f41b6487df5a1329891fde15ea6b``. It is no release, since the tree was not
  clean; no ``--release`` sign-off run was made on these databases.

``make signoff`` ended with ``signoff: 0 steps failed`` at 04:47, 5 h 33 min after it began.

Next
----

- A release from this run needs ``signoff run --release`` on its databases at both levels and a hand-off from a
  clean tree; neither was run. ``--release`` admits nothing open, and the two cell-count goals are open in
  ``signoff/pending``.
- The ``pix_*`` output minimum of ``u_group0`` stays 6.4 ps outside its budget (the packer's gated branches are
  not balanced against the partitions' registers).
- The row-buffer net's extracted slew exceeds the flow's estimate (345.5 ps before the ECO here); the ECO mended it
  again, but a fanout or length limit in the flow would keep it from the ECO.
- The ECO does not check clock slew at registers; the trunk-register step of the tree stage is the only guard.

bg-09, dc-10, ft-08: make signoff from a clean checkout
=======================================================

One ``make signoff`` from a fresh clone of commit 46a186f, with an empty ``HOME`` and its own build folder, at
``BEAMLET_GROUP_THREADS=12 DRIFT_COMPENSATOR_THREADS=12 SIGNOFF_CORES=12``, started at 17:34 and not interrupted:
the partition to GDS and its views (bg-09), the top on those views to GDS with its ECO stages (dc-10), then
``signoff-checks`` (the sign-off command on both levels, the final reports, the scan shift simulations, the top's
func-mode scan proof, flat timing, ft-08, and the hand-off). Nothing else large ran beside the detailed routers.

Against bg-08 and dc-09 (commit 8b48e1d) the run's inputs differ in these places, each written after dc-09 for a
cause recorded in bg-08-dc-09:

- The threshold-voltage ECO (``flow/common/eco_vt.tcl``) runs after the ECO's final report at both levels.
- The top's tree stage stops its root balancing once a step has carried the later side past the other (8fe4547).
- The top's func SDC starts the resets' 1.0 ns bound at the clock's source edge, not at the reference register's
  arrival, so that it holds the delay from the pin to the synchronizer alone (1f20848). On dc-09's own database a
  sign-off run of ``slack`` with this SDC read the ``rst_n`` path at +642.7 ps, where dc-09 read -185.4 ps, and
  setup +10.8 ps at worst elsewhere (scratch checkout, its own ``--out``, not recorded).
- The top repairs slew to 15% under the limit in the flow (``SLEW_MARGIN``) and in the ECO (``ECO_SLEW_MARGIN``),
  since a row-buffer net that the flow held to 320 ps read 356 ps extracted in dc-09 (46a186f). The partition's ECO
  keeps its 5%.

At 19:29, after the partition's views were written and while the top's synthesis ran (it had begun at 19:28), the
clone was moved to commit 77d7b45, which removes the partition's setup row from ``signoff/pending`` and changes
nothing else (one file, which no flow step reads).

bg-09: the partition
--------------------

The flow up to the ECO repeats bg-08 exactly (the routed database has the same checksum, 5_2_route
``e2760277e833``; detailed route 37.8 min at 24.2 GB peak, 0 markers), and so does the ECO (37 minutes; the same
first reading ``setup -23.4 ps, hold 1.3 ps, 20 slew and capacitance violations``, the same 138 cells resized, 9 pin
swaps, 302 hold buffers, and ``after repair, setup 12.1 ps, hold 10.0 ps`` on the repair's own parasitics). The new
stage read the ECO's result on the extraction of the flow's final report, found the same -3.7 ps on the divider path
as bg-08, and swapped three flops (5 minutes)::

    [INFO FLW-0904] VT ECO: setup -3.7 ps, hold 8.8 ps on the extracted ECO result.
    [INFO FLW-0906] VT ECO: round 1, 3 cells to SLVT, setup 11.5 ps.
    [INFO FLW-0907] VT ECO: 3 cells to SLVT; setup 11.5 ps, hold 8.8 ps (extracted wires, unchanged).
    [INFO FLW-0908] VT ECO: u_estimator.g_small\[4\].u_divider.divisor\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_SL
    [INFO FLW-0908] VT ECO: u_estimator.g_small\[4\].u_divider.bits\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_SL
    [INFO FLW-0908] VT ECO: u_estimator.g_small\[4\].u_divider.remainder\[17\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_SL

and the final report, extracting again, read::

    finish report_worst_slack
    worst slack max 12.77

as the scratch trial on bg-08's database had (+12.8 ps). Synthesis to GDS and views took 1 h 54 min.

dc-10: the top
--------------

The tree stage's root balancing stepped the top's registers up by one delay buffer at a time and stopped inside its
8 ps window after eight steps, without crossing::

    [INFO FLW-0964] Top registers 432.3 ps, partition registers 657.2 ps (pins 357.9 + insertion 299.3)
    [INFO FLW-0964] Top registers 446.4 ps, partition registers 620.8 ps (pins 321.5 + insertion 299.3)
    ...
    [INFO FLW-0964] Top registers 615.6 ps, partition registers 620.8 ps (pins 321.5 + insertion 299.3)
    [INFO FLW-0968] Register clock 623.7 ps, core clock 615.6 ps

and inserted 5,483 hold buffers (dc-09: 6,121 at 822 ps; dc-08: 5,616). The 15% slew margin had placement repair
buffer 23 nets (65 buffers) and global-route repair 18 nets (52 buffers), against 15 and 14 in dc-09. Global route
read +9.7 ps of setup on the flow's estimate (dc-09: +1.0 ps) and no slew miss. Synthesis to the routed database
took 1 h 3 min (the tree stage 5.6 min, global route 3.2 min, detailed route 47.5 min at 31.2 GB peak, 0 markers).

ECO stage::

    [INFO FLW-0986] ECO: mean clock arrival at the registers, slow corner: 569.7 ps
    [INFO FLW-0989] ECO: port register u_pipeline3/cfg_wdata_1\[18\]$_DFF_P_ moved from clknet_leaf_98_clk_regs (51.8 ps off the mean) to clknet_leaf_91_clk_regs (14.9 ps).
    [INFO FLW-0989] ECO: port register u_pipeline3/cfg_wdata_2\[31\]$_DFF_P_ moved from clknet_leaf_100_clk_regs (63.5 ps off the mean) to clknet_leaf_91_clk_regs (14.9 ps).
    [INFO FLW-0984] ECO: setup 33.4 ps, hold -29.6 ps, 27 slew and capacitance violations.
    [INFO RSZ-0034] Found 12 slew violations.
    [INFO RSZ-0038] Inserted 274 buffers in 271 nets.
    [INFO RSZ-0032] Inserted 98 hold buffers.
    [INFO FLW-0980] ECO: after repair, setup 33.4 ps, hold 10.1 ps (the repair's own parasitics).
    [INFO FLW-0981] ECO: 33937 nets to route again.

The slew misses that the ECO read on the extracted routing are the same row-buffer net as in dc-09
(``u_row_buffer/net13911``, 23 of the 27 pins, up to 338.8 ps): the flow's 15% margin did not reach it, because
the flow held it under its limit on global-route wires. Read on dc-09's final database with its extracted
parasitics (a scratch session, nothing written into a run's folder), the net is one BUFx16f driving 68 loads over
a column 55 um long (y 233 to 287 um) with 19.7 fF of wire: the driver's own output slew is 10 ps, and the slew
reaches 320 ps only at the far loads, from the wire's resistance. A margin on the limit does not split such a net;
a fanout limit or a shorter length bound on it in the flow would.

The ECO stage took 55 minutes (detailed route 52.7 min at 33.8 GB peak, 0 markers). Its slew repair, with the 15%
margin, found 12 slew violations where dc-09's found 3, and this time the extracted result has none (below). The
threshold-voltage stage then found nothing under its margin (``VT ECO: setup 16.7 ps, hold 7.5 ps on the extracted
ECO result``, 0 cells), so the final report was not run again. Synthesis to GDS took 2 h 10 min.

``make signoff-drift_compensator`` in ``signoff-checks`` (12 cores)::

    FAIL  clocks       21 of 24 items passed, 403 s
            fail slew/func/TT: 184.35 ps (at most 60), u_mosaic_assembler/record[3].in_data[17]$_DFF_P_/CLK; 1 of 6359 pins over
            fail slew/shift/TT: 184.35 ps (at most 60), u_mosaic_assembler/record[3].in_data[17]$_DFF_P_/CLK; 1 of 6359 pins over
            fail slew/capture/TT: 184.35 ps (at most 60), u_mosaic_assembler/record[3].in_data[17]$_DFF_P_/CLK; 1 of 6359 pins over
    SIGNOFF FAIL drift_compensator (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna,
    rebuilt, faults, record

Every other check of the top passes, ``slack``, ``electrical`` and ``levels`` among them: setup +16.8 ps at SS
(the ``rst_n`` bound now far from binding), hold +7.5 / +11.2 / +13.9 ps (FF / TT / SS), no data slew miss, port-register
skew 34.2 ps at SS, DRC deck and LVS, 0 router markers, IR drop 1.60%, 283.7 mW, 32,477 cells (22,468 without
buffers and ties), SLVT 16.5%.

Cause of the clock slew miss: the register's clock pin is on ``clknet_5_31_0_clk_regs``, a level-5 net of the
register tree that drives eight leaf buffers (``clkbuf_leaf_96`` to ``104``), and not on a leaf net. It was put
there by the tree builder: a scratch reading of the run's databases finds it on that net from the tree stage's
database (``4_cts.odb``) through global route, routing and the ECO. In dc-09 the same register was on
``clknet_leaf_104_clk_regs``. No script of the flow checks that registers sit on leaf nets.

The fix, written after this run and not in it (commit 80c0813, ``flow/common/cts_trunk_sinks.tcl``, sourced by the
tree stage's ``cts_post.tcl`` before the scan chains are ordered and timing is repaired): every register whose
clock pin is on a net that also drives clock buffers moves to the leaf net below that net whose driver stands
nearest (``FLW-0927``, ``FLW-0928``). On a scratch copy of this run's tree-stage database it moved that register
alone, to ``clknet_leaf_103_clk_regs`` 4.3 um from its driver, and a second pass found none; on bg-09's tree-stage
database it found none, so the partition's flow is unchanged by it.

============================= =========================== ======================================
Figure                        dc-09                       dc-10
============================= =========================== ======================================
Mean clock arrival SS (ECO)   776.4 ps                    569.7 ps
Setup SS, func                -185.4 ps (``rst_n`` bound) +16.8 ps
Hold FF / TT / SS             +4.8 / +12.9 / +21.4 ps     +7.5 / +11.2 / +13.9 ps
Port-register skew SS, func   41.7 ps                     34.2 ps
Clock slew TT                 26.3 ps                     184.4 ps (one register on a trunk net)
Slew misses                   17 pins at FF, to 328.9 ps  none
Router markers                0                           0
Cells (without buffers, ties) 33,202 (22,473)             32,477 (22,468)
Hold buffers: tree stage, ECO 6,121, 108                  5,483 (and 130 at global route), 98
SLVT share                    16.2%                       16.5%
IR drop                       1.60%                       1.60%
Power at TT, workload         283.9 mW                    283.7 mW
============================= =========================== ======================================

bg-09: sign-off
---------------

``make signoff-beamlet_group`` in ``signoff-checks`` (12 cores)::

    PASS  slack        54 of 54 items passed, 139 s
    PASS  electrical   19 of 19 items passed, 121 s
    PASS  drc          3 of 3 items passed, 505 s
    SIGNOFF PASS beamlet_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +11.1 ps at SS (the divider path +12.8 ps), hold +8.8 / +15.1 / +24.5 ps (FF / TT / SS), clock slew 43.7 ps at
TT, port-register skew 21.7 ps at SS, DRC deck and LVS, 0 router markers, IR drop 0.48%, 57.2 mW, 50,870 cells by
sign-off's count (buffers and ties aside), die area 25,719 um2 against the 25,750 goal. This is the first whole
``make signoff`` in which the partition signs off; bg-06, its only earlier pass, was built stage by stage.

ft-08 and the project's checks
------------------------------

``make flat-timing`` in ``signoff-checks`` on the final netlists and parasitics of bg-09 and dc-10, every endpoint
timed in every mode (0 unconstrained in each). Tables: ``flat/ft-08/`` (written by the scripts, whose headers name
the netlists and the extraction dates).

- Setup at SS, func: +17.3 ps, on the divider path in ``u_group2`` (``divisor[2]`` to ``bits[0]``); the ``rst_n``
  bound, -164.5 ps in ft-07, no longer binds.
- Hold at FF: +7.5 ps in every mode (``u_register_bank/beamlet[3].first[7]`` to ``beamlet_first[7]``); at SS
  +13.6 ps.
- Budget check: one group and copy entry is outside its partition budget, the ``pix_*`` output minimum of
  ``u_group0`` at SS, by 7.0 ps (``u_group0/pix_data[22]``; ft-07 had seven entries outside, this one by 16.8 ps);
  the next smallest margin is 2.6 ps (``est_*`` output minimum of ``u_group3``). Flat timing meets hold on those
  paths; the budget is the promise that the partition's own sign-off rests on, so the miss is listed.
  ``scan_enable`` in func mode has no figure, since the mode holds it by case analysis.

The project's other checks in ``signoff-checks``:

- Final reports: ``FLOORPLAN CHECK PASS`` (partition: 51,964 cells without buffers, SLVT 5.8%) and ``TOP FLOORPLAN
  CHECK PASS`` (32,477 cells, 22,468 without buffers and ties, SLVT 16.5%); the pictures are in ``pictures/``.
- Scan shift simulation: ``SCAN FLUSH PASS`` at both levels, every chain.
- Func-mode scan proof: PASS at both levels.
- Hand-off: ``HANDOFF PASS: 29 files``, commit 62b12fe, tree dirty (``runs/signoff.csv``, which the sign-off runs'
  ``--record`` rewrote), no commit after either level's synthesis, ``manifest.json`` of sha256
  ``5fad52251d36a0b58f20dbb17af95206dddacf95a2fb7ca65da8cf1d2009bfb0``. It is no release: the tree was not clean and
  the top fails sign-off. Release 1.0 (bg-07, dc-08) stays the release.

At 21:43, while the partition's sign-off ran and before the top's began, the clone was moved to 62b12fe, which
removes the top's setup row and its three slew rows from ``signoff/pending`` (one file). A sign-off run of
``slack`` and ``electrical`` on dc-10's final database, from a scratch checkout on this build folder with its own
``--out`` (not recorded), had passed both with no miss under those rows, each of which it then failed as stale. After
the run the clock slew miss was added to ``signoff/pending`` with its cause (commit e0ba079), and ``signoff run
signoff/drift_compensator.toml --only clocks -j 4`` with its own ``--out``, from a scratch checkout with those rows
on this build folder, read ``clocks`` as OPEN, each of the three misses matched by its row (not recorded).

``make signoff`` ended with ``signoff: 1 steps failed`` (the top's sign-off) at 22:37, 5 h 3 min after it began.

Next
----

- Run ``make signoff`` again from a clean checkout with the tree stage's trunk-register step (80c0813), tested only
  on a scratch copy of this run's tree-stage database. Remove the clock slew rows from ``signoff/pending`` before
  the checks if the miss is gone.
- The row-buffer net's extracted slew exceeds the flow's estimate by about 11%; the ECO mended it here, but a fanout
  or length limit in the flow would keep it from the ECO.
- The ``pix_*`` output minimum of ``u_group0`` is 7.0 ps outside its budget in flat timing. After the record, a
  scratch STA session on this run's netlists and parasitics with the func SDC at SS (the loading of
  ``scripts/flat_timing.tcl``, then ``report_checks -through u_group0/output186/Y -path_delay min``; nothing written
  into the build) read the path from ``u_group0/u_pixel_output.entry_data_0[22]`` (clock at 524.5 ps) to
  ``u_packer0/lane[2].data[22]`` (clock at 649.2 ps, behind the lane's clock gate ``u_packer0/lane[2].u_gate`` and
  two buffer levels of its gated branch), slack +90.9 ps. The capturing clock is 69 ps later than ``u_group0``'s
  reference (580.1 ps) and 79.5 ps later than the top's mean; the required time at the driver then gives -57.0 ps
  against the budget's -50 ps. Not mended: it would take balancing of the packer's gated branches or a lower
  minimum in the partition's budget, either of which changes a level's build.

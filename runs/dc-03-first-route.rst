dc-03: first routed top and its sign-off run
=============================================

The top of dc-02 (the same synthesised netlist), placed again on views of the bg-04 partition written from its
global route (``build/beamlet_group/views_grt``: the same abstract as the final one, and an insertion delay of
312.6 ps at SS against 292.6 ps in the final views), and taken to GDS with the flow at commit 4ce3cca:
``make drift_compensator-floorplan``, ``-place``, ``-cts``, ``-grt`` (4 threads), ``-route`` (14 threads),
``-finish`` and ``-gds`` on the final views and the partition's GDS, then ``make signoff-drift_compensator`` and
``make drift_compensator-final-reports``.

Stage times: clock tree with repair 5:53, global route with repair 7:54, detailed route 47:59 (peak 34.2 GB;
two earlier attempts beside the partition's detailed route and sign-off run were stopped by the memory limit).

Clock tree
----------

The partitions' clock pins hang on a branch of their own up the spine, the top's tree and the ``reg_clk`` tree get
delay buffers at their roots, and the row buffer's clock pins join the register tree's leaves
(``cts_partitions.tcl``, ``cts_post.tcl``). From the clock tree stage's log, at SS:

=============================== ============================================================
Partition clock pins            313.2, 322.3, 312.6, 322.0 ps (FF 185.6, 207.3, 185.1, 206.9)
Partition registers             322.3 + 312.6 = 634.9 ps (insertion delay from the views)
Top registers' mean arrival     631.8 ps (FF 379.8 ps), after 7 delay buffers at the root
``reg_clk`` registers           641.1 ps, after 23 delay buffers at the root
=============================== ============================================================

The final views give the partition 292.6 ps of insertion delay at SS, so the partitions' registers run about 20 ps
ahead of the top's. Repair added 6,148 hold buffers after the tree, nearly all on the detector inputs and the stream
pipelines: with 632 ps of insertion delay, the 5% derates open about 60 ps between the early reference register of
the port budgets and the late capturing register. 56 more came at global route.

Figures
-------

From ``scripts/report_size.tcl`` and ``scripts/check_top_floorplan.tcl`` on ``6_final.odb``::

    Die 376.056 x 470.070 um, height/width 1.2500
    Channels 12.000 and 12.000 um, spine 144.94 um
    Utilization 68.7% of the core with macros, 8.4% of the core outside them
    Cells 33233 (22446 without buffers and ties, estimate 15000), SLVT 16.0%
    Scan chain lengths: 794 795 795 795 795 795 795 795
    TOP FLOORPLAN CHECK PASS

The router ended with no marker. The flow's final report read WNS 0 and 25 hold misses with both corners loaded.

Sign-off
--------

``make signoff-drift_compensator`` (7 cores, every group, modes func, shift and capture, corners SS, TT and FF),
with the final views and GDS of bg-04. From ``build/signoff_dc.log`` as far as it had run when this was written:
lock, placement, size, design, structure, crossings, grid, equiv, bench, parasitics, corners, coverage, clocks,
exceptions, constrained, sdc, macros, lvs, power, rtl, ir, routing, gatesim and mutants pass; antenna is not
applicable (the kit has no antenna rules); electrical and slack fail as below. The deck (drc), levels, goals and
record had not finished after 44 minutes, when this pass ended, so the run has no verdict, its figures (power, IR
drop) are not in this record and it wrote no row to ``signoff.csv``.

=============================== ==================================================================================
Setup                           met in every mode and at every corner
Hold, func                      -22.2 ps at SS, -16.6 at TT, -15.9 at FF: ``scan_in[5]`` to a ``u_pipeline3`` scan
                                input, 3 or 4 endpoints
Hold, shift and capture         -48.7 ps at SS, -38.6 at TT, -33.5 at FF: ``reg_rst_n`` to the register reset
                                synchronizer's first stage, 15 to 18 endpoints; the flow times the functional mode,
                                where that path has no hold check
Electrical                      69 pins over the 320 ps slew limit at SS, worst 1.625 ns at ``u_core_reset/_3_/B``:
                                the ``scan_mode`` net, which the flow's SDC holds at 0 by case analysis, so repair
                                left its fan-out unbuffered
Clocks                          pass
Router markers                  0
=============================== ==================================================================================

The ``levels`` check cannot pass while the partition's run is open (bg-04).

The scan shift simulation on the final netlists of both levels passed every chain (``make scan-flush-beamlet_group``
and ``scan-flush-drift_compensator``: 8 partition chains of 1,612 and 1,613 flops, 40 top chains, no mismatch).

Pictures: ``pictures/drift_compensator_routed.png`` (the flow's final routing image) and
``pictures/drift_compensator_routed_cells.png`` (``scripts/layout_picture.py``).
The files now hold dc-04's layout; this run's pictures are those of commit 0ab7891.

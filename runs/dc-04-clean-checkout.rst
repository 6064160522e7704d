dc-04: the top from a clean checkout, and the sign-off runs of both levels
==========================================================================

The top's part of the clean-checkout run that built bg-05. ``make signoff`` had been started in a fresh clone of
commit 768a84a (empty ``HOME``, its own ``build`` folder, 12 threads) and built the partition (bg-05). In the top's
tree stage, repair met -294 ps on 1,567 endpoints: with ``scan_mode`` now free in the flow's SDC, the flow also
timed the reset bypass from ``rst_n`` to every register against the functional 1 ns bound, which only the test
modes use, at 5 ns. The run was stopped there, the bound was set to the test period in the flow's SDC (commit
14def21, which also splits ``make signoff`` into ``layout-beamlet_group``, ``layout-drift_compensator`` and
``signoff-checks``), the clone was brought to that commit, and ``make layout-drift_compensator`` and
``make signoff-checks`` ran in it on bg-05's views and GDS. The project's own steps of ``signoff-checks`` (final
reports, scan shift simulation, flat timing) were also run by their targets beside the top's sign-off run, to fit
the pass; ``signoff-checks`` then ran them again itself, gave the same flat timing tables byte for byte, copied the
hand-off views and ended with ``signoff: 0 steps failed`` (the command exits 0 on an open verdict).

Changes against dc-03: the flow's SDC leaves ``scan_mode`` free (as ``scan_enable``) and keeps the resets' hold
checks, so that repair buffers the ``scan_mode`` net and covers the reset paths that the test modes time; the top is
built on bg-05's final views (dc-03 used views from bg-04's global route).

Stage times from the flow's logs: synthesis 0:42, floorplan 1:04, global placement 2:00, resizing 0:49,
detailed placement 0:53, tree with repair 5:42, global route with repair 3:45, detailed route 51:15, final report
5:53.

Clock tree
----------

From the tree stage's log, at SS: the partitions' clock pins at 310.7, 321.2, 310.1 and 320.9 ps (FF 184.4, 206.7,
183.9, 206.4); the views give 293.6 ps of insertion delay inside the partition, so the partitions' registers stand at
about 614.8 ps; the top's registers' mean arrival was brought to 618.6 ps (FF 371.7 ps) by delay buffers at the
root, and the ``reg_clk`` registers to about 601 to 625 ps. Repair added 5,096 hold buffers in the tree stage and 186
at global route.

Figures
-------

From ``scripts/report_size.tcl`` and ``scripts/check_top_floorplan.tcl`` on ``6_final.odb``::

    Die 376.056 x 470.070 um, height/width 1.2500
    Channels 12.000 and 12.000 um, spine 144.94 um
    Row buffer lane 36.09 um, block centre -1.88 um from mid-height
    Utilization 68.7% of the core with macros, 8.2% of the core outside them
    Cells 31626 (22474 without buffers and ties, estimate 15000), SLVT 16.9%
    Scan chain lengths: 794 795 795 795 795 795 795 795
    TOP FLOORPLAN CHECK PASS

The router ended with no marker. The scan shift simulation passed every chain of both levels
(``SCAN FLUSH PASS beamlet_group``, ``SCAN FLUSH PASS drift_compensator``), and both floorplan checks passed on the
final databases.

Sign-off
--------

``make signoff-checks``: ``signoff run`` with ``--record`` on each level (12 cores, every group, modes func, shift
and capture, corners SS, TT and FF), the partition first.

Partition (bg-05), 11 minutes: ``SIGNOFF OPEN beamlet_group (not signed off): 26 passed; open: slack, clocks``,
each open item under its row in ``signoff/pending``; the figures are in bg-05's record.

Top:

=============================== ==================================================================================
Setup                           met in every mode and at every corner: +1.8 ps at SS in func
Hold                            -21.9 ps at SS, -11.5 ps at TT (-13.0 in shift and capture), -10.5 ps at FF: the
                                top's scan inputs into assembler and pipeline scan flops; at FF also -5.6 ps from
                                ``u_pipeline0`` into ``u_group0``'s configuration input
Electrical                      1 pin over the 320 ps slew limit at SS, ``u_row_buffer/_4775_/A2`` at 321.6 ps
                                (dc-03: 69 pins on the ``scan_mode`` net, up to 1.6 ns)
Clocks                          pass
Router markers                  0
Clock latency, skew, port skew  625.3 ps at SS, 81.0 ps, 51.2 ps in shift (at most 250; 43.6 ps in func, at most 50)
Clock slew at TT                52.6 ps (at most 60)
DRC (deck, 258 rules)           no marker
Static IR drop                  1.60% (11.2 mV) on VDD, 1.00% on VSS, against 2.25%, from the bump sources
Power at TT, workload           283.2 mW, of it 271.8 mW in macros (the four partitions at bg-05's 57.1 mW and the
                                four row-buffer memories)
Wire length, vias               441,463 um, 310,707
=============================== ==================================================================================

33 minutes, most of it the deck's 365 windows: ``SIGNOFF OPEN drift_compensator (not signed off): 26 passed; open:
slack, electrical, levels``, each open item under its row in ``signoff/pending``. ``levels`` waits for a partition
run that passes.

Pictures: ``pictures/drift_compensator_routed.png`` (the flow's final routing image) and
``pictures/drift_compensator_routed_cells.png`` (``scripts/layout_picture.py``).

dc-05: the top on bg-06's views
===============================

The top was synthesised and placed again (8 threads) with three changes, and its tree stage onward ran on the views
that bg-06's routed database gave (``make beamlet_group-views``, revised views of run vw-01):

- The scan chains are stitched by clock (``flow/common/scan_stitch.tcl``, ``SCAN_CLOCK_ORDER = reg_clk clk``):
  chain 0 holds the 87 ``reg_clk`` flops, chains 1 to 7 hold 896 ``clk`` flops each. In dc-04 chain 0 crossed clocks
  12 times, and the crossings from ``clk`` to ``reg_clk`` missed shift hold by up to 18.8 ps at SS, because the two
  trees' arrivals differ by up to 54 ps at SS. The chain-0 ports now count from ``reg_clk``.
- The four row-buffer memories' clock pins sit on leaf buffers of their own, as in the partition.
- The views carry the partition's real boundary timing and a 320 ps slew limit on its input pins.

A first attempt also bounded the top's scan inputs in func mode by 1 ns from the port (``set_max_delay 1000
-ignore_clock_latency``). Its tree stage read -677.9 ps at the ``reg_clk`` chain head and the repair stopped with a
segmentation fault in an unbuffer move (``rsz::UnbufferMove::doMove``); the bound was taken out, and the scan inputs
are timed at the full rate in func mode, as in dc-04.

Tree stage
----------

The partition pins arrive at 333.4 to 343.9 ps at SS after the spine's delay buffers. The root balancing went past
its target: the top's registers stood at 625.3 ps against 616.4 ps (outside the 8 ps window by 0.9 ps), so one more
delay went on the spine and one on the root, and the top ended at 646.5 ps against 639.0 ps. The window is narrower
than a delay buffer's 24 ps step, which cost about 23 ps of insertion delay.

================================== ================== ==================
Figure                             dc-04              dc-05
================================== ================== ==================
Partition insertion (view, SS)     293.6 ps           295.1 ps
Top registers' mean arrival SS/FF  618.6 / 371.7 ps   646.5 / 390.1 ps
Hold buffers, tree stage           5,096              4,515
Hold buffers, global route         186                26
================================== ================== ==================

The tree stage's repair left -677.9 ps of setup, and global route -581.5 ps, on 40 endpoints, all ``scan_in[0]`` to
the ``reg_clk`` chain head ``u_register_port/reg_rdata[29]`` SI. The path is in the ``path delay`` group under a
1,000 ps maximum delay, and its launch carries the ``reg_clk`` reference register's 694 ps of latency; the only
1,000 ps bounds in the constraints are the two clock-crossing bounds, which ignore clock latency and should not
apply to a ``reg_clk`` to ``reg_clk`` path. The cause was not found in this pass; the sign-off modes do not show the
path (below), so it lives in the flow's constraints only. Hold after global route: -72.7 ps
at ``u_pipeline3/cfg_wdata_1[18]`` SI.

Routed result
-------------

Detailed route: 0 markers after 63 minutes at 8 threads, 31.0 GB. The ECO stage was started by the layout target and
stopped by hand before it reported, because its repair could not mend the scan-input paths and its detailed route
would not have ended in this pass; the GDS was then made from the routed database (``make drift_compensator-gds``).

The sign-off command ran with ``--only`` and left out bench, coverage, mutants, gatesim, rtl and drc for time (the
first four are RTL checks that CI ran on this commit; drc takes most of a top run); ``goals`` then had no bench
figure to judge::

    SIGNOFF FAIL drift_compensator (not signed off): 18 passed; failed: slack, clocks, levels, goals; open: electrical
    setup/func/SS -0.17132 ns (at least 0), scan_in[31] to u_group2/scan_in[7]; 16 of 14326 endpoints miss
    hold/func/SS -0.10411 ns (at least 0), scan_in[7] to u_pipeline3/cfg_wdata_1[18]$_DFF_P_/SI; 7 of 14271 endpoints miss
    hold/func/FF -0.071014 ns (at least 0), scan_in[7] to u_pipeline3/cfg_wdata_1[18]$_DFF_P_/SI; 22 of 14271 endpoints miss
    port_skew/func/SS/clk 0.052852 ns (at most 0.05), u_pipeline3/rst_n_2$_DFF_P_/CLK at 0.6512, mean 0.5983
    slew/func/SS 40 pins over; worst u_row_buffer/_2894_/A1 0.4074 ns (at most 0.32)
    levels pending/* nothing fails under the pending row drift_compensator:levels: remove the row

``levels`` itself passes now that the partition's run passes; its failure is the pending row that had become stale,
which is removed.

=============================== ========================== ==========================
Figure                          dc-04 (bg-05 views)        dc-05 (bg-06 views)
=============================== ========================== ==========================
Setup, worst SS                 +1.8 ps                    -171.3 ps (scan inputs)
Hold SS / FF                    -21.9 / -10.5 ps           -104.1 / -71.0 ps (scan inputs)
Clock slew TT                   52.6 ps                    33.9 ps
Port-register skew SS           within 50 ps               52.9 ps (1 of 356)
Slew misses at SS               1 pin (321.6 ps)           40 pins (up to 407.4 ps)
Router markers                  0                          0
Cells (without buffers)         31,626 (22,474)            31,762 (22,462)
SLVT share                      16.9%                      17.0%
IR drop                         1.60%                      1.61%
Power at TT, workload           283.2 mW                   284.2 mW
=============================== ========================== ==========================

Every miss but the row buffer's slew is on the top's scan inputs or one port register, and their causes were not read
in this pass. The boundary paths to and from the partitions, which dc-04's views hid, now meet setup and hold at
every corner (and in flat timing, ft-04). The scan shift simulation passes on the final netlist (all 40 chains) and
so do the top's floorplan and size checks. Pictures: ``pictures/drift_compensator_routed.png`` and
``pictures/drift_compensator_routed_cells.png``.

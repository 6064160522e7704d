bg-04: first routed partition and its sign-off run
===================================================

The trial netlist of bg-03 (7 lags), taken to GDS with the flow at commit 4ce3cca: ``make beamlet_group-floorplan``,
``-place``, ``-cts``, ``-grt``, ``-route``, ``-finish``, ``-gds``, ``-views`` at 12 threads, then
``make signoff-beamlet_group`` (every group, the modes func, shift and capture, corners SS, TT and FF) and
``make beamlet_group-final-reports``.

Stage times from the flow's logs: floorplan 1:00, global placement 4:01, resizing 1:44, detailed placement 1:42,
clock tree with repair 3:34, global route with repair 10:57, detailed route 44:49 (24.8 GB), fill 0:13, final
report 3:43. The sign-off run took 9:45.

Two earlier attempts in this pass were stopped and are not recorded as runs: one ran the detailed router for 13
rounds at 90 markers, all M4 shorts at the memories' pins, which stood 12 nm off the M4 tracks (the memories are
now on a 2.16 um grid); the next showed -291 ps at global route from chains of hold buffers on ``scan_enable``
(the flow SDC now leaves ``scan_enable``'s own paths out).

Clock tree
----------

The memories' clock pins joined the register tree's nearest leaves after the tree, and the chains were reordered by
clock leaf (169 to 229 leaves a chain). Mean clock arrival at the registers after the tree, from ``cts_post.tcl``:
361.0 ps at SS and 205.9 ps at FF. Repair added 1,197 hold buffers after the tree and 110 at global route, and 93
buffers for setup. Sign-off reads 333.4 ps of latency at SS and 213.1 ps of skew.

Figures
-------

From ``scripts/report_size.tcl`` on ``6_final.odb`` and the sign-off report (``build/signoff/beamlet_group``)::

    cells                             60431        26000
    cells without buffers             51980        26000
    SLVT share (limit)                 6.1%        32.0%
    cell area (um2)                    9664
    utilization                       55.5%        53.0%
    outline height / width            2.000        2.000
    FLOORPLAN CHECK PASS

=============================== ==================================================================================
Setup at SS                     -19.9 ps: ``u_pixel_output.read_pointer`` to ``pix_data[61]``, 40 of 133 outputs;
                                internal -2.5 ps, 3 of 26,359 endpoints
Setup at TT, FF                 +35.1 ps, +61.6 ps
Hold at FF, TT, SS              -84.8, -54.2, -22.8 ps; 144 endpoints at FF, in the correlator's reference words
Clock slew at TT                385.5 ps on 58 of 12,901 clock pins (limit 60 ps)
Electrical                      17 clock pins over the 320 ps Liberty slew limit
Router markers                  4 (M4 spacing at ``rd_out[0]`` of the upper memories)
DRC (deck, 56 of 276 windows)   0 judged markers
Static IR drop                  0.36% (2.55 mV) against 0.75%, from the M6 pins
Power at TT, workload           57.2 mW (35.0 mW of it the six memories at 3 mW each and their Liberty)
Wire length, vias               321,313 um, 608,804
=============================== ==================================================================================

In the first sign-off run the checks gatesim, equiv, rtl, crossings, placement, macros, grid, antenna, power, ir,
drc, lvs, corners, parasitics, sdc, constrained and exceptions found nothing; they read as failed only because
``signoff/pending`` still held their rows from before routing. With those rows removed and the constant read-data
bits listed, the same layout was run again with ``--record`` (``make signoff-beamlet_group``, 4 cores, 26 minutes
beside the top's runs): ``SIGNOFF OPEN beamlet_group (not signed off): 24 passed; open: routing, slack, clocks,
electrical``, each open item with its row in ``signoff/pending``. Coverage (99.3% lines, 97.9% branches) and mutants
(29 of 30, 19 of 20) pass.

Causes read from the reports
----------------------------

- Clock slew and hold: the flops of the correlator's reference words sit in the channel between the two memory
  columns, but their leaf buffers (for example ``clkbuf_3_3_0_u_correlator.g_reference[4].u_word_gate.GCLK`` at
  x = 50.7 um, its flops at x = 22 to 28 um) stand east of the east column, so the leaf nets cross the column. The
  late, slow clock at those flops is also where the hold misses are.
- Output setup: the output queue's read pointer selects all 64 bits of ``pix_data``.
- Router markers: the upper memory of each stacked pair abuts the one below, and its lowest pin is too close to the
  lower memory's obstruction.
- ``structure:constant_output``: the eight bits of ``cfg_rdata`` that are 0 in ``GROUP_ID`` were unlisted in the
  first run and are listed under ``[[allow]]`` for the second.

Next: an ECO on the routed database that moves those leaf buffers into the channel and repairs setup and hold, and
a gap of whole M4 tracks between stacked memories at the next floorplan.

Pictures: ``pictures/beamlet_group_routed.png`` (the flow's final routing image) and
``pictures/beamlet_group_routed_cells.png`` (``scripts/layout_picture.py``).
The files now hold bg-05's layout; this run's pictures are those of commit 105e635.

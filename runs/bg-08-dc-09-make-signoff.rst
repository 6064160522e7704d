bg-08, dc-09, ft-07: make signoff from a clean checkout
=======================================================

One ``make signoff`` from a fresh clone of commit 8b48e1d, with an empty ``HOME`` and its own build folder, at
``BEAMLET_GROUP_THREADS=12 DRIFT_COMPENSATOR_THREADS=12 SIGNOFF_CORES=12``, started at 11:41 and not interrupted:
the partition to GDS and its views (bg-08), the top on those views to GDS with its ECO stage (dc-09), then
``signoff-checks`` (the sign-off command on both levels, the final reports, the scan shift simulations, the top's
func-mode scan proof, flat timing, ft-07, and the hand-off). Nothing else large ran beside the detailed routers.

Against bg-07 and dc-08 (commit 6e9bd28) the run's inputs differ in two places:

- The ECO repairs setup to a 10 ps margin (``ECO_SETUP_MARGIN``), as it repairs hold; bg-07's ECO repaired setup to
  0 ps.
- The top's flow SDC gives the scan inputs the second setup cycle that the func SDC gives them, with the same proof
  (``make scan-func-proof-drift_compensator``), and keeps their hold check.

At about 14:15, while the top's detailed router ran, the clone was moved to commit 3d96dd0, which adds the
partition's setup row to ``signoff/pending`` (written from the flow's final report of bg-08) and changes nothing
else (``git diff --stat``: one file, which no flow step reads). The clone lies beside the locked limits, so ``lock``
was judged at both levels this time (pass).

bg-08: the partition
--------------------

The flow up to the ECO repeats bg-07 exactly (same commit content for every partition input, same thread count):
global route -20.4 ps on the flow's estimate, detailed route 39.6 min at 24.4 GB peak, 0 markers, and the ECO's
first reading identical to bg-07's (``setup -23.4 ps, hold 1.3 ps, 20 slew and capacitance violations``). Synthesis
to GDS and views took 1 h 59 min.

ECO stage (``flow/common/eco.tcl``, 41 minutes)::

    [INFO FLW-0984] ECO: setup -23.4 ps, hold 1.3 ps, 20 slew and capacitance violations.
    [INFO RSZ-0038] Inserted 8 buffers in 7 nets.
    [INFO RSZ-0094] Found 47 endpoints with setup violations.
    [INFO RSZ-0051] Resized 138 instances: 0 up, 0 up match, 0 down, 138 VT
    [INFO RSZ-0043] Swapped pins on 9 instances.
    [INFO RSZ-0032] Inserted 302 hold buffers.
    [INFO FLW-0980] ECO: after repair, setup 12.1 ps, hold 10.0 ps (the repair's own parasitics).
    [INFO FLW-0981] ECO: 59662 nets to route again.
    [INFO DRT-0267] cpu time = 06:18:11, elapsed time = 00:35:50, memory = 23558.20 (MB), peak = 26597.20 (MB)

The flow's final report, on its own extraction of the ECO's result, then read::

    finish report_worst_slack
    worst slack max -3.70

on the same path as bg-07 (-3.83 there): ``u_estimator.g_small[4].u_divider.divisor[1]`` to ``bits[0]``, the only
endpoint that misses.

Diagnosis (scratch copies of this build's databases, nothing written into the run's folder):

- The ECO's reading, repeated on the database before the ECO with its extraction, gives the path -3.04 ps before the
  repair and +17.96 ps after it. None of the path's cells was resized or moved (the final DEF against ``5_route``:
  311 new cells, 377 resized, none on the path).
- The repair swapped the inputs of ``_75873_`` (an XNOR2x2; the net ``_37423_`` moved from pin B to pin A). A net
  that a move reconnects is timed on the repair's wire estimate until it is routed: ``_37423_`` read 1.41 fF of wire
  there against 2.30 fF extracted, and the swap showed a gain of 21 ps that routing did not keep. The path's long
  net (``_37424_``, 42.7 um) has the same length before and after the ECO.
- Loaded as the ECO loads it, the final database reads -3.70 ps, equal to the final report: the ECO's reading of an
  extracted database is sound; only the nets that it changes are estimated.

So the 10 ps setup margin did not reach this path: the repair believed it met by 18 ps. The fix, written after this
run and not in it, is a threshold-voltage ECO that reads the final report's extraction of the ECO's result and swaps
cells on paths under 3 ps of setup to their SLVT twins, which keeps every wire (``flow/common/eco_vt.tcl``, commits
9a4e2ae and 272318e). On a scratch copy of bg-08's final database it swapped three flops (``divisor[1]``,
``bits[0]``, ``remainder[17]``) and read +11.5 ps; the flow's final report, extracting again, read +12.8 ps, hold
unchanged at +8.8 ps.

``make signoff-beamlet_group`` in ``signoff-checks`` (12 cores)::

    OPEN  slack        53 of 54 items passed, 107 s
            fail setup/func/SS: -0.003696 ns (at least 0), u_estimator.g_small[4].u_divider.divisor[1]$_DFF_P_/QN to
            u_estimator.g_small[4].u_divider.bits[0]$_DFFE_PP_/D; 1 of 26359 endpoints miss, by 0.003696 ns in all
    SIGNOFF OPEN beamlet_group (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

Every other check passes: hold +8.8 / +15.1 / +24.5 ps (FF / TT / SS), output setup +11.1 ps, clock slew 43.7 ps at
TT, port-register skew 21.7 ps at SS (320 registers), DRC deck and LVS, 0 router markers, IR drop 0.48%, 57.2 mW,
50,870 cells by sign-off's count (buffers and ties aside), die area 25,719 um2 against the 25,750 goal.

dc-09: the top
--------------

Synthesis to the routed database took 1 h 14 min on bg-08's views (synthesis and placement 6 min, the tree stage 8 min with 6,121
hold buffers, global route 3.5 min at +1.0 ps on the flow's estimate, detailed route 54.5 min at 32.6 GB peak,
0 markers). The ECO stage took 57 minutes (detailed route 54 min at 33.7 GB peak, 0 markers)::

    [INFO FLW-0986] ECO: mean clock arrival at the registers, slow corner: 776.4 ps
    [INFO FLW-0991] ECO: 439 registers on timed port paths.
    [INFO FLW-0990] ECO: 0 of 439 port registers moved to another leaf net.
    [INFO FLW-0984] ECO: setup 13.2 ps, hold -41.2 ps, 26 slew and capacitance violations.
    [INFO RSZ-0038] Inserted 269 buffers in 268 nets.
    [INFO RSZ-0032] Inserted 108 hold buffers.
    [INFO FLW-0980] ECO: after repair, setup 13.2 ps, hold 10.0 ps (the repair's own parasitics).
    [INFO FLW-0981] ECO: 34658 nets to route again.

The top's scan inputs no longer show in the ECO's setup (+13.2 ps before the repair, against -119.1 ps in dc-08):
the flow SDC's second cycle took them out of its repair.

``make signoff-drift_compensator`` in ``signoff-checks`` (12 cores)::

    FAIL  electrical   16 of 19 items passed, 70 s
            fail slew/func/FF: 17 pins over; worst u_row_buffer/_2894_/A1 0.3289 ns (at most 0.32),
            u_row_buffer/_2751_/A1 0.3288 ns (at most 0.32)
            (shift and capture at FF: the same 17 pins)
    FAIL  slack        53 of 54 items passed, 74 s
            fail setup/func/SS: -0.18535 ns (at least 0), rst_n to u_core_reset/u_sync/stage1$_DFF_P_/D; 4 of 14326
            endpoints miss, by 0.429 ns in all
    SIGNOFF FAIL drift_compensator (not signed off): 26 passed; failed: slack, electrical; open: levels; not
    applicable: frozen, antenna, rebuilt, faults, record

Cause: the tree stage's root balancing (``flow/drift_compensator/cts_partitions.tcl``) did not converge. It delays
the top's registers or the partitions' clock pins by one delay buffer (about 24 ps at SS) at a time until the two
mean arrivals are within 8 ps. On bg-08's views the top's registers came to 630.8 ps against the partitions' 620.8
ps after one step; the next step made the partitions 15.6 ps late, the next the top 8.5 ps late, and the two sides
took turns until the round limit of 24. The register clock's root then followed the core clock up::

    [INFO FLW-0964] Top registers 606.7 ps, partition registers 620.8 ps (pins 321.5 + insertion 299.3)
    [INFO FLW-0964] Top registers 630.8 ps, partition registers 620.8 ps (pins 321.5 + insertion 299.3)
    [INFO FLW-0964] Top registers 627.9 ps, partition registers 643.5 ps (pins 344.2 + insertion 299.3)
    [INFO FLW-0964] Top registers 652.0 ps, partition registers 643.5 ps (pins 344.2 + insertion 299.3)
    ...
    [INFO FLW-0968] Register clock 817.2 ps, core clock 822.1 ps

dc-08 had stopped at 612.8 against 620.4 ps, inside the 8 ps window, by chance of its views. The 200 ps of extra
insertion delay cost 505 more tree hold buffers (6,121 against 5,616) and the two failures:

- ``rst_n`` is bounded to 1,000 ps with ``-ignore_clock_latency``, but its zero input delay counts from the
  reference register's clock arrival (the partitions' budgets count from the mean), here 828 ps: the route with its
  hold buffers had 172 ps left and takes 320 ps. In dc-08, at about 600 ps of insertion, it met. The bound on the
  reset therefore depends on the insertion delay, which a bound on an asynchronous input should not; this was found
  here and is not yet changed.
- 17 pins in the row buffer are up to 8.9 ps over the 320 ps slew limit at FF only (TT: 309.8 ps); not looked into
  further.

The fix of the balancing (commit 8fe4547) stops the loop once a step has carried the later side past the other. On
a scratch copy of dc-09's placement the tree stage with it stopped at 630.8 against 620.8 ps (``FLW-0969``) and
inserted 5,716 hold buffers. It is not yet in a routed run.

Every other check of the top passes: hold +4.8 / +12.9 / +21.4 ps (FF / TT / SS), output setup +37.7 ps, clock slew
26.3 ps at TT (54.1 in dc-08), port-register skew 41.7 ps at SS (356 registers), DRC deck and LVS, 0 markers, IR drop
1.60%, 283.9 mW, 33,202 cells (22,473 without buffers and ties), SLVT 16.2%.

=============================== ========================== ==========================
Figure                          dc-08                      dc-09
=============================== ========================== ==========================
Mean clock arrival SS (ECO)     567.5 ps                   776.4 ps
Setup SS, func                  +15.8 ps                   -185.4 ps (``rst_n`` bound)
Hold FF / TT / SS               +8.4 / +14.5 / +23.1 ps    +4.8 / +12.9 / +21.4 ps
Port-register skew SS, func     32.6 ps                    41.7 ps
Clock slew TT                   54.1 ps                    26.3 ps
Slew misses                     none                       17 pins at FF, up to 328.9 ps
Router markers                  0                          0
Cells (without buffers, ties)   32,603 (22,469)            33,202 (22,473)
Hold buffers: tree stage, ECO   5,616, 98                  6,121, 108
SLVT share                      16.7%                      16.2%
IR drop                         1.60%                      1.60%
Power at TT, workload           283.7 mW                   283.9 mW
=============================== ========================== ==========================

ft-07 and the project's checks
------------------------------

``make flat-timing`` in ``signoff-checks`` on the final netlists and parasitics of bg-08 and dc-09, every endpoint timed
in every mode (0 unconstrained in each). Tables: ``flat/ft-07/`` (written by the scripts, whose headers name the
netlists and the extraction dates).

- Setup at SS, func: -164.5 ps on ``rst_n`` to ``u_core_reset/u_sync/stage1`` (the top's failure above). Inside the
  copies the divider path meets: +0.8 ps in ``u_group0`` and ``u_group2``, +1.4 and +1.5 ps in ``u_group1`` and
  ``u_group3`` (ft-06: +0.7 and +1.3 ps), where the partition's own sign-off reads -3.7 ps.
- Hold at FF: +4.8 ps, ``reg_write`` to ``u_register_port/bundle_write``, in func and capture mode.
- Budget check: seven group and copy entries are outside their partition budget, all on the later top clock
  (ft-06 had none): ``cfg_*`` output minimum of ``u_group0`` at FF by 20.9 ps and of ``u_group1`` by 13.2 ps,
  ``pix_*`` output minimum of ``u_group0`` at SS by 16.8 ps and of ``u_group2`` by 6.9 ps, ``scan_enable`` in shift
  at ``u_group2`` by 15.3 ps, ``est_*`` output minimum of ``u_group3`` by 9.5 ps, and ``pix_*`` input maximum of
  ``u_group1`` by 0.8 ps. Flat timing meets hold on every one of these paths; the budget is the promise that the
  partition's own sign-off rests on.

The project's other checks in ``signoff-checks``:

- Final reports: ``FLOORPLAN CHECK PASS`` (partition: 51,964 cells without buffers, SLVT 5.8%, utilization 55.4%,
  chains of 1,612 and 1,613 flops) and ``TOP FLOORPLAN CHECK PASS`` (33,202 cells, 22,473 without buffers and ties,
  SLVT 16.2%, chains of 87 and 896 flops); the pictures are in ``pictures/``.
- Scan shift simulation: ``SCAN FLUSH PASS`` at both levels, every chain.
- Func-mode scan proof: PASS at both levels (13,020 and 6,493 state cells matched).
- Hand-off: ``HANDOFF PASS: 29 files``, commit 3d96dd0, tree dirty (``runs/signoff.csv``, which the sign-off runs'
  ``--record`` rewrote), no commit after either level's synthesis, ``manifest.json`` of sha256
  ``8b32cc2134f44a9e00575cf77c55a11d45af9d953143f4cbae3636486d9e7773``. It is no release: the tree was not clean and
  the top fails sign-off. Release 1.0 (bg-07, dc-08) stays the release.

After the run the top's misses were added to ``signoff/pending`` with their causes (commit 21565fe), and
``signoff run signoff/drift_compensator.toml --only slack,electrical -j 3`` with its own ``--out``, from a checkout of
that commit on this build folder, read both as OPEN, each miss matched by its row (not recorded).

``make signoff`` ended with ``signoff: 1 steps failed`` (the top's sign-off) and exit status 2, at 16:57, 5 h 15 min
after it began.

Next
----

- Run ``make signoff`` again from a clean checkout with the balancing fix (8fe4547) and the threshold-voltage ECO
  (9a4e2ae, 272318e), each tested here only on scratch copies of this run's databases: the tree stage on dc-09's
  placement (stopped at 630.8 against 620.8 ps, 5,716 hold buffers), the threshold-voltage ECO on bg-08's final
  database (three flops, +12.8 ps after a new extraction) and on dc-08's with a 20 ps margin (17 cells, +14.4 to
  +30.5 ps, hold unchanged), and the ECO's loading, moved to ``eco_load.tcl``, which gave the same first reading as
  the run's ECO on bg-08. The pending rows of this run's misses must then be read again: a row whose miss is gone
  fails sign-off.
- The ``rst_n`` and ``reg_rst_n`` bounds count from the reference register's clock arrival, so they shrink as the
  insertion delay grows; a bound from the pin alone would not depend on the tree. Not yet changed.
- The 17 row-buffer pins over the slew limit at FF (dc-09) were not looked into.
- Pin swaps and buffering in the ECO are judged on estimated wires; the threshold-voltage ECO reads the extraction
  afterwards, but a path that only a sizing or a buffer can mend would still need a second ECO round.

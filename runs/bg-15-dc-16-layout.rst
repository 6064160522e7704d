bg-15, dc-16, ft-13: the layout of 02bfd19
==========================================

These runs lay out the RTL of 02bfd19, whose top judges misaligned rows by the line starts that the partitions
accept. The build folder of the earlier runs was gone, so the partition was built again. Both levels ran in one
build folder with an empty ``HOME`` and 12 threads for the flow: the partition from a clean checkout of ee76538, the
top and every later step from the same checkout brought to 02bfd19. ``git diff ee76538 02bfd19`` touches no input of
the partition (``rtl/group``, ``rtl/lib``, ``flow``, ``constraints``, ``designs``, ``signoff``, ``scripts`` and the
``Makefile`` are unchanged). The steps are those of ``make signoff``, run one after the other rather than as one make
call, so no release was made of them.

bg-15: the partition
--------------------

``make layout-beamlet_group BEAMLET_GROUP_THREADS=12``, 22:23 on 30 December to 00:53 on 31 December (2 h 30 min).
Detailed route 52.7 min at 26.5 GB peak, 0 violations, 333,527 um; the ECO's route 46.9 min at 27.9 GB peak. The
run repeats bg-14 exactly, as expected at the same thread count: the ECO read the same figures and the wire patch
found its net::

    [INFO FLW-0984] ECO: setup 21.7 ps, hold 0.5 ps, 31 slew and capacitance violations.
    [INFO FLW-0994] ECO: 33 near loads of net6014 moved from net11363 to eco_slew_buffer_0 at (48.003 183.384).
    [INFO FLW-0994] ECO: 13 near loads of net5190 moved from net11362 to eco_slew_buffer_1 at (62.975 99.93).
    [INFO FLW-0980] ECO: after repair, setup 21.7 ps, hold 10.0 ps (the repair's own parasitics).
    [INFO FLW-0917] Wire patch: 1 nets rewired from flow/beamlet_group/eco_wires.def: net7061.
    [INFO FLW-0909] Wire patch: no marker on a patched net in the window 74.0 201.5 77.5 204.5 um.
    [INFO FLW-0904] VT ECO: setup 21.1 ps, hold 9.0 ps on the extracted ECO result.

``make beamlet_group-final-reports``: 65,997 cells, 57,556 without buffers, SLVT 5.2%, utilization 58.8%, outline
2.000, FLOORPLAN CHECK PASS. ``make scan-flush-beamlet_group``: SCAN FLUSH PASS (13,961 flops, 8 chains).
The picture is byte for byte that of bg-14 (``pictures/bg-14_beamlet_group_routed_cells.png``).

``make signoff-beamlet_group SIGNOFF_CORES=10``, 03:31 to 03:49, with nothing heavy beside it::

    SIGNOFF PASS beamlet_group: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every figure equals bg-14's: setup +21.1 ps at SS; hold +9.0 / +14.1 / +19.3 ps at FF, TT and SS; clock slew
23.6 ps at TT; port-register skew 13.3 ps; static IR drop 0.54%; 59.7 mW at TT on the workload; 56,349 cells by
sign-off's count. Mutants 28 of 30 and 19 of 20, coverage 99.3% of lines and 98.0% of branches.

dc-16: the top at 02bfd19
-------------------------

``make layout-drift_compensator DRIFT_COMPENSATOR_THREADS=12`` on bg-15's views, 00:54 to 03:31 (2 h 37 min).
Global route had no overflow (502,320 um). Detailed route 57.9 min at 33.0 GB peak, 0 violations, 444,493 um; the
ECO's route 53.4 min at 34.9 GB peak, 0 violations, 446,297 um. ECO stage::

    [INFO FLW-0990] ECO: 0 of 439 port registers moved to another leaf net.
    [INFO FLW-0984] ECO: setup 22.5 ps, hold -7.4 ps, 1 slew and capacitance violations.
    [INFO FLW-0992] ECO: least slew slack -9.5% of its limit; pins within 25% are repaired.
    [INFO FLW-0993] ECO: 167 load pins on 36 nets within 25% of the slew limit.
    [INFO FLW-0994] ECO: 37 near loads of u_register_bank/net5810 moved from u_register_bank/net13113 to eco_slew_buffer_1 at (126.449 213.114).
    [INFO RSZ-0038] Inserted 384 buffers in 371 nets.
    [INFO RSZ-0032] Inserted 1274 hold buffers.
    [INFO FLW-0980] ECO: after repair, setup 22.5 ps, hold 15.0 ps (the repair's own parasitics).
    [INFO FLW-0981] ECO: 35874 nets to route again.
    [INFO FLW-0904] VT ECO: setup 21.2 ps, hold 5.7 ps on the extracted ECO result.
    [INFO FLW-0907] VT ECO: 0 cells to SLVT; setup 21.2 ps, hold 5.7 ps (extracted wires, unchanged).

Four more ``FLW-0994`` lines moved 2, 3, 2 and 2 loads, and 28 ``FLW-0996`` lines left single near loads to the
repair. Hold buffers counted in the databases by instance name (``hold`` and a number): 4,858 from the tree stage,
373 from global route and 1,274 from the ECO, which matches its log. dc-15's record gave 2,530, 117 and 690 from a
count that it does not describe, so the two runs' counts are not compared.

``make drift_compensator-final-reports``: 34,436 cells, 23,310 without buffers, SLVT 14.9%, outline 1.250, TOP
FLOORPLAN CHECK PASS. ``make scan-flush-drift_compensator``: SCAN FLUSH PASS. ``make
scan-func-proof-drift_compensator``: PASS at both levels. Picture: ``pictures/dc-16_drift_compensator_routed_cells.png``.

``make signoff-drift_compensator SIGNOFF_CORES=12``, 03:56 to 04:35, after the partition's PASS::

    SIGNOFF PASS drift_compensator: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

====================================== ============ ============
Figure                                 dc-15        dc-16
====================================== ============ ============
setup at SS                            +29.3 ps     +18.7 ps
hold at FF / TT / SS                   +5.9 / +16.7 +5.7 / +17.8
                                       / +19.3 ps   / +23.5 ps
clock slew at TT                       32.4 ps      26.0 ps
worst data slew at SS                  257.9 ps     296.5 ps
port-register skew                     44.2 ps      32.2 ps
static IR drop                         1.67%        1.67%
power at TT, workload                  294.0 mW     294.0 mW
cells by sign-off's count              22,628       22,798
cell area without macros               4,811 um2    4,858 um2
wire length                            not recorded 446,297 um
====================================== ============ ============

The worst data slew is at ``u_pipeline1/place6915/A`` (320 ps at most). Mutants 29 of 30 and 19 of 20; survivors
``estimator.v`` line 187 (``pending_valid``) and ``mosaic_assembler.v`` line 594 (``head_load``), as in earlier runs.
Coverage 99.7% of lines and 98.6% of branches. The ``--record`` run wrote 15 figures to ``signoff.csv``.

ft-13: flat timing
------------------

``make flat-timing`` on bg-15 and dc-16, 03:34 to 03:48, beside the partition's sign-off; tables in ``flat/ft-13``.
Every endpoint is timed in every mode. Setup is +21.1 ps at SS (inside the partitions, as in ft-12) and hold +5.7 ps
at FF (``u_packer3`` into a row-buffer memory's write data). The verdict against the pending list of 02bfd19::

    flat_timing: OUTSIDE flat_budget/slow/func/u_group2/pix_*/output/min -10.8 ps at u_group2/pix_data[17]: not listed in signoff/pending
    flat_timing: OUTSIDE flat_budget/slow/shift/u_group0/scan_*/input/max -6.5 ps at u_group0/scan_in[0]: not listed in signoff/pending
    flat_timing: OUTSIDE flat_budget/slow/shift/u_group2/scan_enable/input/max -133.9 ps at u_group2/scan_enable: not listed in signoff/pending
    flat_timing: OUTSIDE flat_budget/fast/func/u_group0/cfg_*/output/min -11.3 ps at u_group0/cfg_rdata[1]: signoff/pending states -1.7 ps
    flat_timing: FAILED, 4 negative or outside (0 listed), 0 stale pending rows, 0 table or row problems; 182 slacks and 208 budget margins judged in build/flat_timing

Each entry got its row in ``signoff/pending`` with its figure and cause, and the verdict then read::

    flat_timing: PASSED, 4 negative or outside (4 listed), 0 stale pending rows, 0 table or row problems; 182 slacks and 208 budget margins judged in build/flat_timing

No flat slack is negative; the four entries are splits of positive paths between the levels:

========================================== ======= ======= ================================== ===================
Entry                                      ft-12   ft-13   Flat slack on the group            Cause
========================================== ======= ======= ================================== ===================
``u_group2`` ``pix_*`` output min, SS      inside  -10.8   hold +53.3 ps at SS, +13.4 at FF   later capture clock
``u_group0`` ``scan_*`` input max, shift   +10.9   -6.5    setup +2,322.1 ps                  north-to-south route
``u_group2`` ``scan_enable`` input max     +80.7   -133.9  setup +1,912.0 ps                  buffer chain
``u_group0`` ``cfg_*`` output min, FF      -1.7    -11.3   hold +47.6 ps                      later capture clock
========================================== ======= ======= ================================== ===================

The largest is ``scan_enable``. In shift mode the top's net reaches ``u_group2`` through nine buffers, most of them
BUFx2, 632.5 ps after the pin at SS (a session on dc-16's extracted database with the shift SDC and the port's case
value removed)::

    1459.3 ^ scan_enable (in)
    1498.2 ^ input330/Y (BUFx2_ASAP7_75t_L)
    1896.5 ^ wire7716/Y (BUFx16f_ASAP7_75t_R)
    2083.7 ^ place7646/Y (BUFx2_ASAP7_75t_L)
    2091.8 ^ u_group2/scan_enable (beamlet_group)

The shift and capture SDCs give the tester 1,450 ps on the assumption that the net takes up to 477 ps (ft-04). The
flow's SDC gives ``scan_enable`` the whole core period, so nothing in the top's flow holds the net to that figure,
and placement buffered it as a net without a critical path. The output minimum entries come from capturing registers
at the top (``u_packer2``'s, ``u_register_bank/partition_rdata[1]``) that are clocked later than the partition copy's
mean arrival, from which the top's requirement on the port is measured.

Not run
-------

- No ``make signoff`` as one make call from a clean checkout: the partition ran from ee76538 and the top from
  02bfd19, with equal partition inputs. No ``--release`` run and no ``make handoff``.
- The top's flow was not changed to hold ``scan_enable`` or the port paths above to the partition's budgets; that
  would need a new layout of the top.

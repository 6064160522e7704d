dc-06: the ECO stage on dc-05's routed top
==========================================

dc-05's sign-off missed hold on the top's scan inputs (-104.1 ps at SS), the port-register skew on one register
(52.9 ps against 50 ps) and the slew limit on 40 row-buffer pins. We read the causes and ran the ECO stage
(``make drift_compensator-eco``) on dc-05's routed database, at 10 threads.

Causes
------

- The ECO read the SDC that the flow wrote at the tree stage, whose port budgets keep the reference registers that
  the estimate chose then. On the estimate the top's registers stood at 646.5 ps at SS; on the extracted layout
  sign-off measures 598.3 ps. The chain heads of the top's scan chains in ``u_pipeline3`` arrive about 48 ps after the
  mean and their scan inputs had no delay, so their hold check lost that skew plus about 10% of the whole insertion
  (the derates, with no common path between the reference register and the capturing one). The tree stage's last
  hold rounds only look at the fast corner, where the miss was smaller.
- ``u_pipeline3/rst_n_1``, ``rst_n_2`` and ``cfg_write_2`` sit on leaves fed over a long wire from
  ``clkbuf_5_31_0_clk_regs`` (about 95 um, 57 ps); the estimate had put them inside 50 ps of the mean.

Fixes
-----

- The ECO reads the database without the flow's SDC and sources the project's flow SDC after the SPEF. Its means
  then equal sign-off's at both levels (598.3 and 362.8 ps for the top; 334.5 and 194.9 ps for bg-06, read in a dry
  run that stopped before any repair).
- Port registers further than 40 ps from the mean move to a leaf of the same branch within 45 um that arrives nearer
  (``flow/common/eco_port_clocks.tcl``). A register that has moved draws its neighbours to the same leaf. The first
  version moved none at 20 um and one at 45 um, because the order of the walk mattered; the list is now walked again
  while registers move. All three went to ``clknet_leaf_92_clk_regs`` (25.1 ps off the mean).
- The first try routed only the changed nets (401). Each router pass took about 13 minutes over the whole die, and
  the third stopped with ``DRT-1231`` (``u_mosaic_assembler/segment_slot[3].entry[3]`` SI has no access point), a pin
  on a net that the ECO had not touched. The stage now routes every net again on its old guides
  (``ECO_ROUTE_ALL``) and repairs hold to 10 ps, 4 ps more than before, for the new routes.

ECO log::

    [INFO FLW-0984] ECO: setup 26.8 ps, hold -104.6 ps, 43 slew and capacitance violations.
    [INFO RSZ-0038] Inserted 5 buffers in 6 nets.
    [INFO RSZ-0032] Inserted 486 hold buffers.
    [INFO FLW-0981] ECO: 33719 nets to route again.
    [INFO DRT-0267] cpu time = 07:56:13, elapsed time = 00:58:30, memory = 29336.26 (MB), peak = 33180.80 (MB)

The router ended with 0 markers. The stage took 66 minutes with the final report and the GDS.

Sign-off
--------

The run used a func-mode bound of 5 ns on the top's scan inputs, like the partition's (commit cfce8e2), and listed
nothing for them under crossings::

    SIGNOFF FAIL drift_compensator (not signed off): 24 passed; failed: crossings, slack, clocks, sdc; open: electrical
    fail unlisted/func: 32 crossings with no [[crossing]] entry: scan_in[39] (asynchronous) to u_group3.scan_in[7] (clk)
    fail pending/hold/*: nothing fails under the pending row drift_compensator:slack:hold/*: remove the row
    fail pending/setup/*: nothing fails under the pending row drift_compensator:slack:setup/*: remove the row
    fail pending/port_skew/*: nothing fails under the pending row drift_compensator:clocks:port_skew/*: remove the row
    fail slew/func/SS: 1 pins over; worst place7247/A 0.3869 ns (at most 0.32)
    fail limits/func: set_max_delay: 5 (at most 1)

Hold, setup under that bound, and the port skew passed. The top's limits allow no maximum delay above 1 ns, so the
bound could not stand; under the constraints without it, our own session on this database read -171.2 ps from
``scan_in[31]`` to ``u_group2/scan_in[7]`` at SS, as in dc-05. The path's long net from ``wire12050`` to
``place7247`` (164 um, 34.2 fF) is the one pin over the slew limit: 127 ps of wire at a 384.6 ps slew. The ECO's slew
repair had found it and left it.

=============================== ========================== ==========================
Figure                          dc-05                      dc-06
=============================== ========================== ==========================
Setup SS, func                  -171.3 ps (scan inputs)    +27.0 ps (5 ns scan bound)
Hold FF / TT / SS               -71.0 / -82.2 / -104.1 ps  +4.0 / +8.4 / +8.5 ps
Port-register skew SS, func     52.9 ps                    39.5 ps
Clock slew TT                   33.9 ps                    38.9 ps
Slew misses                     40 pins, up to 407.4 ps    1 pin, 386.9 ps
Router markers                  0                          0
Cells                           31,762                     32,253
IR drop                         1.61%                      1.61%
Power at TT, workload           284.2 mW                   284.2 mW
=============================== ========================== ==========================

Flat timing of bg-06 and dc-06 (tables of this run were replaced by dc-07's) met setup and hold in every mode at SS
and FF. Its budget check was within every partition budget but one: ``u_group0``'s ``cfg_*`` output minimum at FF,
38.6 ps against the 40 ps that the top promises. ``scan_enable`` now fits the partitions' 2,000 ps in shift.

dc-07: a second ECO round on dc-06, with repeaters by length
==============================================================

dc-06 left one pin over the slew limit and relied on a 5 ns func-mode bound on the top's scan inputs that the top's
limits do not allow (at most 1 ns). Under the constraints without it, ``scan_in[31]`` missed setup into
``u_group2/scan_in[7]`` by 171.2 ps at SS, on a path of two long nets: 164 um from ``wire12050`` to ``place7247``
(127 ps of wire, 384.6 ps of slew) and the last leg into the partition pin (59 ps).

Changes (commit 4e12dd9):

- The ECO's ``repair_design`` splits nets longer than 120 um (``ECO_MAX_WIRE_LENGTH``), whose slew at SS reaches the
  320 ps limit with the kit's largest buffers. Its own wire estimate had not found the 164 um net.
- The ECO reads hold again after setup and slew repair and repairs it to its margin.
- The flow times the scan inputs at the full rate again, so that the ECO repairs their setup, except chain 0's input
  (``reg_clk`` flops only), whose reading against a 1 ns bound in the flow was never seen in sign-off.
- Func mode gives the scan inputs a multicycle of 2 for setup and keeps their 550 ps budget and hold check. They are
  not read in func mode (``make scan-func-proof-drift_compensator`` passes on dc-07's netlist). The repair's own
  estimate after the repeaters still read -24.3 ps on ``scan_in[28]`` to ``u_group2``: the route from the north edge to
  a south partition's pin takes about the 450 ps that the budget leaves.

ECO log (12 threads)::

    [INFO FLW-0984] ECO: setup -171.2 ps, hold 4.0 ps, 1 slew and capacitance violations.
    [INFO RSZ-0037] Found 238 long wires.
    [INFO RSZ-0038] Inserted 238 buffers in 238 nets.
    [INFO RSZ-0051] Resized 12 instances: 9 up, 0 up match, 0 down, 3 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0032] Inserted 113 hold buffers.
    [INFO FLW-0980] ECO: after repair, setup -24.3 ps, hold 10.0 ps (the repair's own parasitics).
    [INFO DRT-0267] cpu time = 07:09:25, elapsed time = 00:49:10, memory = 30129.27 (MB), peak = 34349.18 (MB)

The router passes ended at 11,111, 1,438, 950, 42, 5, 5 and 0 markers. Two earlier starts of this round were stopped
after their repair step: the first made no repeater (11 resized cells and no fix), the second did not repair hold
after the repeaters.

Sign-off
--------

``make signoff-drift_compensator`` (every check, 10 cores, 37 minutes)::

    SIGNOFF FAIL drift_compensator (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record
    fail port_skew/func/SS/clk: 0.050263 ns (at most 0.05), u_pipeline3/cfg_wdata_1[18]$_DFF_P_/CLK at 0.6492, mean 0.599; 1 of 356 port registers over
    PASS  drc          3 of 3 items passed, 1966 s

Setup, hold, slew, crossings, constraints, DRC and LVS pass. The one failure is the port-register skew of a top
scan chain head, 0.3 ps over: with the scan inputs timed in func mode (two setup cycles), their chain heads count as
port registers again (356 against dc-06's 349). The ECO's port register search (``eco_port_clocks.tcl``) found 128
port registers, not the 356 that sign-off counts, so it did not move this one, which stood 48.3 ps off the mean in
dc-05 already. The row is listed in ``signoff/pending`` after the run, and a run of the clocks check alone
(``--only clocks``, not recorded) then read ``OPEN  clocks  23 of 24 items passed``. The search is the next fix.

=============================== ========================== ==========================
Figure                          dc-06                      dc-07
=============================== ========================== ==========================
Setup SS, func                  -171.2 ps (own session)    +23.3 ps (two scan cycles)
Hold FF / TT / SS               +4.0 / +8.4 / +8.5 ps      +3.6 / +16.1 / +24.6 ps
Port-register skew SS, func     39.5 ps (349 registers)    50.3 ps (356 registers)
Clock slew TT                   38.9 ps                    40.1 ps
Slew misses                     1 pin, 386.9 ps            none
Router markers                  0                          0
Cells (without buffers, ties)   32,253                     32,604 (22,462)
SLVT share                      --                         16.6%
IR drop                         1.61%                      1.61%
Power at TT, workload           284.2 mW                   284.2 mW
=============================== ========================== ==========================

dc-06's setup figure is under the constraints without the 5 ns bound, read in our own session; its sign-off ran
with the bound.

Flat timing and own checks
--------------------------

Flat timing of bg-06 and dc-07 (ft-05, ``runs/flat/ft-05``) meets setup and hold at every endpoint in every mode at SS
and FF: the worst setup is +15.9 ps at SS, inside ``u_group0``'s estimator, and the worst hold +3.6 ps at FF, from
``u_packer3`` into a row-buffer memory's data pin, in func and shift mode alike. The budget check is within every
partition budget but ``u_group0``'s ``cfg_*`` output minimum at FF, 38.6 ps against the 40 ps that the top promises
(``cfg_rdata[2]``); the flat hold check on those paths is met. The scan shift simulation passes every chain on dc-07's
netlist (``SCAN FLUSH PASS drift_compensator``), and so does the top's func-mode scan proof.

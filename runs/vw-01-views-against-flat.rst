vw-01: the partition's timing views against flat timing
=======================================================

The top's sign-off run dc-04, which reads the four partitions through their Liberty views, showed one of the
boundary hold misses that flat timing (ft-02) found. We timed dc-04's netlist and SPEF in OpenSTA with the project's
mode SDCs, first with the views of bg-05 as written then (this reproduces dc-04's -5.6 ps exactly), then with views
written again from bg-05's ``6_final.odb`` by the revised ``flow/common/write_views.tcl``, and compared each
boundary group with ft-02.

Causes
------

``write_timing_model`` builds the view in four ways that hid misses:

1. One clock-to-output arc per output, from the latest arrival, which the top also uses for hold. For
   ``est_data[16]`` at FF the earliest path arrives at 240.0 ps and the latest, through the queue's read pointer, at
   303.1 ps, so the arc was 61.8 ps late for hold.
2. No derates on the input constraints. The top's 5% derates apply to the view's delay arcs but not to its setup and
   hold tables, while flat timing derates the partition's own clock tree and data path. For ``cfg_addr[1]`` at FF
   (clock 186.8 ps, data 26.0 ps) that is 10.6 ps of hold.
3. The SDC's 5 fF output load stayed in the clock-to-output arcs (5.8 ps at FF), and the top counts its own load
   again.
4. Ports at zero slew and no ``max_transition`` on the pins. The clock pin's slew in the top (10 to 17 ps at FF) adds
   about 4 ps of hold, and data slews up to 710 ps at SS went unchecked.

The clock arrival at the partition pins is the same in the view timing and in flat timing (158.0 ps at
``u_group3/clk``), and the fast view read only fast libraries; ASAP7 has one set of parasitics.

Fix
---

``write_views.tcl`` now stubs out the SDC's port loads and delays while it reads the SDC, times every input's setup
and hold again with the partition's derates over clock slews of 0 to 100 ps and data slews of 0 to 400 ps (the worst
of the input's registers), adds an earliest clock-to-output arc beside the latest one (tagged ``sdf_cond :
"earliest"``, without which OpenSTA gives both arcs the first one's tables), and gives the input pins the 320 ps
``max_transition`` of the cells behind them. It stops on any arc that it does not time again. A corner takes about 1.5
minutes.

Results
-------

Worst hold slack per boundary group in func mode, ps:

======================================= ======== ======== ======== ======== ======== ========
Path (worst of the group)               Flat FF  Old FF   New FF   Flat SS  Old SS   New SS
======================================= ======== ======== ======== ======== ======== ========
u_group3 est_* (est_data[16])           -17.6    +44.6    -17.5    +5.6     +102.2   +6.2
u_group0 cfg_* (cfg_addr[1])            -16.5    -5.6     -16.9    -8.0     +13.3    -7.8
u_group2 cfg_* (cfg_addr[1])            -11.0    +0.1     -11.4    +1.1     +22.6    +1.3
u_group2 rst_n                          -11.2    +1.3     -11.5    -1.4     +21.5    -0.8
u_group0 in_* (in_line_start)           -10.8    +1.5     -11.3    +12.1    +35.8    +12.1
u_group3 scan_*                         -6.1     +1.7     -9.0     +22.4    +45.6    +27.8
======================================= ======== ======== ======== ======== ======== ========

Every register-to-register boundary group at both corners now reads within -2.5 and +1.9 ps of flat timing for hold
(the old views were up to 137 ps optimistic) and within +1.9 ps for setup (old: up to 39 ps optimistic). Scan inputs
driven from top ports read within 5.7 ps; the rest of the gap there is the top's reference register, whose mean
excludes the partitions' registers. With the new views the top's own timing shows the south copies' func-mode scan
inputs at -85.3 ps and 18 partition input pins over 320 ps of slew, as flat timing does.

Not checked: the typical corner (no flat run at TT), the views' output capacitance (no ``max_capacitance`` on
outputs), and data slews above 400 ps, which the tables extrapolate.

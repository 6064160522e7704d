ct-01: trials of a faster top clock trunk, judged at global route
===================================================================

The top carries about 4,500 hold buffers (dc-05). We read their cause as the 5% derates on clock paths that launch
and capture do not share: an input's budget counts from a reference register's early arrival, and the capturing
register's late arrival is about 10% of the whole insertion delay later, with no reconvergence credit. The trials
below tried to shorten that insertion. Each started from dc-05's placement with bg-06's views and ran the tree stage
and global route only (4 threads); none was routed. The scripts of the trials were kept on a side branch and were
not merged, so ``make`` does not rebuild them.

Causes read in dc-05's tree stage
---------------------------------

- The spine to the partition pins spent 49 to 80 ps a stage: BUFx12 every 120 um on the M5 estimate, with legs of
  about 70 um to the taps. Estimating every clock wire on M7, even at double width, moved the north pins only from
  313 to 273 ps.
- The ``clk`` port (modelled as a BUFx2 by the interface constraints) drove both the spine and the top's tree root
  about 170 um away. Taking the tree root off the port net made the pins 53 ps earlier.
- The top's own tree takes about 370 ps from its root, about eight levels of BUFx12. The branches behind clock gates
  carry up to six of the tree builder's delay buffers, and 144 registers land about 47 ps late.
- The partitions' registers stand their own 295 ps of insertion (the views) behind the pins, and the north pins
  cannot be reached much before 300 ps, so the top's mean arrival cannot go much below 600 ps at SS while it stays
  balanced against them.

Trials
------

1. A trunk of BUFx16f every 60 um from the port, which feeds the partition pins and the top's tree root, and root
   balancing with a 12 ps window (half a delay buffer).
2. The same with BUFx12f.
3. Trial 2 and a trim of the late gated branches (their delay buffers removed where they stood above the mean).
4. A probe without any balancing between the top and the partitions.

=========================================== ================ ================ ================ ================ ================
Figure (flow estimate)                      dc-05            1                2                3                4
=========================================== ================ ================ ================ ================ ================
Partition pins before delays, SS (S / N)    236.0 / 374.5    168.1 / 316.5    162.4 / 304.7    162.4 / 304.7    162.4 / 304.7
Top mean arrival SS / FF, tree stage        646.5 / 390.1    610.9 / 373.9    608.1 / 368.8    606.7 / 368.1    480.9 / 295.2
Top registers SS at global route, min-max   633.5-730.0      596.1-684.5      592.7-680.8      594.3-689.8      not run
Hold buffers, tree stage                    4,515            4,614            4,566            4,607            4,411
Hold buffers, global route                  26               9                190              66               not run
Worst setup SS / FF, global route           -600.5 / -254.7  +3.8 / +176.2    +5.2 / +177.9    -2.7 / +172.3    not run
Worst hold SS / FF, global route            -77.7 / -42.6    +19.0 / +5.1     +19.3 / -5.1     +18.8 / -4.5     not run
=========================================== ================ ================ ================ ================ ================

dc-05's setup and hold at global route are on the scan inputs under the flow's old constraints; in trials 1 to 3
they are gone, for a reason that was not found. Trial 2's FF hold miss is on one row-buffer data pin (dc-05 had eight
such pins at -6.2 ps). The trunk lowered the top's mean arrival by 38 ps at SS, and the wider window ended the
overshoot of dc-05, but no trial took the hold buffers down: about 63% of them sit on the detector inputs (about 5.5
per bit), about 615 on scan hops between leaves, and the rest inside the assembler and the register bank. Even the
probe, 127 ps earlier at SS, took only 137 buffers off the detector inputs.

Not tried: a routed trunk on M7 with its own rule (this OpenROAD has no layer range per net, and the estimate has one
clock RC), regional trees fed from the trunk, and a balance target below the partitions. The hold buffers stay an
open item (``top_cells`` in ``signoff/pending``) with these three attempts.

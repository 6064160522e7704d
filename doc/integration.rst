Drift compensator integration notes
===================================

The drift compensator is delivered as one hardened block, ``drift_compensator``, in ASAP7. It holds four placed
copies of the hardened partition ``beamlet_group``, the row buffer and the mosaic assembler, and it is routed up to
M9 with its own supply mesh. The chip therefore sees one rectangle with signal pins on its south, west and north
edges and supply straps on M9 over the whole die. What the block does, and what is seen at its ports and registers,
is in the Drift compensator specification and the Drift compensator interface. These notes add what a team needs to
place the block in a chip. Each figure names the run that made it: bg-12 (partition), dc-13 (top) and ft-11 (flat
timing) are the one ``make signoff`` from a clean checkout that release 1.1 carries; figures of earlier runs (bg-05,
dc-04, bg-07, dc-08, ft-02 and others) stand where that run did not measure again.

**Release 1.1 is signed off**: SIGNOFF PASS at both levels in the release run and under ``--release`` on its
databases. What stays open is listed under Open items below.

Outline and pins
----------------

The outlines, the placement of the four partitions and the sides of every pin group are those of the specification
(section Floorplan). We give here the coordinates that the routed databases have, in um from the south-west corner
of each level's die. Pins are 0.024 x 0.24 um shapes at the die edge.

Top pins (dc-04):

=========================================== ====== ===== ===================
Pins                                        Edge   Layer Span (um)
=========================================== ====== ===== ===================
``det0_*``                                  south  M5    x 116.988 to 143.100
``det1_*``                                  south  M5    x 145.980 to 172.092
``clk``                                     south  M5    x 174.252
``rst_n``                                   south  M5    x 175.692
``mosaic_*``                                south  M5    x 177.900 to 198.156
``det2_*``                                  south  M5    x 203.964 to 230.076
``det3_*``                                  south  M5    x 232.956 to 259.068
``reg_*``                                   west   M4    y 229.980 to 240.108
``scan_in``, ``scan_out`` [8] to [23]       north  M5    x 118.476 to 147.468
``scan_mode``                               north  M5    x 151.788
``scan_enable``                             north  M5    x 156.060
``scan_in``, ``scan_out`` [0] to [7]        north  M5    x 160.332 to 224.268
``scan_in``, ``scan_out`` [24] to [39]      north  M5    x 228.588 to 257.580
=========================================== ====== ===== ===================

The order inside each bus is fixed by the pin script and runs from west to east on the south edge:

- detector stream k: ``detk_valid``, ``detk_line_start``, ``detk_subfield_end``, then ``detk_data[0]`` to
  ``detk_data[63]``
- mosaic output: ``mosaic_valid``, ``mosaic_ready``, ``mosaic_row_start``, ``mosaic_row_end``, ``mosaic_header``,
  then ``mosaic_data[0]`` to ``mosaic_data[63]``

The register port runs from south to north as ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_write``,
``reg_addr[0]`` to ``[15]``, ``reg_wdata[0]`` to ``[31]``, ``reg_ack``, ``reg_rdata[0]`` to ``[31]``. On the north
edge each chain's input stands beside its output, in chain order from west to east within each span.

The partitions stand at the corners of the top's core (dc-04):

========== ==================== ==================
Instance   Origin (um)          Orientation
========== ==================== ==================
u_group0   2.160, 2.160         R0
u_group1   2.160, 240.960       R0
u_group2   260.496, 2.160       MY (DEF ``FN``)
u_group3   260.496, 240.960     MY (DEF ``FN``)
========== ==================== ==================

All 263 signal pins of the partition are M4 shapes on its east edge (x = 113.4 um in its own frame), so the mirrored
copies present them on their west edge, toward the spine. Partition pins in its own frame (bg-05's LEF):

=============== ==================== ==============================================================================
Group           y (um)               Pins from south to north
=============== ==================== ==============================================================================
stream input    6.768 to 77.088      ``in_valid``, ``in_line_start``, ``in_subfield_end``, ``in_data[0]`` to ``[63]``
configuration   81.648 to 108.864    ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``, ``cfg_done``,
                                     ``cfg_rdata``
clock           113.376              ``clk``
reset           115.632              ``rst_n``
test            119.040 to 132.672   ``scan_enable``, ``scan_in[0]`` to ``[7]``, ``scan_out[0]`` to ``[7]``
estimate output 137.184 to 162.144   ``est_ready``, ``est_valid``, ``est_data``
pixel output    166.704 to 219.984   ``pix_ready``, ``pix_valid``, ``pix_line_end``, ``pix_line_first``, ``pix_data``
=============== ==================== ==============================================================================

Buses run from bit 0 upward.

Every metal layer up to M9 is used over the whole top, and the M8 and M9 supply mesh covers the die, so no chip
signal should be routed over the block.

Power grid
----------

Both levels have one supply, VDD and VSS, at 0.70 V nominal.

===================== ============================================================================================
Level, layer          Straps
===================== ============================================================================================
partition M1, M2      rails on every row, 0.018 um wide at 0.54 um
partition M5          0.12 um wide, VDD and VSS 0.072 um apart, every 5.4 um
partition M6 (pins)   0.288 um wide, VDD and VSS 0.096 um apart, every 5.4 um, east to west across the core
                      (x 1.08 to 112.32 um): 42 VDD and 42 VSS pins
top M5, M6            the partition's widths and pitch, over the top's own logic
top M7                0.544 um wide at a pitch of 10.8 um, north to south across the whole core, partitions included
top M8, M9 (M9 pins)  1.6 um wide, one VDD and one VSS every 6 um, M9 north to south over the core's height:
                      61 VDD and 62 VSS pins
===================== ============================================================================================

The top's M7 straps cross the partitions' M6 pins, and the top's power grid script adds the V6 vias there (cut pitch
0.34 by 0.08 um, for the kit's via spacing rule). The M9 straps are aligned to the bump array, which is given with
its feed points in the Bump model (sections Array and Mesh under the bumps). The chip must put its bumps on that
array, or the top's drop has to be measured again with the chip's own feed points.

The 3% static drop is shared between the levels as the specification gives (section Budgets). Measured by sign-off:

=============================== ===================================== ============
Level                           Static drop                           Run
=============================== ===================================== ============
partition, from its M6 pins     0.48% (3.34 mV)                       bg-12
top, from the bump feed points  1.60% (11.2 mV) on VDD, 1.00% on VSS  dc-13
both levels, on VDD             2.08%                                 bg-12, dc-13
=============================== ===================================== ============

These drops do not include the package and bumps themselves. The power behind them is 57.2 mW for a partition (35.0
mW of it in its six memories, bg-12) and 283.8 mW for the top with its four partitions (272.1 mW of it in macros,
dc-13), at TT with the workload bench's activity. The memories are abstracts (see Views), so these power and drop
figures are estimates.

Clocks
------

``clk`` enters on the south edge and ``reg_clk`` on the west edge. The structure of both trees is in the
specification (section Floorplan, Top). Every port budget of the top counts from the mean clock arrival at the
top's own registers. The budgets hold when the chip's registers on the block's ports are clocked in phase with
those registers, so the chip's tree must drive ``clk`` early by the top's insertion delay below, and ``reg_clk``
likewise.

Mean clock arrival at the registers behind each clock pin, in ps:

=============================================== ======= ======= ======= =====
From, to                                        SS      TT      FF      Run
=============================================== ======= ======= ======= =====
top ``clk`` pin, the top's registers            585.0   437.8   353.1   dc-13
top ``reg_clk`` pin, its registers              644.6   475.9   374.7   dc-13
partition ``clk`` pin, its registers (views)    299.3   224.7   182.3   bg-12
partition ``clk`` pin, its registers (sign-off) 339.8   248.8   197.6   bg-12
=============================================== ======= ======= ======= =====

The sign-off figures include the SDC's driving cell at the pin (BUFx2_ASAP7_75t_R). The views leave it out, because
the level above times its own drivers, and their figures are the ``*.insertion`` files and the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of the partition's Liberty views. The registers on port
paths stand within 36.1 ps of the mean at the top in func mode (dc-13) and 21.7 ps in the partition (bg-12).

A partition expects its ``clk`` pin to be driven early by its own insertion delay, so that its registers meet the
registers around it. Its port budgets count from the mean arrival at its registers. The pin loads 7.5 fF at SS and
8.0 fF at FF (bg-05's views). Inside the top each partition pin has a branch of its own from ``clk``. The top's tree
stage placed the four pins at 310.1 to 321.2 ps after ``clk`` at SS (183.9 to 206.7 ps at FF), which puts the
partitions' registers at about 614.8 ps against 618.6 ps for the top's own registers (dc-04, tree stage, before
extraction).

Resets and register port
------------------------

``rst_n`` and ``reg_rst_n`` are asynchronous at the pins and need no timing from the chip beyond their minimum
lengths, which the specification gives (section Clocks, resets and modes). In func mode each is bounded to 1.0 ns
from its pin to the first stage of its synchronizer (``set_max_delay -ignore_clock_latency``) and has no hold check.
The bound counts from the clock's source edge, so that it holds the delay from the pin alone: counted from the mean
clock arrival, as the data ports are, it lost the whole insertion delay (run dc-09: 776 ps of the 1.0 ns).
In shift and capture, where ``scan_mode`` bypasses the synchronizers, both are timed as data with 2 ns outside the
block. A partition's ``rst_n`` is a synchronous input, timed like its other inputs.

The register port's signals are synchronous to ``reg_clk`` and follow the handshake of the interface (section
Register port handshake). Their input and output delays are those of the specification (section Budgets), counted
from the mean arrival at the ``reg_clk`` registers. Paths between ``clk`` and ``reg_clk`` inside the block end on
synchronizers or on bundled registers and are bounded to 1.0 ns.

Every input is timed as driven by BUFx2_ASAP7_75t_R and every output as loaded by 5 fF, at both levels. A longer
wire at the chip needs a buffer next to the pin.

Scan
----

The block has 40 chains, numbered as the specification gives (section Scan). Chains 0 to 7 are the top's own: chain
0 holds the 87 ``reg_clk`` flops, and chains 1 to 7 896 ``clk`` flops each (dc-08). Chains 8 to 39 pass through the
partitions, 1,612 or 1,613 flops each (bg-07). The kit's
scan flop has only an inverted output, so each flop inverts the data that it shifts. The scan shift simulation
(``make scan-flush-drift_compensator``) prints each chain's length and parity from the final netlist.

The modes and the levels of ``scan_enable`` and ``scan_mode`` in each are those of the specification (section
Clocks, resets and modes). In shift and capture every port is timed with 2 ns outside the block. No chain crosses
from one clock to the other, so none needs a lockup latch (dc-08).

Constraints and the partition budget
------------------------------------

Each level has one SDC per mode (``func``, ``shift``, ``capture``) that sets the clocks, the uncertainties and the
case analysis, then sources the level's interface file. The interface file holds the derates, the drivers and loads,
and the port budgets. A fifth file, the flow's SDC, leaves ``scan_enable`` (and at the top ``scan_mode``) free so
that the flow repairs the shift paths too. The partition's views were written from its flow SDC.

The partition's constraint set is its three mode files over ``beamlet_group_interface.sdc``. Its budgets were set
once from flat timing of the four placed copies (run ft-03, on bg-05 and dc-04), with a 50 ps setup margin and a
20 ps hold margin. The table, the measured figures per copy and the derivation of the margins are in the
specification (section Floorplan, Partition port budget). All budgets count from the mean clock arrival at the
partition's registers. A negative minimum delay (stream input -20 ps, estimate outputs -120 ps, pixel outputs -50
ps, configuration inputs -30 ps) is held by the partition; a positive one (``pix_ready`` 30 ps, ``est_ready`` 10 ps,
``cfg_rdata`` and ``cfg_done`` 40 ps, ``scan_out`` 20 ps) is a promise of the top, which flat timing checks.
``scan_enable`` keeps 60% of the period inside. In func mode the scan inputs are bounded by the test
period without a hold check, because every scan flop takes D while ``scan_enable`` is low; a proof on the final
netlist backs the exception. The same set holds for
all four copies.

The SDCs must be read from a folder in which ``constraints/`` holds them (the repository or ``build/handoff``),
because each mode file sources its interface file by that path. Every interface file sources
``/opt/signoff/sdc.tcl``, which comes with the sign-off command and provides ``at_mean_arrival``. It measures the
mean arrival when the SDC is read, so the parasitics must be read first and ``::clock_tree_built`` set to 1 (or the
clocks propagated). Without a built tree it returns ``-clock clk`` alone, and the budgets then count from the clock
source.

Views
-----

``make handoff`` copies the views of one ``make signoff`` run into ``build/handoff``:

================================================ ==============================================================
File                                             Content and use
================================================ ==============================================================
``drift_compensator/drift_compensator.gds``      the top's layout with the partition's layout merged in (one
                                                 ``beamlet_group`` cell placed four times)
``drift_compensator/drift_compensator.v``        the top's final netlist, with ``beamlet_group`` and the memories as
                                                 cells
``drift_compensator/drift_compensator.spef``     the top's parasitics, partitions excluded
``beamlet_group/beamlet_group.gds``              the partition's layout alone
``beamlet_group/beamlet_group.v``                the partition's final netlist, the module that the top instantiates
``beamlet_group/beamlet_group.spef``             the partition's parasitics, read once per copy
``beamlet_group/beamlet_group.lef``              the partition's abstract: outline, pins, M6 supply pins, blockages
``beamlet_group/beamlet_group_CORNER.lib``       timing models at slow, typical and fast, clock tree folded in
``beamlet_group/beamlet_group_CORNER.insertion`` mean clock arrival at the partition's registers, in ps
``constraints/*.sdc``                            the SDCs of both levels
``flat_timing/CORNER_MODE.tsv``                  worst setup and hold slack of each copy per port group, at SS and FF
                                                 in every mode
``manifest.json``, ``SHA256SUMS``                what was copied, from where, when and at which commit
================================================ ==============================================================

The corners are slow (SS, 0.63 V, 100 C), typical (TT, 0.70 V, 25 C) and fast (FF, 0.77 V, 0 C). ASAP7 has one
set of extraction rules, so each level has exactly one SPEF and it serves every corner. There are no RC corners.

The memories (``fakeram_256x64`` in the partition, ``fakeram7_256x256`` at the top) are abstracts of the kit: a LEF
and a typical Liberty view, without layout. The GDS holds them as empty cells, which the flow allows, and which
``make handoff`` checks to be the only empty cells. The chip must replace them with real memories of the same
outline and pins. Their timing is derated by 10% instead of 5%, and every figure that rests on them is an estimate.

No LEF or Liberty view of the top is written. To time the block in a chip, read it flat as
``scripts/flat_timing.tcl`` does. Read both netlists and link ``drift_compensator``, read the top's SPEF first and
then the partition's once for each copy with ``read_spef -path u_groupN`` (OpenSTA joins a partition's port nets to
the top's only where those are already read), set ``::clock_tree_built`` to 1 and read the mode's SDC. The top's
own SDC cannot name the partition's memories, so their 10% derate is set again after it.

The partition's Liberty views carry, for every input, setup and hold tables timed with the partition's own 5%
derates over clock pin slews of 0 to 100 ps and data pin slews of 0 to 400 ps, and for every output a latest and an
earliest clock-to-output arc (the earliest tagged ``sdf_cond : "earliest"``). Input pins carry a 320 ps
``max_transition``. Timed through these views, the top reads every register-to-register boundary path within 2.5 ps
of flat timing (run vw-01); the views written before that run missed most of the boundary hold misses.

The manifest holds these fields:

============================ ========================================================================================
Field                        Meaning
============================ ========================================================================================
``handoff_written``          when the hand-off was written (UTC)
``commit_at_handoff``        ``git rev-parse HEAD`` of the checkout
``tree``, ``changed_paths``  ``clean`` or ``dirty``, and the paths that ``git status`` lists
``levels``                   per level, its results folder, when its synthesis started, its final database, and
                             ``commits_after_synthesis``, the commits that changed the level's RTL, constraints or
                             flow after its synthesis started
``parasitics``, ``memories`` the notes on the single extraction and on the memory abstracts
``cells_without_layout``     the empty cells of each GDS
``files``                    per file: ``path``, ``kind``, ``size``, ``sha256``, ``source`` (the build file copied),
                             ``from`` (the database it was written from), ``made_by`` (the make target and step),
                             ``written`` (the source's date) and ``corner``
============================ ========================================================================================

``make handoff`` fails, and copies nothing, when a view is missing or older than its database, when a partition
view's log names another database than ``6_final.odb``, when a partition view is newer than the top's synthesis
(the top was then built on other views), when a level's synthesis started again after its final database, when a
flat timing table is a trial or names other netlists, and when the GDS of either level lacks the partition's layout
or has an empty cell that is not a memory. The commit is that of
the checkout at hand-off. ``make signoff`` writes the hand-off as its last step, so there it is the run's commit,
and ``commits_after_synthesis`` shows where the databases are older than the sources. Sign-off lists the sha256 of
its input files in its ``report.json``, so each GDS and view can be matched to the sign-off run that judged it. The
hand-off of release 1.1 was written by ``make handoff`` at commit 9951afd from a clean tree, on the build folder
of bg-12 and dc-13 (one uninterrupted ``make signoff`` from a clean checkout of 2b807e3); ``commits_after_synthesis``
is empty at both levels, and ``manifest.json`` has sha256
``db6a7c87f611d38e7d4b5e0f86f1bac5ceaed19ffe065f793b41079f7840eff8``. Its views are that run's: the GDS, netlist
and SPEF of both levels, the partition's LEF and its Liberty views at SS, TT and FF (byte for byte those of bg-10
and bg-11), both levels' SDCs, and ft-11's flat timing tables. The hand-off of release 1.0 was written at 368d671
from the build folder of bg-07 and dc-08.

Open items
----------

The sign-off misses among them stand in ``signoff/pending`` with their figures, and all are in the README's status.

- Flat timing (ft-11): the ``pix_*`` input maximum of ``u_group1`` at SS lies 9.3 ps outside the partition's
  budget (``pix_ready``), the only one of 112 group and copy entries outside; flat setup is met there. The top is
  timed against the partition's views, and nothing in the top's flow holds the outside part of a partition port
  path to the partition's budget. The least margin inside is +6.3 ps (``cfg_*`` output minimum of ``u_group0`` at
  FF).
- Top hold buffers: 5,053 from the tree stage, 937 from global route and 1,418 from the ECO (dc-13, counted in the
  databases; dc-11 5,442, 128 and 80), from the 5% derates on an insertion delay that launch and capture do not
  share. A faster clock trunk lowered the insertion by 38 ps but not the count (ct-01).
- In func mode the top's scan inputs get a second cycle for setup (they are not read there); the route from the
  north edge to a south partition's scan pin takes about the whole cycle that their 550 ps budget leaves (dc-07,
  dc-08). The flow's SDC gives them the same cycle.
- Size: 51,964 cells per partition without buffers (bg-12) and 34,258 at the top (dc-13), about twice the
  estimates, with the die grown to the outline that the specification gives.
- The memories are abstracts, and the top has no LEF or Liberty view (see Views).

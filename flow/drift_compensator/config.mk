export PLATFORM = asap7
export DESIGN_NAME = drift_compensator
export DESIGN_NICKNAME = drift_compensator

# SYNTHESIS
export VERILOG_FILES = $(DRIFT_COMPENSATOR_FILES)
export SDC_FILE = constraints/drift_compensator_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# LIBRARIES
# The partition and the row buffer memories are read after the cells, because the first library read sets the
# SDC's units (ps and fF). The memories have a typical view only, which serves both corners.
export BEAMLET_GROUP_LEF = $(BEAMLET_GROUP_VIEWS)/beamlet_group.lef
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(BEAMLET_GROUP_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(BEAMLET_GROUP_VIEWS)/beamlet_group_slow.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
    $(BEAMLET_GROUP_VIEWS)/beamlet_group_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
    $(BEAMLET_GROUP_VIEWS)/beamlet_group_fast.lib

# FLOORPLAN
export DIE_AREA = $(shell tclsh $(DESIGN_DIR)/outline.tcl $(BEAMLET_GROUP_LEF) die)
export CORE_AREA = $(shell tclsh $(DESIGN_DIR)/outline.tcl $(BEAMLET_GROUP_LEF) core)
export FOOTPRINT_TCL = $(DESIGN_DIR)/pins.tcl
export PIN_LAYER_HORIZONTAL = M4
export PIN_LAYER_VERTICAL = M5
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/../common/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macros.tcl
export ROW_BUFFER_LANE = 36
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl
export BUMP_PITCH = 30
export BUMP_PAD = 16
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
# The placer's own congestion estimate counts the unbuffered clock and scan enable nets across the whole spine, and
# its routability mode spent 40 rounds on it. A global route of a placement without that mode had no overflow.
export PLACE_DENSITY = 0.55
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(DESIGN_DIR)/detail_place.tcl
export SCAN_CHAINS = 8
export SCAN_ENABLE = scan_enable
export SCAN_IN = scan_in
export SCAN_OUT = scan_out
export SCAN_PORT_SIDE = north
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L
export SCAN_SYNC_FIRST = */u_sync/stage1* */u_*_sync/stage1*
# Each chain holds one clock's flops. The register port's reg_clk flops make chain 0, whose ports the interface
# constraints count from reg_clk.
export SCAN_CLOCK_ORDER = reg_clk clk

# CLOCK TREE
# The register tree is built as in the partition (flow/common/cts_pre.tcl and cts_post.tcl). The partitions' clock
# pins get a branch of their own up the spine, and the top's tree is delayed at its root until its registers meet
# the partitions' registers (cts_partitions.tcl), from the insertion delay that comes with the partition's views.
# Before that, the branches behind the top's clock gates are brought to its registers' mean (cts_gates.tcl).
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(DESIGN_DIR)/../common/cts_pre.tcl
export POST_CTS_TCL = $(DESIGN_DIR)/../common/cts_post.tcl
export CTS_MACRO_TCL = $(DESIGN_DIR)/cts_partitions.tcl
export CTS_SDC = constraints/drift_compensator_flow.sdc
export CTS_ROOT_PORTS = clk reg_clk
# Each memory's own leaf buffer stands this far off the memory (cts_post.tcl).
export MEMORY_CLOCK_HALO = $(MACRO_ROWS_HALO_X)
export SKIP_CTS_REPAIR_TIMING = 1
export PARTITION_CLOCK_STEP = 120
export PARTITION_INSERTION_SLOW = $(BEAMLET_GROUP_VIEWS)/beamlet_group_slow.insertion
# GATED BRANCHES (cts_gates.tcl)
# Branches behind clock gates further than this many ps from the top's mean arrival at SS, on the tree stage's
# estimate, are lifted up the tree or delayed.
export CTS_GATE_WINDOW = 12
export CTS_GATE_DELAY_CELL = BUFx4_ASAP7_75t_L
# The step of one delay buffer in front of a gate at SS on the tree stage's estimate, until measured on those in
# place: on a copy of dc-11's tree stage they moved their branches by 32.8 to 33.5 ps.
export CTS_GATE_DELAY_PS = 33
# A net takes lifts of pins within 20 um of its own pins in a round, and 4 at most in all.
export CTS_GATE_LIFT_DISTANCE = 20
export CTS_GATE_LIFT_LOADS = 4

# TIMING REPAIR AND ROUTING
export HOLD_SLACK_MARGIN = 10
# Slew is repaired to 15% under the limit. The flow's last repair reads global-route wires: a BUFx16f net of 69
# loads in the row buffer that it held to 320 ps read 356 ps at FF on the extracted parasitics, 11% over (dc-09).
export SLEW_MARGIN = 15
# The tree stage's last hold buffers go only where the setup slack at the slow corner is at least this, in ps.
export HOLD_LEFT_SETUP_FLOOR = 30

# The router stops after 30 rounds, so that a run that does not converge ends with its markers reported.
export DETAILED_ROUTE_END_ITERATION = 30

# ECO
# The ECO routes every net again on its old guides, which moves slack by a few ps. On extracted parasitics, hold
# is repaired to 15 ps at the top (10 ps in the partition: the 6 ps that flat timing was seen to lose inside a
# block, and 4 ps for the new routes). In run ct-02, repaired to 10 ps, hold read +2.5 ps on the extraction of the
# new routes (the threshold-voltage ECO's figure, which equalled sign-off's in dc-11: +8.7 ps there), and flat timing
# read -0.1 ps at FF on a scan input.
export ECO_ROUTE_ALL = 1
export ECO_HOLD_MARGIN = 15
# Setup is repaired to 10 ps as well: repaired to 0 ps, the partition's worst path (+1.9 ps on the repair's own
# parasitics) read -3.8 ps at sign-off once every net was routed again (run bg-07, release 1.0).
export ECO_SETUP_MARGIN = 10
# A margin does not cover a path that the repair misjudges: with 10 ps, a pin swap put the partition's worst path at
# +18.0 ps on the repair's estimated wires, and it read -3.7 ps once routed and extracted (bg-08).
# The threshold-voltage ECO then times the extracted result as sign-off does (on bg-07's worst path the flow's final
# report and sign-off agreed within 0.01 ps). Cells on paths with less than 3 ps of setup take their SLVT twins,
# whose pin capacitances it times; no wire changes. A swap may not bring a hold path below the ECO's 10 ps (or below
# its slack before the swap, where that was less).
export ECO_VT_SETUP_MARGIN = 3
export ECO_VT_HOLD_MARGIN = 10
# Sign-off holds the registers on port paths within 5% of the period (50 ps) of the mean clock arrival. The ECO moves
# one that routing left more than 40 ps off to a leaf net of its branch within 45 um whose registers arrive nearer
# (in dc-05 the nearest such leaf of the top's register tree stood 30 to 45 um from the two that were off).
export ECO_PORT_SKEW = 50
export ECO_PORT_SKEW_MARGIN = 10
export ECO_PORT_MOVE_DISTANCE = 45
# Inputs whose paths are not port paths in the functional mode: the test controls that it holds by case analysis,
# and the two resets, which enter through synchronizers under a bound that ignores clock latency. Without them the
# search finds 439 registers on dc-07 (dry run), as many as sign-off counts there: 356 on clk and 83 on reg_clk.
export ECO_PORT_HELD = scan_enable scan_mode rst_n reg_rst_n
# The ECO's slew repair judges the nets it adds on its own wire estimate, which read the row buffer's net above 11%
# short of its extracted slew (dc-11), and its own routing of every net moved a load's slew by 22% (dc-12, 269.1 to
# 327.1 ps at FF on net5195 of u_mosaic_assembler). It repairs every net whose slew lies within 25% of the limit.
export ECO_SLEW_MARGIN = 25
export ECO_SLEW_BUFFER = BUFx12f_ASAP7_75t_R
export ECO_SLEW_PINS = 2000
# Nets longer than this get repeaters in the ECO: at SS a BUFx16f's 164 um net reached 387 ps of slew against 320.
export ECO_MAX_WIRE_LENGTH = 120

# GDS
export ADDITIONAL_GDS = $(BEAMLET_GROUP_GDS)

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(DESIGN_DIR)/layer_rc.tcl

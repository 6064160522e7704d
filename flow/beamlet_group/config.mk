export PLATFORM = asap7
export DESIGN_NAME = beamlet_group
export DESIGN_NICKNAME = beamlet_group

# SYNTHESIS
export VERILOG_FILES = $(BEAMLET_GROUP_FILES)
export SDC_FILE = constraints/beamlet_group_flow.sdc
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
# Flat synthesis, because kept modules with signed ports give a netlist that OpenROAD's reader refuses.
export SYNTH_HIERARCHICAL = 0

# LIBRARIES
# The memory view is read after the cells, because the first library read sets the SDC's units (ps and fF).
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
# Sized from the trial synthesis at 7 lags: 13,127 um2 of cells, taps and memories after the scan swap at 53% give
# a core of about 24,800 um2. The die is 2:1 with its long edges north to south, on the site and row grid, with a
# 1.08 um margin to the core: 111.24 x 224.64 um of core.
export DIE_AREA = 0 0 113.4 226.8
export CORE_AREA = 1.08 1.08 112.32 225.72
export FOOTPRINT_TCL = $(DESIGN_DIR)/pins.tcl
export PIN_LAYER_HORIZONTAL = M4
export PIN_LAYER_VERTICAL = M5
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/../common/scan_replace.tcl
export SCAN_ENABLE = scan_enable
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MACRO_CHANNEL = 14
export MACRO_STACK_GAP = 0.48
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(DESIGN_DIR)/detail_place.tcl
export SCAN_CHAINS = 8
export SCAN_IN = scan_in
export SCAN_OUT = scan_out
export SCAN_PORT_SIDE = east
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L

# CLOCK TREE
# A tree of BUFx12 with its wires estimated on M5. The memories' clock pins are taken off before the tree and hung on
# its leaves after it (flow/common/cts_pre.tcl and cts_post.tcl), and timing is repaired there against the SDC read
# again with the tree built, so that the port budgets count from the registers' mean clock arrival.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(DESIGN_DIR)/../common/cts_pre.tcl
export POST_CTS_TCL = $(DESIGN_DIR)/../common/cts_post.tcl
export CTS_SDC = constraints/beamlet_group_flow.sdc
export SKIP_CTS_REPAIR_TIMING = 1
# Leaf nets whose loads lie across a memory column from their buffer get a second buffer beside those loads
# (flow/common/clock_split.tcl).
export CLOCK_SPLIT_COLUMNS = 1
# The second buffer stands this far off the column, the memories' halo (the flow erases MACRO_ROWS_HALO_X by then).
export CLOCK_SPLIT_HALO = $(MACRO_ROWS_HALO_X)
# Each memory's own leaf buffer stands this far off the memory (cts_post.tcl).
export MEMORY_CLOCK_HALO = $(MACRO_ROWS_HALO_X)

# TIMING REPAIR AND ROUTING
# Hold is repaired with 10 ps to spare at both corners: flat timing reads a partition's hold 4 to 6 ps worse than
# the partition alone.
export HOLD_SLACK_MARGIN = 10
# The tree stage's last hold buffers go only where the setup slack at the slow corner is at least this, in ps.
export HOLD_LEFT_SETUP_FLOOR = 30

# The router stops after 30 rounds, so that a run that does not converge ends with its markers reported.
export DETAILED_ROUTE_END_ITERATION = 30

# ECO
# The ECO routes every net again on its old guides, which moves slack by a few ps. On extracted parasitics, hold
# is repaired to 10 ps: the 6 ps that flat timing was seen to lose inside a block, and 4 ps for the new routes.
export ECO_ROUTE_ALL = 1
export ECO_HOLD_MARGIN = 10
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
# Inputs whose paths are not port paths in the functional mode: the scan enable, which it holds by case analysis.
# The reset is a timed input here, with a budget of its own.
export ECO_PORT_HELD = scan_enable
# Slew is repaired to 5% under the limit in the ECO. Load pins that the extraction reads within the margin and the
# repair leaves on their net move to a buffer of this kind.
export ECO_SLEW_MARGIN = 5
export ECO_SLEW_BUFFER = BUFx12f_ASAP7_75t_R
export ECO_SLEW_PINS = 2000
# Nets longer than this get repeaters in the ECO: at SS a BUFx16f's 164 um net reached 387 ps of slew against 320.
export ECO_MAX_WIRE_LENGTH = 120
# Wiring that replaces the ECO's for the nets that the file holds (flow/common/eco_wires.tcl): sign-off's routing check
# of bg-14 found one M3 corner spacing between net7061 and _034168_ in the ECO's routing, where the router's own count
# ended at 0 violations. The file is written by flow/beamlet_group/eco_wires.py, which states the change. A new route
# of the whole partition on the ECO's guides, with those two nets' wires destroyed, stopped with DRT-1231 on pins of
# other nets after 954 markers in its first pass and no fall in two more.
export ECO_WIRE_PATCH = $(DESIGN_DIR)/eco_wires.def
export ECO_WIRE_CHECK_BOX = 74.0 201.5 77.5 204.5

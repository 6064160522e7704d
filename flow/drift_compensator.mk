# DRIFT_COMPENSATOR FLOW
FLOW_HOME ?= /opt/orfs/flow
DRIFT_COMPENSATOR_WORK = build/drift_compensator
DRIFT_COMPENSATOR_RESULTS = $(DRIFT_COMPENSATOR_WORK)/results/asap7/drift_compensator/base
DRIFT_COMPENSATOR_THREADS ?= 4

# The partition is a hardened block. Its RTL stays in the design's file list, but the top's synthesis takes it from
# its Liberty view, so the partition's own files are left out here.
DRIFT_COMPENSATOR_FILES ?= $(filter-out rtl/group/%,$(shell python3 -c 'import json; \
    print(" ".join(json.load(open("designs/drift_compensator.json"))["files"]))'))
BEAMLET_GROUP_VIEWS ?= build/beamlet_group/views
BEAMLET_GROUP_GDS ?= build/beamlet_group/results/asap7/beamlet_group/base/6_final.gds

# DFFHQx4 has no scan twin. The platform sets DONT_USE_CELLS with '=', so it is given on the command line.
DRIFT_COMPENSATOR_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=flow/drift_compensator/config.mk WORK_HOME=$(DRIFT_COMPENSATOR_WORK) \
    NUM_CORES=$(DRIFT_COMPENSATOR_THREADS) DRIFT_COMPENSATOR_FILES="$(DRIFT_COMPENSATOR_FILES)" \
    BEAMLET_GROUP_VIEWS=$(BEAMLET_GROUP_VIEWS) BEAMLET_GROUP_GDS=$(abspath $(BEAMLET_GROUP_GDS)) \
    DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*"

.PHONY: drift_compensator-synth drift_compensator-floorplan drift_compensator-place drift_compensator-check \
    drift_compensator-reports drift_compensator-sources drift_compensator-cts drift_compensator-grt \
    drift_compensator-route drift_compensator-finish drift_compensator-gds drift_compensator-layout drift_compensator-eco \
    drift_compensator-eco-wires drift_compensator-clock-groups

drift_compensator-synth:
	$(DRIFT_COMPENSATOR_ORFS) clean_synth
	$(DRIFT_COMPENSATOR_ORFS) synth

# The floorplan reads the SDC afresh, so that a change of the constraints needs no new synthesis.
drift_compensator-floorplan:
	cp constraints/drift_compensator_flow.sdc $(DRIFT_COMPENSATOR_RESULTS)/1_2_yosys.sdc
	$(DRIFT_COMPENSATOR_ORFS) do-1_synth
	$(DRIFT_COMPENSATOR_ORFS) do-floorplan

drift_compensator-place:
	$(DRIFT_COMPENSATOR_ORFS) do-place

# Clock tree and timing repair, global route, detailed route with filler cells, the final database, and the GDS
# with the partition's GDS merged in.
drift_compensator-cts:
	$(DRIFT_COMPENSATOR_ORFS) do-cts

drift_compensator-grt:
	$(DRIFT_COMPENSATOR_ORFS) do-grt

drift_compensator-route:
	$(DRIFT_COMPENSATOR_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

drift_compensator-finish:
	$(DRIFT_COMPENSATOR_ORFS) do-finish

drift_compensator-gds:
	$(DRIFT_COMPENSATOR_ORFS) do-gds

# ECO on the routed database: repair of what routing left (flow/common/eco.tcl), a new 6_1_fill.odb, and the final
# report made again from it. The routed database before the ECO is kept as 6_1_fill_routed.odb. The nets in the DEF
# that ECO_WIRE_PATCH names then get its wiring (flow/common/eco_wires.tcl; the ECO's result is kept as
# 6_1_fill_eco.odb). Then the threshold-voltage ECO (flow/common/eco_vt.tcl) reads the final report's extraction;
# where it swaps cells it writes 6_1_fill.odb again (no wire changes), and the final report is made once more. The
# GDS comes last. drift_compensator-eco-wires restarts from the ECO's result.
drift_compensator-eco:
	cp $(DRIFT_COMPENSATOR_RESULTS)/6_1_fill.odb $(DRIFT_COMPENSATOR_RESULTS)/6_1_fill_routed.odb
	$(DRIFT_COMPENSATOR_ORFS) run RUN_SCRIPT=flow/common/eco.tcl RUN_LOG_NAME_STEM=6_eco
	$(MAKE) --no-print-directory drift_compensator-eco-wires

drift_compensator-eco-wires:
	cp $(DRIFT_COMPENSATOR_RESULTS)/6_1_fill.odb $(DRIFT_COMPENSATOR_RESULTS)/6_1_fill_eco.odb
	$(DRIFT_COMPENSATOR_ORFS) run RUN_SCRIPT=flow/common/eco_wires.tcl RUN_LOG_NAME_STEM=6_eco_wires
	$(DRIFT_COMPENSATOR_ORFS) do-6_report
	$(DRIFT_COMPENSATOR_ORFS) run RUN_SCRIPT=flow/common/eco_vt.tcl RUN_LOG_NAME_STEM=6_eco_vt
	if [ $(DRIFT_COMPENSATOR_RESULTS)/6_1_fill.odb -nt $(DRIFT_COMPENSATOR_RESULTS)/6_final.odb ]; then $(DRIFT_COMPENSATOR_ORFS) do-6_report; fi
	$(DRIFT_COMPENSATOR_ORFS) do-gds

drift_compensator-layout:
	$(MAKE) --no-print-directory drift_compensator-cts
	$(MAKE) --no-print-directory drift_compensator-grt
	$(MAKE) --no-print-directory drift_compensator-route
	$(MAKE) --no-print-directory drift_compensator-finish
	$(MAKE) --no-print-directory drift_compensator-eco

# CHECKS
# The placed top against the SDCs (objects that match nothing, unconstrained endpoints, macros, supplies), then
# against its floorplan and scan targets. Shift mode is left out here: OpenSTA passes no clock edge through a clock
# gate whose test enable is held at 1, so the gated registers' scan inputs read as unconstrained. Sign-off times them.
DRIFT_COMPENSATOR_PLACED = $(DRIFT_COMPENSATOR_RESULTS)/3_place.odb

drift_compensator-check:
	for mode in func capture flow; do \
	    $(DRIFT_COMPENSATOR_ORFS) run RUN_SCRIPT=flow/common/check_placed.tcl CHECK_ODB=$(DRIFT_COMPENSATOR_PLACED) \
	        CHECK_SDC=constraints/drift_compensator_$$mode.sdc || exit 1; \
	done
	$(DRIFT_COMPENSATOR_ORFS) run RUN_SCRIPT=scripts/check_top_floorplan.tcl CHECK_ODB=$(DRIFT_COMPENSATOR_PLACED)

# REPORTS
# Placed setup at the slow corner and hold at the fast one, the bump feed points, and a picture of the placed top.
DRIFT_COMPENSATOR_KIT_LEF = $(FLOW_HOME)/platforms/asap7/lef

drift_compensator-reports: drift_compensator-sources
	$(DRIFT_COMPENSATOR_ORFS) run RUN_SCRIPT=scripts/report_timing.tcl REPORT_ODB=$(DRIFT_COMPENSATOR_PLACED) \
	    REPORT_SDC=constraints/drift_compensator_func.sdc
	$(DRIFT_COMPENSATOR_ORFS) run RUN_SCRIPT=flow/drift_compensator/report_hold.tcl RUN_LOG_NAME_STEM=report_hold \
	    REPORT_ODB=$(DRIFT_COMPENSATOR_PLACED) REPORT_SDC=constraints/drift_compensator_func.sdc
	rm -f $(DRIFT_COMPENSATOR_RESULTS)/3_place.odb.def
	$(DRIFT_COMPENSATOR_ORFS) 3_place.odb.def
	$(PYTHON_EXE) scripts/layout_picture.py $(DRIFT_COMPENSATOR_RESULTS)/3_place.odb.def \
	    $(DRIFT_COMPENSATOR_WORK)/drift_compensator_placed.png \
	    --lef $(DRIFT_COMPENSATOR_KIT_LEF)/asap7_tech_1x_201209.lef \
	    --lef $(DRIFT_COMPENSATOR_KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
	    --lef $(DRIFT_COMPENSATOR_KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
	    --lef $(DRIFT_COMPENSATOR_KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
	    --lef $(DRIFT_COMPENSATOR_KIT_LEF)/fakeram7_256x256.lef --lef $(BEAMLET_GROUP_VIEWS)/beamlet_group.lef

drift_compensator-sources:
	$(DRIFT_COMPENSATOR_ORFS) run RUN_SCRIPT=flow/drift_compensator/bump_sources.tcl \
	    SOURCES_ODB=$(DRIFT_COMPENSATOR_PLACED) SOURCES_FILE=$(DRIFT_COMPENSATOR_WORK)/power_sources.toml

# FINAL REPORTS
# Size, utilization and SLVT share of the routed top, its floorplan and scan targets, and a picture.
DRIFT_COMPENSATOR_FINAL = $(DRIFT_COMPENSATOR_RESULTS)/6_final.odb

drift_compensator-final-reports:
	REPORT_ODB=$(DRIFT_COMPENSATOR_FINAL) CELL_ESTIMATE=15000 START_UTILIZATION=0 OUTLINE_RATIO=1.25 \
	    openroad -no_splash -exit scripts/report_size.tcl
	$(MAKE) --no-print-directory drift_compensator-clock-groups \
	    CLOCK_GROUPS_OUT=$(DRIFT_COMPENSATOR_WORK)/reports/clock_groups_tree.tsv
	$(MAKE) --no-print-directory drift_compensator-clock-groups CLOCK_GROUPS_ODB=$(DRIFT_COMPENSATOR_FINAL) \
	    CLOCK_GROUPS_PARASITICS=$(DRIFT_COMPENSATOR_RESULTS)/6_final.spef \
	    CLOCK_GROUPS_OUT=$(DRIFT_COMPENSATOR_WORK)/reports/clock_groups_final.tsv
	$(DRIFT_COMPENSATOR_ORFS) run RUN_SCRIPT=scripts/check_top_floorplan.tcl CHECK_ODB=$(DRIFT_COMPENSATOR_FINAL)
	$(PYTHON_EXE) scripts/layout_picture.py $(DRIFT_COMPENSATOR_RESULTS)/6_final.def \
	    $(DRIFT_COMPENSATOR_WORK)/drift_compensator_routed.png \
	    --lef $(DRIFT_COMPENSATOR_KIT_LEF)/asap7_tech_1x_201209.lef \
	    --lef $(DRIFT_COMPENSATOR_KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
	    --lef $(DRIFT_COMPENSATOR_KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
	    --lef $(DRIFT_COMPENSATOR_KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
	    --lef $(DRIFT_COMPENSATOR_KIT_LEF)/fakeram7_256x256.lef --lef $(BEAMLET_GROUP_VIEWS)/beamlet_group.lef

# CLOCK GROUPS
# The registers' clock arrivals by clock gate (scripts/report_clock_groups.tcl), on the tree stage's database with
# placement estimates by default: CLOCK_GROUPS_ODB, CLOCK_GROUPS_PARASITICS (placement, global_routing or a SPEF),
# CLOCK_GROUPS_LAYER (the layer whose resistance and capacitance the clock wires are estimated with, as the tree
# stage estimates them). The final reports make it on the tree stage's database and on the final one with its
# extraction.
CLOCK_GROUPS_ODB ?= $(DRIFT_COMPENSATOR_RESULTS)/4_cts.odb
CLOCK_GROUPS_PARASITICS ?= placement
CLOCK_GROUPS_LAYER ?= M5
CLOCK_GROUPS_OUT ?= $(DRIFT_COMPENSATOR_WORK)/reports/clock_groups.tsv

drift_compensator-clock-groups:
	mkdir -p $(dir $(CLOCK_GROUPS_OUT))
	$(DRIFT_COMPENSATOR_ORFS) run RUN_SCRIPT=scripts/report_clock_groups.tcl RUN_LOG_NAME_STEM=clock_groups \
	    REPORT_ODB=$(CLOCK_GROUPS_ODB) REPORT_SDC=constraints/drift_compensator_func.sdc \
	    REPORT_PARASITICS=$(CLOCK_GROUPS_PARASITICS) REPORT_CLOCK_LAYER=$(CLOCK_GROUPS_LAYER) \
	    REPORT_GUIDES=$(DRIFT_COMPENSATOR_RESULTS)/route.guide \
	    REPORT_OUT=$(abspath $(CLOCK_GROUPS_OUT))

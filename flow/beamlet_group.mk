# BEAMLET_GROUP FLOW
FLOW_HOME ?= /opt/orfs/flow
BEAMLET_GROUP_WORK = build/beamlet_group
BEAMLET_GROUP_RESULTS = $(BEAMLET_GROUP_WORK)/results/asap7/beamlet_group/base
BEAMLET_GROUP_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/beamlet_group.json"))["files"]))')
BEAMLET_GROUP_THREADS ?= 8

# DFFHQx4 has no scan twin. The platform sets DONT_USE_CELLS with '=', so it is given on the command line.
BEAMLET_GROUP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=flow/beamlet_group/config.mk WORK_HOME=$(BEAMLET_GROUP_WORK) \
    NUM_CORES=$(BEAMLET_GROUP_THREADS) BEAMLET_GROUP_FILES="$(BEAMLET_GROUP_FILES)" \
    DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*"

.PHONY: beamlet_group-synth beamlet_group-floorplan beamlet_group-global-place beamlet_group-place
.PHONY: beamlet_group-check beamlet_group-check-floorplan beamlet_group-reports beamlet_group-image
.PHONY: beamlet_group-views beamlet_group-cts beamlet_group-grt beamlet_group-route beamlet_group-finish
.PHONY: beamlet_group-gds beamlet_group-eco beamlet_group-eco-wires beamlet_group-layout

# STAGES
# Each stage starts again from the database that the stage before it left.
beamlet_group-synth:
	$(BEAMLET_GROUP_ORFS) clean_synth
	$(BEAMLET_GROUP_ORFS) synth

beamlet_group-floorplan:
	$(BEAMLET_GROUP_ORFS) do-floorplan

beamlet_group-global-place:
	$(BEAMLET_GROUP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

beamlet_group-place:
	$(BEAMLET_GROUP_ORFS) do-place

# Clock tree and timing repair (4_cts.odb), global route with repair (5_1_grt.odb), detailed route with antenna
# repair and filler cells (5_route.odb), the final database, netlist and parasitics (6_final.*), and the GDS.
beamlet_group-cts:
	$(BEAMLET_GROUP_ORFS) do-cts

beamlet_group-grt:
	$(BEAMLET_GROUP_ORFS) do-grt

beamlet_group-route:
	$(BEAMLET_GROUP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

beamlet_group-finish:
	$(BEAMLET_GROUP_ORFS) do-finish

beamlet_group-gds:
	$(BEAMLET_GROUP_ORFS) do-gds

# ECO on the routed database: repair of what routing left (flow/common/eco.tcl), a new 6_1_fill.odb, and the final
# report made again from it. The routed database before the ECO is kept as 6_1_fill_routed.odb. The nets in the DEF
# that ECO_WIRE_PATCH names then get its wiring (flow/common/eco_wires.tcl; the ECO's result is kept as
# 6_1_fill_eco.odb). Then the threshold-voltage ECO (flow/common/eco_vt.tcl) reads the final report's extraction;
# where it swaps cells it writes 6_1_fill.odb again (no wire changes), and the final report is made once more. The
# GDS comes last. beamlet_group-eco-wires restarts from the ECO's result.
beamlet_group-eco:
	cp $(BEAMLET_GROUP_RESULTS)/6_1_fill.odb $(BEAMLET_GROUP_RESULTS)/6_1_fill_routed.odb
	$(BEAMLET_GROUP_ORFS) run RUN_SCRIPT=flow/common/eco.tcl RUN_LOG_NAME_STEM=6_eco
	$(MAKE) --no-print-directory beamlet_group-eco-wires

beamlet_group-eco-wires:
	cp $(BEAMLET_GROUP_RESULTS)/6_1_fill.odb $(BEAMLET_GROUP_RESULTS)/6_1_fill_eco.odb
	$(BEAMLET_GROUP_ORFS) run RUN_SCRIPT=flow/common/eco_wires.tcl RUN_LOG_NAME_STEM=6_eco_wires
	$(BEAMLET_GROUP_ORFS) do-6_report
	$(BEAMLET_GROUP_ORFS) run RUN_SCRIPT=flow/common/eco_vt.tcl RUN_LOG_NAME_STEM=6_eco_vt
	if [ $(BEAMLET_GROUP_RESULTS)/6_1_fill.odb -nt $(BEAMLET_GROUP_RESULTS)/6_final.odb ]; then $(BEAMLET_GROUP_ORFS) do-6_report; fi
	$(BEAMLET_GROUP_ORFS) do-gds

# Every stage after placement, in order. The ECO stage makes the final report and the GDS.
beamlet_group-layout:
	$(MAKE) --no-print-directory beamlet_group-cts
	$(MAKE) --no-print-directory beamlet_group-grt
	$(MAKE) --no-print-directory beamlet_group-route
	$(MAKE) --no-print-directory beamlet_group-finish
	$(MAKE) --no-print-directory beamlet_group-eco

# CHECKS
# CI runs the flow through global placement and checks that database. Give BEAMLET_GROUP_CHECK_ODB the detailed
# placement (3_place.odb) to hold the legalized cells to the keep-outs too.
BEAMLET_GROUP_CHECK_ODB ?= $(BEAMLET_GROUP_RESULTS)/3_3_place_gp.odb
BEAMLET_GROUP_SDC ?= $(filter-out %_interface.sdc,$(wildcard constraints/beamlet_group_*.sdc))

beamlet_group-check:
	for sdc in $(BEAMLET_GROUP_SDC); do \
	    $(BEAMLET_GROUP_ORFS) run RUN_SCRIPT=flow/common/check_placed.tcl RUN_LOG_NAME_STEM=check_$$(basename $$sdc .sdc) \
	        CHECK_ODB=$(BEAMLET_GROUP_CHECK_ODB) CHECK_SDC=$$sdc || exit 1; \
	done

beamlet_group-check-floorplan:
	$(BEAMLET_GROUP_ORFS) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	    CHECK_ODB=$(BEAMLET_GROUP_CHECK_ODB)

# REPORTS
BEAMLET_GROUP_TARGETS = CELL_ESTIMATE=26000 START_UTILIZATION=0.53 OUTLINE_RATIO=2.0

beamlet_group-reports:
	REPORT_ODB=$(BEAMLET_GROUP_RESULTS)/1_synth.odb $(BEAMLET_GROUP_TARGETS) openroad -no_splash -exit scripts/report_size.tcl
	REPORT_ODB=$(BEAMLET_GROUP_RESULTS)/3_place.odb $(BEAMLET_GROUP_TARGETS) openroad -no_splash -exit scripts/report_size.tcl
	$(BEAMLET_GROUP_ORFS) run RUN_SCRIPT=scripts/report_timing.tcl RUN_LOG_NAME_STEM=report_timing \
	    REPORT_ODB=$(BEAMLET_GROUP_RESULTS)/3_place.odb REPORT_SDC=constraints/beamlet_group_func.sdc

beamlet_group-image:
	REPORT_ODB=$(BEAMLET_GROUP_RESULTS)/3_place.odb REPORT_IMAGE=$(BEAMLET_GROUP_WORK)/beamlet_group_placed.png REPORT_SCALE=4 \
	    openroad -no_splash -exit scripts/report_image.tcl

# VIEWS
# The abstract and one Liberty view a corner for the top, each corner in an openroad session of its own. The views
# are written from the flow's SDC, which leaves scan_enable free so that the scan arcs are in them too.
BEAMLET_GROUP_VIEWS ?= $(BEAMLET_GROUP_WORK)/views
BEAMLET_GROUP_VIEWS_ODB ?= $(BEAMLET_GROUP_RESULTS)/6_final.odb

beamlet_group-views:
	for corner in slow typical fast; do \
	    $(BEAMLET_GROUP_ORFS) run RUN_SCRIPT=flow/common/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	        VIEW_ODB=$(BEAMLET_GROUP_VIEWS_ODB) VIEW_SDC=constraints/beamlet_group_flow.sdc VIEW_CORNER=$$corner \
	        VIEW_DIR=$(BEAMLET_GROUP_VIEWS) VIEW_SUPPLY_LAYER=M6 VIEW_LEF=$$([ $$corner = slow ] && echo 1 || echo 0) \
	        || exit 1; \
	done

# FINAL REPORTS
# Size, utilization and SLVT share of the routed partition, its floorplan and scan targets, and a picture.
BEAMLET_GROUP_KIT_LEF = $(FLOW_HOME)/platforms/asap7/lef

beamlet_group-final-reports:
	REPORT_ODB=$(BEAMLET_GROUP_RESULTS)/6_final.odb $(BEAMLET_GROUP_TARGETS) openroad -no_splash -exit scripts/report_size.tcl
	$(MAKE) --no-print-directory beamlet_group-check-floorplan BEAMLET_GROUP_CHECK_ODB=$(BEAMLET_GROUP_RESULTS)/6_final.odb
	$(PYTHON_EXE) scripts/layout_picture.py $(BEAMLET_GROUP_RESULTS)/6_final.def \
	    $(BEAMLET_GROUP_WORK)/beamlet_group_routed.png \
	    --lef $(BEAMLET_GROUP_KIT_LEF)/asap7_tech_1x_201209.lef \
	    --lef $(BEAMLET_GROUP_KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
	    --lef $(BEAMLET_GROUP_KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
	    --lef $(BEAMLET_GROUP_KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
	    --lef $(BEAMLET_GROUP_KIT_LEF)/fakeram_256x64.lef

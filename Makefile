SHELL := /bin/bash
PYTHON ?= python3
export PYTHON_EXE ?= /opt/eda/bin/python

include flow/beamlet_group.mk
include flow/drift_compensator.mk

.PHONY: help model-test cases fourstate fourstate-selftest bench bench-lags13 early ci beamlet_group-ci-views

help:
	@echo "make ci                 what CI runs"
	@echo "make model-test cases   reference model tests, regenerate tests/cases"
	@echo "make bench              signoff lock, design and bench checks of both levels"
	@echo "make <level>-synth | -floorplan | -place | -check | -reports"

# MODEL AND CASES
model-test:
	cd model && $(PYTHON) -m pytest -q

cases:
	$(PYTHON) model/gen_cases.py

# SIMULATION
# The largest window, on a copy of the partition built with 13 lags.
bench-lags13:
	scripts/bench_lags.sh 13

fourstate:
	scripts/fourstate.sh

# Without a reset every control output stays unknown, so the check must fail.
fourstate-selftest:
	! scripts/fourstate.sh +skip_reset

# SIGN-OFF CHECKS ON SOURCES
BENCH_CHECKS ?= lock,design,bench,mutants,coverage

bench-%:
	signoff run signoff/$*.toml --only $(BENCH_CHECKS) --out build/signoff/$*.bench

bench: bench-beamlet_group bench-drift_compensator

early-beamlet_group:
	signoff run signoff/beamlet_group.toml --early $(BEAMLET_GROUP_RESULTS)/3_3_place_gp.odb

early-drift_compensator:
	signoff run signoff/drift_compensator.toml --early $(DRIFT_COMPENSATOR_RESULTS)/1_2_yosys.v

early: early-beamlet_group early-drift_compensator

# CONTINUOUS INTEGRATION
CI_STEPS = model-test fourstate fourstate-selftest bench-lags13 bench-beamlet_group bench-drift_compensator \
    beamlet_group-synth beamlet_group-floorplan beamlet_group-global-place beamlet_group-check \
    beamlet_group-check-floorplan early-beamlet_group beamlet_group-ci-views drift_compensator-synth \
    early-drift_compensator

# CI places the partition only to global placement, so the top is synthesised against views of that database.
beamlet_group-ci-views:
	$(MAKE) --no-print-directory beamlet_group-views BEAMLET_GROUP_VIEWS_ODB=$(BEAMLET_GROUP_RESULTS)/3_3_place_gp.odb

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "ci: step $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# SIGN-OFF
# Every check of the sign-off command on a routed level, in every mode and at every corner, with its figures
# recorded in runs/signoff.csv. A run takes about ten minutes; each level writes to its own folder.
SIGNOFF_CORES ?= 6

signoff-%:
	signoff run signoff/$*.toml --out build/signoff/$* --record -j $(SIGNOFF_CORES)

# The whole design from a clean checkout: the partition to GDS, its views, the top on them to GDS, then the sign-off
# command and the project's own checks on both levels.
.PHONY: signoff signoff-checks layout layout-beamlet_group layout-drift_compensator handoff
layout: layout-beamlet_group layout-drift_compensator

layout-beamlet_group:
	$(MAKE) --no-print-directory beamlet_group-synth beamlet_group-floorplan beamlet_group-place
	$(MAKE) --no-print-directory beamlet_group-layout
	$(MAKE) --no-print-directory beamlet_group-views

layout-drift_compensator:
	$(MAKE) --no-print-directory drift_compensator-synth drift_compensator-floorplan drift_compensator-place
	$(MAKE) --no-print-directory drift_compensator-layout

signoff: layout
	$(MAKE) --no-print-directory signoff-checks

signoff-checks:
	@failed=0; \
	for step in signoff-beamlet_group signoff-drift_compensator beamlet_group-final-reports \
	    drift_compensator-final-reports scan-flush-beamlet_group scan-flush-drift_compensator flat-timing handoff; do \
	    echo "=== $$step"; \
	    $(MAKE) --no-print-directory $$step || { failed=$$((failed + 1)); echo "signoff: step $$step failed"; }; \
	done; \
	echo "signoff: $$failed steps failed"; \
	test $$failed -eq 0

# HAND-OFF VIEWS
# GDS, netlist, parasitics and constraints of both levels, and the partition's abstract and Liberty views, copied
# from the flow's results into build/handoff.
HANDOFF = build/handoff

handoff:
	mkdir -p $(HANDOFF)/beamlet_group $(HANDOFF)/drift_compensator
	for level in beamlet_group drift_compensator; do \
	    results=build/$$level/results/asap7/$$level/base; \
	    cp $$results/6_final.gds $(HANDOFF)/$$level/$$level.gds && \
	    cp $$results/6_final.v $(HANDOFF)/$$level/$$level.v && \
	    cp $$results/6_final.spef $(HANDOFF)/$$level/$$level.spef && \
	    cp constraints/$${level}_*.sdc $(HANDOFF)/$$level/ || exit 1; \
	done
	cp $(BEAMLET_GROUP_VIEWS)/beamlet_group.lef $(BEAMLET_GROUP_VIEWS)/beamlet_group_*.lib $(HANDOFF)/beamlet_group/

# FLAT TIMING
# The top and the four partition copies from their final netlists and parasitics, in one sta session a corner and
# mode, the two corners side by side. Tables and logs go to build/flat_timing.
.PHONY: flat-timing flat-timing-slow flat-timing-fast flat-timing-trial flat-timing-selftest

flat-timing:
	$(MAKE) --no-print-directory -j2 flat-timing-slow flat-timing-fast

flat-timing-slow flat-timing-fast: flat-timing-%:
	scripts/flat_timing.sh $*

# A trial of the script on the placed databases, without parasitics and with ideal clocks.
flat-timing-trial:
	scripts/flat_timing.sh --trial slow
	scripts/flat_timing.sh --trial fast

# A partition netlist with one cell renamed must stop the script at the link. The trial writes the placed netlist.
FLAT_TIMING_SELFTEST = build/flat_timing/selftest

flat-timing-selftest:
	mkdir -p $(FLAT_TIMING_SELFTEST)
	sed '0,/ INVx1_ASAP7_75t_R /s// INVx1_ASAP7_75t_Q /' build/flat_timing/beamlet_group_placed.v \
	    > $(FLAT_TIMING_SELFTEST)/beamlet_group_renamed.v
	! cmp -s build/flat_timing/beamlet_group_placed.v $(FLAT_TIMING_SELFTEST)/beamlet_group_renamed.v
	! FLAT_OUT=$(FLAT_TIMING_SELFTEST) FLAT_PARTITION_NETLIST=$(FLAT_TIMING_SELFTEST)/beamlet_group_renamed.v \
	    scripts/flat_timing.sh --trial slow func > $(FLAT_TIMING_SELFTEST)/renamed.log
	grep -q "FAILED: link_design" $(FLAT_TIMING_SELFTEST)/renamed.log

# SCAN FLUSH
# Shift simulation through every chain. The netlists default to the final ones; give another netlist or a database
# (for example 3_place.odb, written out with OpenROAD) to check that.
SCAN_FLUSH_BEAMLET_GROUP ?= $(BEAMLET_GROUP_RESULTS)/6_final.v
SCAN_FLUSH_DRIFT_COMPENSATOR ?= $(DRIFT_COMPENSATOR_RESULTS)/6_final.v

.PHONY: scan-flush-beamlet_group scan-flush-drift_compensator scan-flush-selftest

scan-flush-beamlet_group:
	$(PYTHON) scripts/scan_flush.py beamlet_group $(SCAN_FLUSH_BEAMLET_GROUP)

scan-flush-drift_compensator:
	$(PYTHON) scripts/scan_flush.py drift_compensator $(SCAN_FLUSH_DRIFT_COMPENSATOR) \
	    --partition $(SCAN_FLUSH_BEAMLET_GROUP)

# Broken copies of the partition netlist, each of which the check must fail.
scan-flush-selftest:
	$(PYTHON) scripts/scan_flush.py selftest $(SCAN_FLUSH_BEAMLET_GROUP)

# SCAN FUNCTIONAL PROOF
# With the test controls low, scan_in changes no register, memory or output: the proof behind the func-mode false
# paths from scan_in. The top's proof holds the partitions as boxes and rests on the partition's own.
SCAN_FUNC_PROOF_BEAMLET_GROUP ?= $(BEAMLET_GROUP_RESULTS)/6_final.v
SCAN_FUNC_PROOF_DRIFT_COMPENSATOR ?= $(DRIFT_COMPENSATOR_RESULTS)/6_final.v
SCAN_FUNC_PROOF_SELFTEST = build/scan_func_proof/selftest

.PHONY: scan-func-proof-beamlet_group scan-func-proof-drift_compensator scan-func-proof-selftest

scan-func-proof-beamlet_group:
	scripts/scan_func_proof.sh beamlet_group $(SCAN_FUNC_PROOF_BEAMLET_GROUP)

scan-func-proof-drift_compensator: scan-func-proof-beamlet_group
	scripts/scan_func_proof.sh drift_compensator $(SCAN_FUNC_PROOF_DRIFT_COMPENSATOR) $(SCAN_FUNC_PROOF_BEAMLET_GROUP)

# With the test controls left free, scan_in reaches the chain heads, so both proofs must stop on unproven points.
scan-func-proof-selftest:
	mkdir -p $(SCAN_FUNC_PROOF_SELFTEST)
	! scripts/scan_func_proof.sh --free beamlet_group $(SCAN_FUNC_PROOF_BEAMLET_GROUP) \
	    > $(SCAN_FUNC_PROOF_SELFTEST)/beamlet_group.log
	! scripts/scan_func_proof.sh --free drift_compensator $(SCAN_FUNC_PROOF_DRIFT_COMPENSATOR) \
	    $(SCAN_FUNC_PROOF_BEAMLET_GROUP) > $(SCAN_FUNC_PROOF_SELFTEST)/drift_compensator.log
	for level in beamlet_group drift_compensator; do \
	    cat $(SCAN_FUNC_PROOF_SELFTEST)/$$level.log; \
	    grep -q "^  next state of " $(SCAN_FUNC_PROOF_SELFTEST)/$$level.log && \
	    grep -q "FAIL: [1-9][0-9]* of [0-9]* equivalence points unproven" $(SCAN_FUNC_PROOF_SELFTEST)/$$level.log \
	        || exit 1; \
	done

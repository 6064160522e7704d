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

# The partition's backlog run lasts about 8.5 million cycles, far beyond the 40 s that sign-off's bench allows all
# runs together, so it is built and run here on its own.
BENCH_BACKLOG = build/bench_backlog
GROUP_SOURCES = $(shell $(PYTHON) -c 'import json; print(*json.load(open("designs/beamlet_group.json"))["files"])')

.PHONY: bench-backlog
bench-backlog:
	mkdir -p $(BENCH_BACKLOG)
	verilator --binary --timing -Wno-fatal -j $(BENCH_CORES) --top-module group_tb -Mdir $(BENCH_BACKLOG)/obj \
	    -o group_tb tb/models/icg_model.v tb/models/fakeram_256x64_model.v $(GROUP_SOURCES) tb/group_tb.sv \
	    > $(BENCH_BACKLOG)/build.log 2>&1
	$(BENCH_BACKLOG)/obj/group_tb +test=backlog +period_ns=1.0 > $(BENCH_BACKLOG)/run.log
	grep -E "^(backlog|BENCH)" $(BENCH_BACKLOG)/run.log
	test "$$(grep -c '^BENCH PASS' $(BENCH_BACKLOG)/run.log)" -eq 1
	test "$$(grep -c 'BENCH FAIL' $(BENCH_BACKLOG)/run.log)" -eq 0

fourstate:
	scripts/fourstate.sh

# Without a reset every control output stays unknown, so the check must fail.
fourstate-selftest:
	! scripts/fourstate.sh +skip_reset

# SIGN-OFF CHECKS ON SOURCES
BENCH_CHECKS ?= lock,design,bench,mutants,coverage
BENCH_CORES ?= $(shell nproc)
EARLY_CORES ?= $(shell nproc)

bench-%:
	signoff run signoff/$*.toml --only $(BENCH_CHECKS) --out build/signoff/$*.bench -j $(BENCH_CORES)

bench: bench-beamlet_group bench-drift_compensator

early-beamlet_group:
	signoff run signoff/beamlet_group.toml --early $(BEAMLET_GROUP_RESULTS)/3_3_place_gp.odb -j $(EARLY_CORES)

early-drift_compensator:
	signoff run signoff/drift_compensator.toml --early $(DRIFT_COMPENSATOR_RESULTS)/1_2_yosys.v -j $(EARLY_CORES)

early: early-beamlet_group early-drift_compensator

# CONTINUOUS INTEGRATION
CI_STEPS = model-test fourstate fourstate-selftest bench-lags13 bench-backlog bench-beamlet_group \
    bench-drift_compensator beamlet_group-synth beamlet_group-floorplan beamlet_group-global-place \
    beamlet_group-check beamlet_group-check-floorplan early-beamlet_group beamlet_group-ci-views \
    drift_compensator-synth early-drift_compensator

# CI places the partition only to global placement, so the top is synthesised against views of that database.
beamlet_group-ci-views:
	$(MAKE) --no-print-directory beamlet_group-views BEAMLET_GROUP_VIEWS_ODB=$(BEAMLET_GROUP_RESULTS)/3_3_place_gp.odb

# CORE SHARES
# The steps run in four lanes side by side, and CI_CORES is shared out so that the lanes never use more together:
# a third to the partition's floorplan and global placement, a half to the top's bench, whose mutants take longest,
# and the rest to the partition's bench and its early sign-off run. The top's early run takes the flow's share once
# the checks are done, and every other step one thread.
CI_CORES ?= $(shell nproc)
ci_share = $(shell echo $$(( $(1) > 1 ? $(1) : 1 )))
CI_FLOW_THREADS := $(call ci_share,$(CI_CORES) / 3)
CI_TOP_BENCH_CORES := $(call ci_share,$(CI_CORES) / 2)
CI_BENCH_CORES := $(call ci_share,$(CI_CORES) - $(CI_CORES) / 3 - $(CI_CORES) / 2)

CI_SETTINGS = BEAMLET_GROUP_THREADS=1 DRIFT_COMPENSATOR_THREADS=1 BENCH_CORES=1 EARLY_CORES=1
CI_SETTINGS.beamlet_group-floorplan = BEAMLET_GROUP_THREADS=$(CI_FLOW_THREADS)
CI_SETTINGS.beamlet_group-global-place = BEAMLET_GROUP_THREADS=$(CI_FLOW_THREADS)
CI_SETTINGS.bench-drift_compensator = BENCH_CORES=$(CI_TOP_BENCH_CORES)
CI_SETTINGS.bench-beamlet_group = BENCH_CORES=$(CI_BENCH_CORES)
CI_SETTINGS.early-beamlet_group = EARLY_CORES=$(CI_BENCH_CORES)
CI_SETTINGS.early-drift_compensator = EARLY_CORES=$(CI_FLOW_THREADS)

# LANES
# Flow: synthesis, floorplan, global placement, then the views, the top's synthesis and its early run.
# Checks: the placed partition's SDC and floorplan checks, after global placement.
# Short: model tests, four-state runs (one build folder, so one after the other), the partition's bench, and the
# partition's early run once its database is placed.
# Top bench: the 13-lag bench first, whose build takes four threads while synthesis runs on one.
CI_RESULTS = build/ci

$(CI_RESULTS)/beamlet_group-floorplan: $(CI_RESULTS)/beamlet_group-synth
$(CI_RESULTS)/beamlet_group-global-place: $(CI_RESULTS)/beamlet_group-floorplan
$(CI_RESULTS)/beamlet_group-ci-views: $(CI_RESULTS)/beamlet_group-global-place
$(CI_RESULTS)/drift_compensator-synth: $(CI_RESULTS)/beamlet_group-ci-views
$(CI_RESULTS)/early-drift_compensator: $(CI_RESULTS)/drift_compensator-synth $(CI_RESULTS)/beamlet_group-check-floorplan

$(CI_RESULTS)/beamlet_group-check: $(CI_RESULTS)/beamlet_group-global-place
$(CI_RESULTS)/beamlet_group-check-floorplan: $(CI_RESULTS)/beamlet_group-check

$(CI_RESULTS)/fourstate: $(CI_RESULTS)/model-test
$(CI_RESULTS)/fourstate-selftest: $(CI_RESULTS)/fourstate
$(CI_RESULTS)/bench-beamlet_group: $(CI_RESULTS)/fourstate-selftest
$(CI_RESULTS)/early-beamlet_group: $(CI_RESULTS)/bench-beamlet_group $(CI_RESULTS)/beamlet_group-global-place

$(CI_RESULTS)/bench-drift_compensator: $(CI_RESULTS)/bench-lags13

# STEPS
# A step runs even when one that it waits for failed, and its output is printed whole when it ends. Inside a step
# make runs serially, because the flow's stage targets name several stages in one call.
$(CI_RESULTS)/%:
	@echo "=== $*"; \
	start=$$(date +%s); \
	if MAKEFLAGS="$(filter-out -j% --jobserver-auth=%,$(MAKEFLAGS))" \
	    $(MAKE) --no-print-directory $* $(CI_SETTINGS) $(CI_SETTINGS.$*); then result=passed; else result=failed; fi; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "ci: step $* $$result in $$seconds s"; \
	echo "$$result $$seconds" > $@

ci:
	@rm -rf $(CI_RESULTS) && mkdir -p $(CI_RESULTS)
	@echo "ci: $(CI_CORES) cores: flow $(CI_FLOW_THREADS), top bench $(CI_TOP_BENCH_CORES), others $(CI_BENCH_CORES)"
	@$(MAKE) --no-print-directory -j 4 --output-sync=recurse $(addprefix $(CI_RESULTS)/,$(CI_STEPS))
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    result=missing; seconds=0; \
	    [ -f $(CI_RESULTS)/$$step ] && read result seconds < $(CI_RESULTS)/$$step; \
	    printf "ci: %-32s %-7s %5d s\n" $$step $$result $$seconds; \
	    if [ $$result = passed ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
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
.PHONY: signoff signoff-checks layout layout-beamlet_group layout-drift_compensator handoff handoff-selftest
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
	    drift_compensator-final-reports scan-flush-beamlet_group scan-flush-drift_compensator \
	    scan-func-proof-drift_compensator flat-timing handoff; do \
	    echo "=== $$step"; \
	    $(MAKE) --no-print-directory $$step || { failed=$$((failed + 1)); echo "signoff: step $$step failed"; }; \
	done; \
	echo "signoff: $$failed steps failed"; \
	test $$failed -eq 0

# HAND-OFF VIEWS
# The views of both levels from the final databases of one make signoff run, with manifest.json and SHA256SUMS, in
# build/handoff. The script stops on a view that is missing, older than its database or written from another one,
# and then copies nothing. It reads the GDS with KLayout, so it runs in $(PYTHON_EXE).
HANDOFF = build/handoff

handoff:
	$(PYTHON_EXE) scripts/handoff_manifest.py --out $(HANDOFF)

# A view left out and a view older than its database, each of which must stop the hand-off. Each case reads a copy
# of the build folder made of links, with that one file replaced.
HANDOFF_SELFTEST = build/handoff_selftest
HANDOFF_INPUTS = beamlet_group/results beamlet_group/views beamlet_group/logs drift_compensator/results flat_timing

handoff-selftest:
	rm -rf $(HANDOFF_SELFTEST)
	for case in missing stale; do \
	    for input in $(HANDOFF_INPUTS); do \
	        mkdir -p $(HANDOFF_SELFTEST)/$$case/$$(dirname $$input) && \
	        cp -rs $(abspath build)/$$input $(HANDOFF_SELFTEST)/$$case/$$input || exit 1; \
	    done; \
	done
	rm $(HANDOFF_SELFTEST)/missing/beamlet_group/views/beamlet_group_fast.lib
	! $(PYTHON_EXE) scripts/handoff_manifest.py --build $(HANDOFF_SELFTEST)/missing \
	    --out $(HANDOFF_SELFTEST)/missing/handoff > $(HANDOFF_SELFTEST)/missing.log
	grep -q "missing .*/views/beamlet_group_fast.lib" $(HANDOFF_SELFTEST)/missing.log
	rm $(HANDOFF_SELFTEST)/stale/beamlet_group/views/beamlet_group.lef
	cp build/beamlet_group/views/beamlet_group.lef $(HANDOFF_SELFTEST)/stale/beamlet_group/views/
	touch -d 2000-01-01 $(HANDOFF_SELFTEST)/stale/beamlet_group/views/beamlet_group.lef
	! $(PYTHON_EXE) scripts/handoff_manifest.py --build $(HANDOFF_SELFTEST)/stale \
	    --out $(HANDOFF_SELFTEST)/stale/handoff > $(HANDOFF_SELFTEST)/stale.log
	grep -q "views/beamlet_group.lef is older than .*6_final.odb" $(HANDOFF_SELFTEST)/stale.log
	test ! -e $(HANDOFF_SELFTEST)/missing/handoff -a ! -e $(HANDOFF_SELFTEST)/stale/handoff
	cat $(HANDOFF_SELFTEST)/missing.log $(HANDOFF_SELFTEST)/stale.log

# FLAT TIMING
# The top and the four partition copies from their final netlists and parasitics, in one sta session a corner and
# mode, the two corners side by side. Tables and logs go to build/flat_timing. The step fails on a negative setup
# slack at the slow corner, a negative hold slack at the fast corner and a port group outside its budget, unless a
# row of signoff/pending names the entry with its figure, for example
#     flat_budget/slow/func/u_group1/pix_*/input/max   -9.3 ps at u_group1/pix_ready, ...
# A flat_ row whose entry is met or whose figure differs fails too. The keys are listed in
# scripts/flat_timing_verdict.py. To judge the tables again after editing the rows: scripts/flat_timing.sh --judge.
.PHONY: flat-timing flat-timing-slow flat-timing-fast flat-timing-trial flat-timing-selftest \
    flat-timing-verdict-selftest

flat-timing:
	$(MAKE) --no-print-directory -j2 flat-timing-slow flat-timing-fast
	scripts/flat_timing.sh --budget

flat-timing-slow flat-timing-fast: flat-timing-%:
	scripts/flat_timing.sh $*

# A trial of the script on the placed databases, without parasitics and with ideal clocks.
flat-timing-trial:
	scripts/flat_timing.sh --trial slow
	scripts/flat_timing.sh --trial fast

# A partition netlist with one cell renamed must stop the script at the link, and a shift SDC that holds the clock
# gates' test enables at 1 must stop it on the registers that it leaves without a clock. The trial writes the placed
# netlist.
FLAT_TIMING_SELFTEST = build/flat_timing/selftest

flat-timing-selftest: flat-timing-verdict-selftest
	mkdir -p $(FLAT_TIMING_SELFTEST)
	sed '0,/ INVx1_ASAP7_75t_R /s// INVx1_ASAP7_75t_Q /' build/flat_timing/beamlet_group_placed.v \
	    > $(FLAT_TIMING_SELFTEST)/beamlet_group_renamed.v
	! cmp -s build/flat_timing/beamlet_group_placed.v $(FLAT_TIMING_SELFTEST)/beamlet_group_renamed.v
	! FLAT_OUT=$(FLAT_TIMING_SELFTEST) FLAT_PARTITION_NETLIST=$(FLAT_TIMING_SELFTEST)/beamlet_group_renamed.v \
	    scripts/flat_timing.sh --trial slow func > $(FLAT_TIMING_SELFTEST)/renamed.log
	grep -q "FAILED: link_design" $(FLAT_TIMING_SELFTEST)/renamed.log
	sed '$$a set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == SE"]' \
	    constraints/drift_compensator_shift.sdc > $(FLAT_TIMING_SELFTEST)/gates_held.sdc
	! FLAT_OUT=$(FLAT_TIMING_SELFTEST) FLAT_SDC=$(FLAT_TIMING_SELFTEST)/gates_held.sdc \
	    scripts/flat_timing.sh --trial slow shift > $(FLAT_TIMING_SELFTEST)/gates_held.log
	grep -q "FAILED: [0-9]* unconstrained endpoints in shift mode" $(FLAT_TIMING_SELFTEST)/gates_held.log

# The verdict on committed tables, without a database. ft-11's one entry outside its budget must fail while no row
# lists it, pass with its row, and fail with a row of another figure. A row whose entry is met or absent, a repeated
# row and a row without its figure must each fail. So must tables with a line cut short, a word for a figure, a line
# dropped or doubled, a trial header, a renamed column, a margin that disagrees with its figures or a missing file,
# a setup slack made negative at the slow corner, and ft-10's hold of -1.1 ps at the fast corner. The last case
# splits ft-11's budget table into its four parts and runs --budget on them, which must write the same table.
FLAT_VERDICT_SELFTEST = $(FLAT_TIMING_SELFTEST)/verdict
FLAT_VERDICT_ENTRY = flat_budget/slow/func/u_group1/pix_*/input/max
flat_verdict = FLAT_OUT=$(2) FLAT_PENDING=$(FLAT_VERDICT_SELFTEST)/$(1).pending scripts/flat_timing.sh --judge \
    > $(FLAT_VERDICT_SELFTEST)/$(1).log

flat-timing-verdict-selftest:
	rm -rf $(FLAT_VERDICT_SELFTEST)
	mkdir -p $(FLAT_VERDICT_SELFTEST)
	sed '/^flat_/d' signoff/pending > $(FLAT_VERDICT_SELFTEST)/unlisted.pending
	! $(call flat_verdict,unlisted,runs/flat/ft-11)
	grep -qF 'OUTSIDE $(FLAT_VERDICT_ENTRY) -9.3 ps at u_group1/pix_ready: not listed' \
	    $(FLAT_VERDICT_SELFTEST)/unlisted.log
	{ cat $(FLAT_VERDICT_SELFTEST)/unlisted.pending; \
	    echo '$(FLAT_VERDICT_ENTRY)   -9.3 ps at u_group1/pix_ready in ft-11'; } > $(FLAT_VERDICT_SELFTEST)/listed.pending
	$(call flat_verdict,listed,runs/flat/ft-11)
	grep -qF 'OUTSIDE $(FLAT_VERDICT_ENTRY) -9.3 ps at u_group1/pix_ready: listed' $(FLAT_VERDICT_SELFTEST)/listed.log
	sed 's|^\(flat_\S*\s*\)-9\.3 ps|\1-8.0 ps|' $(FLAT_VERDICT_SELFTEST)/listed.pending \
	    > $(FLAT_VERDICT_SELFTEST)/figure.pending
	! $(call flat_verdict,figure,runs/flat/ft-11)
	grep -qF '$(FLAT_VERDICT_ENTRY) -9.3 ps at u_group1/pix_ready: $(FLAT_VERDICT_SELFTEST)/figure.pending states' \
	    $(FLAT_VERDICT_SELFTEST)/figure.log
	grep -qF 'figure.pending states -8.0 ps' $(FLAT_VERDICT_SELFTEST)/figure.log
	{ cat $(FLAT_VERDICT_SELFTEST)/listed.pending; \
	    echo 'flat_budget/slow/func/u_group2/cfg_*/output/max   -5.9 ps at u_group2/cfg_rdata[15] in ft-10'; \
	    echo 'flat_hold/slow/func/design/all   -1.1 ps at scan_in[7] in ft-10'; } > $(FLAT_VERDICT_SELFTEST)/stale.pending
	! $(call flat_verdict,stale,runs/flat/ft-11)
	grep -qF 'flat_budget/slow/func/u_group2/cfg_*/output/max is met at 25.5 ps' $(FLAT_VERDICT_SELFTEST)/stale.log
	grep -qF 'flat_hold/slow/func/design/all names no entry' $(FLAT_VERDICT_SELFTEST)/stale.log
	{ cat $(FLAT_VERDICT_SELFTEST)/listed.pending; tail -1 $(FLAT_VERDICT_SELFTEST)/listed.pending; } \
	    > $(FLAT_VERDICT_SELFTEST)/repeated.pending
	! $(call flat_verdict,repeated,runs/flat/ft-11)
	grep -qF 'a second row of $(FLAT_VERDICT_ENTRY)' $(FLAT_VERDICT_SELFTEST)/repeated.log
	{ cat $(FLAT_VERDICT_SELFTEST)/unlisted.pending; \
	    echo '$(FLAT_VERDICT_ENTRY)   outside at u_group1/pix_ready in ft-11'; } > $(FLAT_VERDICT_SELFTEST)/bare.pending
	! $(call flat_verdict,bare,runs/flat/ft-11)
	grep -qF 'UNREAD $(FLAT_VERDICT_SELFTEST)/bare.pending:' $(FLAT_VERDICT_SELFTEST)/bare.log
	cp -r runs/flat/ft-11 $(FLAT_VERDICT_SELFTEST)/short
	sed -i '/^func\tcfg_\*\toutput\tu_group3\tfast\t/s/\t[^\t]*$$//' $(FLAT_VERDICT_SELFTEST)/short/budget.tsv
	! cmp -s runs/flat/ft-11/budget.tsv $(FLAT_VERDICT_SELFTEST)/short/budget.tsv
	cp $(FLAT_VERDICT_SELFTEST)/listed.pending $(FLAT_VERDICT_SELFTEST)/short.pending
	! $(call flat_verdict,short,$(FLAT_VERDICT_SELFTEST)/short)
	grep -qF 'UNREAD $(FLAT_VERDICT_SELFTEST)/short/budget.tsv:' $(FLAT_VERDICT_SELFTEST)/short.log
	cp -r runs/flat/ft-11 $(FLAT_VERDICT_SELFTEST)/words
	sed -i '/^u_group0\tin_\*\t/s/^\(\([^\t]*\t\)\{4\}\)[^\t]*/\1nan/' $(FLAT_VERDICT_SELFTEST)/words/fast_func.tsv
	sed -i -e '/^func\tin_\*\tinput\tu_group0\tslow\t/s/\t211\.8\t/\t-\t/' \
	    -e '/^func\trst_n\tinput\tu_group0\tfast\t/s/\tfast\t/\ttypical\t/' $(FLAT_VERDICT_SELFTEST)/words/budget.tsv
	cp $(FLAT_VERDICT_SELFTEST)/listed.pending $(FLAT_VERDICT_SELFTEST)/words.pending
	! $(call flat_verdict,words,$(FLAT_VERDICT_SELFTEST)/words)
	grep -qE 'UNREAD .*/words/fast_func.tsv:[0-9]+: u_group0.in_\*.*nan' $(FLAT_VERDICT_SELFTEST)/words.log
	grep -qE 'UNREAD .*/words/budget.tsv:[0-9]+: func.in_\*.input.u_group0.slow.579\.1.-.' \
	    $(FLAT_VERDICT_SELFTEST)/words.log
	grep -qE 'UNREAD .*/words/budget.tsv:[0-9]+: func.rst_n.input.u_group0.typical.' $(FLAT_VERDICT_SELFTEST)/words.log
	cp -r runs/flat/ft-11 $(FLAT_VERDICT_SELFTEST)/dropped
	sed -i '/^func\tcfg_\*\toutput\tu_group3\tfast\t/d' $(FLAT_VERDICT_SELFTEST)/dropped/budget.tsv
	sed -i '/^u_group3\tscan_enable\t/d' $(FLAT_VERDICT_SELFTEST)/dropped/fast_func.tsv
	cp $(FLAT_VERDICT_SELFTEST)/listed.pending $(FLAT_VERDICT_SELFTEST)/dropped.pending
	! $(call flat_verdict,dropped,$(FLAT_VERDICT_SELFTEST)/dropped)
	grep -qF 'the func mode lines differ between copies or corners' $(FLAT_VERDICT_SELFTEST)/dropped.log
	grep -qF 'fast_func.tsv: lines differ from' $(FLAT_VERDICT_SELFTEST)/dropped.log
	cp -r runs/flat/ft-11 $(FLAT_VERDICT_SELFTEST)/twice
	sed -i '/^func\tcfg_\*\toutput\tu_group3\tfast\t/p' $(FLAT_VERDICT_SELFTEST)/twice/budget.tsv
	sed -i '/^u_group3\tscan_enable\t/p' $(FLAT_VERDICT_SELFTEST)/twice/fast_func.tsv
	cp $(FLAT_VERDICT_SELFTEST)/listed.pending $(FLAT_VERDICT_SELFTEST)/twice.pending
	! $(call flat_verdict,twice,$(FLAT_VERDICT_SELFTEST)/twice)
	grep -qF 'a second line of u_group3 cfg_* output' $(FLAT_VERDICT_SELFTEST)/twice.log
	grep -qF 'a second line of u_group3 scan_enable' $(FLAT_VERDICT_SELFTEST)/twice.log
	cp -r runs/flat/ft-11 $(FLAT_VERDICT_SELFTEST)/format
	for table in $(FLAT_VERDICT_SELFTEST)/format/{slow,fast}_*.tsv; do sed -i '/^design\tall\t/d' $$table || exit 1; done
	sed -i '2s/^# slow corner,/# TRIAL on placed netlists without parasitics, clocks ideal, slow corner,/' \
	    $(FLAT_VERDICT_SELFTEST)/format/slow_func.tsv
	sed -i 's/\tmax_margin_ps\t/\tmargin_ps\t/' $(FLAT_VERDICT_SELFTEST)/format/budget.tsv
	cp $(FLAT_VERDICT_SELFTEST)/listed.pending $(FLAT_VERDICT_SELFTEST)/format.pending
	! $(call flat_verdict,format,$(FLAT_VERDICT_SELFTEST)/format)
	grep -qF 'fast_capture.tsv: no line of design all' $(FLAT_VERDICT_SELFTEST)/format.log
	grep -qF 'TRIAL $(FLAT_VERDICT_SELFTEST)/format/slow_func.tsv:2' $(FLAT_VERDICT_SELFTEST)/format.log
	grep -qF 'budget.tsv:12: not the column header' $(FLAT_VERDICT_SELFTEST)/format.log
	! grep -q STALE $(FLAT_VERDICT_SELFTEST)/format.log
	cp -r runs/flat/ft-11 $(FLAT_VERDICT_SELFTEST)/margin
	sed -i '/^func\tpix_\*\tinput\tu_group1\tslow\t/s/\t-9\.3\t/\t9.3\t/' $(FLAT_VERDICT_SELFTEST)/margin/budget.tsv
	! cmp -s runs/flat/ft-11/budget.tsv $(FLAT_VERDICT_SELFTEST)/margin/budget.tsv
	cp $(FLAT_VERDICT_SELFTEST)/unlisted.pending $(FLAT_VERDICT_SELFTEST)/margin.pending
	! $(call flat_verdict,margin,$(FLAT_VERDICT_SELFTEST)/margin)
	grep -qE 'UNREAD .*/margin/budget.tsv:[0-9]+: func.pix_\*.input.u_group1.slow.' $(FLAT_VERDICT_SELFTEST)/margin.log
	cp -r runs/flat/ft-11 $(FLAT_VERDICT_SELFTEST)/missing
	rm $(FLAT_VERDICT_SELFTEST)/missing/fast_shift.tsv
	cp $(FLAT_VERDICT_SELFTEST)/listed.pending $(FLAT_VERDICT_SELFTEST)/missing.pending
	! $(call flat_verdict,missing,$(FLAT_VERDICT_SELFTEST)/missing)
	grep -qF 'MISSING $(FLAT_VERDICT_SELFTEST)/missing/fast_shift.tsv' $(FLAT_VERDICT_SELFTEST)/missing.log
	cp -r runs/flat/ft-11 $(FLAT_VERDICT_SELFTEST)/setup
	sed -i -e 's/^\(design\tall\|u_group2\tinside\)\t17\.3\t/\1\t-0.4\t/' \
	    -e 's/^\(u_group0\tscan_\*\)\t44\.7\t/\1\t-0.0\t/' $(FLAT_VERDICT_SELFTEST)/setup/slow_func.tsv
	! cmp -s runs/flat/ft-11/slow_func.tsv $(FLAT_VERDICT_SELFTEST)/setup/slow_func.tsv
	cp $(FLAT_VERDICT_SELFTEST)/listed.pending $(FLAT_VERDICT_SELFTEST)/setup.pending
	! $(call flat_verdict,setup,$(FLAT_VERDICT_SELFTEST)/setup)
	grep -qF 'NEGATIVE flat_setup/slow/func/design/all -0.4 ps' $(FLAT_VERDICT_SELFTEST)/setup.log
	grep -qF 'NEGATIVE flat_setup/slow/func/u_group2/inside -0.4 ps' $(FLAT_VERDICT_SELFTEST)/setup.log
	grep -qF 'NEGATIVE flat_setup/slow/func/u_group0/scan_* -0.0 ps' $(FLAT_VERDICT_SELFTEST)/setup.log
	cp $(FLAT_VERDICT_SELFTEST)/unlisted.pending $(FLAT_VERDICT_SELFTEST)/hold.pending
	! $(call flat_verdict,hold,runs/flat/ft-10)
	grep -qF 'NEGATIVE flat_hold/fast/func/design/all -1.1 ps at scan_in[7] ->' $(FLAT_VERDICT_SELFTEST)/hold.log
	grep -qF 'NEGATIVE flat_hold/fast/capture/design/all -1.1 ps' $(FLAT_VERDICT_SELFTEST)/hold.log
	mkdir $(FLAT_VERDICT_SELFTEST)/budget
	for part in slow_func slow_shift fast_func fast_shift; do \
	    { grep "^# $${part%_*} corner, $${part#*_} mode, " runs/flat/ft-11/budget.tsv \
	        | sed 's|^# |# Written by scripts/flat_timing.tcl: |'; \
	      awk -F'\t' -v corner=$${part%_*} -v mode=$${part#*_} \
	          '$$1 == "mode" || ($$1 == mode && $$5 == corner)' runs/flat/ft-11/budget.tsv; \
	    } > $(FLAT_VERDICT_SELFTEST)/budget/budget_$$part.tsv || exit 1; \
	done
	cp runs/flat/ft-11/{slow,fast}_{func,shift,capture}.tsv $(FLAT_VERDICT_SELFTEST)/budget
	cp $(FLAT_VERDICT_SELFTEST)/unlisted.pending $(FLAT_VERDICT_SELFTEST)/budget.pending
	! FLAT_OUT=$(FLAT_VERDICT_SELFTEST)/budget FLAT_PENDING=$(FLAT_VERDICT_SELFTEST)/budget.pending \
	    scripts/flat_timing.sh --budget > $(FLAT_VERDICT_SELFTEST)/budget.log
	cmp runs/flat/ft-11/budget.tsv $(FLAT_VERDICT_SELFTEST)/budget/budget.tsv
	grep -qF 'OUTSIDE $(FLAT_VERDICT_ENTRY) -9.3 ps at u_group1/pix_ready: not listed' $(FLAT_VERDICT_SELFTEST)/budget.log
	for case in unlisted listed figure stale repeated bare short words dropped twice format margin missing setup \
	    hold budget; do \
	    echo "=== $$case"; cat $(FLAT_VERDICT_SELFTEST)/$$case.log; \
	done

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
	$(PYTHON) scripts/scan_flush.py selftest $(SCAN_FLUSH_BEAMLET_GROUP) --top $(SCAN_FLUSH_DRIFT_COMPENSATOR)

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

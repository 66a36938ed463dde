# Checks of the final layouts beyond sign-off

# These targets read the final results by path and never start the flow.
TIMING_CHECKS := $(BUILD)/checks
FINAL_MATCHER_NETLIST ?= $(BUILD)/flow/coati_matcher/results/6_final.v
FINAL_SME_NETLIST ?= $(BUILD)/flow/coati_sme/results/6_final.v
FINAL_MATCHER_SPEF ?= $(BUILD)/handoff/coati_matcher/coati_matcher.spef
FINAL_SME_SPEF ?= $(BUILD)/handoff/coati_sme/coati_sme.spef
FINAL_MATCHER_DB ?= $(BUILD)/flow/coati_matcher/results/6_final.odb
FINAL_SME_DB ?= $(BUILD)/flow/coati_sme/results/6_final.odb

# FLAT_SPEF=none times the netlists without parasitics, only for a trial.
FLAT_SPEF ?= read
FLAT_MODES := func scan_shift
FLAT_CORNERS := SS FF

# One timing session: scope (flat, partition or views), mode, corner. The
# recipes pipe into tee, so the shell must keep the tool's exit code.
define flat_timing_session
.PHONY: flat-timing-$(1)-$(2)-$(3)
flat-timing-$(1)-$(2)-$(3): SHELL := /bin/bash
flat-timing-$(1)-$(2)-$(3): .SHELLFLAGS := -o pipefail -c
flat-timing-$(1)-$(2)-$(3):
	mkdir -p $(TIMING_CHECKS)/flat_timing
	COATI_SCOPE=$(1) COATI_MODE=$(2) COATI_CORNER=$(3) COATI_OUT=$(TIMING_CHECKS)/flat_timing \
	  COATI_PARTITION_NETLIST=$(FINAL_MATCHER_NETLIST) COATI_TOP_NETLIST=$(FINAL_SME_NETLIST) \
	  COATI_PARTITION_SPEF=$(FINAL_MATCHER_SPEF) COATI_TOP_SPEF=$(FINAL_SME_SPEF) COATI_SPEF=$(FLAT_SPEF) \
	  COATI_VIEW_LIB=$$(VIEWS)/coati_matcher_$(3).lib \
	  sta -no_splash -no_init -exit scripts/flat_timing.tcl 2>&1 | tee $(TIMING_CHECKS)/flat_timing/$(1)_$(2)_$(3).log
endef
$(foreach scope,flat partition,$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
  $(eval $(call flat_timing_session,$(scope),$(mode),$(corner))))))

# Flat timing of every mode and corner, and the partition alone beside it.
# Each session takes one core, so make -j2 runs two at once.
.PHONY: flat-timing
flat-timing: $(foreach scope,flat partition,$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),flat-timing-$(scope)-$(mode)-$(corner))))
	grep -h -E "worst|clock|PASS|FAIL|done" $(TIMING_CHECKS)/flat_timing/*.log > $(TIMING_CHECKS)/flat_timing/summary.txt
	@echo "flat-timing: summary in $(TIMING_CHECKS)/flat_timing/summary.txt"

# The top timed on the partitions' views, as its flow and sign-off time it,
# against flat timing at every partition input with a check arc
# (scripts/view_bounds.py). Functional mode only: the views are written in
# it, so shift mode has no view of its own to compare.
VIEW_BOUNDS_CORNERS := SS FF
$(foreach corner,$(VIEW_BOUNDS_CORNERS),$(eval $(call flat_timing_session,views,func,$(corner))))
.PHONY: view-bounds
view-bounds: SHELL := /bin/bash
view-bounds: flat-timing $(foreach corner,$(VIEW_BOUNDS_CORNERS),flat-timing-views-func-$(corner))
	(status=0; for corner in $(VIEW_BOUNDS_CORNERS); do \
	  $(PYTHON) scripts/view_bounds.py --view $(VIEWS)/coati_matcher_$$corner.lib --label "func $$corner" \
	    --flat $(TIMING_CHECKS)/flat_timing/flat_func_$$corner.ports.csv \
	    --views $(TIMING_CHECKS)/flat_timing/views_func_$$corner.ports.csv || status=1; \
	done; exit $$status) | tee $(TIMING_CHECKS)/view_bounds.log; exit $${PIPESTATUS[0]}

# SLVT share of each level alone and of the top with its partition copies
.PHONY: vt-share
vt-share: SHELL := /bin/bash
vt-share: .SHELLFLAGS := -o pipefail -c
vt-share:
	mkdir -p $(TIMING_CHECKS)
	openroad -python -exit scripts/vt_share.py $(FINAL_SME_DB) $(FINAL_MATCHER_DB) 2>&1 | tee $(TIMING_CHECKS)/vt_share.log

# floorplan and routing-layer targets of both final layouts
.PHONY: check-final-floorplan
check-final-floorplan: SHELL := /bin/bash
check-final-floorplan: .SHELLFLAGS := -o pipefail -c
check-final-floorplan:
	mkdir -p $(TIMING_CHECKS)
	openroad -python -exit scripts/check_floorplan.py coati_matcher $(FINAL_MATCHER_DB) --final 2>&1 \
	  | tee $(TIMING_CHECKS)/final_floorplan_coati_matcher.log
	openroad -python -exit scripts/check_floorplan.py coati_sme $(FINAL_SME_DB) --final 2>&1 \
	  | tee $(TIMING_CHECKS)/final_floorplan_coati_sme.log

# clock arrival spread of the top by gated branch and unit, at the tree
# stage and on the final layout
CLOCK_SPREAD := $(TIMING_CHECKS)/clock_spread
.PHONY: clock-spread
clock-spread:
	$(PYTHON) scripts/clock_spread.py $(BUILD)/flow/coati_sme/results/4_cts.odb --out $(CLOCK_SPREAD)/cts
	$(PYTHON) scripts/clock_spread.py $(FINAL_SME_DB) --spef $(FINAL_SME_SPEF) --out $(CLOCK_SPREAD)/final

# spread between the earliest and latest arrival at each output of both
# levels, which the timing views leave out
.PHONY: arrival-gaps
arrival-gaps:
	mkdir -p $(TIMING_CHECKS)
	$(PYTHON) scripts/arrival_gaps.py $(BUILD)/handoff --out $(TIMING_CHECKS)/arrival_gaps.rst

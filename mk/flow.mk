# Physical flow

FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD := $(BUILD)/flow
VIEWS := $(BUILD)/views
NUM_CORES ?= 6
STAMP := $(PYTHON) scripts/stamp.py
PYTHON_EXE ?= python3

# The platform sets its own list, so the flow's list goes on the command
# line. DFFHQx4 has no scan twin, so synthesis must not pick it.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*

# ORFS for one level, with its folders under the build folder
orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/$(1)/config.mk \
	WORK_HOME=$(FLOW_BUILD)/$(1) \
	RESULTS_DIR=$(FLOW_BUILD)/$(1)/results \
	LOG_DIR=$(FLOW_BUILD)/$(1)/logs \
	REPORTS_DIR=$(FLOW_BUILD)/$(1)/reports \
	OBJECTS_DIR=$(FLOW_BUILD)/$(1)/objects \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

# A script of our own in an ORFS session. Its recipe pipes into tee, so the
# shell must keep the tool's exit code.
orfs_run = $(call orfs,$(1)) SHELL=/bin/bash .SHELLFLAGS='-o pipefail -c' \
	RUN_SCRIPT=$(CURDIR)/flow/lib/$(2).tcl RUN_LOG_NAME_STEM=$(3) run

# the tools and settings that every stage's result depends on
FLOW_SETTINGS = dont_use='$(FLOW_DONT_USE)' flow_home=$(FLOW_HOME) \
	openroad='$(shell openroad -version 2>/dev/null)' yosys='$(shell yosys -V 2>/dev/null)'

design_files = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(1)'))['files']))")
stamp = $(FLOW_BUILD)/$(1)/stamps/$(2).stamp
results = $(FLOW_BUILD)/$(1)/results

# stages of one level
define level_stages
.PHONY: $(1)-synth $(1)-floorplan $(1)-global-place $(1)-place $(1)-timing

$(1)-synth: $(3)
	$$(STAMP) --stamp $$(call stamp,$(1),synth) \
	  --input $$(call design_files,$(2)) flow/$(1)/config.mk $(4) \
	  --setting $$(FLOW_SETTINGS) \
	  --upstream $(5) \
	  --output $$(call results,$(1))/1_2_yosys.v \
	  -- $$(call orfs,$(1)) do-yosys-canonicalize do-yosys
	$$(PYTHON) scripts/cell_count.py $$(call results,$(1))/../reports/synth_stat.txt $(6)

$(1)-floorplan: $(1)-synth
	$$(STAMP) --stamp $$(call stamp,$(1),floorplan) \
	  --input 'constraints/$(1)/*.sdc' flow/$(1)/config.mk flow/$(1)/outline.tcl flow/$(1)/scan.tcl \
	    flow/$(1)/macros.tcl flow/$(1)/pdn.tcl flow/lib/setup.tcl flow/lib/floorplan.tcl flow/lib/pdn.tcl flow/lib/route.tcl \
	  --setting $$(FLOW_SETTINGS) \
	  --upstream $$(call stamp,$(1),synth) \
	  --output $$(call results,$(1))/2_floorplan.odb \
	  -- sh -c "cp constraints/$(1)/func.sdc $$(call results,$(1))/1_2_yosys.sdc && \
	    $$(call orfs,$(1)) do-1_synth do-floorplan"

$(1)-global-place: $(1)-floorplan
	$$(STAMP) --stamp $$(call stamp,$(1),global_place) \
	  --input 'constraints/$(1)/*.sdc' flow/$(1)/config.mk flow/$(1)/pins.tcl flow/$(1)/global_place.tcl \
	    flow/lib/setup.tcl flow/lib/floorplan.tcl flow/lib/pdn.tcl flow/lib/place.tcl \
	  --setting $$(FLOW_SETTINGS) \
	  --upstream $$(call stamp,$(1),floorplan) \
	  --output $$(call results,$(1))/3_3_place_gp.odb \
	  -- $$(call orfs,$(1)) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(1)-place: $(1)-global-place
	$$(STAMP) --stamp $$(call stamp,$(1),place) \
	  --input flow/$(1)/config.mk flow/$(1)/repair.tcl flow/lib/setup.tcl flow/lib/place.tcl \
	  --setting $$(FLOW_SETTINGS) \
	  --upstream $$(call stamp,$(1),global_place) \
	  --output $$(call results,$(1))/3_place.odb \
	  -- $$(call orfs,$(1)) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(1)-timing: $(1)-place
	$$(call orfs_run,$(1),timing_report,placed_timing) COATI_SDC=constraints/$(1)/func.sdc COATI_STAGE=3_place
endef

# partition, then the top on the partition's views
$(eval $(call level_stages,coati_matcher,designs/coati_matcher.json,,,,partition))
$(eval $(call level_stages,coati_sme,design.json,coati_matcher-views,,$(call stamp,coati_matcher,views),top))

# partition views for the top: abstract and one Liberty model per corner.
# The top's synthesis, floorplan and placement read them; their setup and
# hold arcs are write_timing_model's own, since those stages repair no
# hold. The routed views (mk/flow_backend.mk) get measured tables.
VIEW_ARGS = COATI_VIEWS=$(VIEWS) COATI_VIEW_STAGE=3_place
.PHONY: coati_matcher-views
coati_matcher-views: coati_matcher-place
	$(STAMP) --stamp $(call stamp,coati_matcher,views) \
	  --input 'constraints/coati_matcher/*.sdc' flow/lib/setup.tcl flow/lib/views.tcl flow/lib/view_session.tcl flow/lib/parasitics.tcl \
	    flow/coati_matcher/config.mk \
	  --setting $(FLOW_SETTINGS) \
	  --upstream $(call stamp,coati_matcher,place) \
	  --output $(VIEWS)/coati_matcher.lef $(VIEWS)/coati_matcher_SS.lib $(VIEWS)/coati_matcher_TT.lib $(VIEWS)/coati_matcher_FF.lib \
	  -- sh -c "mkdir -p $(VIEWS) && \
	    $(call orfs_run,coati_matcher,views,views_SS) COATI_VIEW_CORNER=SS $(VIEW_ARGS) && \
	    $(call orfs_run,coati_matcher,views,views_TT) COATI_VIEW_CORNER=TT $(VIEW_ARGS) && \
	    $(call orfs_run,coati_matcher,views,views_FF) COATI_VIEW_CORNER=FF $(VIEW_ARGS)"

# layout pictures of the placed levels for runs/
ASAP7_LEF := $(FLOW_HOME)/platforms/asap7/lef
PICTURE_LEFS := $(ASAP7_LEF)/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach ram,fakeram7_256x32 fakeram_256x64 fakeram7_2048x39,$(ASAP7_LEF)/$(ram).lef) \
	$(VIEWS)/coati_matcher.lef

.PHONY: pictures
pictures: coati_matcher-place coati_sme-place
	for level in coati_matcher coati_sme; do \
	  COATI_DB=$(FLOW_BUILD)/$$level/results/3_place.odb COATI_DEF=$(FLOW_BUILD)/$$level/objects/3_place.def \
	    openroad -no_init -exit flow/lib/write_def.tcl && \
	  $(PYTHON_EXE) scripts/layout_picture.py $(FLOW_BUILD)/$$level/objects/3_place.def runs/$${level}_placed.png \
	    --width 600 --lef $(PICTURE_LEFS) || exit 1; \
	done

# floorplan targets of both placed levels
.PHONY: check-floorplan
check-floorplan:
	openroad -python -exit scripts/check_floorplan.py coati_matcher $(call results,coati_matcher)/3_place.odb
	openroad -python -exit scripts/check_floorplan.py coati_sme $(call results,coati_sme)/3_place.odb

# sign-off's early checks of the constraints, on each level's placed database
.PHONY: early-coati_matcher early-coati_sme
early-coati_matcher: coati_matcher-place
	$(SIGNOFF) run signoff/coati_matcher.toml --early $(call results,coati_matcher)/3_place.odb \
	  --out $(FLOW_BUILD)/early_coati_matcher -j $(NUM_CORES)

early-coati_sme: coati_sme-place
	$(SIGNOFF) run signoff/coati_sme.toml --early $(call results,coati_sme)/3_place.odb \
	  --out $(FLOW_BUILD)/early_coati_sme -j $(NUM_CORES)

# continuous integration: the partition through global placement, its
# floorplan targets and its constraints
.PHONY: flow-ci
flow-ci: coati_matcher-global-place
	openroad -python -exit scripts/check_floorplan.py coati_matcher $(call results,coati_matcher)/3_3_place_gp.odb
	$(SIGNOFF) run signoff/coati_matcher.toml --early $(call results,coati_matcher)/3_3_place_gp.odb \
	  --out $(FLOW_BUILD)/early_coati_matcher -j $(NUM_CORES)

.PHONY: flow
flow: coati_matcher-timing coati_sme-timing check-floorplan early-coati_matcher early-coati_sme pictures

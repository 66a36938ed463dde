# Matcher back end

BACKEND := $(BUILD)/backend
BACKEND_CONFIG := flow/coati_matcher/backend_config.mk
BACKEND_CORES := 8
MATCHER_RESULTS := $(call results,coati_matcher)

# ORFS on the partition with the back end's settings, pinned to its cores
backend_orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(BACKEND_CONFIG) \
	WORK_HOME=$(FLOW_BUILD)/coati_matcher \
	RESULTS_DIR=$(MATCHER_RESULTS) \
	LOG_DIR=$(FLOW_BUILD)/coati_matcher/logs \
	REPORTS_DIR=$(FLOW_BUILD)/coati_matcher/reports \
	OBJECTS_DIR=$(FLOW_BUILD)/coati_matcher/objects \
	NUM_CORES=$(BACKEND_CORES) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	SHELL=/bin/bash .SHELLFLAGS='-o pipefail -c'

# a script of our own in such a session, logged under the given name
backend_run = $(backend_orfs) RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(2) run

BACKEND_SETTINGS = $(FLOW_SETTINGS) cores=$(BACKEND_CORES)

.PHONY: coati_matcher-scan coati_matcher-cts coati_matcher-global-route coati_matcher-route coati_matcher-final

# stitch the chains right after placement, then legalize
coati_matcher-scan: coati_matcher-place
	$(STAMP) --stamp $(call stamp,coati_matcher,scan) \
	  --input $(BACKEND_CONFIG) flow/coati_matcher/config.mk scripts/scan_stitch.tcl flow/lib/scan.tcl flow/lib/setup.tcl \
	  --setting $(BACKEND_SETTINGS) \
	  --upstream $(call stamp,coati_matcher,place) \
	  --output $(MATCHER_RESULTS)/3_scan.odb \
	  -- $(call backend_run,scripts/scan_stitch.tcl,3_6_scan)

coati_matcher-cts: coati_matcher-scan
	$(STAMP) --stamp $(call stamp,coati_matcher,cts) \
	  --input $(BACKEND_CONFIG) flow/coati_matcher/config.mk 'constraints/coati_matcher/*.sdc' \
	    flow/lib/cts_stage.tcl flow/coati_matcher/backend_pre_cts.tcl \
	    flow/coati_matcher/backend_post_cts.tcl flow/lib/post_cts.tcl flow/lib/cts.tcl flow/lib/clock_gates.tcl flow/lib/clock_repair.tcl flow/lib/route.tcl flow/lib/setup.tcl \
	  --setting $(BACKEND_SETTINGS) \
	  --upstream $(call stamp,coati_matcher,scan) \
	  --output $(MATCHER_RESULTS)/4_cts.odb $(MATCHER_RESULTS)/4_cts.sdc \
	  -- sh -c "$(call backend_run,flow/lib/cts_stage.tcl,4_1_cts) && \
	    $(backend_orfs) do-4_cts"

# global route, judged before detailed routing: ORFS stops on overflow
coati_matcher-global-route: coati_matcher-cts
	$(STAMP) --stamp $(call stamp,coati_matcher,global_route) \
	  --input $(BACKEND_CONFIG) flow/coati_matcher/config.mk flow/lib/post_grt.tcl \
	    flow/lib/route.tcl flow/lib/setup.tcl \
	  --setting $(BACKEND_SETTINGS) \
	  --upstream $(call stamp,coati_matcher,cts) \
	  --output $(MATCHER_RESULTS)/5_1_grt.odb \
	  -- $(backend_orfs) do-5_1_grt

coati_matcher-route: coati_matcher-global-route
	$(STAMP) --stamp $(call stamp,coati_matcher,route) \
	  --input $(BACKEND_CONFIG) flow/coati_matcher/config.mk \
	  --setting $(BACKEND_SETTINGS) \
	  --upstream $(call stamp,coati_matcher,global_route) \
	  --output $(MATCHER_RESULTS)/5_route.odb \
	  -- sh -c "rm -f $(MATCHER_RESULTS)/5_route_routed.odb && $(backend_orfs) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc"

# Misses that the routed wires show are mended by threshold-voltage swaps
# (flow/lib/vt_eco.tcl), in ps: setup at SS to its target first, then hold
# at FF to its margin on the cells that no path under the setup margin uses.
VT_HOLD_MARGIN := 3
VT_SETUP_MARGIN := 20
VT_SETUP_TARGET := 10
# The hold swaps keep off the worst path under the setup margin of each
# endpoint, which has served the partition in every build.
VT_PROTECT_PATHS := 1
VT_ECO_ARGS := COATI_VT_HOLD_MARGIN=$(VT_HOLD_MARGIN) COATI_VT_SETUP_MARGIN=$(VT_SETUP_MARGIN) \
  COATI_VT_SETUP_TARGET=$(VT_SETUP_TARGET) COATI_VT_PROTECT_PATHS=$(VT_PROTECT_PATHS)

# final database, netlist and GDS as sign-off names them, after the swaps
coati_matcher-final: coati_matcher-route
	$(STAMP) --stamp $(call stamp,coati_matcher,final) \
	  --input $(BACKEND_CONFIG) flow/coati_matcher/config.mk flow/lib/vt_eco.tcl flow/lib/setup.tcl \
	    'constraints/coati_matcher/*.sdc' \
	  --setting $(BACKEND_SETTINGS) vt_hold_margin=$(VT_HOLD_MARGIN) vt_setup_margin=$(VT_SETUP_MARGIN) \
	    vt_setup_target=$(VT_SETUP_TARGET) vt_protect_paths=$(VT_PROTECT_PATHS) \
	  --upstream $(call stamp,coati_matcher,route) \
	  --output $(MATCHER_RESULTS)/6_final.odb $(MATCHER_RESULTS)/6_final.gds $(MATCHER_RESULTS)/6_final.v \
	  -- sh -c "if [ -f $(MATCHER_RESULTS)/5_route_routed.odb ]; then cp $(MATCHER_RESULTS)/5_route_routed.odb $(MATCHER_RESULTS)/5_route.odb; \
	    else cp $(MATCHER_RESULTS)/5_route.odb $(MATCHER_RESULTS)/5_route_routed.odb; fi && \
	    $(call backend_run,flow/lib/vt_eco.tcl,5_4_vt_setup) COATI_ECO_PASS=setup $(VT_ECO_ARGS) && \
	    $(call backend_run,flow/lib/vt_eco.tcl,5_4_vt_hold) COATI_ECO_PASS=hold $(VT_ECO_ARGS) && \
	    $(call backend_run,flow/lib/vt_eco.tcl,5_4_vt_apply) COATI_ECO_PASS=apply $(VT_ECO_ARGS) && \
	    $(call backend_run,flow/lib/vt_eco.tcl,5_4_vt_check) COATI_ECO_PASS=check $(VT_ECO_ARGS) && \
	    mv $(MATCHER_RESULTS)/5_route_eco.odb $(MATCHER_RESULTS)/5_route.odb && \
	    $(backend_orfs) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds"

# Views from the routed partition, written over the placed views of
# coati_matcher-views at the same paths, one session a corner. A second
# session a corner (flow/lib/view_checks.tcl) puts the setup and hold
# margins measured with derates and at the top's slews in place of
# write_timing_model's check arcs.
ROUTED_VIEW_ARGS = COATI_VIEWS=$(CURDIR)/$(VIEWS) COATI_VIEW_STAGE=6_final
.PHONY: coati_matcher-routed-views
coati_matcher-routed-views: coati_matcher-final coati_matcher-views
	$(STAMP) --stamp $(call stamp,coati_matcher,routed_views) \
	  --input 'constraints/coati_matcher/*.sdc' flow/lib/setup.tcl flow/lib/views.tcl flow/lib/view_session.tcl \
	    flow/lib/view_checks.tcl flow/lib/parasitics.tcl \
	    $(BACKEND_CONFIG) flow/coati_matcher/config.mk \
	  --setting $(BACKEND_SETTINGS) \
	  --upstream $(call stamp,coati_matcher,final) $(call stamp,coati_matcher,views) \
	  --output $(VIEWS)/coati_matcher.lef $(VIEWS)/coati_matcher_SS.lib $(VIEWS)/coati_matcher_TT.lib \
	    $(VIEWS)/coati_matcher_FF.lib $(VIEWS)/coati_matcher.gds \
	    $(foreach corner,SS TT FF,$(VIEWS)/coati_matcher_$(corner).arrivals.csv) \
	  -- sh -c "mkdir -p $(VIEWS) && \
	    $(call backend_run,flow/lib/views.tcl,views_routed_SS) COATI_VIEW_CORNER=SS $(ROUTED_VIEW_ARGS) && \
	    $(call backend_run,flow/lib/view_checks.tcl,view_checks_routed_SS) COATI_VIEW_CORNER=SS $(ROUTED_VIEW_ARGS) && \
	    $(call backend_run,flow/lib/views.tcl,views_routed_TT) COATI_VIEW_CORNER=TT $(ROUTED_VIEW_ARGS) && \
	    $(call backend_run,flow/lib/view_checks.tcl,view_checks_routed_TT) COATI_VIEW_CORNER=TT $(ROUTED_VIEW_ARGS) && \
	    $(call backend_run,flow/lib/views.tcl,views_routed_FF) COATI_VIEW_CORNER=FF $(ROUTED_VIEW_ARGS) && \
	    $(call backend_run,flow/lib/view_checks.tcl,view_checks_routed_FF) COATI_VIEW_CORNER=FF $(ROUTED_VIEW_ARGS) && \
	    cp $(MATCHER_RESULTS)/6_final.gds $(VIEWS)/coati_matcher.gds"

# the project's own checks of the routed partition
.PHONY: coati_matcher-scan-shift coati_matcher-four-state
coati_matcher-scan-shift: coati_matcher-final
	$(PYTHON) scripts/scan_shift.py $(MATCHER_RESULTS)/6_final.v --out $(BACKEND)/scan_shift

coati_matcher-four-state: coati_matcher-final
	$(PYTHON) scripts/four_state_reset.py $(MATCHER_RESULTS)/6_final.v --out $(BACKEND)/four_state_reset

# layout picture of the routed partition for runs/
ROUTED_PICTURE_LEFS := $(ASAP7_LEF)/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach ram,fakeram7_256x32 fakeram_256x64,$(ASAP7_LEF)/$(ram).lef)
.PHONY: coati_matcher-routed-picture
coati_matcher-routed-picture: coati_matcher-final
	$(PYTHON_EXE) scripts/layout_picture.py $(MATCHER_RESULTS)/6_final.def runs/coati_matcher_routed.png \
	  --width 300 --lef $(ROUTED_PICTURE_LEFS)

# the whole sign-off run of the partition, then the project's own checks
.PHONY: coati_matcher-signoff coati_matcher-backend
coati_matcher-signoff: coati_matcher-final
	$(SIGNOFF) run $(SIGNOFF_FLAGS) signoff/coati_matcher.toml -j 6 --out $(BACKEND)/signoff_matcher

coati_matcher-backend: coati_matcher-routed-views coati_matcher-signoff coati_matcher-scan-shift coati_matcher-four-state

# Engine back end

TOP_BACKEND_CONFIG := flow/coati_sme/backend_config.mk
TOP_RESULTS := $(call results,coati_sme)

# ORFS on the top with the back end's settings, pinned to its cores. The
# top's detailed routing runs alone, so it takes the machine's free cores.
TOP_ROUTE_CORES := 14
# the top's sign-off run, likewise alone at the end
TOP_SIGNOFF_CORES := 12
top_backend_orfs = $(call top_backend_orfs_on,$(BACKEND_CORES))
top_backend_orfs_on = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TOP_BACKEND_CONFIG) \
	WORK_HOME=$(FLOW_BUILD)/coati_sme \
	RESULTS_DIR=$(TOP_RESULTS) \
	LOG_DIR=$(FLOW_BUILD)/coati_sme/logs \
	REPORTS_DIR=$(FLOW_BUILD)/coati_sme/reports \
	OBJECTS_DIR=$(FLOW_BUILD)/coati_sme/objects \
	NUM_CORES=$(1) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	SHELL=/bin/bash .SHELLFLAGS='-o pipefail -c'

top_backend_run = $(top_backend_orfs) RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(2) run

.PHONY: coati_sme-scan coati_sme-cts coati_sme-global-route coati_sme-route coati_sme-final

# stitch the chains right after placement, then legalize
coati_sme-scan: coati_sme-place
	$(STAMP) --stamp $(call stamp,coati_sme,scan) \
	  --input $(TOP_BACKEND_CONFIG) flow/coati_sme/config.mk scripts/scan_stitch_top.tcl flow/lib/scan.tcl flow/lib/clock_gates.tcl flow/lib/setup.tcl \
	  --setting $(BACKEND_SETTINGS) \
	  --upstream $(call stamp,coati_sme,place) \
	  --output $(TOP_RESULTS)/3_scan.odb \
	  -- $(call top_backend_run,scripts/scan_stitch_top.tcl,3_6_scan)

# The tree and everything after it time the partitions on their routed views.
coati_sme-cts: coati_sme-scan coati_matcher-routed-views
	$(STAMP) --stamp $(call stamp,coati_sme,cts) \
	  --input $(TOP_BACKEND_CONFIG) flow/coati_sme/config.mk 'constraints/coati_sme/*.sdc' \
	    flow/lib/cts_stage.tcl flow/coati_sme/backend_pre_cts.tcl \
	    flow/coati_sme/backend_post_cts.tcl flow/lib/post_cts.tcl flow/lib/cts.tcl flow/lib/clock_gates.tcl flow/lib/clock_repair.tcl flow/lib/setup.tcl \
	  --setting $(BACKEND_SETTINGS) \
	  --upstream $(call stamp,coati_sme,scan) $(call stamp,coati_matcher,routed_views) \
	  --output $(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc \
	  -- sh -c "$(call top_backend_run,flow/lib/cts_stage.tcl,4_1_cts) && \
	    $(top_backend_orfs) do-4_cts"

# global route, judged before detailed routing: ORFS stops on overflow
coati_sme-global-route: coati_sme-cts
	$(STAMP) --stamp $(call stamp,coati_sme,global_route) \
	  --input $(TOP_BACKEND_CONFIG) flow/coati_sme/config.mk flow/coati_sme/pre_grt.tcl flow/lib/post_grt.tcl \
	    flow/lib/route.tcl flow/lib/setup.tcl \
	  --setting $(BACKEND_SETTINGS) \
	  --upstream $(call stamp,coati_sme,cts) \
	  --output $(TOP_RESULTS)/5_1_grt.odb \
	  -- $(top_backend_orfs) do-5_1_grt

# detailed routing
coati_sme-route: coati_sme-global-route
	$(STAMP) --stamp $(call stamp,coati_sme,route) \
	  --input $(TOP_BACKEND_CONFIG) flow/coati_sme/config.mk flow/lib/setup.tcl \
	  --setting $(BACKEND_SETTINGS) route_cores=$(TOP_ROUTE_CORES) \
	  --upstream $(call stamp,coati_sme,global_route) \
	  --output $(TOP_RESULTS)/5_route.odb \
	  -- sh -c "rm -f $(TOP_RESULTS)/5_route_routed.odb && $(call top_backend_orfs_on,$(TOP_ROUTE_CORES)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc"

# final database, netlist and GDS with the partitions' layouts merged in,
# after the same threshold-voltage swaps as the partition (mk/flow_backend.mk),
# with the top's own margins. Hold swaps go to 8 ps on the top's own paths.
# The paths that a partition launches get the largest spread between the
# earliest and latest arrival at the partition's outputs on top of that
# (flow/coati_sme/vt_hold.tcl), since the views state the latest only.
# At SS a path from partition 3's report_valid read 19.4 ps or more at the
# top and -7.5 ps flat once hold swaps had slowed it in a trial, so cells
# on paths under 40 ps at SS are kept from the hold swaps. One flop taken
# from LVT to RVT costs up to 26.5 ps at SS: in the build of commit c3111e4
# a synchronizer flop's path to the pattern table's address went from 35.1
# to 8.6 ps with that one swap, under the 30 ps kept before. Between the
# setup and the hold pass, the slew pass (flow/coati_sme/vt_slew.tcl) takes
# drivers over their slew limit at SS to faster flavours; the hold pass
# makes those swaps first and, for endpoints still under its margin, may
# take their register's clock branch one flavour faster.
TOP_VT_HOLD_MARGIN := 8
TOP_VT_SETUP_MARGIN := 40
# Every cell with an output under the margin is kept from the hold swaps
# (COATI_VT_PROTECT_PATHS = 0), not only the cells of each endpoint's
# worst path: the synchronizer flop's path was one of many into the pattern
# table's address, and 100 paths an endpoint did not reach it.
TOP_VT_PROTECT_PATHS := 0
TOP_VT_ECO_ARGS := COATI_VT_HOLD_MARGIN=$(TOP_VT_HOLD_MARGIN) COATI_VT_SETUP_MARGIN=$(TOP_VT_SETUP_MARGIN) \
  COATI_VT_SETUP_TARGET=$(VT_SETUP_TARGET) COATI_VT_PROTECT_PATHS=$(TOP_VT_PROTECT_PATHS) COATI_PARTITION_ARRIVALS=$(CURDIR)/$(VIEWS)/coati_matcher_FF.arrivals.csv

# The GDS merge takes the partition's layout from a copy whose library
# cells are empty (scripts/merge_copy.py), since the libraries' own cells,
# read first, are joined with the partition's copies of them.
TOP_MERGE_LIBRARIES := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

coati_sme-final: coati_sme-route
	$(STAMP) --stamp $(call stamp,coati_sme,final) \
	  --input $(TOP_BACKEND_CONFIG) flow/coati_sme/config.mk flow/lib/vt_eco.tcl flow/coati_sme/vt_slew.tcl flow/coati_sme/vt_hold.tcl scripts/merge_copy.py \
	    flow/lib/setup.tcl 'constraints/coati_sme/*.sdc' \
	  --setting $(BACKEND_SETTINGS) vt_hold_margin=$(TOP_VT_HOLD_MARGIN) vt_setup_margin=$(TOP_VT_SETUP_MARGIN) \
	    vt_setup_target=$(VT_SETUP_TARGET) vt_protect_paths=$(TOP_VT_PROTECT_PATHS) \
	  --upstream $(call stamp,coati_sme,route) $(call stamp,coati_matcher,routed_views) \
	  --output $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.v \
	  -- sh -c "if [ -f $(TOP_RESULTS)/5_route_routed.odb ]; then cp $(TOP_RESULTS)/5_route_routed.odb $(TOP_RESULTS)/5_route.odb; \
	    else cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route_routed.odb; fi && \
	    $(call top_backend_run,flow/lib/vt_eco.tcl,5_4_vt_setup) COATI_ECO_PASS=setup $(TOP_VT_ECO_ARGS) && \
	    $(call top_backend_run,flow/coati_sme/vt_slew.tcl,5_4_vt_slew) COATI_ECO_PASS=slew $(TOP_VT_ECO_ARGS) && \
	    $(call top_backend_run,flow/coati_sme/vt_hold.tcl,5_4_vt_hold) COATI_ECO_PASS=hold $(TOP_VT_ECO_ARGS) && \
	    $(call top_backend_run,flow/lib/vt_eco.tcl,5_4_vt_apply) COATI_ECO_PASS=apply $(TOP_VT_ECO_ARGS) && \
	    $(call top_backend_run,flow/lib/vt_eco.tcl,5_4_vt_check) COATI_ECO_PASS=check $(TOP_VT_ECO_ARGS) && \
	    mv $(TOP_RESULTS)/5_route_eco.odb $(TOP_RESULTS)/5_route.odb && \
	    $(PYTHON_EXE) scripts/merge_copy.py $(VIEWS)/coati_matcher.gds $(TOP_RESULTS)/coati_matcher_merge.gds \
	      --top coati_matcher --library $(TOP_MERGE_LIBRARIES) --keep 'fakeram*' && \
	    $(top_backend_orfs) ADDITIONAL_GDS=$(CURDIR)/$(TOP_RESULTS)/coati_matcher_merge.gds \
	      do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds"

# the whole sign-off run of the top
.PHONY: coati_sme-signoff
coati_sme-signoff: coati_sme-final
	$(SIGNOFF) run $(SIGNOFF_FLAGS) signoff/coati_sme.toml -j $(TOP_SIGNOFF_CORES) --out $(BACKEND)/signoff_sme

# Bump feed points, written from the top's floorplan into signoff/ and
# committed; the check holds them to one 50 um checkerboard on the mesh.
.PHONY: coati_sme-bumps check-bumps check-bumps-floorplan
coati_sme-bumps: coati_sme-floorplan
	openroad -python -exit scripts/bump_sources.py write $(TOP_RESULTS)/2_floorplan.odb signoff/coati_sme_bumps.toml

check-bumps-floorplan: coati_sme-floorplan
	openroad -python -exit scripts/bump_sources.py check $(TOP_RESULTS)/2_floorplan.odb signoff/coati_sme_bumps.toml

check-bumps: coati_sme-final
	openroad -python -exit scripts/bump_sources.py check $(TOP_RESULTS)/6_final.odb signoff/coati_sme_bumps.toml

# the project's own checks of the routed top, with the routed partition
.PHONY: coati_sme-scan-shift coati_sme-four-state
coati_sme-scan-shift: coati_sme-final coati_matcher-final
	$(PYTHON) scripts/scan_shift.py $(TOP_RESULTS)/6_final.v --partition $(MATCHER_RESULTS)/6_final.v \
	  --out $(BACKEND)/scan_shift_top

coati_sme-four-state: coati_sme-final coati_matcher-final
	$(PYTHON) scripts/four_state_reset.py $(TOP_RESULTS)/6_final.v --partition $(MATCHER_RESULTS)/6_final.v \
	  --out $(BACKEND)/four_state_top

# layout picture of the routed top for runs/
TOP_PICTURE_LEFS := $(ROUTED_PICTURE_LEFS) $(ASAP7_LEF)/fakeram7_2048x39.lef $(VIEWS)/coati_matcher.lef
.PHONY: coati_sme-routed-picture
coati_sme-routed-picture: coati_sme-final
	$(PYTHON_EXE) scripts/layout_picture.py $(TOP_RESULTS)/6_final.def runs/coati_sme_routed.png \
	  --width 600 --lef $(TOP_PICTURE_LEFS)

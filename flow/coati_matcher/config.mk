# Matcher partition

export DESIGN_NAME = coati_matcher
export DESIGN_NICKNAME = coati_matcher
export PLATFORM = asap7

# sources, as sign-off lists them
export VERILOG_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/coati_matcher.json'))['files']))")
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = constraints/coati_matcher/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# memories
RAMS = fakeram7_256x32 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach ram,$(RAMS),$(PLATFORM_DIR)/lef/$(ram).lef)
export ADDITIONAL_LIBS = $(foreach ram,$(RAMS),$(PLATFORM_DIR)/lib/NLDM/$(ram).lib)

# corners: synthesis at the slow one, repair at both
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export COATI_TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# floorplan: outline from the synthesized area
# The target is 52.2%, not 52%, since the level stage's configuration
# address select took the die at 52% to 18,723 um2, over the frozen outline's
# 18,700 um2.
export COATI_UTILIZATION = 52.2
export COATI_ASPECT = 2.0
export COATI_MIN_CHANNEL = 12.0
export COATI_SRAM_GAP = 2.0
export COATI_NORTH_BAND = 40.0
export COATI_CORE_MARGIN = 0.54
export PRE_FLOORPLAN_TCL = flow/coati_matcher/outline.tcl
export POST_FLOORPLAN_TCL = flow/coati_matcher/scan.tcl
export MACRO_PLACEMENT_TCL = flow/coati_matcher/macros.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = flow/coati_matcher/pdn.tcl
export COATI_M5_PITCH = 2.7

# pins on the north edge
export IO_PLACER_V = M5
export PRE_IO_PLACEMENT_TCL = flow/coati_matcher/pins.tcl

# placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = flow/coati_matcher/global_place.tcl
export POST_RESIZE_TCL = flow/coati_matcher/repair.tcl

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

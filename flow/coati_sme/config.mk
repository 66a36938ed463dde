# Engine top

export DESIGN_NAME = coati_sme
export DESIGN_NICKNAME = coati_sme
export PLATFORM = asap7

# Sources as sign-off lists them, less the file of each hardened macro, so
# that synthesis takes the partition from its Liberty view.
export VERILOG_FILES = $(shell python3 -c "import json; d = json.load(open('design.json')); print(' '.join(f for f in d['files'] if f not in ['rtl/' + m + '.sv' for m in d['macros']]))")
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = constraints/coati_sme/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# memories and the partition's views
VIEWS = build/views
RAMS = fakeram_256x64 fakeram7_2048x39
export ADDITIONAL_LEFS = $(foreach ram,$(RAMS),$(PLATFORM_DIR)/lef/$(ram).lef) $(VIEWS)/coati_matcher.lef
RAM_LIBS = $(foreach ram,$(RAMS),$(PLATFORM_DIR)/lib/NLDM/$(ram).lib)

# The partition's own sources are read too, so synthesis must know its
# root table SRAM, which the top does not place.
export ADDITIONAL_LIBS = $(RAM_LIBS) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib $(VIEWS)/coati_matcher_SS.lib

# corners: synthesis at the slow one, repair at both
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(RAM_LIBS) $(VIEWS)/coati_matcher_SS.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(RAM_LIBS) $(VIEWS)/coati_matcher_FF.lib
export COATI_TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(RAM_LIBS) $(VIEWS)/coati_matcher_TT.lib

# Synthesis maps for area here: the speed script left the top's own logic
# at 30,721 cells, over its ceiling of 30,000, and the area script at 28,859.
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 1

# floorplan: partitions along the south edge, the band above them
# The outline follows the partition's abstract, whose width follows its
# synthesized area at 52%. The lane input's byte copy widened it by 0.108 um
# (96.93 um), and with channels of 12.0 um the die came to 161,040 um2
# against the 161,000 frozen with the RTL. The channels are 11.9 um, within
# the plan's 12 um at most, which gives 424.548 x 379.08 um, 160,938 um2.
# The height stays, since the mesh straps follow the die's height: with a
# band 0.27 um lower, an M8 strap overlapped the ends of the partitions' M7
# straps by 0.03 um and the grid drew V7 cuts that M7 does not enclose
# (V7.AUX.1 at the partitions' north edge, build of commit affc6c4).
export COATI_PARTITION_CHANNEL = 11.9
export COATI_BAND = 185.0
export COATI_KEEP_OUT = 60.0
export COATI_DEEP_CHANNEL = 14.0
export COATI_TABLE_GAP = 2.0
export COATI_CORE_MARGIN = 0.54
export PRE_FLOORPLAN_TCL = flow/coati_sme/outline.tcl
export POST_FLOORPLAN_TCL = flow/coati_sme/scan.tcl
export MACRO_PLACEMENT_TCL = flow/coati_sme/macros.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = flow/coati_sme/pdn.tcl
export COATI_BUMP_PITCH = 50.0

# M8 and M9 carry the mesh and have no resistance in the platform
export LAYER_PARASITICS_FILE = flow/coati_sme/rc.tcl

# pins on the west and east edges
export IO_PLACER_H = M4
export PRE_IO_PLACEMENT_TCL = flow/coati_sme/pins.tcl

# placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = flow/coati_sme/global_place.tcl
export POST_RESIZE_TCL = flow/coati_sme/repair.tcl

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

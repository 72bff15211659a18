# Lane partition, hardened once and placed eight times in the top

REVISION ?= a
export FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG))/..)

export DESIGN_NAME = lue_lane
export DESIGN_NICKNAME = lue_lane
export PLATFORM = asap7

# libraries
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
MACRO_NAMES = fakeram_256x128 fakeram7_64x256 fakeregfile_128x64
MACRO_LEFS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
MACRO_LIBS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# outline, revision B loses the southern tenth of the top to the NTT array
include $(FLOW_DIR)/common/floorplan.mk
export CORE_MARGIN_X = 0.864
export CORE_MARGIN_Y = 0.81
export DIE_AREA = 0 0 $(LANE_WIDTH) $(LANE_HEIGHT)
export CORE_AREA = $(CORE_MARGIN_X) $(CORE_MARGIN_Y) \
	$(shell awk "BEGIN { print $(LANE_WIDTH) - $(CORE_MARGIN_X) }") \
	$(shell awk "BEGIN { print $(LANE_HEIGHT) - $(CORE_MARGIN_Y) }")

# routing, the top owns M7 and above
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PIN_LAYERS = M5 M3
export POWER_PIN_LAYER = M6

# floorplan hooks
export IO_CONSTRAINTS = $(FLOW_DIR)/lue_lane/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/lue_lane/macros.tcl
export PDN_TCL = $(FLOW_DIR)/lue_lane/pdn.tcl
# supply vias kept 0.2 um from the memories' signal pin edges
export POST_PDN_TCL = $(FLOW_DIR)/lue_lane/pdn_pin_edges.tcl
export PDN_PIN_EDGE_CLEAR = 0.2
export TAPCELL_TCL = $(FLOW_DIR)/common/tapcell.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/common/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/common/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/common/place_repair.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export TAP_DISTANCE = 25

# scan, one clock domain with six chains
export SCAN_CHAINS = clk:0:6
export SCAN_MAX_LENGTH = 2500
export SCAN_ENABLE = scan_en
export SCAN_BUFFER = BUFx4_ASAP7_75t_L
export SCAN_NOT_LAST = *.meta*

# placement
export PLACE_DENSITY = 0.62
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100

# clock tree, with repair after the constraints are read again
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/common/cts.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
# Revision B's shorter lane packs the same tree into 64%, where the builder's
# upper levels spanned up to 90 um from one BUFx12 and reached 68 ps of slew
# at SS (lane-b-07). Repeaters every 50 um on the tree's long wires keep it
# under the kit's 60 ps.
CTS_BUF_DISTANCE_b = 50
export CTS_BUF_DISTANCE = $(CTS_BUF_DISTANCE_$(REVISION))

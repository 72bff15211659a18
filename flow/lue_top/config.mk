# Top of the block: eight hardened lanes in two rows around the spine

REVISION ?= a
export FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG))/..)

export DESIGN_NAME = lue_top
export DESIGN_NICKNAME = lue_top
export PLATFORM = asap7

# libraries, with the lane's own views
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
LANE_VIEWS ?= $(FLOW_DIR)/../build/lue_lane-$(REVISION)/final
MACRO_NAMES = fakeram_256x128 fakeram7_64x256 fakeregfile_128x64
MACRO_LIBS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export ADDITIONAL_LEFS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef) $(LANE_VIEWS)/lue_lane.lef
export ADDITIONAL_LIBS = $(MACRO_LIBS) $(LANE_VIEWS)/lue_lane_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(LANE_VIEWS)/lue_lane_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) $(LANE_VIEWS)/lue_lane_fast.lib
export ADDITIONAL_GDS = $(LANE_VIEWS)/lue_lane.gds
export GDS_ALLOW_EMPTY = fake.*

# Outline. Revision B gives the southern tenth of A's height to the NTT array,
# with shorter lanes and a narrower spine.
include $(FLOW_DIR)/common/floorplan.mk
export DIE_HEIGHT := $(shell awk "BEGIN { print 2 * ($(EDGE_Y) + $(LANE_HEIGHT)) + $(SPINE) }")
export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = 0.54 0.54 $(shell awk "BEGIN { print $(DIE_WIDTH) - 0.54 }") \
	$(shell awk "BEGIN { print $(DIE_HEIGHT) - 0.54 }")
export SIDE_PIN_LAYERS = M4 M6
export EDGE_PIN_LAYERS = M5 M7

# routing, M8 and M9 carry power only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export POWER_PIN_LAYER = M9

# The lane's own settings, empty here: a make run that builds both levels
# reads the lane's settings first and would pass them on to the top (the
# lane's memory pin-edge step then stopped at the top's floorplan).
export POST_PDN_TCL =
export PDN_PIN_EDGE_CLEAR =
export PIN_LAYERS =

# floorplan hooks
export IO_CONSTRAINTS = $(FLOW_DIR)/lue_top/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/lue_top/macros.tcl
export PDN_TCL = $(FLOW_DIR)/lue_top/pdn.tcl
export TAPCELL_TCL = $(FLOW_DIR)/common/tapcell.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/common/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/common/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/common/place_repair.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 0.5
export MACRO_ROWS_HALO_Y = 0.5
export TAP_DISTANCE = 25
export UPPER_STRAP_PITCH = 8.0

# scan, chains 48 to 54 on the core clock and 55 on the ring clock
export SCAN_CHAINS = clk:48:7 clk_ring:55:1
export SCAN_MAX_LENGTH = 2500
export SCAN_ENABLE = scan_en
export SCAN_BUFFER = BUFx4_ASAP7_75t_L
export SCAN_NOT_LAST = *.meta*

# placement
export PLACE_DENSITY = 0.55
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1
export HOLD_SLACK_MARGIN = 10
# Detailed routing took about 12 ps from the setup slack of the global route
# (top-a-11), so repair keeps 20 ps in hand up to there.
export SETUP_SLACK_MARGIN = 20
export TNS_END_PERCENT = 100

# clock tree, with repair after the constraints are read again
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/lue_top/cts.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
# The kit's 60 ps clock slew: repeaters on the clock port wires
export CLOCK_WIRES_TCL = $(FLOW_DIR)/lue_top/clock_wires.tcl
export CLOCK_WIRE_STEP ?= 100
export CLOCK_WIRE_BUFFER = BUFx12_ASAP7_75t_L
# useful skew: the ingress's ready registers clocked two small buffers later
export CLOCK_DELAY_SINKS = u_ingress.ready_q$$_SDFF_PP0_ u_ingress.in_ready$$_SDFF_PP0_
export CLOCK_DELAY_CELLS = BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_R


# final report, with resistance on the supply layers
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/lue_top/final_report.tcl

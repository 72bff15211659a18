# Global and detailed route, fill, the final database and its GDS, with the
# files that sign-off reads and, for the lane, its views taken from the
# routed layout.
#
#   make route final LEVEL=lue_lane
#   make final_views LEVEL=lue_lane

# the Makefile's own first target stays the default goal
route_default_goal := $(.DEFAULT_GOAL)

FINAL_DIR = $(BUILD)/final
# the counter banks' straps and pin access are the lane's alone
GRT_PRE_TCL_lue_lane = $(ROOT)/flow/common/route_bank_straps.tcl
ROUTE_PRE_TCL_lue_lane = $(ROOT)/flow/common/route_pin_access.tcl
# revision B's top: less held back on the upper layers in its narrower spine
GRT_PRE_TCL_lue_top_b = $(ROOT)/flow/lue_top/route_spine.tcl
GRT_PRE_TCL = $(or $(GRT_PRE_TCL_$(LEVEL)_$(REVISION)),$(GRT_PRE_TCL_$(LEVEL)))
ROUTE_PRE_TCL = $(ROUTE_PRE_TCL_$(LEVEL))
ROUTE_HOOKS = $(GRT_PRE_TCL) $(ROUTE_PRE_TCL)
ROUTE_SETTINGS = MIN_ROUTING_LAYER MAX_ROUTING_LAYER CORNERS HOLD_SLACK_MARGIN \
	MAX_REPAIR_ANTENNAS_ITER_DRT DETAILED_ROUTE_END_ITERATION GDS_ALLOW_EMPTY

# Global and detailed route run in a flow variant of their own, on a copy of
# the clock tree stage, so that later runs of the earlier stages leave a
# routed layout and its netlist whole.
ROUTE_VARIANT = routed
ROUTE_RESULTS = $(BUILD)/results/asap7/$(LEVEL)/$(ROUTE_VARIANT)
ROUTE_ORFS = $(ORFS) FLOW_VARIANT=$(ROUTE_VARIANT)

.PHONY: route final final_views route_image

route: $(ROUTE_RESULTS)/5_route.odb

# the clock tree stage is built first where it is missing
$(STAMPS)/route.sha1: $(RESULTS)/4_cts.odb FORCE
	$(call content_stamp,$(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc $(ROUTE_HOOKS),$(ROUTE_SETTINGS))

$(ROUTE_RESULTS)/5_1_grt.odb: $(STAMPS)/route.sha1
	@mkdir -p $(@D)
	cp $(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc $(@D)/
	$(ROUTE_ORFS) PRE_GLOBAL_ROUTE_TCL=$(GRT_PRE_TCL) do-5_1_grt

$(ROUTE_RESULTS)/5_route.odb: $(ROUTE_RESULTS)/5_1_grt.odb
	$(ROUTE_ORFS) PRE_DETAIL_ROUTE_TCL=$(ROUTE_PRE_TCL) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# the final database, with its DEF and netlist, then the stream
$(ROUTE_RESULTS)/6_final.odb: $(ROUTE_RESULTS)/5_route.odb
	$(ROUTE_ORFS) do-finish

$(ROUTE_RESULTS)/6_final.def $(ROUTE_RESULTS)/6_final.v: $(ROUTE_RESULTS)/6_final.odb ;

$(ROUTE_RESULTS)/6_final.gds: $(ROUTE_RESULTS)/6_final.def
	$(ROUTE_ORFS) do-gds

final: $(foreach kind,def gds v,$(FINAL_DIR)/$(LEVEL).$(kind))

# A copy is made again whenever its content differs, since the final files
# may come from the eco variant before (make final ECO=1).
$(FINAL_DIR)/$(LEVEL).%: $(ROUTE_RESULTS)/6_final.% FORCE
	@mkdir -p $(@D)
	@cmp -s $< $@ || { echo "cp $< $@"; cp $< $@; }

# The lane's views from the routed layout, with extracted wires, one session
# for each corner. The top reads them from the lane's final folder. The top's
# own views come from its ECO, in eco.mk.
ROUTED_VIEWS = $(ROOT)/build/lue_lane-$(REVISION)/final
ROUTED_VIEW_CORNERS = slow typical fast

ifeq ($(LEVEL),lue_lane)
final_views: $(foreach corner,$(ROUTED_VIEW_CORNERS),$(ROUTED_VIEWS)/lue_lane_$(corner).lib) \
	$(ROUTED_VIEWS)/lue_lane.lef
endif

$(ROUTED_VIEWS)/views.sdc: $(ROOT)/constraints/lue_lane/func.sdc
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(ROUTED_VIEWS)/lue_lane.lef: $(ROUTE_RESULTS)/6_final.odb
	@mkdir -p $(@D)
	DESIGN_DB=$< VIEW_LEF=$@ $(PNR) $(ROOT)/flow/common/write_lef.tcl

$(ROUTED_VIEWS)/lue_lane_%.lib: $(ROUTE_RESULTS)/6_final.odb $(ROUTED_VIEWS)/views.sdc
	DESIGN_DB=$< VIEW_LEVEL=lue_lane VIEW_CORNER=$* VIEW_SDC=$(ROUTED_VIEWS)/views.sdc VIEW_LIB=$@ \
		LIB_DIR=$(LIB_DIR) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
		$(PNR) $(ROOT)/flow/common/final_views.tcl

# Picture of the routed layout, and a small copy for the documents. The top's
# leaves out the supply straps above the lanes and the cells' outlines, M1 and
# implant layers, which would hide its own wiring.
IMAGE_HIDE_lue_top = OUTLINE M1 V1 M8 M9 V7 V8 LVTN LVTP RVTN RVTP SLVTN SLVTP
IMAGE_HIDE = $(IMAGE_HIDE_$(LEVEL))
route_image: $(BUILD)/$(LEVEL)_routed.png

$(BUILD)/$(LEVEL)_routed.png: $(FINAL_DIR)/$(LEVEL).def
	QT_QPA_PLATFORM=offscreen DESIGN_DEF=$< DESIGN_IMAGE=$@ IMAGE_LEFS='$(IMAGE_LEFS)' \
		IMAGE_HIDE='$(IMAGE_HIDE)' klayout -zz -r $(ROOT)/flow/common/save_image.py > $(BUILD)/image_routed.log 2>&1

$(ROOT)/doc/layout_lane_$(REVISION).png: $(ROOT)/build/lue_lane-$(REVISION)/lue_lane_routed.png
	convert $< -resize 800x800 -colors 64 $@

$(ROOT)/doc/layout_top_$(REVISION).png: $(ROOT)/build/lue_top-$(REVISION)/lue_top_routed.png
	convert $< -resize 800x800 -colors 64 $@

.DEFAULT_GOAL := $(route_default_goal)

# Detailed route, fill, the final database and its GDS, with the files that
# sign-off reads and, for the lane, its views taken from the routed layout.
#
#   make route final LEVEL=lue_lane
#   make final_views LEVEL=lue_lane

route_default_goal := $(.DEFAULT_GOAL)

FINAL_DIR = $(BUILD)/final
ROUTE_PRE_TCL = $(ROOT)/flow/common/route_pin_access.tcl
ROUTE_HOOKS = $(ROUTE_PRE_TCL)
ROUTE_SETTINGS = MIN_ROUTING_LAYER MAX_ROUTING_LAYER CORNERS HOLD_SLACK_MARGIN \
	MAX_REPAIR_ANTENNAS_ITER_DRT DETAILED_ROUTE_END_ITERATION GDS_ALLOW_EMPTY

.PHONY: route final final_views route_image

route: $(RESULTS)/5_route.odb

# The stamp holds the global route's sum, so that these stages follow its
# content and never start the stages before it.
$(STAMPS)/route.sha1: FORCE
	$(call content_stamp,$(RESULTS)/5_1_grt.odb $(ROUTE_HOOKS),$(ROUTE_SETTINGS))

$(RESULTS)/5_route.odb: $(STAMPS)/route.sha1
	$(ORFS) PRE_DETAIL_ROUTE_TCL=$(ROUTE_PRE_TCL) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# the final database, with its DEF and netlist, then the stream
$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb
	$(ORFS) do-finish

$(RESULTS)/6_final.def $(RESULTS)/6_final.v: $(RESULTS)/6_final.odb ;

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.def
	$(ORFS) do-gds

final: $(foreach kind,def gds v,$(FINAL_DIR)/$(LEVEL).$(kind))

$(FINAL_DIR)/$(LEVEL).%: $(RESULTS)/6_final.%
	@mkdir -p $(@D)
	cp $< $@

# The lane's views from the routed layout, with extracted wires, one session
# for each corner. The top reads them with LANE_VIEWS set to the lane's final
# folder.
ROUTED_VIEWS = $(ROOT)/build/lue_lane-$(REVISION)/final
ROUTED_VIEW_CORNERS = slow typical fast

ifeq ($(LEVEL),lue_lane)
final_views: $(foreach corner,$(ROUTED_VIEW_CORNERS),$(ROUTED_VIEWS)/lue_lane_$(corner).lib) \
	$(ROUTED_VIEWS)/lue_lane.lef
else
final_views:
	$(error only the lane is hardened; make final_views LEVEL=lue_lane)
endif

$(ROUTED_VIEWS)/views.sdc: $(ROOT)/constraints/lue_lane/func.sdc
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(ROUTED_VIEWS)/lue_lane.lef: $(RESULTS)/6_final.odb
	@mkdir -p $(@D)
	DESIGN_DB=$< VIEW_LEF=$@ $(PNR) $(ROOT)/flow/common/write_lef.tcl

$(ROUTED_VIEWS)/lue_lane_%.lib: $(RESULTS)/6_final.odb $(ROUTED_VIEWS)/views.sdc
	DESIGN_DB=$< VIEW_CORNER=$* VIEW_SDC=$(ROUTED_VIEWS)/views.sdc VIEW_LIB=$@ \
		LIB_DIR=$(LIB_DIR) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
		$(PNR) $(ROOT)/flow/common/final_views.tcl

# picture of the routed layout, and a small copy of the lane's for the
# documents
route_image: $(BUILD)/$(LEVEL)_routed.png

$(BUILD)/$(LEVEL)_routed.png: $(FINAL_DIR)/$(LEVEL).def
	QT_QPA_PLATFORM=offscreen DESIGN_DEF=$< DESIGN_IMAGE=$@ IMAGE_LEFS='$(IMAGE_LEFS)' \
		klayout -zz -r $(ROOT)/flow/common/save_image.py > $(BUILD)/image_routed.log 2>&1

$(ROOT)/doc/layout_lane_$(REVISION).png: $(ROOT)/build/lue_lane-$(REVISION)/lue_lane_routed.png
	convert $< -resize 800x800 -colors 64 $@

.DEFAULT_GOAL := $(route_default_goal)

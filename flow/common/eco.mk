# Timing ECO on the routed layout, in the flow variant 'eco', and the final
# files taken from it
#
#   make eco LEVEL=lue_top REVISION=b
#   make final timing_final ECO=1 LEVEL=lue_top REVISION=b

eco_default_goal := $(.DEFAULT_GOAL)

ECO ?= 0
ECO_VARIANT = eco
ECO_RESULTS = $(BUILD)/results/asap7/$(LEVEL)/$(ECO_VARIANT)
ECO_ORFS = $(ORFS) FLOW_VARIANT=$(ECO_VARIANT)

# Fixed here, because the timing report below may see ROUTE_RESULTS pointed at
# the eco variant.
ROUTED_DB := $(ROUTE_RESULTS)/5_route.odb

ECO_SETUP_MARGIN ?= 20
ECO_HOLD_MARGIN ?= 5
ECO_VT_MARGIN ?= 5
# slew at a clock buffer's loads, in ps at SS, above which the buffer is upsized
ECO_CLOCK_SLEW ?= 59
# clock roots whose branches get a repeater, and the branch length in um
# above which it is a BUFx12
ECO_TRUNK_ROOTS_lue_top = clkbuf_0_clk
ECO_TRUNK_ROOTS = $(ECO_TRUNK_ROOTS_$(LEVEL))
ECO_TRUNK_LONG ?= 80
ECO_SETTINGS = CORNERS FLOW_DONT_USE MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
	ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_VT_MARGIN ECO_CLOCK_SLEW ECO_TRUNK_ROOTS ECO_TRUNK_LONG
ECO_INPUTS = $(ROUTED_DB) $(SDC) $(ROOT)/flow/common/eco.tcl $(GRT_PRE_TCL) \
	$(filter $(ROOT)/%,$(SLOW_LIB_FILES) $(FAST_LIB_FILES) $(PRE_FINAL_REPORT_TCL))

.PHONY: eco

eco: $(ECO_RESULTS)/6_final.gds

$(STAMPS)/eco.sha1: $(ROUTED_DB) FORCE
	$(call content_stamp,$(ECO_INPUTS),$(ECO_SETTINGS))

$(ECO_RESULTS)/6_1_fill.odb: $(STAMPS)/eco.sha1
	@mkdir -p $(@D)
	$(ECO_ORFS) RUN_SCRIPT=$(ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_eco \
		ROUTED_DB=$(ROUTED_DB) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
		ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_VT_MARGIN=$(ECO_VT_MARGIN) ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) \
		ECO_TRUNK_ROOTS='$(ECO_TRUNK_ROOTS)' ECO_TRUNK_LONG=$(ECO_TRUNK_LONG) \
		ECO_GRT_TCL='$(GRT_PRE_TCL)' run
	cp $(@D)/6_1_fill.sdc $(@D)/6_final.sdc

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_ORFS) do-6_report

$(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.spef: $(ECO_RESULTS)/6_final.odb ;

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def
	$(ECO_ORFS) do-gds

# With ECO=1 the final files and the final timing report come from the eco
# variant. A copy is made again whenever its content differs, and the report
# whenever it names another database, because the routed variant's files may
# be newer.
ifeq ($(ECO),1)
$(foreach kind,def gds v,$(FINAL_DIR)/$(LEVEL).$(kind)): $(FINAL_DIR)/$(LEVEL).%: $(ECO_RESULTS)/6_final.% FORCE
	@mkdir -p $(@D)
	@cmp -s $< $@ || { echo "cp $< $@"; cp $< $@; }

$(BUILD)/timing_final.txt: ROUTE_RESULTS = $(ECO_RESULTS)
$(BUILD)/timing_final.txt: $(ECO_RESULTS)/6_final.odb \
	$(shell grep -qsF '$(ECO_RESULTS)/6_final.odb' $(BUILD)/timing_final.txt || echo FORCE)
endif

# The top's views for chip integration, from the ECO's final layout: an
# abstract, and at each corner its extracted wires and a timing model, one
# session a corner, with the lanes' views of that corner
ifeq ($(LEVEL),lue_top)
TOP_VIEW_CORNERS = slow typical fast

final_views: $(foreach corner,$(TOP_VIEW_CORNERS),$(FINAL_DIR)/lue_top_$(corner).lib) $(FINAL_DIR)/lue_top.lef

$(FINAL_DIR)/views.sdc: $(ROOT)/constraints/lue_top/func.sdc
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(FINAL_DIR)/lue_top.lef: $(ECO_RESULTS)/6_final.odb
	@mkdir -p $(@D)
	DESIGN_DB=$< VIEW_LEF=$@ $(PNR) $(ROOT)/flow/common/write_lef.tcl

# The lanes' views are read, not made: a rule for them here would take the
# top's database as the lane's.
$(FINAL_DIR)/lue_top_%.lib: $(ECO_RESULTS)/6_final.odb $(FINAL_DIR)/views.sdc
	@test -f $(LANE_VIEWS)/lue_lane_$*.lib || { echo "no lane view $(LANE_VIEWS)/lue_lane_$*.lib"; exit 1; }
	DESIGN_DB=$< VIEW_LEVEL=lue_top VIEW_CORNER=$* VIEW_SDC=$(FINAL_DIR)/views.sdc VIEW_LIB=$@ \
		VIEW_EXTRA_LIBS=$(LANE_VIEWS)/lue_lane_$*.lib LIB_DIR=$(LIB_DIR) \
		RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules $(PNR) $(ROOT)/flow/common/final_views.tcl > $(BUILD)/views_$*.log 2>&1 \
		|| { tail $(BUILD)/views_$*.log; exit 1; }
endif

.DEFAULT_GOAL := $(eco_default_goal)

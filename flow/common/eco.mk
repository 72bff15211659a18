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

.DEFAULT_GOAL := $(eco_default_goal)

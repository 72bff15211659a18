# Timing ECO on the routed layout, in the flow variant 'eco', and the final
# files taken from it
#
#   make eco LEVEL=lue_top REVISION=b
#   make final timing_gate ECO=1 LEVEL=lue_top REVISION=b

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

$(FINAL_TIMING_REPORTS): ROUTE_RESULTS = $(ECO_RESULTS)
$(foreach report,$(FINAL_TIMING_REPORTS),$(eval $(report): $(ECO_RESULTS)/6_final.odb \
	$(shell grep -qsF '$(ECO_RESULTS)/6_final.odb' $(report) || echo FORCE)))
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

# Stand-alone SDC of each mode and corner for the hand-off, written by the
# timer from the final database after the port budgets have picked their
# reference registers. The pick differs between corners, so each corner has
# its own file. The targets always run, and never name the database as a
# prerequisite, so that they cannot start a rebuild of the layout.
#
#   make handoff_sdc LEVEL=lue_lane REVISION=b
#   make handoff_sdc handoff_sdc_check ECO=1 LEVEL=lue_top
HANDOFF_MODES = func shift
HANDOFF_CORNERS = slow typical fast
HANDOFF_DB = $(if $(filter 1,$(ECO)),$(ECO_RESULTS),$(ROUTE_RESULTS))/6_final.odb
HANDOFF_SDC_DIR ?= $(FINAL_DIR)
HANDOFF_WORK = $(ROOT)/build/handoff_sdc/$(LEVEL)-$(REVISION)
HANDOFF_LANE_LIB_lue_top = $(LANE_VIEWS)/lue_lane_$(1).lib
mode_constraints = $(addprefix $(ROOT)/,$(shell python3 -c 'import tomllib; \
	print(" ".join(next(m["sdc"] for m in tomllib.load(open("$(ROOT)/signoff/$(LEVEL).toml", "rb"))["mode"] if m["name"] == "$(1)")))'))

.PHONY: handoff_sdc handoff_sdc_check

handoff_sdc:
	$(if $(filter lue_top,$(LEVEL)),$(if $(filter 1,$(ECO)),,$(error the top's final layout is the ECO's: make handoff_sdc ECO=1 LEVEL=lue_top)))
	@test -f $(HANDOFF_DB) || { echo "no final database $(HANDOFF_DB)"; exit 1; }
	@mkdir -p $(HANDOFF_WORK) $(FINAL_DIR)
	@$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
		echo "$(LEVEL)_$(mode)_$(corner).sdc" && \
		DESIGN_DB=$(HANDOFF_DB) HANDOFF_CORNER=$(corner) HANDOFF_MODE_SDC='$(call mode_constraints,$(mode))' \
		HANDOFF_EXTRA_LIBS='$(call HANDOFF_LANE_LIB_$(LEVEL),$(corner))' \
		HANDOFF_SPEF=$(FINAL_DIR)/$(LEVEL)_$(corner).spef HANDOFF_SDC=$(HANDOFF_WORK)/$(LEVEL)_$(mode)_$(corner).sdc \
		LIB_DIR=$(LIB_DIR) $(PNR) $(ROOT)/flow/common/write_handoff_sdc.tcl > $(HANDOFF_WORK)/write_$(mode)_$(corner).log 2>&1 \
		|| { tail $(HANDOFF_WORK)/write_$(mode)_$(corner).log; exit 1; };))
	python3 scripts/handoff_sdc_lint.py $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
		$(HANDOFF_WORK)/$(LEVEL)_$(mode)_$(corner).sdc))
	@$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
		cmp -s $(HANDOFF_WORK)/$(LEVEL)_$(mode)_$(corner).sdc $(FINAL_DIR)/$(LEVEL)_$(mode)_$(corner).sdc || \
		{ echo "cp $(LEVEL)_$(mode)_$(corner).sdc $(FINAL_DIR)/"; \
		cp $(HANDOFF_WORK)/$(LEVEL)_$(mode)_$(corner).sdc $(FINAL_DIR)/; } &&)) true

# The hand-off netlist timed from its SDC and SPEF alone, against the flow's
# report on the final database with the source constraints
handoff_sdc_check:
	$(if $(filter lue_top,$(LEVEL)),$(if $(filter 1,$(ECO)),,$(error the top's final layout is the ECO's: make handoff_sdc_check ECO=1 LEVEL=lue_top)))
	python3 scripts/handoff_sdc_check.py --level $(LEVEL) --revision $(REVISION) --pnr '$(PNR)' \
		--db $(HANDOFF_DB) --spef $(dir $(HANDOFF_DB))6_final.spef --final-dir $(FINAL_DIR) \
		--sdc-dir $(HANDOFF_SDC_DIR) --lane-views $(LANE_VIEWS) --lib-dir $(LIB_DIR) \
		--modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) --allow $(PNR_LIBERTY_LINK_MESSAGES) \
		--out $(HANDOFF_WORK)/check

.DEFAULT_GOAL := $(eco_default_goal)

# Niteroia-LUE implementation flow: synthesis, then place and route of the
# lane and the top through the OpenROAD flow scripts
#
#   make lane              lane of revision A to placement, with its views
#   make top               top of revision A to placement
#   make place LEVEL=lue_top REVISION=b
#
# A stage runs again only when the content of its inputs changes.

LEVEL ?= lue_lane
REVISION ?= a
THREADS ?= 4

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

ROOT := $(abspath .)
BUILD := $(ROOT)/build/$(LEVEL)-$(REVISION)
STAMPS := $(BUILD)/stamps
RESULTS := $(BUILD)/results/asap7/$(LEVEL)/base
CONFIG := $(ROOT)/flow/$(LEVEL)/config.mk
# The lane's views after its clock tree, and those of the routed lane that the
# top reads
EARLY_VIEWS := $(ROOT)/build/lue_lane-$(REVISION)/views
LANE_VIEWS := $(ROOT)/build/lue_lane-$(REVISION)/final
# the final layout's timing reports, one for each mode and corner (see
# timing_final below)
FINAL_TIMING = final final_fast final_shift final_shift_fast
FINAL_TIMING_REPORTS = $(foreach name,$(FINAL_TIMING),$(BUILD)/timing_$(name).txt)

include tools/tools.mk
include flow/common/route.mk
include flow/common/eco.mk

# the level's settings, read here to stamp them
DESIGN_CONFIG := $(CONFIG)
include $(CONFIG)

# A make of one level must not inherit the other level's settings. make
# signoff reads the lane's configuration and then builds the top in a make of
# its own, and the lane's exported settings reach that make through the
# environment; one that the top's configuration does not set (revision B's
# tree repeater distance) then reached the top's tree builder. Every setting
# that a level's configuration exports, and that still comes from the
# environment once this level's configuration is read, is dropped here.
LEVEL_SETTINGS := $(sort $(shell sed -n 's/^export *\([A-Z0-9_]*\) *[:?+]*=.*/\1/p' $(ROOT)/flow/*/config.mk))
$(foreach name,$(LEVEL_SETTINGS),$(if $(filter environment,$(origin $(name))),\
	$(eval unexport $(name))$(eval undefine $(name))))

# sources and constraints
DESIGN_JSON ?= $(ROOT)/designs/$(LEVEL).json
SDC ?= $(firstword $(wildcard $(ROOT)/constraints/$(LEVEL)/func.sdc) $(ROOT)/build/sdc/$(LEVEL).sdc)
json_list = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("$(1)") or []))')
RTL_FILES = $(addprefix $(ROOT)/,$(call json_list,files))
RTL_INCLUDES = $(addprefix $(ROOT)/,$(call json_list,inc))

# slow corner libraries: LVT first, so that flops and clock buffers are LVT
VT_GROUPS := AO INVBUF OA SEQ SIMPLE
vt_libs = $(foreach group,$(VT_GROUPS),$(firstword $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(1)_SS_nldm_*.lib*)))
MACRO_LIBS_SLOW = $(foreach name,fakeram_256x128 fakeram7_64x256 fakeregfile_128x64,$(LIB_DIR)/$(name).lib)
ifeq ($(LEVEL),lue_top)
MACRO_LIBS_SLOW += $(LANE_VIEWS)/lue_lane_slow.lib
SYNTH_BLACKBOXES = lue_lane
SYNTH_KEEP_MODULES = lue_test_mux
endif

SYNTH_TOP = $(LEVEL)
SYNTH_FILES = $(RTL_FILES)
SYNTH_INCLUDE_DIRS = $(RTL_INCLUDES)
SYNTH_LIBS = $(call vt_libs,LVT) $(call vt_libs,RVT) $(call vt_libs,SLVT) $(MACRO_LIBS_SLOW)
SYNTH_SDC = $(SDC)
SYNTH_OUT_DIR = $(BUILD)/synth
NETLIST = $(SYNTH_OUT_DIR)/$(LEVEL).v

# cells kept out: the platform's list, DFFHQx4 which has no scan twin, and
# flops other than LVT
PLATFORM_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
FLOW_DONT_USE = $(PLATFORM_DONT_USE) DFFHQx4_ASAP7_75t_*
SYNTH_DONT_USE = $(FLOW_DONT_USE) DFFHQNx*_ASAP7_75t_R DFFHQNx*_ASAP7_75t_SL

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CONFIG) WORK_HOME=$(BUILD) REVISION=$(REVISION) \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' SDC_FILE=$(SDC) \
	SYNTH_NETLIST_FILES=$(NETLIST) LANE_VIEWS=$(LANE_VIEWS) LEVEL_SDC=$(SDC) \
	-o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

# A stamp holds the sums of a stage's input files and the values of its
# settings. It is rewritten only when they change, so that make sees a new
# date only then.
define content_stamp
	@mkdir -p $(@D)
	@{ sha1sum $(1); $(foreach name,$(2),echo '$(name)=$($(name))';) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else \
		echo "$(@F): inputs changed"; diff $@ $@.new 2>/dev/null | grep '^[<>]' | head -4; mv $@.new $@; fi
endef

FORCE:

.PHONY: all lane top synth floorplan place cts grt views timing timing_cts timing_grt timing_final timing_gate flat_timing setup_paths clock_tree pin_order pin_compare top_drop top_drop_spread bumps image check grid clean FORCE

all: lane top

.DEFAULT_GOAL := all

lane:
	$(MAKE) LEVEL=lue_lane REVISION=$(REVISION) place cts views check

top:
	$(MAKE) LEVEL=lue_top REVISION=$(REVISION) place check

# synthesis
synth: $(NETLIST)

$(STAMPS)/synth.sha1: FORCE
	$(call content_stamp,$(RTL_FILES) $(SDC) $(SYNTH_SCRIPT) $(ROOT)/tools/tools.mk $(DESIGN_JSON) \
		$(filter $(ROOT)/%,$(SYNTH_LIBS)),SYNTH_LIBS SYNTH_DONT_USE SYNTH_EFFORT SYNTH_BLACKBOXES SYNTH_KEEP_MODULES)

$(NETLIST): $(STAMPS)/synth.sha1
	@mkdir -p $(SYNTH_OUT_DIR)
	@echo "synthesis of $(LEVEL), log in $(SYNTH_OUT_DIR)/synth.log"
	@$(SYNTH) > $(SYNTH_OUT_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_OUT_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-040|PROOF-001' $(SYNTH_OUT_DIR)/synth.log

# floorplan: outline, pins, macros, taps, power grid and the scan flop swap
FLOORPLAN_HOOKS = $(IO_CONSTRAINTS) $(MACRO_PLACEMENT_TCL) $(PDN_TCL) $(POST_PDN_TCL) $(TAPCELL_TCL) \
	$(POST_FLOORPLAN_TCL) $(wildcard $(ROOT)/flow/common/pins.tcl $(ROOT)/flow/common/macros.tcl) \
	$(filter $(ROOT)/%,$(ADDITIONAL_LEFS) $(ADDITIONAL_LIBS))
FLOORPLAN_SETTINGS = DIE_AREA CORE_AREA MIN_ROUTING_LAYER MAX_ROUTING_LAYER PIN_LAYERS \
	MACRO_PLACE_HALO MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y TAP_DISTANCE SCAN_ENABLE POWER_PIN_LAYER \
	ASAP7_USE_VT CORNERS FLOW_DONT_USE ADDITIONAL_LEFS ADDITIONAL_LIBS CHANNEL EDGE_X EDGE_Y \
	LANE_WIDTH LANE_HEIGHT SPINE PIN_BAND SIDE_PIN_LAYERS EDGE_PIN_LAYERS UPPER_STRAP_PITCH \
	PDN_PIN_EDGE_CLEAR

floorplan: $(RESULTS)/2_floorplan.odb

$(STAMPS)/floorplan.sha1: $(STAMPS)/synth.sha1 FORCE
	$(call content_stamp,$(STAMPS)/synth.sha1 $(SDC) $(FLOORPLAN_HOOKS),$(FLOORPLAN_SETTINGS))

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sha1 $(NETLIST)
	@mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	DESIGN_DB=$@ DESIGN_DEF=$(BUILD)/$(LEVEL)_floorplan.def $(PNR) $(ROOT)/flow/common/write_def.tcl

# placement, with the scan chains stitched after global placement
PLACE_HOOKS = $(POST_GLOBAL_PLACE_TCL) $(POST_DETAIL_PLACE_TCL)
PLACE_SETTINGS = PLACE_DENSITY GPL_ROUTABILITY_DRIVEN GPL_TIMING_DRIVEN SCAN_CHAINS \
	SCAN_MAX_LENGTH SCAN_NOT_LAST SCAN_BUFFER SETUP_SLACK_MARGIN TNS_END_PERCENT

place: $(BUILD)/$(LEVEL)_placed.def

$(STAMPS)/place.sha1: $(STAMPS)/floorplan.sha1 FORCE
	$(call content_stamp,$(STAMPS)/floorplan.sha1 $(PLACE_HOOKS),$(PLACE_SETTINGS))

$(RESULTS)/3_place.odb: $(STAMPS)/place.sha1 $(RESULTS)/2_floorplan.odb
	$(ORFS) do-place

$(BUILD)/$(LEVEL)_placed.def: $(RESULTS)/3_place.odb
	DESIGN_DB=$< DESIGN_DEF=$@ $(PNR) $(ROOT)/flow/common/write_def.tcl

# clock tree and global route, where time allows
cts: $(RESULTS)/4_cts.odb

# the clock wires' settings where the level has them (the top)
CTS_SETTINGS = CTS_BUF_LIST CTS_BUF_DISTANCE SKIP_CTS_REPAIR_TIMING \
	$(if $(CLOCK_WIRES_TCL),CLOCK_WIRE_STEP CLOCK_WIRE_BUFFER CLOCK_DELAY_SINKS CLOCK_DELAY_CELLS)

$(STAMPS)/cts.sha1: $(STAMPS)/place.sha1 FORCE
	$(call content_stamp,$(STAMPS)/place.sha1 $(wildcard $(POST_CTS_TCL) $(CLOCK_WIRES_TCL)),$(CTS_SETTINGS))

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sha1 $(RESULTS)/3_place.odb
	$(ORFS) do-cts

grt: $(RESULTS)/5_1_grt.odb

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb
	$(ORFS) do-5_1_grt

# The lane's abstract and timing views, one session for each corner. They are
# taken after the clock tree, so that the clock pin shows its root buffer and
# the arcs the tree's latency.
VIEW_CORNERS = slow typical fast
ifeq ($(LEVEL),lue_lane)
views: $(foreach corner,$(VIEW_CORNERS),$(EARLY_VIEWS)/lue_lane_$(corner).lib) $(EARLY_VIEWS)/lue_lane.lef
else
views:
	$(error only the lane is hardened; make views LEVEL=lue_lane)
endif

$(EARLY_VIEWS)/views.sdc: $(SDC)
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(EARLY_VIEWS)/lue_lane.lef: $(RESULTS)/4_cts.odb
	@mkdir -p $(@D)
	DESIGN_DB=$< VIEW_LEF=$@ $(PNR) $(ROOT)/flow/common/write_lef.tcl

$(EARLY_VIEWS)/lue_lane_%.lib: $(RESULTS)/4_cts.odb $(EARLY_VIEWS)/views.sdc
	DESIGN_DB=$< VIEW_CORNER=$* VIEW_SDC=$(EARLY_VIEWS)/views.sdc VIEW_LIB=$@ \
		LIB_DIR=$(LIB_DIR) $(PNR) $(ROOT)/flow/common/write_views.tcl

# floorplan and scan targets held against the placed layout
CHECK_LEFS = $(IMAGE_LEFS)

check: $(BUILD)/$(LEVEL)_placed.def
	python3 scripts/check_floorplan.py --level $(LEVEL) --revision $(REVISION) --def $< \
		--floorplan $(BUILD)/$(LEVEL)_floorplan.def --lef $(CHECK_LEFS) \
		--max-layer $(MAX_ROUTING_LAYER) --power-pins $(POWER_PIN_LAYER) \
		--height-a $(shell awk "BEGIN { print 2 * ($(EDGE_Y) + $(LANE_HEIGHT_a)) + $(SPINE_a) }") \
		$(if $(filter lue_top-b,$(LEVEL)-$(REVISION)),--floorplan-a $(ROOT)/build/lue_top-a/lue_top_floorplan.def)

# The final layout's flow variant: the timing ECO's where it ran (ECO=1)
FINAL_RESULTS = $(BUILD)/results/asap7/$(LEVEL)/$(if $(filter 1,$(ECO)),eco,routed)

# Flat timing across the levels: the routed top with each lane's netlist and
# extracted wires, against the top timed with the lane's views
flat_timing: $(ROOT)/build/lue_top-$(REVISION)/final/lue_top.v
	python3 scripts/flat_timing.py --revision $(REVISION) --pnr '$(PNR)' \
		--top-db $(ROOT)/build/lue_top-$(REVISION)/results/asap7/lue_top/$(TOP_VARIANT)/6_final.odb

# The top's worst setup paths at SS on sign-off's parasitics, with the cell
# and wire share of each
setup_paths:
	python3 scripts/setup_paths.py --revision $(REVISION) --pnr '$(PNR)' \
		--db $(ROOT)/build/lue_top-$(REVISION)/results/asap7/lue_top/$(TOP_VARIANT)/6_final.odb \
		$(if $(PATHS_OUT),--out $(PATHS_OUT))

# Insertion delay, skew and clock slew of the routed layout
clock_tree: $(FINAL_RESULTS)/6_final.odb
	python3 scripts/clock_tree_report.py --level $(LEVEL) --revision $(REVISION) --pnr '$(PNR)' --db $< \
		--pending signoff/pending

# The top's drop without the lanes' centre nodes, from sign-off's analysis
top_drop:
	python3 scripts/top_drop_check.py --ir build/signoff/lue_top-$(REVISION)/ir

# The top's drop with each lane's current on its own supply pins, at
# sign-off's powers and feed points
top_drop_spread:
	python3 scripts/top_drop_spread.py --revision $(REVISION) --pnr '$(PNR)' \
		--db $(ROOT)/build/lue_top-$(REVISION)/results/asap7/lue_top/$(TOP_VARIANT)/6_final.odb \
		--power build/signoff/lue_top-$(REVISION)/power/instances.tsv --out build/drop/$(REVISION)

# Pin order of the routed level, one line a pin, for the hand-off
# It reads the final DEF as it stands, since the top's comes from the ECO.
pin_order:
	@test -f $(FINAL_DIR)/$(LEVEL).def || { echo "no final layout of $(LEVEL)-$(REVISION), run make final"; exit 1; }
	python3 scripts/pin_order.py write --def $(FINAL_DIR)/$(LEVEL).def --level $(LEVEL) --revision $(REVISION) \
		--run '$(or $(RUN),$(LEVEL)-$(REVISION))' --out $(FINAL_DIR)/$(LEVEL).pins

# Both revisions' top pin orders and revision B's against A's. The copies in
# doc/pins are made with PIN_DIR=$(ROOT)/doc/pins and the runs' names.
PIN_DIR ?= $(ROOT)/build/pins
RUN_a ?= lue_top-a
RUN_b ?= lue_top-b

pin_compare:
	@mkdir -p $(PIN_DIR)
	$(foreach rev,a b,python3 scripts/pin_order.py write --def build/lue_top-$(rev)/final/lue_top.def \
		--level lue_top --revision $(rev) --run $(RUN_$(rev)) --out $(PIN_DIR)/lue_top_$(rev).txt &&) true
	python3 scripts/pin_order.py compare --a $(PIN_DIR)/lue_top_a.txt --b $(PIN_DIR)/lue_top_b.txt \
		--a-name $(RUN_a) --b-name $(RUN_b) --out $(PIN_DIR)/comparison.txt

# Feed points under the top's bumps for sign-off's drop analysis, generated
# from the floorplan's M9 straps and committed
bumps: $(BUILD)/lue_top_floorplan.def
	python3 scripts/bump_sources.py --def $< -o signoff/lue_top_bumps_$(REVISION).toml

# supply nets of the placed layout
grid: $(RESULTS)/3_place.odb
	DESIGN_DB=$< GRID_REPORT=$(BUILD)/grid $(PNR) $(ROOT)/flow/common/check_grid.tcl

clean:
	rm -rf $(BUILD)

# placed timing and a picture
TIMING_SDC = $(SDC) $(wildcard $(ROOT)/constraints/$(LEVEL)/mode_func.sdc)
IMAGE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(ADDITIONAL_LEFS)

timing: $(BUILD)/timing_place.txt

timing_cts: $(BUILD)/timing_cts.txt

timing_grt: $(BUILD)/timing_grt.txt

# The final layout is timed in both modes, at SS and at FF, one session
# each: timing_final (functional, SS), timing_final_fast, timing_final_shift
# and timing_final_shift_fast. A report whose name holds 'fast' reads the FF
# libraries and the macros' and lanes' fast views, one whose name holds
# 'shift' the shift mode's constraints alone.
MACRO_LIBS_FAST = $(filter-out %_slow.lib,$(MACRO_LIBS_SLOW)) \
	$(if $(filter lue_top,$(LEVEL)),$(LANE_VIEWS)/lue_lane_fast.lib)
report_corner = $(if $(findstring fast,$(1)),fast,slow)
report_sdc = $(if $(findstring shift,$(1)),$(ROOT)/constraints/$(LEVEL)/shift.sdc,$(TIMING_SDC))
report_libs = $(if $(findstring fast,$(1)),$(MACRO_LIBS_FAST),$(MACRO_LIBS_SLOW))

timing_final: $(FINAL_TIMING_REPORTS)

$(BUILD)/timing_place.txt: $(RESULTS)/3_place.odb
$(BUILD)/timing_cts.txt: $(RESULTS)/4_cts.odb
$(BUILD)/timing_grt.txt: $(ROUTE_RESULTS)/5_1_grt.odb
ifneq ($(ECO),1)
$(foreach report,$(FINAL_TIMING_REPORTS),$(eval $(report): $(ROUTE_RESULTS)/6_final.odb \
	$(shell grep -qsF '$(ROUTE_RESULTS)/6_final.odb' $(report) || echo FORCE)))
endif

$(BUILD)/timing_%.txt:
	DESIGN_DB=$< TIMING_STAGE=$(firstword $(subst _, ,$*)) TIMING_CORNER=$(call report_corner,$*) \
		TIMING_SDC='$(call report_sdc,$*)' EXTRA_LIBS='$(call report_libs,$*)' \
		TIMING_SPEF=$(ROUTE_RESULTS)/6_final.spef \
		LIB_DIR=$(LIB_DIR) $(PNR) $(ROOT)/flow/common/report_timing.tcl > $@ 2>&1 || { tail $@; exit 1; }
	@grep -E '^(tns|wns|worst slack|cells|flavour)' $@

# Each final report's setup and hold held to zero, or to its row in
# signoff/pending, under the name LEVEL-REVISION-routed and its suffixes
# -fast, -shift and -shift-fast
timing_gate: timing_final
	@status=0; $(foreach name,$(FINAL_TIMING),python3 scripts/slack_gate.py --report $(BUILD)/timing_$(name).txt \
		--name $(LEVEL)-$(REVISION)$(subst final,-routed,$(subst _,-,$(name))) || status=1;) exit $$status

image: $(BUILD)/$(LEVEL)_placed.png

$(BUILD)/$(LEVEL)_placed.png: $(BUILD)/$(LEVEL)_placed.def
	QT_QPA_PLATFORM=offscreen DESIGN_DEF=$< DESIGN_IMAGE=$@ IMAGE_LEFS='$(IMAGE_LEFS)' \
		klayout -zz -r $(ROOT)/flow/common/save_image.py > $(BUILD)/image.log 2>&1

# The test command of CI. Each step fails the run. The flow goes through
# detailed routing at both levels; negative slack and router violations pass
# only where signoff/pending lists them, and the last netlist of each level is
# proved equal to the RTL. The top's pin order must be the one committed in
# doc/pins.
SIGNOFF ?= signoff
SOURCE_CHECKS = lock,design,bench,coverage,mutants
SOURCE_JOBS ?= $(THREADS)

# The gate-level checks read the routed netlists and layouts, the top's after
# its timing ECO. The top runs through the ECO stage, the lane needs none.
FINAL_GATE = STAGE=6_final VARIANT=routed
FINAL_GATE_TOP = STAGE=6_final VARIANT=eco LANE_VARIANT=routed
TOP_VARIANT = eco
FINAL_VT = VT_LANE=$(ROOT)/build/lue_lane-$(REVISION)/final/lue_lane.def \
	VT_TOP=$(ROOT)/build/lue_top-$(REVISION)/final/lue_top.def

# make test runs three parts side by side, each into its own log in
# build/test, prints the logs once all have ended, and fails if any part
# failed. The shares fit 15 cores at THREADS=4: the flow runs two steps at a
# time at THREADS each, the top's source checks take THREADS jobs, and the
# unit benches and then the lane's source checks take SIDE_THREADS.
SIDE_THREADS ?= 3
TEST_LOGS = $(ROOT)/build/test
TEST_PARTS = flow sources-top units-sources-lane
TEST_flow = test-flow
TEST_sources-top = test-sources-top
TEST_units-sources-lane = test-units test-sources-lane VERILATOR_JOBS=$(SIDE_THREADS) SOURCE_JOBS=$(SIDE_THREADS)

# $(call test_part,PART) ends the part's log with its exit status and time
test_part = { start=$$(date +%s); $(MAKE) --no-print-directory $(TEST_$(1)); status=$$?; \
	echo "$(1): exit $$status after $$(($$(date +%s) - start)) s"; } > $(TEST_LOGS)/$(1).log 2>&1

.PHONY: test test-units test-sources test-sources-lane test-sources-top test-flow

test:
	@mkdir -p $(TEST_LOGS)
	@rm -f $(foreach part,$(TEST_PARTS),$(TEST_LOGS)/$(part).log)
	@$(foreach part,$(TEST_PARTS),$(call test_part,$(part)) &) wait
	@failed=; \
	for part in $(TEST_PARTS); do \
		echo "==== $$part ($(TEST_LOGS)/$$part.log)"; cat $(TEST_LOGS)/$$part.log; \
	done; \
	for part in $(TEST_PARTS); do \
		last=$$(tail -n 1 $(TEST_LOGS)/$$part.log); echo "$$last"; \
		echo "$$last" | grep -qx "$$part: exit 0 after [0-9]* s" || failed="$$failed $$part"; \
	done; \
	test -z "$$failed" || { echo "failed:$$failed"; exit 1; }

test-units:
	$(MAKE) -C tests/unit all
	$(MAKE) -C tests/unit/lane all
	$(MAKE) -C tests/unit/sumcheck all
	$(MAKE) -C tests/unit/top all
	$(MAKE) -C tests/unit/top_arith all
	python3 -m pytest -q -c tests/model/pytest.ini tests/model
	$(MAKE) -f tests/assert_fail/Makefile
	$(MAKE) -f tests/gate/Makefile fault-pins
	$(MAKE) -f tests/survivors/Makefile all THREADS=$(SIDE_THREADS)
	$(MAKE) -f tests/level_settings/Makefile all

test-sources: test-sources-lane test-sources-top

test-sources-lane test-sources-top: test-sources-%:
	$(SIGNOFF) run signoff/lue_$*.toml --only $(SOURCE_CHECKS) -j $(SOURCE_JOBS)

# The flow as steps with their real dependencies, run two at a time: the chain
# of layout steps, and beside it a check that reads a finished stage. The
# chain's last step leads FLOW_STEPS, so make starts the chain's next step
# before any check. Each step's own make runs with -j1, because the flow
# scripts' stage targets (do-floorplan and the like) must run one by one.
FLOW_JOBS = 2
FLOW_MAKE = $(MAKE) -j1
FLOW_STEPS = flow-top-handoff flow-flat flow-top-gate flow-vt flow-top-early flow-lane-gate flow-lane-handoff flow-lane-early

.PHONY: $(FLOW_STEPS) flow-lane-place flow-lane-route flow-lane-clock flow-top-place flow-top-route flow-top-views flow-top-clock

test-flow:
	$(MAKE) -j$(FLOW_JOBS) --output-sync=recurse $(FLOW_STEPS)

# lane
flow-lane-place:
	$(FLOW_MAKE) place cts views check timing LEVEL=lue_lane REVISION=a
	python3 scripts/slack_gate.py --report build/lue_lane-a/timing_place.txt --name lue_lane-a

flow-lane-route: flow-lane-place
	$(FLOW_MAKE) route final final_views LEVEL=lue_lane REVISION=a
	python3 scripts/drc_gate.py --name lue_lane-a \
		--report build/lue_lane-a/reports/asap7/lue_lane/routed/5_route_drc.rpt
	$(FLOW_MAKE) timing_gate LEVEL=lue_lane REVISION=a

flow-lane-early: flow-lane-place
	$(SIGNOFF) run signoff/lue_lane.toml --early build/lue_lane-a/lue_lane_placed.def -j $(THREADS)

flow-lane-clock: flow-lane-route
	$(FLOW_MAKE) clock_tree LEVEL=lue_lane REVISION=a

flow-lane-handoff: flow-lane-clock
	$(FLOW_MAKE) handoff_sdc handoff_sdc_check LEVEL=lue_lane REVISION=a

flow-lane-gate: flow-lane-route
	$(FLOW_MAKE) -f tests/gate/Makefile equiv-layout scan xcheck LEVEL=lue_lane REVISION=a $(FINAL_GATE)

# top, whose synthesis reads the routed lane's slow view
flow-top-place: flow-lane-route
	$(FLOW_MAKE) place check timing LEVEL=lue_top REVISION=a
	python3 scripts/slack_gate.py --report build/lue_top-a/timing_place.txt --name lue_top-a

flow-top-early: flow-top-place
	$(SIGNOFF) run signoff/lue_top.toml --early build/lue_top-a/lue_top_placed.def -j $(THREADS)

flow-top-route: flow-top-place
	$(FLOW_MAKE) cts route eco LEVEL=lue_top REVISION=a
	$(FLOW_MAKE) final ECO=1 LEVEL=lue_top REVISION=a
	python3 scripts/drc_gate.py --name lue_top-a \
		--report build/lue_top-a/reports/asap7/lue_top/eco/5_route_drc.rpt
	$(FLOW_MAKE) timing_gate ECO=1 LEVEL=lue_top REVISION=a

flow-top-views: flow-top-route
	$(FLOW_MAKE) final_views pin_order LEVEL=lue_top REVISION=a
	tail -n +2 build/lue_top-a/final/lue_top.pins > build/lue_top-a/pins_built.txt
	tail -n +2 doc/pins/lue_top_a.txt | diff - build/lue_top-a/pins_built.txt

# after the views, so that one make at a time works in the top's build folder
flow-top-clock: flow-top-views
	$(FLOW_MAKE) clock_tree ECO=1 LEVEL=lue_top REVISION=a

flow-top-handoff: flow-top-clock
	$(FLOW_MAKE) handoff_sdc handoff_sdc_check ECO=1 LEVEL=lue_top REVISION=a

# Flat timing reads both levels' final netlists and views, and writes only
# under build/flat, so it runs beside the top's later steps.
flow-flat: flow-top-views
	$(FLOW_MAKE) flat_timing REVISION=a

# The top's checks simulate the lane's netlist that flow-lane-gate writes.
flow-top-gate: flow-top-route flow-lane-gate
	$(FLOW_MAKE) -f tests/gate/Makefile equiv-layout scan xcheck LEVEL=lue_top REVISION=a $(FINAL_GATE_TOP)

flow-vt: flow-lane-route flow-top-route
	$(FLOW_MAKE) -f tests/gate/Makefile vt REVISION=a $(FINAL_VT)

# Every level from its sources to GDS, then the sign-off command and the
# project's own gate-level checks. A failing level does not stop the next
# one, and the target fails if any step failed. Revision B's run also
# compares its pins and netlists with revision A's, which must have been
# built in the same tree. SIGNOFF_JOBS sets the sign-off command's parallel
# jobs apart from the flow's fixed THREADS.
SIGNOFF_JOBS ?= $(THREADS)
REVISION_CHECKS_b = $(MAKE) pin_compare || status=1; \
	$(MAKE) -f tests/gate/Makefile equiv-revisions LEVEL=lue_lane STAGE=6_final || status=1; \
	$(MAKE) -f tests/gate/Makefile equiv-revisions LEVEL=lue_top STAGE=6_final || status=1;

.PHONY: signoff handoff

signoff:
	@status=0; \
	$(MAKE) lane route final final_views LEVEL=lue_lane REVISION=$(REVISION) || status=1; \
	$(MAKE) timing_gate LEVEL=lue_lane REVISION=$(REVISION) || status=1; \
	$(SIGNOFF) run signoff/lue_lane.toml -D revision=$(REVISION) -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) top cts route eco LEVEL=lue_top REVISION=$(REVISION) || status=1; \
	$(MAKE) final final_views pin_order ECO=1 LEVEL=lue_top REVISION=$(REVISION) || status=1; \
	$(MAKE) timing_gate ECO=1 LEVEL=lue_top REVISION=$(REVISION) || status=1; \
	$(SIGNOFF) run signoff/lue_top.toml -D revision=$(REVISION) -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) top_drop REVISION=$(REVISION) || status=1; \
	$(MAKE) top_drop_spread REVISION=$(REVISION) || status=1; \
	$(MAKE) clock_tree LEVEL=lue_lane REVISION=$(REVISION) || status=1; \
	$(MAKE) clock_tree ECO=1 LEVEL=lue_top REVISION=$(REVISION) || status=1; \
	$(MAKE) flat_timing REVISION=$(REVISION) || status=1; \
	$(MAKE) handoff_sdc handoff_sdc_check LEVEL=lue_lane REVISION=$(REVISION) || status=1; \
	$(MAKE) handoff_sdc handoff_sdc_check ECO=1 LEVEL=lue_top REVISION=$(REVISION) || status=1; \
	$(MAKE) -f tests/gate/Makefile equiv-layout scan xcheck LEVEL=lue_lane REVISION=$(REVISION) $(FINAL_GATE) || status=1; \
	$(MAKE) -f tests/gate/Makefile equiv-layout scan xcheck LEVEL=lue_top REVISION=$(REVISION) $(FINAL_GATE_TOP) || status=1; \
	$(MAKE) -f tests/gate/Makefile vt REVISION=$(REVISION) $(FINAL_VT) || status=1; \
	$(REVISION_CHECKS_$(REVISION)) \
	exit $$status

# The hand-off views of each level: DEF, GDS, LEF, netlist, Liberty and SPEF
# of each corner, the SDC of each mode and corner as the timer writes it, and
# the pin order, and for revision B the comparison of its top pins with
# revision A's and the proofs of its netlists against revision A's. A view
# that is missing or empty, an SDC that does not stand alone, or a proof that
# fails, fails the target.
HANDOFF = $(ROOT)/build/handoff/$(REVISION)

handoff:
	$(MAKE) --no-print-directory pin_order LEVEL=lue_lane REVISION=$(REVISION)
	$(MAKE) --no-print-directory pin_order LEVEL=lue_top REVISION=$(REVISION)
	$(MAKE) --no-print-directory handoff_sdc LEVEL=lue_lane REVISION=$(REVISION)
	$(MAKE) --no-print-directory handoff_sdc ECO=1 LEVEL=lue_top REVISION=$(REVISION)
	$(foreach level,lue_lane lue_top,python3 scripts/handoff_views.py --level $(level) \
		--final build/$(level)-$(REVISION)/final --out $(HANDOFF)/$(level) \
		--modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) &&) true
	$(if $(filter b,$(REVISION)),$(MAKE) --no-print-directory pin_compare PIN_DIR=$(HANDOFF))
	$(if $(filter b,$(REVISION)),$(foreach level,lue_lane lue_top,\
		$(MAKE) --no-print-directory -f tests/gate/Makefile equiv-revisions LEVEL=$(level) STAGE=6_final \
		> $(HANDOFF)/$(level)_revisions.log 2>&1 || { tail $(HANDOFF)/$(level)_revisions.log; exit 1; };))

# Gate-level and equivalence checks of the flow's netlists
#
#   make -f tests/gate/Makefile scan LEVEL=lue_top
#   make -f tests/gate/Makefile equiv-synth equiv-layout LEVEL=lue_lane
#   make -f tests/gate/Makefile faults
#   make -f tests/gate/Makefile all LEVEL=lue_lane STAGE=6_final VARIANT=routed

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
THREADS ?= 4
include $(ROOT)/tools/tools.mk
include $(wildcard $(ROOT)/tools/*/equiv.mk)

LEVEL ?= lue_lane
REVISION ?= a
FLOW_HOME ?= /opt/orfs/flow
STAGE ?= 3_place
LANE_STAGE ?= $(STAGE)

# the routed stages lie in the flow variant 'routed'
VARIANT ?= base
LANE_VARIANT ?= $(VARIANT)

flow_results = $(ROOT)/build/$(1)-$(REVISION)/results/asap7/$(1)/$(2)
SYNTH_NETLIST := $(ROOT)/build/$(LEVEL)-$(REVISION)/synth/$(LEVEL).v
OUT := $(ROOT)/build/gate/$(LEVEL)-$(REVISION)
LAYOUT_NETLIST := $(OUT)/$(STAGE).v
LANE_NETLIST := $(ROOT)/build/gate/lue_lane-$(REVISION)/$(LANE_STAGE).v
DESIGN := $(ROOT)/designs/$(LEVEL).json

CHECK_TIMEOUT ?= 3600

# The shift runs on the scan path alone (SI, SE and clock cones). SCAN_CONE=
# runs the whole netlist instead, which takes an hour at the top.
SCAN_CONE ?= --cone

# simulation models: the kit's cells without timing, our clock gate, the macros
CELLS := $(ROOT)/build/gate/cells/asap7_cells.v
MODELS := $(CELLS) $(ROOT)/tb/models/ICGx1_ASAP7_75t_L.sv $(wildcard $(ROOT)/rtl/models/*.sv)
MODEL_ARGS = $(addprefix --model ,$(MODELS))

# the top is simulated with the lanes' own stitched netlist
BLOCKS_lue_lane :=
BLOCKS_lue_top := $(LANE_NETLIST)
BLOCKS := $(BLOCKS_$(LEVEL))

# reset lengths and watched outputs of each level
RESETS_lue_lane := rst:clk:16
RESETS_lue_top := rst_n:clk:16 rst_ring_n:clk_ring:4
WATCH_lue_lane := clk:up_valid,up_op,up_busy
WATCH_lue_top := clk:in_ready,out_valid,out_kind clk_ring:ring_out_valid,ring_out_done,ring_out_write
SETTINGS_lue_lane := dn_lane_id=3\'d5

.PHONY: all netlist cells scan xcheck equiv-synth equiv-layout equiv-revisions vt faults \
	fault-scan-cut fault-scan-enable fault-xcheck fault-equiv fault-equiv-revisions fault-vt fault-pins

all: scan xcheck equiv-layout

# netlists of the saved layout stages
netlist: $(LAYOUT_NETLIST)

# A stage saved before the level's last synthesis belongs to an older netlist.
define layout_netlist
$(ROOT)/build/gate/$(1)-$(REVISION)/$(2).v: $(call flow_results,$(1),$(3))/$(2).odb $(ROOT)/build/$(1)-$(REVISION)/synth/$(1).v
	@test ! $$(word 2,$$^) -nt $$< \
		|| { echo "FAIL: $(2) of $(1) is older than its synthesized netlist, run the flow or pick another STAGE"; exit 1; }
	@mkdir -p $$(@D)
	DESIGN_DB=$$< DESIGN_NETLIST=$$@ $$(PNR) $(ROOT)/tests/gate/write_netlist.tcl > $$(@D)/write_netlist.log 2>&1 \
		|| { tail $$(@D)/write_netlist.log; exit 1; }
endef
$(eval $(call layout_netlist,lue_top,$(STAGE),$(VARIANT)))
$(eval $(call layout_netlist,lue_lane,$(LANE_STAGE),$(LANE_VARIANT)))
ifneq ($(LANE_STAGE),$(STAGE))
$(eval $(call layout_netlist,lue_lane,$(STAGE),$(VARIANT)))
endif

cells: $(CELLS)

$(CELLS): $(ROOT)/tests/gate/cell_models.py
	@mkdir -p $(@D)
	python3 $< --kit $(FLOW_HOME)/platforms/asap7/verilog/stdcell --skip ICGx1_ASAP7_75t_L -o $@

# scan shift through every chain
scan: $(LAYOUT_NETLIST) $(BLOCKS) $(CELLS)
	python3 $(ROOT)/scripts/scan_shift_check.py --netlist $(LAYOUT_NETLIST) --top $(LEVEL) --design $(DESIGN) \
		$(addprefix --block ,$(BLOCKS)) $(MODEL_ARGS) --out $(OUT)/scan --timeout $(CHECK_TIMEOUT) $(SCAN_CONE) \
		--simulator '$(call SIM_RUN,scan_shift_tb,)'

# control outputs known after reset, from an unknown start
xcheck: $(LAYOUT_NETLIST) $(BLOCKS) $(CELLS)
	python3 $(ROOT)/scripts/reset_xcheck.py --netlist $(LAYOUT_NETLIST) --top $(LEVEL) --design $(DESIGN) \
		$(addprefix --reset ,$(RESETS_$(LEVEL))) $(addprefix --watch ,$(WATCH_$(LEVEL))) \
		$(addprefix --set ,$(SETTINGS_$(LEVEL))) $(MODEL_ARGS) $(addprefix --model ,$(BLOCKS)) \
		--out $(OUT)/xcheck --timeout $(CHECK_TIMEOUT) --simulator '$(call SIM_RUN,reset_xcheck_tb,)'

# equivalence with the RTL, of the synthesized and of the last layout netlist
EQUIV_MAKE ?=
equiv-synth equiv-layout: equiv-%:
	@test -n "$(EQUIV_RUN)" || { echo "EQUIV_RUN is not defined, the tools' equivalence include provides it"; exit 1; }
	$(EQUIV_RUN) --level $(LEVEL) --revision $(REVISION) --out $(OUT)/equiv-$* \
		--netlist $(if $(filter synth,$*),$(SYNTH_NETLIST),$(LAYOUT_NETLIST)) $(addprefix --make ,$(EQUIV_MAKE))

equiv-layout: $(LAYOUT_NETLIST)

# revision B's layout netlist proved against revision A's, both from files
# that the two revisions' runs of the targets above left
REVISION_NETLIST = $(ROOT)/build/gate/$(LEVEL)-$(1)/$(STAGE).v

equiv-revisions:
	@test -n "$(EQUIV_RUN)" || { echo "EQUIV_RUN is not defined, the tools' equivalence include provides it"; exit 1; }
	$(EQUIV_RUN) --level $(LEVEL) --revision a --out $(ROOT)/build/gate/$(LEVEL)-revisions \
		--netlist $(call REVISION_NETLIST,b) --reference $(call REVISION_NETLIST,a) $(addprefix --make ,$(EQUIV_MAKE))

# SLVT share of both levels and the block, from the layouts
VT_LANE ?= $(ROOT)/build/lue_lane-$(REVISION)/lue_lane_placed.def
VT_TOP ?= $(ROOT)/build/lue_top-$(REVISION)/lue_top_placed.def

vt:
	python3 $(ROOT)/scripts/vt_share.py --lane $(VT_LANE) --top $(VT_TOP)

# Each check on a copy with one known fault. A target passes only if the check
# fails, and for the reason planted.
FAULTS := $(ROOT)/build/gate/faults
MUTATE = python3 $(ROOT)/tests/gate/mutate.py --top lue_lane --netlist $(ROOT)/build/gate/lue_lane-$(REVISION)/$(STAGE).v
expect_failure = if $(1) > $(2) 2>&1; then echo "the check passed on a bad netlist, see $(2)"; exit 1; fi; \
	grep -q '$(3)' $(2) || { echo "the check failed for another reason, see $(2)"; tail $(2); exit 1; }; \
	grep 'FAIL' $(2)

faults: fault-scan-cut fault-scan-enable fault-xcheck fault-equiv fault-equiv-revisions fault-vt fault-pins

fault-scan-cut fault-scan-enable fault-xcheck fault-equiv: $(ROOT)/build/gate/lue_lane-$(REVISION)/$(STAGE).v $(CELLS)

fault-scan-cut:
	@mkdir -p $(FAULTS)
	$(MUTATE) --cut-link 1000 -o $(FAULTS)/cut_link.v
	@$(call expect_failure,python3 $(ROOT)/scripts/scan_shift_check.py --netlist $(FAULTS)/cut_link.v \
		--top lue_lane --design $(ROOT)/designs/lue_lane.json $(MODEL_ARGS) --out $(FAULTS)/cut_link $(SCAN_CONE) \
		--simulator '$(call SIM_RUN,scan_shift_tb,)',$(FAULTS)/cut_link.log,is cut after)

fault-scan-enable:
	@mkdir -p $(FAULTS)
	$(MUTATE) --hold-se 1000 -o $(FAULTS)/scan_enable.v
	@$(call expect_failure,python3 $(ROOT)/scripts/scan_shift_check.py --netlist $(FAULTS)/scan_enable.v \
		--top lue_lane --design $(ROOT)/designs/lue_lane.json $(MODEL_ARGS) --out $(FAULTS)/scan_enable $(SCAN_CONE) \
		--simulator '$(call SIM_RUN,scan_shift_tb,)',$(FAULTS)/scan_enable.log,mismatches)

fault-xcheck:
	@mkdir -p $(FAULTS)
	$(MUTATE) --open-driver up_busy -o $(FAULTS)/open_driver.v
	@$(call expect_failure,python3 $(ROOT)/scripts/reset_xcheck.py --netlist $(FAULTS)/open_driver.v \
		--top lue_lane --design $(ROOT)/designs/lue_lane.json $(addprefix --reset ,$(RESETS_lue_lane)) \
		$(addprefix --watch ,$(WATCH_lue_lane)) $(MODEL_ARGS) --out $(FAULTS)/open_driver \
		--simulator '$(call SIM_RUN,reset_xcheck_tb,)',$(FAULTS)/open_driver.log,up_busy is unknown)

fault-equiv:
	@test -n "$(EQUIV_RUN)" || { echo "EQUIV_RUN is not defined, the tools' equivalence include provides it"; exit 1; }
	@mkdir -p $(FAULTS)
	$(MUTATE) --swap-gate up_valid -o $(FAULTS)/swapped_gate.v
	@$(call expect_failure,$(EQUIV_RUN) --level lue_lane --revision $(REVISION) --netlist $(FAULTS)/swapped_gate.v \
		--out $(FAULTS)/swapped_gate $(addprefix --make ,$(EQUIV_MAKE)),$(FAULTS)/swapped_gate.log,not equivalent)

fault-equiv-revisions:
	@test -n "$(EQUIV_RUN)" || { echo "EQUIV_RUN is not defined, the tools' equivalence include provides it"; exit 1; }
	@mkdir -p $(FAULTS)
	python3 $(ROOT)/tests/gate/mutate.py --top lue_lane --netlist $(ROOT)/build/gate/lue_lane-b/$(STAGE).v \
		--swap-gate up_valid -o $(FAULTS)/swapped_gate_b.v
	@$(call expect_failure,$(EQUIV_RUN) --level lue_lane --revision a --netlist $(FAULTS)/swapped_gate_b.v \
		--reference $(ROOT)/build/gate/lue_lane-a/$(STAGE).v --out $(FAULTS)/swapped_gate_b \
		$(addprefix --make ,$(EQUIV_MAKE)),$(FAULTS)/swapped_gate_b.log,up_valid.*differs)

# one west pin of revision B's committed pin order moved down by a track
fault-pins:
	@mkdir -p $(FAULTS)
	awk '$$1 == "west" && !done { $$6 = sprintf("%.3f", $$6 + 0.144); done = 1 } { print }' \
		$(ROOT)/doc/pins/lue_top_b.txt > $(FAULTS)/moved_pin.txt
	@$(call expect_failure,python3 $(ROOT)/scripts/pin_order.py compare --a $(ROOT)/doc/pins/lue_top_a.txt \
		--b $(FAULTS)/moved_pin.txt,$(FAULTS)/moved_pin.log,moved from west)

fault-vt:
	@mkdir -p $(FAULTS)
	sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(VT_LANE) > $(FAULTS)/slvt_lane.def
	@$(call expect_failure,python3 $(ROOT)/scripts/vt_share.py --lane $(FAULTS)/slvt_lane.def --top $(VT_TOP),\
		$(FAULTS)/slvt_lane.log,lue_lane has)

# Unit benches of the lane: the batch inverter alone and the whole lane
# driven through its down bus, at M = 4 and at other pool sizes.
#
# Every bench runs in the four-state simulator and in Verilator, and passes
# only if it exits 0 and prints its PASSED line. The other pool sizes use a
# copy of lue_pkg with LANE_MULTIPLIERS changed, made in the build folder.

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
-include $(ROOT)/tools/tools.mk

BUILD ?= $(ROOT)/build/lane/unit
SEED ?= 1
VERILATOR ?= verilator
VERILATOR_JOBS ?= 4
SIZES ?= 3 5

INVERTER_FILES := \
	rtl/lane/lue_schedule_pkg.sv \
	rtl/common/lue_m31_mul.sv \
	rtl/common/lue_clock_gate.sv \
	rtl/common/lue_prefix_ram.sv \
	rtl/models/fakeram7_64x256.sv \
	tb/models/ICGx1_ASAP7_75t_L.sv \
	rtl/lane/lue_ext_post_add.sv \
	rtl/lane/lue_frame_scheduler.sv \
	rtl/lane/lue_input_buffer.sv \
	rtl/lane/lue_prefix_store.sv \
	rtl/lane/lue_batch_inverter.sv \
	rtl/lane/lue_multiplier_pool.sv

LANE_FILES := \
	rtl/common/lue_pkg.sv \
	$(INVERTER_FILES) \
	rtl/common/lue_counter_ram.sv \
	rtl/common/lue_column_ram.sv \
	rtl/models/fakeram_256x128.sv \
	rtl/models/fakeregfile_128x64.sv \
	rtl/lane/lue_counter_bank.sv \
	rtl/lane/lue_sumcheck_mul.sv \
	rtl/lane/lue_sumcheck.sv \
	rtl/lane/lue_lane_input.sv \
	rtl/lane/lue_up_bus.sv \
	rtl/lane/lue_lane.sv

# bench name, top module, files
RUNS := inverter lane $(addprefix inverter_m,$(SIZES)) $(addprefix lane_m,$(SIZES))
TOP_inverter := tb_lue_batch_inverter
FILES_inverter := rtl/common/lue_pkg.sv $(INVERTER_FILES) tests/unit/lane/tb_lue_batch_inverter.sv
TOP_lane := tb_lue_lane
FILES_lane := $(LANE_FILES) tests/unit/lane/tb_lue_lane.sv
$(foreach m,$(SIZES),$(eval TOP_inverter_m$(m) := tb_lue_batch_inverter))
$(foreach m,$(SIZES),$(eval FILES_inverter_m$(m) := $(BUILD)/lue_pkg_m$(m).sv $(INVERTER_FILES) tests/unit/lane/tb_lue_batch_inverter.sv))
$(foreach m,$(SIZES),$(eval TOP_lane_m$(m) := tb_lue_lane))
$(foreach m,$(SIZES),$(eval FILES_lane_m$(m) := $(BUILD)/lue_pkg_m$(m).sv $(filter-out rtl/common/lue_pkg.sv,$(LANE_FILES)) tests/unit/lane/tb_lue_lane.sv))

.PHONY: all sim verilator gate $(RUNS)
all: sim verilator

sim: $(addprefix sim-,$(RUNS))
verilator: $(addprefix verilator-,$(RUNS))
$(RUNS): %: sim-% verilator-%

$(BUILD)/lue_pkg_m%.sv: $(ROOT)/rtl/common/lue_pkg.sv
	@mkdir -p $(BUILD)
	sed 's/parameter int LANE_MULTIPLIERS = [0-9]*;/parameter int LANE_MULTIPLIERS = $*;/' $< > $@
	@grep -q "LANE_MULTIPLIERS = $*;" $@ || { echo "LANE_MULTIPLIERS not found in lue_pkg"; exit 1; }

# four-state simulator
sim-%: $(foreach m,$(SIZES),$(BUILD)/lue_pkg_m$(m).sv)
	@test -n "$(SIM_RUN)" || { echo "SIM_RUN is not defined, tools/tools.mk provides it"; exit 1; }
	@mkdir -p $(BUILD)
	cd $(ROOT) && $(call SIM_RUN,$(TOP_$*),-I tests/unit/lane $(FILES_$*)) > $(BUILD)/$*.sim.log 2>&1 \
		|| { tail -20 $(BUILD)/$*.sim.log; exit 1; }
	@grep -q "$(TOP_$*) PASSED" $(BUILD)/$*.sim.log || { tail -20 $(BUILD)/$*.sim.log; exit 1; }
	@grep -h "latency\|$(TOP_$*) PASSED" $(BUILD)/$*.sim.log

# two-state simulation in Verilator
verilator-%: $(foreach m,$(SIZES),$(BUILD)/lue_pkg_m$(m).sv)
	@mkdir -p $(BUILD)/verilator
	cd $(ROOT) && $(VERILATOR) --binary --timing -j $(VERILATOR_JOBS) -Wno-fatal -Wno-UNUSEDPARAM -Itests/unit/lane \
		--Mdir $(BUILD)/verilator/$* --top-module $(TOP_$*) $(FILES_$*) > $(BUILD)/$*.verilator-build.log 2>&1 \
		|| { tail -20 $(BUILD)/$*.verilator-build.log; exit 1; }
	$(BUILD)/verilator/$*/V$(TOP_$*) +verilator+seed+$(SEED) > $(BUILD)/$*.verilator.log 2>&1 \
		|| { tail -20 $(BUILD)/$*.verilator.log; exit 1; }
	@grep -q "$(TOP_$*) PASSED" $(BUILD)/$*.verilator.log || { tail -20 $(BUILD)/$*.verilator.log; exit 1; }
	@grep "$(TOP_$*) PASSED" $(BUILD)/$*.verilator.log

# The lane bench on a synthesized netlist (by default the flow's), in four
# states from unknown, with the gate-level cell models. Not part of all,
# because it needs the netlist: run 'make synth LEVEL=lue_lane' first.
REVISION ?= a
GATE_NETLIST ?= $(ROOT)/build/lue_lane-$(REVISION)/synth/lue_lane.v
GATE_CELLS := $(ROOT)/build/gate/cells/asap7_cells.v

gate:
	@test -f $(GATE_NETLIST) || { echo "no netlist $(GATE_NETLIST)"; exit 1; }
	$(MAKE) -C $(ROOT) -f tests/gate/Makefile cells
	@mkdir -p $(BUILD)
	cd $(ROOT) && $(call SIM_RUN,tb_lue_lane,-nospecify -I tests/unit/lane rtl/common/lue_pkg.sv $(GATE_CELLS) \
		tb/models/ICGx1_ASAP7_75t_L.sv rtl/models/fakeram7_64x256.sv rtl/models/fakeram_256x128.sv \
		rtl/models/fakeregfile_128x64.sv $(GATE_NETLIST) tests/unit/lane/tb_lue_lane.sv) > $(BUILD)/gate.sim.log 2>&1 \
		|| { tail -20 $(BUILD)/gate.sim.log; exit 1; }
	@grep -q "tb_lue_lane PASSED" $(BUILD)/gate.sim.log || { tail -20 $(BUILD)/gate.sim.log; exit 1; }
	@grep -h "latency\|tb_lue_lane PASSED" $(BUILD)/gate.sim.log

# Unit benches of the top's control units.
#
# Every bench runs in the four-state simulator, whose command line comes from
# the tools' make include as $(call SIM_RUN,TOP,FILES), and in Verilator. A
# run passes only if it exits 0 and prints its PASSED line. The wrong-input
# runs feed each bench one input its model does not expect and pass only if
# the bench then fails.

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
-include $(ROOT)/tools/tools.mk

BUILD ?= $(ROOT)/build/top/unit
SEED ?= 1
VERILATOR ?= verilator
VERILATOR_JOBS ?= 4

BENCHES := tb_crossbar tb_slot_timer tb_down_bus tb_ring

INGRESS_FILES := \
	rtl/common/lue_pkg.sv \
	rtl/common/lue_sync.sv \
	rtl/common/lue_reset_sync.sv \
	rtl/common/lue_test_mux.sv \
	tb/models/INVx1_ASAP7_75t_R.sv \
	tb/models/AO22x1_ASAP7_75t_R.sv \
	rtl/top/lue_crossbar.sv \
	rtl/top/lue_slot_timer.sv \
	rtl/top/lue_ingress.sv

FILES_tb_crossbar := $(INGRESS_FILES) tests/unit/top/tb_crossbar.sv
FILES_tb_slot_timer := $(INGRESS_FILES) tests/unit/top/tb_slot_timer.sv
FILES_tb_down_bus := \
	rtl/common/lue_pkg.sv \
	rtl/top/lue_down_bus.sv \
	tests/unit/top/tb_down_bus.sv
FILES_tb_ring := \
	rtl/common/lue_sync.sv \
	rtl/common/lue_reset_sync.sv \
	rtl/common/lue_test_mux.sv \
	tb/models/INVx1_ASAP7_75t_R.sv \
	tb/models/AO22x1_ASAP7_75t_R.sv \
	rtl/top/lue_ring_crossing.sv \
	rtl/top/lue_ring_node.sv \
	tests/unit/top/tb_ring.sv

.PHONY: all sim verilator wrong $(BENCHES)
all: sim verilator wrong

sim: $(addprefix sim-,$(BENCHES))
verilator: $(addprefix verilator-,$(BENCHES))
wrong: $(addprefix wrong-,$(BENCHES))
$(BENCHES): %: sim-% verilator-% wrong-%

# four-state simulator
sim-%:
	@test -n "$(SIM_RUN)" || { echo "SIM_RUN is not defined, tools/tools.mk provides it"; exit 1; }
	@mkdir -p $(BUILD)
	cd $(ROOT) && $(call SIM_RUN,$*,$(FILES_$*)) > $(BUILD)/$*.sim.log 2>&1 \
		|| { tail -20 $(BUILD)/$*.sim.log; exit 1; }
	@grep -q "$* PASSED" $(BUILD)/$*.sim.log || { tail -20 $(BUILD)/$*.sim.log; exit 1; }
	@grep "$* PASSED" $(BUILD)/$*.sim.log

# two-state simulation in Verilator
verilator-%:
	@mkdir -p $(BUILD)/verilator
	cd $(ROOT) && $(VERILATOR) --binary --timing -j $(VERILATOR_JOBS) -Wno-fatal -Wno-UNUSEDPARAM \
		--Mdir $(BUILD)/verilator/$* --top-module $* $(FILES_$*) > $(BUILD)/$*.verilator-build.log 2>&1 \
		|| { tail -20 $(BUILD)/$*.verilator-build.log; exit 1; }
	$(BUILD)/verilator/$*/V$* +verilator+seed+$(SEED) > $(BUILD)/$*.verilator.log 2>&1 \
		|| { tail -20 $(BUILD)/$*.verilator.log; exit 1; }
	@grep -q "$* PASSED" $(BUILD)/$*.verilator.log || { tail -20 $(BUILD)/$*.verilator.log; exit 1; }
	@grep "$* PASSED" $(BUILD)/$*.verilator.log

# the same bench with a wrong input must fail
wrong-%: verilator-%
	@if $(BUILD)/verilator/$*/V$* +verilator+seed+$(SEED) +wrong_input > $(BUILD)/$*.wrong.log 2>&1 \
		&& grep -q "$* PASSED" $(BUILD)/$*.wrong.log; then \
		echo "$* passed with a wrong input"; exit 1; fi
	@echo "$* fails on a wrong input, as it should"

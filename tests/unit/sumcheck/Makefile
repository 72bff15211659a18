# Unit bench of the lane's sumcheck unit, in the four-state simulator and in
# Verilator. The simulator's command line comes from the tools' make include as
# $(call SIM_RUN,TOP,FILES), and a run passes only if it exits 0 and prints
# its PASSED line.

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
-include $(ROOT)/tools/tools.mk

BUILD ?= $(ROOT)/build/sumcheck/unit
SEED ?= 1
VERILATOR ?= verilator
VERILATOR_JOBS ?= 4
BENCH := tb_sumcheck

FILES := \
	rtl/common/lue_pkg.sv \
	rtl/common/lue_m31_mul.sv \
	rtl/common/lue_column_ram.sv \
	rtl/models/fakeram_256x128.sv \
	rtl/lane/lue_sumcheck_mul.sv \
	rtl/lane/lue_sumcheck.sv \
	tests/unit/sumcheck/tb_sumcheck.sv

.PHONY: all sim verilator
all: sim verilator

sim:
	@test -n "$(SIM_RUN)" || { echo "SIM_RUN is not defined, tools/tools.mk provides it"; exit 1; }
	@mkdir -p $(BUILD)
	cd $(ROOT) && $(call SIM_RUN,$(BENCH),$(FILES)) > $(BUILD)/$(BENCH).sim.log 2>&1 \
		|| { tail -20 $(BUILD)/$(BENCH).sim.log; exit 1; }
	@grep -q "$(BENCH) PASSED" $(BUILD)/$(BENCH).sim.log || { tail -20 $(BUILD)/$(BENCH).sim.log; exit 1; }
	@grep "$(BENCH) PASSED" $(BUILD)/$(BENCH).sim.log

verilator:
	@mkdir -p $(BUILD)/verilator
	cd $(ROOT) && $(VERILATOR) --binary --timing --assert -j $(VERILATOR_JOBS) -Wno-fatal -Wno-UNUSEDPARAM \
		--Mdir $(BUILD)/verilator/$(BENCH) --top-module $(BENCH) $(FILES) > $(BUILD)/$(BENCH).verilator-build.log 2>&1 \
		|| { tail -20 $(BUILD)/$(BENCH).verilator-build.log; exit 1; }
	$(BUILD)/verilator/$(BENCH)/V$(BENCH) +verilator+seed+$(SEED) > $(BUILD)/$(BENCH).verilator.log 2>&1 \
		|| { tail -20 $(BUILD)/$(BENCH).verilator.log; exit 1; }
	@grep -q "$(BENCH) PASSED" $(BUILD)/$(BENCH).verilator.log || { tail -20 $(BUILD)/$(BENCH).verilator.log; exit 1; }
	@grep "$(BENCH) PASSED" $(BUILD)/$(BENCH).verilator.log

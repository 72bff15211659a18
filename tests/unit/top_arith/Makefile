# Unit benches of the top's batch-total inverter and final sumcheck rounds.
#
# Both benches run in the four-state simulator, whose command line comes from
# the tools' make include as $(call SIM_RUN,TOP,FILES), and in Verilator. A run
# passes only if it exits 0 and prints its PASSED line.

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
-include $(ROOT)/tools/tools.mk

BUILD ?= $(ROOT)/build/top_arith/unit
SEED ?= 1
VERILATOR ?= verilator
VERILATOR_JOBS ?= 4

BENCHES := tb_total_inverter tb_final_rounds

FILES_tb_total_inverter := \
	rtl/common/lue_pkg.sv \
	rtl/common/lue_m31_mul.sv \
	rtl/top/lue_total_inverter.sv \
	tests/unit/top_arith/top_arith_ref_pkg.sv \
	tests/unit/top_arith/tb_total_inverter.sv
FILES_tb_final_rounds := \
	rtl/common/lue_pkg.sv \
	rtl/common/lue_m31_mul.sv \
	rtl/top/lue_final_rounds.sv \
	tests/unit/top_arith/top_arith_ref_pkg.sv \
	tests/unit/top_arith/tb_final_rounds.sv

.PHONY: all sim verilator $(BENCHES)
all: sim verilator

sim: $(addprefix sim-,$(BENCHES))
verilator: $(addprefix verilator-,$(BENCHES))
$(BENCHES): %: sim-% verilator-%

# four-state simulator
sim-%:
	@test -n "$(SIM_RUN)" || { echo "SIM_RUN is not defined, tools/tools.mk provides it"; exit 1; }
	@mkdir -p $(BUILD)
	cd $(ROOT) && $(call SIM_RUN,$*,$(FILES_$*)) +seed=$(SEED) > $(BUILD)/$*.sim.log 2>&1 \
		|| { tail -20 $(BUILD)/$*.sim.log; exit 1; }
	@grep -q "$* PASSED" $(BUILD)/$*.sim.log || { tail -20 $(BUILD)/$*.sim.log; exit 1; }
	@grep "$* PASSED" $(BUILD)/$*.sim.log

# Verilator, with registers starting at random values so that the reset is
# exercised too
verilator-%:
	@mkdir -p $(BUILD)/verilator
	cd $(ROOT) && $(VERILATOR) --binary --timing --assert -j $(VERILATOR_JOBS) -Wno-fatal -Wno-lint -Wno-style \
		--x-initial unique --x-assign unique --Mdir $(BUILD)/verilator/$* --top-module $* $(FILES_$*) \
		> $(BUILD)/$*.verilator-build.log 2>&1 || { tail -20 $(BUILD)/$*.verilator-build.log; exit 1; }
	$(BUILD)/verilator/$*/V$* +verilator+rand+reset+2 +verilator+seed+$(SEED) +seed=$(SEED) \
		> $(BUILD)/$*.verilator.log 2>&1 || { tail -20 $(BUILD)/$*.verilator.log; exit 1; }
	@grep -q "$* PASSED" $(BUILD)/$*.verilator.log || { tail -20 $(BUILD)/$*.verilator.log; exit 1; }
	@grep "$* PASSED" $(BUILD)/$*.verilator.log

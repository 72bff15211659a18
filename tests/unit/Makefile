# Unit benches of the field arithmetic, the multiplier and the counter bank.
#
# Every bench runs in the four-state simulator and in Verilator. The
# simulator's command line comes from the tools' make include as
# $(call SIM_RUN,TOP,FILES), and a run passes only if it exits 0 and prints
# its PASSED line.

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
-include $(ROOT)/tools/tools.mk

BUILD ?= $(ROOT)/build/prim/unit
SEED ?= 1
VERILATOR ?= verilator
VERILATOR_JOBS ?= 4

BENCHES := tb_pkg_arith tb_m31_mul tb_counter_bank

FILES_tb_pkg_arith := \
	rtl/common/lue_pkg.sv \
	tests/unit/common/tb_pkg_arith.sv
FILES_tb_m31_mul := \
	rtl/common/lue_pkg.sv \
	rtl/common/lue_m31_mul.sv \
	tests/unit/common/tb_m31_mul.sv
FILES_tb_counter_bank := \
	rtl/common/lue_pkg.sv \
	rtl/common/lue_counter_ram.sv \
	rtl/models/fakeregfile_128x64.sv \
	rtl/lane/lue_counter_bank.sv \
	tests/unit/counter_bank/tb_counter_bank.sv

.PHONY: all sim verilator $(BENCHES)
all: sim verilator

sim: $(addprefix sim-,$(BENCHES))
verilator: $(addprefix verilator-,$(BENCHES))
$(BENCHES): %: sim-% verilator-%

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

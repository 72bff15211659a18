# Unit benches of the top's arithmetic, built with Verilator.
ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/top_arith/verilator
SEED ?= 1
VERILATOR_FLAGS := --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique -j 4

BENCHES := tb_total_inverter tb_final_rounds

all: $(BENCHES)

$(BENCHES):
	mkdir -p $(BUILD)/$@
	verilator $(VERILATOR_FLAGS) -Mdir $(BUILD)/$@ -F $(CURDIR)/$@.f --top-module $@
	$(BUILD)/$@/V$@ +verilator+rand+reset+2 +verilator+seed+$(SEED) +seed=$(SEED)

.PHONY: all $(BENCHES)

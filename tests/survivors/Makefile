# Surviving mutants of the sign-off's draw: the proof for lue_sumcheck's write
# address, and the bench on copies of the RTL with each survivor
#
#   make -f tests/survivors/Makefile
#   make -f tests/survivors/Makefile survive MUTANTS=meta_query
#   make -f tests/survivors/Makefile equiv

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
THREADS ?= 2
include $(ROOT)/tools/tools.mk
include $(wildcard $(ROOT)/tools/*/equiv.mk)

OUT ?= $(ROOT)/build/survivors
DESIGN := $(ROOT)/designs/lue_top.json
MUTANTS ?= sumcheck_clear write_address meta_query
PIN = taskset -c 0-$$(($(THREADS) - 1))

MUTATE = python3 $(ROOT)/tests/survivors/mutate_rtl.py --rtl $(ROOT)/rtl
PROVE = $(PIN) python3 $(ROOT)/tests/survivors/prove_lockstep.py --design $(DESIGN) --depth 2 \
	--flag u_lane_5.u_sumcheck.mutant_pins_agree --armed u_lane_5.u_sumcheck.mutant_pins_armed

# files and plusargs of the top bench
read_design = $(shell python3 -c 'import json; d = json.load(open("$(DESIGN)")); print($(1))')
RTL_FILES := $(call read_design,*d["files"])
BENCH_FILES := $(call read_design,*d["bench"]["files"])
RUNS := $(call read_design,*[a.replace(" ", "@") for a in d["bench"]["plusargs"]])

.PHONY: all proof fault survive equiv

all: proof fault

# lane 5's column macros see the same pins in the design and in the mutant
proof:
	$(MUTATE) --mutant write_address_product --out $(OUT)/write_address_product
	@$(PROVE) --rtl $(OUT)/write_address_product --out $(OUT)/proof > $(OUT)/proof.log 2>&1 \
		|| { tail -5 $(OUT)/proof.log; echo "FAIL: no proof, see $(OUT)/proof.log"; exit 1; }
	@grep -E 'registers off clk cut|successful|^PASS' $(OUT)/proof.log | cut -c1-160

# The same proof with a planted fault: the mutant's register misses the fold
# write-back, which no run from the reset reaches within the depth, so the
# induction must fail to close.
fault:
	$(MUTATE) --mutant write_address_product_fault --out $(OUT)/write_address_fault
	@if $(PROVE) --rtl $(OUT)/write_address_fault --out $(OUT)/fault > $(OUT)/fault.log 2>&1; then \
		echo "FAIL: the proof passed on the planted fault, see $(OUT)/fault.log"; exit 1; fi
	@grep -q 'the induction does not close' $(OUT)/fault.log \
		|| { tail -5 $(OUT)/fault.log; echo "FAIL: the proof failed for another reason, see $(OUT)/fault.log"; exit 1; }
	@echo "PASS: the proof fails on the planted fault ($$(grep -o 'the induction does not close.*depth [0-9]*' $(OUT)/fault.log))"

# Every bench run on a copy with one survivor. Passes while the survivor still
# survives; a failure means that a run now catches it.
survive:
	@test -n "$(RUNS)" || { echo "FAIL: no bench runs in $(DESIGN)"; exit 1; }
	@status=0; for mutant in $(MUTANTS); do \
		$(MUTATE) --mutant $$mutant --out $(OUT)/$$mutant || exit 1; \
		for run in $(RUNS); do \
			args=$$(echo $$run | tr @ ' '); log=$(OUT)/$$mutant/$$(echo $$run | tr -c 'a-z0-9_\n' _).log; \
			(cd $(ROOT) && $(PIN) $(call SIM_RUN,lue_tb,$(addprefix $(OUT)/$$mutant/,$(RTL_FILES)) \
				$(OUT)/$$mutant/rtl/models/*.sv tb/models/*.sv $(BENCH_FILES) $$args +period_ns=0.901)) > $$log 2>&1; \
			if [ $$? -eq 0 ] && tail -n 20 $$log | grep -q '^BENCH PASS'; then echo "$$mutant $$args: BENCH PASS"; \
			else echo "$$mutant $$args: caught, see $$log"; status=1; fi; \
		done; \
	done; exit $$status

# the equivalence checker on the lane, against the mutant's synthesized netlist
equiv:
	@test -n "$(MUTANT_EQUIV_RUN)" || { echo "MUTANT_EQUIV_RUN is not defined, the tools' equivalence include provides it"; exit 1; }
	$(MUTATE) --mutant write_address --out $(OUT)/write_address
	$(MUTANT_EQUIV_RUN) --level lue_lane --copy $(OUT)/write_address --copy-top lue_lane_copy --out $(OUT)/equiv

# Surviving mutants of the sign-off's draw: proofs, observers in the bench and
# the bench on copies of the RTL with each survivor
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
OBSERVERS ?= sumcheck_clear_observe meta_query_observe
PIN = taskset -c 0-$$(($(THREADS) - 1))

MUTATE = python3 $(ROOT)/tests/survivors/mutate_rtl.py --rtl $(ROOT)/rtl
PROVE = $(PIN) python3 $(ROOT)/tests/survivors/prove_lockstep.py
PROVE_ADDRESS = $(PROVE) --design $(DESIGN) --depth 2 \
	--flag u_lane_5.u_sumcheck.mutant_pins_agree --armed u_lane_5.u_sumcheck.mutant_pins_armed
PROVE_QUERY = $(PROVE) --design $(ROOT)/designs/lue_lane.json --depth 2 \
	--flag u_inverter.mutant_query_agree --armed u_inverter.mutant_query_armed

# files and plusargs of the top bench
read_design = $(shell python3 -c 'import json; d = json.load(open("$(DESIGN)")); print($(1))')
RTL_FILES := $(call read_design,*d["files"])
BENCH_FILES := $(call read_design,*d["bench"]["files"])
RUNS := $(call read_design,*[a.replace(" ", "@") for a in d["bench"]["plusargs"]])

# $(call bench_runs,COPIES): every run on each copy under OUT, one line a run,
# and status 1 where a run fails
bench_runs = test -n "$(RUNS)" || { echo "FAIL: no bench runs in $(DESIGN)"; exit 1; }; \
	status=0; for copy in $(1); do \
		for run in $(RUNS); do \
			args=$$(echo $$run | tr @ ' '); log=$(OUT)/$$copy/$$(echo $$run | tr -c 'a-z0-9_\n' _).log; \
			(cd $(ROOT) && $(PIN) $(call SIM_RUN,lue_tb,$(addprefix $(OUT)/$$copy/,$(RTL_FILES)) \
				$(OUT)/$$copy/rtl/models/*.sv tb/models/*.sv $(BENCH_FILES) $$args +period_ns=0.901)) > $$log 2>&1; \
			if [ $$? -eq 0 ] && tail -n 20 $$log | grep -q '^BENCH PASS'; then echo "$$copy $$args: BENCH PASS"; \
			else echo "$$copy $$args: failed, see $$log"; status=1; fi; \
		done; \
	done

.PHONY: all proof fault query-proof query-fault observe observe-fault survive equiv

all: proof fault query-proof query-fault observe observe-fault

# lane 5's column macros see the same pins in the design and in the mutant
proof:
	$(MUTATE) --mutant write_address_product --out $(OUT)/write_address_product
	@$(PROVE_ADDRESS) --rtl $(OUT)/write_address_product --out $(OUT)/proof > $(OUT)/proof.log 2>&1 \
		|| { tail -5 $(OUT)/proof.log; echo "FAIL: no proof, see $(OUT)/proof.log"; exit 1; }
	@grep -E 'registers off clk cut|successful|^PASS' $(OUT)/proof.log | cut -c1-160

# The same proof with a planted fault: the mutant's register misses the fold
# write-back, which no run from the reset reaches within the depth, so the
# induction must fail to close.
fault:
	$(MUTATE) --mutant write_address_product_fault --out $(OUT)/write_address_fault
	@if $(PROVE_ADDRESS) --rtl $(OUT)/write_address_fault --out $(OUT)/fault > $(OUT)/fault.log 2>&1; then \
		echo "FAIL: the proof passed on the planted fault, see $(OUT)/fault.log"; exit 1; fi
	@grep -q 'the induction does not close' $(OUT)/fault.log \
		|| { tail -5 $(OUT)/fault.log; echo "FAIL: the proof failed for another reason, see $(OUT)/fault.log"; exit 1; }
	@echo "PASS: the proof fails on the planted fault ($$(grep -o 'the induction does not close.*depth [0-9]*' $(OUT)/fault.log))"

# A lane's query flags agree with the mutant's, where ALPHA comes only while
# the lane holds no batch
query-proof:
	$(MUTATE) --mutant meta_query_product --out $(OUT)/meta_query_product
	@$(PROVE_QUERY) --assume u_inverter.alpha_when_empty --rtl $(OUT)/meta_query_product --out $(OUT)/query_proof \
		> $(OUT)/query_proof.log 2>&1 || { tail -5 $(OUT)/query_proof.log; echo "FAIL: no proof, see $(OUT)/query_proof.log"; exit 1; }
	@grep -E 'assumed|successful|^PASS' $(OUT)/query_proof.log

# without that condition the same proof must find a run that breaks it
query-fault: query-proof
	@if $(PROVE_QUERY) --rtl $(OUT)/meta_query_product --out $(OUT)/query_fault > $(OUT)/query_fault.log 2>&1; then \
		echo "FAIL: the proof passed without its condition, see $(OUT)/query_fault.log"; exit 1; fi
	@grep -qE 'a run from the reset breaks|the induction does not close' $(OUT)/query_fault.log \
		|| { tail -5 $(OUT)/query_fault.log; echo "FAIL: the proof failed for another reason, see $(OUT)/query_fault.log"; exit 1; }
	@echo "PASS: the proof fails without its condition ($$(grep -oE '(a run from the reset breaks|the induction does not close)[^,]*' $(OUT)/query_fault.log))"

# Every run with the observers of the two unproved survivors, which report an
# error in any cycle in which the mutant would part from the design
observe:
	@for copy in $(OBSERVERS); do $(MUTATE) --mutant $$copy --out $(OUT)/$$copy || exit 1; done
	@$(call bench_runs,$(OBSERVERS)); exit $$status

# each observer with a planted fault must fail at least one run
observe-fault:
	@for copy in $(addsuffix _fault,$(OBSERVERS)); do \
		$(MUTATE) --mutant $$copy --out $(OUT)/$$copy || exit 1; \
		$(call bench_runs,$$copy); \
		caught=$$(grep -lE "differ from the design's|part from the design's" $(OUT)/$$copy/*.log | wc -l); \
		if [ $$caught -eq 0 ]; then echo "FAIL: no run reports the planted fault of $$copy"; exit 1; fi; \
		echo "PASS: the observer reports the planted fault of $$copy in $$caught runs"; \
	done

# Every run on a copy with one survivor. Passes while the survivors survive;
# a failure means that a run now catches one.
survive:
	@for copy in $(MUTANTS); do $(MUTATE) --mutant $$copy --out $(OUT)/$$copy || exit 1; done
	@$(call bench_runs,$(MUTANTS)); exit $$status

# the equivalence checker on the lane, against the mutant's synthesized netlist
equiv:
	@test -n "$(MUTANT_EQUIV_RUN)" || { echo "MUTANT_EQUIV_RUN is not defined, the tools' equivalence include provides it"; exit 1; }
	$(MUTATE) --mutant write_address --out $(OUT)/write_address
	$(MUTANT_EQUIV_RUN) --level lue_lane --copy $(OUT)/write_address --copy-top lue_lane_copy --out $(OUT)/equiv

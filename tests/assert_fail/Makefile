# Top bench on a copy of the RTL whose challenge register is written a cycle late
#
#   make -f tests/assert_fail/Makefile
#   make -f tests/assert_fail/Makefile RUN=workload

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(ROOT)/tools/tools.mk

THREADS ?= 4
OUT ?= $(ROOT)/build/assert_check
RUN ?= small_table
DESIGN := $(ROOT)/designs/lue_top.json
PATCH := $(ROOT)/tests/assert_fail/late_challenge.patch

# files and plusargs of the top bench
read_design = $(shell python3 -c 'import json; d = json.load(open("$(DESIGN)")); print($(1))')
RTL_FILES := $(call read_design,*d["files"])
BENCH_FILES := $(call read_design,*d["bench"]["files"])
PLUSARGS := $(call read_design,*[a for a in d["bench"]["plusargs"] if a.startswith("+test=$(RUN) ")])

# $(call bench,RTL_ROOT) runs the bench on the RTL under RTL_ROOT, on at most THREADS cores
bench = cd $(ROOT) && taskset -c 0-$$(($(THREADS) - 1)) \
	$(call SIM_RUN,lue_tb,$(addprefix $(1)/,$(RTL_FILES)) $(1)/rtl/models/*.sv tb/models/*.sv $(BENCH_FILES) $(PLUSARGS))

# line of the assertion's first row, which the simulator reports
assert_line = awk '/assert property/ {n = NR} /\$$stable\(challenge\)/ {print n; exit}' $(1)/rtl/top/lue_top.sv

.PHONY: all copy baseline fault

all: fault

copy:
	rm -rf $(OUT)/rtl
	mkdir -p $(OUT)
	cp -r $(ROOT)/rtl $(OUT)/rtl
	patch -d $(OUT) -p1 -F0 --no-backup-if-mismatch < $(PATCH)

# The unchanged RTL must pass the same run, so that the failure below comes from the fault.
baseline:
	@test -n "$(PLUSARGS)" || { echo "FAIL: no run +test=$(RUN) in $(DESIGN)"; exit 1; }
	@mkdir -p $(OUT)
	@line=$$($(call assert_line,$(ROOT))); \
	test -n "$$line" || { echo "FAIL: the challenge assertion is missing from lue_top.sv"; exit 1; }; \
	$(call bench,$(ROOT)) > $(OUT)/baseline.log 2>&1 \
		|| { tail -20 $(OUT)/baseline.log; echo "FAIL: the bench fails on the RTL as it is, see $(OUT)/baseline.log"; exit 1; }; \
	! grep -q "lue_top.sv:$$line:" $(OUT)/baseline.log \
		|| { echo "FAIL: the assertion fails on the RTL as it is, see $(OUT)/baseline.log"; exit 1; }; \
	echo "baseline: $(PLUSARGS) passes on the RTL as it is"

fault: copy baseline
	@line=$$($(call assert_line,$(OUT))); \
	test -n "$$line" || { echo "FAIL: the challenge assertion is missing from the copy"; exit 1; }; \
	if $(call bench,$(OUT)) > $(OUT)/fault.log 2>&1; then \
		echo "FAIL: the bench passed on the late challenge register, see $(OUT)/fault.log"; exit 1; fi; \
	count=$$(grep -c "lue_top.sv:$$line:" $(OUT)/fault.log); \
	test "$$count" -gt 0 || { tail -20 $(OUT)/fault.log; echo "FAIL: the run failed for another reason, see $(OUT)/fault.log"; exit 1; }; \
	grep -m1 -A1 "lue_top.sv:$$line:" $(OUT)/fault.log; \
	grep -m1 "BENCH" $(OUT)/fault.log; \
	echo "PASS: the challenge assertion at lue_top.sv line $$line failed $$count times on the late challenge register"

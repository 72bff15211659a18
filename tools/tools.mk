# Tool bindings of the flow. The Makefile and flow/ name only SYNTH, PNR and
# PNR_EXE, so another tool set can be bound here.

SYNTH_EXE ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr

SYNTH_SCRIPT := $(abspath tools/synth.tcl)
SYNTH_EFFORT ?= medium
SYNTH_SDC_DIR ?= /opt/signoff

# gatesyn reads its settings from the environment
SYNTH = SYNTH_TOP='$(SYNTH_TOP)' \
	SYNTH_FILES='$(SYNTH_FILES)' \
	SYNTH_INCLUDE_DIRS='$(SYNTH_INCLUDE_DIRS)' \
	SYNTH_BLACKBOXES='$(SYNTH_BLACKBOXES)' \
	SYNTH_KEEP_MODULES='$(SYNTH_KEEP_MODULES)' \
	SYNTH_LIBS='$(SYNTH_LIBS)' \
	SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	SYNTH_SDC='$(SYNTH_SDC)' \
	SYNTH_SDC_DIR='$(SYNTH_SDC_DIR)' \
	SYNTH_OUT_DIR='$(SYNTH_OUT_DIR)' \
	SYNTH_THREADS='$(THREADS)' \
	SYNTH_EFFORT='$(SYNTH_EFFORT)' \
	$(SYNTH_EXE) $(SYNTH_SCRIPT)

# place and route runs OpenROAD scripts
PNR = $(PNR_EXE) -no_init -no_splash -exit -threads $(THREADS)

# laypnr's note that a netlist was linked from Liberty alone, which a
# timing-only session expects
PNR_LIBERTY_LINK_MESSAGES = LPN-0068

# four-state simulation of a unit bench: $(call SIM_RUN,TOP,FILES), seeded by SEED
SEED ?= 1
SIM_EXE ?= poppy
SIM_RUN = $(SIM_EXE) sim --threads 1 --seed $(SEED) --top $(1) $(2)

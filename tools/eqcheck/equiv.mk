# Equivalence of a netlist with the RTL:
#   $(EQUIV_RUN) --level LEVEL --netlist FILE --out DIR [--make NAME=VALUE]
EQUIV_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
EQUIV_RUN = python3 $(EQUIV_DIR)/run_equiv.py --threads $(THREADS) --budget $(EQUIV_BUDGET)
EQUIV_BUDGET ?= 3600

# A mutated copy of a level's RTL against the RTL, from reset:
#   $(MUTANT_EQUIV_RUN) --level lue_lane --copy DIR --copy-top NAME --out DIR
MUTANT_EQUIV_RUN = python3 $(EQUIV_DIR)/mutant_equiv.py --threads $(THREADS) --budget $(MUTANT_EQUIV_BUDGET)
MUTANT_EQUIV_BUDGET ?= 1200

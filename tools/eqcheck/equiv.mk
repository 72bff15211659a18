# Equivalence of a netlist with the RTL:
#   $(EQUIV_RUN) --level LEVEL --netlist FILE --out DIR [--make NAME=VALUE]
EQUIV_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
EQUIV_RUN = python3 $(EQUIV_DIR)/run_equiv.py --threads $(THREADS) --budget $(EQUIV_BUDGET)
EQUIV_BUDGET ?= 3600

# doq block

TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])')
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC := constraints/doq_func.sdc
SHIFT_SDC := constraints/doq_shift.sdc
BUILD := build
SYNTH_DIR ?= $(BUILD)/synth
EQ_DIR ?= $(BUILD)/eq
KIT_DIR := $(FLOW_HOME)/platforms/asap7

.PHONY: all synth eqcheck
all: synth

-include tools/*.mk

# Function
.PHONY: bench model
bench:
	python3 scripts/run_bench.py

model:
	python3 model/doq_model.py --selftest
	python3 model/doq_model.py --stall

# Continuous integration
.PHONY: ci ci-function ci-flow eqcheck-placed early
ci: ci-function ci-flow

ci-function:
	signoff run signoff/doq.toml --only lock,design,bench,mutants --out $(BUILD)/signoff_ci

ci-flow: synth place check-floorplan check-floorplan-bad eqcheck-placed early

eqcheck-placed: $(SCAN_DIR)/$(TOP)_placed.v
	$(MAKE) --no-print-directory eqcheck NETLIST=$(SCAN_DIR)/$(TOP)_placed.v EQ_DIR=$(BUILD)/eq_placed

early: place
	signoff run signoff/doq.toml --early $(PNR_RESULTS)/3_place.def --out $(BUILD)/signoff_early

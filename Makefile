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

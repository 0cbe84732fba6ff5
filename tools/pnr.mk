# Layout through ORFS with laypnr

PNR_DIR     ?= $(CURDIR)/build/pnr
PNR_NETLIST ?= build/synth/doq.v
PNR_SDC     ?= constraints/doq_func.sdc
PNR_RESULTS := $(PNR_DIR)/results/asap7/doq/base
PNR_REPORTS := $(PNR_DIR)/reports/asap7/doq/base

# The platform sets DONT_USE_CELLS itself, so the list is given on the command line.
# DFFHQx4 has no scan twin.
PNR_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Hand ORFS the synthesized netlist
# -o marks the netlist and constraints as current, so that ORFS runs no synthesis of its own.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(PNR_DIR) \
  OPENROAD_EXE=/usr/local/bin/laypnr \
  SYNTH_NETLIST_FILES=$(abspath $(PNR_NETLIST)) \
  SDC_FILE=$(abspath $(PNR_SDC)) \
  NUM_CORES=8 \
  DONT_USE_CELLS="$(PNR_DONT_USE)" \
  -o $(PNR_RESULTS)/1_2_yosys.v -o $(PNR_RESULTS)/1_2_yosys.sdc

$(PNR_DIR)/pin_order.txt: rtl/doq.sv scripts/pin_order.py
	mkdir -p $(PNR_DIR)
	python3 scripts/pin_order.py --rtl rtl/doq.sv --output $@

# Start the layout again on a new netlist, constraints or setting
# Under -o, ORFS sees no change of its inputs, so the first database of the stage is
# removed when the checksum of what the stage reads has changed.
PNR_PLACE_HOOKS = flow/scan_stitch.tcl flow/place_checks.tcl
PNR_FLOORPLAN_HOOKS = $(filter-out $(PNR_PLACE_HOOKS) flow/place_picture.tcl,$(wildcard flow/*.tcl))

$(PNR_DIR)/floorplan.stamp: $(PNR_DIR)/pin_order.txt $(PNR_NETLIST) $(PNR_SDC) FORCE
	mkdir -p $(PNR_RESULTS)
	cat $(PNR_NETLIST) $(PNR_SDC) $< flow/config.mk $(PNR_FLOORPLAN_HOOKS) | sha1sum > $@.new
	if cmp -s $@.new $@; then rm $@.new; else \
	  cp $(PNR_NETLIST) $(PNR_RESULTS)/1_2_yosys.v; \
	  cp $(PNR_SDC) $(PNR_RESULTS)/1_2_yosys.sdc; \
	  rm -f $(PNR_RESULTS)/1_synth.odb; \
	  mv $@.new $@; fi

$(PNR_DIR)/place.stamp: $(PNR_DIR)/floorplan.stamp FORCE
	cat $< $(PNR_PLACE_HOOKS) | sha1sum > $@.new
	if cmp -s $@.new $@; then rm $@.new; else \
	  rm -f $(PNR_RESULTS)/3_3_place_gp.odb; \
	  mv $@.new $@; fi

FORCE:

.PHONY: floorplan place place-picture check-floorplan check-floorplan-bad

floorplan: $(PNR_DIR)/floorplan.stamp
	$(ORFS) floorplan

place: $(PNR_DIR)/place.stamp
	$(ORFS) place
	test -s $(PNR_REPORTS)/3_place_checks.rpt
	test -s $(PNR_RESULTS)/3_place.def
	cat $(PNR_REPORTS)/3_place_checks.rpt

# Draw the placed layout
# laypnr draws no picture, so openroad reads the placed DEF and saves the image, with
# its viewer drawing off screen.
place-picture: $(PNR_RESULTS)/3_place.def
	rm -f doc/doq_placed.png
	PLACED_DEF=$< PICTURE=$(CURDIR)/doc/doq_placed.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -no_splash -threads 8 flow/place_picture.tcl
	test $$(stat -c %s doc/doq_placed.png) -lt 300000
	ls -l doc/doq_placed.png

check-floorplan: $(PNR_RESULTS)/3_place.def $(PNR_DIR)/pin_order.txt
	python3 scripts/check_floorplan.py --def $(PNR_RESULTS)/3_place.def \
	  --pin-order $(PNR_DIR)/pin_order.txt --config flow/config.mk --pdn flow/pdn.tcl

# Show that the check fails on a floorplan that breaks its rules
# The bad case puts pins off the north edge and out of order, macros facing away from each
# other, a flop outside the chains and signal wiring on M8, and each must be reported.
check-floorplan-bad:
	mkdir -p $(PNR_DIR)
	! python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad/bad.def \
	  --pin-order tests/cases/floorplan_bad/pin_order.txt --config tests/cases/floorplan_bad/config.mk \
	  --pdn flow/pdn.tcl > $(PNR_DIR)/check_floorplan_bad.log 2>&1
	cat $(PNR_DIR)/check_floorplan_bad.log
	for check in "pin sides" "pin order" "macro orientation" "scan chains" "signal layers"; do \
	  grep -q "^FAIL $$check:" $(PNR_DIR)/check_floorplan_bad.log || { echo "missed: $$check"; exit 1; }; \
	done
	@echo "floorplan check failed on the bad case as expected"

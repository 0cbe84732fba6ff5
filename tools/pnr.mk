# Layout through ORFS with laypnr

NEEDED_COMMANDS += laypnr

PNR_DIR     ?= $(CURDIR)/build/pnr
PNR_CONFIG  ?= flow/config.mk
PNR_NETLIST ?= build/synth/doq.v
PNR_SDC     ?= constraints/doq_func.sdc
PNR_RESULTS := $(PNR_DIR)/results/asap7/doq/base
PNR_REPORTS := $(PNR_DIR)/reports/asap7/doq/base
PNR_LOGS    := $(PNR_DIR)/logs/asap7/doq/base

# The platform sets DONT_USE_CELLS itself, so the list is given on the command line.
# DFFHQx4 has no scan twin.
PNR_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Clock tree limits
# laypnr's tree builder spends skew on timing unless -max_skew bounds it, and the port registers
# must stay within the skew window around the mean arrival. CTS_ARGS replaces the flow's own
# tree arguments, so the stock ones are repeated.
PNR_CTS_ARGS := -sink_clustering_enable -repair_clock_nets -max_skew 25 -max_slew 50

# Span of a leaf cluster
# PNR_CTS_CLUSTER_UM bounds the span of the registers that one leaf buffer drives, where a
# configuration's leaf nets run long enough on the lower layers to pass the clock-pin slew limit.
PNR_CTS_CLUSTER_UM ?=
PNR_CTS_ARGS += $(if $(PNR_CTS_CLUSTER_UM),-sink_clustering_max_diameter $(PNR_CTS_CLUSTER_UM))

# Repair without crosstalk cures
# The setting is laypnr's own, so it comes from a hook here, ahead of the floorplan.
PNR_PARTS_TCL := $(CURDIR)/tools/pnr_parts.tcl

# Hand ORFS the synthesized netlist
# -o marks the netlist and constraints as current, so that ORFS runs no synthesis of its own.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(PNR_CONFIG) \
  WORK_HOME=$(PNR_DIR) \
  OPENROAD_EXE=/usr/local/bin/laypnr \
  SYNTH_NETLIST_FILES=$(abspath $(PNR_NETLIST)) \
  SDC_FILE=$(abspath $(PNR_SDC)) \
  NUM_CORES=8 \
  DONT_USE_CELLS="$(PNR_DONT_USE)" \
  CTS_ARGS="$(PNR_CTS_ARGS)" \
  PRE_FLOORPLAN_TCL=$(PNR_PARTS_TCL) \
  -o $(PNR_RESULTS)/1_2_yosys.v -o $(PNR_RESULTS)/1_2_yosys.sdc

$(PNR_DIR)/pin_order.txt: rtl/doq.sv scripts/pin_order.py
	mkdir -p $(PNR_DIR)
	python3 scripts/pin_order.py --rtl rtl/doq.sv --output $@

# Start the layout again on a new netlist, constraints or setting
# Under -o, ORFS sees no change of its inputs, so the first database of the stage is
# removed when the checksum of what the stage reads has changed. Each stage reads its own
# section of flow/config.mk, from its heading to the next stage's. A variant's settings file
# (PNR_CONFIG) has the same headings, and the files that it takes its settings from
# (PNR_CONFIG_BASE) count for its first stage whole.
PNR_PLACE_HOOKS = flow/scan_stitch.tcl flow/place_checks.tcl
PNR_CTS_HOOKS = flow/cts_pre.tcl flow/cts_post.tcl flow/clock_report.tcl flow/figures.tcl
PNR_ROUTE_HOOKS = flow/grt_post.tcl flow/route_pre.tcl flow/figures.tcl
PNR_FINAL_HOOKS = flow/final_post.tcl flow/figures.tcl flow/clock_report.tcl
PNR_FLOORPLAN_HOOKS = flow/layer_rc.tcl flow/macro_place.tcl flow/pdn.tcl flow/pins.tcl flow/scan_swap.tcl \
  flow/tapcell.tcl

pnr_settings = awk -v first='$(1)' -v last='$(2)' \
  'BEGIN { on = first == "" } $$0 == "\# " first { on = 1 } $$0 == "\# " last { exit } on' $(PNR_CONFIG)

$(PNR_DIR)/floorplan.stamp: $(PNR_DIR)/pin_order.txt $(PNR_NETLIST) $(PNR_SDC) FORCE
	mkdir -p $(PNR_RESULTS)
	{ cat $(PNR_NETLIST) $(PNR_SDC) $<; $(call pnr_settings,,Clock tree); \
	  echo "$(PNR_DONT_USE)"; cat $(PNR_FLOORPLAN_HOOKS) $(PNR_PARTS_TCL) $(PNR_CONFIG_BASE); } | sha1sum > $@.new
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

$(PNR_DIR)/cts.stamp: $(PNR_DIR)/place.stamp FORCE
	{ cat $<; $(call pnr_settings,Clock tree,Global route); echo "$(PNR_CTS_ARGS)"; \
	  cat $(PNR_CTS_HOOKS); } | sha1sum > $@.new
	if cmp -s $@.new $@; then rm $@.new; else \
	  rm -f $(PNR_RESULTS)/4_1_cts.odb; \
	  mv $@.new $@; fi

$(PNR_DIR)/route.stamp: $(PNR_DIR)/cts.stamp FORCE
	{ cat $<; $(call pnr_settings,Global route,Final); cat $(PNR_ROUTE_HOOKS); } | sha1sum > $@.new
	if cmp -s $@.new $@; then rm $@.new; else \
	  rm -f $(PNR_RESULTS)/5_1_grt.odb; \
	  mv $@.new $@; fi

$(PNR_DIR)/final.stamp: $(PNR_DIR)/route.stamp FORCE
	{ cat $<; $(call pnr_settings,Final,); cat $(PNR_FINAL_HOOKS); } | sha1sum > $@.new
	if cmp -s $@.new $@; then rm $@.new; else \
	  rm -f $(PNR_RESULTS)/6_1_fill.odb; \
	  mv $@.new $@; fi

FORCE:

.PHONY: floorplan place place-picture check-floorplan check-floorplan-bad cts grt route final gds route-picture

floorplan: $(PNR_DIR)/floorplan.stamp
	$(ORFS) floorplan

place: $(PNR_DIR)/place.stamp
	$(ORFS) place
	test -s $(PNR_REPORTS)/3_place_checks.rpt
	test -s $(PNR_RESULTS)/3_place.def
	cat $(PNR_REPORTS)/3_place_checks.rpt

# Build the clock tree and repair timing against it
cts: $(PNR_DIR)/cts.stamp
	$(ORFS) cts
	cat $(PNR_REPORTS)/4_cts_clock.rpt

# Route globally, and stop there to judge congestion and timing
grt: $(PNR_DIR)/route.stamp
	$(ORFS) grt
	cat $(PNR_REPORTS)/5_1_grt_checks.rpt

# Route in detail and fill the rows
# The detailed route starts only if the global route meets the checks of its first hook.
route: $(PNR_DIR)/route.stamp
	$(ORFS) route
	grep -h "DRT-0199\|Total wire length =" $(PNR_LOGS)/5_2_route.log | tail -n 2

# Write the final database, DEF and GDS at the paths that sign-off reads
# The flow writes the DEF from its final database before extraction, which would drop the
# router's patches.
PNR_FINAL = $(PNR_DIR)/final

final: $(PNR_DIR)/final.stamp
	$(ORFS) finish
	mkdir -p $(PNR_FINAL)
	cp $(PNR_RESULTS)/6_final.def $(PNR_FINAL)/doq.def
	cp $(PNR_RESULTS)/6_final.gds $(PNR_FINAL)/doq.gds
	cat $(PNR_REPORTS)/6_final_checks.rpt

gds: $(PNR_DIR)/final.stamp
	$(ORFS) gds
	mkdir -p $(PNR_FINAL)
	cp $(PNR_RESULTS)/6_final.gds $(PNR_FINAL)/doq.gds

# Draw the routed layout
route-picture: $(PNR_FINAL)/doq.def
	rm -f doc/doq_routed.png
	ROUTED_DEF=$< PICTURE=$(CURDIR)/doc/doq_routed.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -no_splash -threads 8 flow/route_picture.tcl
	test $$(stat -c %s doc/doq_routed.png) -lt 300000
	ls -l doc/doq_routed.png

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
	  --pin-order $(PNR_DIR)/pin_order.txt $(addprefix --config ,$(PNR_CONFIG_BASE) $(PNR_CONFIG)) --pdn flow/pdn.tcl $(PNR_CHECK_FLAGS)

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

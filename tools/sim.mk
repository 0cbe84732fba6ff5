# Simulation by Poppy

NEEDED_COMMANDS += poppy laypnr

XCHECK_DIR ?= $(BUILD)/xcheck
XCHECK_NETLIST ?= $(SYNTH_DIR)/$(TOP).v
SCAN_DIR ?= $(BUILD)/scan
SCAN_DB ?= $(BUILD)/pnr/results/asap7/$(TOP)/base/3_place.odb
SIM_FLAGS := --seed 1 --threads 4 --timescale 1ns/1ps
CELL_SOURCES := $(addprefix $(KIT_DIR)/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)

.PHONY: xcheck xcheck-bad xcheck-rtl xcheck-netlist xcheck-rtl-bad xcheck-netlist-bad scan-sim scan-sim-bad

# Copy the cell models for every threshold flavour
# The kit models the RVT cells only. The LVT and SLVT cells have the same logic, so their
# models are copies with the name suffix changed.
%/cells/models.f: $(CELL_SOURCES)
	@mkdir -p $(@D)
	@rm -f $@.new
	@for source in $(CELL_SOURCES); do \
	  test -s $$source || { echo "sim: missing cell models $$source"; exit 1; }; \
	  for vt in R L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$source > $(@D)/$${vt}_$$(basename $$source); \
	    echo $(@D)/$${vt}_$$(basename $$source) >> $@.new; \
	  done; \
	done
	@mv $@.new $@
	@echo "sim: cell models for R, L and SL in $(@D)"

# Run one bench and keep its log
# $(1) name, $(2) log, $(3) poppy arguments
define sim_run
	@echo "$(1): log in $(2)"
	@poppy sim $(SIM_FLAGS) $(3) > $(2) 2>&1; echo $$? > $(2).status
	@grep -v "^ERROR\|^ *Time:" $(2) | tail -n 60
	@echo "$(1): exit $$(cat $(2).status), $$(grep -c '^ERROR' $(2)) errors in the log"
endef

# Unknown control outputs after reset
$(XCHECK_DIR)/rtl.f: design.json
	@mkdir -p $(@D)
	@printf '%s\n' $(RTL_FILES) tb/models/ICGx1_ASAP7_75t_R.sv tb/doq_xcheck_tb.sv > $@

$(XCHECK_DIR)/netlist.f: $(XCHECK_DIR)/cells/models.f $(XCHECK_NETLIST)
	@cat $< > $@
	@printf '%s\n' rtl/fakeregfile_64x64.sv $(XCHECK_NETLIST) tb/doq_xcheck_tb.sv >> $@

xcheck-rtl: $(XCHECK_DIR)/rtl.f tb/doq_xcheck_tb.sv
	$(call sim_run,xcheck RTL,$(XCHECK_DIR)/rtl.log,-f $< --top doq_xcheck_tb)
	@test "$$(cat $(XCHECK_DIR)/rtl.log.status)" = 0 && grep -q "^XCHECK PASS" $(XCHECK_DIR)/rtl.log

xcheck-netlist: $(XCHECK_DIR)/netlist.f tb/doq_xcheck_tb.sv
	$(call sim_run,xcheck netlist,$(XCHECK_DIR)/netlist.log,-f $< --top doq_xcheck_tb -nospecify)
	@test "$$(cat $(XCHECK_DIR)/netlist.log.status)" = 0 && grep -q "^XCHECK PASS" $(XCHECK_DIR)/netlist.log

xcheck: xcheck-rtl xcheck-netlist

# Show that the check fails without reset
xcheck-rtl-bad: $(XCHECK_DIR)/rtl.f tb/doq_xcheck_tb.sv
	$(call sim_run,xcheck RTL without reset,$(XCHECK_DIR)/rtl_bad.log,-f $< --top doq_xcheck_tb +no_reset)
	@test "$$(cat $(XCHECK_DIR)/rtl_bad.log.status)" != 0 && grep -q "^XCHECK FAIL" $(XCHECK_DIR)/rtl_bad.log
	@echo "xcheck RTL without reset failed as expected"

xcheck-netlist-bad: $(XCHECK_DIR)/netlist.f tb/doq_xcheck_tb.sv
	$(call sim_run,xcheck netlist without reset,$(XCHECK_DIR)/netlist_bad.log,-f $< --top doq_xcheck_tb -nospecify +no_reset)
	@test "$$(cat $(XCHECK_DIR)/netlist_bad.log.status)" != 0 && grep -q "^XCHECK FAIL" $(XCHECK_DIR)/netlist_bad.log
	@echo "xcheck netlist without reset failed as expected"

xcheck-bad: xcheck-rtl-bad xcheck-netlist-bad

# Write the placed netlist
$(SCAN_DIR)/$(TOP)_placed.v: $(SCAN_DB) scripts/write_placed_netlist.tcl
	@mkdir -p $(@D)
	@echo "scan: placed netlist from $<"
	@PLACED_DB=$(abspath $<) PLACED_NETLIST=$(abspath $@) \
	  laypnr -exit -no_init -no_splash -threads 4 scripts/write_placed_netlist.tcl > $(SCAN_DIR)/write.log 2>&1 \
	  || { cat $(SCAN_DIR)/write.log; rm -f $@; exit 1; }
	@test -s $@

# Trace the chains, and make a copy with two links swapped
# SCAN_TRACE_FLAGS=--port-ends fail has the trace fail on a chain that ends on a port register.
SCAN_TRACE_FLAGS ?=

$(SCAN_DIR)/chains.txt: $(SCAN_DIR)/$(TOP)_placed.v scripts/scan_chains.py
	python3 scripts/scan_chains.py $< --chains $@ --swap $(SCAN_DIR)/$(TOP)_swapped.v $(SCAN_TRACE_FLAGS)

$(SCAN_DIR)/placed.f: $(SCAN_DIR)/cells/models.f $(SCAN_DIR)/chains.txt
	@cat $< > $@
	@printf '%s\n' rtl/fakeregfile_64x64.sv $(SCAN_DIR)/$(TOP)_placed.v tb/doq_scan_tb.sv >> $@

$(SCAN_DIR)/swapped.f: $(SCAN_DIR)/cells/models.f $(SCAN_DIR)/chains.txt
	@cat $< > $@
	@printf '%s\n' rtl/fakeregfile_64x64.sv $(SCAN_DIR)/$(TOP)_swapped.v tb/doq_scan_tb.sv >> $@

# Shift through every chain of the placed netlist
scan-sim: $(SCAN_DIR)/placed.f tb/doq_scan_tb.sv
	$(call sim_run,scan shift,$(SCAN_DIR)/scan.log,-f $< --top doq_scan_tb -nospecify +chains=$(SCAN_DIR)/chains.txt)
	@test "$$(cat $(SCAN_DIR)/scan.log.status)" = 0 && grep -q "^SCAN PASS" $(SCAN_DIR)/scan.log

# Show that the shift fails on the copy with swapped links
# Chains 0 and 1 of the copy have other lengths than the table, and the other chains stay intact.
scan-sim-bad: $(SCAN_DIR)/swapped.f tb/doq_scan_tb.sv
	$(call sim_run,scan shift with swapped links,$(SCAN_DIR)/scan_bad.log,-f $< --top doq_scan_tb -nospecify +chains=$(SCAN_DIR)/chains.txt)
	@test "$$(cat $(SCAN_DIR)/scan_bad.log.status)" != 0 && grep -q "^SCAN FAIL" $(SCAN_DIR)/scan_bad.log
	@grep -q "^scan: chain  0 .*, [1-9][0-9]* mismatches" $(SCAN_DIR)/scan_bad.log
	@grep -q "^scan: chain  1 .*, [1-9][0-9]* mismatches" $(SCAN_DIR)/scan_bad.log
	@test $$(grep -c "^scan: chain .*, 0 mismatches" $(SCAN_DIR)/scan_bad.log) = 14
	@echo "scan shift with swapped links failed as expected"

$(SCAN_DB):
	@echo "scan: no placed database $@, make place builds it"
	@exit 1

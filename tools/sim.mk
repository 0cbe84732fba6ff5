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

# Shift periods with free function inputs, each followed by a reset and checked traffic, on the
# RTL of the frozen netlist and of the two derivatives
SHIFT_DIR ?= $(BUILD)/shift
SHIFT_BENCH := tests/doq_shift_tb.sv

.PHONY: shift-bench shift-bench-bad

# $(1) name, $(2) RTL files, $(3) bench arguments
define shift_run
	@mkdir -p $(SHIFT_DIR)
	@printf '%s\n' $(2) tb/models/ICGx1_ASAP7_75t_R.sv $(SHIFT_BENCH) > $(SHIFT_DIR)/$(1).f
	$(call sim_run,shift bench $(1),$(SHIFT_DIR)/$(1).log,-f $(SHIFT_DIR)/$(1).f --top doq_shift_tb $(3))
endef

shift-bench: lp-rtl lp1100-rtl
	$(call shift_run,base,$(RTL_FILES))
	@test "$$(cat $(SHIFT_DIR)/base.log.status)" = 0 && grep -q "^BENCH PASS" $(SHIFT_DIR)/base.log
	$(call shift_run,lp,$(LP_RTL_FILES))
	@test "$$(cat $(SHIFT_DIR)/lp.log.status)" = 0 && grep -q "^BENCH PASS" $(SHIFT_DIR)/lp.log
	$(call shift_run,lp1100,$(LP1100_RTL_FILES))
	@test "$$(cat $(SHIFT_DIR)/lp1100.log.status)" = 0 && grep -q "^BENCH PASS" $(SHIFT_DIR)/lp1100.log
	@echo "shift-bench: passed on the RTL of the frozen netlist and of both derivatives"

# Show that the bench fails on two bad inputs: a copy of the RTL whose two release-request checks
# judge the inputs of mode shift (the fixed shift period alone), and traffic that follows a free
# shift period without the reset
shift-bench-bad:
	@rm -rf $(SHIFT_DIR)/bad
	@mkdir -p $(SHIFT_DIR)/bad/rtl
	@cp $(RTL_FILES) $(SHIFT_DIR)/bad/rtl/
	patch -d $(SHIFT_DIR)/bad/rtl -p1 --no-backup-if-mismatch --quiet < tests/cases/shift_requests_bad/unguarded.patch
	$(call shift_run,bad,$(addprefix $(SHIFT_DIR)/bad/rtl/,$(notdir $(RTL_FILES))),+rounds=0)
	@test "$$(cat $(SHIFT_DIR)/bad.log.status)" != 0
	@grep -q "^ERROR: .*doq_scoreboard.sv:[0-9]*: release request for tag [0-9]*, which is already pending" $(SHIFT_DIR)/bad.log
	@grep -q "^ERROR: .*doq_scoreboard.sv:[0-9]*: two release requests for tag [0-9]* in one cycle" $(SHIFT_DIR)/bad.log
	@echo "shift-bench-bad: both release-request checks fired in the shift period, as expected"
	$(call shift_run,no_reset,$(RTL_FILES),+rounds=1 +no_reset)
	@grep -q "^BENCH FAIL" $(SHIFT_DIR)/no_reset.log
	@! grep -q "^BENCH PASS" $(SHIFT_DIR)/no_reset.log
	@echo "shift-bench-bad: the traffic checks failed where no reset followed the shift, as expected"

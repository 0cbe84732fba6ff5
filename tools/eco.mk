# Timing ECO rounds by laypnr

ECO_DIR     := $(BUILD)/eco
ECO_FINAL   := $(ECO_DIR)/final
ECO_ROUNDS  := round1 round2
ECO_PERIOD  := 1250
ECO_CONFIG  := signoff/doq_eco.toml
ECO_RESULTS  = $(ECO_DIR)/results/asap7/doq/$(1)

# Margins that the rounds repair to, in ps
ECO_SETUP_MARGIN := 25
ECO_HOLD_MARGIN  := 10

# Each round runs in a flow variant of its own, so that the flow's final report and GDS merge
# serve it as they serve the base.
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(abspath $(ECO_DIR)) \
  OPENROAD_EXE=/usr/local/bin/laypnr \
  SYNTH_NETLIST_FILES=$(abspath $(PNR_NETLIST)) \
  SDC_FILE=$(abspath $(PNR_SDC)) \
  NUM_CORES=8 \
  DONT_USE_CELLS="$(PNR_DONT_USE)"

# Start, edits and sign-off parasitics of each round
# The sign-off run on the start layout also times it, so that each
# round's log holds the figures of the layout before it. A start layout that fails those checks
# is what a round is for, so only missing parasitics stop the round.
ECO_AFTER_round1 := final
ECO_START_round1 = $(abspath $(PNR_RESULTS))/6_final.odb
ECO_LAYOUT_round1 = $(PNR_FINAL)
ECO_EDITS_round1 := flow/eco/round1_setup.tcl
ECO_AFTER_round2 := eco-round1
ECO_START_round2 = $(abspath $(call ECO_RESULTS,round1))/6_final.odb
ECO_LAYOUT_round2 := $(ECO_DIR)/round1
ECO_EDITS_round2 := flow/eco/round2_hold.tcl
ECO_SCRIPTS := flow/eco/round.tcl flow/eco/eco_procs.tcl $(FUNC_SDC)

# Run one round
# The sign-off command extracts the start layout, the round edits the start database against
# those parasitics, and the flow's final report and GDS merge write the round's layout. A round
# runs again only when the content of its inputs has changed.
define eco_round
.PHONY: eco-$(1)
eco-$(1): $$(ECO_AFTER_$(1))
	@mkdir -p $(ECO_DIR)/$(1) $(call ECO_RESULTS,$(1))
	@{ sha1sum < $$(ECO_START_$(1)); cat $(ECO_SCRIPTS) $(ECO_EDITS_$(1)); \
	  echo "$(ECO_PERIOD) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN)"; } | sha1sum > $(ECO_DIR)/$(1)/inputs.new
	@if cmp -s $(ECO_DIR)/$(1)/inputs.new $(ECO_DIR)/$(1)/inputs && test -s $(ECO_DIR)/$(1)/doq.def; then \
	  echo "eco: $(1) is current"; rm $(ECO_DIR)/$(1)/inputs.new; else \
	  rm -f $(ECO_DIR)/$(1)/inputs $(ECO_DIR)/$(1)/doq.def && \
	  $(MAKE) --no-print-directory eco-run-$(1) && mv $(ECO_DIR)/$(1)/inputs.new $(ECO_DIR)/$(1)/inputs; fi

.PHONY: eco-run-$(1)
eco-run-$(1):
	@echo "eco: $(1), sign-off parasitics of $$(ECO_LAYOUT_$(1))"
	signoff run $(ECO_CONFIG) --only parasitics,slack -D layout=$$(ECO_LAYOUT_$(1)) --out $(ECO_DIR)/$(1)/start \
	  > $(ECO_DIR)/$(1)/parasitics.log 2>&1 || true
	grep "^PASS\|^FAIL\|^ERROR\|^SIGNOFF" $(ECO_DIR)/$(1)/parasitics.log
	test -s $(ECO_DIR)/$(1)/start/parasitics/SS.spef
	test -s $(ECO_DIR)/$(1)/start/parasitics/FF.spef
	@echo "eco: $(1), edits in $(ECO_EDITS_$(1)), log in $(ECO_DIR)/$(1)/round.log"
	rm -f $(call ECO_RESULTS,$(1))/6_*
	PERIOD=$(ECO_PERIOD) ECO_ROUND=$(1) ECO_START_DB=$$(ECO_START_$(1)) \
	  ECO_SPEF_DIR=$(abspath $(ECO_DIR)/$(1)/start/parasitics) ECO_SDC=$(abspath $(FUNC_SDC)) \
	  ECO_EDITS=$(abspath $(ECO_EDITS_$(1))) ECO_CHANGES=$(abspath $(ECO_DIR)/$(1)/changes.txt) \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  $(ECO_ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(CURDIR)/flow/eco/round.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  > $(ECO_DIR)/$(1)/round.log 2>&1 || { tail -n 30 $(ECO_DIR)/$(1)/round.log; exit 1; }
	grep -q "eco: $(1) written" $(ECO_DIR)/$(1)/round.log || { tail -n 30 $(ECO_DIR)/$(1)/round.log; exit 1; }
	grep "^eco: " $(ECO_DIR)/$(1)/round.log
	@echo "eco: $(1), final report and GDS"
	PERIOD=$(ECO_PERIOD) $(ECO_ORFS) FLOW_VARIANT=$(1) do-6_report do-gds > $(ECO_DIR)/$(1)/final.log 2>&1 \
	  || { tail -n 30 $(ECO_DIR)/$(1)/final.log; exit 1; }
	cp $(call ECO_RESULTS,$(1))/6_final.def $(ECO_DIR)/$(1)/doq.def
	cp $(call ECO_RESULTS,$(1))/6_final.gds $(ECO_DIR)/$(1)/doq.gds
	cp $(call ECO_RESULTS,$(1))/6_final.v $(ECO_DIR)/$(1)/doq.v
	cp $(call ECO_RESULTS,$(1))/6_final.odb $(ECO_DIR)/$(1)/doq.odb
	cat $(ECO_DIR)/reports/asap7/doq/$(1)/6_final_checks.rpt
endef

$(foreach round,$(ECO_ROUNDS),$(eval $(call eco_round,$(round))))

# Write the revision from its last round
.PHONY: eco
eco: eco-$(lastword $(ECO_ROUNDS))
	mkdir -p $(ECO_FINAL)
	for view in def gds v odb; do cp $(ECO_DIR)/$(lastword $(ECO_ROUNDS))/doq.$$view $(ECO_FINAL)/doq.$$view; done
	ls -l $(ECO_FINAL)

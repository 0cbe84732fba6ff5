# Timing ECO rounds by laypnr
#
# Two revisions are built by ECO: eco, at 1.25 ns from the base revision's routed database, and
# eco1200, at 1.20 ns from the eco revision's. Each has its own folder, rounds, period, margins
# and sign-off configuration. The eco revision's variables keep their earlier names.

NEEDED_COMMANDS += laypnr signoff

ECO_REVISIONS := eco eco1200

ECO_DIR     := $(BUILD)/eco
ECO_FINAL   := $(ECO_DIR)/final
ECO_ROUNDS  := round1 round2
ECO_PERIOD  := 1250
ECO_CONFIG  := signoff/doq_eco.toml
ECO_RESULTS  = $(ECO_DIR)/results/asap7/doq/$(1)

# Margins that the rounds repair to, in ps
ECO_SETUP_MARGIN := 25
ECO_HOLD_MARGIN  := 10

ECO1200_DIR     := $(BUILD)/eco1200
ECO1200_FINAL   := $(ECO1200_DIR)/final
ECO1200_ROUNDS  := round1 round2
ECO1200_PERIOD  := 1200
ECO1200_CONFIG  := signoff/doq_1200.toml
ECO1200_RESULTS  = $(ECO1200_DIR)/results/asap7/doq/$(1)
ECO1200_SETUP_MARGIN := 25
ECO1200_HOLD_MARGIN  := 10

# Checks of the sign-off command on each round's start layout
# The clock figures (clock-pin slew, port skew) wait for the audit of the constraints, which
# takes half an hour, so the rounds leave them out; make eco1200-clocks reads them for each
# round's layout.
ECO_START_CHECKS     := parasitics,slack
ECO1200_START_CHECKS := parasitics,slack

# Each round runs in a flow variant of its own, so that the flow's final report and GDS merge
# serve it as they serve the base. $(1) is the revision's folder.
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(abspath $(1)) \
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

# Rounds of the 1.20 ns revision: setup by threshold swaps, then hold
# The hold round reads the constraints without the neighbour's drivers, as the sessions that
# write the timing views do, so that it also pads the input ports that hand-off timing finds
# thin with ideal input edges.
ECO1200_AFTER_round1 := eco
ECO1200_START_round1 = $(abspath $(ECO_FINAL))/doq.odb
ECO1200_LAYOUT_round1 = $(ECO_FINAL)
ECO1200_EDITS_round1 := flow/eco/r1200_round1_swap.tcl
ECO1200_AFTER_round2 := eco1200-round1
ECO1200_START_round2 = $(abspath $(call ECO1200_RESULTS,round1))/6_final.odb
ECO1200_LAYOUT_round2 := $(ECO1200_DIR)/round1
ECO1200_EDITS_round2 := flow/eco/r1200_round2_hold.tcl
ECO1200_SDC_round2 := $(ECO1200_DIR)/round2/doq_func_ideal_inputs.sdc
ECO1200_SCRIPTS := flow/eco/round.tcl flow/eco/eco_procs.tcl flow/eco/r1200_procs.tcl flow/eco/round2_hold.tcl $(FUNC_SDC)

# Constraints of a round: the project's own, unless the round names a copy without drivers
eco_sdc = $(or $($(1)_SDC_$(2)),$(FUNC_SDC))

# Run one round
# The sign-off command extracts the start layout, the round edits the start database against
# those parasitics, and the flow's final report and GDS merge write the round's layout. A round
# runs again only when the content of its inputs has changed.
# $(1) is the revision's variable prefix (ECO or ECO1200), $(2) its target prefix, $(3) the round.
define eco_round
.PHONY: $(2)-$(3)
$(2)-$(3): $$($(1)_AFTER_$(3))
	@mkdir -p $($(1)_DIR)/$(3) $(call $(1)_RESULTS,$(3))
	@{ sha1sum < $$($(1)_START_$(3)); cat $($(1)_SCRIPTS) $($(1)_EDITS_$(3)); \
	  echo "$($(1)_PERIOD) $($(1)_SETUP_MARGIN) $($(1)_HOLD_MARGIN)"; } | sha1sum > $($(1)_DIR)/$(3)/inputs.new
	@if cmp -s $($(1)_DIR)/$(3)/inputs.new $($(1)_DIR)/$(3)/inputs && test -s $($(1)_DIR)/$(3)/doq.def; then \
	  echo "$(2): $(3) is current"; rm $($(1)_DIR)/$(3)/inputs.new; else \
	  rm -f $($(1)_DIR)/$(3)/inputs $($(1)_DIR)/$(3)/doq.def && \
	  $(MAKE) --no-print-directory $(2)-run-$(3) && mv $($(1)_DIR)/$(3)/inputs.new $($(1)_DIR)/$(3)/inputs; fi

.PHONY: $(2)-run-$(3)
$(2)-run-$(3):
	@echo "$(2): $(3), sign-off parasitics of $$($(1)_LAYOUT_$(3))"
	signoff run $($(1)_CONFIG) --only $($(1)_START_CHECKS) -D layout=$$($(1)_LAYOUT_$(3)) --out $($(1)_DIR)/$(3)/start \
	  > $($(1)_DIR)/$(3)/parasitics.log 2>&1 || true
	grep "^PASS\|^FAIL\|^ERROR\|^SIGNOFF\|^ *figures:" $($(1)_DIR)/$(3)/parasitics.log
	test -s $($(1)_DIR)/$(3)/start/parasitics/SS.spef
	test -s $($(1)_DIR)/$(3)/start/parasitics/FF.spef
	@echo "$(2): $(3), edits in $($(1)_EDITS_$(3)), log in $($(1)_DIR)/$(3)/round.log"
	$(if $($(1)_SDC_$(3)),grep -v '^[[:space:]]*set_driving_cell' $(FUNC_SDC) > $($(1)_SDC_$(3)))
	rm -f $(call $(1)_RESULTS,$(3))/6_*
	PERIOD=$($(1)_PERIOD) ECO_ROUND=$(3) ECO_START_DB=$$($(1)_START_$(3)) \
	  ECO_SPEF_DIR=$(abspath $($(1)_DIR)/$(3)/start/parasitics) ECO_SDC=$(abspath $(call eco_sdc,$(1),$(3))) \
	  ECO_EDITS=$(abspath $($(1)_EDITS_$(3))) ECO_CHANGES=$(abspath $($(1)_DIR)/$(3)/changes.txt) \
	  ECO_SURVEY=$(abspath $($(1)_DIR)/$(3)/survey) \
	  ECO_SETUP_MARGIN=$($(1)_SETUP_MARGIN) ECO_HOLD_MARGIN=$($(1)_HOLD_MARGIN) \
	  $$(call ECO_ORFS,$($(1)_DIR)) FLOW_VARIANT=$(3) run RUN_SCRIPT=$(CURDIR)/flow/eco/round.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  > $($(1)_DIR)/$(3)/round.log 2>&1 || { tail -n 30 $($(1)_DIR)/$(3)/round.log; exit 1; }
	grep -q "eco: $(3) written" $($(1)_DIR)/$(3)/round.log || { tail -n 30 $($(1)_DIR)/$(3)/round.log; exit 1; }
	grep "^eco: " $($(1)_DIR)/$(3)/round.log
	@echo "$(2): $(3), final report and GDS"
	PERIOD=$($(1)_PERIOD) $$(call ECO_ORFS,$($(1)_DIR)) FLOW_VARIANT=$(3) do-6_report do-gds > $($(1)_DIR)/$(3)/final.log 2>&1 \
	  || { tail -n 30 $($(1)_DIR)/$(3)/final.log; exit 1; }
	cp $(call $(1)_RESULTS,$(3))/6_final.def $($(1)_DIR)/$(3)/doq.def
	cp $(call $(1)_RESULTS,$(3))/6_final.gds $($(1)_DIR)/$(3)/doq.gds
	cp $(call $(1)_RESULTS,$(3))/6_final.v $($(1)_DIR)/$(3)/doq.v
	cp $(call $(1)_RESULTS,$(3))/6_final.odb $($(1)_DIR)/$(3)/doq.odb
	cat $($(1)_DIR)/reports/asap7/doq/$(3)/6_final_checks.rpt
endef

$(foreach round,$(ECO_ROUNDS),$(eval $(call eco_round,ECO,eco,$(round))))
$(foreach round,$(ECO1200_ROUNDS),$(eval $(call eco_round,ECO1200,eco1200,$(round))))

# Write each revision from its last round
.PHONY: eco eco1200
eco: eco-$(lastword $(ECO_ROUNDS))
	mkdir -p $(ECO_FINAL)
	for view in def gds v odb; do cp $(ECO_DIR)/$(lastword $(ECO_ROUNDS))/doq.$$view $(ECO_FINAL)/doq.$$view; done
	ls -l $(ECO_FINAL)

eco1200: eco1200-$(lastword $(ECO1200_ROUNDS))
	mkdir -p $(ECO1200_FINAL)
	for view in def gds v odb; do cp $(ECO1200_DIR)/$(lastword $(ECO1200_ROUNDS))/doq.$$view $(ECO1200_FINAL)/doq.$$view; done
	ls -l $(ECO1200_FINAL)

# Survey the start of the 1.20 ns revision at its period, before any round
# Reads the parasitics of a sign-off run on the 1.25 ns revision's layout (ECO1200_SURVEY_SPEF, the
# folder that `signoff run signoff/doq_1200.toml --only timing -D layout=build/eco/final` writes)
# and sorts every endpoint under the margins by class.
ECO1200_SURVEY_SPEF ?= $(ECO1200_DIR)/survey/start/parasitics

.PHONY: eco1200-survey
eco1200-survey:
	@mkdir -p $(ECO1200_DIR)/survey
	test -s $(ECO1200_SURVEY_SPEF)/SS.spef || signoff run $(ECO1200_CONFIG) --only parasitics,slack \
	  -D layout=$(ECO_FINAL) --out $(ECO1200_DIR)/survey/start > $(ECO1200_DIR)/survey/parasitics.log 2>&1 || true
	test -s $(ECO1200_SURVEY_SPEF)/SS.spef
	test -s $(ECO1200_SURVEY_SPEF)/FF.spef
	PERIOD=$(ECO1200_PERIOD) ECO_ROUND=survey ECO_START_DB=$(abspath $(ECO_FINAL))/doq.odb \
	  ECO_SPEF_DIR=$(abspath $(ECO1200_SURVEY_SPEF)) ECO_SDC=$(abspath $(FUNC_SDC)) \
	  ECO_SURVEY=$(abspath $(ECO1200_DIR)/survey/survey) \
	  ECO_SETUP_MARGIN=$(ECO1200_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO1200_HOLD_MARGIN) \
	  $(call ECO_ORFS,$(ECO1200_DIR)) FLOW_VARIANT=survey run RUN_SCRIPT=$(CURDIR)/flow/eco/r1200_survey.tcl \
	  RUN_LOG_NAME_STEM=6_0_survey > $(ECO1200_DIR)/survey/survey.log 2>&1 || { tail -n 30 $(ECO1200_DIR)/survey/survey.log; exit 1; }
	grep -v '^[[:space:]]*set_driving_cell' $(FUNC_SDC) > $(ECO1200_DIR)/survey/doq_func_ideal_inputs.sdc
	PERIOD=$(ECO1200_PERIOD) ECO_ROUND=survey ECO_START_DB=$(abspath $(ECO_FINAL))/doq.odb \
	  ECO_SPEF_DIR=$(abspath $(ECO1200_SURVEY_SPEF)) ECO_SDC=$(abspath $(ECO1200_DIR)/survey/doq_func_ideal_inputs.sdc) \
	  ECO_IDEAL_INPUTS=1 ECO_HOLD_MARGIN=$(ECO1200_HOLD_MARGIN) \
	  $(call ECO_ORFS,$(ECO1200_DIR)) FLOW_VARIANT=survey run RUN_SCRIPT=$(CURDIR)/flow/eco/r1200_survey.tcl \
	  RUN_LOG_NAME_STEM=6_0_survey_ideal > $(ECO1200_DIR)/survey/ideal.log 2>&1 || { tail -n 30 $(ECO1200_DIR)/survey/ideal.log; exit 1; }
	grep "^eco: " $(ECO1200_DIR)/survey/survey.log $(ECO1200_DIR)/survey/ideal.log

# Clock figures of each layout of the 1.20 ns revision
# The sign-off command's clock checks on the start and on each round's layout, for the round
# records: clock-pin slew, port skew, latency and skew. Each run takes about 40 minutes, most of
# it in the audit of the constraints, so they run side by side.
ECO1200_CLOCK_LAYOUTS := start:$(ECO_FINAL) $(foreach round,$(ECO1200_ROUNDS),$(round):$(ECO1200_DIR)/$(round))

.PHONY: eco1200-clocks
eco1200-clocks:
	@mkdir -p $(ECO1200_DIR)/clocks
	for entry in $(ECO1200_CLOCK_LAYOUTS); do name=$${entry%%:*}; layout=$${entry#*:}; \
	  test -s $$layout/doq.def || { echo "eco1200-clocks: $$layout/doq.def is missing"; exit 1; }; \
	  signoff run $(ECO1200_CONFIG) --only clocks -D layout=$$layout --out $(ECO1200_DIR)/clocks/$$name \
	    > $(ECO1200_DIR)/clocks/$$name.log 2>&1 & done; wait
	grep -H "^PASS\|^FAIL\|^ERROR\|figures:" $(ECO1200_DIR)/clocks/*.log

# Survey of the low-power derivative's layout at the speed derivative's period
# Reads the parasitics of a sign-off run on that layout with the speed derivative's
# configuration (`signoff run signoff/doq_lp1100.toml --only timing -D layout=build/lp/final
# -D netlist=build/lp/synth/doq.v`, in LP1100_SURVEY_SPEF) and lists every endpoint under +25 ps
# at SS by class and unit, each macro clock gate's enable, and the port paths under +75 ps
# (inputs) and +85 ps (outputs), each split into cell, wire and hold-buffer delay.
# The same survey reads another layout with LP1100_SURVEY_LAYOUT, _NETLIST, _DB, _SIGNOFF and _DIR.
LP1100_SURVEY_DIR ?= $(BUILD)/lp1100/survey
LP1100_SURVEY_LAYOUT ?= $(BUILD)/lp/final
LP1100_SURVEY_NETLIST ?= $(BUILD)/lp/synth/$(TOP).v
LP1100_SURVEY_DB ?= $(BUILD)/lp/results/asap7/$(TOP)/base/6_final.odb
LP1100_SURVEY_SIGNOFF ?= $(BUILD)/lp1100/survey_signoff
LP1100_SURVEY_SPEF := $(LP1100_SURVEY_SIGNOFF)/parasitics

.PHONY: lp1100-survey
lp1100-survey:
	@mkdir -p $(LP1100_SURVEY_DIR)
	test -s $(LP1100_SURVEY_SPEF)/SS.spef || signoff run signoff/doq_lp1100.toml --only parasitics,slack \
	  -D layout=$(LP1100_SURVEY_LAYOUT) -D netlist=$(LP1100_SURVEY_NETLIST) --out $(LP1100_SURVEY_SIGNOFF) \
	  > $(LP1100_SURVEY_DIR)/parasitics.log 2>&1 || true
	test -s $(LP1100_SURVEY_SPEF)/SS.spef
	test -s $(LP1100_SURVEY_SPEF)/FF.spef
	PERIOD=$(LP1100_PERIOD) SURVEY_DB=$(abspath $(LP1100_SURVEY_DB)) \
	  SURVEY_SPEF_DIR=$(abspath $(LP1100_SURVEY_SPEF)) SURVEY_SDC=$(abspath $(FUNC_SDC)) \
	  SURVEY_OUT=$(abspath $(LP1100_SURVEY_DIR)/survey.tsv) SURVEY_SETUP_MARGIN=25 \
	  SURVEY_INPUT_MARGIN=75 SURVEY_OUTPUT_MARGIN=85 \
	  $(call ECO_ORFS,$(LP1100_SURVEY_DIR)) SCAN_EN_FREE=0 FLOW_VARIANT=survey run RUN_SCRIPT=$(CURDIR)/flow/lp1100/survey.tcl \
	  RUN_LOG_NAME_STEM=survey > $(LP1100_SURVEY_DIR)/survey.log 2>&1 || { tail -n 30 $(LP1100_SURVEY_DIR)/survey.log; exit 1; }
	! grep -q "^survey: FAIL" $(LP1100_SURVEY_DIR)/survey.log
	grep "^survey: " $(LP1100_SURVEY_DIR)/survey.log

# ECO stage of the speed derivative on its routed database
# The 1.20 ns revision's two rounds at the derivative's period: setup by threshold swaps, then hold
# with ideal input edges.
LP1100ECO_DIR     := $(BUILD)/lp1100/eco
LP1100ECO_FINAL   := $(LP1100ECO_DIR)/final
LP1100ECO_ROUNDS  := round1 round2
LP1100ECO_PERIOD  := 1100
LP1100ECO_CONFIG  := signoff/doq_lp1100.toml
LP1100ECO_RESULTS  = $(LP1100ECO_DIR)/results/asap7/doq/$(1)
LP1100ECO_SETUP_MARGIN := 25
LP1100ECO_HOLD_MARGIN  := 10
LP1100ECO_START_CHECKS := parasitics,slack
LP1100ECO_AFTER_round1 := lp1100-final
LP1100ECO_START_round1 = $(abspath $(BUILD)/lp1100/results/asap7/doq/base)/6_final.odb
LP1100ECO_LAYOUT_round1 = $(BUILD)/lp1100/final
LP1100ECO_EDITS_round1 := flow/eco/r1200_round1_swap.tcl
LP1100ECO_AFTER_round2 := lp1100-eco-round1
LP1100ECO_START_round2 = $(abspath $(call LP1100ECO_RESULTS,round1))/6_final.odb
LP1100ECO_LAYOUT_round2 := $(LP1100ECO_DIR)/round1
LP1100ECO_EDITS_round2 := flow/eco/r1200_round2_hold.tcl
LP1100ECO_SDC_round2 := $(LP1100ECO_DIR)/round2/doq_func_ideal_inputs.sdc
LP1100ECO_SCRIPTS := $(ECO1200_SCRIPTS)

$(foreach round,$(LP1100ECO_ROUNDS),$(eval $(call eco_round,LP1100ECO,lp1100-eco,$(round))))

.PHONY: lp1100-eco
lp1100-eco: lp1100-eco-$(lastword $(LP1100ECO_ROUNDS))
	mkdir -p $(LP1100ECO_FINAL)
	for view in def gds v odb; do cp $(LP1100ECO_DIR)/$(lastword $(LP1100ECO_ROUNDS))/doq.$$view $(LP1100ECO_FINAL)/doq.$$view; done
	ls -l $(LP1100ECO_FINAL)

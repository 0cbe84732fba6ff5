# Synthesis by gatesyn

NEEDED_COMMANDS += gatesyn

SYNTH_VT ?= RVT LVT
SYNTH_EFFORT ?= high
SYNTH_UNITS ?= doq_insert doq_queue doq_scoreboard doq_result doq_capture doq_issue doq_config

synth: $(SYNTH_DIR)/$(TOP).v

$(SYNTH_DIR)/$(TOP).v: tools/synth.tcl $(FUNC_SDC) $(RTL_FILES) design.json
	@mkdir -p $(SYNTH_DIR)
	@echo "synth: gatesyn, log in $(SYNTH_DIR)/synth.log"
	@SYNTH_DIR=$(SYNTH_DIR) SYNTH_VT="$(SYNTH_VT)" SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_UNITS="$(SYNTH_UNITS)" \
	  SYNTH_SDC=$(FUNC_SDC) KIT_DIR=$(KIT_DIR) DESIGN_TOP=$(TOP) RTL_FILES="$(RTL_FILES)" $(if $(PERIOD),PERIOD=$(PERIOD)) \
	  gatesyn tools/synth.tcl 2> $(SYNTH_DIR)/synth.log || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $(SYNTH_DIR)/synth.log || true
	@cat $(SYNTH_DIR)/units.txt

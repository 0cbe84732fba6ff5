# Equivalence by eqcheck

NEEDED_COMMANDS += eqcheck gatesyn

NETLIST ?= $(SYNTH_DIR)/$(TOP).v
EQ_STAGES ?= $(SYNTH_DIR)/stages
EQ_BUDGET ?= 1800
EQ_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
  $(wildcard $(KIT_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))

# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real folder with
# its inputs in in/. The reference and the netlist both lose scan_out, which the RTL ties low until the
# chains are stitched; scan_en is held low.
equivalence: $(NETLIST)
	@mkdir -p $(EQ_DIR)
	@rm -rf $(EQ_DIR)/in $(EQ_DIR)/job.yaml $(EQ_DIR)/eqcheck.log $(EQ_DIR)/report.json
	@mkdir -p $(EQ_DIR)/in
	@echo "eqcheck: reference of $(TOP)"
	@gatesyn ref --top $(TOP) $(addprefix --lib ,$(EQ_LIBS)) --blackbox fakeregfile_64x64 --remove-port scan_out \
	  --findings $(EQ_DIR)/in/ref.found -o $(EQ_DIR)/in/ref.v $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 \
	  || { cat $(EQ_DIR)/ref.log; exit 1; }
	@echo "eqcheck: netlist $(NETLIST)"
	@python3 tools/eqcheck/drop_ports.py $(NETLIST) $(EQ_DIR)/in/net.v $(TOP) scan_out
	@cp -r $(EQ_STAGES) $(EQ_DIR)/in/stages
	@sed -e "s|@TOP@|$(TOP)|g" -e "s|@BUDGET@|$(EQ_BUDGET)|" \
	  -e "s|@LIBS@|$(foreach lib,$(realpath $(KIT_DIR)/lib/NLDM/fakeregfile_64x64.lib $(EQ_LIBS)),'$(lib)',)|" \
	  -e "s|,\]|]|" tools/eqcheck/job.yaml > $(EQ_DIR)/job.yaml
	@echo "eqcheck: proving, log in $(EQ_DIR)/eqcheck.log"
	@cd $$(realpath $(EQ_DIR)) && { eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -h "Verdict" run.log || tail -n 20 run.log; echo "eqcheck: exit $$status"; \
	  if test $$status = 0; then echo "equivalence: PASS"; else echo "equivalence: FAIL, exit $$status"; fi; exit $$status; }

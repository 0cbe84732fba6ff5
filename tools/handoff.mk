# Hand-off views by laypnr

HANDOFF_DIR     := $(BUILD)/handoff/base
HANDOFF_LOGS    := $(BUILD)/handoff/logs
HANDOFF_SDC     := $(BUILD)/handoff/$(TOP)_func_views.sdc
HANDOFF_CORNERS := SS TT FF
HANDOFF_VIEWS   := $(TOP).gds $(TOP).lef $(TOP).v $(TOP)_func.sdc $(TOP)_shift.sdc $(TOP)_pin_order.txt \
  $(foreach corner,ss tt ff,$(TOP)_$(corner).lib $(TOP)_$(corner).spef)

# Liberty files of one corner, in each threshold flavour of the layout
HANDOFF_VT := $(shell sed -n 's/^export ASAP7_USE_VT *= *//p' flow/config.mk)
HANDOFF_LIB_DIR := $(KIT_DIR)/lib/NLDM
handoff_libs = $(foreach vt,$(HANDOFF_VT), \
  $(HANDOFF_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(HANDOFF_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(HANDOFF_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(HANDOFF_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(HANDOFF_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(HANDOFF_LIB_DIR)/fakeregfile_64x64.lib

# Write one corner's timing model and parasitics in a session of its own
# With several corners loaded, a model can take the clock latency of another corner.
# The first corner also writes the abstract and the netlist.
define handoff_corner
	@echo "handoff: $(1) views, log in $(HANDOFF_LOGS)/$(1).log"
	@cd $(HANDOFF_LOGS) && env -u PERIOD -u SCAN_EN_FREE \
	  HANDOFF_CORNER=$(1) HANDOFF_LIBS="$(strip $(call handoff_libs,$(1)))" \
	  HANDOFF_ABSTRACT=$(if $(filter $(1),$(firstword $(HANDOFF_CORNERS))),1,0) \
	  HANDOFF_DB=$(abspath $(PNR_RESULTS)/6_final.odb) HANDOFF_RULES=$(KIT_DIR)/rcx_patterns.rules \
	  HANDOFF_SDC=$(abspath $(HANDOFF_SDC)) HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) \
	  laypnr -exit -no_init -no_splash -threads 2 $(CURDIR)/flow/handoff_views.tcl > $(1).log 2>&1 \
	  || { tail -n 30 $(1).log; exit 1; }
	@grep -h "^worst slack" $(HANDOFF_LOGS)/$(1).log

endef

.PHONY: handoff
handoff: $(FUNC_SDC) $(SHIFT_SDC) flow/handoff_views.tcl
	@for layout in $(PNR_RESULTS)/6_final.odb $(PNR_FINAL)/$(TOP).gds $(PNR_DIR)/pin_order.txt; do \
	  test -s $$layout || { echo "handoff: $$layout is missing, run make final first"; exit 1; }; done
	rm -rf $(HANDOFF_DIR) $(HANDOFF_LOGS)
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_LOGS)

	@echo "handoff: constraints without the neighbour's drivers in $(HANDOFF_SDC)"
	grep -v '^[[:space:]]*set_driving_cell' $(FUNC_SDC) > $(HANDOFF_SDC)
	! grep -q set_driving_cell $(HANDOFF_SDC)
	test $$(wc -l < $(HANDOFF_SDC)) -lt $$(wc -l < $(FUNC_SDC))

	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_corner,$(corner)))
	cp $(PNR_FINAL)/$(TOP).gds $(HANDOFF_DIR)/$(TOP).gds
	cp $(FUNC_SDC) $(HANDOFF_DIR)/$(TOP)_func.sdc
	cp $(SHIFT_SDC) $(HANDOFF_DIR)/$(TOP)_shift.sdc
	cp $(PNR_DIR)/pin_order.txt $(HANDOFF_DIR)/$(TOP)_pin_order.txt

	@for view in $(HANDOFF_VIEWS); do \
	  test -s $(HANDOFF_DIR)/$$view || { echo "handoff: $$view is missing or empty"; exit 1; }; done
	@ls -l $(HANDOFF_DIR)

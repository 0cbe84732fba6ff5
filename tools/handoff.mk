# Hand-off views by laypnr

HANDOFF_CORNERS  := SS TT FF
HANDOFF_VIEWS    := $(TOP).gds $(TOP).lef $(TOP).v $(TOP)_pin_order.txt \
  $(foreach corner,ss tt ff,$(TOP)_$(corner).lib $(TOP)_$(corner).spef $(TOP)_func_$(corner).sdc $(TOP)_shift_$(corner).sdc)

# Revisions
# The ECO revision keeps the base revision's pins, so both take the same pin order file.
HANDOFF_DB_base = $(PNR_RESULTS)/6_final.odb
HANDOFF_GDS_base = $(PNR_FINAL)/$(TOP).gds
HANDOFF_PERIOD_base = 1300
HANDOFF_DB_eco = $(BUILD)/eco/final/$(TOP).odb
HANDOFF_GDS_eco = $(BUILD)/eco/final/$(TOP).gds
HANDOFF_PERIOD_eco = 1250
HANDOFF_PIN_ORDER    = $(PNR_DIR)/pin_order.txt

# Parasitics
# Each corner's session extracts the routed wires itself, unless HANDOFF_PARASITICS_base or
# HANDOFF_PARASITICS_eco names the parasitics folder of a sign-off run of that revision
# (SS.spef, TT.spef and FF.spef), whose files are then handed off instead.
HANDOFF_PARASITICS_base ?=
HANDOFF_PARASITICS_eco  ?=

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

# Write one corner's timing model, parasitics and constraints in a session of its own
# With several corners loaded, a model can take the clock latency of another corner.
# The first corner also writes the abstract and the netlist.
# $(1) is the revision and $(2) the corner.
define handoff_corner
	@echo "handoff-$(1): $(2) views, log in $(BUILD)/handoff/logs/$(1)/$(2).log"
	@cd $(BUILD)/handoff/logs/$(1) && env -u SCAN_EN_FREE PERIOD=$(HANDOFF_PERIOD_$(1)) \
	  HANDOFF_REVISION=$(1) HANDOFF_CORNER=$(2) HANDOFF_LIBS="$(strip $(call handoff_libs,$(2)))" \
	  HANDOFF_ABSTRACT=$(if $(filter $(2),$(firstword $(HANDOFF_CORNERS))),1,0) \
	  HANDOFF_DB=$(abspath $(HANDOFF_DB_$(1))) HANDOFF_RULES=$(KIT_DIR)/rcx_patterns.rules \
	  HANDOFF_PARASITICS=$(if $(HANDOFF_PARASITICS_$(1)),$(abspath $(HANDOFF_PARASITICS_$(1)))) \
	  HANDOFF_SDC=$(abspath $(BUILD)/handoff/logs/$(1)/$(TOP)_func_views.sdc) \
	  HANDOFF_FUNC_SDC=$(abspath $(FUNC_SDC)) HANDOFF_SHIFT_SDC=$(abspath $(SHIFT_SDC)) \
	  HANDOFF_DIR=$(abspath $(BUILD)/handoff/$(1)) \
	  laypnr -exit -no_init -no_splash -threads 2 $(CURDIR)/flow/handoff_views.tcl > $(2).log 2>&1 \
	  || { tail -n 30 $(2).log; exit 1; }
	@grep -h "^views: parasitics taken\|^worst slack\|^sdc: .* mean clock arrival" $(BUILD)/handoff/logs/$(1)/$(2).log

endef

.PHONY: handoff handoff-base handoff-eco
handoff: handoff-base handoff-eco

handoff-base handoff-eco: handoff-%: $(FUNC_SDC) $(SHIFT_SDC) flow/handoff_views.tcl flow/handoff_sdc.tcl scripts/check_handoff_sdc.py
	@for input in $(HANDOFF_DB_$*) $(HANDOFF_GDS_$*) $(HANDOFF_PIN_ORDER) \
	  $(if $(HANDOFF_PARASITICS_$*),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PARASITICS_$*)/$(corner).spef)); do \
	  test -s $$input || { echo "handoff-$*: $$input is missing, so revision $* can't be handed off"; exit 1; }; done
	rm -rf $(BUILD)/handoff/$* $(BUILD)/handoff/logs/$*
	mkdir -p $(BUILD)/handoff/$* $(BUILD)/handoff/logs/$*

	@echo "handoff-$*: constraints without the neighbour's drivers for the timing models"
	grep -v '^[[:space:]]*set_driving_cell' $(FUNC_SDC) > $(BUILD)/handoff/logs/$*/$(TOP)_func_views.sdc
	! grep -q set_driving_cell $(BUILD)/handoff/logs/$*/$(TOP)_func_views.sdc
	test $$(wc -l < $(BUILD)/handoff/logs/$*/$(TOP)_func_views.sdc) -lt $$(wc -l < $(FUNC_SDC))

	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_corner,$*,$(corner)))
	cp $(HANDOFF_GDS_$*) $(BUILD)/handoff/$*/$(TOP).gds
	cp $(HANDOFF_PIN_ORDER) $(BUILD)/handoff/$*/$(TOP)_pin_order.txt

	@echo "handoff-$*: hand-off constraints must hold standard SDC commands and plain numbers only"
	python3 scripts/check_handoff_sdc.py $(BUILD)/handoff/$*/*.sdc
	@for view in $(HANDOFF_VIEWS); do \
	  test -s $(BUILD)/handoff/$*/$$view || { echo "handoff-$*: $$view is missing or empty"; exit 1; }; done
	@ls -l $(BUILD)/handoff/$*

# Hand-off views by laypnr

NEEDED_COMMANDS += laypnr

HANDOFF_CORNERS  := SS TT FF
HANDOFF_VIEWS    := $(TOP).gds $(TOP).lef $(TOP).v $(TOP)_pin_order.txt \
  $(foreach corner,ss tt ff,$(TOP)_$(corner).lib $(TOP)_$(corner).spef $(TOP)_func_$(corner).sdc $(TOP)_shift_$(corner).sdc)

# Revisions
# The ECO revisions keep the base revision's pins, so all take the same pin order file. The
# compact derivative keeps the order on its own outline, and the low-power derivative keeps the
# compact derivative's outline and pins, so both take the same file too. The speed derivative
# keeps the order on its own outline and is handed off from its ECO stage.
HANDOFF_REVISIONS := base eco 1200 compact lp lp1100
HANDOFF_DB_base = $(PNR_RESULTS)/6_final.odb
HANDOFF_GDS_base = $(PNR_FINAL)/$(TOP).gds
HANDOFF_PERIOD_base = 1300
HANDOFF_DB_eco = $(BUILD)/eco/final/$(TOP).odb
HANDOFF_GDS_eco = $(BUILD)/eco/final/$(TOP).gds
HANDOFF_PERIOD_eco = 1250
HANDOFF_DB_1200 = $(BUILD)/eco1200/final/$(TOP).odb
HANDOFF_GDS_1200 = $(BUILD)/eco1200/final/$(TOP).gds
HANDOFF_PERIOD_1200 = 1200
HANDOFF_DB_compact = $(BUILD)/compact/results/asap7/$(TOP)/base/6_final.odb
HANDOFF_GDS_compact = $(BUILD)/compact/final/$(TOP).gds
HANDOFF_PERIOD_compact = 1300
HANDOFF_DB_lp = $(BUILD)/lp/results/asap7/$(TOP)/base/6_final.odb
HANDOFF_GDS_lp = $(BUILD)/lp/final/$(TOP).gds
HANDOFF_PERIOD_lp = 1300
HANDOFF_DB_lp1100 = $(BUILD)/lp1100/eco/final/$(TOP).odb
HANDOFF_GDS_lp1100 = $(BUILD)/lp1100/eco/final/$(TOP).gds
HANDOFF_PERIOD_lp1100 = 1100
HANDOFF_PIN_ORDER    = $(PNR_DIR)/pin_order.txt

# Parasitics
# Each revision hands off the parasitics of its whole sign-off run (SS.spef, TT.spef and
# FF.spef), so that the views and the constraints written from them are timed as sign-off timed
# the layout. Give HANDOFF_PARASITICS_<revision>= empty to have each corner's session extract the
# routed wires itself instead.
HANDOFF_PARASITICS_base ?= $(BUILD)/signoff/doq/parasitics
HANDOFF_PARASITICS_eco  ?= $(BUILD)/signoff/doq_eco/parasitics
HANDOFF_PARASITICS_1200 ?= $(BUILD)/signoff/doq_1200/parasitics
HANDOFF_PARASITICS_compact ?= $(BUILD)/signoff/doq_compact/parasitics
HANDOFF_PARASITICS_lp ?= $(BUILD)/signoff/doq_lp/parasitics
HANDOFF_PARASITICS_lp1100 ?= $(BUILD)/signoff/doq_lp1100/parasitics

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
	@cd $(BUILD)/handoff/logs/$(1) && env -u SCAN_EN_FREE PERIOD=$(HANDOFF_PERIOD_$(1)) \
	  HANDOFF_REVISION=$(1) HANDOFF_CORNER=$(2) HANDOFF_LIBS="$(strip $(call handoff_libs,$(2)))" \
	  HANDOFF_DB=$(abspath $(HANDOFF_DB_$(1))) HANDOFF_DIR=$(abspath $(BUILD)/handoff/$(1)) \
	  HANDOFF_FUNC_SDC=$(abspath $(FUNC_SDC)) HANDOFF_SHIFT_SDC=$(abspath $(SHIFT_SDC)) \
	  laypnr -exit -no_init -no_splash -threads 2 $(CURDIR)/flow/handoff_constraints.tcl > $(2)_sdc.log 2>&1 \
	  || { tail -n 30 $(2)_sdc.log; exit 1; }
	@grep -h "^views: parasitics taken\|^worst slack\|^sdc: .* reference clock pin" $(BUILD)/handoff/logs/$(1)/$(2).log $(BUILD)/handoff/logs/$(1)/$(2)_sdc.log

endef

# Revisions whose timing views must show no negative hold
# The sessions that write the timing views leave the input drivers out, so input edges arrive
# ideal there. The 1.20 ns revision's hold round and the derivatives' flow cover those ports;
# the released base and ECO revisions keep a note in the integration notes instead.
HANDOFF_HOLD_CHECKED := 1200 compact lp lp1100

.PHONY: $(foreach revision,$(HANDOFF_REVISIONS),handoff-hold-$(revision))
$(foreach revision,$(HANDOFF_REVISIONS),handoff-hold-$(revision)): handoff-hold-%:
	@for corner in $(HANDOFF_CORNERS); do log=$(BUILD)/handoff/logs/$*/$$corner.log; \
	  slack=$$(sed -n 's/^worst slack min //p' $$log); \
	  test -n "$$slack" || { echo "handoff-hold-$*: no worst hold slack in $$log"; exit 1; }; \
	  echo "handoff-hold-$*: $$corner worst hold $$slack ps"; \
	  awk -v s="$$slack" 'BEGIN { exit !(s + 0 >= 0) }' || { echo "handoff-hold-$*: FAIL negative hold at $$corner"; exit 1; }; \
	done

.PHONY: handoff $(foreach revision,$(HANDOFF_REVISIONS),handoff-$(revision))
handoff: $(foreach revision,$(HANDOFF_REVISIONS),handoff-$(revision))

$(foreach revision,$(HANDOFF_REVISIONS),handoff-$(revision)): handoff-%: $(FUNC_SDC) $(SHIFT_SDC) flow/handoff_load.tcl flow/handoff_views.tcl flow/handoff_constraints.tcl \
  flow/handoff_sdc.tcl scripts/check_handoff_sdc.py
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

	$(if $(filter $*,$(HANDOFF_HOLD_CHECKED)),@$(MAKE) --no-print-directory handoff-hold-$*)
	@echo "handoff-$*: hand-off constraints must hold standard SDC commands and plain numbers only"
	python3 scripts/check_handoff_sdc.py $(BUILD)/handoff/$*/*.sdc
	@for view in $(HANDOFF_VIEWS); do \
	  test -s $(BUILD)/handoff/$*/$$view || { echo "handoff-$*: $$view is missing or empty"; exit 1; }; done
	@ls -l $(BUILD)/handoff/$*

# Time each revision's views with both sets of constraints
# For each mode and corner, one session times every port path with the project's constraints,
# which count the budgets as sign-off does, and another with the hand-off SDC file, on the same
# netlist, libraries and handed-off parasitics. The comparison fails where a port has more slack
# with the hand-off file. Sessions run four at a time, one thread each.
HANDOFF_COMPARE_JOBS ?= 4

define handoff_port_slack
cd $(BUILD)/handoff/compare/$(1) && env -u SCAN_EN_FREE PERIOD=$(if $(filter func,$(2)),$(HANDOFF_PERIOD_$(1)),) \
  PORT_SLACK_LIBS="$(strip $(call handoff_libs,$(3)))" PORT_SLACK_DB=$(abspath $(HANDOFF_DB_$(1))) \
  PORT_SLACK_SPEF=$(abspath $(BUILD)/handoff/$(1)/$(TOP)_$(call lc,$(3)).spef) \
  PORT_SLACK_SDC=$(abspath $(if $(filter signoff,$(4)),$(if $(filter func,$(2)),$(FUNC_SDC),$(SHIFT_SDC)),$(BUILD)/handoff/$(1)/$(TOP)_$(2)_$(call lc,$(3)).sdc)) \
  PORT_SLACK_OUT=$(2)_$(3)_$(4).tsv \
  laypnr -exit -no_init -no_splash -threads 1 $(CURDIR)/flow/handoff_port_slack.tcl > $(2)_$(3)_$(4).log 2>&1 \
  && grep -q "^port slack: " $(2)_$(3)_$(4).log || { echo "handoff-compare-$(1): session $(2) $(3) $(4) failed"; tail -n 20 $(2)_$(3)_$(4).log; exit 1; }
endef
lc = $(subst S,s,$(subst T,t,$(subst F,f,$(1))))

HANDOFF_COMPARE_SESSIONS := $(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),$(foreach set,signoff handoff,$(mode):$(corner):$(set))))

.PHONY: handoff-compare $(foreach revision,$(HANDOFF_REVISIONS),handoff-compare-$(revision))
handoff-compare: $(foreach revision,$(HANDOFF_REVISIONS),handoff-compare-$(revision))

$(foreach revision,$(HANDOFF_REVISIONS),handoff-compare-$(revision)): handoff-compare-%: flow/handoff_port_slack.tcl scripts/compare_handoff_sdc.py
	@for view in $(HANDOFF_VIEWS); do \
	  test -s $(BUILD)/handoff/$*/$$view || { echo "handoff-compare-$*: $$view is missing, so run make handoff-$* first"; exit 1; }; done
	rm -rf $(BUILD)/handoff/compare/$*
	mkdir -p $(BUILD)/handoff/compare/$*
	@echo "handoff-compare-$*: $(words $(HANDOFF_COMPARE_SESSIONS)) sessions, logs in $(BUILD)/handoff/compare/$*"
	@$(MAKE) --no-print-directory -j $(HANDOFF_COMPARE_JOBS) $(addprefix handoff-port-slack-$*-,$(subst :,-,$(HANDOFF_COMPARE_SESSIONS)))
	python3 scripts/compare_handoff_sdc.py $(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS), \
	  --pair "$* $(mode) $(corner)" $(BUILD)/handoff/compare/$*/$(mode)_$(corner)_signoff.tsv $(BUILD)/handoff/compare/$*/$(mode)_$(corner)_handoff.tsv)) \
	  | tee $(BUILD)/handoff/compare/$*/summary.txt

# One session: $(1) revision, $(2) mode, $(3) corner, $(4) set
define handoff_port_slack_target
.PHONY: handoff-port-slack-$(1)-$(2)-$(3)-$(4)
handoff-port-slack-$(1)-$(2)-$(3)-$(4):
	@$$(call handoff_port_slack,$(1),$(2),$(3),$(4))
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(foreach session,$(HANDOFF_COMPARE_SESSIONS),$(eval \
  $(call handoff_port_slack_target,$(revision),$(word 1,$(subst :, ,$(session))),$(word 2,$(subst :, ,$(session))),$(word 3,$(subst :, ,$(session)))))))

# doq block

TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])')
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC := constraints/doq_func.sdc
SHIFT_SDC := constraints/doq_shift.sdc
BUILD := build
SYNTH_DIR ?= $(BUILD)/synth
EQ_DIR ?= $(BUILD)/eq
KIT_DIR := $(FLOW_HOME)/platforms/asap7

.PHONY: all synth equivalence
all: synth

-include tools/*.mk

# Commands and settings that the flow needs
# Each tools/*.mk adds the commands of its tools to NEEDED_COMMANDS. Every goal needs python3,
# which reads design.json above. The goals of NEEDS_PYTHON run on committed or built files
# with Python alone, those of NEEDS_PLATFORM also read the kit, and every other goal needs
# the kit and every command of the list. A goal stops here, before any recipe, when one is missing.
NEEDED_COMMANDS += signoff
NEEDS_PYTHON := bench straddle-bench straddle-bench-bad model workload measure measure-eco measure-1200 measure-bad growth-bad \
  eco-share eco-share-1200 eco-share-bad check-floorplan check-floorplan-bad handoff-sdc-bad handoff-compare-bad \
  release-sums release-sums-record release-sums-bad outline-figures-bad needs-bad scan-end-bad measure-compact measure-lp measure-lp1100 \
  power-groups power-groups-bad
NEEDS_PLATFORM := outline-figures picture-base picture-eco picture-1200 picture-compact picture-lp picture-lp1100 \
  compact-outline lp1100-outline repair-classes-bad
NEEDS_GOALS := $(or $(MAKECMDGOALS),all)
NEEDS_COMMANDS := python3 $(if $(filter-out $(NEEDS_PYTHON) $(NEEDS_PLATFORM),$(NEEDS_GOALS)),$(sort $(NEEDED_COMMANDS)))
NEEDS_MISSING :=
ifneq ($(filter-out $(NEEDS_PYTHON),$(NEEDS_GOALS)),)
  ifeq ($(FLOW_HOME),)
    NEEDS_MISSING := FLOW_HOME
    $(info make: FLOW_HOME is not set. Set it to the flow folder of OpenROAD-flow-scripts, whose platforms/asap7 holds the kit.)
  else ifeq ($(shell test -d '$(KIT_DIR)' && echo found),)
    NEEDS_MISSING := $(KIT_DIR)
    $(info make: $(KIT_DIR) is not a folder, so FLOW_HOME ($(FLOW_HOME)) holds no ASAP7 platform.)
  endif
endif
NEEDS_ABSENT := $(foreach command,$(NEEDS_COMMANDS),$(if $(shell command -v $(command) 2>/dev/null),,$(command)))
$(foreach command,$(NEEDS_ABSENT),$(info make: $(command) is not on PATH.))
NEEDS_MISSING += $(NEEDS_ABSENT)
ifneq ($(strip $(NEEDS_MISSING)),)
  $(error nothing was run, because $(NEEDS_GOALS) needs $(strip $(NEEDS_MISSING)))
endif

# Function
.PHONY: bench model
bench:
	python3 scripts/run_bench.py

# Second bench, which the sign-off runs beside the twelve: every tag at every source position
# in transfers that cross a 64-slot block
STRADDLE_BAD := $(BUILD)/straddle_bad

.PHONY: straddle-bench straddle-bench-bad
straddle-bench:
	python3 scripts/run_bench.py --extra signoff/benches.toml --out $(BUILD)/straddle

# Show that the second bench fails on a scoreboard that gives a whole transfer its youngest op's block
straddle-bench-bad:
	rm -rf $(STRADDLE_BAD)
	mkdir -p $(STRADDLE_BAD)/rtl
	cp $(RTL_FILES) $(STRADDLE_BAD)/rtl/
	patch -d $(STRADDLE_BAD)/rtl -p1 --no-backup-if-mismatch --quiet < tests/cases/straddle_bad/one_block.patch
	python3 -c 'import json, sys; design = json.load(open("design.json")); \
	  design["files"] = [sys.argv[1] + "/" + name.split("/")[-1] for name in design["files"]]; \
	  json.dump(design, open(sys.argv[1] + "/design.json", "w"), indent=2)' $(STRADDLE_BAD)/rtl
	! python3 scripts/run_bench.py --design $(STRADDLE_BAD)/rtl/design.json --extra signoff/benches.toml \
	  --out $(STRADDLE_BAD)/bench > $(STRADDLE_BAD)/bench.log 2>&1
	cat $(STRADDLE_BAD)/bench.log
	grep -qx "0 passed, 1 failed, .* s of runs" $(STRADDLE_BAD)/bench.log
	grep -q "^BENCH FAIL .* not returned 12 cycles after that op issued" $(STRADDLE_BAD)/bench/seed=1.log
	@echo "straddle-bench-bad: the second bench failed on the one-block scoreboard, as expected"

model:
	python3 model/doq_model.py --selftest
	python3 model/doq_model.py --stall

# Sustained workload over eight seeds, on the frozen RTL and on copies with other buffer depths
# The copies turn the depth in doq_result into a parameter and are built in $(BUILD)/bench_long.
WORKLOAD_JOBS ?= 4

.PHONY: workload
workload:
	python3 scripts/run_workload.py --cycles 50000 --seeds 8 --depths 4 5 6 --jobs $(WORKLOAD_JOBS) --out $(BUILD)/bench_long

# Continuous integration
.PHONY: ci ci-function ci-flow equivalence-placed early
ci: ci-function ci-flow

ci-function:
	signoff run signoff/doq.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_ci
	$(MAKE) --no-print-directory shift-bench shift-bench-bad

# The three netlists come first. The four placements and their checks then run side by side, each
# group in order, because a check reads the placement of its group.
CI_BASE := place check-floorplan check-floorplan-bad handoff-sdc-bad handoff-compare-bad release-sums-bad needs-bad \
  outline-figures-bad scan-end-bad repair-classes-bad equivalence-placed early
CI_COMPACT := compact-place compact-check-floorplan compact-early
CI_LP := lp-place lp-check-floorplan lp-early equivalence-lp-placed lp-compare-bad power-groups-bad
CI_LP1100 := lp1100-place lp1100-check-floorplan lp1100-early equivalence-lp1100-placed lp1100-compare-bad \
  equivalence-lp1100-rtl-bad

.PHONY: ci-base ci-compact ci-lp ci-lp1100
ci-flow:
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory lp-synth
	$(MAKE) --no-print-directory lp1100-synth
	$(MAKE) --no-print-directory -j 4 ci-base ci-compact ci-lp ci-lp1100

ci-base:
	$(MAKE) -j 1 --no-print-directory $(CI_BASE) > $(BUILD)/ci_base.log 2>&1 || { cat $(BUILD)/ci_base.log; exit 1; }
	cat $(BUILD)/ci_base.log

ci-compact:
	$(MAKE) -j 1 --no-print-directory $(CI_COMPACT) > $(BUILD)/ci_compact.log 2>&1 || { cat $(BUILD)/ci_compact.log; exit 1; }
	cat $(BUILD)/ci_compact.log

ci-lp:
	$(MAKE) -j 1 --no-print-directory $(CI_LP) > $(BUILD)/ci_lp.log 2>&1 || { cat $(BUILD)/ci_lp.log; exit 1; }
	cat $(BUILD)/ci_lp.log

ci-lp1100:
	$(MAKE) -j 1 --no-print-directory $(CI_LP1100) > $(BUILD)/ci_lp1100.log 2>&1 || { cat $(BUILD)/ci_lp1100.log; exit 1; }
	cat $(BUILD)/ci_lp1100.log

equivalence-placed: $(SCAN_DIR)/$(TOP)_placed.v
	$(MAKE) --no-print-directory equivalence NETLIST=$(SCAN_DIR)/$(TOP)_placed.v EQ_DIR=$(BUILD)/eq_placed

early: place
	signoff run signoff/doq.toml --early $(PNR_RESULTS)/3_place.def --out $(BUILD)/signoff_early

# Targets outside the sign-off command
BENCH_LOG := $(BUILD)/bench/test=workload,seed=1.log
MEASURE_DIR := $(BUILD)/measure
MEASURE_BAD := tests/cases/measure_bad

.PHONY: measure measure-eco measure-1200 measure-bad
measure:
	test -s '$(BENCH_LOG)' || python3 scripts/run_bench.py || echo "measure: the bench failed, its workload log is judged below"
	python3 scripts/measure.py --layout $(PNR_REPORTS)/6_final_checks.rpt --clock $(PNR_REPORTS)/6_final_clock.rpt \
	  --bench '$(BENCH_LOG)' --output $(MEASURE_DIR)/figures.txt

# Measure the ECO revision from the final report of its last round
ECO_REPORTS = $(ECO_DIR)/reports/asap7/$(TOP)/$(lastword $(ECO_ROUNDS))

measure-eco:
	test -s '$(BENCH_LOG)' || python3 scripts/run_bench.py || echo "measure: the bench failed, its workload log is judged below"
	python3 scripts/measure.py --revision eco --layout $(ECO_REPORTS)/6_final_checks.rpt --clock $(ECO_REPORTS)/6_final_clock.rpt \
	  --bench '$(BENCH_LOG)' --output $(MEASURE_DIR)/figures_eco.txt

# Measure the 1.20 ns revision from the final report of its last round
ECO1200_REPORTS = $(ECO1200_DIR)/reports/asap7/$(TOP)/$(lastword $(ECO1200_ROUNDS))

measure-1200:
	test -s '$(BENCH_LOG)' || python3 scripts/run_bench.py || echo "measure: the bench failed, its workload log is judged below"
	python3 scripts/measure.py --revision 1200 --layout $(ECO1200_REPORTS)/6_final_checks.rpt --clock $(ECO1200_REPORTS)/6_final_clock.rpt \
	  --bench '$(BENCH_LOG)' --output $(MEASURE_DIR)/figures_1200.txt

# Show that the script fails on a bad case
# The case has an SLVT share of 40%, over both the limit and the base revision's aim, and a
# workload log without the issue latency. Exactly these three lines must fail.
measure-bad:
	mkdir -p $(MEASURE_DIR)
	! python3 scripts/measure.py --layout $(MEASURE_BAD)/final_checks.rpt --clock $(MEASURE_BAD)/final_clock.rpt \
	  --bench $(MEASURE_BAD)/workload.log --output $(MEASURE_DIR)/bad/figures.txt > $(MEASURE_DIR)/measure_bad.log 2>&1
	cat $(MEASURE_DIR)/measure_bad.log
	for target in slvt_pct slvt_base_pct issue_latency; do \
	  grep -q "^$$target .* FAIL " $(MEASURE_DIR)/measure_bad.log || { echo "missed: $$target"; exit 1; }; \
	done
	grep -q "^issue_latency  *missing " $(MEASURE_DIR)/measure_bad.log
	test $$(grep -c " FAIL " $(MEASURE_DIR)/measure_bad.log) = 3
	@echo "measure failed on the bad case as expected"

# Cell growth from synthesis to the routed layout
# Each stage's database is written as DEF, labelled as the table shows it. The count of the
# routed layout must equal the cell count of its figures report.
GROWTH_STAGES := synth:1_synth floorplan:2_floorplan gplace:3_3_place_gp resized:3_4_place_resized \
  place:3_place cts:4_cts grt:5_1_grt route:5_route
GROWTH_LEFS := $(foreach vt,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(KIT_DIR)/lef/fakeregfile_64x64.lef
GROWTH_BAD := tests/cases/cell_growth_bad
growth_def = $(GROWTH_DIR)/$(lastword $(subst :, ,$(1))).def

.PHONY: growth growth-bad
growth: $(foreach stage,$(GROWTH_STAGES),$(call growth_def,$(stage)))
	python3 scripts/cell_growth.py \
	  $(foreach stage,$(GROWTH_STAGES),--stage $(firstword $(subst :, ,$(stage)))=$(call growth_def,$(stage))) \
	  --stage final=$(PNR_FINAL)/$(TOP).def --figures $(PNR_REPORTS)/6_final_checks.rpt \
	  $(addprefix --lef ,$(GROWTH_LEFS)) --output $(GROWTH_DIR)/growth.txt

# Show that the count fails on a cell that no class takes
# The routed stage of the bad case holds spare_buffer_4, a name that the flow never gives.
growth-bad:
	mkdir -p $(GROWTH_DIR)
	! python3 scripts/cell_growth.py --stage synth=$(GROWTH_BAD)/synth.def --stage final=$(GROWTH_BAD)/final.def \
	  --timing-repair-from final --figures $(GROWTH_BAD)/final_checks.rpt > $(GROWTH_DIR)/growth_bad.log 2>&1
	cat $(GROWTH_DIR)/growth_bad.log
	grep -q "^cell growth: FAIL no class fits 1 of the cells: final spare_buffer_4 " $(GROWTH_DIR)/growth_bad.log
	@echo "cell growth failed on the bad case as expected"

# Classes of the buffers that placement repair keeps
# Each tree of repair buffers is traced to its root driver and its leaves, in global placement
# and in the routed layout, and classed by the design rule that the net broke before repair.
REPAIR_LIBS := $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach vt,RVT LVT SLVT,\
  $(wildcard $(KIT_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))) $(KIT_DIR)/lib/NLDM/fakeregfile_64x64.lib
REPAIR_RULES = --sdc $(FUNC_SDC) --layer-rc flow/layer_rc.tcl --platform-dir $(KIT_DIR)
REPAIR_BAD := tests/cases/repair_classes_bad

.PHONY: repair-classes repair-classes-bad
repair-classes: $(GROWTH_DIR)/3_3_place_gp.def $(PNR_FINAL)/$(TOP).def
	python3 scripts/repair_classes.py --def $< $(addprefix --lef ,$(GROWTH_LEFS)) \
	  $(addprefix --liberty ,$(REPAIR_LIBS)) $(REPAIR_RULES) --output $(GROWTH_DIR)/repair_classes_gplace.txt
	python3 scripts/repair_classes.py --def $(PNR_FINAL)/$(TOP).def --repair-names $< $(addprefix --lef ,$(GROWTH_LEFS)) \
	  $(addprefix --liberty ,$(REPAIR_LIBS)) $(REPAIR_RULES) --output $(GROWTH_DIR)/repair_classes_final.txt

# Show that the classes fail on a repair buffer whose input net has no driver
repair-classes-bad:
	mkdir -p $(GROWTH_DIR)
	! python3 scripts/repair_classes.py --def $(REPAIR_BAD)/bad.def --lef $(KIT_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	  --liberty $(KIT_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
	  --liberty $(KIT_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	  $(REPAIR_RULES) > $(GROWTH_DIR)/repair_classes_bad.log 2>&1
	cat $(GROWTH_DIR)/repair_classes_bad.log
	grep -q "^repair classes: FAIL cannot class rebuffer2: its input net net2 has 0 drivers" $(GROWTH_DIR)/repair_classes_bad.log
	@echo "repair classes failed on the bad case as expected"

# Share of the base's instances that the ECO rounds touch
# Compare the base with the DEF of the last round, so that the share covers every round. The
# 1.20 ns revision is compared with the base too, so its share includes the 1.25 ns rounds.
BASE_DEF ?= $(BUILD)/pnr/final/$(TOP).def
ECO_DEF ?= $(BUILD)/eco/final/$(TOP).def
ECO1200_DEF ?= $(BUILD)/eco1200/final/$(TOP).def
ECO_SHARE_DIR := $(BUILD)/eco_share
ECO_SHARE_CASES := tests/cases/eco_share_bad

.PHONY: eco-share eco-share-1200 eco-share-bad
eco-share:
	python3 scripts/eco_share.py $(BASE_DEF) $(ECO_DEF) --list $(ECO_SHARE_DIR)/touched.txt

eco-share-1200:
	python3 scripts/eco_share.py $(BASE_DEF) $(ECO1200_DEF) --list $(ECO_SHARE_DIR)/touched_1200.txt

# Show that the share check passes a new fill and fails on each bad case
# Two of the 20 instances move (10%), which passes only under a limit of 10%. The ECO's
# COMPONENTS section is cut off, the base holds fill alone, and the ECO's file is missing.
eco-share-bad:
	mkdir -p $(ECO_SHARE_DIR)
	python3 scripts/eco_share.py $(ECO_SHARE_CASES)/base.def $(ECO_SHARE_CASES)/refill.def
	python3 scripts/eco_share.py $(ECO_SHARE_CASES)/base.def $(ECO_SHARE_CASES)/moved.def --limit-pct 10
	! python3 scripts/eco_share.py $(ECO_SHARE_CASES)/base.def $(ECO_SHARE_CASES)/moved.def > $(ECO_SHARE_DIR)/moved.log
	! python3 scripts/eco_share.py $(ECO_SHARE_CASES)/base.def $(ECO_SHARE_CASES)/truncated.def > $(ECO_SHARE_DIR)/truncated.log
	! python3 scripts/eco_share.py $(ECO_SHARE_CASES)/fill_only.def $(ECO_SHARE_CASES)/base.def > $(ECO_SHARE_DIR)/fill_only.log
	! python3 scripts/eco_share.py $(ECO_SHARE_CASES)/base.def $(ECO_SHARE_CASES)/missing.def > $(ECO_SHARE_DIR)/missing.log
	cat $(ECO_SHARE_DIR)/moved.log $(ECO_SHARE_DIR)/truncated.log $(ECO_SHARE_DIR)/fill_only.log $(ECO_SHARE_DIR)/missing.log
	grep -q "^moved  *2  *10.00%$$" $(ECO_SHARE_DIR)/moved.log
	grep -q "^eco share: FAIL 2 of 20 instances touched (10.00%), over the limit of 3%$$" $(ECO_SHARE_DIR)/moved.log
	grep -q "^eco share: FAIL .*truncated.def: the COMPONENTS section has no end$$" $(ECO_SHARE_DIR)/truncated.log
	grep -q "^eco share: FAIL .*fill_only.def: no instances besides fill and decap$$" $(ECO_SHARE_DIR)/fill_only.log
	grep -q "^eco share: FAIL .*missing.def: no such file$$" $(ECO_SHARE_DIR)/missing.log
	@echo "eco share passed the new fill and failed on each bad case as expected"

# Layout pictures
# The picture of a revision shows its macros, the density of its standard cells, its power
# grid and its pins, drawn from the routed DEF with the kit's cell abstracts.
PICTURE_DEF_base = $(PNR_FINAL)/$(TOP).def
PICTURE_DEF_eco = $(BUILD)/eco/final/$(TOP).def
PICTURE_DEF_1200 = $(BUILD)/eco1200/final/$(TOP).def
PICTURE_DEF_compact = $(BUILD)/compact/final/$(TOP).def
PICTURE_DEF_lp = $(BUILD)/lp/final/$(TOP).def
PICTURE_DEF_lp1100 = $(BUILD)/lp1100/eco/final/$(TOP).def
PICTURE_LEFS = $(foreach vt,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(KIT_DIR)/lef/fakeregfile_64x64.lef

.PHONY: picture-base picture-eco picture-1200 picture-compact picture-lp picture-lp1100
picture-base picture-eco picture-1200 picture-compact picture-lp picture-lp1100: picture-%: scripts/layout_picture.py
	@test -s $(PICTURE_DEF_$*) || { echo "picture-$*: $(PICTURE_DEF_$*) is missing, so revision $* has no routed layout to draw"; exit 1; }
	mkdir -p $(BUILD)/pictures
	python3 scripts/layout_picture.py --def $(PICTURE_DEF_$*) --lef $(PICTURE_LEFS) --output $(BUILD)/pictures/$(TOP)_$*.png
	test $$(stat -c %s $(BUILD)/pictures/$(TOP)_$*.png) -lt 300000
	cp $(BUILD)/pictures/$(TOP)_$*.png doc/$(TOP)_$*.png
	ls -l doc/$(TOP)_$*.png

# Show that the hand-off SDC check fails on constraints that need more than SDC
# The bad case sources the sign-off helper, calls at_mean_arrival, and has a port delay
# without a clock, one from an expression and a Tcl variable, and each must be reported.
HANDOFF_SDC_BAD := tests/cases/handoff_sdc_bad

.PHONY: handoff-sdc-bad
handoff-sdc-bad:
	mkdir -p $(BUILD)/handoff_check
	! python3 scripts/check_handoff_sdc.py $(HANDOFF_SDC_BAD)/doq_func_ss.sdc > $(BUILD)/handoff_check/bad.log 2>&1
	cat $(BUILD)/handoff_check/bad.log
	for fault in "line 8: contains 'source'" "line 9: contains 'at_mean_arrival'" "line 12: set_output_delay has no -clock" \
	  "line 15: contains 'expr'" "line 18: 'set' is not a command"; do \
	  grep -qF "$$fault" $(BUILD)/handoff_check/bad.log || { echo "missed: $$fault"; exit 1; }; \
	done
	@echo "hand-off SDC check failed on the bad case as expected"

# Show that the comparison of port slack fails on a hand-off budget kinder than sign-off's
# The good table is harsher or equal on every port and passes. The bad ones give one input
# 4.4 ps more setup slack, time a constant output in one table only, leave a port out, hold a
# word where a number belongs, or are missing; each must fail with its own message.
HANDOFF_COMPARE_BAD := tests/cases/handoff_compare_bad

.PHONY: handoff-compare-bad
handoff-compare-bad:
	mkdir -p $(BUILD)/handoff_check
	python3 scripts/compare_handoff_sdc.py --pair good $(HANDOFF_COMPARE_BAD)/signoff.tsv $(HANDOFF_COMPARE_BAD)/handoff_good.tsv
	! python3 scripts/compare_handoff_sdc.py $(foreach case,kinder timed_once missing_port unparsed absent, \
	  --pair $(case) $(HANDOFF_COMPARE_BAD)/signoff.tsv $(HANDOFF_COMPARE_BAD)/$(case).tsv) > $(BUILD)/handoff_check/compare_bad.log
	cat $(BUILD)/handoff_check/compare_bad.log
	for fault in "kinder: dsp_valid[0] setup slack 37.400 ps with the hand-off SDC, 33.020 ps with the sign-off constraints (+4.380 ps)" \
	  "timed_once: rel_tag[0] setup is timed with one set of constraints only" "missing_port: dsp_ready is listed in only one table" \
	  "unparsed: $(HANDOFF_COMPARE_BAD)/unparsed.tsv: line 2 has no number: 'VIOLATED'" \
	  "absent: $(HANDOFF_COMPARE_BAD)/absent.tsv: No such file or directory" "FAIL, 6 faults"; do \
	  grep -qF "$$fault" $(BUILD)/handoff_check/compare_bad.log || { echo "missed: $$fault"; exit 1; }; \
	done
	@echo "port slack comparison failed on each bad case as expected"

# Results against the SHA-1 sums of run 033
# The sums file holds the sums of the three synthesized netlists and the six signed-off DEFs
# that run 033 built from the RTL with the mended scoreboard, with paths from the build folder.
# Release 1.4's sums, of the RTL before that change, stay in runs/release-1.4.sha1 for its tag.
RELEASE_SUMS := runs/run-033.sha1
RELEASE_ROOT = $(BUILD)
RELEASE_SUMS_BAD := tests/cases/release_sums_bad

.PHONY: release-sums release-sums-bad
release-sums:
	@test -s $(RELEASE_SUMS) || { echo "release sums: $(RELEASE_SUMS) is missing"; exit 1; }
	@checked=0; failed=0; number=0; \
	while read -r sum path rest; do \
	  number=$$((number + 1)); \
	  case "$$sum" in ''|'#'*) continue ;; esac; \
	  checked=$$((checked + 1)); \
	  if ! printf '%s\n' "$$sum" | grep -qx '[0-9a-f]\{40\}' || test -z "$$path" || test -n "$$rest"; then \
	    echo "release sums: line $$number of $(RELEASE_SUMS) is not a sum and a path"; failed=$$((failed + 1)); \
	  elif test ! -f "$(RELEASE_ROOT)/$$path"; then \
	    echo "release sums: $(RELEASE_ROOT)/$$path is missing"; failed=$$((failed + 1)); \
	  elif test "$$(sha1sum < "$(RELEASE_ROOT)/$$path" | cut -c1-40)" = "$$sum"; then \
	    echo "release sums: $(RELEASE_ROOT)/$$path equals the record"; \
	  else \
	    echo "release sums: $(RELEASE_ROOT)/$$path differs from the record"; failed=$$((failed + 1)); \
	  fi; \
	done < $(RELEASE_SUMS); \
	test $$checked -gt 0 || { echo "release sums: $(RELEASE_SUMS) holds no sums"; exit 1; }; \
	test $$failed -eq 0 || { echo "release sums: FAIL, $$failed of $$checked files differ or are missing"; exit 1; }; \
	echo "release sums: pass, $$checked files equal the record"

# Write the sums of the files that the sums file lists, from the build folder
# The comment lines at its head stay. Run it only on a build that a whole sign-off run judged.
.PHONY: release-sums-record
release-sums-record:
	@test -s $(RELEASE_SUMS) || { echo "release sums: $(RELEASE_SUMS) is missing"; exit 1; }
	@grep '^#' $(RELEASE_SUMS) > $(RELEASE_SUMS).new
	@grep -v '^#' $(RELEASE_SUMS) | while read -r sum path; do \
	  test -f "$(RELEASE_ROOT)/$$path" || { echo "release sums: $(RELEASE_ROOT)/$$path is missing"; exit 1; }; \
	  printf '%s  %s\n' "$$(sha1sum < "$(RELEASE_ROOT)/$$path" | cut -c1-40)" "$$path"; \
	done >> $(RELEASE_SUMS).new || { rm -f $(RELEASE_SUMS).new; exit 1; }
	@mv $(RELEASE_SUMS).new $(RELEASE_SUMS)
	@echo "release sums: wrote $(RELEASE_SUMS)"

# Show that the comparison fails on a changed and on a missing file
# Of the three stand-ins of the bad case, the first still has its sum, the second was changed
# after its sum was taken, and the third is missing.
release-sums-bad:
	mkdir -p $(BUILD)/release_sums
	! $(MAKE) --no-print-directory release-sums RELEASE_SUMS=$(RELEASE_SUMS_BAD)/sums.sha1 RELEASE_ROOT=$(RELEASE_SUMS_BAD) \
	  > $(BUILD)/release_sums/bad.log 2>&1
	cat $(BUILD)/release_sums/bad.log
	for line in "$(RELEASE_SUMS_BAD)/netlist.txt equals the record" "$(RELEASE_SUMS_BAD)/base.txt differs from the record" \
	  "$(RELEASE_SUMS_BAD)/eco.txt is missing" "FAIL, 2 of 3 files differ or are missing"; do \
	  grep -qxF "release sums: $$line" $(BUILD)/release_sums/bad.log || { echo "missed: $$line"; exit 1; }; \
	done
	@echo "release sums failed on the bad case as expected"

# Outline figures of the documents against the layouts
# The placed base must be there, and the routed DEF of each revision is compared when it has
# been built. The ECO rounds move no pin and no macro, so every revision has the base's figures.
OUTLINE_TABLE := doc/outline_figures.txt
OUTLINE_LEF = $(KIT_DIR)/lef/fakeregfile_64x64.lef
OUTLINE_DEFS = base=$(PNR_RESULTS)/3_place.def
OUTLINE_DEFS_IF_BUILT = base=$(PNR_FINAL)/$(TOP).def eco=$(ECO_FINAL)/$(TOP).def 1200=$(ECO1200_FINAL)/$(TOP).def \
  compact=$(COMPACT_RESULTS)/3_place.def compact=$(COMPACT_DIR)/final/$(TOP).def \
  lp=$(LP_RESULTS)/3_place.def lp=$(LP_DIR)/final/$(TOP).def \
  lp1100=$(LP1100_RESULTS)/3_place.def lp1100=$(LP1100ECO_FINAL)/$(TOP).def
OUTLINE_BAD := tests/cases/outline_figures_bad

.PHONY: outline-figures outline-figures-bad
outline-figures: $(PNR_DIR)/pin_order.txt
	python3 scripts/outline_figures.py --table $(OUTLINE_TABLE) --lef $(OUTLINE_LEF) --pin-order $< \
	  $(addprefix --def ,$(OUTLINE_DEFS)) $(addprefix --def-if-present ,$(OUTLINE_DEFS_IF_BUILT))

# Show that the comparison fails on the trial outline's pin pitch
# The pins of the small DEF stand 0.1724 um apart, and its own table passes. The table with the
# old pitch of 0.1672 um must fail on the pitch, the gap of four pitches and the three pin
# positions that move with it, the last pin among them. A word in place of a length and a
# missing DEF must fail too.
outline-figures-bad:
	mkdir -p $(BUILD)/outline_figures
	python3 scripts/outline_figures.py --table $(OUTLINE_BAD)/good.txt --lef $(OUTLINE_BAD)/macro.lef \
	  --def small=$(OUTLINE_BAD)/small.def
	! python3 scripts/outline_figures.py --table $(OUTLINE_BAD)/old.txt --lef $(OUTLINE_BAD)/macro.lef \
	  --def small=$(OUTLINE_BAD)/small.def > $(BUILD)/outline_figures/old.log 2>&1
	! python3 scripts/outline_figures.py --table $(OUTLINE_BAD)/unparsed.txt --lef $(OUTLINE_BAD)/macro.lef \
	  --def small=$(OUTLINE_BAD)/small.def --def small=$(OUTLINE_BAD)/missing.def > $(BUILD)/outline_figures/unparsed.log 2>&1
	cat $(BUILD)/outline_figures/old.log $(BUILD)/outline_figures/unparsed.log
	for fault in "small pin_pitch: table 0.1672 um, DEF 0.17240 um" "small pin_gap_1: table 0.669 um, DEF 0.69000 um" \
	  "small pin_last_x: table 6.341 um, DEF 6.41400 um"; do \
	  grep -qF "outline figures: FAIL $$fault" $(BUILD)/outline_figures/old.log || { echo "missed: $$fault"; exit 1; }; \
	done
	grep -qx "outline figures: FAIL, 6 faults" $(BUILD)/outline_figures/old.log
	for fault in "small macro_channel_1: the table's value 'ten' is not a number" \
	  "small: $(OUTLINE_BAD)/missing.def: no such file"; do \
	  grep -qF "outline figures: FAIL $$fault" $(BUILD)/outline_figures/unparsed.log || { echo "missed: $$fault"; exit 1; }; \
	done
	grep -qx "outline figures: FAIL, 2 faults" $(BUILD)/outline_figures/unparsed.log
	@echo "outline figures failed on the bad cases as expected"

# Needs of the flow, checked on their own
.PHONY: needs needs-bad
needs:
	@echo "needs: FLOW_HOME $(FLOW_HOME), platform $(KIT_DIR), commands $(sort python3 $(NEEDED_COMMANDS)) found"

# Show that the flow stops at once without FLOW_HOME and without a command
# Both runs get a PATH of links to the needed commands, then /usr/bin and /bin. With every
# command linked, make needs passes. Without FLOW_HOME and the link to signoff, make signoff
# must stop before its first step and name both; -n and a build folder of its own keep that run
# from building anything, should the check let it through.
NEEDS_BAD_DIR := $(BUILD)/needs_bad
NEEDS_BAD_PATH = $(abspath $(NEEDS_BAD_DIR))/$(1):/usr/bin:/bin

needs-bad:
	rm -rf $(NEEDS_BAD_DIR)
	mkdir -p $(NEEDS_BAD_DIR)/all $(NEEDS_BAD_DIR)/short
	for command in $(MAKE) python3 $(sort $(NEEDED_COMMANDS)); do \
	  path=$$(command -v $$command) || { echo "needs-bad: $$command is not on PATH"; exit 1; }; \
	  ln -s $$path $(NEEDS_BAD_DIR)/all/$$(basename $$command); \
	  test $$command = signoff || ln -s $$path $(NEEDS_BAD_DIR)/short/$$(basename $$command); \
	done
	! env PATH=$(call NEEDS_BAD_PATH,short) sh -c 'command -v signoff'
	env PATH=$(call NEEDS_BAD_PATH,all) $(notdir $(MAKE)) --no-print-directory needs
	! env -u FLOW_HOME PATH=$(call NEEDS_BAD_PATH,short) $(notdir $(MAKE)) --no-print-directory -n signoff \
	  BUILD=$(abspath $(NEEDS_BAD_DIR))/build > $(NEEDS_BAD_DIR)/bad.log 2>&1
	cat $(NEEDS_BAD_DIR)/bad.log
	for line in "make: FLOW_HOME is not set." "make: signoff is not on PATH." \
	  "nothing was run, because signoff needs FLOW_HOME signoff."; do \
	  grep -qF "$$line" $(NEEDS_BAD_DIR)/bad.log || { echo "missed: $$line"; exit 1; }; \
	done
	! grep -q "^signoff: " $(NEEDS_BAD_DIR)/bad.log
	@echo "make stopped without FLOW_HOME and signoff as expected"

# Sign-off
# Every step runs even after one fails, so that a single run lists all the open work. Each
# step writes its own log, and the run passes only when every step passes and the verdict of
# each configuration's sign-off run is SIGNOFF PASS. The builds and the benches, whose workload
# logs the measurement steps read, run one after another; then the six sign-off runs (three
# revisions and three derivatives) and the own checks run side by side, SIGNOFF_JOBS at a time,
# the sign-off runs first (each takes SIGNOFF_THREADS threads).
SIGNOFF_BUILDS := synth final eco eco1200 compact-final lp-final lp1100-final lp1100-eco bench lp-bench lp1100-bench
SIGNOFF_RUNS := signoff-run-lp1100 signoff-run-lp signoff-run-compact signoff-run signoff-run-eco signoff-run-1200
SIGNOFF_CHECKS := equivalence-routed equivalence-eco equivalence-eco1200 equivalence-compact equivalence-lp \
  equivalence-lp1100 equivalence-lp1100-rtl eco-share eco-share-1200 xcheck xcheck-lp xcheck-lp1100 shift-bench scan-sim-routed \
  scan-sim-eco scan-sim-1200 scan-sim-compact scan-sim-lp scan-sim-lp1100 lp-compare lp1100-compare measure measure-eco measure-1200 \
  measure-compact measure-lp measure-lp1100 check-floorplan compact-check-floorplan lp-check-floorplan \
  lp1100-check-floorplan outline-figures release-sums
# The power table reads the derivatives' sign-off runs, so it comes after them.
SIGNOFF_AFTER := power-groups
SIGNOFF_STEPS := $(SIGNOFF_BUILDS) $(SIGNOFF_RUNS) $(SIGNOFF_CHECKS) $(SIGNOFF_AFTER)
SIGNOFF_LOGS := $(BUILD)/make_signoff
SIGNOFF_JOBS ?= 2

# Give SIGNOFF_FLAGS=--record to write each revision's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=

# Threads of each sign-off run
SIGNOFF_THREADS ?= 4

.PHONY: signoff $(SIGNOFF_RUNS)
signoff-run:
	signoff run signoff/doq.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/doq

signoff-run-eco:
	signoff run signoff/doq_eco.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/doq_eco

signoff-run-1200:
	signoff run signoff/doq_1200.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/doq_1200

signoff-run-compact:
	signoff run signoff/doq_compact.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/doq_compact

signoff-run-lp:
	signoff run signoff/doq_lp.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/doq_lp

signoff-run-lp1100:
	signoff run signoff/doq_lp1100.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/doq_lp1100

# Hold the three revisions and the three derivatives to the release bars
# A release run compares its figures with runs/signoff.csv, so it follows a whole run of the
# same layouts that wrote them (make signoff SIGNOFF_FLAGS=--record).
.PHONY: release release-base release-eco release-1200 release-compact release-lp release-lp1100
release: release-base release-eco release-1200 release-compact release-lp release-lp1100

release-base:
	signoff run signoff/doq.toml -j 4 --release --out $(BUILD)/signoff/release_doq

release-eco:
	signoff run signoff/doq_eco.toml -j 4 --release --out $(BUILD)/signoff/release_doq_eco

release-1200:
	signoff run signoff/doq_1200.toml -j 4 --release --out $(BUILD)/signoff/release_doq_1200

release-compact:
	signoff run signoff/doq_compact.toml -j 4 --release --out $(BUILD)/signoff/release_doq_compact

release-lp:
	signoff run signoff/doq_lp.toml -j 4 --release --out $(BUILD)/signoff/release_doq_lp

release-lp1100:
	signoff run signoff/doq_lp1100.toml -j 4 --release --out $(BUILD)/signoff/release_doq_lp1100

# One step of make signoff, with its log and its line in the summary
.PHONY: $(addprefix signoff-step-,$(SIGNOFF_STEPS))
$(addprefix signoff-step-,$(SIGNOFF_STEPS)): signoff-step-%:
	@echo "signoff: $*, log in $(SIGNOFF_LOGS)/$*.log"
	@if $(MAKE) --no-print-directory $* > $(SIGNOFF_LOGS)/$*.log 2>&1; then result=pass; else result=FAIL; fi; \
	  tail -n 3 $(SIGNOFF_LOGS)/$*.log; printf '%-20s %s\n' $* $$result >> $(SIGNOFF_LOGS)/summary.txt

# Remove the workload logs, so that measure never reads one left from an earlier bench
signoff:
	rm -f '$(BENCH_LOG)' '$(LP_BENCH_LOG)' '$(LP1100_BENCH_LOG)' $(SIGNOFF_LOGS)/*.log
	@mkdir -p $(SIGNOFF_LOGS); : > $(SIGNOFF_LOGS)/summary.txt
	@for step in $(SIGNOFF_BUILDS); do $(MAKE) --no-print-directory signoff-step-$$step; done
	@$(MAKE) --no-print-directory -j $(SIGNOFF_JOBS) $(addprefix signoff-step-,$(SIGNOFF_RUNS) $(SIGNOFF_CHECKS))
	@for step in $(SIGNOFF_AFTER); do $(MAKE) --no-print-directory signoff-step-$$step; done
	@echo "signoff: summary"
	@cat $(SIGNOFF_LOGS)/summary.txt
	@for run in $(SIGNOFF_RUNS); do grep -H "^SIGNOFF " $(SIGNOFF_LOGS)/$$run.log || echo "signoff: no verdict in $(SIGNOFF_LOGS)/$$run.log"; done
	@test $$(wc -l < $(SIGNOFF_LOGS)/summary.txt) -eq $(words $(SIGNOFF_STEPS))
	@! grep -q " FAIL$$" $(SIGNOFF_LOGS)/summary.txt
	@for run in $(SIGNOFF_RUNS); do grep -q "^SIGNOFF PASS" $(SIGNOFF_LOGS)/$$run.log || exit 1; done

# Equivalence of the routed netlist with the RTL
.PHONY: equivalence-routed
equivalence-routed:
	$(MAKE) --no-print-directory equivalence NETLIST=$(PNR_RESULTS)/6_final.v EQ_DIR=$(BUILD)/eq_routed

# Equivalence of each ECO round's netlist with the RTL
.PHONY: equivalence-eco equivalence-eco1200
equivalence-eco: $(foreach round,$(ECO_ROUNDS),equivalence-eco-$(round))

equivalence-eco-%:
	$(MAKE) --no-print-directory equivalence NETLIST=$(ECO_DIR)/$*/$(TOP).v EQ_DIR=$(BUILD)/eq_eco_$*

equivalence-eco1200: $(foreach round,$(ECO1200_ROUNDS),equivalence-eco1200-$(round))

equivalence-eco1200-%:
	$(MAKE) --no-print-directory equivalence NETLIST=$(ECO1200_DIR)/$*/$(TOP).v EQ_DIR=$(BUILD)/eq_eco1200_$*

# Scan shift through the delivered netlists of the three revisions
# The routed base and each ECO revision's final database carry hold buffers and ECO edits on
# the chain links that the placed netlist lacks. Chains 0, 1 and 13 end on port registers
# there, so the trace only reports those ends.
.PHONY: scan-sim-routed scan-sim-eco scan-sim-1200
scan-sim-routed:
	$(MAKE) --no-print-directory scan-sim SCAN_DIR=$(BUILD)/scan_routed SCAN_DB=$(PNR_RESULTS)/6_final.odb

scan-sim-eco:
	$(MAKE) --no-print-directory scan-sim SCAN_DIR=$(ECO_DIR)/scan SCAN_DB=$(ECO_FINAL)/$(TOP).odb

scan-sim-1200:
	$(MAKE) --no-print-directory scan-sim SCAN_DIR=$(ECO1200_DIR)/scan SCAN_DB=$(ECO1200_FINAL)/$(TOP).odb

# Compact derivative
# The derivative runs the base's flow with the settings of flow/compact/config.mk in a folder
# of its own: make compact-place, compact-final and so on run that stage there. The
# measuring pass (compact-measure-*) routes it once in the base outline, in another folder,
# to count its content; it has a placed-utilization band of its own and stays out of CI.
COMPACT_DIR := $(BUILD)/compact
COMPACT_RESULTS := $(COMPACT_DIR)/results/asap7/$(TOP)/base
COMPACT_REPORTS := $(COMPACT_DIR)/reports/asap7/$(TOP)/base
COMPACT_HOOKS := PNR_CONFIG=flow/compact/config.mk PNR_CONFIG_BASE=flow/config.mk \
  PNR_PLACE_HOOKS="flow/compact/scan_stitch.tcl flow/place_checks.tcl flow/compact/tie_merge.tcl" \
  PNR_CTS_HOOKS="flow/cts_pre.tcl flow/clock_report.tcl flow/figures.tcl flow/compact/cts_post.tcl flow/compact/scan_reorder.tcl \
    flow/compact/port_hold.tcl"
COMPACT_MEASURE_BAND := 40 54

.PHONY: compact-measure-%
compact-measure-%:
	$(MAKE) --no-print-directory $(COMPACT_HOOKS) PNR_DIR=$(CURDIR)/$(BUILD)/compact_measure COMPACT_OUTLINE=base \
	  GROWTH_DIR=$(BUILD)/compact_measure/growth PNR_CHECK_FLAGS="--utilization-band $(COMPACT_MEASURE_BAND) --variable COMPACT_OUTLINE=base" $*

compact-%:
	$(MAKE) --no-print-directory $(COMPACT_HOOKS) PNR_DIR=$(CURDIR)/$(COMPACT_DIR) GROWTH_DIR=$(COMPACT_DIR)/growth $*

# Derive the outline from the measuring pass's routed content
OUTLINE_LEFS = $(foreach vt,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(KIT_DIR)/lef/fakeregfile_64x64.lef

.PHONY: compact-outline
compact-outline:
	python3 scripts/derive_outline.py --def $(BUILD)/compact_measure/final/$(TOP).def --lef $(OUTLINE_LEFS) \
	  --output $(BUILD)/compact_measure/outline.txt

# Sign-off's early check on the derivative's placed design
.PHONY: compact-early
compact-early: compact-place
	signoff run signoff/doq_compact.toml --early $(COMPACT_RESULTS)/3_place.def --out $(BUILD)/signoff_early_compact

# Own checks of the derivative: equivalence of the routed netlist, scan shift through the
# routed chains (the tree-leaf order comes after placement) with a trace that fails on a
# chain ending on a port register, and its measurements, held to 52% within 0.3 points
.PHONY: equivalence-compact scan-sim-compact measure-compact
equivalence-compact:
	$(MAKE) --no-print-directory equivalence NETLIST=$(COMPACT_RESULTS)/6_final.v EQ_DIR=$(BUILD)/eq_compact

scan-sim-compact:
	$(MAKE) --no-print-directory scan-sim SCAN_DIR=$(COMPACT_DIR)/scan SCAN_DB=$(COMPACT_RESULTS)/6_final.odb \
	  SCAN_TRACE_FLAGS="--port-ends fail"

measure-compact:
	test -s '$(BENCH_LOG)' || python3 scripts/run_bench.py || echo "measure: the bench failed, its workload log is judged below"
	python3 scripts/measure.py --revision compact --utilization-tolerance 0.3 --layout $(COMPACT_REPORTS)/6_final_checks.rpt \
	  --clock $(COMPACT_REPORTS)/6_final_clock.rpt --bench '$(BENCH_LOG)' --output $(MEASURE_DIR)/figures_compact.txt

# Show that the scan trace fails on a chain that ends on a port register
# Chain 5 of the case ends on a flop whose D comes from din[3] through an input buffer. The
# trace only reports it by default, as the released revisions need, and fails with --port-ends fail.
SCAN_END_BAD := tests/cases/scan_end_bad

.PHONY: scan-end-bad
scan-end-bad:
	mkdir -p $(BUILD)/scan_end_bad
	python3 scripts/scan_chains.py $(SCAN_END_BAD)/scan_end_bad.v --chains $(BUILD)/scan_end_bad/chains.txt \
	  > $(BUILD)/scan_end_bad/report.log 2>&1
	grep -qxF "scan chains: chain 5 ends on u_port.capture_reg, which samples port din[3]" $(BUILD)/scan_end_bad/report.log
	python3 scripts/scan_chains.py $(SCAN_END_BAD)/scan_end_bad.v --chains $(BUILD)/scan_end_bad/chains.txt --port-ends fail \
	  > $(BUILD)/scan_end_bad/fail.log 2>&1; test $$? = 1
	cat $(BUILD)/scan_end_bad/fail.log
	grep -qxF "scan chains: FAIL chain 5 ends on u_port.capture_reg, which samples port din[3]" $(BUILD)/scan_end_bad/fail.log
	test $$(grep -c "FAIL" $(BUILD)/scan_end_bad/fail.log) = 1
	@echo "scan trace failed on the chain that ends on a port register, as expected"

# Low-power derivative
# The derivative's RTL is the frozen RTL with the patch rtl/lp/clock_gates.patch applied to a
# copy in $(LP_RTL_DIR); design_lp.json names that copy. A file of the copy is written only when
# its content changes, so that a new checkout does not synthesize it again for a date alone.
LP_DIR := $(BUILD)/lp
LP_RTL_DIR := $(LP_DIR)/rtl
LP_PATCH := rtl/lp/clock_gates.patch
LP_RTL_FILES := $(addprefix $(LP_RTL_DIR)/,$(notdir $(RTL_FILES)))
LP_SYNTH_DIR := $(LP_DIR)/synth

.PHONY: lp-rtl lp-synth
lp-rtl:
	@mkdir -p $(LP_RTL_DIR)
	@copy=$$(mktemp -d $(LP_DIR)/rtl.XXXXXX) && cp $(RTL_FILES) $$copy/ && \
	  patch -d $$copy -p1 --no-backup-if-mismatch --quiet < $(LP_PATCH) && \
	  for file in $(notdir $(RTL_FILES)); do \
	    cmp -s $$copy/$$file $(LP_RTL_DIR)/$$file || cp $$copy/$$file $(LP_RTL_DIR)/$$file; \
	  done; status=$$?; rm -rf $$copy; exit $$status
	@echo "lp-rtl: the derivative's RTL in $(LP_RTL_DIR)"

lp-synth: lp-rtl
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(LP_SYNTH_DIR) RTL_FILES="$(LP_RTL_FILES)"

# Comparison of the derivative's RTL with the frozen RTL
# The twelve testbench runs go on both with the same seeds, and every output that the interface
# specification defines is compared cycle by cycle from the end of reset, scan_out excepted.
LP_COMPARE_DIR := $(LP_DIR)/compare
LP_COMPARE_JOBS ?= 8
LP_COMPARE_BAD := tests/cases/lp_compare_bad/read_gate_enable.patch
LP_COMPARE_BAD_RTL := $(LP_COMPARE_DIR)/bad_rtl

.PHONY: lp-compare lp-compare-bad
lp-compare: lp-rtl
	python3 scripts/compare_rtl.py --derivative $(LP_RTL_DIR) --out $(LP_COMPARE_DIR)/lp --jobs $(LP_COMPARE_JOBS)

# Show that the comparison fails on a read gate that takes another port's enable
# The read gate of copy 1 bank 2 opens on copy 0's enable, so lane 1 gets a stale operand.
lp-compare-bad: lp-rtl
	rm -rf $(LP_COMPARE_BAD_RTL)
	mkdir -p $(LP_COMPARE_BAD_RTL)
	cp $(LP_RTL_FILES) $(LP_COMPARE_BAD_RTL)/
	patch -d $(LP_COMPARE_BAD_RTL) -p1 --no-backup-if-mismatch --quiet < $(LP_COMPARE_BAD)
	{ python3 scripts/compare_rtl.py --derivative $(LP_COMPARE_BAD_RTL) --out $(LP_COMPARE_DIR)/bad \
	  --jobs $(LP_COMPARE_JOBS); echo $$? > $(LP_COMPARE_DIR)/bad.status; } 2>&1 | tee $(LP_COMPARE_DIR)/bad.log
	test "$$(cat $(LP_COMPARE_DIR)/bad.status)" = 1
	grep -q "^compare: built derivative pass" $(LP_COMPARE_DIR)/bad.log
	grep -q "^compare: test=workload,seed=1 .* MISMATCH at cycle [0-9]* (bench cycle [0-9]*): iss_data\[1\] operand [01] frozen [0-9a-f]* derivative [0-9a-f]*, " $(LP_COMPARE_DIR)/bad.log
	grep -q "^COMPARE FAIL" $(LP_COMPARE_DIR)/bad.log
	@echo "lp-compare-bad: the comparison failed on lane 1's operand, as expected"

# The derivative's layout runs the compact derivative's flow with the settings of flow/lp/config.mk
# on the derivative's netlist, in a folder of its own: make lp-place, lp-final and so on. Its leaf
# clusters span at most 30 um: one of 45 um gave 63.2 ps of clock-pin slew at TT (run 033).
LP_RESULTS := $(LP_DIR)/results/asap7/$(TOP)/base
LP_REPORTS := $(LP_DIR)/reports/asap7/$(TOP)/base
LP_HOOKS := PNR_CONFIG=flow/lp/config.mk PNR_CONFIG_BASE="flow/config.mk flow/compact/config.mk" PNR_CTS_CLUSTER_UM=30 \
  PNR_NETLIST=$(LP_SYNTH_DIR)/$(TOP).v SYNTH_DIR=$(LP_SYNTH_DIR) RTL_FILES="$(LP_RTL_FILES)" \
  PNR_PLACE_HOOKS="flow/lp/macro_gates.tcl flow/compact/scan_stitch.tcl flow/lp/port_buffers.tcl flow/place_checks.tcl \
    flow/compact/tie_merge.tcl" \
  PNR_CTS_HOOKS="flow/cts_pre.tcl flow/clock_report.tcl flow/figures.tcl flow/compact/cts_post.tcl flow/compact/scan_reorder.tcl \
    flow/compact/port_hold.tcl"

lp-%: lp-rtl
	$(MAKE) --no-print-directory $(LP_HOOKS) PNR_DIR=$(CURDIR)/$(LP_DIR) GROWTH_DIR=$(LP_DIR)/growth $*

# The derivative's bench, whose workload log its measurement reads
LP_BENCH_LOG := $(LP_DIR)/bench/test=workload,seed=1.log

.PHONY: lp-bench
lp-bench: lp-rtl
	python3 scripts/run_bench.py --design design_lp.json --out $(LP_DIR)/bench

# Sign-off's early check on the derivative's placed design
.PHONY: lp-early
lp-early: lp-place
	signoff run signoff/doq_lp.toml --early $(LP_RESULTS)/3_place.def --out $(BUILD)/signoff_early_lp

# Own checks of the derivative: equivalence of the placed and the routed netlist with the
# derivative's RTL, the four-state reset check on its RTL and netlist, scan shift through the
# routed chains, and its measurements, held to 52% within 0.3 points
LP_EQ = RTL_FILES="$(LP_RTL_FILES)" SYNTH_DIR=$(LP_SYNTH_DIR)

.PHONY: equivalence-lp equivalence-lp-placed xcheck-lp scan-sim-lp measure-lp
equivalence-lp: lp-rtl
	$(MAKE) --no-print-directory equivalence $(LP_EQ) NETLIST=$(LP_RESULTS)/6_final.v EQ_DIR=$(BUILD)/eq_lp

equivalence-lp-placed: lp-rtl
	$(MAKE) --no-print-directory $(LP_DIR)/scan_placed/$(TOP)_placed.v SCAN_DIR=$(LP_DIR)/scan_placed SCAN_DB=$(LP_RESULTS)/3_place.odb
	$(MAKE) --no-print-directory equivalence $(LP_EQ) NETLIST=$(LP_DIR)/scan_placed/$(TOP)_placed.v EQ_DIR=$(BUILD)/eq_lp_placed

xcheck-lp: lp-rtl
	$(MAKE) --no-print-directory xcheck $(LP_EQ) XCHECK_DIR=$(LP_DIR)/xcheck XCHECK_NETLIST=$(LP_SYNTH_DIR)/$(TOP).v

scan-sim-lp:
	$(MAKE) --no-print-directory scan-sim SCAN_DIR=$(LP_DIR)/scan SCAN_DB=$(LP_RESULTS)/6_final.odb SCAN_TRACE_FLAGS="--port-ends fail"

measure-lp:
	test -s '$(LP_BENCH_LOG)' || $(MAKE) --no-print-directory lp-bench || echo "measure: the bench failed, its workload log is judged below"
	python3 scripts/measure.py --revision lp --utilization-tolerance 0.3 --layout $(LP_REPORTS)/6_final_checks.rpt \
	  --clock $(LP_REPORTS)/6_final_clock.rpt --bench '$(LP_BENCH_LOG)' --output $(MEASURE_DIR)/figures_lp.txt

# Power by macro group and cell class, from the per-instance power of the three derivatives'
# sign-off runs. The macros' clock power is split between their write and read clocks by the
# toggle rates that the power was computed with.
POWER_GROUPS_BAD := tests/cases/power_groups_bad

.PHONY: power-groups power-groups-bad
power-groups:
	python3 scripts/power_groups.py --label doq_compact --instances $(BUILD)/signoff/doq_compact/power/instances.tsv \
	  --activity $(BUILD)/signoff/doq_compact/activity/activity.tcl --output $(MEASURE_DIR)/power_compact.txt
	python3 scripts/power_groups.py --label doq_lp --instances $(BUILD)/signoff/doq_lp/power/instances.tsv \
	  --activity $(BUILD)/signoff/doq_lp/activity/activity.tcl --gates --output $(MEASURE_DIR)/power_lp.txt
	python3 scripts/power_groups.py --label doq_lp1100 --instances $(BUILD)/signoff/doq_lp1100/power/instances.tsv \
	  --activity $(BUILD)/signoff/doq_lp1100/activity/activity.tcl --gates --estimate $(LP1100_POWER_ESTIMATE) \
	  --output $(MEASURE_DIR)/power_lp1100.txt

# The low-power derivative's 87.3 mW with its dynamic part scaled by 1.30 / 1.10
LP1100_POWER_ESTIMATE := 103

# Show that the table fails on a macro whose read clock has no activity, on an activity that is
# not a number, and on macro clock gates that the activity leaves out
power-groups-bad:
	mkdir -p $(MEASURE_DIR)
	! python3 scripts/power_groups.py --instances $(POWER_GROUPS_BAD)/instances.tsv --activity $(POWER_GROUPS_BAD)/activity.tcl \
	  --output $(MEASURE_DIR)/power_bad.txt > $(MEASURE_DIR)/power_bad.log 2>&1
	! python3 scripts/power_groups.py --instances $(POWER_GROUPS_BAD)/instances.tsv --activity $(POWER_GROUPS_BAD)/unparsed.tcl \
	  --output $(MEASURE_DIR)/power_bad.txt >> $(MEASURE_DIR)/power_bad.log 2>&1
	! python3 scripts/power_groups.py --instances $(POWER_GROUPS_BAD)/instances.tsv --activity $(POWER_GROUPS_BAD)/activity.tcl \
	  --gates --output $(MEASURE_DIR)/power_bad.txt >> $(MEASURE_DIR)/power_bad.log 2>&1
	cat $(MEASURE_DIR)/power_bad.log
	grep -qxF "power groups: FAIL u_capture.u_copy0_bank0.u_regfile: no activity on its clock pins" $(MEASURE_DIR)/power_bad.log
	grep -qF "unparsed.tcl: line 2 is not an activity" $(MEASURE_DIR)/power_bad.log
	grep -qxF "power groups: FAIL found enables of 0 and gated clocks of 0 macro clock gates, expected 32 each" \
	  $(MEASURE_DIR)/power_bad.log
	@echo "power groups failed on the three bad cases as expected"

# Speed derivative
# The derivative's RTL is the low-power derivative's with the patches of rtl/lp1100/ applied
# after the clock-gate patch, to a copy in $(LP1100_RTL_DIR) that design_lp1100.json names. It is
# synthesized and laid out at 1.10 ns (PERIOD, which the constraints read). A file of the copy
# is written only when its content changes.
LP1100_DIR := $(BUILD)/lp1100
LP1100_RTL_DIR := $(LP1100_DIR)/rtl
LP1100_PATCHES := $(LP_PATCH) $(sort $(wildcard rtl/lp1100/*.patch))
LP1100_RTL_FILES := $(addprefix $(LP1100_RTL_DIR)/,$(notdir $(RTL_FILES)))
LP1100_SYNTH_DIR := $(LP1100_DIR)/synth
LP1100_PERIOD := 1100

.PHONY: lp1100-rtl lp1100-synth
lp1100-rtl:
	@mkdir -p $(LP1100_RTL_DIR)
	@copy=$$(mktemp -d $(LP1100_DIR)/rtl.XXXXXX) && cp $(RTL_FILES) $$copy/ && \
	  for patch in $(LP1100_PATCHES); do \
	    patch -d $$copy -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; done && \
	  for file in $(notdir $(RTL_FILES)); do \
	    cmp -s $$copy/$$file $(LP1100_RTL_DIR)/$$file || cp $$copy/$$file $(LP1100_RTL_DIR)/$$file; \
	  done; status=$$?; rm -rf $$copy; exit $$status
	@echo "lp1100-rtl: the derivative's RTL in $(LP1100_RTL_DIR), patches $(LP1100_PATCHES)"

lp1100-synth: lp1100-rtl
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(LP1100_SYNTH_DIR) RTL_FILES="$(LP1100_RTL_FILES)" \
	  PERIOD=$(LP1100_PERIOD) SYNTH_VT="$(LP1100_SYNTH_VT)"
LP1100_SYNTH_VT ?= RVT LVT SLVT

# Synthesis is run again when its period or thresholds change, not only its files
$(LP1100_SYNTH_DIR)/$(TOP).v: $(LP1100_SYNTH_DIR)/settings.txt
$(LP1100_SYNTH_DIR)/settings.txt: FORCE
	@mkdir -p $(@D)
	@echo "PERIOD=$(LP1100_PERIOD) SYNTH_VT=$(LP1100_SYNTH_VT)" > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# The derivative's layout runs the low-power derivative's flow with the settings of
# flow/lp1100/config.mk on its own netlist: make lp1100-place, lp1100-final and so on.
LP1100_RESULTS := $(LP1100_DIR)/results/asap7/$(TOP)/base
LP1100_REPORTS := $(LP1100_DIR)/reports/asap7/$(TOP)/base
LP1100_PLACE_HOOKS := flow/lp/macro_gates.tcl flow/compact/scan_stitch.tcl flow/lp/port_buffers.tcl flow/place_checks.tcl \
  flow/compact/tie_merge.tcl
LP1100_CTS_HOOKS := flow/cts_pre.tcl flow/clock_report.tcl flow/figures.tcl flow/compact/cts_post.tcl \
  flow/compact/scan_reorder.tcl flow/compact/port_hold.tcl
LP1100_HOOKS := PNR_CONFIG=flow/lp1100/config.mk \
  PNR_CONFIG_BASE="flow/config.mk flow/compact/config.mk flow/lp/config.mk" \
  PNR_NETLIST=$(LP1100_SYNTH_DIR)/$(TOP).v SYNTH_DIR=$(LP1100_SYNTH_DIR) RTL_FILES="$(LP1100_RTL_FILES)" \
  PERIOD=$(LP1100_PERIOD) SYNTH_VT="$(LP1100_SYNTH_VT)" \
  PNR_PLACE_HOOKS="$(LP1100_PLACE_HOOKS)" PNR_CTS_HOOKS="$(LP1100_CTS_HOOKS)"

lp1100-%: lp1100-rtl
	$(MAKE) --no-print-directory $(LP1100_HOOKS) PNR_DIR=$(CURDIR)/$(LP1100_DIR) GROWTH_DIR=$(LP1100_DIR)/growth $*

# Derive the outline from the derivative's routed content at 52%
.PHONY: lp1100-outline
lp1100-outline:
	python3 scripts/derive_outline.py --def $(LP1100_DIR)/final/$(TOP).def --lef $(OUTLINE_LEFS) \
	  --output $(LP1100_DIR)/outline.txt

# Equivalence of the derivative's RTL with the low-power derivative's, which keeps every register
# The low-power derivative's synthesized netlist, proved equal to its own RTL in every sign-off,
# stands for that RTL. SYNTH_DIR points away from it, so that the proof never synthesizes the RTL
# under test into that netlist's place. Each bad case is the derivative's RTL with one patch of
# tests/cases/lp1100_bad.
LP1100_BAD_DIR := tests/cases/lp1100_bad
LP1100_LP_EQ = NETLIST=$(LP_SYNTH_DIR)/$(TOP).v EQ_STAGES=$(LP_SYNTH_DIR)/stages SYNTH_DIR=$(LP1100_DIR)/no_synth
lp1100_bad_rtl = $(addprefix $(LP1100_DIR)/bad_$(1)/,$(notdir $(RTL_FILES)))

.PHONY: equivalence-lp1100-rtl equivalence-lp1100-rtl-bad lp1100-bad-rtl-%
equivalence-lp1100-rtl: lp-synth lp1100-rtl
	$(MAKE) --no-print-directory equivalence $(LP1100_LP_EQ) RTL_FILES="$(LP1100_RTL_FILES)" EQ_DIR=$(BUILD)/eq_lp1100_rtl

lp1100-bad-rtl-%: lp1100-rtl
	rm -rf $(LP1100_DIR)/bad_$*
	mkdir -p $(LP1100_DIR)/bad_$*
	cp $(LP1100_RTL_FILES) $(LP1100_DIR)/bad_$*/
	patch -d $(LP1100_DIR)/bad_$* -p1 --no-backup-if-mismatch --quiet < $(LP1100_BAD_DIR)/$*.patch

# Show that the proof fails on an ungated register that takes the complement of its input
equivalence-lp1100-rtl-bad: lp-synth lp1100-bad-rtl-issue_data_inverted
	! $(MAKE) --no-print-directory equivalence $(LP1100_LP_EQ) RTL_FILES="$(call lp1100_bad_rtl,issue_data_inverted)" \
	  EQ_DIR=$(BUILD)/eq_lp1100_rtl_bad > $(LP1100_DIR)/eq_bad.log 2>&1
	cat $(LP1100_DIR)/eq_bad.log
	grep -q "^equivalence: FAIL" $(LP1100_DIR)/eq_bad.log
	@echo "equivalence-lp1100-rtl-bad: the proof failed on the inverted issue data register, as expected"

# Show that the assertion at the issue queue's entry gates fires on a gate that opens while its
# entry is empty and no op lands in it: the bad case holds load_when_done[2] at 1, the surviving
# mutant of the sign-off's draw of run 031. Every bench run must fail with the assertion's message.
LP1100_GATE_BAD := $(LP1100_DIR)/bad_gate_open

.PHONY: lp1100-gate-assert-bad
lp1100-gate-assert-bad: lp1100-bad-rtl-gate_open
	python3 -c 'import json, sys; design = json.load(open("design_lp1100.json")); \
	  design["files"] = [sys.argv[1] + "/" + name.split("/")[-1] for name in design["files"]]; \
	  json.dump(design, open(sys.argv[1] + "/design.json", "w"), indent=2)' $(LP1100_GATE_BAD)
	! python3 scripts/run_bench.py --design $(LP1100_GATE_BAD)/design.json --out $(LP1100_GATE_BAD)/bench \
	  > $(LP1100_GATE_BAD)/bench.log 2>&1
	cat $(LP1100_GATE_BAD)/bench.log
	grep -qx "0 passed, 12 failed, .* s of runs" $(LP1100_GATE_BAD)/bench.log
	for log in $(LP1100_GATE_BAD)/bench/test=*.log; do \
	  grep -q "entry 2 gate opens while the entry is empty and no op lands in it" "$$log" || { echo "missed in $$log"; exit 1; }; \
	done
	test $$(ls $(LP1100_GATE_BAD)/bench/test=*.log | wc -l) -eq 12
	@echo "lp1100-gate-assert-bad: the entry-gate assertion fired in all 12 runs, as expected"

# Comparison of the derivative's RTL with the frozen RTL, as for the low-power derivative, and its
# bad case with the entry that no longer lands
.PHONY: lp1100-compare lp1100-compare-bad
lp1100-compare: lp1100-rtl
	python3 scripts/compare_rtl.py --derivative $(LP1100_RTL_DIR) --out $(LP1100_DIR)/compare/lp1100 --jobs $(LP_COMPARE_JOBS)

lp1100-compare-bad: lp1100-bad-rtl-entry_land
	{ python3 scripts/compare_rtl.py --derivative $(LP1100_DIR)/bad_entry_land --out $(LP1100_DIR)/compare/bad \
	  --jobs $(LP_COMPARE_JOBS); echo $$? > $(LP1100_DIR)/compare_bad.status; } 2>&1 | tee $(LP1100_DIR)/compare_bad.log
	test "$$(cat $(LP1100_DIR)/compare_bad.status)" = 1
	grep -q "^compare: built derivative pass" $(LP1100_DIR)/compare_bad.log
	grep -q "^compare: test=workload,seed=1 .* MISMATCH at cycle [0-9]* (bench cycle [0-9]*): " $(LP1100_DIR)/compare_bad.log
	grep -q "^COMPARE FAIL" $(LP1100_DIR)/compare_bad.log
	@echo "lp1100-compare-bad: the comparison failed on the entry that no longer lands, as expected"

# The derivative's bench, whose workload log its measurement reads
LP1100_BENCH_LOG := $(LP1100_DIR)/bench/test=workload,seed=1.log

.PHONY: lp1100-bench
lp1100-bench: lp1100-rtl
	python3 scripts/run_bench.py --design design_lp1100.json --out $(LP1100_DIR)/bench

# Sign-off's early check on the derivative's placed design
.PHONY: lp1100-early
lp1100-early: lp1100-place
	signoff run signoff/doq_lp1100.toml --early $(LP1100_RESULTS)/3_place.def --out $(BUILD)/signoff_early_lp1100

# Own checks of the derivative: equivalence of the placed netlist and of the ECO stage's netlist
# with the derivative's RTL, the four-state reset check on its RTL and netlist, scan shift
# through the chains of the ECO stage's database, and its measurements, held to 52% within 0.3
# points. Each sub-make gets the derivative's period and thresholds, so that a synthesis that it
# finds out of date is run as lp1100-synth runs it.
LP1100_EQ = RTL_FILES="$(LP1100_RTL_FILES)" SYNTH_DIR=$(LP1100_SYNTH_DIR) PERIOD=$(LP1100_PERIOD) \
  SYNTH_VT="$(LP1100_SYNTH_VT)"
LP1100ECO_REPORTS = $(LP1100ECO_DIR)/reports/asap7/$(TOP)/$(lastword $(LP1100ECO_ROUNDS))

.PHONY: equivalence-lp1100 equivalence-lp1100-placed xcheck-lp1100 scan-sim-lp1100 measure-lp1100
equivalence-lp1100: lp1100-rtl
	$(MAKE) --no-print-directory equivalence $(LP1100_EQ) NETLIST=$(LP1100ECO_FINAL)/$(TOP).v EQ_DIR=$(BUILD)/eq_lp1100

equivalence-lp1100-placed: lp1100-rtl
	$(MAKE) --no-print-directory $(LP1100_DIR)/scan_placed/$(TOP)_placed.v SCAN_DIR=$(LP1100_DIR)/scan_placed \
	  SCAN_DB=$(LP1100_RESULTS)/3_place.odb
	$(MAKE) --no-print-directory equivalence $(LP1100_EQ) NETLIST=$(LP1100_DIR)/scan_placed/$(TOP)_placed.v \
	  EQ_DIR=$(BUILD)/eq_lp1100_placed

xcheck-lp1100: lp1100-rtl
	$(MAKE) --no-print-directory xcheck $(LP1100_EQ) XCHECK_DIR=$(LP1100_DIR)/xcheck XCHECK_NETLIST=$(LP1100_SYNTH_DIR)/$(TOP).v

scan-sim-lp1100:
	$(MAKE) --no-print-directory scan-sim SCAN_DIR=$(LP1100_DIR)/scan SCAN_DB=$(LP1100ECO_FINAL)/$(TOP).odb \
	  SCAN_TRACE_FLAGS="--port-ends fail"

measure-lp1100:
	test -s '$(LP1100_BENCH_LOG)' || $(MAKE) --no-print-directory lp1100-bench || echo "measure: the bench failed, its workload log is judged below"
	python3 scripts/measure.py --revision lp1100 --utilization-tolerance 0.3 --layout $(LP1100ECO_REPORTS)/6_final_checks.rpt \
	  --clock $(LP1100ECO_REPORTS)/6_final_clock.rpt --bench '$(LP1100_BENCH_LOG)' --output $(MEASURE_DIR)/figures_lp1100.txt

# Stage databases as DEF

NEEDED_COMMANDS += laypnr

GROWTH_DIR ?= $(BUILD)/growth

# Write one stage's database as DEF
# Only laypnr reads its own databases, so it writes each one out for the scripts that read DEF.
$(GROWTH_DIR)/%.def: $(PNR_RESULTS)/%.odb scripts/write_stage_def.tcl
	@mkdir -p $(@D)
	@echo "stages: $* as DEF, log in $(GROWTH_DIR)/$*.log"
	@STAGE_DB=$(abspath $<) STAGE_DEF=$(abspath $@) \
	  laypnr -exit -no_init -no_splash -threads 4 scripts/write_stage_def.tcl > $(GROWTH_DIR)/$*.log 2>&1 \
	  || { cat $(GROWTH_DIR)/$*.log; rm -f $@; exit 1; }
	@test -s $@

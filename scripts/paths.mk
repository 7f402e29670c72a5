# Worst path into each unit

# UNIT_STAGE names the stage whose database is timed, 4_place by default.
# The table goes to build/LEVEL/unit_paths/STAGE.tsv.
UNIT_STAGE ?= 4_place

# unit_paths LEVEL
define unit_paths
@mkdir -p $(BUILD)/$(1)/unit_paths
@$(call flow_env,$(1),unit_paths,$(UNIT_STAGE)) UNIT_PATHS_OUT=$(ROOT)/$(BUILD)/$(1)/unit_paths/$(UNIT_STAGE).tsv \
	$(call layout_run,scripts/unit_paths.tcl,$(BUILD)/$(1)/unit_paths/$(UNIT_STAGE).log,$(FLOW_THREADS_$(1))); \
	status=$$?; grep '^flow:' $(BUILD)/$(1)/unit_paths/$(UNIT_STAGE).log; exit $$status
endef

.PHONY: report-unit-paths report-unit-paths-lane report-unit-paths-top report-unit-paths-deep
report-unit-paths-lane: $(BUILD)/trg_lane/$(UNIT_STAGE)/trg_lane.odb
	$(call unit_paths,trg_lane)

report-unit-paths-top: $(BUILD)/lluta_trg/$(UNIT_STAGE)/lluta_trg.odb
	$(call unit_paths,lluta_trg)

report-unit-paths-deep: $(BUILD)/lluta_trg_deep/$(UNIT_STAGE)/lluta_trg_deep.odb
	$(call unit_paths,lluta_trg_deep)

report-unit-paths: report-unit-paths-lane report-unit-paths-top

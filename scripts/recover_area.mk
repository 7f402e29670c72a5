# Area recovery on copies of the routed levels

# The steps of RECOVER_STEP run in turn on a copy of the finished level of
# RECOVER_FROM. What they changed is routed again, and the result is timed
# in every scene.
RECOVER_LEVEL ?= lluta_trg
RECOVER_STEP ?= none
RECOVER_NAME ?= $(RECOVER_STEP)
RECOVER_FROM ?= $(BUILD)
RECOVER_TIE_LOADS ?= 8
RECOVER_TIE_REACH ?= 20
RECOVER_PERCENT ?= 100
RECOVER_SETUP_MARGIN ?= 0.05
RECOVER_HOLD_SPARE ?= 0.02
RECOVER_HOLD_MARGIN ?= 0.1
RECOVER := $(BUILD)/recover/$(RECOVER_LEVEL)/$(RECOVER_NAME)

.PHONY: recover-area
recover-area:
	@rm -rf $(RECOVER) && mkdir -p $(RECOVER)/base
	@cp $(RECOVER_FROM)/$(RECOVER_LEVEL)/7_finish/$(RECOVER_LEVEL).odb $(RECOVER)/base/
	@echo "recover: $(RECOVER_LEVEL) $(RECOVER_STEP) on a copy of $(RECOVER_FROM)/$(RECOVER_LEVEL)/7_finish"
	@log=$(RECOVER)/recover.log; \
	RECOVER_STEP="$(RECOVER_STEP)" RECOVER_TIE_LOADS=$(RECOVER_TIE_LOADS) \
	RECOVER_TIE_REACH=$(RECOVER_TIE_REACH) RECOVER_PERCENT=$(RECOVER_PERCENT) \
	RECOVER_SETUP_MARGIN=$(RECOVER_SETUP_MARGIN) RECOVER_HOLD_SPARE=$(RECOVER_HOLD_SPARE) \
	RECOVER_HOLD_MARGIN=$(RECOVER_HOLD_MARGIN) \
	FLOW_ROOT=$(ROOT) FLOW_LEVEL=$(RECOVER_LEVEL) FLOW_STAGE=recover FLOW_RESULTS=$(ROOT)/$(RECOVER) \
	FLOW_NETLIST=$(ROOT)/$(FLOW_NETLIST_$(RECOVER_LEVEL)) FLOW_SDC=$(ROOT)/$(FLOW_SDC_$(RECOVER_LEVEL)) \
	FLOW_PREVIOUS=$(ROOT)/$(RECOVER)/base/$(RECOVER_LEVEL).odb \
	$(call layout_run,scripts/recover_area.tcl,$$log,$(THREADS)); \
	status=$$?; grep '^flow:' $$log; \
	if [ $$status -ne 0 ]; then grep -v '^flow:' $$log | tail -25; fi; exit $$status

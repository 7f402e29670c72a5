# Own checks of a changed top

# The changed top is read from build/lluta_trg/change/CHANGE/ beside the base
# partition, the change's sign-off run and the change's own constraints. A
# change with an RTL patch is judged against the patched RTL in its copy,
# which make change-synth writes. No rule here rebuilds a base stage or the
# change, so a missing input fails its check.
CHANGE_CHECKS = $(BUILD)/checks/change/$(CHANGE)
CHANGE_TOP_RUN ?= $(BUILD)/signoff/lluta_trg.$(subst /,_,$(CHANGE))
CHANGE_TOP_NETLIST ?= $(TOP_CHANGE)/lluta_trg.v
CHANGE_TOP_DEF ?= $(TOP_CHANGE)/final.def
CHANGE_TOP_SPEF ?= $(TOP_CHANGE)/after.spef
CHANGE_LANE_NETLIST ?= $(BUILD)/trg_lane/7_finish/trg_lane.v
CHANGE_LANE_DEF ?= $(BUILD)/trg_lane/final.def
CHANGE_SDC_func ?= $(wildcard $(ROOT)/eco/$(CHANGE)/lluta_trg.func.sdc)
CHANGE_SDC_shift ?= $(wildcard $(ROOT)/eco/$(CHANGE)/lluta_trg.shift.sdc)

# Where the RTL of the change lies
change_patched = $(wildcard eco/$(CHANGE)/rtl.patch)
change_rtl_root = $(if $(change_patched),$(CHANGE_COPY),$(ROOT))
change_rtl_build = $(if $(change_patched),build/change/$(CHANGE),$(BUILD))
change_sdc = $(foreach mode,func shift,$(if $(CHANGE_SDC_$(mode)),EXTRA_SDC_$(mode)="$(CHANGE_SDC_$(mode))"))

# change_rtl_make NAME TARGET VARIABLES
# The target runs in the copy. Its synthesized netlist is never remade here,
# since the change's sign-off names it.
define change_rtl_make
@test -f $(change_rtl_root)/Makefile || { echo "$(1): FAIL no copy of the patched RTL in $(change_rtl_root)" \
	"(make change-synth CHANGE=$(CHANGE), or give CHANGE_COPY)"; exit 1; }
$(MAKE) -C $(change_rtl_root) --no-print-directory BUILD=$(change_rtl_build) \
	-o $(change_rtl_build)/synth/lluta_trg/synth.v $(3) $(2)
endef

.PHONY: equiv-top-change check-four-state-change four-state-spares-change check-scan-change \
	check-flat-timing-change report-hold-modes-change report-hold-gap-change report-offset-paths-change \
	report-cell-classes-change check-targets-change own-checks-change

# Equivalence of the changed netlist with the patched RTL
equiv-top-change:
	@test -s $(CHANGE_TOP_NETLIST) || { echo "equiv-top-change: FAIL no netlist $(CHANGE_TOP_NETLIST)"; exit 1; }
	$(call change_rtl_make,equiv-top-change,equiv-top-final,EQUIV=$(abspath $(CHANGE_CHECKS))/equiv TOP_FINAL_NETLIST=$(abspath $(CHANGE_TOP_NETLIST)))

# Four-state simulation of the patched RTL
check-four-state-change:
	$(call change_rtl_make,check-four-state-change,check-four-state,CHECKS=$(abspath $(CHANGE_CHECKS)))

# Spare flip-flops of the changed netlist through both resets
four-state-spares-change:
	@$(MAKE) --no-print-directory four-state-spares-top CHECKS=$(CHANGE_CHECKS) FOUR_STATE_SPARES_TOP=$(CHANGE_TOP_NETLIST) \
	  FOUR_STATE_SPARES_LANE=$(CHANGE_LANE_NETLIST)

# Scan shift and capture through the routed levels
# The partition's routed netlist goes with the routed top, and the scan_en
# tree is timed on the routed DEFs.
check-scan-change:
	@python3 scripts/check_scan.py --lane $(CHANGE_LANE_NETLIST) --top $(CHANGE_TOP_NETLIST) --smp-period $(SMP_PERIOD_lluta_trg) \
	  --lane-def $(CHANGE_LANE_DEF) --top-def $(CHANGE_TOP_DEF) --lane-lef $(SCAN_LANE_LEF) \
	  --lane-routed-def $(CHANGE_LANE_DEF) --top-routed-def $(CHANGE_TOP_DEF) \
	  --out $(CHANGE_CHECKS)/scan --threads $(THREADS)

# Flat timing from the change's sign-off run and the partition's own run
check-flat-timing-change:
	@FLAT_OUT=$(abspath $(CHANGE_CHECKS))/flat_timing FLAT_TOP_RUN=$(abspath $(CHANGE_TOP_RUN)) $(change_sdc) \
	  bash scripts/check_flat_timing.sh

# Hold cells by mode, hold gap and SRAM paths of the changed top
report-hold-modes-change:
	@$(MAKE) --no-print-directory report-hold-modes CHECKS=$(CHANGE_CHECKS) HOLD_MODES_LEVELS=lluta_trg \
	  HOLD_MODES_RUN_lluta_trg=$(abspath $(CHANGE_TOP_RUN)) $(change_sdc)

report-hold-gap-change:
	@$(MAKE) --no-print-directory report-hold-gap CHECKS=$(CHANGE_CHECKS) HOLD_GAP_LEVELS=lluta_trg \
	  HOLD_GAP_STAGE_lluta_trg=change/$(CHANGE) HOLD_GAP_SPEF_lluta_trg=$(CHANGE_TOP_SPEF) \
	  HOLD_GAP_RUN_lluta_trg=$(CHANGE_TOP_RUN) $(change_sdc)

report-offset-paths-change:
	@$(MAKE) --no-print-directory report-offset-paths CHECKS=$(CHANGE_CHECKS) OFFSET_LEVELS=lluta_trg \
	  OFFSET_RUN_lluta_trg=$(abspath $(CHANGE_TOP_RUN)) $(change_sdc)

# Cells by class at every stage of the top and after the change
report-cell-classes-change:
	@$(MAKE) --no-print-directory report-cell-classes CHECKS=$(CHANGE_CHECKS) CELL_CLASSES_LEVELS=lluta_trg \
	  CELL_CLASSES_STAGES="$(CELL_CLASSES_STAGES) change/$(CHANGE)"

# Layout targets of the changed top, with the spares that the change used
check-targets-change:
	@python3 scripts/check_targets.py --lluta_trg-def $(CHANGE_TOP_DEF) --lluta_trg-report $(CHANGE_TOP_RUN)/report.json \
	  --lluta_trg-change eco/$(CHANGE)/lluta_trg.change

# Every check above, each to its end
CHANGE_CHECK_TARGETS := equiv-top-change check-four-state-change four-state-spares-change check-scan-change \
	check-flat-timing-change report-hold-modes-change report-hold-gap-change report-offset-paths-change \
	report-cell-classes-change check-targets-change

own-checks-change:
	@mkdir -p $(CHANGE_CHECKS); rm -f $(CHANGE_CHECKS)/results.txt; \
	for target in $(CHANGE_CHECK_TARGETS); do \
	  echo "own-checks-change: make $$target CHANGE=$(CHANGE)"; \
	  if $(MAKE) --no-print-directory $$target; then result=PASS; else result=FAIL; fi; \
	  echo "$$result $$target" >> $(CHANGE_CHECKS)/results.txt; \
	done; \
	echo "own-checks-change: $(CHANGE) on $(CHANGE_TOP_RUN)"; \
	sed 's/^/own-checks-change: /' $(CHANGE_CHECKS)/results.txt; \
	! grep -q '^FAIL' $(CHANGE_CHECKS)/results.txt

# Own checks of what sign-off does not measure

CHECKS := $(BUILD)/checks
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# Top that the checks read
# TOP_LEVEL=lluta_trg_deep reads the deep-delay top instead, as make
# own-checks-deep does. A top's delay-line RAM comes from its layout settings.
TOP_LEVEL ?= lluta_trg
TOP_RTL_lluta_trg := rtl/rtl.f
TOP_RTL_lluta_trg_deep := rtl/rtl_deep.f
SMP_PERIOD_lluta_trg := 6.666
SMP_PERIOD_lluta_trg_deep := 7.5
level_macros = $(shell tclsh scripts/level_macros.tcl $(1))
top_rtl = $(or $(TOP_RTL_$(TOP_LEVEL)),$(error no RTL list for TOP_LEVEL $(TOP_LEVEL)))
top_period = $(or $(SMP_PERIOD_$(TOP_LEVEL)),$(error no clk_smp period for TOP_LEVEL $(TOP_LEVEL)))
top_ram = $(or $(call level_macros,$(TOP_LEVEL)),$(error no macros for TOP_LEVEL $(TOP_LEVEL)))
top_defines = +define+LLUTA_TOP=$(TOP_LEVEL) +define+LLUTA_SMP_PERIOD=$(top_period)

.PHONY: check-four-state check-bank-reads check-scan check-targets check-flat-timing own-checks

own-checks: check-four-state check-four-state-spares check-bank-reads check-scan check-targets check-flat-timing equiv-lane-final equiv-top-final \
	report-hold-modes report-offset-paths report-hold-gap report-cell-classes check-top-pins

# Own checks of the deep-delay top with the base partition
# Each check runs on lluta_trg_deep to its end and writes to
# build/checks/lluta_trg_deep/. The layouts and netlists they read are
# never remade here, so a missing one fails its check.
DEEP_CHECKS := $(CHECKS)/lluta_trg_deep
DEEP_CHECK_TARGETS := check-floorplan-placed check-top-pins check-four-state check-four-state-spares check-scan \
	check-targets check-flat-timing equiv-deep-final report-hold-modes report-offset-paths report-hold-gap \
	report-cell-classes
DEEP_KEPT := $(BUILD)/trg_lane/placed.v $(BUILD)/lluta_trg_deep/4_place/lluta_trg_deep.odb \
	$(BUILD)/lluta_trg_deep/final.def $(BUILD)/synth/lluta_trg_deep/synth.v

# A dry run (make -n) still runs the recursive calls, whose own dry runs
# all succeed, so it stops here instead of writing a results file.
.PHONY: own-checks-deep
own-checks-deep:
	@$(if $(findstring n,$(firstword -$(MAKEFLAGS))),echo "own-checks-deep: dry run of $(DEEP_CHECK_TARGETS)"; exit 0;) \
	mkdir -p $(DEEP_CHECKS); rm -f $(DEEP_CHECKS)/results.txt; \
	for target in $(DEEP_CHECK_TARGETS); do \
	  echo "own-checks-deep: make $$target"; \
	  if $(MAKE) --no-print-directory $$target TOP_LEVEL=lluta_trg_deep CHECKS=$(DEEP_CHECKS) \
	    EQUIV=$(abspath $(DEEP_CHECKS))/equiv $(addprefix -o ,$(DEEP_KEPT)); then result=PASS; else result=FAIL; fi; \
	  echo "$$result $$target" >> $(DEEP_CHECKS)/results.txt; \
	done; \
	sed 's/^/own-checks-deep: /' $(DEEP_CHECKS)/results.txt; \
	! grep -q '^FAIL' $(DEEP_CHECKS)/results.txt

# Floorplan and scan of the placed top, read from its DEF
# FLOORPLAN_DEF names another DEF.
FLOORPLAN_DEF ?= $(BUILD)/$(TOP_LEVEL)/4_place/$(TOP_LEVEL).def

.PHONY: check-floorplan-placed
check-floorplan-placed:
	@test -s $(FLOORPLAN_DEF) || { echo "check-floorplan: FAIL no placed layout $(FLOORPLAN_DEF)"; exit 1; }
	@mkdir -p $(CHECKS)/floorplan; log=$(CHECKS)/floorplan/$(TOP_LEVEL).log; \
	CHECK_ROOT=$(ROOT) CHECK_LEVEL=$(TOP_LEVEL) CHECK_DEF=$(abspath $(FLOORPLAN_DEF)) \
	  $(call picture_run,scripts/check_floorplan.tcl,$$log); \
	status=$$?; grep '^check:' $$log; \
	if [ $$status -ne 0 ] && ! grep -q '^check: $(TOP_LEVEL) FAILED' $$log; then \
	  grep -i error $$log | head -3; echo "check: FAIL the session stopped, see $$log"; \
	fi; exit $$status

# Four-state simulation of the top through both resets
# FOUR_STATE_PATCH names a patch that is applied to a copy of the RTL.
FOUR_STATE := $(CHECKS)/four_state
FOUR_STATE_PATCH ?=
FOUR_STATE_FILES = \
	$(SRAM_MODELS)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SRAM_MODELS)/$(top_ram).v \
	$(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	tb/cells/sg13g2_slgcp_1.v tb/cells/sg13g2_mux2_2.v tests/four_state/four_state_tb.sv

check-four-state:
	@rm -rf $(FOUR_STATE) && mkdir -p $(FOUR_STATE)
	$(if $(FOUR_STATE_PATCH),@cp -r rtl $(FOUR_STATE)/rtl && patch -s -d $(FOUR_STATE) -p1 < $(FOUR_STATE_PATCH) \
	  && echo "check-four-state: RTL patched with $(FOUR_STATE_PATCH)")
	@sed 's|^|$(if $(FOUR_STATE_PATCH),$(FOUR_STATE)/)|' $(top_rtl) > $(FOUR_STATE)/files.f
	@printf '%s\n' $(top_defines) $(FOUR_STATE_FILES) >> $(FOUR_STATE)/files.f
	@echo "check-four-state: simulating the RTL of $(TOP_LEVEL)"
	@set -o pipefail; $(call four_state_run,$(FOUR_STATE)/files.f,four_state_tb) 2>&1 \
	  | tee $(FOUR_STATE)/run.log | grep --line-buffered '^four_state:'; status=$$?; \
	if [ $$status -eq 0 ] && [ "$$(grep '^four_state:' $(FOUR_STATE)/run.log | tail -1)" = "four_state: PASS" ]; then \
	  echo "check-four-state: PASS"; \
	else \
	  grep -i 'error' $(FOUR_STATE)/run.log | head -5; \
	  echo "check-four-state: FAIL (exit $$status, log $(FOUR_STATE)/run.log)"; exit 1; \
	fi

# Spare flip-flops of the final netlists through both resets
# The partition runs alone, then the top with its four partitions.
# FOUR_STATE_SPARES_LANE and FOUR_STATE_SPARES_TOP name other netlists.
FOUR_STATE_SPARES := $(CHECKS)/four_state_spares
FOUR_STATE_SPARES_LANE ?= $(BUILD)/trg_lane/7_finish/trg_lane.v
FOUR_STATE_SPARES_TOP ?= $(BUILD)/$(TOP_LEVEL)/7_finish/$(TOP_LEVEL).v
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
FOUR_STATE_SPARES_FILES = $(CELL_MODELS)/sg13g2_udp.v $(CELL_MODELS)/sg13g2_stdcell.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SRAM_MODELS)/$(top_ram).v \
	$(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# four_state_spares NAME PROBES NETLISTS
define four_state_spares
	@folder=$(FOUR_STATE_SPARES)/$(1); mkdir -p $$folder; \
	for netlist in $(3); do \
	  [ -f $$netlist ] || { echo "check-four-state-spares: FAIL no netlist $$netlist"; exit 1; }; \
	done; \
	python3 tests/four_state/spare_probes.py $(2) --out $$folder/spare_probes.svh || exit 1; \
	printf '%s\n' +incdir+$$folder +define+LLUTA_SMP_PERIOD=$(top_period) $(FOUR_STATE_SPARES_FILES) $(3) \
	  tests/four_state/four_state_spares_tb.sv > $$folder/files.f; \
	echo "check-four-state-spares: simulating $(1) from $(3)"; \
	set -o pipefail; $(call four_state_gates_run,$$folder/files.f,four_state_spares_tb) 2>&1 \
	  | tee $$folder/run.log | grep --line-buffered '^four_state_spares:'; status=$$?; \
	if [ $$status -eq 0 ] && [ "$$(grep '^four_state_spares:' $$folder/run.log | tail -1)" = "four_state_spares: PASS" ]; then \
	  echo "check-four-state-spares: $(1) PASS"; \
	else \
	  echo "check-four-state-spares: $(1) FAIL (exit $$status, log $$folder/run.log)"; exit 1; \
	fi
endef

.PHONY: check-four-state-spares
check-four-state-spares:
	@rm -rf $(FOUR_STATE_SPARES)
	@status=0; \
	$(MAKE) --no-print-directory four-state-spares-lane || status=1; \
	$(MAKE) --no-print-directory four-state-spares-top || status=1; \
	if [ $$status -eq 0 ]; then echo "check-four-state-spares: PASS"; else echo "check-four-state-spares: FAIL"; fi; \
	exit $$status

.PHONY: four-state-spares-lane four-state-spares-top
four-state-spares-lane:
	$(call four_state_spares,trg_lane,--top trg_lane=$(FOUR_STATE_SPARES_LANE),$(FOUR_STATE_SPARES_LANE))

four-state-spares-top:
	$(call four_state_spares,$(TOP_LEVEL),--top $(TOP_LEVEL)=$(FOUR_STATE_SPARES_TOP) --partition trg_lane=$(FOUR_STATE_SPARES_LANE),\
	  $(FOUR_STATE_SPARES_LANE) $(FOUR_STATE_SPARES_TOP))

# Coefficient bank reads of the partition against release 1.0's edges
# BANK_READS_PATCH names a patch that is applied to a copy of the RTL.
# BANK_READS_VERILATOR=1 runs the same test in Verilator instead.
BANK_READS := $(CHECKS)/bank_reads
BANK_READS_PATCH ?=
BANK_READS_VERILATOR ?=
BANK_READS_FILES := \
	$(SRAM_MODELS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	tb/cells/sg13g2_slgcp_1.v tb/cells/sg13g2_mux2_2.v tests/bank_reads/bank_reads_tb.sv
bank_reads_verilator = verilator --binary --timing -j $(THREADS) -DFUNCTIONAL -Wno-fatal --top-module $(2) \
	-f $(1) --Mdir $(BANK_READS)/verilator > $(BANK_READS)/verilator.log 2>&1 && $(BANK_READS)/verilator/V$(2)

check-bank-reads:
	@rm -rf $(BANK_READS) && mkdir -p $(BANK_READS)
	$(if $(BANK_READS_PATCH),@cp -r rtl $(BANK_READS)/rtl && patch -s -d $(BANK_READS) -p1 < $(BANK_READS_PATCH) \
	  && echo "check-bank-reads: RTL patched with $(BANK_READS_PATCH)")
	@sed 's|^|$(if $(BANK_READS_PATCH),$(BANK_READS)/)|' rtl/rtl.f > $(BANK_READS)/files.f
	@printf '%s\n' $(BANK_READS_FILES) >> $(BANK_READS)/files.f
	@echo "check-bank-reads: simulating the coefficient banks of trg_lane$(if $(BANK_READS_VERILATOR), in Verilator)"
	@set -o pipefail; $(call $(if $(BANK_READS_VERILATOR),bank_reads_verilator,bank_reads_run),$(BANK_READS)/files.f,bank_reads_tb) 2>&1 \
	  | tee $(BANK_READS)/run.log | grep --line-buffered '^bank_reads:'; status=$$?; \
	if [ $$status -eq 0 ] && [ "$$(grep '^bank_reads:' $(BANK_READS)/run.log | tail -1)" = "bank_reads: PASS" ]; then \
	  echo "check-bank-reads: PASS"; \
	else \
	  echo "check-bank-reads: FAIL (exit $$status, log $(BANK_READS)/run.log)"; exit 1; \
	fi

# Scan shift through every chain and capture at several clock phases
SCAN_LANE_NETLIST ?= $(BUILD)/trg_lane/placed.v
SCAN_TOP_NETLIST ?= $(BUILD)/$(TOP_LEVEL)/4_place/$(TOP_LEVEL).v
SCAN_LANE_DEF ?= $(BUILD)/trg_lane/4_place/trg_lane.def
SCAN_TOP_DEF ?= $(BUILD)/$(TOP_LEVEL)/4_place/$(TOP_LEVEL).def

SCAN_LANE_LEF ?= $(BUILD)/trg_lane/final/views/trg_lane.lef

# The untimed D pins of shift are proven on the routed levels. SCAN_SHIFT_PATCH
# names a patch that is applied to a copy of the constraints.
SCAN_LANE_ROUTED_DEF ?= $(BUILD)/trg_lane/final.def
SCAN_TOP_ROUTED_DEF ?= $(BUILD)/$(TOP_LEVEL)/final.def
SCAN_SHIFT_PATCH ?=

# Build the placed netlists first, so that a clean checkout can run it
check-scan: $(BUILD)/trg_lane/placed.v $(BUILD)/$(TOP_LEVEL)/4_place/$(TOP_LEVEL).odb
	@python3 scripts/check_scan.py --lane $(SCAN_LANE_NETLIST) --top $(SCAN_TOP_NETLIST) \
	  --top-level $(TOP_LEVEL) --smp-period $(top_period) \
	  --lane-def $(SCAN_LANE_DEF) --top-def $(SCAN_TOP_DEF) --lane-lef $(SCAN_LANE_LEF) \
	  --lane-routed-def $(SCAN_LANE_ROUTED_DEF) --top-routed-def $(SCAN_TOP_ROUTED_DEF) \
	  $(if $(SCAN_SHIFT_PATCH),--shift-patch $(abspath $(SCAN_SHIFT_PATCH))) \
	  --out $(CHECKS)/scan --threads $(THREADS)

# Hold cells, utilization, channels, spare cells and the levels' summed IR drop
# Each level's latest layout is read unless TARGETS_<LEVEL>_DEF names one.
TARGETS_LANE_DEF ?=
TARGETS_TOP_DEF ?=
TARGETS_LANE_REPORT ?=
TARGETS_TOP_REPORT ?=

check-targets:
	@python3 scripts/check_targets.py --top $(TOP_LEVEL) \
	  $(if $(TARGETS_LANE_DEF),--trg_lane-def $(TARGETS_LANE_DEF)) \
	  $(if $(TARGETS_TOP_DEF),--$(TOP_LEVEL)-def $(TARGETS_TOP_DEF)) \
	  $(if $(TARGETS_LANE_REPORT),--trg_lane-report $(TARGETS_LANE_REPORT)) \
	  $(if $(TARGETS_TOP_REPORT),--$(TOP_LEVEL)-report $(TARGETS_TOP_REPORT))

# Flat timing of both levels from the sign-off runs' netlists and parasitics
# FLAT_TOP_RUN and FLAT_LANE_RUN name other sign-off runs than
# build/signoff/<level>.full, and FLAT_TOP_NETLIST, FLAT_LANE_NETLIST,
# FLAT_TOP_SPEF and FLAT_LANE_SPEF single files.
check-flat-timing:
	@FLAT_TOP_LEVEL=$(TOP_LEVEL) FLAT_OUT=$${FLAT_OUT:-$(abspath $(CHECKS))/flat_timing} bash scripts/check_flat_timing.sh

# Hold cells of each level split by the mode whose hold they mend
# Each level's sign-off run gives the routed database and parasitics, and
# every mode and corner is timed in a session of its own. HOLD_MODES_LEVELS
# names fewer levels and HOLD_MODES_RUN_<level> another sign-off run.
HOLD_MODES := $(CHECKS)/hold_modes
HOLD_MODES_LEVELS ?= trg_lane $(TOP_LEVEL)
HOLD_MODES_RUN_trg_lane ?= $(ROOT)/$(BUILD)/signoff/trg_lane.full
HOLD_MODES_RUN_lluta_trg ?= $(ROOT)/$(BUILD)/signoff/lluta_trg.full
HOLD_MODES_RUN_lluta_trg_deep ?= $(ROOT)/$(BUILD)/signoff/lluta_trg_deep.full

.PHONY: report-hold-modes
report-hold-modes:
	@rm -rf $(HOLD_MODES); status=0; \
	for entry in $(foreach level,$(HOLD_MODES_LEVELS),$(level):$(HOLD_MODES_RUN_$(level))); do \
	  level=$${entry%%:*}; run=$${entry#*:}; \
	  mkdir -p $(HOLD_MODES)/$$level; \
	  for mode in func shift; do for corner in fast slow; do \
	    HOLD_ROOT=$(ROOT) HOLD_LEVEL=$$level HOLD_MODE=$$mode HOLD_CORNER=$$corner HOLD_RUN=$$run \
	    HOLD_OUT=$(HOLD_MODES)/$$level/$$mode.$$corner.tsv \
	    openroad -no_init -no_splash -threads 1 -exit scripts/hold_modes.tcl \
	      > $(HOLD_MODES)/$$level/$$mode.$$corner.log 2>&1 & \
	  done; done; wait; \
	  grep -h '^hold-modes:' $(HOLD_MODES)/$$level/*.log; \
	  python3 scripts/hold_modes.py --level $$level --folder $(HOLD_MODES)/$$level || status=1; \
	done; exit $$status

# Hold slack of the flow's own timing against sign-off's
# Each level's finished database is timed on the flow's extraction, and its
# fast-corner endpoints are compared with those of build/signoff/<level>.full
# or of the run that HOLD_GAP_RUN_<level> names. HOLD_GAP_STAGE_<level>
# names another database under build/<level>/, HOLD_GAP_SPEF_<level> its
# extraction and HOLD_GAP_LEVELS fewer levels.
HOLD_GAP := $(CHECKS)/hold_gap
HOLD_GAP_LEVELS ?= trg_lane $(TOP_LEVEL)
HOLD_GAP_STAGE_trg_lane ?= 7_finish
HOLD_GAP_STAGE_lluta_trg ?= 7_finish
HOLD_GAP_STAGE_lluta_trg_deep ?= 7_finish
HOLD_GAP_SPEF_trg_lane ?= $(BUILD)/trg_lane/final/views/trg_lane.spef
HOLD_GAP_SPEF_lluta_trg ?= $(BUILD)/lluta_trg/7_finish/lluta_trg.spef
HOLD_GAP_SPEF_lluta_trg_deep ?= $(BUILD)/lluta_trg_deep/7_finish/lluta_trg_deep.spef

# hold_gap LEVEL
define hold_gap
	@echo "hold-gap: timing $(1) in the flow"
	@mkdir -p $(HOLD_GAP)/$(1); $(call flow_env,$(1),$(HOLD_GAP_STAGE_$(1)),$(HOLD_GAP_STAGE_$(1))) FLOW_RESULTS=$(abspath $(HOLD_GAP))/$(1) \
	  HOLD_GAP_SPEF=$(abspath $(HOLD_GAP_SPEF_$(1))) $(call layout_run,scripts/hold_gap.tcl,$(HOLD_GAP)/$(1).log,4) \
	  || { tail -5 $(HOLD_GAP)/$(1).log; exit 1; }
	@python3 scripts/hold_gap.py --log $(HOLD_GAP)/$(1).log --run $(or $(HOLD_GAP_RUN_$(1)),$(BUILD)/signoff/$(1).full) --level $(1)
endef

.PHONY: report-hold-gap
report-hold-gap:
	@rm -rf $(HOLD_GAP)
	$(if $(filter trg_lane,$(HOLD_GAP_LEVELS)),$(call hold_gap,trg_lane))
	$(if $(filter lluta_trg,$(HOLD_GAP_LEVELS)),$(call hold_gap,lluta_trg))
	$(if $(filter lluta_trg_deep,$(HOLD_GAP_LEVELS)),$(call hold_gap,lluta_trg_deep))

# Read and input slacks of each SRAM beside its scheduled offset
# Every SRAM must give all four slacks at both corners. OFFSET_LEVELS names
# fewer levels and OFFSET_RUN_<level> another sign-off run.
OFFSET_PATHS := $(CHECKS)/offset_paths
OFFSET_RUNS ?= $(ROOT)/$(BUILD)/signoff
OFFSET_LEVELS ?= trg_lane $(TOP_LEVEL)
OFFSET_RUN_trg_lane ?= $(OFFSET_RUNS)/trg_lane.full
OFFSET_RUN_lluta_trg ?= $(OFFSET_RUNS)/lluta_trg.full
OFFSET_RUN_lluta_trg_deep ?= $(OFFSET_RUNS)/lluta_trg_deep.full

.PHONY: report-offset-paths
report-offset-paths:
	@rm -rf $(OFFSET_PATHS) && mkdir -p $(OFFSET_PATHS); status=0; \
	for entry in $(foreach level,$(OFFSET_LEVELS),$(level):$(OFFSET_RUN_$(level))); do for corner in slow fast; do \
	  level=$${entry%%:*}; \
	  OFFSET_ROOT=$(ROOT) OFFSET_LEVEL=$$level OFFSET_CORNER=$$corner OFFSET_RUN=$${entry#*:} \
	  OFFSET_OUT=$(OFFSET_PATHS)/$$level.$$corner.tsv \
	  openroad -no_init -no_splash -threads 1 -exit scripts/offset_paths.tcl \
	    > $(OFFSET_PATHS)/$$level.$$corner.log 2>&1 & \
	done; done; wait; \
	echo "offset-paths: level corner sram read_setup read_hold input_setup input_hold"; \
	for level in $(OFFSET_LEVELS); do for corner in slow fast; do \
	  table=$(OFFSET_PATHS)/$$level.$$corner.tsv; \
	  if [ ! -s $$table ] || [ $$(wc -l < $$table) -ne 4 ] || grep -q -P '\t-(\t|$$)' $$table; then \
	    echo "offset-paths: FAIL $$level $$corner: no complete table, see $(OFFSET_PATHS)/$$level.$$corner.log"; status=1; \
	  else \
	    sed "s/^/offset-paths: $$level $$corner /" $$table; \
	  fi; \
	done; done; exit $$status

# Hold cells that the constraints still need
# Each mode is timed in an OpenROAD session of its own on the routed DEF with
# the flow's corners and extraction. A cell is spare where its worst hold path
# keeps the flow's margin without the hold cells on it. HOLD_UNTIMED_SDC names
# another folder of constraints.
HOLD_UNTIMED := $(CHECKS)/hold_untimed
HOLD_UNTIMED_SDC ?= $(ROOT)/constraints
HOLD_UNTIMED_SPEF_trg_lane := $(BUILD)/trg_lane/final/views/trg_lane.spef
HOLD_UNTIMED_SPEF_lluta_trg := $(BUILD)/lluta_trg/7_finish/lluta_trg.spef

.PHONY: report-hold-untimed
report-hold-untimed:
	@rm -rf $(HOLD_UNTIMED); status=0; \
	for entry in trg_lane:$(HOLD_UNTIMED_SPEF_trg_lane) lluta_trg:$(HOLD_UNTIMED_SPEF_lluta_trg); do \
	  level=$${entry%%:*}; mkdir -p $(HOLD_UNTIMED)/$$level; \
	  for mode in func shift; do \
	    HOLD_ROOT=$(ROOT) HOLD_LEVEL=$$level HOLD_DEF=$(ROOT)/$(BUILD)/$$level/final.def \
	    HOLD_SPEF=$(ROOT)/$${entry#*:} HOLD_SDC=$(HOLD_UNTIMED_SDC)/$$level.$$mode.sdc \
	    HOLD_OUT=$(HOLD_UNTIMED)/$$level/$$mode.tsv \
	    openroad -no_init -no_splash -threads 1 -exit scripts/hold_cells_untimed.tcl \
	      > $(HOLD_UNTIMED)/$$level/$$mode.log 2>&1 & \
	  done; wait; \
	  grep -h '^flow:' $(HOLD_UNTIMED)/$$level/*.log; \
	  python3 scripts/hold_cells_untimed.py --level $$level --folder $(HOLD_UNTIMED)/$$level || status=1; \
	done; exit $$status

# Placed cells of each level by class, stage by stage
# CELL_CLASSES_BUILD names another build folder to read, CELL_CLASSES_LEVELS
# fewer levels and CELL_CLASSES_STAGES other stage folders of each level, the
# last of which gives the class table. CELL_CLASSES_FAULT=1 renames one added
# cell and CELL_CLASSES_FAULT=spare drops one spare cell from the routed
# stages, either of which must fail the report.
CELL_CLASSES := $(CHECKS)/cell_classes
CELL_CLASSES_BUILD ?= $(BUILD)
CELL_CLASSES_LEVELS ?= trg_lane $(TOP_LEVEL)
CELL_CLASSES_STAGES ?= 1_floorplan 2_pdn 3_gplace 4_place 5_cts 6_route 6_eco 7_finish
CELL_CLASSES_FAULT ?=

.PHONY: report-cell-classes
report-cell-classes:
	@CELL_CLASSES_BUILD=$(CELL_CLASSES_BUILD) CELL_CLASSES_OUT=$(CELL_CLASSES) CELL_CLASSES_FAULT=$(CELL_CLASSES_FAULT) \
	  CELL_CLASSES_LEVELS="$(CELL_CLASSES_LEVELS)" CELL_CLASSES_STAGES="$(CELL_CLASSES_STAGES)" THREADS=$(THREADS) \
	  bash scripts/cell_classes.sh

# Testbench against faults of the RTL
# Each patch of BENCH_FAULTS is applied to a copy of the tracked files as the
# working tree holds them, and the bench must fail on every one. The copies
# run one after the other to keep within THREADS.
BENCH_FAULTS_DIR ?= $(BUILD)/faults
BENCH_FAULTS ?= $(sort $(wildcard tests/cases/width_outside_*.patch tests/cases/blanking_*.patch))
BENCH_FAULTS_BENCH ?= bench

# The derivative's faults run its own bench
.PHONY: check-bench-faults-deep
check-bench-faults-deep:
	@$(MAKE) --no-print-directory check-bench-faults BENCH_FAULTS_BENCH=bench-deep \
	  BENCH_FAULTS="$(sort $(wildcard tests/cases/deep_*.patch tests/cases/blanking_*.patch))" BENCH_FAULTS_DIR=$(BUILD)/faults_deep

.PHONY: check-bench-faults
check-bench-faults:
	@rm -rf $(BENCH_FAULTS_DIR); status=0; \
	[ -n "$(strip $(BENCH_FAULTS))" ] || { echo "check-bench-faults: FAIL no fault patches"; exit 1; }; \
	for fault in $(BENCH_FAULTS); do \
	  name=$$(basename $$fault .patch); copy=$(BENCH_FAULTS_DIR)/$$name; \
	  mkdir -p $$copy; \
	  git ls-files -z | rsync -a --from0 --files-from=- --ignore-missing-args . $$copy/ \
	    || { echo "check-bench-faults: $$name FAIL the tree was not copied"; status=1; continue; }; \
	  patch -s -d $$copy -p1 < $$fault > $$copy.patch.log 2>&1 \
	    || { echo "check-bench-faults: $$name FAIL the patch does not apply, see $$copy.patch.log"; status=1; continue; }; \
	  $(MAKE) --no-print-directory -C $$copy $(BENCH_FAULTS_BENCH) BUILD=build THREADS=$(THREADS) > $$copy.log 2>&1; \
	  runs=$$(grep -cE '^[a-z_]+ +(pass|FAIL) +[0-9.]+ s' $$copy.log); \
	  failing=$$(awk '$$2 == "FAIL" {printf " %s", $$1}' $$copy.log); \
	  if [ $$runs -ne $(words $(BENCH_RUNS)) ]; then \
	    echo "check-bench-faults: $$name FAIL the bench gave $$runs of $(words $(BENCH_RUNS)) runs, see $$copy.log"; status=1; \
	  elif [ -z "$$failing" ]; then \
	    echo "check-bench-faults: $$name FAIL every run passes"; status=1; \
	  else \
	    echo "check-bench-faults: $$name caught by$$failing"; \
	  fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "check-bench-faults: PASS $(words $(BENCH_FAULTS)) faults caught"; \
	else echo "check-bench-faults: FAIL"; fi; \
	exit $$status

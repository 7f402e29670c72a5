# Synthesis and equivalence rules

SYNTH := $(BUILD)/synth
EQUIV := $(BUILD)/equiv
RTL_FILES := $(shell cat rtl/rtl.f)
DEEP_RTL_FILES := $(shell cat rtl/rtl_deep.f)
RTL_INCLUDES := rtl/top/lluta_trg_ports_body.svh
LANE_FILES := $(filter-out rtl/common/clock_mux.sv,$(filter rtl/common/% rtl/lane/%,$(RTL_FILES)))
PDK_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref

.PHONY: synth synth-lane synth-top synth-deep equiv-lane equiv-lane-placed equiv-lane-final equiv-top-final

synth: synth-lane synth-top synth-deep

synth-lane: $(SYNTH)/trg_lane/synth.v

synth-top: $(SYNTH)/lluta_trg/synth.v

synth-deep: $(SYNTH)/lluta_trg_deep/synth.v

# Partition
$(SYNTH)/trg_lane/synth.v: $(LANE_FILES) constraints/trg_lane.func.sdc tools/synth.tcl
	@mkdir -p $(@D)
	set -o pipefail; gatesyn tools/synth.tcl trg_lane $(@D) constraints/trg_lane.func.sdc "" \
		$(THREADS) $(LANE_FILES) 2>&1 | tee $(@D)/synth.log
	@test -s $@

# Top, with the partition as a black box. No timing view of the partition is
# read, even where make views-lane has left one in the build: the netlist
# then depends only on committed files, and a development build synthesizes
# the same top as a fresh clone.
$(SYNTH)/lluta_trg/synth.v: $(RTL_FILES) $(RTL_INCLUDES) constraints/lluta_trg.func.sdc tools/synth.tcl
	@mkdir -p $(@D)
	set -o pipefail; gatesyn tools/synth.tcl lluta_trg $(@D) constraints/lluta_trg.func.sdc trg_lane \
		$(THREADS) $(RTL_FILES) 2>&1 | tee $(@D)/synth.log
	@test -s $@

# Deep-delay top, from its own file list, as the top
$(SYNTH)/lluta_trg_deep/synth.v: $(DEEP_RTL_FILES) $(RTL_INCLUDES) constraints/lluta_trg_deep.func.sdc \
		constraints/lluta_trg.func.sdc tools/synth.tcl
	@mkdir -p $(@D)
	set -o pipefail; gatesyn tools/synth.tcl lluta_trg_deep $(@D) constraints/lluta_trg_deep.func.sdc trg_lane \
		$(THREADS) $(DEEP_RTL_FILES) 2>&1 | tee $(@D)/synth.log
	@test -s $@

# Equivalence of the partition's netlist with its RTL. The checker refuses
# inputs in its working folder and paths through the build link, so the job
# runs in the real folder with its inputs in in/.
EQUIV_LIBS := $(PDK_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PDK_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib

equiv-lane: $(SYNTH)/trg_lane/synth.v
	rm -rf $(EQUIV)/trg_lane
	mkdir -p $(EQUIV)/trg_lane/in
	cp -r $(SYNTH)/trg_lane/ref.v $(SYNTH)/trg_lane/ref.v.boxes $(SYNTH)/trg_lane/stages \
		$(SYNTH)/trg_lane/synth.v $(EQUIV)/trg_lane/in/
	tclsh tools/equiv/job.tcl tools/equiv/synth.yaml trg_lane synth.v "$(EQUIV_LIBS)" \
		$(THREADS) > $(EQUIV)/trg_lane/job.yaml
	cd $$(realpath $(EQUIV)/trg_lane) && eqcheck --config job.yaml 2>&1 | tee run.log; \
		exit $${PIPESTATUS[0]}

# Equivalence of the partition after scan insertion, in functional mode
# with scan_en held low and the scan outputs left out. Give the placed job
# another netlist as LANE_PLACED_NETLIST. EQUIV_FAULT=1 turns a NAND2 of
# the netlist copy into a NOR2, the first one or EQUIV_FAULT_INSTANCE, and
# names the job folder *_fault, so that the job can be seen to fail.
LANE_PLACED_NETLIST ?= $(BUILD)/trg_lane/placed.v
LANE_FINAL_NETLIST ?= $(BUILD)/trg_lane/7_finish/trg_lane.v
EQUIV_FAULT ?= 0
EQUIV_FAULT_INSTANCE ?=
equiv_fault = $(if $(filter 1,$(EQUIV_FAULT)),_fault)

# Copy a netlist into a job's in/ folder, broken if EQUIV_FAULT asks
# $(1) netlist, $(2) copy
define equiv_netlist
	$(if $(equiv_fault),tclsh tools/equiv/change_cell.tcl $(1) sg13g2_nand2_1 sg13g2_nor2_1 $(EQUIV_FAULT_INSTANCE) > $(2),cp $(1) $(2))
endef

# $(1) job folder, $(2) netlist
define lane_scan_job
	rm -rf $(EQUIV)/$(1)
	mkdir -p $(EQUIV)/$(1)/in
	gatesyn ref --top trg_lane --lib $(word 1,$(EQUIV_LIBS)) --lib $(word 2,$(EQUIV_LIBS)) \
		--remove-port scan_out --ignore-assertions -o $(EQUIV)/$(1)/in/ref.v $(LANE_FILES)
	cp -r $(SYNTH)/trg_lane/stages $(EQUIV)/$(1)/in/
	tclsh tools/equiv/drop_outputs.tcl $(2) scan_out > $(EQUIV)/$(1)/outputs.v
	$(call equiv_netlist,$(EQUIV)/$(1)/outputs.v,$(EQUIV)/$(1)/in/placed.v)
	tclsh tools/equiv/job.tcl tools/equiv/placed.yaml trg_lane placed.v "$(EQUIV_LIBS)" \
		$(THREADS) > $(EQUIV)/$(1)/job.yaml
	cd $$(realpath $(EQUIV)/$(1)) && eqcheck --config job.yaml 2>&1 | tee run.log; \
		exit $${PIPESTATUS[0]}
endef

equiv-lane-placed: $(SYNTH)/trg_lane/synth.v $(LANE_PLACED_NETLIST)
	$(call lane_scan_job,trg_lane_placed$(equiv_fault),$(LANE_PLACED_NETLIST))

equiv-lane-final: $(SYNTH)/trg_lane/synth.v $(LANE_FINAL_NETLIST)
	$(call lane_scan_job,trg_lane_final$(equiv_fault),$(LANE_FINAL_NETLIST))

# Equivalence of the routed top, with the partitions and the delay-line
# SRAMs compared at their pins. It holds what the sign-off configuration
# holds: scan_en, scan_mode and scan_in at 0 and every lockup latch in
# reset. The checker holds only input ports, so the netlist copy ties
# RESET_B of each scan_lockup_* latch to 0, and the latches then give
# u_lane0's chain inputs the 0 that scan_in gives them in the RTL.
TOP_FINAL_NETLIST ?= $(BUILD)/lluta_trg/7_finish/lluta_trg.v
TOP_EQUIV_LIBS := $(PDK_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PDK_LIBS)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
TOP_FINAL_JOB = $(EQUIV)/lluta_trg_final$(equiv_fault)

equiv-top-final: $(SYNTH)/lluta_trg/synth.v $(TOP_FINAL_NETLIST)
	rm -rf $(TOP_FINAL_JOB)
	mkdir -p $(TOP_FINAL_JOB)/in
	gatesyn ref --top lluta_trg --lib $(word 1,$(TOP_EQUIV_LIBS)) --lib $(word 2,$(TOP_EQUIV_LIBS)) \
		--blackbox trg_lane --remove-port scan_out --ignore-assertions -o $(TOP_FINAL_JOB)/in/ref.v $(RTL_FILES)
	cp -r $(SYNTH)/lluta_trg/stages $(TOP_FINAL_JOB)/in/
	tclsh tools/equiv/drop_outputs.tcl $(TOP_FINAL_NETLIST) scan_out > $(TOP_FINAL_JOB)/outputs.v
	tclsh tools/equiv/hold_pins.tcl $(TOP_FINAL_JOB)/outputs.v 'scan_lockup_*' RESET_B 0 \
		> $(TOP_FINAL_JOB)/held.v
	$(call equiv_netlist,$(TOP_FINAL_JOB)/held.v,$(TOP_FINAL_JOB)/in/final.v)
	tclsh tools/equiv/job.tcl tools/equiv/final_top.yaml lluta_trg final.v "$(TOP_EQUIV_LIBS)" \
		$(THREADS) > $(TOP_FINAL_JOB)/job.yaml
	cd $$(realpath $(TOP_FINAL_JOB)) && eqcheck --config job.yaml 2>&1 | tee run.log; \
		exit $${PIPESTATUS[0]}

# Equivalence of the routed deep-delay top, held as equiv-top-final holds
# lluta_trg, with its own RTL list, synthesis hints and 512-word RAMs
DEEP_FINAL_NETLIST ?= $(BUILD)/lluta_trg_deep/7_finish/lluta_trg_deep.v
DEEP_EQUIV_LIBS := $(PDK_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PDK_LIBS)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
DEEP_FINAL_JOB = $(EQUIV)/lluta_trg_deep_final$(equiv_fault)

.PHONY: equiv-deep-final
equiv-deep-final: $(SYNTH)/lluta_trg_deep/synth.v $(DEEP_FINAL_NETLIST)
	rm -rf $(DEEP_FINAL_JOB)
	mkdir -p $(DEEP_FINAL_JOB)/in
	gatesyn ref --top lluta_trg_deep --lib $(word 1,$(DEEP_EQUIV_LIBS)) --lib $(word 2,$(DEEP_EQUIV_LIBS)) \
		--blackbox trg_lane --remove-port scan_out --ignore-assertions -o $(DEEP_FINAL_JOB)/in/ref.v $(DEEP_RTL_FILES)
	cp -r $(SYNTH)/lluta_trg_deep/stages $(DEEP_FINAL_JOB)/in/
	tclsh tools/equiv/drop_outputs.tcl $(DEEP_FINAL_NETLIST) scan_out > $(DEEP_FINAL_JOB)/outputs.v
	tclsh tools/equiv/hold_pins.tcl $(DEEP_FINAL_JOB)/outputs.v 'scan_lockup_*' RESET_B 0 \
		> $(DEEP_FINAL_JOB)/held.v
	$(call equiv_netlist,$(DEEP_FINAL_JOB)/held.v,$(DEEP_FINAL_JOB)/in/final.v)
	tclsh tools/equiv/job.tcl tools/equiv/final_top.yaml lluta_trg_deep final.v "$(DEEP_EQUIV_LIBS)" \
		$(THREADS) > $(DEEP_FINAL_JOB)/job.yaml
	cd $$(realpath $(DEEP_FINAL_JOB)) && eqcheck --config job.yaml 2>&1 | tee run.log; \
		exit $${PIPESTATUS[0]}

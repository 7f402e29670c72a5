# Top level flow after placement

# Stages of the top
# Every stage after the tree times both modes at the slow and fast corners
# with the partitions' routed views.
TOP_SCENES := flow/common/scenes.tcl flow/common/backend_report.tcl constraints/lluta_trg.shift.sdc
$(eval $(call flow_stage,lluta_trg,5_cts,4_place,$(FLOW_INPUTS_lluta_trg) $(TOP_SCENES) $(FLOW_SCRIPT_5_cts) \
	flow/lluta_trg/clock.tcl flow/common/clock_schedule.tcl flow/common/tie_trees.tcl tools/backend_top.mk))
$(eval $(call flow_stage,lluta_trg,6_route,5_cts,$(FLOW_INPUTS_lluta_trg) $(TOP_SCENES) $(FLOW_SCRIPT_6_route) \
	flow/lluta_trg/route.tcl tools/backend_top.mk))
$(eval $(call flow_stage,lluta_trg,6_eco,6_route,$(FLOW_INPUTS_lluta_trg) $(TOP_SCENES) $(FLOW_SCRIPT_6_eco) \
	flow/common/tie_trees.tcl))
$(eval $(call flow_stage,lluta_trg,7_finish,6_eco,$(FLOW_INPUTS_lluta_trg) flow/lluta_trg/finish.tcl))

.PHONY: cts-top route-top eco-top finish-top
cts-top: $(BUILD)/lluta_trg/5_cts/lluta_trg.odb
route-top: $(BUILD)/lluta_trg/6_route/lluta_trg.odb
eco-top: $(BUILD)/lluta_trg/6_eco/lluta_trg.odb
finish-top: $(BUILD)/lluta_trg/7_finish/lluta_trg.odb

# Final DEF and GDS
# The GDS is streamed from the DEF with the layouts of the kit's cells and
# RAMs and of the routed partition in place of their LEF views.
TOP_FINISHED := $(BUILD)/lluta_trg/7_finish/lluta_trg.odb
TOP_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TOP_LANE_FINAL := $(BUILD)/trg_lane/final/views
TOP_LEFS := $(TOP_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(TOP_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(TOP_KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $(TOP_LANE_FINAL)/trg_lane.lef
TOP_GDS := $(TOP_KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	$(TOP_KIT)/sg13g2_sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds $(TOP_LANE_FINAL)/trg_lane.gds

$(BUILD)/lluta_trg/final.def: $(TOP_FINISHED)
	cp $(BUILD)/lluta_trg/7_finish/lluta_trg.def $@

# The partition's GDS counts by its sum, as its other views do.
$(BUILD)/lluta_trg/lane_gds.md5: FORCE
	@test -f $(TOP_LANE_FINAL)/trg_lane.gds || { echo "layout: no $(TOP_LANE_FINAL)/trg_lane.gds: make final-lane"; exit 1; }
	@$(call flow_sum,$@,$(TOP_LANE_FINAL)/trg_lane.gds)

# The top's own via cells are named apart from those inside the partitions.
$(BUILD)/lluta_trg/final.gds: $(BUILD)/lluta_trg/final.def flow/common/stream_gds.py $(BUILD)/lluta_trg/lane_gds.md5
	@rm -f $@
	$(call stream_gds,lluta_trg,$(TOP_LEFS),$(TOP_GDS),-rd via_prefix=lluta_trg_VIA_)

# Clock tree report of the finished top, one session a corner
# Each partition's registers count at its clock pin's arrival plus the
# insertion that its timing model gives. The limits are the
# specification's: insertion from the port to any sink, skew among sinks
# without an offset, and each scheduled offset.
TOP_CLOCK := $(BUILD)/lluta_trg/clock
$(TOP_CLOCK)/clock_%.rpt: $(TOP_FINISHED) scripts/clock_report.tcl flow/lluta_trg/setup.tcl $(FLOW_SDC_lluta_trg)
	@$(call clock_report,lluta_trg,$*,$(TOP_FINISHED),$(BUILD)/lluta_trg/7_finish/lluta_trg.spef,5.1,0.8,1.5)

# Clock paths of the finished top, from each clock port to a partition's
# clock pin, cell by cell, for comparing the trees of two builds
CLOCK_PATH_PINS ?= u_lane0/clk_smp u_lane0/clk_ring u_lane2/clk_smp u_lane2/clk_ring
$(TOP_CLOCK)/path_%.rpt: $(TOP_FINISHED) scripts/clock_path.tcl flow/lluta_trg/setup.tcl $(FLOW_SDC_lluta_trg)
	@mkdir -p $(@D)
	@CLOCK_ROOT=$(ROOT) CLOCK_LEVEL=lluta_trg CLOCK_CORNER=$* CLOCK_OUT=$(abspath $@) \
	CLOCK_DB=$(ROOT)/$(TOP_FINISHED) CLOCK_SDC=$(ROOT)/$(FLOW_SDC_lluta_trg) \
	CLOCK_SPEF=$(ROOT)/$(BUILD)/lluta_trg/7_finish/lluta_trg.spef CLOCK_PINS="$(CLOCK_PATH_PINS)" \
	$(call layout_run,scripts/clock_path.tcl,$(TOP_CLOCK)/path_$*.log,$(FLOW_THREADS_lluta_trg)); \
	status=$$?; grep '^clock-path:' $(TOP_CLOCK)/path_$*.log; \
	if [ $$status -ne 0 ]; then grep -i error $(TOP_CLOCK)/path_$*.log | tail -3; rm -f $@; exit $$status; fi

# Picture of the routed top
# Fewer colours keep the file small enough to commit.
$(BUILD)/lluta_trg/routed.png: $(BUILD)/lluta_trg/final.def flow/common/routed_picture.tcl flow/common/mark_spares.py
	@echo "picture: $@"
	@FLOW_ROOT=$(ROOT) FLOW_LEVEL=lluta_trg FLOW_DEF=$< FLOW_PICTURE=$@ \
		$(call picture_run,flow/common/routed_picture.tcl,$(BUILD)/lluta_trg/routed_picture.log)
	python3 flow/common/mark_spares.py $< $@
	convert $@ -colors 64 -set comment "make picture-routed-top" PNG8:$@

.PHONY: final-top clock-report-top clock-path-top picture-routed-top signoff-top-full signoff-top-timing
final-top: $(BUILD)/lluta_trg/final.def $(BUILD)/lluta_trg/final.gds
clock-report-top: $(TOP_CLOCK)/clock_slow.rpt $(TOP_CLOCK)/clock_fast.rpt
clock-path-top: $(TOP_CLOCK)/path_slow.rpt
picture-routed-top: $(BUILD)/lluta_trg/routed.png

# Sign-off runs of the top, each with a folder of its own
signoff-top-full: final-top
	signoff run signoff/lluta_trg.toml --out $(BUILD)/signoff/lluta_trg.full

signoff-top-timing: final-top
	signoff run signoff/lluta_trg.toml --only slack,electrical --out $(BUILD)/signoff/lluta_trg.timing

# Layout flow of the deep-delay top

# lluta_trg_deep runs the top's stages with settings of its own, on the
# partition's routed views, as lluta_trg does.
FLOW_THREADS_lluta_trg_deep := 8
FLOW_NETLIST_lluta_trg_deep := $(BUILD)/synth/lluta_trg_deep/synth.v
FLOW_SDC_lluta_trg_deep := constraints/lluta_trg_deep.func.sdc
DEEP_CONSTRAINTS := constraints/lluta_trg_deep.func.sdc constraints/lluta_trg_deep.shift.sdc \
	constraints/lluta_trg.func.sdc constraints/lluta_trg.shift.sdc
DEEP_SETUP := flow/lluta_trg_deep/setup.tcl flow/lluta_trg/setup.tcl

$(BUILD)/lluta_trg_deep/lane_views.md5: FORCE
	@for view in $(TOP_LANE_VIEWS); do \
		test -f $$view || { echo "layout: no $$view: make final-lane"; exit 1; }; done
	@$(call flow_sum,$@,$(TOP_LANE_VIEWS))

FLOW_INPUTS_lluta_trg_deep := $(FLOW_COMMON) $(DEEP_SETUP) $(DEEP_CONSTRAINTS) \
	$(BUILD)/lluta_trg_deep/lane_views.md5
$(eval $(call flow_stage,lluta_trg_deep,1_floorplan,,$(FLOW_INPUTS_lluta_trg_deep) $(FLOW_NETLIST_lluta_trg_deep) \
	flow/lluta_trg_deep/floorplan.tcl flow/common/scan_swap.tcl))
$(eval $(call flow_stage,lluta_trg_deep,2_pdn,1_floorplan,$(FLOW_INPUTS_lluta_trg_deep) \
	flow/lluta_trg_deep/pdn.tcl flow/lluta_trg/pdn.tcl))
$(eval $(call flow_stage,lluta_trg_deep,3_gplace,2_pdn,$(FLOW_INPUTS_lluta_trg_deep) $(FLOW_SCRIPT_3_gplace) \
	flow/common/scan_stitch.tcl $(FLOW_SPARES)))
$(eval $(call flow_stage,lluta_trg_deep,4_place,3_gplace,$(FLOW_INPUTS_lluta_trg_deep) $(FLOW_SCRIPT_4_place) \
	flow/common/tie_trees.tcl))
$(eval $(call flow_stage,lluta_trg_deep,5_cts,4_place,$(FLOW_INPUTS_lluta_trg_deep) $(TOP_SCENES) $(FLOW_SCRIPT_5_cts) \
	flow/lluta_trg_deep/clock.tcl flow/lluta_trg/clock.tcl flow/common/clock_schedule.tcl \
	flow/common/tie_trees.tcl tools/backend_top.mk))
$(eval $(call flow_stage,lluta_trg_deep,6_route,5_cts,$(FLOW_INPUTS_lluta_trg_deep) $(TOP_SCENES) $(FLOW_SCRIPT_6_route) \
	flow/lluta_trg_deep/route.tcl flow/lluta_trg/route.tcl tools/backend_top.mk))
$(eval $(call flow_stage,lluta_trg_deep,6_eco,6_route,$(FLOW_INPUTS_lluta_trg_deep) $(TOP_SCENES) $(FLOW_SCRIPT_6_eco) \
	flow/common/tie_trees.tcl))
$(eval $(call flow_stage,lluta_trg_deep,7_finish,6_eco,$(FLOW_INPUTS_lluta_trg_deep) \
	flow/lluta_trg_deep/finish.tcl flow/lluta_trg/finish.tcl))

$(eval $(call flow_picture,lluta_trg_deep))

.PHONY: floorplan-deep pdn-deep gplace-deep place-deep picture-deep check-floorplan-deep ci-gplace-deep
.PHONY: cts-deep route-deep eco-deep finish-deep final-deep
floorplan-deep: $(BUILD)/lluta_trg_deep/1_floorplan/lluta_trg_deep.odb
pdn-deep: $(BUILD)/lluta_trg_deep/2_pdn/lluta_trg_deep.odb
gplace-deep: $(BUILD)/lluta_trg_deep/3_gplace/lluta_trg_deep.odb
place-deep: $(BUILD)/lluta_trg_deep/4_place/lluta_trg_deep.odb
picture-deep: $(BUILD)/lluta_trg_deep/placed.png
cts-deep: $(BUILD)/lluta_trg_deep/5_cts/lluta_trg_deep.odb
route-deep: $(BUILD)/lluta_trg_deep/6_route/lluta_trg_deep.odb
eco-deep: $(BUILD)/lluta_trg_deep/6_eco/lluta_trg_deep.odb
finish-deep: $(BUILD)/lluta_trg_deep/7_finish/lluta_trg_deep.odb

check-floorplan-deep: $(BUILD)/lluta_trg_deep/4_place/lluta_trg_deep.odb
	@$(call check_floorplan,lluta_trg_deep,$(BUILD)/lluta_trg_deep/4_place/lluta_trg_deep.def)

# Final DEF and GDS, streamed as lluta_trg's with the 512-word RAMs
DEEP_FINISHED := $(BUILD)/lluta_trg_deep/7_finish/lluta_trg_deep.odb
DEEP_LEFS := $(TOP_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(TOP_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(TOP_KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef $(TOP_LANE_FINAL)/trg_lane.lef
DEEP_GDS := $(TOP_KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	$(TOP_KIT)/sg13g2_sram/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds $(TOP_LANE_FINAL)/trg_lane.gds

$(BUILD)/lluta_trg_deep/final.def: $(DEEP_FINISHED)
	cp $(BUILD)/lluta_trg_deep/7_finish/lluta_trg_deep.def $@

$(BUILD)/lluta_trg_deep/lane_gds.md5: FORCE
	@test -f $(TOP_LANE_FINAL)/trg_lane.gds || { echo "layout: no $(TOP_LANE_FINAL)/trg_lane.gds: make final-lane"; exit 1; }
	@$(call flow_sum,$@,$(TOP_LANE_FINAL)/trg_lane.gds)

$(BUILD)/lluta_trg_deep/final.gds: $(BUILD)/lluta_trg_deep/final.def flow/common/stream_gds.py $(BUILD)/lluta_trg_deep/lane_gds.md5
	@rm -f $@
	$(call stream_gds,lluta_trg_deep,$(DEEP_LEFS),$(DEEP_GDS),-rd via_prefix=lluta_trg_deep_VIA_)

# Clock tree report of the finished derivative, as lluta_trg's
DEEP_CLOCK := $(BUILD)/lluta_trg_deep/clock
$(DEEP_CLOCK)/clock_%.rpt: $(DEEP_FINISHED) scripts/clock_report.tcl $(DEEP_SETUP) $(FLOW_SDC_lluta_trg_deep)
	@$(call clock_report,lluta_trg_deep,$*,$(DEEP_FINISHED),$(BUILD)/lluta_trg_deep/7_finish/lluta_trg_deep.spef,5.1,0.8,1.5)

# Picture of the routed derivative
$(BUILD)/lluta_trg_deep/routed.png: $(BUILD)/lluta_trg_deep/final.def flow/common/routed_picture.tcl flow/common/mark_spares.py
	@echo "picture: $@"
	@FLOW_ROOT=$(ROOT) FLOW_LEVEL=lluta_trg_deep FLOW_DEF=$< FLOW_PICTURE=$@ \
		$(call picture_run,flow/common/routed_picture.tcl,$(BUILD)/lluta_trg_deep/routed_picture.log)
	python3 flow/common/mark_spares.py $< $@
	convert $@ -colors 64 -set comment "make picture-routed-deep" PNG8:$@

.PHONY: clock-report-deep picture-routed-deep signoff-deep-full signoff-deep-timing
final-deep: $(BUILD)/lluta_trg_deep/final.def $(BUILD)/lluta_trg_deep/final.gds
clock-report-deep: $(DEEP_CLOCK)/clock_slow.rpt $(DEEP_CLOCK)/clock_fast.rpt
picture-routed-deep: $(BUILD)/lluta_trg_deep/routed.png

# Sign-off runs of the derivative, each with a folder of its own
signoff-deep-full: final-deep
	signoff run signoff/lluta_trg_deep.toml --out $(BUILD)/signoff/lluta_trg_deep.full

signoff-deep-timing: final-deep
	signoff run signoff/lluta_trg_deep.toml --only slack,electrical --out $(BUILD)/signoff/lluta_trg_deep.timing

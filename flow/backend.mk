# Layout flow after placement

# Stages of the partition
# Every stage after the tree times both modes at the slow and fast corners,
# so each reads the shift constraints too.
LANE_SCENES := flow/common/scenes.tcl flow/common/backend_report.tcl constraints/trg_lane.shift.sdc
$(eval $(call flow_stage,trg_lane,5_cts,4_place,$(FLOW_INPUTS_trg_lane) $(LANE_SCENES) $(FLOW_SCRIPT_5_cts) \
	flow/trg_lane/clock.tcl flow/common/clock_schedule.tcl flow/common/tie_trees.tcl tools/backend.mk))
$(eval $(call flow_stage,trg_lane,6_route,5_cts,$(FLOW_INPUTS_trg_lane) $(LANE_SCENES) $(FLOW_SCRIPT_6_route) \
	flow/trg_lane/route.tcl))
$(eval $(call flow_stage,trg_lane,6_eco,6_route,$(FLOW_INPUTS_trg_lane) $(LANE_SCENES) $(FLOW_SCRIPT_6_eco) \
	flow/common/tie_trees.tcl))
$(eval $(call flow_stage,trg_lane,7_finish,6_eco,$(FLOW_INPUTS_trg_lane) flow/trg_lane/finish.tcl))

.PHONY: cts-lane route-lane eco-lane finish-lane
cts-lane: $(BUILD)/trg_lane/5_cts/trg_lane.odb
route-lane: $(BUILD)/trg_lane/6_route/trg_lane.odb
eco-lane: $(BUILD)/trg_lane/6_eco/trg_lane.odb
finish-lane: $(BUILD)/trg_lane/7_finish/trg_lane.odb

# Hand-off views of the partition
# The stage writes the netlist, abstract, constraints and parasitics, and
# each corner's timing model follows in a session of its own.
LANE_FINAL := $(BUILD)/trg_lane/final/views
LANE_FINISHED := $(BUILD)/trg_lane/7_finish/trg_lane.odb

$(LANE_FINAL)/trg_lane.spef $(LANE_FINAL)/trg_lane.lef $(LANE_FINAL)/trg_lane.v: $(LANE_FINISHED)

# Sign-off's slow and fast corners take the kit's nominal extraction with
# its capacitance times 1.12 and 0.88, so each corner's model reads the
# flow's extraction scaled alike.
$(LANE_FINAL)/trg_lane_%.spef: $(LANE_FINISHED) flow/common/scale_spef.py
	python3 flow/common/scale_spef.py $(LANE_FINAL)/trg_lane.spef $@ $(EXTRACTION_SCALE_$*)

.SECONDARY: $(foreach corner,$(LANE_CORNERS),$(LANE_FINAL)/trg_lane_$(corner).spef)

$(LANE_FINAL)/trg_lane_%.lib: $(LANE_FINISHED) $(LANE_FINAL)/trg_lane_%.spef
	@rm -f $@
	$(call flow_session,trg_lane,7_finish,flow/trg_lane/finish.tcl,7_finish,$*)

# Final DEF and GDS
# The GDS is streamed from the DEF with the kit's layouts of the cells and
# the banks in place of their LEF views.
LANE_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
LANE_LEFS := $(LANE_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(LANE_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(LANE_KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
LANE_GDS := $(LANE_KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	$(LANE_KIT)/sg13g2_sram/gds/RM_IHPSG13_1P_256x48_c2_bm_bist.gds

$(BUILD)/trg_lane/final.def: $(LANE_FINISHED)
	cp $(BUILD)/trg_lane/7_finish/trg_lane.def $@

# stream_gds LEVEL LEFS GDS OPTIONS
stream_gds = klayout -zz -r flow/common/stream_gds.py -rd design=$(BUILD)/$(1)/final.def -rd lefs="$(2)" -rd gds="$(3)" \
	-rd map=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map -rd out=$(BUILD)/$(1)/final.gds $(4) > $(BUILD)/$(1)/final_gds.log 2>&1; \
	status=$$?; grep '^gds:' $(BUILD)/$(1)/final_gds.log; exit $$status

$(BUILD)/trg_lane/final.gds: $(BUILD)/trg_lane/final.def flow/common/stream_gds.py
	@rm -f $@
	$(call stream_gds,trg_lane,$(LANE_LEFS),$(LANE_GDS))

$(LANE_FINAL)/trg_lane.gds: $(BUILD)/trg_lane/final.gds
	cp $< $@

# clock_report LEVEL CORNER DATABASE PARASITICS MAX_INSERTION MAX_SKEW MAX_OFFSET
clock_report = mkdir -p $(BUILD)/$(1)/clock; \
	CLOCK_ROOT=$(ROOT) CLOCK_LEVEL=$(1) CLOCK_CORNER=$(2) CLOCK_OUT=$(BUILD)/$(1)/clock/clock_$(2).rpt \
	CLOCK_DB=$(ROOT)/$(3) CLOCK_SDC=$(ROOT)/$(FLOW_SDC_$(1)) CLOCK_SPEF=$(ROOT)/$(4) \
	CLOCK_MAX_INSERTION=$(5) CLOCK_MAX_SKEW=$(6) CLOCK_MAX_OFFSET=$(7) \
	$(call layout_run,scripts/clock_report.tcl,$(BUILD)/$(1)/clock/clock_$(2).log,$(FLOW_THREADS_$(1))); \
	status=$$?; grep '^clock:' $(BUILD)/$(1)/clock/clock_$(2).log; \
	if [ $$status -ne 0 ]; then rm -f $(BUILD)/$(1)/clock/clock_$(2).rpt; exit $$status; fi

# Clock tree report of the finished partition, one session a corner
# The limits are the specification's: insertion from the partition's pin,
# skew among sinks without an offset, and each scheduled offset.
LANE_CLOCK := $(BUILD)/trg_lane/clock
$(LANE_CLOCK)/clock_%.rpt: $(LANE_FINISHED) $(LANE_FINAL)/trg_lane.spef scripts/clock_report.tcl \
		flow/trg_lane/setup.tcl $(FLOW_SDC_trg_lane)
	@$(call clock_report,trg_lane,$*,$(LANE_FINISHED),$(LANE_FINAL)/trg_lane.spef,2.7,0.8,1.5)

# Picture of the routed partition
# Fewer colours keep the file small enough to commit.
$(BUILD)/trg_lane/routed.png: $(BUILD)/trg_lane/final.def flow/common/routed_picture.tcl flow/common/mark_spares.py
	@echo "picture: $@"
	@FLOW_ROOT=$(ROOT) FLOW_LEVEL=trg_lane FLOW_DEF=$< FLOW_PICTURE=$@ \
		$(call picture_run,flow/common/routed_picture.tcl,$(BUILD)/trg_lane/routed_picture.log)
	python3 flow/common/mark_spares.py $< $@
	convert $@ -colors 64 -set comment "make picture-routed-lane" PNG8:$@

.PHONY: final-lane clock-report-lane picture-routed-lane signoff-lane-full signoff-lane-timing
final-lane: $(BUILD)/trg_lane/final.def $(BUILD)/trg_lane/final.gds $(LANE_FINAL)/trg_lane.gds \
	$(foreach corner,$(LANE_CORNERS),$(LANE_FINAL)/trg_lane_$(corner).lib)
clock-report-lane: $(LANE_CLOCK)/clock_slow.rpt $(LANE_CLOCK)/clock_fast.rpt
picture-routed-lane: $(BUILD)/trg_lane/routed.png

# Sign-off runs of the partition, each with a folder of its own
signoff-lane-full: final-lane
	signoff run signoff/trg_lane.toml --out $(BUILD)/signoff/trg_lane.full

signoff-lane-timing: final-lane
	signoff run signoff/trg_lane.toml --only slack,electrical --out $(BUILD)/signoff/trg_lane.timing

# Layout flow

# Each stage runs in a session of its own and starts from the database that
# the stage before it saved. A stage is redone when the checksum of its
# inputs changes, not their dates: inputs.md5 beside the result is only
# rewritten when a sum in it changes.

FLOW_THREADS_trg_lane := 4
FLOW_THREADS_lluta_trg := 8

FLOW_COMMON := flow/common/setup.tcl flow/common/procs.tcl flow/common/extract.tcl flow/common/scale_spef.py \
	tools/layout.mk
FLOW_NETLIST_trg_lane := $(BUILD)/synth/trg_lane/synth.v
FLOW_NETLIST_lluta_trg := $(BUILD)/synth/lluta_trg/synth.v
FLOW_SDC_trg_lane := constraints/trg_lane.func.sdc
FLOW_SDC_lluta_trg := constraints/lluta_trg.func.sdc

# Capacitance of each extraction corner against the nominal one
EXTRACTION_SCALE_slow := 1.12
EXTRACTION_SCALE_typ := 1.0
EXTRACTION_SCALE_fast := 0.88

FLOW_SPARES := flow/common/spares.tcl flow/common/spare_places.py

# The spare groups' places are solved with the system's NumPy and SciPy
FLOW_PYTHON := /usr/bin/python3
FLOW_STAGES := 1_floorplan 2_pdn 3_gplace 4_place
FLOW_SCRIPT_1_floorplan = flow/$(1)/floorplan.tcl
FLOW_SCRIPT_2_pdn = flow/$(1)/pdn.tcl
FLOW_SCRIPT_3_gplace = flow/common/global_place.tcl
FLOW_SCRIPT_4_place = flow/common/place.tcl
FLOW_SCRIPT_5_cts = flow/common/clock.tcl
FLOW_SCRIPT_6_route = flow/common/route.tcl
FLOW_SCRIPT_6_eco = flow/common/eco.tcl
FLOW_SCRIPT_7_finish = flow/$(1)/finish.tcl

# flow_sum OUT FILES
flow_sum = mkdir -p $(dir $(1)) && md5sum $(2) > $(1).new && \
	{ cmp -s $(1).new $(1) && rm $(1).new || mv $(1).new $(1); }

# flow_env LEVEL STAGE PREVIOUS CORNER
flow_env = FLOW_ROOT=$(ROOT) FLOW_LEVEL=$(1) FLOW_STAGE=$(2) \
	FLOW_RESULTS=$(ROOT)/$(BUILD)/$(1)/$(2) FLOW_NETLIST=$(ROOT)/$(FLOW_NETLIST_$(1)) \
	FLOW_SDC=$(ROOT)/$(FLOW_SDC_$(1)) FLOW_PYTHON=$(FLOW_PYTHON) \
	FLOW_EXTRACTION_SCALES="$(foreach corner,slow typ fast,$(corner) $(EXTRACTION_SCALE_$(corner)))" \
	$(if $(3),FLOW_PREVIOUS=$(ROOT)/$(BUILD)/$(1)/$(3)/$(1).odb) $(if $(4),FLOW_CORNER=$(4))

# flow_session LEVEL STAGE SCRIPT PREVIOUS CORNER
# Progress lines are shown, and the log's end when the session fails.
define flow_session
@mkdir -p $(BUILD)/$(1)/$(2)
@echo "layout: $(1) $(2) $(5)"
@log=$(BUILD)/$(1)/$(2)/$(1)$(if $(5),_$(5)).log; \
	$(call flow_env,$(1),$(2),$(4),$(5)) $(call layout_run,$(3),$$log,$(FLOW_THREADS_$(1))); \
	status=$$?; grep '^flow:' $$log; \
	if [ $$status -ne 0 ]; then grep -v '^flow:' $$log | tail -25; exit $$status; fi
endef

# flow_stage LEVEL STAGE PREVIOUS INPUTS
define flow_stage
$(BUILD)/$(1)/$(2)/inputs.md5: FORCE $(if $(3),$(BUILD)/$(1)/$(3)/inputs.md5) $(4)
	@$$(call flow_sum,$$@,$(if $(3),$(BUILD)/$(1)/$(3)/inputs.md5) $(4))

$(BUILD)/$(1)/$(2)/$(1).odb: $(BUILD)/$(1)/$(2)/inputs.md5 | $(if $(3),$(BUILD)/$(1)/$(3)/$(1).odb)
	@rm -f $$@
	$$(call flow_session,$(1),$(2),$(call FLOW_SCRIPT_$(2),$(1)),$(3))
endef

# Stages of each level
FLOW_INPUTS_trg_lane := $(FLOW_COMMON) flow/trg_lane/setup.tcl $(FLOW_SDC_trg_lane)
$(eval $(call flow_stage,trg_lane,1_floorplan,,$(FLOW_INPUTS_trg_lane) $(FLOW_NETLIST_trg_lane) \
	flow/trg_lane/floorplan.tcl flow/common/scan_swap.tcl))
$(eval $(call flow_stage,trg_lane,2_pdn,1_floorplan,$(FLOW_INPUTS_trg_lane) flow/trg_lane/pdn.tcl))
$(eval $(call flow_stage,trg_lane,3_gplace,2_pdn,$(FLOW_INPUTS_trg_lane) $(FLOW_SCRIPT_3_gplace) \
	flow/common/scan_stitch.tcl $(FLOW_SPARES)))
$(eval $(call flow_stage,trg_lane,4_place,3_gplace,$(FLOW_INPUTS_trg_lane) $(FLOW_SCRIPT_4_place) flow/common/tie_trees.tcl))

# Partition views for the top, one session a corner
LANE_VIEWS := $(BUILD)/trg_lane/views
LANE_CORNERS := slow typ fast

$(LANE_VIEWS)/inputs.md5: FORCE $(BUILD)/trg_lane/4_place/inputs.md5 flow/common/views.tcl
	@$(call flow_sum,$@,$(BUILD)/trg_lane/4_place/inputs.md5 flow/common/views.tcl)

$(LANE_VIEWS)/trg_lane_%.lib: $(LANE_VIEWS)/inputs.md5 | $(BUILD)/trg_lane/4_place/trg_lane.odb
	@rm -f $@
	$(call flow_session,trg_lane,views,flow/common/views.tcl,4_place,$*)

$(LANE_VIEWS)/trg_lane.lef: $(LANE_VIEWS)/trg_lane_slow.lib

# The top reads the partition's routed views. Their sums stand for them,
# so that the top never starts a build of the partition: run make final-lane
# first.
TOP_LANE_VIEWS := $(addprefix $(BUILD)/trg_lane/final/views/,trg_lane.lef \
	$(foreach corner,$(LANE_CORNERS),trg_lane_$(corner).lib))

$(BUILD)/lluta_trg/lane_views.md5: FORCE
	@for view in $(TOP_LANE_VIEWS); do \
		test -f $$view || { echo "layout: no $$view: make final-lane"; exit 1; }; done
	@$(call flow_sum,$@,$(TOP_LANE_VIEWS))

FLOW_INPUTS_lluta_trg := $(FLOW_COMMON) flow/lluta_trg/setup.tcl $(FLOW_SDC_lluta_trg) \
	$(BUILD)/lluta_trg/lane_views.md5
$(eval $(call flow_stage,lluta_trg,1_floorplan,,$(FLOW_INPUTS_lluta_trg) $(FLOW_NETLIST_lluta_trg) \
	flow/lluta_trg/floorplan.tcl flow/common/scan_swap.tcl))
$(eval $(call flow_stage,lluta_trg,2_pdn,1_floorplan,$(FLOW_INPUTS_lluta_trg) flow/lluta_trg/pdn.tcl))
$(eval $(call flow_stage,lluta_trg,3_gplace,2_pdn,$(FLOW_INPUTS_lluta_trg) $(FLOW_SCRIPT_3_gplace) \
	flow/common/scan_stitch.tcl $(FLOW_SPARES)))
$(eval $(call flow_stage,lluta_trg,4_place,3_gplace,$(FLOW_INPUTS_lluta_trg) $(FLOW_SCRIPT_4_place) flow/common/tie_trees.tcl))

# Placed netlist for the equivalence check
$(BUILD)/trg_lane/placed.v: $(BUILD)/trg_lane/4_place/trg_lane.odb
	cp $(BUILD)/trg_lane/4_place/trg_lane.v $@

# Pictures of each placed level, drawn from the DEF
# flow_picture LEVEL
define flow_picture
$(BUILD)/$(1)/placed.md5: FORCE $(BUILD)/$(1)/4_place/inputs.md5 flow/common/picture.tcl flow/common/mark_spares.py
	@$$(call flow_sum,$$@,$(BUILD)/$(1)/4_place/inputs.md5 flow/common/picture.tcl flow/common/mark_spares.py)

$(BUILD)/$(1)/placed.png: $(BUILD)/$(1)/placed.md5 | $(BUILD)/$(1)/4_place/$(1).odb
	@echo "picture: $$@"
	@FLOW_ROOT=$(ROOT) FLOW_LEVEL=$(1) FLOW_DEF=$(BUILD)/$(1)/4_place/$(1).def FLOW_PICTURE=$$@ \
		$$(call picture_run,flow/common/picture.tcl,$(BUILD)/$(1)/picture.log)
	@python3 flow/common/mark_spares.py $(BUILD)/$(1)/4_place/$(1).def $$@
endef
$(eval $(call flow_picture,trg_lane))
$(eval $(call flow_picture,lluta_trg))

# Floorplan and scan check of the placed levels
# check_floorplan LEVEL DEF
check_floorplan = CHECK_ROOT=$(ROOT) CHECK_LEVEL=$(1) CHECK_DEF=$(2) \
	$(call picture_run,scripts/check_floorplan.tcl,$(dir $(2))check_floorplan.log); \
	status=$$?; grep '^check:' $(dir $(2))check_floorplan.log; exit $$status

.PHONY: floorplan-lane pdn-lane gplace-lane place-lane views-lane picture-lane
.PHONY: floorplan-top pdn-top gplace-top place-top picture-top place pictures
.PHONY: check-floorplan check-floorplan-lane check-floorplan-top ci-place-lane FORCE
floorplan-lane: $(BUILD)/trg_lane/1_floorplan/trg_lane.odb
pdn-lane: $(BUILD)/trg_lane/2_pdn/trg_lane.odb
gplace-lane: $(BUILD)/trg_lane/3_gplace/trg_lane.odb
place-lane: $(BUILD)/trg_lane/4_place/trg_lane.odb $(BUILD)/trg_lane/placed.v
views-lane: $(foreach corner,$(LANE_CORNERS),$(LANE_VIEWS)/trg_lane_$(corner).lib) $(LANE_VIEWS)/trg_lane.lef
picture-lane: $(BUILD)/trg_lane/placed.png
floorplan-top: $(BUILD)/lluta_trg/1_floorplan/lluta_trg.odb
pdn-top: $(BUILD)/lluta_trg/2_pdn/lluta_trg.odb
gplace-top: $(BUILD)/lluta_trg/3_gplace/lluta_trg.odb
place-top: $(BUILD)/lluta_trg/4_place/lluta_trg.odb
picture-top: $(BUILD)/lluta_trg/placed.png
place: place-lane place-top
pictures: picture-lane picture-top

check-floorplan-lane: $(BUILD)/trg_lane/4_place/trg_lane.odb
	@$(call check_floorplan,trg_lane,$(BUILD)/trg_lane/4_place/trg_lane.def)

check-floorplan-top: $(BUILD)/lluta_trg/4_place/lluta_trg.odb
	@$(call check_floorplan,lluta_trg,$(BUILD)/lluta_trg/4_place/lluta_trg.def)

check-floorplan: check-floorplan-lane check-floorplan-top

# The continuous-integration run of the partition: global placement from
# the synthesized netlist, which stops on an unconstrained endpoint, a
# constraint that names nothing, an illegal macro or an open supply.
ci-place-lane: $(BUILD)/trg_lane/3_gplace/trg_lane.odb

FORCE:

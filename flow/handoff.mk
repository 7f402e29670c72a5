# Hand-off views

# Every view comes from the routed database of its level or from a file that
# the flow wrote beside it. Their sums stand for them, so that the hand-off
# never starts a build of any level: run make final-lane, make final-top and
# make final-deep first. The sessions here run on HANDOFF_THREADS threads.
HANDOFF := $(BUILD)/handoff
HANDOFF_THREADS := 4
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
HANDOFF_LEVELS := trg_lane lluta_trg lluta_trg_deep

# Routed database, netlist, GDS and the flow's parasitics (typical corner)
# of each level. With HANDOFF_CHANGE=NAME the top's come from the metal-only
# change NAME, and its functional constraints take the change's own file.
HANDOFF_CHANGE ?=
HANDOFF_DB_trg_lane := $(BUILD)/trg_lane/7_finish/trg_lane.odb
HANDOFF_NETLIST_trg_lane := $(BUILD)/trg_lane/7_finish/trg_lane.v
HANDOFF_GDS_trg_lane := $(BUILD)/trg_lane/final.gds
HANDOFF_SPEF_trg_lane := $(BUILD)/trg_lane/final/views/trg_lane.spef
HANDOFF_SDC_trg_lane_func := constraints/trg_lane.func.sdc
HANDOFF_SDC_trg_lane_shift := constraints/trg_lane.shift.sdc

ifeq ($(HANDOFF_CHANGE),)
HANDOFF_DB_lluta_trg := $(BUILD)/lluta_trg/7_finish/lluta_trg.odb
HANDOFF_NETLIST_lluta_trg := $(BUILD)/lluta_trg/7_finish/lluta_trg.v
HANDOFF_GDS_lluta_trg := $(BUILD)/lluta_trg/final.gds
HANDOFF_SPEF_lluta_trg := $(BUILD)/lluta_trg/7_finish/lluta_trg.spef
HANDOFF_SDC_lluta_trg_func := constraints/lluta_trg.func.sdc
else
HANDOFF_CHANGED := $(BUILD)/lluta_trg/change/$(HANDOFF_CHANGE)
HANDOFF_DB_lluta_trg := $(HANDOFF_CHANGED)/lluta_trg.odb
HANDOFF_NETLIST_lluta_trg := $(HANDOFF_CHANGED)/lluta_trg.v
HANDOFF_GDS_lluta_trg := $(HANDOFF_CHANGED)/final.gds
HANDOFF_SPEF_lluta_trg := $(HANDOFF_CHANGED)/after.spef
HANDOFF_SDC_lluta_trg_func := $(HANDOFF_CHANGED)/lluta_trg.func.sdc

# The change's functional constraints follow the base's in one file,
# written before the top's routed files are summed
$(HANDOFF_SDC_lluta_trg_func): constraints/lluta_trg.func.sdc $(wildcard eco/$(HANDOFF_CHANGE)/lluta_trg.func.sdc)
	cat $^ > $@

$(BUILD)/lluta_trg/handoff/routed.md5: $(HANDOFF_SDC_lluta_trg_func)
endif
HANDOFF_SDC_lluta_trg_shift := constraints/lluta_trg.shift.sdc

# The deep-delay top's views come from its own build and constraints.
HANDOFF_DB_lluta_trg_deep := $(BUILD)/lluta_trg_deep/7_finish/lluta_trg_deep.odb
HANDOFF_NETLIST_lluta_trg_deep := $(BUILD)/lluta_trg_deep/7_finish/lluta_trg_deep.v
HANDOFF_GDS_lluta_trg_deep := $(BUILD)/lluta_trg_deep/final.gds
HANDOFF_SPEF_lluta_trg_deep := $(BUILD)/lluta_trg_deep/7_finish/lluta_trg_deep.spef
HANDOFF_SDC_lluta_trg_deep_func := constraints/lluta_trg_deep.func.sdc
HANDOFF_SDC_lluta_trg_deep_shift := constraints/lluta_trg_deep.shift.sdc

HANDOFF_ROUTED_trg_lane := $(HANDOFF_DB_trg_lane) $(HANDOFF_NETLIST_trg_lane) $(HANDOFF_GDS_trg_lane) \
	$(TOP_LANE_VIEWS) $(HANDOFF_SPEF_trg_lane)
HANDOFF_ROUTED_lluta_trg := $(HANDOFF_DB_lluta_trg) $(HANDOFF_NETLIST_lluta_trg) $(HANDOFF_GDS_lluta_trg) \
	$(HANDOFF_SDC_lluta_trg_func) $(HANDOFF_SPEF_lluta_trg) $(HANDOFF_ROUTED_trg_lane)
HANDOFF_ROUTED_lluta_trg_deep := $(HANDOFF_DB_lluta_trg_deep) $(HANDOFF_NETLIST_lluta_trg_deep) \
	$(HANDOFF_GDS_lluta_trg_deep) $(HANDOFF_SDC_lluta_trg_deep_func) $(HANDOFF_SPEF_lluta_trg_deep) \
	$(HANDOFF_ROUTED_trg_lane)
HANDOFF_MAKE_trg_lane := final-lane
HANDOFF_MAKE_lluta_trg := final-top
HANDOFF_MAKE_lluta_trg_deep := final-deep

# handoff_session LEVEL SCRIPT LOG CORNER MODE
define handoff_session
@mkdir -p $(BUILD)/$(1)/handoff $(HANDOFF)/$(1)
@echo "handoff: $(1) $(3)"
@log=$(BUILD)/$(1)/handoff/$(3).log; \
	FLOW_ROOT=$(ROOT) FLOW_LEVEL=$(1) FLOW_STAGE=handoff FLOW_RESULTS=$(ROOT)/$(BUILD)/$(1)/handoff \
	FLOW_PREVIOUS=$(ROOT)/$(HANDOFF_DB_$(1)) FLOW_HANDOFF=$(ROOT)/$(HANDOFF)/$(1) \
	FLOW_SDC=$(ROOT)/$(HANDOFF_SDC_$(1)_$(if $(5),$(5),func)) $(if $(4),FLOW_CORNER=$(4)) \
	$(call layout_run,$(2),$$log,$(HANDOFF_THREADS)); \
	status=$$?; grep '^flow:' $$log; \
	if [ $$status -ne 0 ]; then grep -v '^flow:' $$log | tail -25; exit $$status; fi
endef

# Views of one level
# handoff_level LEVEL
define handoff_level
$(BUILD)/$(1)/handoff/routed.md5: FORCE
	@for file in $(HANDOFF_ROUTED_$(1)); do \
		test -f $$$$file || { echo "handoff: no $$$$file: make $(HANDOFF_MAKE_$(1))"; exit 1; }; done
	@$$(call flow_sum,$$@,$(HANDOFF_ROUTED_$(1)))

$(HANDOFF)/$(1)/$(1).gds: $(BUILD)/$(1)/handoff/routed.md5
	@mkdir -p $$(dir $$@)
	cp $(HANDOFF_GDS_$(1)) $$@

$(HANDOFF)/$(1)/$(1).v: $(BUILD)/$(1)/handoff/routed.md5
	@mkdir -p $$(dir $$@)
	cp $(HANDOFF_NETLIST_$(1)) $$@

$(HANDOFF)/$(1)/$(1).pg.v: $(BUILD)/$(1)/handoff/routed.md5 flow/common/handoff.tcl
	@rm -f $$@
	$$(call handoff_session,$(1),flow/common/handoff.tcl,views)

$(HANDOFF)/$(1)/$(1)_%.spef: $(BUILD)/$(1)/handoff/routed.md5 flow/common/scale_spef.py
	@mkdir -p $$(dir $$@)
	python3 flow/common/scale_spef.py $(HANDOFF_SPEF_$(1)) $$@ $$(EXTRACTION_SCALE_$$*)

$(HANDOFF)/$(1)/layers.txt: $(HANDOFF)/$(1)/$(1).lef flow/common/free_layers.py
	python3 flow/common/free_layers.py $$< $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef > $$@
	@sed 's/^/handoff: /' $$@

HANDOFF_VIEWS_$(1) := $(addprefix $(HANDOFF)/$(1)/,$(1).gds $(1).lef $(1).v $(1).pg.v layers.txt \
	$(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef \
		$(foreach mode,$(HANDOFF_MODES),$(1)_$(corner).$(mode).sdc)))
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# Constraints of one mode, resolved at one corner
# handoff_sdc LEVEL CORNER MODE
define handoff_sdc
$(HANDOFF)/$(1)/$(1)_$(2).$(3).sdc: $(HANDOFF)/$(1)/$(1)_$(2).spef $(HANDOFF_SDC_$(1)_$(3)) \
		flow/common/handoff_sdc.tcl
	@rm -f $$@
	$$(call handoff_session,$(1),flow/common/handoff_sdc.tcl,sdc_$(2)_$(3),$(2),$(3))
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),\
	$(eval $(call handoff_sdc,$(level),$(corner),$(mode))))))

# The partition's abstract and timing models are those that the top was
# built with and that its sign-off read.
$(HANDOFF)/trg_lane/trg_lane.lef: $(BUILD)/trg_lane/handoff/routed.md5
	@mkdir -p $(dir $@)
	cp $(LANE_FINAL)/trg_lane.lef $@

$(HANDOFF)/trg_lane/trg_lane_%.lib: $(BUILD)/trg_lane/handoff/routed.md5
	@mkdir -p $(dir $@)
	cp $(LANE_FINAL)/trg_lane_$*.lib $@

# Each top's abstract comes with its netlist of supply pins.
$(HANDOFF)/lluta_trg/lluta_trg.lef: $(HANDOFF)/lluta_trg/lluta_trg.pg.v
$(HANDOFF)/lluta_trg_deep/lluta_trg_deep.lef: $(HANDOFF)/lluta_trg_deep/lluta_trg_deep.pg.v

# One timing model of each top for each corner, from that corner's
# parasitics and the partitions' models of the same corner
$(HANDOFF)/lluta_trg/lluta_trg_%.lib: $(HANDOFF)/lluta_trg/lluta_trg_%.spef flow/common/handoff_model.tcl
	@rm -f $@
	$(call handoff_session,lluta_trg,flow/common/handoff_model.tcl,model_$*,$*)

$(HANDOFF)/lluta_trg_deep/lluta_trg_deep_%.lib: $(HANDOFF)/lluta_trg_deep/lluta_trg_deep_%.spef flow/common/handoff_model.tcl
	@rm -f $@
	$(call handoff_session,lluta_trg_deep,flow/common/handoff_model.tcl,model_$*,$*)

.PHONY: handoff handoff-lane handoff-top handoff-deep
handoff-lane: $(HANDOFF_VIEWS_trg_lane)
handoff-top: $(HANDOFF_VIEWS_lluta_trg)
handoff-deep: $(HANDOFF_VIEWS_lluta_trg_deep)
handoff: handoff-lane handoff-top handoff-deep
	@echo "handoff: $(HANDOFF)"

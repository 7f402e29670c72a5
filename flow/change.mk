# Metal-only change stage

# A change lives in eco/CHANGE/ with one change file a level. It starts
# from the level's finished database, which make rebuilds first if its
# inputs changed.
CHANGE ?= rehearsal
CHANGE_THREADS ?= 4
CHANGE_FAULT ?=
CHANGE_TOP_LAYER ?=
PYTHON_EXE ?= python3
-include eco/$(CHANGE)/change.mk
CHANGE_INPUTS = scripts/change_layers.py flow/common/change.tcl flow/common/scenes.tcl flow/common/backend_report.tcl $(FLOW_COMMON)
LANE_CHANGE = $(BUILD)/trg_lane/change/$(CHANGE)
TOP_CHANGE = $(BUILD)/lluta_trg/change/$(CHANGE)

# change_session LEVEL
# Where the change keeps its routing below a layer (CHANGE_TOP_LAYER in
# eco/CHANGE/change.mk), every net that it touches is listed with its
# routed layers in layers.rpt first, and a net with wires above that layer
# stops the stage.
define change_session
@mkdir -p $(BUILD)/$(1)/change/$(CHANGE)
$(if $(CHANGE_TOP_LAYER),@python3 scripts/change_layers.py --def $(BUILD)/$(1)/7_finish/$(1).def \
	--change eco/$(CHANGE)/$(1).change --top-layer $(CHANGE_TOP_LAYER) --out $(BUILD)/$(1)/change/$(CHANGE)/layers.rpt)
@echo "layout: $(1) change $(CHANGE)"
@log=$(BUILD)/$(1)/change/$(CHANGE)/$(1).log; \
	$(call flow_env,$(1),change/$(CHANGE),7_finish) FLOW_CHANGE=$(ROOT)/eco/$(CHANGE)/$(1).change FLOW_CHANGE_FAULT=$(CHANGE_FAULT) \
	FLOW_CHANGE_TOP_LAYER=$(CHANGE_TOP_LAYER) FLOW_CHANGE_SDC=$(wildcard $(ROOT)/eco/$(CHANGE)/$(1).func.sdc) \
	$(call layout_run,flow/common/change.tcl,$$log,$(CHANGE_THREADS)); \
	status=$$?; grep '^flow:' $$log; \
	if [ $$status -ne 0 ]; then grep -v '^flow:' $$log | tail -25; exit $$status; fi
endef

# Partition
$(LANE_CHANGE)/trg_lane.odb: eco/$(CHANGE)/trg_lane.change $(CHANGE_INPUTS) $(BUILD)/trg_lane/7_finish/trg_lane.odb
	@rm -f $@
	$(call change_session,trg_lane)

$(LANE_CHANGE)/final.def: $(LANE_CHANGE)/trg_lane.odb
	cp $(LANE_CHANGE)/trg_lane.def $@

$(LANE_CHANGE)/final.gds: $(LANE_CHANGE)/final.def flow/common/stream_gds.py
	@rm -f $@
	$(call stream_gds,trg_lane/change/$(CHANGE),$(LANE_LEFS),$(LANE_GDS))

# Top, with the base partition's views
$(TOP_CHANGE)/lluta_trg.odb: eco/$(CHANGE)/lluta_trg.change $(wildcard eco/$(CHANGE)/lluta_trg.func.sdc) $(CHANGE_INPUTS) $(BUILD)/lluta_trg/7_finish/lluta_trg.odb
	@rm -f $@
	$(call change_session,lluta_trg)

$(TOP_CHANGE)/final.def: $(TOP_CHANGE)/lluta_trg.odb
	cp $(TOP_CHANGE)/lluta_trg.def $@

$(TOP_CHANGE)/final.gds: $(TOP_CHANGE)/final.def flow/common/stream_gds.py $(BUILD)/lluta_trg/lane_gds.md5
	@rm -f $@
	$(call stream_gds,lluta_trg/change/$(CHANGE),$(TOP_LEFS),$(TOP_GDS),-rd via_prefix=lluta_trg_VIA_)

# Picture of the changed top
# Every spare group is ringed in white, and the groups that the change
# uses in yellow.
$(TOP_CHANGE)/routed.png: $(TOP_CHANGE)/final.def eco/$(CHANGE)/lluta_trg.change flow/common/routed_picture.tcl \
		flow/common/mark_spares.py flow/common/mark_used_spares.py
	@echo "picture: $@"
	@FLOW_ROOT=$(ROOT) FLOW_LEVEL=lluta_trg FLOW_DEF=$< FLOW_PICTURE=$@ \
		$(call picture_run,flow/common/routed_picture.tcl,$(TOP_CHANGE)/routed_picture.log)
	python3 flow/common/mark_spares.py $< $@
	python3 flow/common/mark_used_spares.py $< eco/$(CHANGE)/lluta_trg.change $@
	convert $@ -colors 64 -set comment "make picture-change-top CHANGE=$(CHANGE)" PNG8:$@

.PHONY: picture-change-top
picture-change-top: $(TOP_CHANGE)/routed.png

# Masks of a change at the top
# The base's and the change's GDS are compared layer by layer, and every
# layer that differs is a mask to order. Layers outside CHANGE_MASKS fail.
CHANGE_MASKS ?= Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4 TopVia1 TopMetal1

.PHONY: change-masks-top
change-masks-top: $(TOP_CHANGE)/final.gds $(BUILD)/lluta_trg/final.gds
	$(PYTHON_EXE) scripts/gds_layers.py --base $(BUILD)/lluta_trg/final.gds --change $(TOP_CHANGE)/final.gds \
	  --allow $(CHANGE_MASKS) --out $(TOP_CHANGE)/masks.rpt

# Resynthesis of a functional change
# The RTL and test patch eco/CHANGE/rtl.patch is applied to a copy of the
# committed files beside the project, and each level is synthesized there
# into build/change/CHANGE/synth/, which the change's sign-off names as its
# netlist. The copy's build folder is the project's own.
CHANGE_COPY = $(abspath $(ROOT)/../$(notdir $(ROOT)).$(CHANGE))

# The copy is made again whenever the committed tree or the patch differs
# from the last copy's.
CHANGE_SOURCE = $(BUILD)/change/$(CHANGE)/source.md5

$(CHANGE_SOURCE).id: FORCE
	@mkdir -p $(@D)
	@{ git rev-parse HEAD^{tree}; md5sum eco/$(CHANGE)/rtl.patch; } > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

$(CHANGE_SOURCE): $(CHANGE_SOURCE).id
	rm -rf $(CHANGE_COPY)
	mkdir -p $(CHANGE_COPY) $(@D)
	git archive HEAD | tar -x -C $(CHANGE_COPY)
	patch -d $(CHANGE_COPY) -p1 --no-backup-if-mismatch < eco/$(CHANGE)/rtl.patch
	ln -sfn $(abspath $(BUILD)) $(CHANGE_COPY)/build
	cp $< $@

# Candidate nets near a spare group of the base
# The list gives each net's slack at its driver, its loads and its distance
# from the group's middle, for writing a change file.
GROUP ?=
REACH ?= 60

# candidates_session LEVEL
define candidates_session
@test -n "$(GROUP)" || { echo "change: give GROUP=spare_NN"; exit 1; }
@mkdir -p $(BUILD)/$(1)/change
@log=$(BUILD)/$(1)/change/candidates_$(GROUP).log; \
	$(call flow_env,$(1),change,7_finish) FLOW_GROUP=$(GROUP) FLOW_REACH=$(REACH) \
	$(call layout_run,flow/common/change_candidates.tcl,$$log,$(CHANGE_THREADS)); \
	status=$$?; grep '^flow:' $$log; \
	if [ $$status -ne 0 ]; then grep -v '^flow:' $$log | tail -25; exit $$status; fi
endef

.PHONY: change-candidates-lane change-candidates-top
change-candidates-lane: $(BUILD)/trg_lane/7_finish/trg_lane.odb
	$(call candidates_session,trg_lane)

change-candidates-top: $(BUILD)/lluta_trg/7_finish/lluta_trg.odb
	$(call candidates_session,lluta_trg)

# Candidate cuts of a change at the top
# eco/CHANGE/cuts.txt lists each cut's net and the spare kinds that it
# needs. The report gives each cut's slack at its driver and its loads on
# the base's extracted wires, and the three nearest free spares of each
# kind, with the list of every free spare.
define cuts_session
@mkdir -p $(BUILD)/$(1)/change/$(CHANGE)
@log=$(BUILD)/$(1)/change/$(CHANGE)/cuts.log; \
	$(call flow_env,$(1),change/$(CHANGE),7_finish) FLOW_CUTS=$(ROOT)/eco/$(CHANGE)/cuts.txt \
	$(call layout_run,flow/common/change_cuts.tcl,$$log,$(CHANGE_THREADS)); \
	status=$$?; grep '^flow:' $$log; \
	if [ $$status -ne 0 ]; then grep -v '^flow:' $$log | tail -25; exit $$status; fi
endef

.PHONY: change-cuts-top
change-cuts-top: $(BUILD)/lluta_trg/7_finish/lluta_trg.odb
	$(call cuts_session,lluta_trg)

# The patched copy's bench on its RTL alone, as CI runs it
.PHONY: change-bench
change-bench: $(CHANGE_SOURCE)
	cd $(CHANGE_COPY) && signoff run signoff/change/lluta_trg.$(CHANGE).toml --only design,bench \
	  --out $(abspath $(BUILD))/signoff/lluta_trg.$(CHANGE).bench

.PHONY: change-lane change-top change-synth signoff-change-lane signoff-change-top
change-lane: $(LANE_CHANGE)/final.gds

change-top: $(TOP_CHANGE)/final.gds

change-synth: $(CHANGE_SOURCE)
	$(MAKE) -C $(CHANGE_COPY) --no-print-directory BUILD=build/change/$(CHANGE) synth

# Sign-off of a change at each level, each run in a folder of its own
# A functional change is judged in its patched copy. The top's run also
# reads the partition's own whole run (make signoff-lane-full).
change_from = $(if $(wildcard eco/$(CHANGE)/rtl.patch),cd $(CHANGE_COPY) && )

signoff-change-lane: change-lane $(if $(wildcard eco/$(CHANGE)/rtl.patch),change-synth)
	$(change_from)signoff run signoff/change/trg_lane.$(CHANGE).toml --out $(abspath $(BUILD))/signoff/trg_lane.$(subst /,_,$(CHANGE))

# The unchanged partition's whole sign-off in the patched copy, under the
# configuration signoff/change/trg_lane.CHANGE.toml. The top's levels
# check holds the partition's run to the RTL and testbench that the top
# is judged with, so a functional change needs this run beside its own.
.PHONY: signoff-change-lane-full
signoff-change-lane-full: change-synth
	cd $(CHANGE_COPY) && signoff run signoff/change/trg_lane.$(CHANGE).toml --out $(abspath $(BUILD))/signoff/trg_lane.full.$(CHANGE)

signoff-change-top: change-top $(if $(wildcard eco/$(CHANGE)/rtl.patch),change-synth)
	$(change_from)signoff run signoff/change/lluta_trg.$(CHANGE).toml --out $(abspath $(BUILD))/signoff/lluta_trg.$(subst /,_,$(CHANGE))

# Physical flow stages

BUILD ?= build
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit
FLOW_LIB := $(filter-out flow/lib/picture.tcl flow/lib/views.tcl,$(sort $(wildcard flow/lib/*.tcl)))

# sources and macros of each level
COMMON_RTL := $(sort $(wildcard rtl/common/*.v))
ppht_accum_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/accum/*.v))
ppht_walker_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/walker/*.v))
keady_ppht_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/top/*.v)) rtl/accum/ppht_accum.v rtl/walker/ppht_walker.v
ppht_accum_MACROS := fakeram_256x64
ppht_walker_MACROS := fakeram_256x128
keady_ppht_MACROS := fakeram7_2048x39
keady_ppht_BLOCKS := ppht_accum ppht_walker
keady_ppht_EXTRA := doc/interface.rst flow/keady_ppht/grid.tcl

# views that a level reads for its hardened blocks
block_views = $(foreach block,$($(1)_BLOCKS),$(BUILD)/$(block)/$(block).lef $(BUILD)/$(block)/$(block)_ss.lib)

# Each stage has a stamp that holds the hash of its inputs' content and of its command, rewritten only
# when that hash changes, so a stage runs again when an input changes in content, never for a date.
# $(1) stamp, $(2) input files, $(3) command text
define refresh_stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2) | cut -d' ' -f1; echo '$(subst ','',$(3))'; } | sha256sum | cut -d' ' -f1 > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv $(1).new $(1); echo "flow: $(notdir $(1)) changed"; fi
endef

# Run a layout script with its log, and show the end of the log if it fails
# $(1) level, $(2) script, $(3) log name, $(4) further environment
define run_layout
	@echo "flow: $(1) $(3)"
	@$(4) LEVEL=$(1) BUILD=$(BUILD) THREADS=$(THREADS) $(LAYOUT) $(2) > $(BUILD)/$(1)/$(3).log 2>&1 \
	    || { tail -30 $(BUILD)/$(1)/$(3).log; echo "flow: $(1) $(3) failed, see $(BUILD)/$(1)/$(3).log"; exit 1; }
endef

.PHONY: FORCE
FORCE:

define level_rules

# synthesis
$(1)_SYNTH_INPUTS := $$($(1)_RTL) constraints/$(1).func.sdc tools/synth.tcl $$(call block_views,$(1))
$(1)_SYNTH_WORDS := top=$(1) sdc=constraints/$(1).func.sdc out=$(BUILD)/$(1) threads=$(THREADS) \
    'files=$$($(1)_RTL)' 'blocks=$$($(1)_BLOCKS)' \
    'block_libs=$$(foreach block,$$($(1)_BLOCKS),$(BUILD)/$$(block)/$$(block)_ss.lib)' \
    'block_lefs=$$(foreach block,$$($(1)_BLOCKS),$(BUILD)/$$(block)/$$(block).lef)' \
    'macro_libs=$$(foreach macro,$$($(1)_MACROS),$(PLATFORM_DIR)/lib/NLDM/$$(macro).lib)' \
    'macro_lefs=$$(foreach macro,$$($(1)_MACROS),$(PLATFORM_DIR)/lef/$$(macro).lef)'

$(BUILD)/$(1)/1_synth.stamp: $$($(1)_SYNTH_INPUTS) FORCE
	$$(call refresh_stamp,$$@,$$($(1)_SYNTH_INPUTS),$$(SYNTHESIS) $$($(1)_SYNTH_WORDS))

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/1_synth.stamp
	@echo "flow: $(1) synthesis"
	@$$(SYNTHESIS) $$($(1)_SYNTH_WORDS) > $(BUILD)/$(1)/1_synth.log 2>&1 \
	    || { tail -30 $(BUILD)/$(1)/1_synth.log; echo "flow: $(1) synthesis failed"; exit 1; }
	@grep -h "^synth:\|FLOW-040" $(BUILD)/$(1)/1_synth.log

# floorplan, with the scan flops swapped in
$(1)_FLOORPLAN_INPUTS := $(BUILD)/$(1)/1_synth.v $(FLOW_LIB) flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl \
    constraints/$(1).func.sdc $$($(1)_EXTRA) $$(call block_views,$(1))

$(BUILD)/$(1)/2_floorplan.stamp: $$($(1)_FLOORPLAN_INPUTS) FORCE
	$$(call refresh_stamp,$$@,$$($(1)_FLOORPLAN_INPUTS),$$(LAYOUT) $(THREADS))

$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/2_floorplan.stamp
	$$(call run_layout,$(1),flow/$(1)/floorplan.tcl,2_floorplan)
	@grep -h "^floorplan:\|^scan:\|^taps:\|^pins:" $(BUILD)/$(1)/2_floorplan.log

# placement, scan chains and repair
$(1)_PLACE_INPUTS := $(BUILD)/$(1)/2_floorplan.odb $(FLOW_LIB) flow/$(1)/setup.tcl flow/$(1)/place.tcl \
    constraints/$(1).func.sdc $$(call block_views,$(1))

$(BUILD)/$(1)/3_place.stamp: $$($(1)_PLACE_INPUTS) FORCE
	$$(call refresh_stamp,$$@,$$($(1)_PLACE_INPUTS),$$(LAYOUT) $(THREADS))

$(BUILD)/$(1)/3_place.odb: $(BUILD)/$(1)/3_place.stamp
	$$(call run_layout,$(1),flow/$(1)/place.tcl,3_place)
	@grep -h "^timing:\|^worst\|^tns\|^cells:\|^scan:\|^Design area" $(BUILD)/$(1)/3_place.log

$(BUILD)/$(1)/3_place.def: $(BUILD)/$(1)/3_place.odb

# layout picture for the run records
$(1)_PICTURE_INPUTS := $(BUILD)/$(1)/3_place.def $$(call block_views,$(1)) flow/lib/picture.tcl

$(BUILD)/$(1)/picture.stamp: $$($(1)_PICTURE_INPUTS) FORCE
	$$(call refresh_stamp,$$@,$$($(1)_PICTURE_INPUTS),$$(PICTURE))

runs/img/$(1)_place.png: $(BUILD)/$(1)/picture.stamp
	@echo "flow: $(1) picture"
	@LEVEL=$(1) BUILD=$(BUILD) STAGE=3_place IMAGE=$$@ $(PICTURE) flow/lib/picture.tcl > $(BUILD)/$(1)/picture.log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/picture.log; exit 1; }

.PHONY: synth-$(1) floorplan-$(1) place-$(1) picture-$(1)
synth-$(1): $(BUILD)/$(1)/1_synth.v
floorplan-$(1): $(BUILD)/$(1)/2_floorplan.odb
place-$(1): $(BUILD)/$(1)/3_place.odb
picture-$(1): runs/img/$(1)_place.png
endef

$(foreach level,ppht_accum ppht_walker keady_ppht,$(eval $(call level_rules,$(level))))

# Views of a placed partition for the top: an abstract LEF, and Liberty at the slow, typical and fast
# corners, each written in a session with that corner alone. The constraints lose their driving cells, which
# would count into every arc, and their case analysis, so that the scan arcs stay in the model.
VIEW_SDC_FILTER := grep -v '^set_driving_cell\|^set_case_analysis'

define view_rules
$(1)_VIEW_INPUTS := $(BUILD)/$(1)/3_place.odb $(FLOW_LIB) flow/lib/views.tcl flow/$(1)/setup.tcl constraints/$(1).func.sdc

$(BUILD)/$(1)/views.stamp: $$($(1)_VIEW_INPUTS) FORCE
	$$(call refresh_stamp,$$@,$$($(1)_VIEW_INPUTS),$$(LAYOUT) $(THREADS) SS TT FF $$(VIEW_SDC_FILTER))

$(BUILD)/$(1)/$(1)_ss.lib: $(BUILD)/$(1)/views.stamp
	@$$(VIEW_SDC_FILTER) constraints/$(1).func.sdc > $(BUILD)/$(1)/views.sdc
	$$(call run_layout,$(1),flow/lib/views.tcl,views_ss,CORNER=SS)
	$$(call run_layout,$(1),flow/lib/views.tcl,views_tt,CORNER=TT)
	$$(call run_layout,$(1),flow/lib/views.tcl,views_ff,CORNER=FF)

$(BUILD)/$(1)/$(1)_tt.lib $(BUILD)/$(1)/$(1)_ff.lib $(BUILD)/$(1)/$(1).lef: $(BUILD)/$(1)/$(1)_ss.lib

.PHONY: views-$(1)
views-$(1): $(BUILD)/$(1)/$(1)_ss.lib
endef

$(foreach level,ppht_accum ppht_walker,$(eval $(call view_rules,$(level))))

.PHONY: place-all pictures
place-all: place-ppht_accum place-ppht_walker place-keady_ppht
pictures: picture-ppht_accum picture-ppht_walker picture-keady_ppht

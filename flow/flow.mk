# Physical flow stages

BUILD ?= build
THREADS ?= 8
# The placer and the router give other results on another thread count, so layout runs take a fixed one.
LAYOUT_THREADS := 8
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit
STREAM = QT_QPA_PLATFORM=offscreen klayout -zz -r flow/lib/stream.py

# library scripts that each stage sources
STAGE_LIB := flow/lib/start.tcl flow/lib/outline.tcl flow/lib/report.tcl
FLOORPLAN_LIB := $(STAGE_LIB) flow/lib/macros.tcl flow/lib/pins.tcl flow/lib/buffers.tcl flow/lib/taps.tcl \
    flow/lib/grid.tcl flow/lib/scan.tcl
PLACE_LIB := $(STAGE_LIB) flow/lib/scan.tcl flow/lib/buffers.tcl flow/lib/spares.tcl
CLOCK_LIB := $(STAGE_LIB) flow/lib/clock.tcl flow/lib/spares.tcl
ROUTE_LIB := $(STAGE_LIB) flow/lib/route.tcl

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
block_views = $(foreach block,$($(1)_BLOCKS),$(BUILD)/$(block)/$(block).lef $(BUILD)/$(block)/$(block)_ss.lib \
    $(BUILD)/$(block)/$(block)_ff.lib)

# LEF and GDS that the final GDS of a level is made from: the kit's, the SRAMs' (which have no drawing
# and stay empty) and the hardened blocks'
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
level_lefs = $(CELL_LEFS) $(foreach macro,$($(1)_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) \
    $(foreach block,$($(1)_BLOCKS),$(BUILD)/$(block)/$(block).lef)
level_blocks_gds = $(foreach block,$($(1)_BLOCKS),$(BUILD)/$(block)/6_final.gds)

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
	@$(4) LEVEL=$(1) BUILD=$(BUILD) THREADS=$(LAYOUT_THREADS) $(LAYOUT) $(2) > $(BUILD)/$(1)/$(3).log 2>&1 \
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
$(1)_FLOORPLAN_INPUTS := $(BUILD)/$(1)/1_synth.v $(FLOORPLAN_LIB) flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl \
    constraints/$(1).func.sdc $$($(1)_EXTRA) $$(call block_views,$(1))

$(BUILD)/$(1)/2_floorplan.stamp: $$($(1)_FLOORPLAN_INPUTS) FORCE
	$$(call refresh_stamp,$$@,$$($(1)_FLOORPLAN_INPUTS),$$(LAYOUT) $(LAYOUT_THREADS))

$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/2_floorplan.stamp
	$$(call run_layout,$(1),flow/$(1)/floorplan.tcl,2_floorplan)
	@grep -h "^floorplan:\|^scan:\|^taps:\|^pins:" $(BUILD)/$(1)/2_floorplan.log

# placement, scan chains and repair
$(1)_PLACE_INPUTS := $(BUILD)/$(1)/2_floorplan.odb $(PLACE_LIB) flow/$(1)/setup.tcl flow/$(1)/place.tcl \
    constraints/$(1).func.sdc $$(call block_views,$(1))

$(BUILD)/$(1)/3_place.stamp: $$($(1)_PLACE_INPUTS) FORCE
	$$(call refresh_stamp,$$@,$$($(1)_PLACE_INPUTS),$$(LAYOUT) $(LAYOUT_THREADS))

$(BUILD)/$(1)/3_place.odb: $(BUILD)/$(1)/3_place.stamp
	$$(call run_layout,$(1),flow/$(1)/place.tcl,3_place)
	@grep -h "^timing:\|^worst\|^tns\|^cells:\|^scan:\|^Design area" $(BUILD)/$(1)/3_place.log

$(BUILD)/$(1)/3_place.def: $(BUILD)/$(1)/3_place.odb

# clock tree and repair at both corners
$(1)_CLOCK_INPUTS := $(BUILD)/$(1)/3_place.odb $(CLOCK_LIB) flow/$(1)/setup.tcl flow/$(1)/clock.tcl \
    constraints/$(1).func.sdc $$(call block_views,$(1))

$(BUILD)/$(1)/4_clock.stamp: $$($(1)_CLOCK_INPUTS) FORCE
	$$(call refresh_stamp,$$@,$$($(1)_CLOCK_INPUTS),$$(LAYOUT) $(LAYOUT_THREADS))

$(BUILD)/$(1)/4_clock.odb: $(BUILD)/$(1)/4_clock.stamp
	$$(call run_layout,$(1),flow/$(1)/clock.tcl,4_clock)
	@grep -h "^clock:\|CTS-0901\|^timing:\|^worst\|^tns\|^cells:" $(BUILD)/$(1)/4_clock.log

# global route, repair, antenna check and detailed route
$(1)_ROUTE_INPUTS := $(BUILD)/$(1)/4_clock.odb $(ROUTE_LIB) flow/$(1)/setup.tcl flow/$(1)/route.tcl \
    constraints/$(1).func.sdc $$(call block_views,$(1))

$(BUILD)/$(1)/5_route.stamp: $$($(1)_ROUTE_INPUTS) FORCE
	$$(call refresh_stamp,$$@,$$($(1)_ROUTE_INPUTS),$$(LAYOUT) $(LAYOUT_THREADS))

$(BUILD)/$(1)/5_route.odb: $(BUILD)/$(1)/5_route.stamp
	$$(call run_layout,$(1),flow/$(1)/route.tcl,5_route)
	@grep -h "GRT-9038\] Overflow:\|^route:\|DRT-0199\|^timing:\|^worst\|^tns" $(BUILD)/$(1)/5_route.log | tail -12

# timing repair on extracted wires of the routed design
$(1)_ECO_INPUTS := $(BUILD)/$(1)/5_route.odb $(ROUTE_LIB) flow/$(1)/setup.tcl flow/$(1)/eco.tcl \
    constraints/$(1).func.sdc $$(call block_views,$(1))

$(BUILD)/$(1)/5_eco.stamp: $$($(1)_ECO_INPUTS) FORCE
	$$(call refresh_stamp,$$@,$$($(1)_ECO_INPUTS),$$(LAYOUT) $(LAYOUT_THREADS))

$(BUILD)/$(1)/5_eco.odb: $(BUILD)/$(1)/5_eco.stamp
	$$(call run_layout,$(1),flow/$(1)/eco.tcl,5_eco)
	@grep -h "^route:\|^eco:\|^timing:\|^worst\|^tns" $(BUILD)/$(1)/5_eco.log | tail -12

# fill, final database and DEF, timing on extracted wires
$(1)_FINAL_INPUTS := $(BUILD)/$(1)/5_eco.odb $(ROUTE_LIB) flow/$(1)/setup.tcl flow/$(1)/finish.tcl \
    constraints/$(1).func.sdc $$(call block_views,$(1))

$(BUILD)/$(1)/6_final.stamp: $$($(1)_FINAL_INPUTS) FORCE
	$$(call refresh_stamp,$$@,$$($(1)_FINAL_INPUTS),$$(LAYOUT) $(LAYOUT_THREADS))

$(BUILD)/$(1)/6_final.odb: $(BUILD)/$(1)/6_final.stamp
	$$(call run_layout,$(1),flow/$(1)/finish.tcl,6_final)
	@grep -h "^route:\|^timing:\|^worst\|^tns\|^cells:\|^Design area" $(BUILD)/$(1)/6_final.log

$(BUILD)/$(1)/6_final.def $(BUILD)/$(1)/6_final.spef: $(BUILD)/$(1)/6_final.odb

# GDS, with the drawings of the cells and of the hardened blocks merged in
$(1)_GDS_WORDS := -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd def_file=$(BUILD)/$(1)/6_final.def -rd top=$(1) \
    -rd 'lefs=$$(call level_lefs,$(1))' -rd 'cells=$(CELL_GDS)' -rd 'blocks=$$(call level_blocks_gds,$(1))' \
    -rd 'allow_empty=fakeram.*' -rd out=$(BUILD)/$(1)/6_final.gds
$(1)_GDS_INPUTS := $(BUILD)/$(1)/6_final.def flow/lib/stream.py $$(call level_lefs,$(1)) $(CELL_GDS) \
    $$(call level_blocks_gds,$(1))

$(BUILD)/$(1)/6_final_gds.stamp: $$($(1)_GDS_INPUTS) FORCE
	$$(call refresh_stamp,$$@,$$($(1)_GDS_INPUTS),$$(STREAM) $$($(1)_GDS_WORDS))

$(BUILD)/$(1)/6_final.gds: $(BUILD)/$(1)/6_final_gds.stamp
	@echo "flow: $(1) GDS"
	@$$(STREAM) $$($(1)_GDS_WORDS) > $(BUILD)/$(1)/6_final_gds.log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/6_final_gds.log; echo "flow: $(1) GDS failed"; exit 1; }
	@grep -h "^stream:" $(BUILD)/$(1)/6_final_gds.log | tail -3

# layout pictures for the run records: cell density after placement, cells, macros and wires at the end
$(1)_PICTURE_INPUTS := $(BUILD)/$(1)/3_place.def $$(call block_views,$(1)) flow/lib/picture.tcl

$(BUILD)/$(1)/picture.stamp: $$($(1)_PICTURE_INPUTS) FORCE
	$$(call refresh_stamp,$$@,$$($(1)_PICTURE_INPUTS),$$(PICTURE))

runs/img/$(1)_place.png: $(BUILD)/$(1)/picture.stamp
	@echo "flow: $(1) picture"
	@LEVEL=$(1) BUILD=$(BUILD) STAGE=3_place VIEW=density IMAGE=$$@ $(PICTURE) flow/lib/picture.tcl \
	    > $(BUILD)/$(1)/picture.log 2>&1 || { tail -20 $(BUILD)/$(1)/picture.log; exit 1; }

$(1)_FINAL_PICTURE_INPUTS := $(BUILD)/$(1)/6_final.def $$(call block_views,$(1)) flow/lib/picture.tcl

$(BUILD)/$(1)/final_picture.stamp: $$($(1)_FINAL_PICTURE_INPUTS) FORCE
	$$(call refresh_stamp,$$@,$$($(1)_FINAL_PICTURE_INPUTS),$$(PICTURE) layout)

runs/img/$(1)_final.png: $(BUILD)/$(1)/final_picture.stamp
	@echo "flow: $(1) final picture"
	@LEVEL=$(1) BUILD=$(BUILD) STAGE=6_final VIEW=layout IMAGE=$$@ $(PICTURE) flow/lib/picture.tcl \
	    > $(BUILD)/$(1)/final_picture.log 2>&1 || { tail -20 $(BUILD)/$(1)/final_picture.log; exit 1; }

$(BUILD)/$(1)/spares_picture.stamp: $$($(1)_FINAL_PICTURE_INPUTS) FORCE
	$$(call refresh_stamp,$$@,$$($(1)_FINAL_PICTURE_INPUTS),$$(PICTURE) spares)

runs/img/$(1)_spares.png: $(BUILD)/$(1)/spares_picture.stamp
	@echo "flow: $(1) spare picture"
	@LEVEL=$(1) BUILD=$(BUILD) STAGE=6_final VIEW=spares IMAGE=$$@ $(PICTURE) flow/lib/picture.tcl \
	    > $(BUILD)/$(1)/spares_picture.log 2>&1 || { tail -20 $(BUILD)/$(1)/spares_picture.log; exit 1; }

.PHONY: synth-$(1) floorplan-$(1) place-$(1) cts-$(1) route-$(1) eco-$(1) final-$(1) picture-$(1)
synth-$(1): $(BUILD)/$(1)/1_synth.v
floorplan-$(1): $(BUILD)/$(1)/2_floorplan.odb
place-$(1): $(BUILD)/$(1)/3_place.odb
cts-$(1): $(BUILD)/$(1)/4_clock.odb
route-$(1): $(BUILD)/$(1)/5_route.odb
eco-$(1): $(BUILD)/$(1)/5_eco.odb
final-$(1): $(BUILD)/$(1)/6_final.gds
picture-$(1): runs/img/$(1)_place.png runs/img/$(1)_final.png runs/img/$(1)_spares.png
endef

$(foreach level,ppht_accum ppht_walker keady_ppht,$(eval $(call level_rules,$(level))))

# Views of a routed partition for the top: an abstract LEF, and Liberty at the slow, typical and fast
# corners, each written in a session with that corner alone, on extracted wires. The constraints lose
# their driving cells, which would count into every arc, and their case analysis, so that the scan
# arcs stay in the model.
VIEW_SDC_FILTER := grep -v '^set_driving_cell\|^set_case_analysis'

define view_rules
$(1)_VIEW_INPUTS := $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.spef $(STAGE_LIB) flow/lib/views.tcl flow/$(1)/setup.tcl \
    constraints/$(1).func.sdc

$(BUILD)/$(1)/views.stamp: $$($(1)_VIEW_INPUTS) FORCE
	$$(call refresh_stamp,$$@,$$($(1)_VIEW_INPUTS),$$(LAYOUT) $(LAYOUT_THREADS) SS TT FF $$(VIEW_SDC_FILTER))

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

.PHONY: place-all final-all pictures
place-all: place-ppht_accum place-ppht_walker place-keady_ppht
final-all: final-ppht_accum final-ppht_walker views-ppht_accum views-ppht_walker final-keady_ppht pictures
pictures: picture-ppht_accum picture-ppht_walker picture-keady_ppht

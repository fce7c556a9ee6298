# Hand-off views of the final layouts

VIEWS := $(BUILD)/views
VIEWS_WORK := $(VIEWS)/work
VIEWS_THREADS ?= 2
VIEWS_LEVELS := ppht_accum ppht_walker keady_ppht

# OpenROAD extracts the netlist and parasitics of each level, as for flat timing, because the layout
# tool's extraction gave 14 % more capacitance than sign-off's on ppht_accum. The kit has one set of
# extraction rules, and sign-off times SS and FF on the same parasitics, so one extraction is written
# under both names.
VIEWS_EXTRACTION = openroad -no_splash -no_init -threads $(VIEWS_THREADS) -exit

# Liberty of the partitions for the top's own session, at every corner
block_corner_libs = $(foreach block,$($(1)_BLOCKS),$(foreach corner,ss tt ff,$(BUILD)/$(block)/$(block)_$(corner).lib))

define views_rules

# extract the netlist and parasitics
$(1)_VIEWS_EXTRACT_INPUTS := $(BUILD)/$(1)/6_final.def scripts/flat_timing/extract.tcl $$(call level_lefs,$(1))

$(VIEWS_WORK)/$(1)/extract.stamp: $$($(1)_VIEWS_EXTRACT_INPUTS) FORCE
	$$(call refresh_stamp,$$@,$$($(1)_VIEWS_EXTRACT_INPUTS),$$(VIEWS_EXTRACTION))

$(VIEWS)/$(1)/$(1)_ss.spef: $(VIEWS_WORK)/$(1)/extract.stamp
	@echo "views: $(1) netlist and parasitics"
	@mkdir -p $(VIEWS)/$(1)
	@LEVEL=$(1) DEF=$(BUILD)/$(1)/6_final.def OUT=$(VIEWS)/$(1) THREADS=$(VIEWS_THREADS) FLOW_HOME=$(FLOW_HOME) \
	    LEFS='$$(call level_lefs,$(1))' $$(VIEWS_EXTRACTION) scripts/flat_timing/extract.tcl \
	    > $(VIEWS_WORK)/$(1)/extract.log 2>&1 \
	    || { tail -20 $(VIEWS_WORK)/$(1)/extract.log; echo "views: $(1) extraction failed"; exit 1; }
	@mv $(VIEWS)/$(1)/$(1).spef $(VIEWS)/$(1)/$(1)_ss.spef
	@cp $(VIEWS)/$(1)/$(1)_ss.spef $(VIEWS)/$(1)/$(1)_ff.spef

$(VIEWS)/$(1)/$(1)_ff.spef $(VIEWS)/$(1)/$(1).v: $(VIEWS)/$(1)/$(1)_ss.spef

# write the Liberty of each corner in a session of its own, with the abstract and the clock arrivals
$(1)_VIEWS_MODEL_INPUTS := $(BUILD)/$(1)/6_final.odb $(VIEWS)/$(1)/$(1)_ss.spef $(STAGE_LIB) scripts/views/model.tcl \
    flow/$(1)/setup.tcl constraints/$(1).func.sdc $$(call block_views,$(1)) $$(call block_corner_libs,$(1))

$(VIEWS_WORK)/$(1)/model.stamp: $$($(1)_VIEWS_MODEL_INPUTS) FORCE
	$$(call refresh_stamp,$$@,$$($(1)_VIEWS_MODEL_INPUTS),$$(LAYOUT) $$(VIEWS_THREADS) SS TT FF $$(VIEW_SDC_FILTER))

$(VIEWS)/$(1)/$(1)_ss.lib: $(VIEWS_WORK)/$(1)/model.stamp
	@$$(VIEW_SDC_FILTER) constraints/$(1).func.sdc > $(VIEWS_WORK)/$(1)/model.sdc
	@for corner in SS TT FF; do \
	    echo "views: $(1) timing model at $$$$corner"; \
	    LEVEL=$(1) BUILD=$(BUILD) THREADS=$(VIEWS_THREADS) FLOW_HOME=$(FLOW_HOME) CORNER=$$$$corner \
	        VIEWS_SDC=$(VIEWS_WORK)/$(1)/model.sdc SPEF=$(VIEWS)/$(1)/$(1)_ss.spef OUT=$(VIEWS)/$(1) \
	        $$(LAYOUT) scripts/views/model.tcl > $(VIEWS_WORK)/$(1)/model_$$$$corner.log 2>&1 \
	        || { tail -20 $(VIEWS_WORK)/$(1)/model_$$$$corner.log; echo "views: $(1) model at $$$$corner failed"; exit 1; }; \
	    grep -h "^views: mean" $(VIEWS_WORK)/$(1)/model_$$$$corner.log; \
	done

$(VIEWS)/$(1)/$(1)_tt.lib $(VIEWS)/$(1)/$(1)_ff.lib $(VIEWS)/$(1)/$(1).lef \
    $(foreach corner,ss tt ff,$(VIEWS)/$(1)/$(1)_$(corner)_arrival.tsv): $(VIEWS)/$(1)/$(1)_ss.lib

# copy the GDS, which at the top already holds both partition masters, and the constraints of both modes
$(VIEWS)/$(1)/$(1).gds: $(BUILD)/$(1)/6_final.gds
	@echo "views: $(1) GDS"
	@mkdir -p $(VIEWS)/$(1)
	@cp $$< $$@

$(VIEWS)/$(1)/$(1).%.sdc: constraints/$(1).%.sdc
	@echo "views: $(1) $$* constraints"
	@mkdir -p $(VIEWS)/$(1)
	@cp $$< $$@

$(1)_VIEWS := $(foreach name,$(1).gds $(1).lef $(1).v $(1).func.sdc $(1).shift.sdc $(1)_ss.spef $(1)_ff.spef \
    $(foreach corner,ss tt ff,$(1)_$(corner).lib $(1)_$(corner)_arrival.tsv),$(VIEWS)/$(1)/$(name))
endef

$(foreach level,$(VIEWS_LEVELS),$(eval $(call views_rules,$(level))))

VIEWS_FILES := $(foreach level,$(VIEWS_LEVELS),$($(level)_VIEWS))

# The top's views as the check reads them back
VIEWS_CHECK_INPUTS := $(foreach name,keady_ppht.lef $(foreach corner,ss tt ff,keady_ppht_$(corner).lib \
    keady_ppht_$(corner)_arrival.tsv),$(VIEWS)/keady_ppht/$(name))
VIEWS_CHECK_RUN = LAYOUT='$(LAYOUT)' FLOW_HOME=$(FLOW_HOME) THREADS=$(VIEWS_THREADS)

# Run the check on damaged copies of the top's views, where it must fail
.PHONY: check-views-faults
check-views-faults: $(VIEWS_CHECK_INPUTS)
	@$(VIEWS_CHECK_RUN) python3 tests/faults/check_views_faults.py --views $(VIEWS)

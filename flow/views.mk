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

# copy the GDS, which at the top already holds both partition masters
$(VIEWS)/$(1)/$(1).gds: $(BUILD)/$(1)/6_final.gds
	@echo "views: $(1) GDS"
	@mkdir -p $(VIEWS)/$(1)
	@cp $$< $$@

# copy the final DEF, which a metal-only ECO starts from and holds its base layers to
$(VIEWS)/$(1)/$(1).def: $(BUILD)/$(1)/6_final.def
	@echo "views: $(1) DEF"
	@mkdir -p $(VIEWS)/$(1)
	@cp $$< $$@

# check the final spares and write their map
$(VIEWS)/$(1)/$(1).spares.json: $(BUILD)/$(1)/6_final.def scripts/spares/spares.py
	@echo "views: $(1) spare map"
	@mkdir -p $(VIEWS)/$(1)
	@FLOW_HOME=$(FLOW_HOME) python3 scripts/spares/spares.py map --build $(BUILD) --level $(1) --out $$@

$(1)_VIEWS := $(foreach name,$(1).gds $(1).def $(1).lef $(1).v $(1)_ss.spef $(1)_ff.spef $(1).spares.json \
    $(foreach corner,ss tt ff,$(1)_$(corner).lib $(1)_$(corner)_arrival.tsv),$(VIEWS)/$(1)/$(name))
endef

$(foreach level,$(VIEWS_LEVELS),$(eval $(call views_rules,$(level))))

VIEWS_MODES := func shift

# copy the partitions' constraints of both modes, with their port budgets
define views_block_sdc
$(VIEWS)/$(1)/$(1).%.sdc: constraints/$(1).%.sdc
	@echo "views: $(1) $$* constraints"
	@mkdir -p $(VIEWS)/$(1)
	@cp $$< $$@

$(1)_VIEWS += $(foreach mode,$(VIEWS_MODES),$(VIEWS)/$(1)/$(1).$(mode).sdc)
endef

$(foreach block,$(keady_ppht_BLOCKS),$(eval $(call views_block_sdc,$(block))))

# The top's constraints of each mode at each corner, with the clock arrivals of the layout as numbers,
# so that they can be read without sign-off's helper. Each file is timed against the constraints that
# sign-off reads, in OpenROAD as sign-off does, one thread a session.
VIEWS_TOP := $(VIEWS)/keady_ppht
VIEWS_TOP_SDC := $(foreach corner,ss tt ff,$(foreach mode,$(VIEWS_MODES),$(VIEWS_TOP)/keady_ppht_$(corner).$(mode).sdc))
VIEWS_SDC_INPUTS := $(BUILD)/keady_ppht/6_final.def $(VIEWS_TOP)/keady_ppht_ss.spef \
    $(foreach mode,$(VIEWS_MODES),constraints/keady_ppht.$(mode).sdc) scripts/views/standalone_sdc.py \
    scripts/views/arrivals.tcl $(call block_views,keady_ppht) $(call block_corner_libs,keady_ppht)
VIEWS_SDC_WORDS := --name keady_ppht --def $(BUILD)/keady_ppht/6_final.def --spef $(VIEWS_TOP)/keady_ppht_ss.spef \
    $(foreach mode,$(VIEWS_MODES),--sdc $(mode)=constraints/keady_ppht.$(mode).sdc) \
    $(foreach block,$(keady_ppht_BLOCKS),--block $(block)=$(BUILD)/$(block)) \
    --out $(VIEWS_TOP) --work $(VIEWS_WORK)/keady_ppht/sdc

$(VIEWS_WORK)/keady_ppht/sdc.stamp: $(VIEWS_SDC_INPUTS) FORCE
	$(call refresh_stamp,$@,$(VIEWS_SDC_INPUTS),standalone_sdc $(VIEWS_SDC_WORDS))

# Remove the plain copies of the top's constraints that an older build left in the folder, because they
# call the helper and the check reads every SDC file there.
$(firstword $(VIEWS_TOP_SDC)): $(VIEWS_WORK)/keady_ppht/sdc.stamp
	@echo "views: keady_ppht constraints with numeric clock arrivals"
	@rm -f $(foreach mode,$(VIEWS_MODES),$(VIEWS_TOP)/keady_ppht.$(mode).sdc)
	@python3 scripts/views/standalone_sdc.py $(VIEWS_SDC_WORDS) --jobs $(VIEWS_THREADS) \
	    > $(VIEWS_WORK)/keady_ppht/sdc.log 2>&1 \
	    || { grep -h "FAIL" $(VIEWS_WORK)/keady_ppht/sdc.log | head -20; \
	         echo "views: keady_ppht constraints failed, see $(VIEWS_WORK)/keady_ppht/sdc.log"; exit 1; }
	@grep -h "counts from\|largest loss\|PASS" $(VIEWS_WORK)/keady_ppht/sdc.log

$(wordlist 2,$(words $(VIEWS_TOP_SDC)),$(VIEWS_TOP_SDC)): $(firstword $(VIEWS_TOP_SDC))

keady_ppht_VIEWS += $(VIEWS_TOP_SDC)

VIEWS_FILES := $(foreach level,$(VIEWS_LEVELS),$($(level)_VIEWS))

# The top's views as the check reads them back
VIEWS_CHECK_INPUTS := $(foreach name,keady_ppht.lef $(foreach corner,ss tt ff,keady_ppht_$(corner).lib \
    keady_ppht_$(corner)_arrival.tsv),$(VIEWS_TOP)/$(name))
VIEWS_CHECK_RUN = LAYOUT='$(LAYOUT)' FLOW_HOME=$(FLOW_HOME) THREADS=$(VIEWS_THREADS)
VIEWS_CHECK_WORDS := --standalone-sdc --modes $(VIEWS_MODES)

# Run the check on damaged copies of the top's views, where it must fail
.PHONY: check-views-faults check-views-sdc-faults
check-views-faults: $(VIEWS_CHECK_INPUTS)
	@$(VIEWS_CHECK_RUN) python3 tests/faults/check_views_faults.py --views $(VIEWS)

# The check must refuse a copy of the top's views whose SS functional constraints are those that
# sign-off reads.
VIEWS_SDC_FAULT := $(VIEWS_WORK)/faults/signoff_sdc

check-views-sdc-faults: $(VIEWS_CHECK_INPUTS) $(VIEWS_TOP_SDC)
	@rm -rf $(VIEWS_SDC_FAULT) && mkdir -p $(VIEWS_SDC_FAULT)/keady_ppht
	@cp $(VIEWS_CHECK_INPUTS) $(VIEWS_TOP_SDC) $(VIEWS_SDC_FAULT)/keady_ppht/
	@cp constraints/keady_ppht.func.sdc $(VIEWS_SDC_FAULT)/keady_ppht/keady_ppht_ss.func.sdc
	@echo "views: check on $(VIEWS_SDC_FAULT), which must fail"
	@$(VIEWS_CHECK_RUN) python3 scripts/check_views/check_views.py --views $(VIEWS_SDC_FAULT) $(VIEWS_CHECK_WORDS) \
	    --work $(VIEWS_SDC_FAULT)/check > $(VIEWS_SDC_FAULT)/check.log 2>&1; \
	    code=$$?; grep -h "FAIL" $(VIEWS_SDC_FAULT)/check.log; \
	    if [ $$code -ne 0 ] && grep -q "calls at_mean_arrival" $(VIEWS_SDC_FAULT)/check.log; then \
	        echo "views: the check refused constraints that call the helper: PASS"; \
	    else echo "views: the check did not refuse constraints that call the helper: FAIL"; exit 1; fi

# Damage copies of every level's LEF, on which the comparison with release 1.1's pins must fail
PINS_REFERENCE := runs/pins_1.1
PINS_LEFS := $(foreach level,$(VIEWS_LEVELS),$(VIEWS)/$(level)/$(level).lef)

.PHONY: compare-pins-faults
compare-pins-faults: $(PINS_LEFS)
	@python3 scripts/check_views/pin_faults.py --tables $(PINS_REFERENCE) --work $(VIEWS_WORK)/faults/pins $(PINS_LEFS)

# Release 1.5: hand-off views of the ECO'd top

# The partitions are release 1.4's, whose views stay under build/views. Only their spare maps are
# written here again, so that the top's map finds them beside it.
VIEWS_ECO2 ?= $(BUILD)/views_eco2
VIEWS_ECO2_TOP := $(VIEWS_ECO2)/keady_ppht
VIEWS_ECO2_WORK := $(VIEWS_ECO2)/work
ECO2_BLOCK_CORNER_LIBS := $(call block_corner_libs,keady_ppht)

# netlist and parasitics, the extraction of the checks across the levels. The kit has one set of
# extraction rules, so SS and FF are one file.
$(VIEWS_ECO2_TOP)/keady_ppht_ss.spef: $(ECO2_HIER)/keady_ppht/keady_ppht.spef
	@echo "views: $(ECO2) netlist and parasitics"
	@mkdir -p $(VIEWS_ECO2_TOP)
	@cp $(ECO2_HIER)/keady_ppht/keady_ppht.v $(VIEWS_ECO2_TOP)/keady_ppht.v
	@cp $< $(VIEWS_ECO2_TOP)/keady_ppht_ff.spef
	@cp $< $@

$(VIEWS_ECO2_TOP)/keady_ppht_ff.spef $(VIEWS_ECO2_TOP)/keady_ppht.v: $(VIEWS_ECO2_TOP)/keady_ppht_ss.spef

# Liberty of each corner in a session of its own, with the abstract and the arrival tables. The model
# script reads BUILD/keady_ppht/6_final.odb and the partitions' views under BUILD, so it runs on a folder
# of links to the ECO's database and release 1.4's partition views.
ECO2_MODEL_BUILD := $(VIEWS_ECO2_WORK)/keady_ppht/model_build
ECO2_VIEWS_MODEL_INPUTS = $(ECO2_FINAL_ODB) $(VIEWS_ECO2_TOP)/keady_ppht_ss.spef $(STAGE_LIB) scripts/views/model.tcl \
    flow/keady_ppht/setup.tcl $(ECO2_SDC) $(ECO2_BLOCK_VIEWS) $(ECO2_BLOCK_CORNER_LIBS)

$(VIEWS_ECO2_WORK)/keady_ppht/model.stamp: $(VIEWS_ECO2_TOP)/keady_ppht_ss.spef $(ECO2_DIR)/design.json FORCE
	$(call eco2_check_files,$(ECO2_FINAL_ODB))
	$(call eco2_check_release,$(ECO2_BLOCK_VIEWS) $(ECO2_BLOCK_CORNER_LIBS))
	$(call refresh_stamp,$@,$(ECO2_VIEWS_MODEL_INPUTS),$(LAYOUT) $(VIEWS_THREADS) SS TT FF $(VIEW_SDC_FILTER))

$(VIEWS_ECO2_TOP)/keady_ppht_ss.lib: $(VIEWS_ECO2_WORK)/keady_ppht/model.stamp
	@rm -rf $(ECO2_MODEL_BUILD) && mkdir -p $(ECO2_MODEL_BUILD)/keady_ppht
	@ln -s "$$(readlink -f $(ECO2_FINAL_ODB))" $(ECO2_MODEL_BUILD)/keady_ppht/6_final.odb
	@for file in $(sort $(ECO2_BLOCK_VIEWS) $(ECO2_BLOCK_CORNER_LIBS)); do \
	    block=$$(basename $$(dirname $$file)); mkdir -p $(ECO2_MODEL_BUILD)/$$block; \
	    ln -s "$$(readlink -f $$file)" $(ECO2_MODEL_BUILD)/$$block/; done
	@$(VIEW_SDC_FILTER) $(ECO2_SDC) > $(VIEWS_ECO2_WORK)/keady_ppht/model.sdc
	@for corner in SS TT FF; do \
	    echo "views: $(ECO2) timing model at $$corner"; \
	    LEVEL=keady_ppht BUILD=$(ECO2_MODEL_BUILD) THREADS=$(VIEWS_THREADS) FLOW_HOME=$(FLOW_HOME) CORNER=$$corner \
	        VIEWS_SDC=$(VIEWS_ECO2_WORK)/keady_ppht/model.sdc SPEF=$(VIEWS_ECO2_TOP)/keady_ppht_ss.spef \
	        OUT=$(VIEWS_ECO2_TOP) $(LAYOUT) scripts/views/model.tcl > $(VIEWS_ECO2_WORK)/keady_ppht/model_$$corner.log 2>&1 \
	        || { tail -20 $(VIEWS_ECO2_WORK)/keady_ppht/model_$$corner.log; echo "views: $(ECO2) model at $$corner failed"; exit 1; }; \
	    grep -h "^views: mean" $(VIEWS_ECO2_WORK)/keady_ppht/model_$$corner.log; \
	done

$(VIEWS_ECO2_TOP)/keady_ppht_tt.lib $(VIEWS_ECO2_TOP)/keady_ppht_ff.lib $(VIEWS_ECO2_TOP)/keady_ppht.lef \
    $(foreach corner,ss tt ff,$(VIEWS_ECO2_TOP)/keady_ppht_$(corner)_arrival.tsv): $(VIEWS_ECO2_TOP)/keady_ppht_ss.lib

# the ECO's GDS, once each partition master in it is seen to match the partition's own GDS
ECO2_VIEWS_GDS_INPUTS = $(ECO2_FINAL_GDS) $(call level_blocks_gds,keady_ppht) scripts/views/check_gds.py

$(VIEWS_ECO2_WORK)/keady_ppht/gds.stamp: FORCE
	$(call eco2_check_files,$(ECO2_FINAL_GDS))
	$(call eco2_check_release,$(call level_blocks_gds,keady_ppht))
	$(call refresh_stamp,$@,$(ECO2_VIEWS_GDS_INPUTS),check_gds)

$(VIEWS_ECO2_TOP)/keady_ppht.gds: $(VIEWS_ECO2_WORK)/keady_ppht/gds.stamp
	@echo "views: $(ECO2) GDS"
	@python3 scripts/views/check_gds.py --gds $(ECO2_FINAL_GDS) --top keady_ppht \
	    $(foreach block,$(keady_ppht_BLOCKS),--block $(block)=$(BUILD)/$(block)/6_final.gds) \
	    > $(VIEWS_ECO2_WORK)/keady_ppht/check_gds.log 2>&1 \
	    || { cat $(VIEWS_ECO2_WORK)/keady_ppht/check_gds.log; echo "views: $(ECO2) GDS check failed"; exit 1; }
	@grep -h "placed\|PASS" $(VIEWS_ECO2_WORK)/keady_ppht/check_gds.log
	@mkdir -p $(VIEWS_ECO2_TOP)
	@cp $(ECO2_FINAL_GDS) $@

# the final DEF, which a later metal-only ECO starts from
$(VIEWS_ECO2_WORK)/keady_ppht/def.stamp: FORCE
	$(call eco2_check_files,$(ECO2_FINAL_DEF))
	$(call refresh_stamp,$@,$(ECO2_FINAL_DEF),copy)

$(VIEWS_ECO2_TOP)/keady_ppht.def: $(VIEWS_ECO2_WORK)/keady_ppht/def.stamp
	@echo "views: $(ECO2) DEF"
	@mkdir -p $(VIEWS_ECO2_TOP)
	@cp $(ECO2_FINAL_DEF) $@

# spare maps: the top's with the used spares marked, and the partitions' as release 1.4 left them
$(VIEWS_ECO2_WORK)/keady_ppht/spares.stamp: FORCE
	$(call eco2_check_files,$(ECO2_FINAL_DEF) $(ECO2_SPARES_USED))
	$(call refresh_stamp,$@,$(ECO2_FINAL_DEF) $(ECO2_SPARES_USED) scripts/spares/spares.py,spares map)

$(VIEWS_ECO2_TOP)/keady_ppht.spares.json: $(VIEWS_ECO2_WORK)/keady_ppht/spares.stamp
	@echo "views: $(ECO2) spare map"
	@FLOW_HOME=$(FLOW_HOME) python3 scripts/spares/spares.py map --build $(BUILD) --level keady_ppht \
	    --def $(ECO2_FINAL_DEF) --used $(ECO2_SPARES_USED) --out $@ > $(VIEWS_ECO2_WORK)/keady_ppht/spares.log 2>&1 \
	    || { cat $(VIEWS_ECO2_WORK)/keady_ppht/spares.log; echo "views: $(ECO2) spare map failed"; exit 1; }
	@grep -h "complete cluster\|map of" $(VIEWS_ECO2_WORK)/keady_ppht/spares.log

define eco2_block_map
$(VIEWS_ECO2_WORK)/$(1)/spares.stamp: FORCE
	$$(call eco2_check_release,$(BUILD)/$(1)/6_final.def)
	$$(call refresh_stamp,$$@,$(BUILD)/$(1)/6_final.def scripts/spares/spares.py,spares map)

$(VIEWS_ECO2)/$(1)/$(1).spares.json: $(VIEWS_ECO2_WORK)/$(1)/spares.stamp
	@echo "views: $(1) spare map"
	@FLOW_HOME=$(FLOW_HOME) python3 scripts/spares/spares.py map --build $(BUILD) --level $(1) --out $$@ \
	    > $(VIEWS_ECO2_WORK)/$(1)/spares.log 2>&1 \
	    || { cat $(VIEWS_ECO2_WORK)/$(1)/spares.log; echo "views: $(1) spare map failed"; exit 1; }
endef

$(foreach block,$(keady_ppht_BLOCKS),$(eval $(call eco2_block_map,$(block))))

# The constraints of each mode at each corner, with the clock arrivals of the layout as numbers, timed
# against the constraints that sign-off reads, in OpenROAD as sign-off does
ECO2_VIEWS_MODES := func shift
ECO2_VIEWS_SDC := $(foreach corner,ss tt ff,$(foreach mode,$(ECO2_VIEWS_MODES),$(VIEWS_ECO2_TOP)/keady_ppht_$(corner).$(mode).sdc))
ECO2_VIEWS_SDC_INPUTS = $(ECO2_FINAL_DEF) $(VIEWS_ECO2_TOP)/keady_ppht_ss.spef \
    $(foreach mode,$(ECO2_VIEWS_MODES),$(ECO2_CONSTRAINTS)/keady_ppht.$(mode).sdc) scripts/views/standalone_sdc.py \
    scripts/views/arrivals.tcl $(ECO2_BLOCK_VIEWS) $(ECO2_BLOCK_CORNER_LIBS)
ECO2_VIEWS_SDC_WORDS = --name keady_ppht --def $(ECO2_FINAL_DEF) --spef $(VIEWS_ECO2_TOP)/keady_ppht_ss.spef \
    $(foreach mode,$(ECO2_VIEWS_MODES),--sdc $(mode)=$(ECO2_CONSTRAINTS)/keady_ppht.$(mode).sdc) \
    $(foreach block,$(keady_ppht_BLOCKS),--block $(block)=$(BUILD)/$(block)) \
    --out $(VIEWS_ECO2_TOP) --work $(VIEWS_ECO2_WORK)/keady_ppht/sdc

$(VIEWS_ECO2_WORK)/keady_ppht/sdc.stamp: $(VIEWS_ECO2_TOP)/keady_ppht_ss.spef $(ECO2_DIR)/design.json FORCE
	$(call eco2_check_files,$(ECO2_FINAL_DEF))
	$(call eco2_check_release,$(ECO2_BLOCK_VIEWS) $(ECO2_BLOCK_CORNER_LIBS))
	$(call refresh_stamp,$@,$(ECO2_VIEWS_SDC_INPUTS),standalone_sdc $(ECO2_VIEWS_SDC_WORDS))

$(firstword $(ECO2_VIEWS_SDC)): $(VIEWS_ECO2_WORK)/keady_ppht/sdc.stamp
	@echo "views: $(ECO2) constraints with numeric clock arrivals"
	@python3 scripts/views/standalone_sdc.py $(ECO2_VIEWS_SDC_WORDS) --jobs $(VIEWS_THREADS) \
	    > $(VIEWS_ECO2_WORK)/keady_ppht/sdc.log 2>&1 \
	    || { grep -h "FAIL" $(VIEWS_ECO2_WORK)/keady_ppht/sdc.log | head -20; \
	         echo "views: $(ECO2) constraints failed, see $(VIEWS_ECO2_WORK)/keady_ppht/sdc.log"; exit 1; }
	@grep -h "counts from\|largest loss\|PASS" $(VIEWS_ECO2_WORK)/keady_ppht/sdc.log

$(wordlist 2,$(words $(ECO2_VIEWS_SDC)),$(ECO2_VIEWS_SDC)): $(firstword $(ECO2_VIEWS_SDC))

VIEWS_ECO2_FILES := $(foreach name,keady_ppht.gds keady_ppht.def keady_ppht.lef keady_ppht.v keady_ppht_ss.spef \
    keady_ppht_ff.spef keady_ppht.spares.json $(foreach corner,ss tt ff,keady_ppht_$(corner).lib \
    keady_ppht_$(corner)_arrival.tsv),$(VIEWS_ECO2_TOP)/$(name)) $(ECO2_VIEWS_SDC) \
    $(foreach block,$(keady_ppht_BLOCKS),$(VIEWS_ECO2)/$(block)/$(block).spares.json)

.PHONY: views-eco2 check-views-eco2 compare-pins-eco2
views-eco2: $(VIEWS_ECO2_FILES)
	@echo "views: written to $(VIEWS_ECO2)"

# the views check on the patched copy's RTL, with every SDC held to stand alone
VIEWS_ECO2_CHECK_INPUTS := $(foreach name,keady_ppht.lef $(foreach corner,ss tt ff,keady_ppht_$(corner).lib \
    keady_ppht_$(corner)_arrival.tsv),$(VIEWS_ECO2_TOP)/$(name)) $(ECO2_VIEWS_SDC)
VIEWS_ECO2_CHECK_WORDS := --rtl $(ECO2_DIR)/src/rtl/top/keady_ppht.v --standalone-sdc --modes $(ECO2_VIEWS_MODES)

check-views-eco2: $(VIEWS_ECO2_CHECK_INPUTS) $(ECO2_DIR)/design.json
	@$(VIEWS_CHECK_RUN) python3 scripts/check_views/check_views.py --views $(VIEWS_ECO2) $(VIEWS_ECO2_CHECK_WORDS)

# The ECO's LEF against the outline, pins and pin order of release 1.1, with the partitions' LEFs that
# its layout read, since the comparison takes every level of the tables
ECO2_PINS_LEFS = $(VIEWS_ECO2_TOP)/keady_ppht.lef $(foreach block,$(keady_ppht_BLOCKS),$(BUILD)/$(block)/$(block).lef)

compare-pins-eco2: $(VIEWS_ECO2_TOP)/keady_ppht.lef
	$(call eco2_check_release,$(filter-out $<,$(ECO2_PINS_LEFS)))
	@python3 scripts/check_views/compare_pins.py --tables $(PINS_REFERENCE) $(ECO2_PINS_LEFS)

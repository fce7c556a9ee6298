# Release 1.1: hand-off views
#
# Include after flow/views.mk and eco/checks.mk, whose variables the rules below read. The partitions
# are those of release 1.0, and their views stay under build/views.

VIEWS_ECO1 := $(BUILD)/views_eco1
VIEWS_ECO1_TOP := $(VIEWS_ECO1)/keady_ppht
VIEWS_ECO1_WORK := $(VIEWS_ECO1)/work
VIEWS_ECO1_SDC_JOBS ?= 2
ECO1_BLOCK_CORNER_LIBS := $(call block_corner_libs,keady_ppht)

# netlist and parasitics, the ECO's own extraction of the checks across the levels, under the release's
# names. The kit has one set of extraction rules, so SS and FF are one file.
$(VIEWS_ECO1_TOP)/keady_ppht_ss.spef: $(ECO1_HIER)/keady_ppht/keady_ppht.spef
	@echo "views: $(ECO1) netlist and parasitics"
	@mkdir -p $(VIEWS_ECO1_TOP)
	@cp $(ECO1_HIER)/keady_ppht/keady_ppht.v $(VIEWS_ECO1_TOP)/keady_ppht.v
	@cp $< $(VIEWS_ECO1_TOP)/keady_ppht_ff.spef
	@cp $< $@

$(VIEWS_ECO1_TOP)/keady_ppht_ff.spef $(VIEWS_ECO1_TOP)/keady_ppht.v: $(VIEWS_ECO1_TOP)/keady_ppht_ss.spef

# Liberty of each corner in a session of its own, with the abstract and the arrival tables. The session
# runs as the level keady_ppht_eco1, so its files are renamed to the block's own name.
ECO1_VIEWS_MODEL_INPUTS := $(ECO1_DIR)/6_final.odb $(VIEWS_ECO1_TOP)/keady_ppht_ss.spef $(STAGE_LIB) \
    scripts/views/model.tcl flow/keady_ppht/setup.tcl flow/keady_ppht_eco1/setup.tcl $(ECO1_SDC) \
    $(ECO1_BLOCK_VIEWS) $(ECO1_BLOCK_CORNER_LIBS)

$(VIEWS_ECO1_WORK)/keady_ppht/model.stamp: $(ECO1_DIR)/6_final.odb $(VIEWS_ECO1_TOP)/keady_ppht_ss.spef FORCE
	$(call eco1_check_release,$(ECO1_BLOCK_VIEWS) $(ECO1_BLOCK_CORNER_LIBS))
	$(call refresh_stamp,$@,$(ECO1_VIEWS_MODEL_INPUTS),$(LAYOUT) $(VIEWS_THREADS) SS TT FF $(VIEW_SDC_FILTER))

$(VIEWS_ECO1_TOP)/keady_ppht_ss.lib: $(VIEWS_ECO1_WORK)/keady_ppht/model.stamp
	@$(VIEW_SDC_FILTER) $(ECO1_SDC) > $(VIEWS_ECO1_WORK)/keady_ppht/model.sdc
	@for corner in SS TT FF; do \
	    echo "views: $(ECO1) timing model at $$corner"; \
	    LEVEL=$(ECO1) BUILD=$(BUILD) THREADS=$(VIEWS_THREADS) FLOW_HOME=$(FLOW_HOME) CORNER=$$corner \
	        VIEWS_SDC=$(VIEWS_ECO1_WORK)/keady_ppht/model.sdc SPEF=$(VIEWS_ECO1_TOP)/keady_ppht_ss.spef \
	        OUT=$(VIEWS_ECO1_WORK)/keady_ppht/model $(LAYOUT) scripts/views/model.tcl \
	        > $(VIEWS_ECO1_WORK)/keady_ppht/model_$$corner.log 2>&1 \
	        || { tail -20 $(VIEWS_ECO1_WORK)/keady_ppht/model_$$corner.log; echo "views: $(ECO1) model at $$corner failed"; exit 1; }; \
	    grep -h "^views: mean" $(VIEWS_ECO1_WORK)/keady_ppht/model_$$corner.log; \
	done
	@cd $(VIEWS_ECO1_WORK)/keady_ppht/model && for file in $(ECO1)*; do \
	    cp $$file $(abspath $(VIEWS_ECO1_TOP))/keady_ppht$${file#$(ECO1)}; done

$(VIEWS_ECO1_TOP)/keady_ppht_tt.lib $(VIEWS_ECO1_TOP)/keady_ppht_ff.lib $(VIEWS_ECO1_TOP)/keady_ppht.lef \
    $(foreach corner,ss tt ff,$(VIEWS_ECO1_TOP)/keady_ppht_$(corner)_arrival.tsv): $(VIEWS_ECO1_TOP)/keady_ppht_ss.lib

# the ECO's GDS, once each partition master in it is seen to match the partition's own GDS
$(VIEWS_ECO1_TOP)/keady_ppht.gds: $(ECO1_DIR)/6_final.gds
	@echo "views: $(ECO1) GDS"
	$(call eco1_check_release,$(call level_blocks_gds,keady_ppht))
	@mkdir -p $(VIEWS_ECO1_WORK)/keady_ppht
	@python3 scripts/views/check_gds.py --gds $< --top keady_ppht \
	    $(foreach block,$(keady_ppht_BLOCKS),--block $(block)=$(BUILD)/$(block)/6_final.gds) \
	    > $(VIEWS_ECO1_WORK)/keady_ppht/check_gds.log 2>&1 \
	    || { cat $(VIEWS_ECO1_WORK)/keady_ppht/check_gds.log; echo "views: $(ECO1) GDS check failed"; exit 1; }
	@grep -h "placed\|PASS" $(VIEWS_ECO1_WORK)/keady_ppht/check_gds.log
	@mkdir -p $(VIEWS_ECO1_TOP)
	@cp $< $@

# The constraints of each mode at each corner, with the clock arrivals of the layout as numbers, timed
# against the constraints that sign-off reads in OpenROAD, as sign-off does.
ECO1_VIEWS_MODES := func shift
ECO1_VIEWS_SDC := $(foreach corner,ss tt ff,$(foreach mode,$(ECO1_VIEWS_MODES),$(VIEWS_ECO1_TOP)/keady_ppht_$(corner).$(mode).sdc))
ECO1_VIEWS_SDC_INPUTS := $(ECO1_DIR)/6_final.def $(VIEWS_ECO1_TOP)/keady_ppht_ss.spef \
    $(foreach mode,$(ECO1_VIEWS_MODES),$(ECO1_CONSTRAINTS)/keady_ppht.$(mode).sdc) scripts/views/standalone_sdc.py \
    scripts/views/arrivals.tcl $(ECO1_BLOCK_VIEWS) $(ECO1_BLOCK_CORNER_LIBS)
ECO1_VIEWS_SDC_WORDS := --name keady_ppht --def $(ECO1_DIR)/6_final.def --spef $(VIEWS_ECO1_TOP)/keady_ppht_ss.spef \
    $(foreach mode,$(ECO1_VIEWS_MODES),--sdc $(mode)=$(ECO1_CONSTRAINTS)/keady_ppht.$(mode).sdc) \
    $(foreach block,$(keady_ppht_BLOCKS),--block $(block)=$(BUILD)/$(block)) \
    --out $(VIEWS_ECO1_TOP) --work $(VIEWS_ECO1_WORK)/sdc

$(VIEWS_ECO1_WORK)/sdc.stamp: $(ECO1_DIR)/6_final.def $(VIEWS_ECO1_TOP)/keady_ppht_ss.spef FORCE
	$(call eco1_check_release,$(ECO1_BLOCK_VIEWS) $(ECO1_BLOCK_CORNER_LIBS))
	$(call refresh_stamp,$@,$(ECO1_VIEWS_SDC_INPUTS),standalone_sdc $(ECO1_VIEWS_SDC_WORDS))

$(firstword $(ECO1_VIEWS_SDC)): $(VIEWS_ECO1_WORK)/sdc.stamp
	@echo "views: $(ECO1) constraints with numeric clock arrivals"
	@python3 scripts/views/standalone_sdc.py $(ECO1_VIEWS_SDC_WORDS) --jobs $(VIEWS_ECO1_SDC_JOBS) \
	    > $(VIEWS_ECO1_WORK)/sdc.log 2>&1 \
	    || { grep -h "FAIL" $(VIEWS_ECO1_WORK)/sdc.log | head -20; echo "views: $(ECO1) constraints failed, see $(VIEWS_ECO1_WORK)/sdc.log"; exit 1; }
	@grep -h "counts from\|largest loss\|worst slack\|PASS" $(VIEWS_ECO1_WORK)/sdc.log

$(wordlist 2,$(words $(ECO1_VIEWS_SDC)),$(ECO1_VIEWS_SDC)): $(firstword $(ECO1_VIEWS_SDC))

VIEWS_ECO1_FILES := $(foreach name,keady_ppht.gds keady_ppht.lef keady_ppht.v keady_ppht_ss.spef keady_ppht_ff.spef \
    $(foreach corner,ss tt ff,keady_ppht_$(corner).lib keady_ppht_$(corner)_arrival.tsv),$(VIEWS_ECO1_TOP)/$(name)) \
    $(ECO1_VIEWS_SDC)

.PHONY: views-eco1 check-views-eco1 check-views-eco1-faults
views-eco1: $(VIEWS_ECO1_FILES)
	@echo "views: written to $(VIEWS_ECO1)"

# the views check on the patched copy's RTL, with every SDC held to stand alone
VIEWS_ECO1_CHECK_INPUTS := $(foreach name,keady_ppht.lef $(foreach corner,ss tt ff,keady_ppht_$(corner).lib \
    keady_ppht_$(corner)_arrival.tsv),$(VIEWS_ECO1_TOP)/$(name)) $(ECO1_VIEWS_SDC)
VIEWS_ECO1_CHECK_WORDS := --rtl $(ECO1_DIR)/src/rtl/top/keady_ppht.v --standalone-sdc --modes $(ECO1_VIEWS_MODES)

check-views-eco1: $(VIEWS_ECO1_CHECK_INPUTS)
	@$(VIEWS_CHECK_RUN) python3 scripts/check_views/check_views.py --views $(VIEWS_ECO1) $(VIEWS_ECO1_CHECK_WORDS)

# The check must refuse a copy of the views whose SS constraints are those that sign-off reads.
VIEWS_ECO1_FAULT := $(VIEWS_ECO1_WORK)/faults/signoff_sdc

check-views-eco1-faults: $(VIEWS_ECO1_CHECK_INPUTS)
	@rm -rf $(VIEWS_ECO1_FAULT) && mkdir -p $(VIEWS_ECO1_FAULT)/keady_ppht
	@cp $(VIEWS_ECO1_CHECK_INPUTS) $(VIEWS_ECO1_FAULT)/keady_ppht/
	@cp $(ECO1_CONSTRAINTS)/keady_ppht.func.sdc $(VIEWS_ECO1_FAULT)/keady_ppht/keady_ppht_ss.func.sdc
	@echo "views: check on $(VIEWS_ECO1_FAULT), which must fail"
	@$(VIEWS_CHECK_RUN) python3 scripts/check_views/check_views.py --views $(VIEWS_ECO1_FAULT) $(VIEWS_ECO1_CHECK_WORDS) \
	    --work $(VIEWS_ECO1_FAULT)/check > $(VIEWS_ECO1_FAULT)/check.log 2>&1; \
	    code=$$?; grep -h "FAIL" $(VIEWS_ECO1_FAULT)/check.log; \
	    if [ $$code -ne 0 ] && grep -q "calls at_mean_arrival" $(VIEWS_ECO1_FAULT)/check.log; then \
	        echo "views: the check refused constraints that call the helper: PASS"; \
	    else echo "views: the check did not refuse constraints that call the helper: FAIL"; exit 1; fi

# Release 1.1: checks across the levels
#
# Include after eco/layout.mk and tools/hier.mk, whose variables the rules below read.

ECO1_HIER := $(ECO1_DIR)/hier
ECO1_CONSTRAINTS := $(ECO1_DIR)/src/constraints

# The partitions' sign-off runs were made on release 1.0's DEFs, so the ECO takes the project's own
# extraction of every level, which gave sign-off's SPEF net for net.
ECO1_HIER_PARASITICS ?= own

# four-state check of the patched copy's RTL
.PHONY: four-state-eco1
four-state-eco1: $(ECO1_DIR)/design.json
	$(FOUR_STATE_RUN) python3 scripts/four_state/four_state.py --design $(ECO1_DIR)/design.json \
	    --macros $(ECO1_DIR)/src/tb/macros --work $(ECO1_DIR)/four_state

# netlist and parasitics of each level, the ECO's top from its routed DEF and the partitions from release
# 1.0's, which are read by content alone
ECO1_HIER_DEF_keady_ppht := $(ECO1_DIR)/6_final.def
ECO1_HIER_DEF_ppht_accum := $(BUILD)/ppht_accum/6_final.def
ECO1_HIER_DEF_ppht_walker := $(BUILD)/ppht_walker/6_final.def
ECO1_HIER_NETLISTS := $(foreach level,$(HIER_LEVELS),$(ECO1_HIER)/$(level)/$(level).v)

define eco1_hier_rules
$(1)_ECO1_HIER_LEFS := $(HIER_LEFS) $(foreach block,$($(1)_BLOCKS),$(BUILD)/$(block)/$(block).lef)
$(1)_ECO1_HIER_INPUTS := $(ECO1_HIER_DEF_$(1)) scripts/flat_timing/extract.tcl $$($(1)_ECO1_HIER_LEFS)

$(ECO1_HIER)/$(1)/extract.stamp: $(filter $(ECO1_DIR)/%,$(ECO1_HIER_DEF_$(1))) FORCE
	$$(call eco1_check_release,$$(filter-out $(ECO1_DIR)/%,$$(filter $(BUILD)/%,$$($(1)_ECO1_HIER_INPUTS))))
	$$(call refresh_stamp,$$@,$$($(1)_ECO1_HIER_INPUTS),$$(HIER_EXTRACTION))

$(ECO1_HIER)/$(1)/$(1).spef: $(ECO1_HIER)/$(1)/extract.stamp
	@echo "hier: $(1) netlist and parasitics for $(ECO1)"
	@LEVEL=$(1) DEF=$(ECO1_HIER_DEF_$(1)) OUT=$(ECO1_HIER)/$(1) THREADS=$(HIER_THREADS) FLOW_HOME=$(FLOW_HOME) \
	    LEFS='$$($(1)_ECO1_HIER_LEFS)' $$(HIER_EXTRACTION) scripts/flat_timing/extract.tcl \
	    > $(ECO1_HIER)/$(1)/extract.log 2>&1 \
	    || { tail -20 $(ECO1_HIER)/$(1)/extract.log; echo "hier: $(1) extraction failed"; exit 1; }

$(ECO1_HIER)/$(1)/$(1).v: $(ECO1_HIER)/$(1)/$(1).spef
endef

$(foreach level,$(HIER_LEVELS),$(eval $(call eco1_hier_rules,$(level))))

ECO1_HIER_WORDS = --build $(BUILD) --work $(ECO1_HIER) --parasitics $(ECO1_HIER_PARASITICS) \
    --def keady_ppht=$(ECO1_DIR)/6_final.def --constraints $(ECO1_CONSTRAINTS)

.PHONY: hier-extract-eco1 flat-timing-eco1 clock-report-eco1 ir-sum-eco1
hier-extract-eco1: $(ECO1_HIER_NETLISTS)

flat-timing-eco1: $(ECO1_HIER_NETLISTS)
	@$(HIER_RUN) python3 scripts/flat_timing/flat_timing.py $(ECO1_HIER_WORDS)

clock-report-eco1: $(ECO1_HIER_NETLISTS)
	$(call eco1_check_release,$(ECO1_BLOCK_VIEWS))
	@$(HIER_RUN) python3 scripts/clock_report/clock_report.py $(ECO1_HIER_WORDS)

# The IR sum reads the top's whole sign-off run of the ECO, which must have been made on the ECO's DEF,
# and the partitions' runs of release 1.0. ECO1_IR_SUM_OPTIONS can name other run folders.
ECO1_IR_SUM_RUN ?= $(BUILD)/signoff/$(ECO1)
ECO1_IR_SUM_OPTIONS ?=

ir-sum-eco1:
	@python3 scripts/ir_sum/ir_sum.py --build $(BUILD) --top-run $(ECO1_IR_SUM_RUN) --def keady_ppht=$(ECO1_DIR)/6_final.def \
	    --work $(ECO1_HIER)/ir_sum --openroad 'openroad -no_splash -no_init -threads 1 -exit' --spice 'ngspice -b' \
	    $(ECO1_IR_SUM_OPTIONS)

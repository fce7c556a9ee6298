# Checks across the levels: flat timing, clock report and IR sum
#
# Include after flow/flow.mk, whose variables the rules below read.

HIER := $(BUILD)/hier
HIER_THREADS ?= 3
HIER_PARASITICS ?= auto
HIER_LEVELS := ppht_accum ppht_walker keady_ppht

# OpenROAD writes each level's netlist and extracts its parasitics, as sign-off does. The layout tool's
# own extraction gave 14 % more capacitance than sign-off's on ppht_accum (runs/flat_timing.rst).
HIER_EXTRACTION = openroad -no_splash -no_init -threads $(HIER_THREADS) -exit

# The timing sessions run in the layout tool, which times the linked levels with read_spef -path.
HIER_RUN = LAYOUT='$(LAYOUT)' THREADS=$(HIER_THREADS) FLOW_HOME=$(FLOW_HOME)

HIER_LEFS := $(CELL_LEFS) $(foreach macro,fakeram_256x64 fakeram_256x128 fakeram7_2048x39,$(PLATFORM_DIR)/lef/$(macro).lef)
HIER_NETLISTS := $(foreach level,$(HIER_LEVELS),$(HIER)/$(level)/$(level).v)

# netlist and parasitics of each level, from its routed DEF
define hier_extract_rules
$(HIER)/$(1)/$(1).spef: $(BUILD)/$(1)/6_final.def scripts/flat_timing/extract.tcl $$(call block_views,$(1))
	@mkdir -p $(HIER)/$(1)
	@echo "hier: $(1) netlist and parasitics"
	@LEVEL=$(1) DEF=$(BUILD)/$(1)/6_final.def OUT=$(HIER)/$(1) THREADS=$(HIER_THREADS) FLOW_HOME=$(FLOW_HOME) \
	    LEFS='$(HIER_LEFS) $(foreach block,$($(1)_BLOCKS),$(BUILD)/$(block)/$(block).lef)' \
	    $(HIER_EXTRACTION) scripts/flat_timing/extract.tcl > $(HIER)/$(1)/extract.log 2>&1 \
	    || { tail -20 $(HIER)/$(1)/extract.log; echo "hier: $(1) extraction failed"; exit 1; }

$(HIER)/$(1)/$(1).v: $(HIER)/$(1)/$(1).spef
endef

$(foreach level,$(HIER_LEVELS),$(eval $(call hier_extract_rules,$(level))))

.PHONY: hier-extract flat-timing clock-report ir-sum flat-timing-faults clock-report-faults ir-sum-faults hier-faults

hier-extract: $(HIER_NETLISTS)

flat-timing: $(HIER_NETLISTS)
	@$(HIER_RUN) python3 scripts/flat_timing/flat_timing.py --build $(BUILD) --parasitics $(HIER_PARASITICS)

clock-report: $(HIER_NETLISTS) $(call block_views,keady_ppht)
	@$(HIER_RUN) python3 scripts/clock_report/clock_report.py --build $(BUILD) --parasitics $(HIER_PARASITICS)

# The IR sum solves the top's supply network again from its sign-off run, one rail at a time on one
# thread. IR_SUM_OPTIONS can name other run folders (--top-run, --accum-run, --walker-run).
IR_SUM_OPTIONS ?=

ir-sum:
	@python3 scripts/ir_sum/ir_sum.py --build $(BUILD) --openroad 'openroad -no_splash -no_init -threads 1 -exit' \
	    --spice 'ngspice -b' $(IR_SUM_OPTIONS)

# Each check on damaged copies under build/hier, where it must fail
flat-timing-faults: $(HIER_NETLISTS)
	@$(HIER_RUN) python3 tests/faults/flat_timing_faults.py --build $(BUILD)

clock-report-faults: $(HIER_NETLISTS) $(call block_views,keady_ppht)
	@$(HIER_RUN) python3 tests/faults/clock_report_faults.py --build $(BUILD)

ir-sum-faults:
	@python3 tests/faults/ir_sum_faults.py --build $(BUILD)

hier-faults: flat-timing-faults clock-report-faults ir-sum-faults

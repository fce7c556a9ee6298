# Release 1.5: checks across the levels

# The ECO's own files. Each can be set on the command line to check another layout, such as release
# 1.4's top as a stand-in, and ECO2_CHECKS then keeps that run's scratch files apart.
ECO2_FINAL_DEF ?= $(ECO2_DIR)/6_final.def
ECO2_FINAL_ODB ?= $(ECO2_DIR)/6_final.odb
ECO2_FINAL_NETLIST ?= $(ECO2_DIR)/6_final.v
ECO2_FINAL_GDS ?= $(ECO2_DIR)/6_final.gds
ECO2_SPARES_USED ?= $(ECO2_DIR)/spares_used.json
ECO2_CHECKS ?= $(ECO2_DIR)
ECO2_HIER := $(ECO2_CHECKS)/hier
ECO2_CONSTRAINTS := $(ECO2_DIR)/src/constraints

# None of the ECO's files is a prerequisite, so these checks build nothing and a missing file fails them.
define eco2_check_files
	@for file in $(1); do test -f $$file || { echo "eco: $$file is missing, make eco2-layout writes it"; exit 1; }; done
endef

# every spare of the ECO'd top against its list of used spares, and the partitions' as they are
.PHONY: check-spares-eco2
check-spares-eco2:
	$(call eco2_check_files,$(ECO2_FINAL_DEF) $(ECO2_SPARES_USED))
	python3 scripts/spares/spares.py check --build $(BUILD) --stage 6_final \
	    --def keady_ppht=$(ECO2_FINAL_DEF) --used $(ECO2_SPARES_USED)

# Shift every chain of the ECO'd top through the partitions' routed netlists, then find each used spare
# flop on its chain in the DEF.
.PHONY: scan-shift-eco2
scan-shift-eco2:
	$(call eco2_check_files,$(ECO2_FINAL_NETLIST) $(ECO2_FINAL_DEF) $(ECO2_SPARES_USED))
	$(call eco2_check_release,$(foreach block,$(keady_ppht_BLOCKS),$(BUILD)/$(block)/6_final.odb))
	@$(SCAN_SHIFT_RUN) python3 scripts/scan_shift/scan_shift.py --build $(BUILD) --stage 6_final \
	    --netlist keady_ppht=$(ECO2_FINAL_NETLIST) --work $(ECO2_CHECKS)/scan_shift keady_ppht
	@python3 scripts/spares/spares.py chain --def $(ECO2_FINAL_DEF) --used $(ECO2_SPARES_USED)

# four-state check of the patched copy
.PHONY: four-state-eco2
four-state-eco2: $(ECO2_DIR)/design.json
	@$(FOUR_STATE_RUN) python3 scripts/four_state/four_state.py --design $(ECO2_DIR)/design.json \
	    --macros $(ECO2_DIR)/src/tb/macros --work $(ECO2_CHECKS)/four_state

# netlist and parasitics of each level, the top from the ECO's DEF and the partitions from release 1.4's
ECO2_HIER_DEF_keady_ppht = $(ECO2_FINAL_DEF)
ECO2_HIER_DEF_ppht_accum = $(BUILD)/ppht_accum/6_final.def
ECO2_HIER_DEF_ppht_walker = $(BUILD)/ppht_walker/6_final.def
ECO2_HIER_NETLISTS := $(foreach level,$(HIER_LEVELS),$(ECO2_HIER)/$(level)/$(level).v)

define eco2_hier_rules
$(1)_ECO2_HIER_LEFS = $(HIER_LEFS) $(foreach block,$($(1)_BLOCKS),$(BUILD)/$(block)/$(block).lef)
$(1)_ECO2_HIER_INPUTS = $$(ECO2_HIER_DEF_$(1)) scripts/flat_timing/extract.tcl $$($(1)_ECO2_HIER_LEFS)

$(ECO2_HIER)/$(1)/extract.stamp: FORCE
	$$(call $(if $(filter keady_ppht,$(1)),eco2_check_files,eco2_check_release),$$(ECO2_HIER_DEF_$(1)))
	$$(call eco2_check_release,$(foreach block,$($(1)_BLOCKS),$(BUILD)/$(block)/$(block).lef))
	$$(call refresh_stamp,$$@,$$($(1)_ECO2_HIER_INPUTS),$$(HIER_EXTRACTION))

$(ECO2_HIER)/$(1)/$(1).spef: $(ECO2_HIER)/$(1)/extract.stamp
	@echo "hier: $(1) netlist and parasitics for $(ECO2)"
	@LEVEL=$(1) DEF=$$(ECO2_HIER_DEF_$(1)) OUT=$(ECO2_HIER)/$(1) THREADS=$(HIER_THREADS) FLOW_HOME=$(FLOW_HOME) \
	    LEFS='$$($(1)_ECO2_HIER_LEFS)' $$(HIER_EXTRACTION) scripts/flat_timing/extract.tcl \
	    > $(ECO2_HIER)/$(1)/extract.log 2>&1 \
	    || { tail -20 $(ECO2_HIER)/$(1)/extract.log; echo "hier: $(1) extraction failed"; exit 1; }

$(ECO2_HIER)/$(1)/$(1).v: $(ECO2_HIER)/$(1)/$(1).spef
endef

$(foreach level,$(HIER_LEVELS),$(eval $(call eco2_hier_rules,$(level))))

# The top's sign-off run lies in a folder that flat timing does not read, so every level takes the
# own extraction, which gave sign-off's SPEF net for net.
ECO2_HIER_PARASITICS ?= own
ECO2_HIER_WORDS = --build $(BUILD) --work $(ECO2_HIER) --parasitics $(ECO2_HIER_PARASITICS) \
    --def keady_ppht=$(ECO2_FINAL_DEF) --constraints $(ECO2_CONSTRAINTS)

.PHONY: hier-extract-eco2 flat-timing-eco2 clock-report-eco2 ir-sum-eco2
hier-extract-eco2: $(ECO2_HIER_NETLISTS)

flat-timing-eco2: $(ECO2_HIER_NETLISTS) $(ECO2_DIR)/design.json
	@$(HIER_RUN) python3 scripts/flat_timing/flat_timing.py $(ECO2_HIER_WORDS)

clock-report-eco2: $(ECO2_HIER_NETLISTS) $(ECO2_DIR)/design.json
	$(call eco2_check_release,$(ECO2_BLOCK_VIEWS))
	@$(HIER_RUN) python3 scripts/clock_report/clock_report.py $(ECO2_HIER_WORDS)

# The IR sum reads the ECO top's whole sign-off run, which must have been made on the ECO's DEF, and the
# partitions' runs of release 1.4. ECO2_IR_SUM_OPTIONS can name other partition runs.
ECO2_IR_SUM_RUN ?= $(BUILD)/signoff/$(ECO2)
ECO2_IR_SUM_OPTIONS ?=

ir-sum-eco2:
	@python3 scripts/ir_sum/ir_sum.py --build $(BUILD) --top-run $(ECO2_IR_SUM_RUN) --def keady_ppht=$(ECO2_FINAL_DEF) \
	    --work $(ECO2_HIER)/ir_sum --openroad 'openroad -no_splash -no_init -threads 1 -exit' --spice 'ngspice -b' \
	    $(ECO2_IR_SUM_OPTIONS)

# Each level's final DEF in the build against release 1.4's, which a metal-only ECO must leave as it was
RELEASE_DEFS := runs/release_1.4.sha256

.PHONY: release-defs
release-defs:
	@test -f $(RELEASE_DEFS) || { echo "release: $(RELEASE_DEFS) is missing"; exit 1; }
	@printf '%-12s  %-64s  %-64s  %s\n' Level "Final DEF in $(BUILD)" "Release 1.4" Result; \
	failed=0; count=0; \
	while read -r level release rest; do \
	    case "$$level" in ''|'#'*) continue;; esac; \
	    if [ -n "$$rest" ] || ! echo "$$release" | grep -qE '^[0-9a-f]{64}$$'; then \
	        echo "release: cannot read the line of $$level in $(RELEASE_DEFS)"; failed=$$((failed + 1)); continue; fi; \
	    count=$$((count + 1)); \
	    if [ -f $(BUILD)/$$level/6_final.def ]; then \
	        built=$$(sha256sum $(BUILD)/$$level/6_final.def | cut -d' ' -f1); else built=missing; fi; \
	    if [ "$$built" = "$$release" ]; then result=same; \
	    elif [ "$$built" = missing ]; then result=MISSING; failed=$$((failed + 1)); \
	    else result=DIFFERS; failed=$$((failed + 1)); fi; \
	    printf '%-12s  %-64s  %-64s  %s\n' $$level $$built $$release $$result; \
	done < $(RELEASE_DEFS); \
	if [ $$count -ne 3 ]; then echo "release: $(RELEASE_DEFS) gives $$count levels, not 3"; failed=$$((failed + 1)); fi; \
	if [ $$failed -ne 0 ]; then echo "release: FAIL, the build's final DEFs are not release 1.4's"; exit 1; fi; \
	echo "release: PASS, every level's final DEF is release 1.4's"

# the figures of the final layouts with the ECO's top, and its flat timing and clock report
.PHONY: measure-eco2
measure-eco2:
	python3 scripts/measure/measure.py --build $(BUILD) --def keady_ppht=$(ECO2_FINAL_DEF) --hier $(ECO2_HIER) \
	    --out $(ECO2_HIER)/measure

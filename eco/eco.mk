# Release 1.5: metal-only ECO of STATUS bit 7 on release 1.4's routed top

ECO2 := keady_ppht_eco2
ECO2_DIR := $(BUILD)/$(ECO2)
ECO2_PATCHES := $(sort $(wildcard eco/2_output_held/*.patch))
ECO2_PLUSARGS := eco/2_output_held/plusargs.txt
ECO2_SOURCES := design.json scripts/eco/copy_design.py $(ECO2_PLUSARGS) \
    $(sort $(wildcard rtl/*/*.v tb/*.sv tb/*.f tb/*.sh tb/macros/*.v constraints/*.sdc model/*.py))

# Release 1.4's files are read by content alone. None of them is a prerequisite, so that no make run
# here ever rebuilds the release.
define eco2_check_release
	@for file in $(1); do test -f $$file || { echo "eco: $$file of release 1.4 is missing"; exit 1; }; done
endef

# patched copy of the RTL, model, testbench and constraints, with its design description
$(ECO2_DIR)/src.stamp: $(ECO2_SOURCES) $(ECO2_PATCHES) FORCE
	$(call refresh_stamp,$@,$(ECO2_SOURCES) $(ECO2_PATCHES),copy_design $(ECO2_PATCHES))

$(ECO2_DIR)/design.json: $(ECO2_DIR)/src.stamp
	@python3 scripts/eco/copy_design.py --out $(ECO2_DIR) --plusargs $(ECO2_PLUSARGS) $(ECO2_PATCHES)

.PHONY: eco2-source
eco2-source: $(ECO2_DIR)/design.json

# synthesis of the patched top, with the release's words but the patched copy, the ECO's folder and four
# threads
ECO2_THREADS := 4
ECO2_SDC := $(ECO2_DIR)/src/constraints/keady_ppht.func.sdc
ECO2_BLOCK_VIEWS := $(call block_views,keady_ppht)
ECO2_RTL := $(addprefix $(ECO2_DIR)/src/,$(keady_ppht_RTL))
ECO2_SYNTH_WORDS := $(subst 'files=$(keady_ppht_RTL)','files=$(ECO2_RTL)',$(subst out=$(BUILD)/keady_ppht ,out=$(ECO2_DIR) ,\
    $(subst threads=$(THREADS) ,threads=$(ECO2_THREADS) ,\
    $(subst sdc=constraints/keady_ppht.func.sdc ,sdc=$(ECO2_SDC) ,$(keady_ppht_SYNTH_WORDS)))))
ifeq ($(and $(findstring 'files=$(ECO2_DIR)/src/,$(ECO2_SYNTH_WORDS)),$(findstring sdc=$(ECO2_SDC) ,$(ECO2_SYNTH_WORDS)),\
    $(findstring out=$(ECO2_DIR) ,$(ECO2_SYNTH_WORDS))),)
    $(error eco: the synthesis words of keady_ppht no longer take the patched copy)
endif
ECO2_SYNTH_INPUTS := $(ECO2_RTL) $(ECO2_SDC) tools/synth.tcl $(ECO2_BLOCK_VIEWS)

$(ECO2_DIR)/1_synth.stamp: $(ECO2_DIR)/design.json FORCE
	$(call eco2_check_release,$(ECO2_BLOCK_VIEWS))
	$(call refresh_stamp,$@,$(ECO2_SYNTH_INPUTS),$(SYNTHESIS) $(ECO2_SYNTH_WORDS))

$(ECO2_DIR)/1_synth.v: $(ECO2_DIR)/1_synth.stamp
	@echo "flow: $(ECO2) synthesis"
	@$(SYNTHESIS) $(ECO2_SYNTH_WORDS) > $(ECO2_DIR)/1_synth.log 2>&1 \
	    || { tail -30 $(ECO2_DIR)/1_synth.log; echo "flow: $(ECO2) synthesis failed"; exit 1; }
	@grep -h "^synth:" $(ECO2_DIR)/1_synth.log

.PHONY: eco2-synth
eco2-synth: $(ECO2_DIR)/1_synth.v

-include eco/layout.mk
-include eco/function.mk
-include eco/checks.mk
-include eco/views.mk
-include eco/r16.mk

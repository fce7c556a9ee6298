# Release 1.1: functional ECO of the register port's reset crossing on release 1.0's routed top

ECO1 := keady_ppht_eco1
ECO1_DIR := $(BUILD)/$(ECO1)
ECO1_PATCHES := $(sort $(wildcard eco/1_reset_crossing/*.patch))
ECO1_SOURCES := design.json scripts/eco/copy_design.py $(sort $(wildcard rtl/*/*.v tb/*.sv tb/*.f tb/*.sh tb/macros/*.v constraints/*.sdc))

# patched copy of the RTL and testbench, with its design description
$(ECO1_DIR)/src.stamp: $(ECO1_SOURCES) $(ECO1_PATCHES) FORCE
	$(call refresh_stamp,$@,$(ECO1_SOURCES) $(ECO1_PATCHES),copy_design $(ECO1_PATCHES))

$(ECO1_DIR)/design.json: $(ECO1_DIR)/src.stamp
	@python3 scripts/eco/copy_design.py --out $(ECO1_DIR) $(ECO1_PATCHES)

.PHONY: eco1-source
eco1-source: $(ECO1_DIR)/design.json

include eco/layout.mk

# the project's own proofs of the ECO's netlists take the patched copy and the ECO's layout
equiv-reference-keady_ppht_eco1: $(ECO1_DIR)/design.json
equiv-keady_ppht_eco1 equiv-synth-keady_ppht_eco1: $(ECO1_DIR)/6_final.odb

# the patched testbench on the patched RTL, through sign-off's function checks
.PHONY: eco1-bench
eco1-bench: $(ECO1_DIR)/design.json
	signoff run signoff/$(ECO1).toml --only design,bench -j 4 --out $(BUILD)/signoff/$(ECO1)_bench
include eco/checks.mk
include eco/views.mk

# Release 1.5: the function of STATUS bit 7, on the patched copy and on release 1.4

# the patched testbench on the patched RTL, through sign-off's function checks
.PHONY: eco2-bench
eco2-bench: $(ECO2_DIR)/design.json
	signoff run signoff/$(ECO2).toml --only lock,design,bench,coverage -j 4 --out $(BUILD)/signoff/$(ECO2)_bench

# copy of release 1.4's RTL with the ECO's model and testbench patches alone
ECO2_OLD := $(ECO2_DIR)/release_1.4
ECO2_OLD_PATCHES := $(filter-out %/rtl.patch,$(ECO2_PATCHES))
ECO2_OLD_MESSAGE := STATUS bit 7 (output held) reads

ifeq ($(filter %/rtl.patch,$(ECO2_PATCHES)),)
    $(error eco: the ECO has no rtl.patch to leave out of release 1.4's copy)
endif

$(ECO2_OLD)/src.stamp: $(ECO2_SOURCES) $(ECO2_OLD_PATCHES) FORCE
	$(call refresh_stamp,$@,$(ECO2_SOURCES) $(ECO2_OLD_PATCHES),copy_design $(ECO2_OLD_PATCHES))

$(ECO2_OLD)/design.json: $(ECO2_OLD)/src.stamp
	@python3 scripts/eco/copy_design.py --out $(ECO2_OLD) --plusargs $(ECO2_PLUSARGS) $(ECO2_OLD_PATCHES)

# sign-off configurations of that copy: its RTL alone, and release 1.4's netlists
$(ECO2_OLD)/bench.toml: $(ECO2_OLD)/design.json signoff/$(ECO2).toml scripts/eco/bench_config.py
	@python3 scripts/eco/bench_config.py --config signoff/$(ECO2).toml --design $(ECO2_OLD)/design.json \
	    --name $(ECO2)_release_1.4 --out $@

$(ECO2_OLD)/gates.toml: $(ECO2_OLD)/design.json signoff/$(ECO2).toml scripts/eco/bench_config.py
	$(call eco2_check_release,$(BUILD)/keady_ppht/1_synth.v $(BUILD)/keady_ppht/6_final.def)
	@python3 scripts/eco/bench_config.py --config signoff/$(ECO2).toml --design $(ECO2_OLD)/design.json \
	    --name $(ECO2)_release_1.4 --synth $(BUILD)/keady_ppht/1_synth.v --def $(BUILD)/keady_ppht/6_final.def \
	    --gds $(BUILD)/keady_ppht/6_final.gds --out $@

# The patched testbench must fail on release 1.4, at the bit 7 check and nowhere else. Sign-off's own verdict
# is FAIL there, so the target takes its verdict from the report.
ECO2_OLD_BENCH := $(BUILD)/signoff/$(ECO2)_bench_old
ECO2_OLD_GATES := $(BUILD)/signoff/$(ECO2)_gates_old

.PHONY: eco2-bench-old eco2-gates-old eco2-gates
eco2-bench-old: $(ECO2_OLD)/bench.toml
	@rm -f $(ECO2_OLD_BENCH)/report.json
	-signoff run $(ECO2_OLD)/bench.toml --only design,bench -j 4 --out $(ECO2_OLD_BENCH)
	python3 scripts/eco/bench_verdict.py --run $(ECO2_OLD_BENCH) --check bench --fails-with '$(ECO2_OLD_MESSAGE)'

eco2-gates-old: $(ECO2_OLD)/gates.toml
	@rm -f $(ECO2_OLD_GATES)/report.json
	-signoff run $(ECO2_OLD)/gates.toml --only design,gatesim -j 4 --out $(ECO2_OLD_GATES)
	python3 scripts/eco/bench_verdict.py --run $(ECO2_OLD_GATES) --check gatesim --fails-with '$(ECO2_OLD_MESSAGE)'

# the patched testbench on the ECO's synthesis and final netlist
eco2-gates: $(ECO2_DIR)/design.json
	@for file in $(ECO2_DIR)/1_synth.v $(ECO2_DIR)/6_final.def; do \
	    test -f $$file || { echo "eco: $$file is missing, so the ECO's netlists cannot be simulated"; exit 1; }; done
	signoff run signoff/$(ECO2).toml --only design,gatesim -j 4 --out $(BUILD)/signoff/$(ECO2)_gates

# Release 1.6: STATUS phase bits and the register port's capture at reg_rst_n, with release 1.5's STATUS
# bit 7, laid out by a new run of the top on the patched copy. The partitions are release 1.4's.
#
# Include from eco/eco.mk, after flow/flow.mk, flow/views.mk and release 1.5's files, whose patches and
# synthesis words this one takes.

R16 := keady_ppht_r16
R16_DIR := $(BUILD)/$(R16)
R16_PATCHES := $(ECO2_PATCHES) $(sort $(wildcard eco/3_status_phase/*.patch))
R16_PLUSARGS := $(ECO2_PLUSARGS) $(wildcard eco/3_status_phase/plusargs.txt)
R16_SOURCES := $(ECO2_SOURCES) $(R16_PLUSARGS)

ifeq ($(filter eco/3_status_phase/rtl.patch,$(R16_PATCHES)),)
    $(error r16: eco/3_status_phase/rtl.patch is missing)
endif

# patched copy of the RTL, model, testbench and constraints, with its design description
$(R16_DIR)/src.stamp: $(R16_SOURCES) $(R16_PATCHES) FORCE
	$(call refresh_stamp,$@,$(R16_SOURCES) $(R16_PATCHES),copy_design $(R16_PATCHES))

$(R16_DIR)/design.json: $(R16_DIR)/src.stamp
	@python3 scripts/eco/copy_design.py --out $(R16_DIR) $(addprefix --plusargs ,$(R16_PLUSARGS)) $(R16_PATCHES)

.PHONY: r16-source
r16-source: $(R16_DIR)/design.json

-include eco/r16_layout.mk

# The new run lays out every level in a build folder of its own: the partitions from release 1.4's RTL,
# which must give release 1.4's final DEFs again, and the top from the patched copy. Each make below runs
# the release's own rules there, with the top's sources taken from the copy.
R16_BUILD := $(R16_DIR)/build
R16_RTL := $(addprefix $(R16_DIR)/src/,$(keady_ppht_RTL))
R16_MAKE = $(MAKE) --no-print-directory BUILD=$(R16_BUILD) 'keady_ppht_RTL=$(R16_RTL)' \
    EQUIV_keady_ppht_DESIGN=$(R16_DIR)/design.json

# The flow reads the constraints from constraints/, so the patched copy must hold them unchanged.
define r16_check_constraints
	@for file in $(wildcard constraints/*.sdc); do cmp -s $$file $(R16_DIR)/src/$$file \
	    || { echo "r16: $(R16_DIR)/src/$$file differs from $$file, which the flow reads"; exit 1; }; done
endef

.PHONY: r16-layout
r16-layout: $(R16_DIR)/design.json
	$(r16_check_constraints)
	@$(R16_MAKE) final-ppht_accum final-ppht_walker views-ppht_accum views-ppht_walker final-keady_ppht

# Run one of the release's own targets on the new run's build folder, such as r16-flat-timing
R16_TARGETS := scan-shift equiv-ppht_accum equiv-ppht_walker equiv-keady_ppht flat-timing clock-report views \
    check-views compare-pins measure hier-extract
.PHONY: $(addprefix r16-,$(R16_TARGETS))
$(addprefix r16-,$(R16_TARGETS)): r16-%: $(R16_DIR)/design.json
	@$(R16_MAKE) $*

# The new run's partitions against release 1.4's final DEFs
.PHONY: r16-release-defs
r16-release-defs:
	@test -f $(RELEASE_DEFS) || { echo "r16: $(RELEASE_DEFS) is missing"; exit 1; }
	@failed=0; for level in $(keady_ppht_BLOCKS); do \
	    release=$$(awk -v level=$$level '$$1 == level { print $$2 }' $(RELEASE_DEFS)); \
	    echo "$$release" | grep -qE '^[0-9a-f]{64}$$' || { echo "r16: no release 1.4 DEF of $$level"; failed=1; continue; }; \
	    if [ -f $(R16_BUILD)/$$level/6_final.def ]; then \
	        built=$$(sha256sum $(R16_BUILD)/$$level/6_final.def | cut -d' ' -f1); else built=missing; fi; \
	    if [ "$$built" = "$$release" ]; then result=same; else result=DIFFERS; failed=1; fi; \
	    printf '%-12s  %-64s  %s\n' $$level $$built $$result; \
	done; \
	if [ $$failed -ne 0 ]; then echo "r16: FAIL, the new run's partitions are not release 1.4's"; exit 1; fi; \
	echo "r16: PASS, the new run's partitions are release 1.4's"

# floorplan, spare cells and four-state check of the new run
.PHONY: r16-floorplan r16-check-spares four-state-r16
r16-floorplan:
	python3 scripts/check_floorplan.py --build $(R16_BUILD)

r16-check-spares:
	@$(R16_MAKE) check-spares SPARES_STAGE=6_final

four-state-r16: $(R16_DIR)/design.json
	@$(FOUR_STATE_RUN) python3 scripts/four_state/four_state.py --design $(R16_DIR)/design.json \
	    --macros $(R16_DIR)/src/tb/macros --work $(R16_DIR)/four_state

# The IR sum reads the new top's sign-off run and release 1.4's partition runs, with the partition DEFs
# that those runs were made on. The new run's partitions repeat them (make r16-release-defs), but are
# written later, so their dates are no proof of the runs.
R16_IR_SUM_RUNS := --top-run $(BUILD)/signoff/$(R16) --accum-run $(BUILD)/signoff/ppht_accum \
    --walker-run $(BUILD)/signoff/ppht_walker $(foreach block,$(keady_ppht_BLOCKS),--def $(block)=$(BUILD)/$(block)/6_final.def)

.PHONY: r16-ir-sum
r16-ir-sum:
	@$(R16_MAKE) ir-sum 'IR_SUM_OPTIONS=$(R16_IR_SUM_RUNS)'

# pictures of the new top for the run record, beside release 1.4's
R16_PICTURES := place:3_place:density final:6_final:layout spares:6_final:spares

.PHONY: r16-pictures
r16-pictures:
	@for picture in $(R16_PICTURES); do IFS=: read -r name stage view <<< "$$picture"; \
	    echo "flow: $(R16) picture $$name"; \
	    LEVEL=keady_ppht BUILD=$(R16_BUILD) STAGE=$$stage VIEW=$$view IMAGE=runs/img/$(R16)_$$name.png \
	        $(PICTURE) flow/lib/picture.tcl > $(R16_DIR)/picture_$$name.log 2>&1 \
	        || { tail -20 $(R16_DIR)/picture_$$name.log; exit 1; }; \
	done

# the patched testbench on the patched RTL, through sign-off's function checks
.PHONY: r16-bench
r16-bench: $(R16_DIR)/design.json
	signoff run signoff/$(R16).toml --only lock,design,bench,coverage -j 4 --out $(BUILD)/signoff/$(R16)_bench

# The patched testbench must fail on release 1.5's RTL at the STATUS phase checks, where that release
# breaks the rule, and at the write that reg_rst_n meets at its first reg_clk edge, which release 1.5
# drops. Sign-off's own verdict is FAIL there, so the target takes its verdict from the report.
R16_OLD := $(R16_DIR)/release_1.5
R16_OLD_PATCHES := $(filter-out eco/3_status_phase/rtl.patch,$(R16_PATCHES))
R16_OLD_BENCH := $(BUILD)/signoff/$(R16)_bench_old
R16_OLD_MESSAGES := --fails-with 'STATUS bits 3 to 0 read' --fails-with 'not 0x82 (voting, output held)' \
    --fails-with 'no STATUS read fell in a walk' \
    --fails-with 'a write captured at the first reg_clk edge of reg_rst_n was not performed'

$(R16_OLD)/src.stamp: $(R16_SOURCES) $(R16_OLD_PATCHES) FORCE
	$(call refresh_stamp,$@,$(R16_SOURCES) $(R16_OLD_PATCHES),copy_design $(R16_OLD_PATCHES))

$(R16_OLD)/design.json: $(R16_OLD)/src.stamp
	@python3 scripts/eco/copy_design.py --out $(R16_OLD) $(addprefix --plusargs ,$(R16_PLUSARGS)) $(R16_OLD_PATCHES)

$(R16_OLD)/bench.toml: $(R16_OLD)/design.json signoff/$(R16).toml scripts/eco/bench_config.py
	@python3 scripts/eco/bench_config.py --config signoff/$(R16).toml --design $(R16_OLD)/design.json \
	    --name $(R16)_release_1.5 --out $@

.PHONY: r16-bench-old
r16-bench-old: $(R16_OLD)/bench.toml
	@rm -f $(R16_OLD_BENCH)/report.json
	-signoff run $(R16_OLD)/bench.toml --only design,bench -j 4 --out $(R16_OLD_BENCH)
	python3 scripts/eco/bench_verdict.py --run $(R16_OLD_BENCH) --check bench $(R16_OLD_MESSAGES)

# The register port's capture at reg_rst_n with the capture enable's spread, on the patched RTL, and on
# release 1.5's, where it must fail on a write of mixed fields
.PHONY: r16-reg-capture r16-reg-capture-old
r16-reg-capture: $(R16_DIR)/design.json
	bash eco/3_status_phase/reg_capture/run.sh --rtl $(R16_DIR)/src/rtl --work $(R16_DIR)/reg_capture

r16-reg-capture-old: $(R16_OLD)/design.json
	bash eco/3_status_phase/reg_capture/run.sh --rtl $(R16_OLD)/src/rtl --work $(R16_OLD)/reg_capture --expect-fail

# Bits 0 to 3 at every clk edge of three runs, from a probe bound into the top, on the patched RTL and on
# release 1.5's, where it must fail
.PHONY: r16-phase-probe r16-phase-probe-old
r16-phase-probe: $(R16_DIR)/design.json
	sh eco/3_status_phase/phase_probe.sh $(R16_DIR)/design.json $(R16_DIR)/phase_probe

r16-phase-probe-old: $(R16_OLD)/design.json
	@rm -f $(R16_OLD)/phase_probe.log
	-sh eco/3_status_phase/phase_probe.sh $(R16_OLD)/design.json $(R16_OLD)/phase_probe 2>&1 | tee $(R16_OLD)/phase_probe.log
	@grep -q "^PHASE PROBE FAIL: [0-9]* violations" $(R16_OLD)/phase_probe.log \
	    || { echo "r16: the probe did not fail on release 1.5's RTL with phase violations"; exit 1; }
	@echo "r16: PASS, the probe fails on release 1.5's RTL"

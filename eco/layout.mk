# Release 1.1: synthesis of the patched top and the functional ECO on release 1.0's routed top

# Synthesis gives the same netlist on four threads as on eight, so the ECO pins four for every step.
ECO1_THREADS := 4
ECO1_RELEASE := $(BUILD)/keady_ppht
ECO1_SDC := $(ECO1_DIR)/src/constraints/keady_ppht.func.sdc

# Release 1.0's files are read by content alone. None of them is a prerequisite, so that no make run
# here ever reaches the release's own rules.
ECO1_BLOCK_VIEWS := $(call block_views,keady_ppht)
define eco1_check_release
	@for file in $(1); do test -f $$file || { echo "eco: $$file of release 1.0 is missing"; exit 1; }; done
endef

# synthesis, with the release's words but the patched copy of the RTL and constraints, the ECO's folder
# and four threads
ECO1_RTL := $(addprefix $(ECO1_DIR)/src/,$(keady_ppht_RTL))
ECO1_SYNTH_WORDS := $(subst 'files=$(keady_ppht_RTL)','files=$(ECO1_RTL)',$(subst out=$(BUILD)/keady_ppht ,out=$(ECO1_DIR) ,\
    $(subst threads=$(THREADS) ,threads=$(ECO1_THREADS) ,\
    $(subst sdc=constraints/keady_ppht.func.sdc ,sdc=$(ECO1_SDC) ,$(keady_ppht_SYNTH_WORDS)))))
ifeq ($(and $(findstring 'files=$(ECO1_DIR)/src/,$(ECO1_SYNTH_WORDS)),$(findstring sdc=$(ECO1_SDC) ,$(ECO1_SYNTH_WORDS)),\
    $(findstring out=$(ECO1_DIR) ,$(ECO1_SYNTH_WORDS))),)
    $(error eco: the synthesis words of keady_ppht no longer take the patched copy)
endif
ECO1_SYNTH_INPUTS := $(ECO1_RTL) $(ECO1_SDC) tools/synth.tcl $(ECO1_BLOCK_VIEWS)

$(ECO1_DIR)/1_synth.stamp: $(ECO1_DIR)/design.json FORCE
	$(call eco1_check_release,$(ECO1_BLOCK_VIEWS))
	$(call refresh_stamp,$@,$(ECO1_SYNTH_INPUTS),$(SYNTHESIS) $(ECO1_SYNTH_WORDS))

$(ECO1_DIR)/1_synth.v: $(ECO1_DIR)/1_synth.stamp
	@echo "flow: $(ECO1) synthesis"
	@$(SYNTHESIS) $(ECO1_SYNTH_WORDS) > $(ECO1_DIR)/1_synth.log 2>&1 \
	    || { tail -30 $(ECO1_DIR)/1_synth.log; echo "flow: $(ECO1) synthesis failed"; exit 1; }
	@grep -h "^synth:\|FLOW-040" $(ECO1_DIR)/1_synth.log

# functional patch: the registers whose cones changed, and the cells and nets that bring the release to them
ECO1_LEFS := $(foreach macro,$(keady_ppht_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) \
    $(foreach block,$(keady_ppht_BLOCKS),$(BUILD)/$(block)/$(block).lef)
ECO1_PATCH_INPUTS := $(ECO1_RELEASE)/1_synth.v $(ECO1_DIR)/1_synth.v $(ECO1_LEFS) \
    scripts/eco/functional_patch.py scripts/eco/netlist.py scripts/eco/equivalence.py
ECO1_PATCH_WORDS := --old $(ECO1_RELEASE)/1_synth.v --new $(ECO1_DIR)/1_synth.v $(addprefix --lef ,$(ECO1_LEFS)) \
    --prefix eco1 --patch $(ECO1_DIR)/functional_patch.txt --work $(ECO1_DIR)/functional_patch

$(ECO1_DIR)/functional_patch.stamp: $(ECO1_DIR)/1_synth.v FORCE
	$(call eco1_check_release,$(ECO1_RELEASE)/1_synth.v $(ECO1_LEFS))
	$(call refresh_stamp,$@,$(ECO1_PATCH_INPUTS),functional_patch.py $(ECO1_PATCH_WORDS))

$(ECO1_DIR)/functional_patch.txt: $(ECO1_DIR)/functional_patch.stamp
	@echo "flow: $(ECO1) functional patch"
	@python3 scripts/eco/functional_patch.py $(ECO1_PATCH_WORDS) > $(ECO1_DIR)/functional_patch.log 2>&1 \
	    || { tail -30 $(ECO1_DIR)/functional_patch.log; echo "flow: $(ECO1) functional patch failed"; exit 1; }
	@grep -h "^patch: \(replaced\|added\|removed\|[0-9]\|loads\|endpoint\|equivalence\|remove\|create\)" \
	    $(ECO1_DIR)/functional_patch.log

# the patch on the routed layout: placement of the new cells, routing of the changed nets and fill, then
# extraction and timing in a session of their own, and the changes against the release
ECO1_LAYOUT_INPUTS := $(ECO1_RELEASE)/6_final.odb $(ECO1_RELEASE)/6_final.spef $(ECO1_RELEASE)/6_final.def \
    $(ECO1_DIR)/functional_patch.txt $(ROUTE_LIB) flow/lib/scan.tcl flow/keady_ppht/setup.tcl \
    $(addprefix flow/keady_ppht_eco1/,setup.tcl patch.tcl eco.tcl report.tcl) $(ECO1_SDC) $(ECO1_BLOCK_VIEWS) \
    scripts/eco/layout_changes.py

$(ECO1_DIR)/6_final.stamp: private LAYOUT_THREADS := $(ECO1_THREADS)
$(ECO1_DIR)/6_final.stamp: $(ECO1_DIR)/functional_patch.txt FORCE
	$(call eco1_check_release,$(ECO1_RELEASE)/6_final.odb $(ECO1_RELEASE)/6_final.spef $(ECO1_RELEASE)/6_final.def)
	$(call refresh_stamp,$@,$(ECO1_LAYOUT_INPUTS),$(LAYOUT) $(LAYOUT_THREADS) SDC=$(ECO1_SDC))

$(ECO1_DIR)/6_final.odb: private LAYOUT_THREADS := $(ECO1_THREADS)
$(ECO1_DIR)/6_final.odb: $(ECO1_DIR)/6_final.stamp
	$(call run_layout,$(ECO1),flow/keady_ppht_eco1/eco.tcl,6_final,SDC=$(ECO1_SDC))
	@grep -h "^eco: \(before\|patch\|warning\|[0-9]* other\|[0-9]* nets\)\|^scan: .*holds\|^route: [0-9]" $(ECO1_DIR)/6_final.log
	$(call run_layout,$(ECO1),flow/keady_ppht_eco1/report.tcl,6_final_report,SDC=$(ECO1_SDC))
	@grep -h "^eco: after\|^cells:" $(ECO1_DIR)/6_final_report.log
	@python3 scripts/eco/layout_changes.py --list $(ECO1_RELEASE)/6_final.def $(ECO1_DIR)/6_final.def \
	    > $(ECO1_DIR)/6_final_changes.rpt
	@grep -h "^changes: \(cells\|nets\)" $(ECO1_DIR)/6_final_changes.rpt

$(ECO1_DIR)/6_final.def $(ECO1_DIR)/6_final.spef $(ECO1_DIR)/6_final.v: $(ECO1_DIR)/6_final.odb

# GDS, with the release's words but the ECO's DEF and output
ECO1_GDS_WORDS := $(subst def_file=$(ECO1_RELEASE)/6_final.def,def_file=$(ECO1_DIR)/6_final.def,\
    $(subst out=$(ECO1_RELEASE)/6_final.gds,out=$(ECO1_DIR)/6_final.gds,$(keady_ppht_GDS_WORDS)))
ECO1_GDS_INPUTS := $(subst $(ECO1_RELEASE)/6_final.def,$(ECO1_DIR)/6_final.def,$(keady_ppht_GDS_INPUTS))
ifeq ($(findstring out=$(ECO1_DIR)/6_final.gds,$(ECO1_GDS_WORDS)),)
    $(error eco: the GDS words of keady_ppht no longer take the ECO's files)
endif

$(ECO1_DIR)/6_final_gds.stamp: $(ECO1_DIR)/6_final.def FORCE
	$(call eco1_check_release,$(call level_lefs,keady_ppht) $(call level_blocks_gds,keady_ppht))
	$(call refresh_stamp,$@,$(ECO1_GDS_INPUTS),$(STREAM) $(ECO1_GDS_WORDS))

$(ECO1_DIR)/6_final.gds: $(ECO1_DIR)/6_final_gds.stamp
	@echo "flow: $(ECO1) GDS"
	@$(STREAM) $(ECO1_GDS_WORDS) > $(ECO1_DIR)/6_final_gds.log 2>&1 \
	    || { tail -20 $(ECO1_DIR)/6_final_gds.log; echo "flow: $(ECO1) GDS failed"; exit 1; }
	@grep -h "^stream:" $(ECO1_DIR)/6_final_gds.log | tail -3

.PHONY: eco1-synth eco1-patch eco1-layout
eco1-synth: $(ECO1_DIR)/1_synth.v
eco1-patch: $(ECO1_DIR)/functional_patch.txt
eco1-layout: $(ECO1_DIR)/6_final.gds

# The ECO's netlist against the patched synthesis, scan left out, and every scan chain shifted through
# the routed netlists of the top and the partitions
ECO1_SKIP := '*/SE' '*/SI' 'port:scan_out*'

.PHONY: eco1-check
eco1-check: $(ECO1_DIR)/6_final.v $(ECO1_DIR)/1_synth.v
	@python3 scripts/eco/check_netlist.py --layout $(ECO1_DIR)/6_final.v --synth $(ECO1_DIR)/1_synth.v \
	    $(addprefix --lef ,$(ECO1_LEFS)) $(addprefix --skip ,$(ECO1_SKIP)) --work $(ECO1_DIR)/check_netlist
	@$(SCAN_SHIFT_RUN) python3 scripts/scan_shift/scan_shift.py --build $(BUILD) --stage 6_final \
	    --netlist keady_ppht=$(ECO1_DIR)/6_final.v --work $(ECO1_DIR)/scan_shift keady_ppht

# picture of the changed cells for the run record
runs/img/$(ECO1)_cells.png: $(ECO1_DIR)/6_final.def flow/keady_ppht_eco1/picture.tcl
	@BUILD=$(BUILD) IMAGE=$@ $(PICTURE) flow/keady_ppht_eco1/picture.tcl > $(ECO1_DIR)/picture.log 2>&1 \
	    || { tail -20 $(ECO1_DIR)/picture.log; exit 1; }
	@grep -h "^picture:" $(ECO1_DIR)/picture.log

.PHONY: picture-eco1
picture-eco1: runs/img/$(ECO1)_cells.png

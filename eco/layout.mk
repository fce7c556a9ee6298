# Release 1.5: the metal-only ECO on release 1.4's routed top
#
# Include from eco/eco.mk, after flow/flow.mk and flow/views.mk.

ECO2_START := $(VIEWS)/keady_ppht/keady_ppht.def
ECO2_SDC_DIR := $(ECO2_DIR)/src/constraints
ECO2_LAYOUT_WORDS = LEVEL=$(ECO2) BUILD=$(BUILD) THREADS=$(LAYOUT_THREADS) FLOW_HOME=$(FLOW_HOME)
ECO2_LAYOUT_INPUTS := $(ECO2_START) $(ECO2_DIR)/design.json scripts/eco/spare_eco.py scripts/eco/design.py \
    scripts/eco/layout_changes.py $(addprefix flow/keady_ppht_eco2/,route.tcl finish.tcl report.tcl) \
    flow/keady_ppht/setup.tcl flow/lib/start.tcl flow/lib/route.tcl flow/lib/report.tcl \
    $(ECO2_SDC_DIR)/keady_ppht.func.sdc $(ECO2_SDC_DIR)/keady_ppht.shift.sdc $(ECO2_BLOCK_VIEWS)

# Run one step of the stage with its log, and show the end of the log if it fails
# $(1) log name, $(2) command
define eco2_step
	@$(2) > $(ECO2_DIR)/$(1).log 2>&1 || { tail -30 $(ECO2_DIR)/$(1).log; echo "eco: $(1) failed"; exit 1; }
endef

# The stage starts from the final top DEF that make views keeps, a copy of release 1.4's, so that a clean
# build makes release 1.4 first.
$(ECO2_DIR)/6_final.stamp: $(ECO2_DIR)/design.json $(ECO2_START) FORCE
	$(call eco2_check_release,$(ECO2_START) $(ECO2_BLOCK_VIEWS))
	$(call refresh_stamp,$@,$(ECO2_LAYOUT_INPUTS),$(LAYOUT) $(LAYOUT_THREADS))

# rewire the spares, route the changed nets in two passes with every other net held, then save the
# database, netlist and parasitics, time the new paths and list the changes against the start
$(ECO2_DIR)/6_final.odb: $(ECO2_DIR)/6_final.stamp
	@echo "flow: $(ECO2) spares and nets"
	$(call eco2_step,eco_patch,python3 scripts/eco/spare_eco.py patch --start $(ECO2_START) --out $(ECO2_DIR))
	@grep -h "^eco: \(net\|gate\|scan\|[0-9]* nets\)" $(ECO2_DIR)/eco_patch.log
	$(call eco2_step,eco_hold_low,python3 scripts/eco/spare_eco.py hold --design $(ECO2_DIR)/eco_patch.def \
	    --nets $(ECO2_DIR)/eco_nets.txt --out $(ECO2_DIR)/eco_hold_low.def)
	@echo "flow: $(ECO2) route, low pass"
	$(call eco2_step,eco_route_low,env ECO_PASS=low $(ECO2_LAYOUT_WORDS) $(LAYOUT) flow/keady_ppht_eco2/route.tcl)
	$(call eco2_step,eco_splice_low,python3 scripts/eco/spare_eco.py splice --patched $(ECO2_DIR)/eco_patch.def \
	    --routed $(ECO2_DIR)/eco_routed_low.def --nets $(ECO2_DIR)/eco_nets.txt --out $(ECO2_DIR)/eco_patch_low.def)
	$(call eco2_step,eco_hold_high,python3 scripts/eco/spare_eco.py hold --high \
	    --design $(ECO2_DIR)/eco_patch_low.def --nets $(ECO2_DIR)/eco_nets.txt --out $(ECO2_DIR)/eco_hold_high.def)
	@echo "flow: $(ECO2) route, high pass"
	$(call eco2_step,eco_route_high,env ECO_PASS=high $(ECO2_LAYOUT_WORDS) $(LAYOUT) flow/keady_ppht_eco2/route.tcl)
	$(call eco2_step,eco_splice_high,python3 scripts/eco/spare_eco.py splice \
	    --patched $(ECO2_DIR)/eco_patch_low.def --routed $(ECO2_DIR)/eco_routed_high.def \
	    --nets $(ECO2_DIR)/eco_nets.txt --out $(ECO2_DIR)/eco_final.def)
	@grep -h "^eco: \(held\|spliced\)\|^route: " $(ECO2_DIR)/eco_hold_*.log $(ECO2_DIR)/eco_route_*.log \
	    $(ECO2_DIR)/eco_splice_*.log
	@echo "flow: $(ECO2) 6_final"
	$(call eco2_step,6_final,env $(ECO2_LAYOUT_WORDS) $(LAYOUT) flow/keady_ppht_eco2/finish.tcl)
	@grep -h "^eco: check_wiring" $(ECO2_DIR)/6_final.log
	@for mode in func shift; do for corner in SS FF; do \
	    env CORNER=$$corner MODE=$$mode SDC_DIR=$(ECO2_SDC_DIR) $(ECO2_LAYOUT_WORDS) $(LAYOUT) \
	        flow/keady_ppht_eco2/report.tcl > $(ECO2_DIR)/6_final_$${mode}_$$corner.log 2>&1 \
	        || { tail -20 $(ECO2_DIR)/6_final_$${mode}_$$corner.log; echo "eco: timing failed"; exit 1; }; \
	    grep -h "^worst slack" $(ECO2_DIR)/6_final_$${mode}_$$corner.log | sed "s/^/eco: $$mode $$corner /"; \
	done; done
	@python3 scripts/eco/layout_changes.py --list $(ECO2_START) $(ECO2_DIR)/6_final.def > $(ECO2_DIR)/6_final_changes.rpt
	@grep -h "^changes: \(cells\|nets\|shapes\|power\)" $(ECO2_DIR)/6_final_changes.rpt

$(ECO2_DIR)/6_final.def $(ECO2_DIR)/6_final.spef $(ECO2_DIR)/6_final.v $(ECO2_DIR)/spares_used.json: \
    $(ECO2_DIR)/6_final.odb

# GDS, with the release's words but the ECO's DEF and output
ECO2_GDS_WORDS := $(subst def_file=$(BUILD)/keady_ppht/6_final.def,def_file=$(ECO2_DIR)/6_final.def,\
    $(subst out=$(BUILD)/keady_ppht/6_final.gds,out=$(ECO2_DIR)/6_final.gds,$(keady_ppht_GDS_WORDS)))
ECO2_GDS_INPUTS := $(subst $(BUILD)/keady_ppht/6_final.def,$(ECO2_DIR)/6_final.def,$(keady_ppht_GDS_INPUTS))
ifeq ($(findstring out=$(ECO2_DIR)/6_final.gds,$(ECO2_GDS_WORDS)),)
    $(error eco: the GDS words of keady_ppht no longer take the ECO's files)
endif

$(ECO2_DIR)/6_final_gds.stamp: $(ECO2_DIR)/6_final.def FORCE
	$(call eco2_check_release,$(call level_lefs,keady_ppht) $(call level_blocks_gds,keady_ppht))
	$(call refresh_stamp,$@,$(ECO2_GDS_INPUTS),$(STREAM) $(ECO2_GDS_WORDS))

$(ECO2_DIR)/6_final.gds: $(ECO2_DIR)/6_final_gds.stamp
	@echo "flow: $(ECO2) GDS"
	@$(STREAM) $(ECO2_GDS_WORDS) > $(ECO2_DIR)/6_final_gds.log 2>&1 \
	    || { tail -20 $(ECO2_DIR)/6_final_gds.log; echo "flow: $(ECO2) GDS failed"; exit 1; }
	@grep -h "^stream:" $(ECO2_DIR)/6_final_gds.log | tail -3

.PHONY: eco2-layout
eco2-layout: $(ECO2_DIR)/6_final.gds

# picture of the used spares and the changed nets for the run record
runs/img/$(ECO2)_cells.png: $(ECO2_DIR)/6_final.def flow/keady_ppht_eco2/picture.tcl
	@BUILD=$(BUILD) IMAGE=$@ $(PICTURE) flow/keady_ppht_eco2/picture.tcl > $(ECO2_DIR)/picture.log 2>&1 \
	    || { tail -20 $(ECO2_DIR)/picture.log; exit 1; }
	@grep -h "^picture:" $(ECO2_DIR)/picture.log

.PHONY: picture-eco2
picture-eco2: runs/img/$(ECO2)_cells.png

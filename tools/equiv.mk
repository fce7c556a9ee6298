# Equivalence of each level's netlists to its RTL

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
EQUIVALENCE ?= eqcheck --config
LAYOUT ?= laypnr -exit
EQUIV_REFERENCE = gatesyn ref
EQUIV_THREADS ?= 2
EQUIV_BUDGET_S ?= 600

# The checker refuses any path through a symbolic link, and build may be one.
EQUIV_ROOT = $(shell mkdir -p $(BUILD)/equiv && realpath $(BUILD)/equiv)
EQUIV_BUILD = $(shell realpath $(BUILD))

# slow corner cells as synthesis reads them
EQUIV_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_CELL_LIBS := $(foreach vt,RVT LVT SLVT,\
    $(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(EQUIV_NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)) \
    $(EQUIV_NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

# Layout databases, the newest of which holds the last netlist of the flow. Set EQUIV_AFTER to a flow
# target stem (final, route) to have each layout proof run that target first.
EQUIV_STAGES := 6_final 5_eco 5_route 4_clock 3_place
EQUIV_AFTER ?=

# Each level's own chains are stitched after placement, while the RTL ties their scan outputs low. Both
# designs lose scan_out, and the bits that pass through from other levels come back as scan_out_kept.
EQUIV_SCAN_PORT := scan_out

# levels: design file, clocks, views of SRAMs and hardened blocks, scan outputs that pass through
EQUIV_ppht_accum_DESIGN := designs/ppht_accum.json
EQUIV_ppht_accum_CLOCKS := clk
EQUIV_ppht_accum_VIEWS := $(EQUIV_NLDM)/fakeram_256x64.lib
EQUIV_ppht_accum_SCAN_KEPT := 2 3 4 5 6 7

EQUIV_ppht_walker_DESIGN := designs/ppht_walker.json
EQUIV_ppht_walker_CLOCKS := clk
EQUIV_ppht_walker_VIEWS := $(EQUIV_NLDM)/fakeram_256x128.lib
EQUIV_ppht_walker_SCAN_KEPT :=

# The partitions are read as their Liberty views, which have no function, so both designs keep them as
# boxes compared at their pins.
EQUIV_keady_ppht_DESIGN := design.json
EQUIV_keady_ppht_CLOCKS := clk reg_clk
EQUIV_keady_ppht_VIEWS = $(EQUIV_NLDM)/fakeram7_2048x39.lib \
    $(EQUIV_BUILD)/ppht_accum/ppht_accum_ss.lib $(EQUIV_BUILD)/ppht_walker/ppht_walker_ss.lib
EQUIV_keady_ppht_SCAN_KEPT := 0 1 2 3 4 5 6 7 8 9
EQUIV_keady_ppht_GOLDEN_X := free

# Release 1.5's ECO: the patched copy of the RTL, its synthesis, and the ECO's routed top proved against
# that synthesis, as release 1.1's was
EQUIV_keady_ppht_eco2_DESIGN = $(BUILD)/keady_ppht_eco2/design.json
EQUIV_keady_ppht_eco2_TOP := keady_ppht
EQUIV_keady_ppht_eco2_CLOCKS := $(EQUIV_keady_ppht_CLOCKS)
EQUIV_keady_ppht_eco2_VIEWS = $(EQUIV_keady_ppht_VIEWS)
EQUIV_keady_ppht_eco2_SCAN_KEPT := $(EQUIV_keady_ppht_SCAN_KEPT)
EQUIV_keady_ppht_eco2_GOLDEN_X := free
EQUIV_keady_ppht_eco2_LAYOUT_GOLDEN := synth

equiv_top = $(or $(EQUIV_$(1)_TOP),$(1))
equiv_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
equiv_database = $(firstword $(shell ls -t $(wildcard $(foreach stage,$(EQUIV_STAGES),$(BUILD)/$(1)/$(stage).odb))))

# Split the scan port off a netlist
# $(1) level, $(2) netlist, $(3) copy
define equiv_split
	@python3 tools/equiv/split_port.py $(2) $(3) --top $(call equiv_top,$(1)) --port $(EQUIV_SCAN_PORT) --keep $(EQUIV_$(1)_SCAN_KEPT)
endef

# Write a job and prove it
# $(1) level, $(2) job name, $(3) netlist copy under in/, $(4) golden netlist under in/ (the reference)
define equiv_prove
	@python3 tools/equiv/job.py --top $(call equiv_top,$(1)) --name $(2) --output $(EQUIV_ROOT)/$(1)/$(2).yaml \
	    --golden $(or $(4),in/reference.v) in/reference_full.v.boxes --candidate $(3) in/reference_full.v.boxes \
	    --lib $(EQUIV_CELL_LIBS) $(EQUIV_$(1)_VIEWS) --clock $(EQUIV_$(1)_CLOCKS) \
	    --golden-x $(or $(EQUIV_$(1)_GOLDEN_X),free) \
	    --hints $(EQUIV_BUILD)/$(1)/1_synth_stages --budget $(EQUIV_BUDGET_S) --threads $(EQUIV_THREADS)
	@EQUIVALENCE='$(EQUIVALENCE)' tools/equiv/prove.sh $(EQUIV_ROOT)/$(1) $(2)
endef

define equiv_rules

# reference from the RTL, with the design's own file list
.PHONY: equiv-reference-$(1)
equiv-reference-$(1):
	@echo "equiv: $(1) reference from $$(EQUIV_$(1)_DESIGN)"
	@mkdir -p $$(EQUIV_ROOT)/$(1)/in
	@$$(EQUIV_REFERENCE) --top $$(call equiv_top,$(1)) $$(addprefix --lib ,$$(EQUIV_CELL_LIBS) $$(EQUIV_$(1)_VIEWS)) \
	    -o $$(EQUIV_ROOT)/$(1)/in/reference_full.v --findings $$(EQUIV_ROOT)/$(1)/in/reference.findings \
	    $$(call equiv_files,$$(EQUIV_$(1)_DESIGN)) > $$(EQUIV_ROOT)/$(1)/reference.log 2>&1 \
	    || { tail -20 $$(EQUIV_ROOT)/$(1)/reference.log; echo "equiv: $(1) reference failed"; exit 1; }
	@grep -h "Warning" $$(EQUIV_ROOT)/$(1)/reference.log | cut -c1-160 | sed 's/^/equiv: /' || true
	$$(call equiv_split,$(1),$$(EQUIV_ROOT)/$(1)/in/reference_full.v,$$(EQUIV_ROOT)/$(1)/in/reference.v)

# the synthesized netlist
.PHONY: equiv-synth-$(1)
equiv-synth-$(1): equiv-reference-$(1)
	@echo "equiv: $(1) synthesized netlist"
	$$(call equiv_split,$(1),$(BUILD)/$(1)/1_synth.v,$$(EQUIV_ROOT)/$(1)/in/synth.v)
	$$(call equiv_prove,$(1),synth,in/synth.v)

# the netlist of the newest layout database
.PHONY: equiv-$(1)
equiv-$(1): equiv-reference-$(1) $$(addsuffix -$(1),$$(EQUIV_AFTER)) \
    $$(if $$(EQUIV_$(1)_LAYOUT_GOLDEN),equiv-synth-$(1))
	@test -n "$$(call equiv_database,$(1))" || { echo "equiv: $(1) has no layout database"; exit 1; }
	@echo "equiv: $(1) netlist of $$(call equiv_database,$(1))"
	@DATABASE=$$(call equiv_database,$(1)) NETLIST=$$(EQUIV_ROOT)/$(1)/in/layout_full.v \
	    $$(LAYOUT) tools/equiv/write_netlist.tcl > $$(EQUIV_ROOT)/$(1)/layout_netlist.log 2>&1 \
	    || { tail -20 $$(EQUIV_ROOT)/$(1)/layout_netlist.log; echo "equiv: $(1) netlist failed"; exit 1; }
	$$(call equiv_split,$(1),$$(EQUIV_ROOT)/$(1)/in/layout_full.v,$$(EQUIV_ROOT)/$(1)/in/layout.v)
	$$(call equiv_prove,$(1),layout,in/layout.v,$$(if $$(EQUIV_$(1)_LAYOUT_GOLDEN),in/$$(EQUIV_$(1)_LAYOUT_GOLDEN).v))
endef

$(foreach level,ppht_accum ppht_walker keady_ppht keady_ppht_eco2,$(eval $(call equiv_rules,$(level))))

.PHONY: equiv-all equiv-synth-all
equiv-all: equiv-ppht_accum equiv-ppht_walker equiv-keady_ppht
equiv-synth-all: equiv-synth-ppht_accum equiv-synth-ppht_walker equiv-synth-keady_ppht

# ==============================================================================
# eco.mk : patched copy of the frozen sources for the ECO
# ==============================================================================

ECO_OUT     := $(BUILD)/$(TOP)_eco
ECO_COPY    := $(ECO_OUT)/copy
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.f tb/*.mk tb/cells/*.v))
ECO_RTL     := $(ECO_COPY)/rtl/pdcp_pkg.sv $(filter-out $(ECO_COPY)/rtl/pdcp_pkg.sv,$(patsubst %,$(ECO_COPY)/%,$(sort $(wildcard rtl/*.sv))))

.PHONY: eco-copy

eco-copy: $(ECO_COPY)/copy.sha

# ------------------------------------------------------------------------------
# Copy and patch
# ------------------------------------------------------------------------------

# The stamp holds the hashes of the frozen sources and the patches, and is
# rewritten only when one of them changes, so a fresh checkout with a kept
# build folder does not copy again.
$(ECO_COPY)/inputs.sha: FORCE
	@mkdir -p $(ECO_COPY)
	@sha256sum $(ECO_SOURCES) $(ECO_PATCHES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_COPY)/copy.sha: $(ECO_COPY)/inputs.sha
	rm -rf $(ECO_COPY)/rtl $(ECO_COPY)/tb
	cp -r rtl tb $(ECO_COPY)/
	for patch_file in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_COPY) < $$patch_file || exit 1; done
	cp $< $@

# ------------------------------------------------------------------------------
# Reference netlist of the ECO
# ------------------------------------------------------------------------------

# The patched copy goes through the unchanged synthesis script, and its
# netlist is the reference of the ECO: sign-off compares the ECO's layout with
# it, and the equivalence proof of the tools' make include takes its hints.
# The layout stages name their netlist in their stamps, so the call passes
# release 1.1's netlist on: with the synthesis folder alone moved to the
# copy's, the stages of release 1.1 would run again from the patched netlist.
ECO_SYNTH_DIR := $(ECO_OUT)/synth

.PHONY: eco eco-synth

eco: eco-copy eco-synth eco-layout

eco-synth: eco-copy
	$(MAKE) synth SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL)" LAYOUT_NETLIST=$(LAYOUT_NETLIST)

# ------------------------------------------------------------------------------
# Floorplan and scan targets of the ECO's layout
# ------------------------------------------------------------------------------

# The turn flop joins a scan chain, the clock tree and the scan enable tree,
# so the targets are checked again on the ECO's final layout.
.PHONY: eco-check-floorplan
eco-check-floorplan: $(ECO_LAYOUT_DIR)/final.odb
	DEF=$(ECO_LAYOUT_DIR)/final.def FLOORPLAN=$(LAYOUT_DIR)/floorplan/floorplan.rpt \
	    openroad -no_splash -exit scripts/check_floorplan.tcl

# ------------------------------------------------------------------------------
# Crossbar bench and four-state reset run on the patched copy
# ------------------------------------------------------------------------------

ECO_TB_FILES = TB_BUILD=$(ECO_OUT)/tb \
               TB_DESIGN_FILES="$(ECO_RTL) $(sort $(wildcard macros/*.sv)) $(sort $(wildcard tb/cells/*.v))" \
               TB_BENCH_FILES="$(addprefix $(ECO_COPY)/,$(shell grep -v '^//' tb/bench.f))"

.PHONY: eco-tb-xbar eco-tb-xcheck
eco-tb-xbar: eco-copy
	$(MAKE) tb-xbar $(ECO_TB_FILES)

eco-tb-xcheck: eco-copy
	$(MAKE) tb-xcheck $(ECO_TB_FILES)

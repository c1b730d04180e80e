# =============================================================================
# tools.mk : synthesis and equivalence rules
# =============================================================================

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

TOP             ?= pdcp_rx_reorder
NUM_WALKERS     ?= 7
SYNTH_THREADS   ?= 4
SYNTH_EFFORT    ?= high
EQCHECK_THREADS ?= 4
SYNTH_DIR       ?= build/$(TOP)/synth
EQCHECK_DIR     ?= build/$(TOP)/eqcheck_synth
FLOW_HOME       ?= /opt/orfs/flow
PLATFORM_DIR    ?= $(FLOW_HOME)/platforms/asap7
RTL_FILES       ?= rtl/pdcp_pkg.sv $(filter-out rtl/pdcp_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC        ?= constraints/func.sdc

GATESYN         ?= gatesyn
EQCHECK         ?= eqcheck
TCLSH           ?= tclsh

SYNTH_SCRIPTS  = tools/tools.mk tools/synth.tcl tools/clock_mux_stand_in.sv tools/netlist_edit.tcl
SYNTH_SETTINGS = top=$(TOP) num_walkers=$(NUM_WALKERS) effort=$(SYNTH_EFFORT) platform=$(PLATFORM_DIR)

.PHONY: synth eqcheck-synth FORCE

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

synth: $(SYNTH_DIR)/synth.v

# The stamp holds the hashes of every input and the settings, and is
# rewritten only when one of them changes, so synthesis runs again on a change
# of content, never on a date alone.
$(SYNTH_DIR)/inputs.sha: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPTS); echo '$(SYNTH_SETTINGS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_DIR)/synth.v: $(SYNTH_DIR)/inputs.sha
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints $@
	$(GATESYN) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl $(SYNTH_SETTINGS) \
	    out=$(SYNTH_DIR) threads=$(SYNTH_THREADS) sdc=$(FUNC_SDC) 'rtl=$(RTL_FILES)' \
	    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]|SEQ-011|PROOF-001' $(SYNTH_DIR)/synth.log || true
	$(TCLSH) tools/netlist_edit.tcl $(SYNTH_DIR)/gates.v $@.tmp scan_en
	cp $(FUNC_SDC) $(SYNTH_DIR)/synth.sdc
	mv $@.tmp $@

# -----------------------------------------------------------------------------
# Equivalence of the synthesized netlist and the RTL
# -----------------------------------------------------------------------------

# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the resolved folder with its inputs in in/.
eqcheck-synth: $(SYNTH_DIR)/synth.v
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/in
	$(GATESYN) ref --top $(TOP) -G NUM_WALKERS=$(NUM_WALKERS) --ignore-assertions \
	    $$(sed 's/^/--lib /' $(SYNTH_DIR)/libraries.txt) \
	    -o $(EQCHECK_DIR)/in/reference.v --findings $(EQCHECK_DIR)/in/reference.found \
	    $(RTL_FILES) > $(EQCHECK_DIR)/reference.log 2>&1 || { tail -20 $(EQCHECK_DIR)/reference.log; exit 1; }
	cp $(SYNTH_DIR)/synth.v $(EQCHECK_DIR)/in/synth.v
	cp -r $(SYNTH_DIR)/hints $(EQCHECK_DIR)/in/hints
	$(TCLSH) tools/eqcheck/job.tcl $(EQCHECK_DIR) $(TOP) $(SYNTH_DIR)/libraries.txt $(EQCHECK_THREADS)
	cd $$(readlink -f $(EQCHECK_DIR)) && $(EQCHECK) --config job.yaml > run.log 2>&1; \
	    status=$$?; grep -E 'Verdict' run.log; exit $$status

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
FINAL_NETLIST   ?= build/$(TOP)/final/final.v
EQCHECK_FINAL   ?= build/$(TOP)/eqcheck_final
EQCHECK_SWAP    ?= build/$(TOP)/eqcheck_final_fails
FLOW_HOME       ?= /opt/orfs/flow
PLATFORM_DIR    ?= $(FLOW_HOME)/platforms/asap7
RTL_FILES       ?= rtl/pdcp_pkg.sv $(filter-out rtl/pdcp_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC        ?= constraints/func.sdc

GATESYN         ?= gatesyn
EQCHECK         ?= eqcheck
TCLSH           ?= tclsh
PYTHON_EXE      ?= python3

SYNTH_SCRIPTS  = tools/tools.mk tools/synth.tcl tools/clock_mux_stand_in.sv tools/netlist_edit.tcl
SYNTH_SETTINGS = top=$(TOP) num_walkers=$(NUM_WALKERS) effort=$(SYNTH_EFFORT) platform=$(PLATFORM_DIR)

.PHONY: synth equiv-synth equiv-final equiv-final-fails FORCE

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
equiv-synth: $(SYNTH_DIR)/synth.v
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

# -----------------------------------------------------------------------------
# Equivalence of the routed netlist and the RTL
# -----------------------------------------------------------------------------

# The routed netlist is compared with the synthesized netlist, which
# equiv-synth proves equal to the RTL, so the two proofs together take the
# routed netlist to the RTL. The layout keeps every register's name, so the
# registers pair one to one, and the clock plan's copies of the clock gates
# are taken as copies. The routed netlist is the one that the layout last
# wrote, and the synthesized netlist and library list are those in the
# synthesis folder. No rule makes them here, so a missing file stops the
# target and no stage runs again. test_mode is held with scan_en, so the
# functional clocks and resets are compared and test mode is left to the
# scan shift simulation.
FINAL_INPUTS     = $(FINAL_NETLIST) $(SYNTH_DIR)/libraries.txt $(SYNTH_DIR)/hints/hints.lec
FINAL_HELD       = scan_en test_mode
FINAL_SCAN_PORTS = scan_out
FINAL_EMPTY      = FILLER* DECAPx* TAPCELL*
FINAL_SWAPPED    = dlv_data[0] rel_data[5]

# The RTL ties scan_out to 0 and the chains drive it, so the port comes off
# the reference, whose box list the job reads, and off both netlists in in/. laypnr's repair moves
# flops to SLVT too (a reset synchronizer stage), so the SLVT flop library is
# read after the LVT one.
define eqcheck_routed
	mkdir -p $(1)/in
	$(GATESYN) ref --top $(TOP) -G NUM_WALKERS=$(NUM_WALKERS) --ignore-assertions \
	    $$(sed 's/^/--lib /' $(SYNTH_DIR)/libraries.txt) $(addprefix --remove-port ,$(FINAL_SCAN_PORTS)) \
	    -o $(1)/in/reference.v --findings $(1)/in/reference.found \
	    $(RTL_FILES) > $(1)/reference.log 2>&1 || { tail -20 $(1)/reference.log; exit 1; }
	$(TCLSH) tools/eqcheck/remove_ports.tcl $(2) $(1)/in/final.v $(TOP) $(FINAL_SCAN_PORTS)
	$(TCLSH) tools/eqcheck/remove_ports.tcl $(SYNTH_DIR)/synth.v $(1)/in/synth.v $(TOP) $(FINAL_SCAN_PORTS)
	sed -e p -e 's/_SEQ_LVT_/_SEQ_SLVT_/' -e t -e d $(SYNTH_DIR)/libraries.txt > $(1)/libraries.txt
	$(TCLSH) tools/eqcheck/job.tcl $(1) $(TOP) $(1)/libraries.txt $(EQCHECK_THREADS) final.v \
	    '$(FINAL_HELD)' '$(FINAL_EMPTY)' synth.v
	cd $$(readlink -f $(1)) && { /usr/bin/time -f 'time: %e s wall, %M kB peak' \
	    $(EQCHECK) --config job.yaml > run.log 2>&1; echo $$? > status; }
	@grep -E 'Verdict|^time:' $(1)/run.log || tail -20 $(1)/run.log
endef

equiv-final: $(FINAL_INPUTS)
	rm -rf $(EQCHECK_FINAL)
	$(call eqcheck_routed,$(EQCHECK_FINAL),$(FINAL_NETLIST))
	@exit $$(cat $(EQCHECK_FINAL)/status)

# The inputs of the buffers on two output bits are swapped in a copy of the
# netlist, and the check must not pass it. With the clock plan's gate copies
# eqcheck pairs the registers of a differing netlist no longer and ends with
# no answer (exit 2), so the case also asks that both swapped bits are among
# the points it names as differing. Exit 2 without them is no rejection.
equiv-final-fails: $(FINAL_INPUTS)
	rm -rf $(EQCHECK_SWAP)
	$(PYTHON_EXE) tests/cases/netlist_swap.py $(FINAL_NETLIST) $(EQCHECK_SWAP)/swapped.v \
	    $(foreach bit,$(FINAL_SWAPPED),'$(bit)')
	$(call eqcheck_routed,$(EQCHECK_SWAP),$(EQCHECK_SWAP)/swapped.v)
	@status=$$(cat $(EQCHECK_SWAP)/status); grep -E 'Found difference' $(EQCHECK_SWAP)/run.log; \
	    points=$$(grep -E 'diagnosis: points that differ' $(EQCHECK_SWAP)/run.log); \
	    named=1; for bit in $(foreach bit,$(FINAL_SWAPPED),'$(bit)'); do \
	        echo "$$points" | grep -qF " $$bit," || named=0; done; \
	    if [ "$$status" -eq 1 ]; then echo "equivalence check rejected the swapped netlist"; \
	    elif [ "$$status" -eq 2 ] && [ "$$named" -eq 1 ]; then \
	        echo "equivalence check ended with no answer (exit 2) and named both swapped bits as differing"; \
	    else echo "equivalence check ended with exit $$status on the swapped netlist, without naming the swapped bits"; exit 1; fi

# ==============================================================================
# scan_shift.mk : scan shift simulation of the routed netlist
# ==============================================================================

ifndef SCAN_SHIFT_SIM
include tools/scan_shift.mk
endif

SCAN_DIR     ?= build/scan
SCAN_NETLIST ?= build/$(or $(TOP),pdcp_rx_reorder)/final/final.v
SCAN_PYTHON  ?= python3

.PHONY: scan-shift scan-shift-fails

# ------------------------------------------------------------------------------
# Shift through every chain
# ------------------------------------------------------------------------------

# The netlist is the one that the layout last wrote. No rule makes it here,
# so a missing netlist stops the target.
scan-shift: $(SCAN_NETLIST)
	SCAN_SHIFT_SIM='$(SCAN_SHIFT_SIM)' $(SCAN_PYTHON) scripts/scan_shift.py --work $(SCAN_DIR) $(SCAN_NETLIST)

# ------------------------------------------------------------------------------
# Broken copies
# ------------------------------------------------------------------------------

# Two copies of the netlist are broken by tests/cases/scan_break.py. The
# check must reject the first at the trace, and the second in simulation on
# the chain that holds the broken flop, with every other chain passing.
scan-shift-fails: $(SCAN_NETLIST)
	@rm -rf $(SCAN_DIR)/broken
	$(SCAN_PYTHON) tests/cases/scan_break.py --fault swap $(SCAN_NETLIST) $(SCAN_DIR)/broken/swap.v
	$(SCAN_PYTHON) tests/cases/scan_break.py --fault enable $(SCAN_NETLIST) $(SCAN_DIR)/broken/enable.v
	@for fault in swap enable; do \
	    SCAN_SHIFT_SIM='$(SCAN_SHIFT_SIM)' $(SCAN_PYTHON) scripts/scan_shift.py --work $(SCAN_DIR)/broken/$$fault \
	        $(SCAN_DIR)/broken/$$fault.v > $(SCAN_DIR)/broken/$$fault.rpt 2>&1; \
	    echo "$$?" > $(SCAN_DIR)/broken/$$fault.status; \
	done
	@cat $(SCAN_DIR)/broken/swap.rpt
	@test "$$(cat $(SCAN_DIR)/broken/swap.status)" -ne 0 && tail -n 1 $(SCAN_DIR)/broken/swap.rpt | grep -q '^SCAN SHIFT FAIL' \
	    && grep -q 'the chains do not trace' $(SCAN_DIR)/broken/swap.rpt \
	    || { echo "the check did not reject the swapped scan inputs at the trace"; exit 1; }
	@cat $(SCAN_DIR)/broken/enable.rpt
	@flop=$$(sed -n 's/^fault: scan enable of \(.*\) tied low$$/\1/p' $(SCAN_DIR)/broken/enable.fault); \
	chain=$$(flop="$$flop" awk '$$3 == ENVIRON["flop"] { print $$1 }' $(SCAN_DIR)/broken/enable/chains.txt); \
	test -n "$$chain" && test "$$(cat $(SCAN_DIR)/broken/enable.status)" -ne 0 \
	    && tail -n 1 $(SCAN_DIR)/broken/enable.rpt | grep -q '^SCAN SHIFT FAIL' \
	    && test "$$(grep -c '^[0-7] .* FAIL' $(SCAN_DIR)/broken/enable.rpt)" -eq 1 \
	    && grep -q "^$$chain .* FAIL, [0-9]* wrong, first at cycle" $(SCAN_DIR)/broken/enable.rpt \
	    || { echo "the check did not reject chain $$chain with the scan enable tied low"; exit 1; }
	@echo "scan shift check rejected both broken netlists"

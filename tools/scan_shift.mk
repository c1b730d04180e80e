# =============================================================================
# scan_shift.mk : simulator command line of the scan shift check
# =============================================================================

# scripts/scan_shift.py appends its file list, which also holds the bench's
# plusargs. The kit's specify blocks carry only zero delays and checks, so
# they are left out, and the netlist takes the bench's time unit.
SCAN_SHIFT_SIM ?= poppy sim --top scan_shift_tb --seed 1 -nospecify --timescale 1ns/1ps \
                  --threads 4 --build-threads 4 -f

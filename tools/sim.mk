# =============================================================================
# sim.mk : four-state simulator command lines for the testbenches
# =============================================================================

# $(call sim_run,FILE_LIST,TOP,SEED,PLUSARGS)
sim_run = poppy sim -f $(1) --top $(2) --seed $(3) $(4)

# The same, with the design's state started from random two-state values.
sim_run_random = poppy sim -f $(1) --top $(2) --seed $(3) --two-state=random:$(3) --two-state-module pdcp_rx_reorder $(4)

# Lines the simulator adds after the bench's own last line.
SIM_OWN_LINES = ^poppy: \|^[^ ]*: warning:

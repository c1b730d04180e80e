# =============================================================================
# tb.mk : testbench runs of the reorder engine
# =============================================================================

ifndef sim_run
include tools/sim.mk
endif

TB_BUILD  := build/tb
TB_PERIOD := +period_ns=0.9

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

# The sign-off command takes the twelve runs of design.json. The next four
# runs here are phases of expiry and ring_reset, run alone, and the last two
# run only here.
TB_RUNS := workload order pipeline expiry discard config core_reset ring_reset reset_offsets random_start test_mode contexts \
           expiry_order_ingress expiry_order_replay window_edge_expiry ring_reset_edge expiry_later_pdus \
           expiry_order_replay_entries

TB_ARGS_workload             := +test=workload +seed=1
TB_ARGS_order                := +test=order +seed=2
TB_ARGS_pipeline             := +test=pipeline +seed=3
TB_ARGS_expiry               := +test=expiry +seed=4
TB_ARGS_discard              := +test=discard +seed=5
TB_ARGS_config               := +test=config +seed=6
TB_ARGS_core_reset           := +test=core_reset +seed=7
TB_ARGS_ring_reset           := +test=ring_reset +seed=8
TB_ARGS_reset_offsets        := +test=reset_offsets +seed=9
TB_ARGS_random_start         := +test=random_start +seed=10 +verilator+rand+reset+2
TB_ARGS_test_mode            := +test=test_mode +seed=11
TB_ARGS_contexts             := +test=contexts +seed=12
TB_ARGS_expiry_order_ingress := +test=expiry_order_ingress +seed=13
TB_ARGS_expiry_order_replay  := +test=expiry_order_replay +seed=14
TB_ARGS_window_edge_expiry   := +test=window_edge_expiry +seed=15
TB_ARGS_ring_reset_edge      := +test=ring_reset_edge +seed=16
TB_ARGS_expiry_later_pdus    := +test=expiry_later_pdus +seed=17
# 32 power-on resets and cases, about 1.5 million cycles, past the default watchdog
TB_ARGS_expiry_order_replay_entries := +test=expiry_order_replay_entries +seed=18 +watchdog_us=2000

# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------

TB_DESIGN_FILES = rtl/pdcp_pkg.sv $(filter-out rtl/pdcp_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
                  $(sort $(wildcard macros/*.sv)) $(sort $(wildcard tb/cells/*.v))
TB_BENCH_FILES  = $(shell grep -v '^//' tb/bench.f)

TB_VERILATOR = verilator --binary --timing --x-initial unique --x-assign unique \
               -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-TIMESCALEMOD -j 4 \
               -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

# A run passes when it exits with 0, prints no failure and its last line, the
# simulator's own report aside, is BENCH PASS.
# $(call tb_verdict,LOG,NAME,FAILED_LIST,EXIT_CODE)
tb_verdict = if [ $(4) -ne 0 ] || grep -q 'BENCH FAIL\|%Error\|%Fatal' $(1) || \
                [ "$$(grep -v '^- \|^FIGURE \|$(SIM_OWN_LINES)' $(1) | grep -v '^ *$$' | tail -n 1)" != "BENCH PASS" ]; then \
               echo "FAIL $(2), exit $(4): $$(grep -m 1 'ERROR\|BENCH FAIL\|%Error' $(1)) (log $(1))"; echo $(2) >> $(3); \
             else echo "pass $(2)"; fi

$(TB_BUILD)/pdcp.f: $(TB_DESIGN_FILES) tb/bench.f
	@mkdir -p $(TB_BUILD)
	@printf '%s\n' $(TB_DESIGN_FILES) $(TB_BENCH_FILES) > $@

$(TB_BUILD)/xbar.f: $(TB_DESIGN_FILES) tb/xbar_tb.sv
	@mkdir -p $(TB_BUILD)
	@printf '%s\n' $(TB_DESIGN_FILES) tb/xbar_tb.sv > $@

$(TB_BUILD)/verilator/bench: $(TB_BUILD)/pdcp.f $(TB_BENCH_FILES)
	$(TB_VERILATOR) --top-module pdcp_tb -Mdir $(TB_BUILD)/verilator -o bench -f $(TB_BUILD)/pdcp.f \
	  > $(TB_BUILD)/verilator.build.log 2>&1 || { tail -n 20 $(TB_BUILD)/verilator.build.log; exit 1; }

$(TB_BUILD)/xbar/bench: $(TB_BUILD)/xbar.f tb/xbar_tb.sv
	$(TB_VERILATOR) --top-module xbar_tb -Mdir $(TB_BUILD)/xbar -o bench -f $(TB_BUILD)/xbar.f \
	  > $(TB_BUILD)/xbar.build.log 2>&1 || { tail -n 20 $(TB_BUILD)/xbar.build.log; exit 1; }

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

.PHONY: tb-verilator tb-four-state tb-xbar tb-xcheck

tb-verilator: $(TB_BUILD)/verilator/bench
	@rm -f $(TB_BUILD)/verilator.failed
	@$(foreach run,$(TB_RUNS), \
	  $(TB_BUILD)/verilator/bench $(TB_ARGS_$(run)) $(TB_PERIOD) > $(TB_BUILD)/verilator.$(run).log 2>&1; rc=$$?; \
	  $(call tb_verdict,$(TB_BUILD)/verilator.$(run).log,$(run),$(TB_BUILD)/verilator.failed,$$rc);)
	@test ! -s $(TB_BUILD)/verilator.failed

tb-four-state: $(TB_BUILD)/pdcp.f
	@rm -f $(TB_BUILD)/four_state.failed
	@$(foreach run,$(filter-out random_start,$(TB_RUNS)), \
	  $(call sim_run,$(TB_BUILD)/pdcp.f,pdcp_tb,1,$(TB_ARGS_$(run)) $(TB_PERIOD)) > $(TB_BUILD)/four_state.$(run).log 2>&1; rc=$$?; \
	  $(call tb_verdict,$(TB_BUILD)/four_state.$(run).log,$(run),$(TB_BUILD)/four_state.failed,$$rc);)
	@$(call sim_run_random,$(TB_BUILD)/pdcp.f,pdcp_tb,10,$(TB_ARGS_random_start) $(TB_PERIOD)) \
	  > $(TB_BUILD)/four_state.random_start.log 2>&1; rc=$$?; \
	  $(call tb_verdict,$(TB_BUILD)/four_state.random_start.log,random_start,$(TB_BUILD)/four_state.failed,$$rc)
	@test ! -s $(TB_BUILD)/four_state.failed

tb-xbar: $(TB_BUILD)/xbar/bench
	@rm -f $(TB_BUILD)/xbar.failed
	@$(TB_BUILD)/xbar/bench +seed=1 > $(TB_BUILD)/xbar.verilator.log 2>&1; rc=$$?; \
	  $(call tb_verdict,$(TB_BUILD)/xbar.verilator.log,xbar-verilator,$(TB_BUILD)/xbar.failed,$$rc)
	@$(call sim_run,$(TB_BUILD)/xbar.f,xbar_tb,1,+seed=1) > $(TB_BUILD)/xbar.four_state.log 2>&1; rc=$$?; \
	  $(call tb_verdict,$(TB_BUILD)/xbar.four_state.log,xbar-four-state,$(TB_BUILD)/xbar.failed,$$rc)
	@grep '^FIGURE' $(TB_BUILD)/xbar.verilator.log
	@test ! -s $(TB_BUILD)/xbar.failed

# The four-state check must pass from a reset and must fail when no reset is
# ever applied, which shows that it sees unknown control outputs at all.
tb-xcheck: $(TB_BUILD)/pdcp.f
	@rm -f $(TB_BUILD)/xcheck.failed
	@$(call sim_run,$(TB_BUILD)/pdcp.f,pdcp_tb,1,+test=xcheck $(TB_PERIOD)) > $(TB_BUILD)/xcheck.log 2>&1; rc=$$?; \
	  $(call tb_verdict,$(TB_BUILD)/xcheck.log,xcheck,$(TB_BUILD)/xcheck.failed,$$rc)
	@if $(call sim_run,$(TB_BUILD)/pdcp.f,pdcp_tb,1,+test=xcheck +no_reset $(TB_PERIOD)) \
	    > $(TB_BUILD)/xcheck.no_reset.log 2>&1 || ! grep -q 'X or Z on a control output' $(TB_BUILD)/xcheck.no_reset.log; \
	  then echo "FAIL xcheck without reset: the check did not see the unknown outputs"; echo no_reset >> $(TB_BUILD)/xcheck.failed; \
	  else echo "pass xcheck without reset fails as it must: $$(grep -m 1 'X or Z' $(TB_BUILD)/xcheck.no_reset.log)"; fi
	@test ! -s $(TB_BUILD)/xcheck.failed

# ==============================================================================
# Makefile : build, test and sign-off of the reorder engine
# ==============================================================================

TOP          := pdcp_rx_reorder
BUILD        := build
OUT          := $(BUILD)/$(TOP)
NUM_WALKERS  ?= 7
THREADS      ?= 8
SIGNOFF_ARGS ?=

# The hand-off database is the final stage of the layout
RELEASE      := $(TOP)
HANDOFF      := $(OUT)/final
SIGNOFF_CFG  := signoff/$(RELEASE).toml
VIEWS_FINAL  := $(HANDOFF)
VIEWS_DIR    := $(OUT)/views
SCAN_NETLIST := $(HANDOFF)/final.v

export TOP BUILD OUT NUM_WALKERS THREADS

.PHONY: all test ci model signoff signoff-early own-checks lock bench clean

all: test

# ------------------------------------------------------------------------------
# Tool rules and stage rules
# ------------------------------------------------------------------------------

include tools/tools.mk
include tools/flow.mk
include tools/views.mk
include tb/tb.mk
include model/model.mk
include scripts/scan_shift.mk

# ------------------------------------------------------------------------------
# Checks that need only the sources
# ------------------------------------------------------------------------------

lock:
	signoff lock

bench:
	signoff run $(SIGNOFF_CFG) --only lock,design,bench --out $(BUILD)/signoff/bench

# ------------------------------------------------------------------------------
# Test: what CI runs
# ------------------------------------------------------------------------------

test:
	bash scripts/ci_test.sh

ci: test

# ------------------------------------------------------------------------------
# Full sign-off, outside CI
# ------------------------------------------------------------------------------

# SIGNOFF_ARGS=--record renews runs/signoff.csv, which the record check
# compares each later run with.

signoff-early: $(OUT)/place/placed.def
	signoff run $(SIGNOFF_CFG) --early $(OUT)/place/placed.def

signoff: final
	signoff run $(SIGNOFF_CFG) $(SIGNOFF_ARGS); status=$$?; $(MAKE) own-checks && exit $$status

# The project's own checks of what the sign-off command does not measure
own-checks: check-floorplan scan-shift scan-links slvt-share clock-gating cell-classes hold-buffers tb-xbar tb-xcheck

clean:
	rm -rf $(BUILD)/*

# ------------------------------------------------------------------------------
# Congestion map of the clock tree stage's layout, outside CI (about 5 minutes)
# ------------------------------------------------------------------------------

.PHONY: congestion-map
congestion-map: runs/congestion.png

runs/congestion.png: $(OUT)/cts/cts.odb scripts/congestion_map.tcl scripts/congestion_map.py
	DEF=$(OUT)/cts/cts.def HEATMAP=$(OUT)/cts/congestion.csv MACROS=$(OUT)/cts/macros.txt \
	    QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -exit scripts/congestion_map.tcl \
	    > $(OUT)/cts/congestion.log 2>&1 || { tail -20 $(OUT)/cts/congestion.log; exit 1; }
	$(PYTHON_EXE) scripts/congestion_map.py $(OUT)/cts/congestion.csv $(OUT)/cts/macros.txt $@ 600

# ------------------------------------------------------------------------------
# Picture of the routed layout, registers coloured by unit, outside CI
# ------------------------------------------------------------------------------

.PHONY: final-image
final-image: runs/final.png

runs/final.png: $(HANDOFF)/final.odb scripts/layout_image.tcl scripts/layout_image.py
	DEF=$(HANDOFF)/final.def BOXES=$(HANDOFF)/boxes.txt openroad -no_splash -exit \
	    scripts/layout_image.tcl > $(HANDOFF)/image.log 2>&1 || { tail -20 $(HANDOFF)/image.log; exit 1; }
	$(PYTHON_EXE) scripts/layout_image.py $(HANDOFF)/boxes.txt $@ 900

# ------------------------------------------------------------------------------
# Own checks of the final layout
# ------------------------------------------------------------------------------

# The read-back check of the hand-off views must reject a set with four
# faults, each of which it must name: a fast view that is the slow one under
# the fast view's name, an abstract with pins moved, relayered and renamed,
# functional constraints at SS that still source the sign-off procedures, and
# no capture constraints at TT. The arc comparison must reject the slow model
# under the fast one's name, and the hand-off timing a functional file at SS
# with the rel_valid output budget raised by 100 ps, more than the port's
# slack of 60 ps at SS on layout run 31.
VIEWS_FAILS := $(BUILD)/$(RELEASE)/views_fails
.PHONY: views-fails
views-fails: $(VIEWS_FILES)
	rm -rf $(VIEWS_FAILS) && mkdir -p $(VIEWS_FAILS)
	cp $(VIEWS_DIR)/$(TOP)_SS.lib $(VIEWS_DIR)/$(TOP)_TT.lib $(VIEWS_DIR)/*_??.sdc $(VIEWS_FAILS)/
	ln -s $(abspath $(VIEWS_DIR)/$(TOP).v) $(VIEWS_FAILS)/$(TOP).v
	sed 's/$(TOP)_SS/$(TOP)_FF/g' $(VIEWS_DIR)/$(TOP)_SS.lib > $(VIEWS_FAILS)/$(TOP)_FF.lib
	python3 tests/cases/lef_faults.py $(VIEWS_DIR)/$(TOP).lef $(VIEWS_FAILS)/$(TOP).lef
	cp constraints/func.sdc $(VIEWS_FAILS)/func_SS.sdc
	rm $(VIEWS_FAILS)/capture_TT.sdc
	@if VIEWS_DIR=$(VIEWS_FAILS) LAYOUT_DEF=$(HANDOFF)/final.def openroad -no_splash -exit \
	    scripts/check_views.tcl > $(VIEWS_FAILS)/check.rpt 2>&1; then \
	    echo "views-fails: the check passed the faulty views"; exit 1; fi
	@for fault in 'clock-to-output' 'pin names' 'pin sides' 'pin layers' 'func_SS.sdc names no sign-off procedure' \
	    'func_SS.sdc reads in a session of its own' 'capture_TT.sdc is missing'; do \
	    grep -q "^FAIL .*$$fault" $(VIEWS_FAILS)/check.rpt \
	        || { echo "views-fails: no failure for $$fault"; cat $(VIEWS_FAILS)/check.rpt; exit 1; }; done
	@grep -c '^FAIL' $(VIEWS_FAILS)/check.rpt | sed 's/^/views-fails: rejected, failed checks: /'
	mkdir -p $(VIEWS_FAILS)/arcs/run
	for file in $(TOP).v $(TOP).lef $(TOP)_FF.spef; do ln -s $(abspath $(VIEWS_DIR))/$$file $(VIEWS_FAILS)/arcs/; done
	sed 's/$(TOP)_SS/$(TOP)_FF/g' $(VIEWS_DIR)/$(TOP)_SS.lib > $(VIEWS_FAILS)/arcs/$(TOP)_FF.lib
	@if $(call VIEWS_ARCS,$(VIEWS_FAILS)/arcs,FF) > $(VIEWS_FAILS)/arcs.out 2>&1; then \
	    echo "views-fails: the arc comparison passed a slow model at FF"; exit 1; fi
	@grep -q '^FAIL .* arcs within the limit or listed' $(VIEWS_FAILS)/arcs.out \
	    || { echo "views-fails: no arc failure for the slow model at FF"; tail -20 $(VIEWS_FAILS)/arcs.out; exit 1; }
	@grep -m1 '^FAIL .* arcs within' $(VIEWS_FAILS)/arcs.out | sed 's/^/views-fails: rejected, /'
	python3 tests/cases/handoff_budget_raised.py --by 100 $(VIEWS_DIR) $(VIEWS_FAILS)/budget
	@if $(call VIEWS_HANDOFF,$(VIEWS_FAILS)/budget,SS) > $(VIEWS_FAILS)/budget.out 2>&1; then \
	    echo "views-fails: the hand-off timing passed a raised output budget"; exit 1; fi
	@grep -q '^FAIL  SS func port setup .* at rel_valid' $(VIEWS_FAILS)/budget.out \
	    || { echo "views-fails: no setup failure at rel_valid"; tail -20 $(VIEWS_FAILS)/budget.out; exit 1; }
	@grep -m1 '^FAIL  SS func port setup' $(VIEWS_FAILS)/budget.out | sed 's/^/views-fails: rejected, /'

.PHONY: slvt-share slvt-share-fails

slvt-share:
	python3 scripts/slvt_share.py $(HANDOFF)/final.v

# The check must reject a netlist that is two thirds SLVT
slvt-share-fails:
	! python3 scripts/slvt_share.py tests/cases/slvt_heavy.v

# ------------------------------------------------------------------------------
# Clock gating and cell classes of the final layout
# ------------------------------------------------------------------------------

.PHONY: clock-gating clock-gating-fails cell-classes cell-classes-fails

CHECK_DIR := $(BUILD)/checks

clock-gating:
	@mkdir -p $(CHECK_DIR)
	python3 scripts/clock_gating.py $(HANDOFF)/final.v --lef $(LAYOUT_LEFS) \
	    --report $(CHECK_DIR)/clock_gating.rpt

# The check must reject a netlist whose flops are all ungated, and one that
# it cannot parse, each for its own reason.
clock-gating-fails:
	@mkdir -p $(CHECK_DIR)
	@for case in ungated unparsed; do \
	    if python3 scripts/clock_gating.py tests/cases/clock_$$case.v --lef $(LAYOUT_LEFS) \
	        > $(CHECK_DIR)/clock_$$case.rpt 2>&1; then \
	        cat $(CHECK_DIR)/clock_$$case.rpt; echo "clock-gating-fails: the check passed clock_$$case.v"; exit 1; fi; \
	    tail -n 2 $(CHECK_DIR)/clock_$$case.rpt; \
	done
	@grep -q '^gated share 0.0% of 4 ' $(CHECK_DIR)/clock_ungated.rpt \
	    && grep -q "'assign' has no place" $(CHECK_DIR)/clock_unparsed.rpt \
	    && tail -n 1 $(CHECK_DIR)/clock_ungated.rpt | grep -q '^CLOCK GATING FAIL$$' \
	    && tail -n 1 $(CHECK_DIR)/clock_unparsed.rpt | grep -q '^CLOCK GATING FAIL$$' \
	    || { echo "clock-gating-fails: a case failed for another reason"; exit 1; }
	@echo "clock-gating-fails: both cases rejected"

# The table of the floorplan chapter is written here.
cell-classes:
	python3 scripts/cell_classes.py $(HANDOFF)/final.def --synth $(OUT)/synth/synth.v \
	    --lef $(LAYOUT_LEFS) --rst doc/units/cell_classes.rst

# The check must reject a layout that holds a buffer of no class
cell-classes-fails:
	@mkdir -p $(CHECK_DIR)
	@if python3 scripts/cell_classes.py tests/cases/cell_classes_stray.def --synth tests/cases/clock_ungated.v \
	    --lef $(LAYOUT_LEFS) > $(CHECK_DIR)/cell_classes_stray.rpt 2>&1; then \
	    cat $(CHECK_DIR)/cell_classes_stray.rpt; echo "cell-classes-fails: the check passed a stray buffer"; exit 1; fi
	@cat $(CHECK_DIR)/cell_classes_stray.rpt
	@grep -q '^  split1 (BUFx2_ASAP7_75t_L): no class$$' $(CHECK_DIR)/cell_classes_stray.rpt \
	    || { echo "cell-classes-fails: the case failed for another reason"; exit 1; }
	@echo "cell-classes-fails: the stray buffer was rejected"

# ------------------------------------------------------------------------------
# Hold buffers of the final layout by stage and mode
# ------------------------------------------------------------------------------

.PHONY: hold-buffers hold-buffers-fails

HOLD_COUNT = python3 scripts/hold_buffers.py $(HANDOFF)/final.def $(LAYOUT_HOLD_LOG) --stages

hold-buffers:
	$(HOLD_COUNT) $(OUT) --rst doc/units/hold_buffers.rst

# The count must fail where a stage log is missing, where the logs and the
# layout disagree, and where a repair call that was taken back is counted.
# The last case appends such a call to a copy of the ECO log, once with the
# line that takes it back, which must count as before, and once without.
hold-buffers-fails:
	@rm -rf $(CHECK_DIR)/hold_stages && mkdir -p $(CHECK_DIR)/hold_stages/place
	@for stage in cts route eco; do ln -s $(abspath $(OUT))/$$stage $(CHECK_DIR)/hold_stages/$$stage; done
	@if $(HOLD_COUNT) $(CHECK_DIR)/hold_stages > $(CHECK_DIR)/hold_missing.rpt 2>&1; then \
	    echo "hold-buffers-fails: the count passed without the placement log"; exit 1; fi
	@ln -s $(abspath $(OUT))/place/placed.def $(CHECK_DIR)/hold_stages/place/placed.def
	@grep -v 'Inserted [0-9]* hold buffers' $(OUT)/place/place.out > $(CHECK_DIR)/hold_stages/place/place.out
	@echo "[INFO RSZ-0032] Inserted 1 hold buffers." >> $(CHECK_DIR)/hold_stages/place/place.out
	@if $(HOLD_COUNT) $(CHECK_DIR)/hold_stages > $(CHECK_DIR)/hold_differs.rpt 2>&1; then \
	    echo "hold-buffers-fails: the count passed a log that disagrees with the layout"; exit 1; fi
	@rm -rf $(CHECK_DIR)/hold_undone && mkdir -p $(CHECK_DIR)/hold_undone/eco
	@for stage in place cts route; do ln -s $(abspath $(OUT))/$$stage $(CHECK_DIR)/hold_undone/$$stage; done
	@for scene in func_fast shift_fast capture_fast func_slow shift_slow capture_slow; do \
	    ln -s $(abspath $(OUT))/eco/eco.$$scene.min.rpt $(CHECK_DIR)/hold_undone/eco/; done
	@{ cat $(OUT)/eco/eco.out; echo "[INFO RSZ-0032] Inserted 5 hold buffers."; \
	    echo "$(LAYOUT_REPAIR_UNDO)"; echo "$(LAYOUT_REPAIR_END)"; } > $(CHECK_DIR)/hold_undone/eco/eco.out
	@$(HOLD_COUNT) $(CHECK_DIR)/hold_undone > $(CHECK_DIR)/hold_undone.rpt 2>&1 \
	    || { echo "hold-buffers-fails: the count failed on a repair call taken back"; exit 1; }
	@grep -v '$(LAYOUT_REPAIR_UNDO)' $(CHECK_DIR)/hold_undone/eco/eco.out > $(CHECK_DIR)/hold_undone/eco/kept.out
	@mv $(CHECK_DIR)/hold_undone/eco/kept.out $(CHECK_DIR)/hold_undone/eco/eco.out
	@if $(HOLD_COUNT) $(CHECK_DIR)/hold_undone > $(CHECK_DIR)/hold_kept.rpt 2>&1; then \
	    echo "hold-buffers-fails: the count passed a repair call that was not taken back"; exit 1; fi
	@grep -q 'cannot read .*place.out' $(CHECK_DIR)/hold_missing.rpt \
	    && grep -q 'the stage logs keep .* and the layout holds' $(CHECK_DIR)/hold_differs.rpt \
	    && grep -q 'the stage logs keep .* and the layout holds' $(CHECK_DIR)/hold_kept.rpt \
	    || { echo "hold-buffers-fails: a case failed for another reason"; exit 1; }
	@echo "hold-buffers-fails: the three cases rejected, and the call taken back counted as before"

# ------------------------------------------------------------------------------
# Cells on the scan links of the final layout
# ------------------------------------------------------------------------------

.PHONY: scan-links scan-links-fails

scan-links:
	python3 scripts/scan_links.py $(HANDOFF)/final.def --rst doc/units/scan_links.rst

# The count must fail on the placed layout with the faults of
# tests/cases/floorplan_faults.tcl: a cut chain and an inverted link.
scan-links-fails: check-floorplan-fails
	@if python3 scripts/scan_links.py $(OUT)/place/faulty.def > $(CHECK_DIR)/scan_links_faulty.rpt 2>&1; then \
	    cat $(CHECK_DIR)/scan_links_faulty.rpt; echo "scan-links-fails: the count passed the faulty layout"; exit 1; fi
	@grep -q 'open scan input' $(CHECK_DIR)/scan_links_faulty.rpt \
	    && grep -q 'fed through 1 inverters' $(CHECK_DIR)/scan_links_faulty.rpt \
	    || { cat $(CHECK_DIR)/scan_links_faulty.rpt; echo "scan-links-fails: a fault was not named"; exit 1; }
	@echo "scan-links-fails: the cut chain and the inverted link were rejected"

# ------------------------------------------------------------------------------
# DRC on further windows, outside CI
# ------------------------------------------------------------------------------

# A sign-off run reads a fifth of the die's windows. Each seed draws others,
# and the table counts the windows read by the last whole run and the seeds.
# These are the seeds run on release 1.6's layouts: on layout run 32, whose
# repair stage layout run 33 ran again, and then on layout run 33, each
# chosen, once a run ended, as one whose draw, listed on an earlier layout
# and from seed 102 on listed on run 33 itself, held the most windows with
# standard cells not yet read (sign-off run record, sections 38 and 40). make drc-seeds runs them all on the present layout. The runs
# already made on layout run 32 are counted with DRC_EARLIER set to
# "--earlier GDS DEF" of its final stage, in the windows that run 33 leaves
# equal, and so is a whole run on a rebuild of run 33, whose GDS differs in
# bytes.
DRC_SEEDS ?= 45 59 52 43 19 17 12 54 6 13 44 42 36 102 108 131 137 156 139 182 169 105 111 115 140 142 192
DRC_JOBS  ?= 6
DRC_RUN   := $(BUILD)/signoff/$(RELEASE)_drc_seed

.PHONY: drc-seeds drc-windows
drc-seeds: final
	@rm -f $(DRC_RUN)s.failed
	@for seed in $(DRC_SEEDS); do \
	    signoff run $(SIGNOFF_CFG) --only drc --seed $$seed -j $(DRC_JOBS) --out $(DRC_RUN)$$seed \
	        > $(DRC_RUN)$$seed.log 2>&1; \
	    grep -q -E '^PASS +drc' $(DRC_RUN)$$seed.log || echo $$seed >> $(DRC_RUN)s.failed; \
	    grep -E '^(PASS|FAIL) +drc' $(DRC_RUN)$$seed.log | sed "s/^/seed $$seed: /" \
	        || tail -5 $(DRC_RUN)$$seed.log; \
	done
	$(MAKE) drc-windows
	@test ! -s $(DRC_RUN)s.failed

drc-windows:
	$(PYTHON_EXE) scripts/drc_windows.py $(HANDOFF)/final.def $(HANDOFF)/final.gds \
	    $(DRC_EARLIER) $(BUILD)/signoff/$(RELEASE) \
	    $(addprefix $(DRC_RUN),$(DRC_SEEDS))

# ------------------------------------------------------------------------------
# Clock arrivals at the macros, outside CI (about a minute a corner)
# ------------------------------------------------------------------------------

.PHONY: clock-arrivals
clock-arrivals: views
	@mkdir -p $(BUILD)/checks
	@for corner in SS TT FF; do \
	    CORNER=$$corner VIEWS_DIR=$(VIEWS_DIR) DEF=$(HANDOFF)/final.def \
	        openroad -no_splash -exit scripts/clock_arrivals.tcl > $(BUILD)/checks/clock_arrivals_$$corner.log 2>&1 \
	        || { tail -5 $(BUILD)/checks/clock_arrivals_$$corner.log; exit 1; }; \
	    grep -A2 '^clock arrivals' $(BUILD)/checks/clock_arrivals_$$corner.log; \
	done
	python3 scripts/clock_arrivals_table.py $(BUILD)/checks doc/units/clock_arrivals.rst

# The trace of the core tree on the same views. Every figure must be there,
# the SS arrivals of each sink class included.
CLOCK_TREE_LOG := $(BUILD)/checks/clock_tree_SS.log

.PHONY: clock-tree-report
clock-tree-report: views
	@mkdir -p $(BUILD)/checks
	@CORNER=SS DEF=$(HANDOFF)/final.def SPEF=$(VIEWS_DIR)/$(TOP)_SS.spef SDC=$(VIEWS_DIR)/func_SS.sdc \
	    openroad -no_splash -exit scripts/clock_tree_report.tcl > $(CLOCK_TREE_LOG) 2>&1 \
	    || { tail -5 $(CLOCK_TREE_LOG); echo "clock-tree-report: openroad failed"; exit 1; }
	@! grep -q '^FAIL' $(CLOCK_TREE_LOG) || { grep '^FAIL' $(CLOCK_TREE_LOG); exit 1; }
	@for figure in 'class registers behind gates .* arrival' 'class ungated registers .* arrival' \
	    'class macro clock pins behind gates .* arrival' "class clock gates' own clock pins .* arrival" \
	    'buffers [0-9]*, above the gates' 'leaf buffers above' 'level  *[0-9]* buffers' 'fanout bound' \
	    'gate .* pins [0-9]* buffers' 'largest subtrees' 'gated pins in 20 um bins' 'branch 10 .* arrival' \
	    'report complete'; do \
	    grep -q "^clock: $$figure" $(CLOCK_TREE_LOG) \
	        || { echo "clock-tree-report: no figure for $$figure"; exit 1; }; \
	done
	@grep -E '^clock: (class|buffers|fanout)' $(CLOCK_TREE_LOG)

# ------------------------------------------------------------------------------
# Macro access rates of the workload run, outside CI
# ------------------------------------------------------------------------------

# The bench of tb/tb.mk with the access monitor bound into the macro wrappers.
# The enables are compared with the activity of the last sign-off run's own
# simulation of the final netlist.
ACCESS_BUILD    := $(TB_BUILD)/access
ACCESS_SIGNOFF  ?= $(BUILD)/signoff/$(RELEASE)
ACCESS_MACROS   := fakeram_256x64 fakeregfile_128x64 fakeram7_256x32

.PHONY: access-rates

$(ACCESS_BUILD)/bench: $(TB_BUILD)/pdcp.f $(TB_BENCH_FILES) tb/access_monitor.sv
	$(TB_VERILATOR) --top-module pdcp_tb -Mdir $(ACCESS_BUILD) -o bench -f $(TB_BUILD)/pdcp.f tb/access_monitor.sv \
	  > $(TB_BUILD)/access.build.log 2>&1 || { tail -n 20 $(TB_BUILD)/access.build.log; exit 1; }

access-rates: $(ACCESS_BUILD)/bench scripts/access_rates.py
	@$(ACCESS_BUILD)/bench $(TB_ARGS_workload) $(TB_PERIOD) > $(TB_BUILD)/access.workload.log 2>&1; rc=$$?; \
	  if [ $$rc -ne 0 ] || ! grep -q '^BENCH PASS$$' $(TB_BUILD)/access.workload.log \
	      || grep -q 'BENCH FAIL\|%Error\|%Fatal' $(TB_BUILD)/access.workload.log; then \
	    tail -n 20 $(TB_BUILD)/access.workload.log; echo "access-rates: the workload run failed, exit $$rc"; exit 1; fi
	$(PYTHON_EXE) scripts/access_rates.py $(TB_BUILD)/access.workload.log \
	    --activity $(ACCESS_SIGNOFF)/power/activity.tcl --report $(ACCESS_SIGNOFF)/report.json \
	    --liberty $(foreach macro,$(ACCESS_MACROS),$(LAYOUT_PLATFORM)/lib/NLDM/$(macro).lib) \
	    --period-ns $(patsubst +period_ns=%,%,$(TB_PERIOD)) --rst doc/units/access_rates.rst

# ------------------------------------------------------------------------------
# Power by group of a sign-off run
# ------------------------------------------------------------------------------

# The table of the floorplan chapter is written from the release run with
# POWER_INSTANCES and POWER_REPORT set to its copies.
POWER_RUN       ?= $(BUILD)/signoff/$(RELEASE)
POWER_INSTANCES ?= $(POWER_RUN)/power/instances.tsv
POWER_REPORT    ?= $(POWER_RUN)/report.json
POWER_LIMITS    := signoff/$(RELEASE).limits.toml

.PHONY: power-table power-table-fails

power-table:
	$(PYTHON_EXE) scripts/power_table.py $(POWER_INSTANCES) --limits $(POWER_LIMITS) --report $(POWER_REPORT) \
	    --rst doc/units/power_table.rst

# The script must reject an instance of no group, a row it cannot parse, a
# total 1 mW off the run's and a missing file, each for its own reason.
power-table-fails:
	@mkdir -p $(CHECK_DIR)
	@for case in stray unparsed small missing; do \
	    if $(PYTHON_EXE) scripts/power_table.py tests/cases/power_$$case.tsv --limits $(POWER_LIMITS) \
	        --report tests/cases/power_report.json > $(CHECK_DIR)/power_$$case.rpt 2>&1; then \
	        cat $(CHECK_DIR)/power_$$case.rpt; echo "power-table-fails: the script passed power_$$case.tsv"; exit 1; fi; \
	    tail -n 2 $(CHECK_DIR)/power_$$case.rpt; \
	    tail -n 1 $(CHECK_DIR)/power_$$case.rpt | grep -q '^POWER TABLE FAIL$$' \
	        || { echo "power-table-fails: power_$$case.tsv ended otherwise"; exit 1; }; \
	done
	@grep -q '^  hold20488 (INVx1_ASAP7_75t_L): no group$$' $(CHECK_DIR)/power_stray.rpt \
	    && grep -q 'power_unparsed.tsv:6: a power that is no number' $(CHECK_DIR)/power_unparsed.rpt \
	    && grep -q 'add up to 14.734 mW and the run reports 15.734 mW' $(CHECK_DIR)/power_small.rpt \
	    && grep -q 'No such file' $(CHECK_DIR)/power_missing.rpt \
	    || { echo "power-table-fails: a case failed for another reason"; exit 1; }
	@echo "power-table-fails: all four cases rejected"

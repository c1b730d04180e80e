# ==============================================================================
# Makefile : build, test and sign-off of the reorder engine
# ==============================================================================

TOP          := pdcp_rx_reorder
BUILD        := build
OUT          := $(BUILD)/$(TOP)
NUM_WALKERS  ?= 7
THREADS      ?= 8
SIGNOFF_CFG  := signoff/$(TOP).toml
SIGNOFF_ARGS ?=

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
own-checks: check-floorplan scan-shift slvt-share clock-gating cell-classes tb-xbar tb-xcheck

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
# Own checks of the final layout
# ------------------------------------------------------------------------------

# The read-back check of the hand-off views must reject a set with four
# faults, each of which it must name: a fast view that is the slow one under
# the fast view's name, an abstract with pins moved, relayered and renamed,
# functional constraints at SS that still source the sign-off procedures, and
# no capture constraints at TT.
VIEWS_FAILS := $(OUT)/views_fails
.PHONY: views-fails
views-fails: views
	rm -rf $(VIEWS_FAILS) && mkdir -p $(VIEWS_FAILS)
	cp $(OUT)/views/$(TOP)_SS.lib $(OUT)/views/$(TOP)_TT.lib $(OUT)/views/*_??.sdc $(VIEWS_FAILS)/
	ln -s $(abspath $(OUT)/views/$(TOP).v) $(VIEWS_FAILS)/$(TOP).v
	sed 's/$(TOP)_SS/$(TOP)_FF/g' $(OUT)/views/$(TOP)_SS.lib > $(VIEWS_FAILS)/$(TOP)_FF.lib
	python3 tests/cases/lef_faults.py $(OUT)/views/$(TOP).lef $(VIEWS_FAILS)/$(TOP).lef
	cp constraints/func.sdc $(VIEWS_FAILS)/func_SS.sdc
	rm $(VIEWS_FAILS)/capture_TT.sdc
	@if VIEWS_DIR=$(VIEWS_FAILS) LAYOUT_DEF=$(OUT)/final/final.def openroad -no_splash -exit \
	    scripts/check_views.tcl > $(VIEWS_FAILS)/check.rpt 2>&1; then \
	    echo "views-fails: the check passed the faulty views"; exit 1; fi
	@for fault in 'clock-to-output' 'pin names' 'pin sides' 'pin layers' 'func_SS.sdc names no sign-off procedure' \
	    'func_SS.sdc reads in a session of its own' 'capture_TT.sdc is missing'; do \
	    grep -q "^FAIL .*$$fault" $(VIEWS_FAILS)/check.rpt \
	        || { echo "views-fails: no failure for $$fault"; cat $(VIEWS_FAILS)/check.rpt; exit 1; }; done
	@grep -c '^FAIL' $(VIEWS_FAILS)/check.rpt | sed 's/^/views-fails: rejected, failed checks: /'

.PHONY: slvt-share slvt-share-fails

slvt-share:
	python3 scripts/slvt_share.py $(OUT)/final/final.v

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
	python3 scripts/clock_gating.py $(OUT)/final/final.v --lef $(LAYOUT_LEFS) \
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
	python3 scripts/cell_classes.py $(OUT)/final/final.def --synth $(OUT)/synth/synth.v \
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
# DRC on further windows, outside CI
# ------------------------------------------------------------------------------

# A sign-off run reads a fifth of the die's windows. Each seed draws others,
# and the table counts the windows read by the last whole run and the seeds.
DRC_SEEDS ?= 1 2 3 4 5 6 7 8 9 10 11 51 52 53 54 55 56
DRC_JOBS  ?= 6

.PHONY: drc-seeds drc-windows
drc-seeds: final
	@rm -f $(BUILD)/signoff/drc_seeds.failed
	@for seed in $(DRC_SEEDS); do \
	    signoff run $(SIGNOFF_CFG) --only drc --seed $$seed -j $(DRC_JOBS) --out $(BUILD)/signoff/drc_seed$$seed \
	        > $(BUILD)/signoff/drc_seed$$seed.log 2>&1; \
	    grep -q -E '^PASS +drc' $(BUILD)/signoff/drc_seed$$seed.log || echo $$seed >> $(BUILD)/signoff/drc_seeds.failed; \
	    grep -E '^(PASS|FAIL) +drc' $(BUILD)/signoff/drc_seed$$seed.log | sed "s/^/seed $$seed: /" \
	        || tail -5 $(BUILD)/signoff/drc_seed$$seed.log; \
	done
	$(MAKE) drc-windows
	@test ! -s $(BUILD)/signoff/drc_seeds.failed

drc-windows:
	$(PYTHON_EXE) scripts/drc_windows.py $(OUT)/final/final.def $(BUILD)/signoff/$(TOP) \
	    $(addprefix $(BUILD)/signoff/drc_seed,$(DRC_SEEDS))

# ------------------------------------------------------------------------------
# Clock arrivals at the macros, outside CI (about a minute a corner)
# ------------------------------------------------------------------------------

.PHONY: clock-arrivals
clock-arrivals: views
	@mkdir -p $(BUILD)/checks
	@for corner in SS TT FF; do \
	    CORNER=$$corner VIEWS_DIR=$(OUT)/views DEF=$(OUT)/final/final.def \
	        openroad -no_splash -exit scripts/clock_arrivals.tcl > $(BUILD)/checks/clock_arrivals_$$corner.log 2>&1 \
	        || { tail -5 $(BUILD)/checks/clock_arrivals_$$corner.log; exit 1; }; \
	    grep -A2 '^clock arrivals' $(BUILD)/checks/clock_arrivals_$$corner.log; \
	done

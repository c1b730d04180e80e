#!/usr/bin/env bash
# ==============================================================================
# ci_test.sh : the project's test command, as CI runs it
# ==============================================================================

set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
LOGS=build/ci
mkdir -p "$LOGS"
passed=0
failed=0
failures=()

# Step runner
step() {
  local name=$1
  shift
  local started=$SECONDS
  echo "=== $name"
  if "$@" >"$LOGS/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $name passed in $((SECONDS - started)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name FAILED in $((SECONDS - started)) s; last lines of $LOGS/$name.log:"
    tail -n 25 "$LOGS/$name.log"
  fi
}

# Sources: lock, design, bench, coverage and mutants, beside the layout
echo "=== signoff_function (in the background)"
function_started=$SECONDS
signoff run signoff/pdcp_rx_reorder.toml --only lock,design,bench,coverage,mutants -j 6 \
  --out build/signoff/ci-function > "$LOGS/signoff_function.log" 2>&1 &
function_pid=$!

# Unit testbench and four-state reset check
step xbar_bench make tb-xbar
step xcheck make tb-xcheck

# Synthesis and equivalence
step synthesis make synth
step equivalence make equiv-synth

# Layout at full size through detailed routing, the ECO stage, fill and the
# GDS merge, then the hand-off views
step layout make final THREADS="$THREADS"
step floorplan_targets make check-floorplan
step floorplan_check_fails make check-floorplan-fails
step scan_shift make scan-shift
step scan_shift_fails make scan-shift-fails
step equivalence_final make equiv-final
step views make views
step views_check_fails make views-fails
step slvt_share make slvt-share
step slvt_share_fails make slvt-share-fails
step clock_gating make clock-gating
step clock_gating_fails make clock-gating-fails
step cell_classes make cell-classes
step cell_classes_fails make cell-classes-fails
step hold_buffers make hold-buffers
step hold_buffers_fails make hold-buffers-fails
step scan_links make scan-links
step scan_links_fails make scan-links-fails
step signoff_early signoff run signoff/pdcp_rx_reorder.toml --early build/pdcp_rx_reorder/place/placed.def --out build/signoff/ci-early

# Routed layout: legal macros, connected supplies, routed nets, router rules
# and slack, as the sign-off command judges them, with signoff/pending applied
step signoff_layout signoff run signoff/pdcp_rx_reorder.toml --only placement,macros,grid,routing,slack --out build/signoff/ci-layout

# Function checks
if wait "$function_pid"; then
  passed=$((passed + 1))
  echo "--- signoff_function passed in $((SECONDS - function_started)) s"
else
  failed=$((failed + 1))
  failures+=("signoff_function")
  echo "--- signoff_function FAILED; last lines of $LOGS/signoff_function.log:"
  tail -n 25 "$LOGS/signoff_function.log"
fi

echo
echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

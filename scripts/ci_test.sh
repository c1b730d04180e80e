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

# Background step runner. The step's own time is measured in its subshell, and
# its exit status is read by bg_wait; a step that was never waited for counts
# as failed.
declare -A bg_pids
bg_step() {
  local name=$1
  shift
  echo "=== $name (in the background)"
  (
    started=$SECONDS
    "$@" >"$LOGS/$name.log" 2>&1
    status=$?
    echo "$((SECONDS - started))" >"$LOGS/$name.seconds"
    exit $status
  ) &
  bg_pids[$name]=$!
}
bg_wait() {
  local name
  for name in "$@"; do
    if wait "${bg_pids[$name]}"; then
      passed=$((passed + 1))
      echo "--- $name passed in $(cat "$LOGS/$name.seconds") s (in the background)"
    else
      failed=$((failed + 1))
      failures+=("$name")
      echo "--- $name FAILED (in the background); last lines of $LOGS/$name.log:"
      tail -n 25 "$LOGS/$name.log"
    fi
    unset "bg_pids[$name]"
  done
}

# Sources: lock, design, bench, coverage and mutants, beside the layout
bg_step signoff_function signoff run signoff/pdcp_rx_reorder.toml \
  --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci-function

# Unit testbench, four-state reset check and every top-level run in the
# four-state simulator, the directed runs outside the sign-off command's
# twelve among them
step xbar_bench make tb-xbar
step xcheck make tb-xcheck
step four_state_runs make tb-four-state

# Synthesis and equivalence
step synthesis make synth
step equivalence make equiv-synth

# Layout at full size through detailed routing, the repair stage, fill and the
# GDS merge
step layout make final THREADS="$THREADS"

# The sign-off checks of the layout read only the synthesized netlist, the
# final DEF and GDS, so they run beside the views and counts: the early
# checks of constraints and taps on the placed database, and the routed
# layout's legal macros, connected supplies, routed nets, router rules and
# slack, with signoff/pending applied
bg_step signoff_early signoff run signoff/pdcp_rx_reorder.toml \
  --early build/pdcp_rx_reorder/place/placed.def --out build/signoff/ci-early
bg_step signoff_layout signoff run signoff/pdcp_rx_reorder.toml \
  --only placement,macros,grid,routing,slack --out build/signoff/ci-layout

# Targets, proofs, hand-off views and counts on the final layout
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

# The background steps
bg_wait signoff_function signoff_early signoff_layout
if [ "${#bg_pids[@]}" -ne 0 ]; then
  failed=$((failed + ${#bg_pids[@]}))
  failures+=("${!bg_pids[@]}")
  echo "--- background steps not waited for: ${!bg_pids[*]}"
fi

echo
echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

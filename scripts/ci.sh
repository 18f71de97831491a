#!/bin/bash
# Runs the landing checks one after the other and closes with one count line.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local started=$SECONDS
  if "$@" > build/ci/$name.log 2>&1; then
    passed=$((passed + 1))
    echo "pass  $name ($((SECONDS - started)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - started)) s), last lines of build/ci/$name.log:"
    tail -15 build/ci/$name.log | sed 's/^/      /'
  fi
}

# A verdict line of the sign-off command that is not a pass, a partial
# pass or an open verdict (every miss listed in signoff/pending) fails the
# step, even where the command itself exits 0.
signoff_step() {
  local log=build/ci/$1.log
  step "$@"
  if [ -f "$log" ] && ! tail -1 "$log" | grep -qE '^SIGNOFF (PASS|PARTIAL|OPEN)'; then
    if [ ${#failures[@]} -eq 0 ] || [ "${failures[-1]}" != "$1" ]; then
      passed=$((passed - 1))
      failed=$((failed + 1))
      failures+=("$1")
      echo "FAIL  $1: $(tail -1 "$log")"
    fi
  fi
}

step lock signoff lock
signoff_step top_function signoff run signoff/sbuf_top.toml --only lock,design,bench,coverage,mutants --out build/ci/top_function
signoff_step slice_function signoff run signoff/sbuf_slice.toml --only lock,design,bench --out build/ci/slice_function
step top_b_sources make eco_sources
signoff_step top_b_function signoff run signoff/sbuf_top_b.toml --only lock,design,bench --out build/ci/top_b_function
step slice_place_global make place_global
step top_synthesis make views build/sbuf_top/synth.v
step slice_equivalence make equiv
signoff_step slice_early signoff run signoff/sbuf_slice.toml --early build/sbuf_slice/place_global.def --out build/ci/slice_early_run
signoff_step top_early signoff run signoff/sbuf_top.toml --early build/sbuf_top/synth.v --out build/ci/top_early_run
step reset make reset_check
step reset_fault make reset_check_fault
step beat_gap make beat_gap
step beat_gap_fault make beat_gap_fault
step latency make latency
step latency_fault make latency_fault
step bench_banks4 make bench_banks4
step bench_banks4_fault make bench_banks4_fault
step floorplan make check_floorplan
step floorplan_fault make check_floorplan_fault

echo
if [ $failed -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

#!/usr/bin/env bash
# Continuous integration steps

set -u
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

# run one step, keep its log, and count it
step() {
  local name=$1
  shift
  local log=$out/$name.log
  local start=$SECONDS
  echo "ci: $name: $*"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED in $((SECONDS - start)) s; last lines of $log:"
    tail -30 "$log" | sed 's/^/    /'
  fi
}

# check that a sign-off run ended with an accepted verdict
signoff_step() {
  local log=$1
  shift
  signoff run "$@" 2>&1 | tee "$log.verdict"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] || return "$status"
  tail -1 "$log.verdict" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

# start a step in the background, and count it once it ends
started=()
start_step() {
  local name=$1
  shift
  echo "ci: $name: $* (in the background)"
  ( start=$SECONDS; "$@" > "$out/$name.log" 2>&1; echo "$? $((SECONDS - start))" > "$out/$name.status" ) &
  started+=("$name")
}

count_started() {
  wait
  local name status seconds
  for name in "${started[@]}"; do
    read -r status seconds < "$out/$name.status" || status=1
    if [ "$status" -eq 0 ]; then
      passed=$((passed + 1))
      echo "ci: $name passed in $seconds s"
    else
      failed=$((failed + 1))
      failures+=("$name")
      echo "ci: $name FAILED in $seconds s; last lines of $out/$name.log:"
      tail -30 "$out/$name.log" | sed 's/^/    /'
    fi
  done
  started=()
}

# function: lock, design, testbench and mutants at every level, side by side
start_step signoff_lane_function signoff_step "$out/signoff_lane_function" \
  signoff/trg_lane.toml --only lock,design,bench,coverage,mutants --out "$out/signoff/trg_lane"
start_step signoff_top_function signoff_step "$out/signoff_top_function" \
  signoff/lluta_trg.toml --only lock,design,bench,coverage,mutants --out "$out/signoff/lluta_trg"
start_step signoff_deep_function signoff_step "$out/signoff_deep_function" \
  signoff/lluta_trg_deep.toml --only lock,design,bench,coverage,mutants --out "$out/signoff/lluta_trg_deep"
count_started

# own simulations of the banks' reads and of the resets in four states
step check_bank_reads make check-bank-reads
step check_four_state make check-four-state

# synthesis and placement of the partition
step synth_lane make synth-lane
step place_lane make ci-place-lane
step equiv_lane_placed make equiv-lane-placed
step check_floorplan make check-floorplan-lane

# constraints and taps before routing at every level
step early_lane signoff_step "$out/early_lane" \
  signoff/trg_lane.toml --early build/trg_lane/3_gplace/trg_lane.def --out "$out/early/trg_lane"
step synth_top make synth-top
step early_top signoff_step "$out/early_top" \
  signoff/lluta_trg.toml --early build/synth/lluta_trg/synth.v --out "$out/early/lluta_trg"
step synth_deep make synth-deep
step early_deep signoff_step "$out/early_deep" \
  signoff/lluta_trg_deep.toml --early build/synth/lluta_trg_deep/synth.v --out "$out/early/lluta_trg_deep"

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

#!/usr/bin/env bash
# Checks run on every landing, with a closing line of passed and failed counts.
set -u
cd "$(dirname "$0")/.."
root=$(pwd)
log_dir=build/ci
rm -rf "$log_dir"
mkdir -p "$log_dir"

passed=0
failed=0

report() {
  local name=$1 status=$2 seconds=$3
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $name ($seconds s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($seconds s), last lines of $log_dir/$name.log:"
    tail -25 "$log_dir/$name.log" | sed 's/^/    /'
  fi
}

# A check that must pass.
step() {
  local name=$1
  shift
  local start=$SECONDS
  "$@" > "$log_dir/$name.log" 2>&1
  report "$name" $? $((SECONDS - start))
}

# A check run on a bad input, which must fail and say why.
expect_failure() {
  local name=$1 reason=$2
  shift 2
  local start=$SECONDS status=0
  if "$@" > "$log_dir/$name.log" 2>&1; then
    echo "the check passed on a bad input" >> "$log_dir/$name.log"
    status=1
  elif ! grep -q -- "$reason" "$log_dir/$name.log"; then
    echo "the check failed without '$reason'" >> "$log_dir/$name.log"
    status=1
  fi
  report "$name" $status $((SECONDS - start))
}

# Waits for a background check started with start_background.
finish_background() {
  local name=$1 pid=$2 start=$3
  wait "$pid"
  report "$name" $? $((SECONDS - start))
}

# PATCHED COPIES
# The top is built from release 1.0's sources with the core reset mend, and ECO 1's copy carries the mend too.
step top_src make --no-print-directory top-src
step eco1_src make --no-print-directory eco1-src

# FUNCTION, IN THE BACKGROUND
start_top=$SECONDS
signoff run signoff/creeper_tpc.toml --only lock,design,bench,coverage,mutants --out "$log_dir/signoff_top" -j 6 \
  > "$log_dir/signoff_top_function.log" 2>&1 &
pid_top=$!
start_lane=$SECONDS
signoff run signoff/tpc_lane.toml --only lock,design,bench,coverage,mutants --out "$log_dir/signoff_lane" -j 3 \
  > "$log_dir/signoff_lane_function.log" 2>&1 &
pid_lane=$!

# MODEL
step model_check python3 model/check_model.py
step model_check_eco1 python3 build/eco1/src/model/check_model.py
expect_failure model_bad_input "0 passed, 1 failed" python3 model/check_model.py tests/cases/model_bad.txt

# FOUR-STATE RESET
step fourstate_rtl python3 tests/fourstate/fourstate.py --patch eco/core_reset/rtl.patch
expect_failure fourstate_no_reset "FAIL" python3 tests/fourstate/fourstate.py --patch tests/cases/fourstate_no_reset.patch

# LANE THROUGH GLOBAL PLACEMENT, AUDIT AND FLOORPLAN CHECKS
step lane_global_place make --no-print-directory lane-global-place
step lane_audit_cases make --no-print-directory test-audit
step lane_check_cases make --no-print-directory test-checks
step lane_early signoff run signoff/tpc_lane.toml --early build/tpc_lane/results/asap7/tpc_lane/base/3_3_place_gp.odb \
  --out "$log_dir/lane_early" -j 3

# TOP SYNTHESIS AND EARLY CONSTRAINTS
step top_synth make --no-print-directory top-synth
step top_early signoff run signoff/creeper_tpc.toml --early build/creeper_tpc/results/asap7/creeper_tpc/base/1_2_yosys.v \
  --out "$log_dir/top_early" -j 3

finish_background signoff_top_function $pid_top $start_top
finish_background signoff_lane_function $pid_lane $start_lane

# ECO 1's function checks start once the top's have ended, since both build the whole top's bench.
step signoff_eco1_function signoff run signoff/creeper_tpc_eco1.toml --only lock,design,bench,coverage,mutants \
  --out "$log_dir/signoff_eco1" -j 6

echo "$passed passed, $failed failed"
test "$failed" -eq 0

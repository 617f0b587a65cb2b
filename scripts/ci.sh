#!/bin/bash
# Runs every CI step, prints one line per step and the closing count.
set -uo pipefail
cd "$(dirname "$0")/.."
rm -rf build/ci
mkdir -p build/ci
passed=0
failed=0
levels="flow_slice reseq fdr_top"
function_checks=${CI_FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}

verdict_ok() {
  tail -n 1 "$1" | grep -Eq "SIGNOFF (PASS|PARTIAL|OPEN)"
}

record() {
  local name=$1
  local status=$2
  if [ "$status" -eq 0 ]; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (build/ci/$name.log)"
    tail -n 30 "build/ci/$name.log"
    failed=$((failed + 1))
  fi
}

function_level() {
  local level=$1
  local cores=$2
  signoff run "signoff/$level.toml" --only "$function_checks" --out "build/signoff/ci-$level" -j "$cores" \
    >"build/ci/function-$level.log" 2>&1 && verdict_ok "build/ci/function-$level.log"
}

early_level() {
  local level=$1
  local database=build/$level/results/asap7/$level/base/1_2_yosys.v
  if [ "$level" = flow_slice ]; then
    database=build/flow_slice/base_placed.odb
  fi
  if [ "$level" = fdr_top ]; then
    database=build/fdr_top/results/asap7/fdr_top/blackbox/1_2_yosys.v
  fi
  if [ ! -s "$database" ]; then
    echo "early-$level: $database was not built" >"build/ci/early-$level.log"
    return 1
  fi
  signoff run "signoff/$level.toml" --early "$database" >"build/ci/early-$level.log" 2>&1 \
    && verdict_ok "build/ci/early-$level.log"
}

flow() {
  # flow_slice goes through placement and its checks; the other levels are synthesized for the early checks
  make -s ci-flow NUM_CORES=4 && make -s synth-reseq synth-fdr_top-blackbox NUM_CORES=2
}

# PARALLEL JOBS
# Thread counts add up to the machine's 15 cores.
flow >build/ci/flow.log 2>&1 &
flow_job=$!
function_level fdr_top 4 &
top_job=$!
function_level flow_slice 3 &
slice_job=$!
function_level reseq 3 &
reseq_job=$!

scripts/check_reset_x.sh >build/ci/reset-x.log 2>&1
record reset-x $?
make -s check-tests >build/ci/check-tests.log 2>&1
record check-tests $?
make -s unit-checks >build/ci/unit-checks.log 2>&1
record unit-checks $?
make -s bench-churn >build/ci/bench-churn.log 2>&1
record bench-churn $?
wait $top_job
record function-fdr_top $?
wait $slice_job
record function-flow_slice $?
wait $reseq_job
record function-reseq $?
wait $flow_job
record flow $?

# EARLY SIGN-OFF
for level in $levels; do
  early_level "$level"
  record "early-$level" $?
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

#!/usr/bin/env bash
# Landing checks: model, sign-off function groups, the flow through global placement,
# equivalence, early sign-off on the placed design and the floorplan targets.
set -u
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "pass $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/    /'
  fi
}

# a verdict line counts only when the run got that far
signoff_step() {
  local out
  out=$(mktemp)
  signoff run signoff/dnr_tile.toml -j "${SIGNOFF_JOBS:-12}" --out build/signoff/function "$@" | tee "$out"
  local status=${PIPESTATUS[0]}
  grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' "$out" && [ "$status" -eq 0 ]
}

step model python3 model/test_model.py
step model-bad-input bash scripts/expect_fail.sh "differs from its generator" python3 model/test_model.py --cases tests/cases/bad_model --names scene0
step function signoff_step --only "${SIGNOFF_FUNCTION:-lock,design,bench,mutants,coverage}"
step flow make ci-flow
step equivalence make equivalence
step early make early
step floorplan make check-floorplan
step floorplan-bad-input make check-floorplan-bad

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]

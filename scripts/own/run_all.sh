#!/usr/bin/env bash
# The project's own checks of the targets that sign-off does not measure.
# Usage: run_all.sh [CHECK...]   (default: every check, each followed by its bad input)
set -u
cd "$(dirname "$0")/../.."

export THREADS=${THREADS:-4}
export PYTHONDONTWRITEBYTECODE=1
out=build/own
mkdir -p "$out"

# the design under check: the final views once they exist, else the placed ones
synth=build/flow/synth/dnr_tile.v
if [ -f build/flow/final/dnr_tile.def ]; then
  stage=final
  layout=build/flow/final/dnr_tile.def
else
  stage=placed
  layout=build/flow/def/3_place.def
fi
echo "own checks on the $stage design: $layout"

passed=0
failed=0
selected=("$@")

wanted() {
  [ ${#selected[@]} -eq 0 ] && return 0
  local name
  for name in "${selected[@]}"; do
    [[ $1 == "$name" || $1 == "$name-bad" ]] && return 0
  done
  return 1
}

step() {
  local name=$1
  shift
  wanted "$name" || return 0
  local log=$out/$name.log
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "pass $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($((SECONDS - start)) s), see $log"
  fi
  grep -E "^(PASS|FAIL) " "$log" | tail -1 | sed 's/^/    /'
}

bad_input() {
  bash scripts/expect_fail.sh "$@"
}

# flops behind clock gates
step gated-flops python3 scripts/own/gated_flops.py "$layout"
step gated-flops-bad bad_input "FAIL gated flops: 40.00%" \
  python3 scripts/own/gated_flops.py tests/cases/own/ungated_flops.v

# SLVT share
step slvt-share python3 scripts/own/slvt_share.py "$layout"
step slvt-share-bad bad_input "FAIL SLVT share: 40.00%" \
  python3 scripts/own/slvt_share.py tests/cases/own/slvt_heavy.v

# starting utilization
step utilization python3 scripts/own/utilization.py "$layout" --synth "$synth"
step utilization-bad bad_input "FAIL starting utilization: core area +5.85%" \
  python3 scripts/own/utilization.py tests/cases/own/wide_core.def --synth "$synth"

# scan shift through every chain
step scan-shift python3 scripts/own/scan_shift.py "$layout"
step scan-shift-bad bad_input "FAIL scan shift: .* chains 7 wrong" \
  python3 scripts/own/scan_shift.py "$layout" --work $out/scan_cut --cut tests/cases/own/cut_scan_chain.txt

# four-state reset
step four-state python3 scripts/own/four_state_reset.py
step four-state-bad bad_input "FAIL four-state reset: [1-9]" \
  python3 scripts/own/four_state_reset.py --work $out/four_state_bad \
  --mutate rtl/dnr_ingress.sv tests/cases/own/unreset_in_ready.sed

# operand isolation in the lanes
step isolation python3 scripts/own/operand_isolation.py
step isolation-bad bad_input "FAIL operand isolation: [1-9]" \
  python3 scripts/own/operand_isolation.py --work $out/isolation_bad \
  --mutate rtl/dnr_lane.sv tests/cases/own/unisolated_lane.sed

echo "own checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]

#!/usr/bin/env bash
# Own checks of the targets that sign-off does not measure; arguments name the checks to run, and
# spares runs the copies with spare cells alone
set -u
cd "$(dirname "$0")/../.."

export THREADS=${THREADS:-4}
export PYTHONDONTWRITEBYTECODE=1

# the configuration: its build folder, the RTL it lists and the layout (base) whose constants it takes
export CONFIG=${CONFIG:-dnr_tile}
settings=$(python3 scripts/own/configuration.py --shell) || exit 2
eval "$settings"
mkdir -p "$out"

# the design under check: the final views once they exist, else the placed ones
# An ECO has no placed stage of its own, so its checks need its final views.
synth=$home/flow/synth/dnr_tile.v
results=$home/flow/orfs/results/asap7/dnr_tile/base
if [ -f "$home/flow/final/dnr_tile.def" ] || [ -n "$eco" ]; then
  stage=final
  layout=$home/flow/final/dnr_tile.def
  parasitics=(--spef "$results/6_final.spef")
else
  stage=placed
  layout=$home/flow/def/3_place.def
  parasitics=()
fi
echo "own checks of $CONFIG ($lanes lanes${defines:+, $defines}) on the $stage design: $layout"

passed=0
failed=0
selected=("$@")

wanted() {
  [ ${#selected[@]} -eq 0 ] && return 0
  local name
  for name in "${selected[@]}"; do
    [[ $1 == "$name" || $1 == "$name"-* ]] && return 0
    [[ $name == spares && $1 == *-spare* ]] && return 0
  done
  return 1
}

wanted_any() {
  local name
  for name in "$@"; do
    wanted "$name" && return 0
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
  grep -E "^left out ([0-9]|no )" "$log" | sed 's/^/    /'
  grep -E "^(PASS|FAIL) " "$log" | tail -1 | sed 's/^/    /'
}

bad_input() {
  bash scripts/expect_fail.sh "$@"
}

# a check that must pass on a copy with open spare cells and say how many it left out
open_spares() {
  local expected=$1
  shift
  local output status
  output=$("$@" 2>&1)
  status=$?
  echo "$output"
  if [ "$status" -ne 0 ]; then
    echo "the check failed on a copy whose spare cells drive nothing"
    return 1
  fi
  if ! grep -q -- "$expected" <<<"$output"; then
    echo "the check passed without saying: $expected"
    return 1
  fi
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
# The bad core is about 12% too wide for its configuration's cells, so each has its own.
step utilization python3 scripts/own/utilization.py "$layout" --synth "$synth"
case $base in
  dnr_tile) wide_core=tests/cases/own/wide_core.def ;;
  *) wide_core=tests/cases/own/wide_core_$base.def ;;
esac
step utilization-bad bad_input "FAIL starting utilization: core area [+-][0-9.]*% from" \
  python3 scripts/own/utilization.py "$wide_core" --synth "$synth"

# scan shift through every chain
step scan-shift python3 scripts/own/scan_shift.py "$layout"
step scan-shift-bad bad_input "FAIL scan shift: .* chains 7 wrong" \
  python3 scripts/own/scan_shift.py "$layout" --work $out/scan_cut --cut tests/cases/own/cut_scan_chain.txt

# spare cells: two islands added to a copy of the layout are left out and counted, and a
# spare-named scan flop that drives a logic input, its clock tied, fails
spares=$out/spares
if wanted_any gated-flops-spares gated-flops-spare-bad slvt-share-spares scan-shift-spares scan-shift-spare-bad; then
  rm -f "$spares"/*.def "$spares/open_count"
  python3 scripts/own/spare_copies.py "$layout" --out "$spares" >"$out/spare_copies.log" 2>&1 ||
    echo "no spare copies of $layout, see $out/spare_copies.log"
fi
left_out="left out $(cat "$spares/open_count" 2>/dev/null || echo unknown) spare cells (spare_\*, outputs open)"
step gated-flops-spares open_spares "$left_out" python3 scripts/own/gated_flops.py "$spares/open_spares.def"
step gated-flops-spare-bad bad_input "FAIL gated flops: can't run, flop spare_bad_flop: clock net" \
  python3 scripts/own/gated_flops.py "$spares/loaded_spare.def"
step slvt-share-spares open_spares "$left_out" python3 scripts/own/slvt_share.py "$spares/open_spares.def"
step scan-shift-spares open_spares "$left_out" \
  python3 scripts/own/scan_shift.py "$spares/open_spares.def" --work $out/scan_spares
step scan-shift-spare-bad bad_input "FAIL scan shift: 1 scan flops on no chain (spare_bad_flop)" \
  python3 scripts/own/scan_shift.py "$spares/loaded_spare.def" --work $out/scan_spare_bad
rm -f "$spares"/*.def

# four-state reset
step four-state python3 scripts/own/four_state_reset.py
step four-state-bad bad_input "FAIL four-state reset: [1-9]" \
  python3 scripts/own/four_state_reset.py --work $out/four_state_bad \
  --mutate "$rtl/dnr_ingress.sv" tests/cases/own/unreset_in_ready.sed

# operand isolation in the lanes
step isolation python3 scripts/own/operand_isolation.py
step isolation-bad bad_input "FAIL operand isolation: [1-9]" \
  python3 scripts/own/operand_isolation.py --work $out/isolation_bad \
  --mutate "$rtl/dnr_lane.sv" tests/cases/own/unisolated_lane.sed

# clock insertion delay and spread over the registers and SRAMs, and the SRAM leads, on the routed
# layout, for a configuration whose specification states a budget in its layout's settings (the derivative's)
if grep -q '^export CLOCK_INSERTION_MIN_PS' "flow/$base.mk" 2>/dev/null; then
  step clock-budget python3 scripts/own/clock_budget.py
  step clock-budget-bad bad_input "FAIL clock budget: .*u_mem_nd_odd.u_macro leads by" \
    python3 scripts/own/clock_budget.py --work $out/clock_budget_bad --sram-at-root tests/cases/own/sram_clock_at_root.txt
elif wanted clock-budget; then
  echo "not run clock-budget: $CONFIG states no clock budget (release 1.1's specification has none)"
fi

# power ratios from gate-level activity of the bench's idle, quarter and workload runs
# POWER_WINDOW_CYCLES cuts each window short; the quarter-rate figure then means little.
step power python3 scripts/own/power_ratios.py "$layout" "${parasitics[@]}" \
  ${POWER_WINDOW_CYCLES:+--window-cycles "$POWER_WINDOW_CYCLES"}
step power-bad bad_input "FAIL power ratios: idle 100.0%" \
  python3 scripts/own/power_ratios.py "$layout" "${parasitics[@]}" --work $out/power_bad \
  --runs tests/cases/own/power_busy_idle.runs --window-cycles 2000

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

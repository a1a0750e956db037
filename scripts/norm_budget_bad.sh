#!/usr/bin/env bash
# The normalizer's slot budget check must stop a four-lane elaboration whose lead is one cycle
# longer, and only that one: the RTL as it is at four lanes, and the longer lead at two lanes,
# elaborate. ELABORATE holds the elaboration command (TOP FILE..., defines in DEFINES).
# Usage: norm_budget_bad.sh WORK
set -u
cd "$(dirname "$0")/.."
work=${1:?usage: norm_budget_bad.sh WORK}
if [ -z "${ELABORATE:-}" ]; then
  echo "ELABORATE is not set"
  exit 1
fi
expected="slot too short for the normalizer"

# design sources, package first, and the models of the instantiated cells and macros
mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("designs/dnr_tile4.json"))["files"]))')
models=(tb/models/*.sv)
if [ ${#sources[@]} -eq 0 ] || [ "${sources[0]}" != rtl/dnr_pkg.sv ]; then
  echo "designs/dnr_tile4.json does not list rtl/dnr_pkg.sv first"
  exit 1
fi

# copy of the RTL with NORM_LEAD raised to 5
rm -rf "$work"
mkdir -p "$work"
cp -r rtl "$work/rtl"
sed -i -E 's/^( *localparam int NORM_LEAD = )[0-9]+;/\15;/' "$work/rtl/dnr_pkg.sv"
if ! diff rtl/dnr_pkg.sv "$work/rtl/dnr_pkg.sv" >"$work/pkg.diff" \
  && grep -q '^> *localparam int NORM_LEAD = 5;' "$work/pkg.diff" \
  && grep -q '^< *localparam int NORM_LEAD = [0-4];' "$work/pkg.diff"; then
  cat "$work/pkg.diff"
else
  echo "could not raise NORM_LEAD to 5 in a copy of rtl/dnr_pkg.sv"
  exit 1
fi
raised=("${sources[@]/#rtl\//$work/rtl/}")

passed=0
failed=0

# raised lead at four lanes: the check must stop the elaboration
echo "NORM_LEAD 5 at four lanes:"
if DEFINES=DNR_LANES=4 bash scripts/expect_fail.sh "$expected" \
  timeout 300 $ELABORATE dnr_tile "${raised[@]}" "${models[@]}" >"$work/lead5_lanes4.log" 2>&1; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
fi
sed 's/^/    /' "$work/lead5_lanes4.log"

# the RTL as it is at four lanes, and the raised lead at two lanes, must elaborate
elaborates() {
  local name=$1 lanes=$2
  shift 2
  local log=$work/$name.log
  if DEFINES=DNR_LANES=$lanes timeout 300 $ELABORATE dnr_tile "$@" "${models[@]}" >"$log" 2>&1 \
    && ! grep -q "$expected" "$log"; then
    echo "elaborated"
    passed=$((passed + 1))
  else
    echo "did not elaborate (exit or message), see $log:"
    sed 's/^/    /' "$log" | tail -20
    failed=$((failed + 1))
  fi
}
echo "NORM_LEAD as committed at four lanes:"
elaborates lead_committed_lanes4 4 "${sources[@]}"
echo "NORM_LEAD 5 at two lanes:"
elaborates lead5_lanes2 2 "${raised[@]}"

echo "norm-budget-bad: $passed passed, $failed failed"
[ "$failed" -eq 0 ]

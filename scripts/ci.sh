#!/usr/bin/env bash
# Landing checks of both configurations, which run side by side
set -u
cd "$(dirname "$0")/.."

configs=(dnr_tile dnr_tile4)
eco_configs=(dnr_tile_eco dnr_tile4_eco)
threads=${CI_THREADS:-4}
signoff_jobs=${CI_SIGNOFF_JOBS:-6}
step_limit=${CI_STEP_LIMIT:-60m}
home=build/ci
rm -rf "$home"
mkdir -p "$home/common" "${configs[@]/#/$home/}" "${eco_configs[@]/#/$home/}"

# A step's log is GROUP/NAME.log and its verdict a line of GROUP/results. A step that exceeds
# the limit is stopped and fails. Steps run in a shell of their own, so that the limit also holds
# for the functions below.
step() {
  local group=$1 name=$2
  shift 2
  local log=$home/$group/$name.log
  local start=$SECONDS
  local verdict=pass
  timeout "$step_limit" bash -c '"$@"' "$name" "$@" >"$log" 2>&1 || verdict=FAIL
  echo "$verdict $name $((SECONDS - start))" >>"$home/$group/results"
  echo "$verdict $group $name ($((SECONDS - start)) s)"
  [ "$verdict" = pass ]
}

# A step whose input step failed fails as well, without a run.
not_run() {
  local group=$1 name=$2 reason=$3
  echo "$reason" >"$home/$group/$name.log"
  echo "FAIL $name 0" >>"$home/$group/results"
  echo "FAIL $group $name (not run: $reason)"
}

# the verdict line counts only when the run got that far
signoff_function() {
  local config=$1
  signoff run "signoff/$config.toml" -j "$signoff_jobs" --only lock,design,bench,mutants,coverage \
    --out "$home/$config/signoff_function" | tee "$home/$config/signoff_function.txt"
  local status=${PIPESTATUS[0]}
  grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' "$home/$config/signoff_function.txt" && [ "$status" -eq 0 ]
}
export -f signoff_function
export home signoff_jobs

# an ECO configuration: its patched copy of the RTL and bench, then lock, design and bench on it
eco_function() {
  local config=$1
  signoff run "signoff/$config.toml" -j "$eco_jobs" --only lock,design,bench \
    --out "$home/$config/signoff_function" | tee "$home/$config/signoff_function.txt"
  local status=${PIPESTATUS[0]}
  grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' "$home/$config/signoff_function.txt" && [ "$status" -eq 0 ]
}
export -f eco_function
eco_jobs=${CI_ECO_JOBS:-2}
export eco_jobs

run_eco() {
  local config=$1
  if step "$config" source make eco-source CONFIG="$config"; then
    step "$config" function eco_function "$config"
  else
    not_run "$config" function "the patched copy could not be made"
  fi
}

# the sign-off function groups, then the flow through placement and the checks on it
run_config() {
  local config=$1
  step "$config" function signoff_function "$config"
  if step "$config" flow make ci-flow CONFIG="$config" THREADS="$threads"; then
    step "$config" equivalence make equivalence CONFIG="$config" THREADS="$threads"
    step "$config" early make early CONFIG="$config" THREADS="$threads"
    step "$config" floorplan make check-floorplan CONFIG="$config" THREADS="$threads"
    step "$config" floorplan-bad-input make check-floorplan-bad CONFIG="$config" THREADS="$threads"
  else
    for name in equivalence early floorplan floorplan-bad-input; do
      not_run "$config" "$name" "the flow through placement failed"
    done
  fi
}

start=$SECONDS

# model and elaboration checks, once for both configurations
step common model python3 model/test_model.py
step common model-bad-input bash scripts/expect_fail.sh "differs from its generator" \
  python3 model/test_model.py --cases tests/cases/bad_model --names scene0
step common norm-budget-bad make norm-budget-bad

echo "ci: ${configs[*]} side by side, $threads flow threads and $signoff_jobs sign-off jobs each"
pids=()
for config in "${configs[@]}"; do
  run_config "$config" &
  pids+=($!)
done
for config in "${eco_configs[@]}"; do
  run_eco "$config" &
  pids+=($!)
done

for pid in "${pids[@]}"; do
  wait "$pid"
done

# summary
passed=0
failed=0
echo
echo "summary ($(((SECONDS - start) / 60)) min $(((SECONDS - start) % 60)) s):"
for group in common "${configs[@]}" "${eco_configs[@]}"; do
  while read -r verdict name seconds; do
    printf '  %-4s  %-10s  %-20s  %5d s\n' "$verdict" "$group" "$name" "$seconds"
    if [ "$verdict" = pass ]; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
    fi
  done <"$home/$group/results"
done
for group in common "${configs[@]}" "${eco_configs[@]}"; do
  while read -r verdict name _; do
    if [ "$verdict" != pass ]; then
      echo
      echo "last lines of $home/$group/$name.log:"
      tail -n 25 "$home/$group/$name.log" | sed 's/^/    /'
    fi
  done <"$home/$group/results"
done
expected=$((3 + 6 * ${#configs[@]} + 2 * ${#eco_configs[@]}))
if [ $((passed + failed)) -ne "$expected" ]; then
  echo "$((passed + failed)) of $expected steps reported a verdict"
  failed=$((failed + expected - passed - failed))
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]

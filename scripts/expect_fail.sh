#!/usr/bin/env bash
# Runs a check on a deliberately bad input; passes only if the check fails and says why.
set -u
expected=$1
shift
output=$("$@" 2>&1)
status=$?
echo "$output"
if [ "$status" -eq 0 ]; then
  echo "expected a failure, the check passed"
  exit 1
fi
if ! grep -q -- "$expected" <<<"$output"; then
  echo "the check failed without saying: $expected"
  exit 1
fi
echo "failed as expected"

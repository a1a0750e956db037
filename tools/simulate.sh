#!/usr/bin/env bash
# Simulator command of the project's own checks: simulate.sh rtl|gates FILELIST TOP [+PLUSARG...]
# DEFINES holds the configuration's defines (NAME=VALUE, space-separated).
# Gate-level runs leave the cells' specify blocks out, so they run without delays and from X.
# With ACTIVITY set, the switching activity of ACTIVITY_SCOPE from ACTIVITY_FROM_PS on is written
# to that SAIF file, and STOP_PS ends the run.
set -eu
kind=$1
list=$2
top=$3
shift 3
options=(-f "$list" --top "$top" --seed "${SEED:-1}" --threads 1)
for define in ${DEFINES:-}; do
  options+=(-D "$define")
done
if [ "$kind" = gates ]; then
  options+=(-nospecify)
fi
if [ -n "${ACTIVITY:-}" ]; then
  options+=(--activity "$ACTIVITY" --activity-scope "$ACTIVITY_SCOPE" --activity-from "$ACTIVITY_FROM_PS")
fi
if [ -n "${STOP_PS:-}" ]; then
  options+=(-timeout "$STOP_PS")
fi
exec poppy sim "${options[@]}" "$@"

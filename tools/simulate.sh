#!/usr/bin/env bash
# Simulator command of the project's own checks: simulate.sh rtl|gates FILELIST TOP [+PLUSARG...]
# Gate-level runs leave the cells' specify blocks out, so they run without delays and from X.
set -eu
kind=$1
list=$2
top=$3
shift 3
options=(-f "$list" --top "$top" --seed "${SEED:-1}")
if [ "$kind" = gates ]; then
  options+=(-nospecify)
fi
exec poppy sim "${options[@]}" "$@"

#!/usr/bin/env bash
# Simulator elaboration without a run, for checks that the design makes while it is built:
# elaborate.sh TOP FILE... (DEFINES holds NAME=VALUE words). An elaboration $error exits non-zero.
set -eu
top=$1
shift
options=(--top "$top")
for define in ${DEFINES:-}; do
  options+=(-D "$define")
done
exec poppy elab "${options[@]}" "$@"

#!/usr/bin/env bash
# Presence and versions of the team's tools
set -u

missing=0
for tool in gatesyn laypnr poppy eqcheck; do
  if command -v "$tool" >/dev/null; then
    echo "$tool: $(command -v "$tool")"
  else
    echo "missing tool: $tool"
    missing=1
  fi
done
[ "$missing" -eq 0 ] || exit 1

gatesyn --version
laypnr -version
eqcheck --version

#!/usr/bin/env bash
# Layout tool on an OpenROAD Tcl script, for the project's own checks: layout_script.sh SCRIPT
set -eu
exec /usr/local/bin/laypnr -no_init -no_splash -threads "${THREADS:-4}" -exit "$1"

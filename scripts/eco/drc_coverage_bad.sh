#!/usr/bin/env bash
# The drc coverage on copies of a drc draw with a window lost, a net left out and a failed verdict:
# PYTHON=... drc_coverage_bad.sh DEF DRAW WORK
set -euo pipefail
def=$1
draw=$2
work=$3
root=$(cd "$(dirname "$0")/../.." && pwd)
python=${PYTHON:-python3}
coverage=("$python" "$root/scripts/eco/drc_coverage.py" --def "$def")
expect_fail=(bash "$root/scripts/expect_fail.sh")
rm -rf "$work"
mkdir -p "$work"

# The exit status goes on the verdict line, so that one pattern checks both.
with_status() {
  local output status=0
  output=$("$@" 2>&1) || status=$?
  printf '%s\n' "$output" | sed "\$s/^/exit $status, /"
  return "$status"
}
export -f with_status

# The window GDS files are linked, not copied, as each is about 10 MB.
copy_draw() {
  local target=$1 keep=$2
  mkdir -p "$target/drc"
  cp "$draw/report.json" "$target/report.json"
  find "$draw/drc" -maxdepth 1 -name 'window*.gds' | sort -V | sed -n "1,${keep}p" \
    | while read -r window; do ln -s "$(readlink -f "$window")" "$target/drc/"; done
}

# report.json with the window count and the drc verdict given
edit_report() {
  "$python" - "$1" "$2" "$3" <<'EOF'
import json
import re
import sys

path, windows, status = sys.argv[1:]
report = json.load(open(path))
drc = report["checks"]["drc"]
drc["notes"] = [re.sub(r"ran on \d+ of", f"ran on {windows} of", note) for note in drc["notes"]]
drc["status"] = status
json.dump(report, open(path, "w"), indent=1)
EOF
}

sampled=$(find "$draw/drc" -maxdepth 1 -name 'window*.gds' | wc -l)
if [ "$sampled" -lt 2 ]; then
  echo "$draw holds $sampled window GDS files, too few for the bad copies"
  exit 1
fi

# one window GDS lost
copy_draw "$work/lost" $((sampled - 1))
"${expect_fail[@]}" "exit 2, FAIL drc coverage: can't run, .* holds $((sampled - 1)) window GDS files, its report $sampled" \
  with_status "${coverage[@]}" --draws "$work/lost"

# A net longer than two windows can't lie in a draw of one window, whichever tile that is.
copy_draw "$work/single" 1
edit_report "$work/single/report.json" 1 pass
"$python" - "$def" > "$work/long_net.txt" <<'EOF'
import re
import sys

unit = None
name = None
xs = []
with open(sys.argv[1]) as source:
    for line in source:
        if line.startswith("UNITS DISTANCE MICRONS"):
            unit = int(line.split()[3])
        elif line.startswith("NETS "):
            break
    for line in source:
        words = line.split()
        if words[:1] == ["-"]:
            name, xs = words[1], []
        xs += [int(x) for x in re.findall(r"\( (\d+) \d+", line) if "ROUTED" in line or "NEW" in line]
        if name and xs and max(xs) - min(xs) > 25 * unit:
            print(name)
            break
    else:
        sys.exit("no net routed over more than 25 um")
EOF
"${expect_fail[@]}" "exit 1, FAIL drc coverage: .*1 of 1 listed net(s) not fully drawn" \
  with_status "${coverage[@]}" --draws "$work/single" --nets "$work/long_net.txt" --min-share 0

# a draw whose drc failed
edit_report "$work/single/report.json" 1 fail
"${expect_fail[@]}" "exit 1, FAIL drc coverage: single drc fail" \
  with_status "${coverage[@]}" --draws "$work/single" --min-share 0
echo "drc coverage failed on all three bad inputs"

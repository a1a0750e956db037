#!/usr/bin/env bash
# The spare report on copies of an ECO layout's DEF with its spares broken:
# LAYOUT="..." spare_report_bad.sh DEF ECO_CELLS WORK
set -euo pipefail
def=$1
eco_cells=$2
work=$3
root=$(cd "$(dirname "$0")/../.." && pwd)
report=(python3 "$root/scripts/eco/spare_report.py")
expect_fail=(bash "$root/scripts/expect_fail.sh")
rm -rf "$work"
mkdir -p "$work"

# Each copy is made just before its run and removed after it, as the DEFs are large.
make_copy() {
  python3 - "$1" "$def" "$2" <<'EOF'
import re
import sys

case, source, target = sys.argv[1:]
lines = open(source).read().split("\n")

if case == "none":
    lines = [line.replace("spare_", "kept_") for line in lines]

elif case == "mix":
    # an island's XOR gate in SLVT
    for number, line in enumerate(lines):
        match = re.match(r"\s*- (spare_\d+_xor2_1) XOR2x1_ASAP7_75t_R ", line)
        if match:
            lines[number] = line.replace("XOR2x1_ASAP7_75t_R", "XOR2x1_ASAP7_75t_SL")
            break
    else:
        sys.exit(f"no spare XOR2x1 in {source}")

elif case == "loaded":
    # an inverter's input of the logic moved onto the first island's tie-low net
    start, end = lines.index(next(line for line in lines if line.startswith("NETS "))), None
    end = lines.index("END NETS", start)
    masters = {}
    for line in lines[:start]:
        match = re.match(r"\s*- (\S+) (\S+) ", line)
        if match:
            masters[match.group(1)] = match.group(2)
    tie_net = victim = None
    for number in range(start + 1, end):
        line = lines[number]
        if tie_net is None and re.match(r"\s*- spare_\d+_tie0 ", line):
            tie_net = number
        if victim is None and not line.lstrip().startswith(("- spare_", "+")):
            for instance, pin in re.findall(r"\( (\S+) (\S+) \)", line):
                if pin == "A" and re.match(r"INVx", masters.get(instance, "")) and not instance.startswith("spare_"):
                    victim = (number, instance)
                    break
        if tie_net is not None and victim is not None:
            break
    if tie_net is None or victim is None:
        sys.exit(f"no island tie net or no inverter load in {source}")
    number, instance = victim
    lines[number] = lines[number].replace(f"( {instance} A )", "", 1)
    lines[tie_net] = lines[tie_net].replace(" ( ", f" ( {instance} A ) ( ", 1)
    print(f"moved {instance}/A onto {lines[tie_net].split()[1]}")

elif case == "truncated":
    lines = lines[:len(lines) // 2]

open(target, "w").write("\n".join(lines))
EOF
}

run_bad() {
  local case=$1 expected=$2
  local copy="$work/$case.def"
  make_copy "$case" "$copy"
  "${expect_fail[@]}" "$expected" "${report[@]}" --def "$copy" --eco-cells "$eco_cells" --work "$work/$case" \
    --rst "$work/$case.rst" --json "$work/$case.json"
  rm -f "$copy"
}

# the copies fail only by their edits where the layout itself passes
"${report[@]}" --def "$def" --eco-cells "$eco_cells" --work "$work/layout" --rst "$work/layout.rst" \
  --json "$work/layout.json" | tail -1

run_bad none "holds no spare cell"
run_bad mix "island [0-9]* is not of the plan's mix, it lacks 1 XOR2x1_ASAP7_75t_R and holds 1 XOR2x1_ASAP7_75t_SL"
run_bad loaded "1 spare cell with a load: spare_[0-9]*_tielo_1/L drives "
run_bad truncated "can't run, the layout session failed"

# an ECO cell list naming a cell that the layout lacks
{ cat "$eco_cells"; echo eco_absent_cell; } > "$work/eco_cells.txt"
"${expect_fail[@]}" "lists 1 cell that the layout does not hold, eco_absent_cell" \
  "${report[@]}" --def "$def" --eco-cells "$work/eco_cells.txt" --work "$work/list" \
  --rst "$work/list.rst" --json "$work/list.json"
echo "spare report failed on all five bad inputs"

#!/usr/bin/env bash
# The revision tie check on copies of a netlist with one bit folded, shared or of the wrong value:
# revision_ties_bad.sh NETLIST [REVISION]
set -euo pipefail
netlist=$1
value=${2:-0}
root=$(cd "$(dirname "$0")/../.." && pwd)
check=(python3 "$root/scripts/eco/revision_ties.py")
expect_fail=(bash "$root/scripts/expect_fail.sh")
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# The edits work on whole statements, so that the synthesis and the layout tool's netlists both serve.
python3 - "$netlist" "$work" <<'EOF'
import re
import sys

netlist, work = sys.argv[1:]
text = open(netlist).read()
net = r"(\\\S+ |[A-Za-z_][\w$]*(?:\[\d+\])?)"
statement = re.compile(r"(TIE(?:HI|LO)\w*)\s+(\\\S+ |\w+)\s*\(\s*\.([HL])\(\s*" + net + r"\s*\)\s*\);\s*\n?")


def find_tie(name_pattern, value="LO"):
    for match in statement.finditer(text):
        if re.search(name_pattern, match.group(2)) and match.group(3) == value[0]:
            return match
    return None


def revision_tie(bit):
    for match in statement.finditer(text):
        if f"u_revision.g_bit[{bit}].g_tie.u_tie" in match.group(2):
            return match
    sys.exit(f"no revision tie for bit {bit} in {netlist}")


def pin_pattern(net_name):
    return re.compile(r"(\.\w+\(\s*)" + re.escape(net_name.strip()) + r"(\s*\))")


# a tie-low of the logic around, the common constant
common = None
revision_nets = {revision_tie(bit).group(4).strip() for bit in range(4)}
for match in statement.finditer(text):
    if match.group(3) == "L" and "u_revision" not in match.group(2) and "spare_" not in match.group(2) \
            and match.group(4).strip() not in revision_nets:
        if pin_pattern(match.group(4)).search(text, match.end()) or pin_pattern(match.group(4)).search(text, 0, match.start()):
            common = match
            break
if common is None:
    sys.exit(f"no shared tie-low with a load in {netlist}")
common_net = common.group(4).strip()

# folded: bit 1's tie gone, its gate input on the common constant
tie = revision_tie(1)
folded = text[:tie.start()] + text[tie.end():]
folded = pin_pattern(tie.group(4)).sub(lambda match: match.group(1) + common_net + " " + match.group(2), folded)
open(f"{work}/folded.v", "w").write(folded)

# shared: bit 2's tie also drives a load of the common constant
tie = revision_tie(2)
loads = [match for match in pin_pattern(common_net).finditer(text)
         if not (common.start() <= match.start() < common.end())]
first = loads[0]
shared = text[:first.start()] + first.group(1) + tie.group(4).strip() + " " + first.group(2) + text[first.end():]
open(f"{work}/shared.v", "w").write(shared)

# moved: bit 3's load on bit 0's net, bit 3's tie left with no load
tie = revision_tie(3)
target = revision_tie(0).group(4).strip()
move = pin_pattern(tie.group(4))
moved = [move.sub(lambda match: match.group(1) + target + " " + match.group(2), part)
         for part in (text[:tie.start()], text[tie.end():])]
open(f"{work}/moved.v", "w").write(moved[0] + tie.group(0) + moved[1])
EOF

# the copies fail only by their edits where the netlist itself passes
"${check[@]}" "$netlist" --expect-revision "$value"

"${expect_fail[@]}" "bit 1: no " "${check[@]}" "$work/folded.v" --expect-revision "$value"
"${expect_fail[@]}" "bit 2: .* has 2 loads" \
  "${check[@]}" "$work/shared.v" --expect-revision "$value"
"${expect_fail[@]}" "bit 3: no tie drives a load" "${check[@]}" "$work/moved.v" --expect-revision "$value"
"${expect_fail[@]}" "bit 0: .*revision $((value ^ 1)) needs" "${check[@]}" "$netlist" --expect-revision $((value ^ 1))
echo "revision tie check failed on all four bad copies"

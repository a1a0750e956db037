#!/usr/bin/env python3
"""Top module that holds one instance of a block's Liberty cell, so the timer can read the view alone."""

import argparse
import re
import sys


def read_ports(path):
    text = open(path).read()
    cell = re.search(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', text, re.M)
    if not cell:
        sys.exit(f"{path}: no cell")
    ports = {}
    for match in re.finditer(r'\bpin\s*\(\s*"?([\w$]+)(?:\[(\d+)\])?"?\s*\)\s*\{\s*direction\s*:\s*(\w+)', text):
        name, index, direction = match.group(1), match.group(2), match.group(3)
        width, _ = ports.get(name, (0, direction))
        ports[name] = (max(width, int(index) + 1) if index is not None else 0, direction)
    if not ports:
        sys.exit(f"{path}: no pins")
    return cell.group(1), ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty")
    parser.add_argument("--top", default="view_top")
    parser.add_argument("--cell", help="cell that the view must hold")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    cell, ports = read_ports(args.liberty)
    if args.cell and cell != args.cell:
        sys.exit(f"{args.liberty}: cell {cell}, not {args.cell}")
    names = sorted(ports)
    lines = [f"// written by scripts/views/liberty_top.py from {args.liberty}",
             f"module {args.top} ({', '.join(names)});"]
    for name in names:
        width, direction = ports[name]
        lines.append(f"  {direction} {f'[{width - 1}:0] ' if width else ''}{name};")
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    lines += [f"  {cell} block (\n    {connections});", "endmodule", ""]
    with open(args.output, "w") as verilog:
        verilog.write("\n".join(lines))
    print(f"{args.output}: {cell} with {len(ports)} ports")


if __name__ == "__main__":
    main()

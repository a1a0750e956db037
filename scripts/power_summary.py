#!/usr/bin/env python3
"""Power summary of the routed block, written as a reStructuredText page from the build."""

import argparse
import datetime
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
import textwrap

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "own"))
from netlist import CheckError  # noqa: E402
from power_ratios import LEFS, LIMITS, SCOPE, corner_libraries  # noqa: E402

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
TCL = os.path.join(ROOT, "scripts", "power_summary.tcl")
ROLES = ("idle", "quarter", "workload")
RUN_TITLES = {"idle": "idle", "quarter": "quarter rate", "workload": "sustained workload"}
RUN_NAMES = {"idle": "idle", "quarter": "quarter-rate", "workload": "workload"}
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
ESTIMATE = " (estimate)"

# units by instance name, first match wins
UNITS = [
    ("ingress", r"u_ingress\."),
    ("temporal", r"u_temporal\."),
    ("variance", r"u_variance\."),
    ("buffer control", r"u_buffer_ctrl\."),
    ("window", r"u_window\."),
    ("sequencer", r"u_sequencer\."),
    ("lane", r"g_lane\[(\d+)\]\."),
    ("normalizer", r"u_normalize\."),
    ("egress", r"u_egress\."),
    ("ring node", r"u_ring_node\."),
    ("SRAM macros", r"u_mem_\w+\.u_macro$"),
    ("SRAM wrappers", r"u_mem_\w+\."),
    ("clock tree", r"(clkbuf_|sram_clock_|clock_mend)"),
]
UNASSIGNED = "unassigned"
UNIT_RULES = [(label, re.compile(pattern)) for label, pattern in UNITS]


def fail(message):
    raise CheckError(message)


def sha256(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def utc_time(path):
    stamp = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    return stamp.strftime("%Y-%m-%d %H:%M UTC")


def read_text(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    with open(path, errors="replace") as source:
        return source.read()


def layout_commit(sources):
    """The checked-out commit, and the last one that changed the layout's sources, which must match
    the work tree."""
    def git(*words):
        result = subprocess.run(["git", *words], cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True)
        if result.returncode != 0:
            fail(f"git {' '.join(words[:2])} failed: {result.stdout.strip()}")
        return result.stdout.strip()

    changed = git("status", "--porcelain", "--", *sources)
    if changed:
        fail(f"the layout's sources differ from their last commit: {changed.splitlines()[0]}")
    changed_in = git("log", "-1", "--format=%h", "--", *sources)
    if not changed_in:
        fail("no commit holds the layout's sources")
    head = git("rev-parse", "--short", "HEAD")
    return head if head == changed_in else f"{head} (layout sources as of {changed_in})"


# page of release 1.0

BASELINE_ROWS = (("standard cells", "cells"), ("clock network", "Clock"), ("leakage, standard cells", "leak"))
TABLE_RULE = re.compile(r"^=+(  +=+)+$")
FIGURE = re.compile(r"^\d+\.\d+$")
PERCENT = re.compile(r"^(\d+\.\d+)%$")


def baseline_text(commit, page):
    """The release 1.0 power page and where it came from."""
    if page:
        return read_text(page), page
    result = subprocess.run(["git", "show", f"{commit}:doc/power.rst"], cwd=ROOT, stdout=subprocess.PIPE,
                            stderr=subprocess.PIPE, text=True)
    if result.returncode != 0:
        fail(f"git can't show doc/power.rst of commit {commit}: {result.stderr.strip()}")
    return result.stdout, f"commit {commit}"


def page_section(lines, title, source):
    """Lines of the section under a heading, up to the next heading."""
    def heading(index):
        return (index + 1 < len(lines) and lines[index].strip() and not lines[index].startswith("=")
                and re.fullmatch(r"=+", lines[index + 1]) and len(lines[index + 1]) >= len(lines[index]))

    starts = [index for index, line in enumerate(lines) if line == title and heading(index)]
    if len(starts) != 1:
        fail(f"the 1.0 page of {source} has {len(starts) or 'no'} section '{title}'")
    end = next((index for index in range(starts[0] + 2, len(lines)) if heading(index)), len(lines))
    return lines[starts[0] + 2:end]


def simple_table(lines, label, source, where):
    """Header and rows of the first simple table in the lines, or of the one right after a label line."""
    name = f"the {label[:-1]} table" if label else "the table"
    start = 0
    if label:
        if lines.count(label) != 1:
            fail(f"the 1.0 page of {source} has {lines.count(label) or 'no'} {label[:-1]} table in {where}")
        start = lines.index(label) + 1
        while start < len(lines) and not lines[start].strip():
            start += 1
        if start == len(lines) or not TABLE_RULE.match(lines[start]):
            fail(f"the 1.0 page of {source}: no table follows '{label}' in {where}")
    rules = [index for index in range(start, len(lines)) if TABLE_RULE.match(lines[index])]
    if len(rules) < 3 or rules[1] != rules[0] + 2:
        fail(f"the 1.0 page of {source}: {name} in {where} is incomplete")
    top, middle, bottom = rules[:3]
    if lines[middle] != lines[top] or lines[bottom] != lines[top]:
        fail(f"the 1.0 page of {source}: the rules of {name} in {where} differ")
    spans = [match.span() for match in re.finditer(r"=+", lines[top])]

    def cells(line):
        gaps = [line[end:following] for (_, end), (following, _) in zip(spans, spans[1:])]
        if any(gap.strip() for gap in gaps):
            fail(f"the 1.0 page of {source}: a line of {name} in {where} does not parse: '{line}'")
        return [line[begin:end].strip() for begin, end in spans[:-1]] + [line[spans[-1][0]:].strip()]

    header = cells(lines[top + 1])
    rows = []
    for line in lines[middle + 1:bottom]:
        if not line.strip() or not line[:spans[0][1]].strip():
            fail(f"the 1.0 page of {source}: a line of {name} in {where} does not parse: '{line}'")
        rows.append(cells(line))
    return header, rows


def table_row(header, rows, expected, key, source, name):
    if header != expected:
        fail(f"the 1.0 page of {source}: {name} has the columns {header}, not {expected}")
    matches = [row for row in rows if row[0] == key]
    if len(matches) != 1:
        fail(f"the 1.0 page of {source}: {name} has {len(matches) or 'no'} row '{key}'")
    return matches[0]


def read_baseline(text, source, corners):
    """Activity windows, standard-cell figures and ratios of the release 1.0 page, every one of them parsed."""
    lines = text.splitlines()
    figures = {}

    def value(cell, pattern, what):
        match = pattern.match(cell)
        if not match:
            fail(f"the 1.0 page of {source} gives '{cell}' for {what}, not a figure")
        number = float(match.group(1) if match.groups() else cell)
        if number <= 0:
            fail(f"the 1.0 page of {source} gives {cell} for {what}, so no change can be taken from it")
        return number

    # activity runs
    activity = page_section(lines, "Activity runs", source)
    header, rows = simple_table(activity, None, source, "Activity runs")
    windows = {}
    for role in ROLES:
        row = table_row(header, rows, ["run", "bench test", "seed", "window (ns)", "clock cycles"],
                        RUN_TITLES[role], source, "the table of Activity runs")
        windows[role] = row[1:]

    # power by run
    power = page_section(lines, "Power by run", source)
    for corner in corners:
        header, rows = simple_table(power, f"At {corner}:", source, "Power by run")
        for label, kind in BASELINE_ROWS:
            row = table_row(header, rows, ["quantity"] + [RUN_TITLES[role] for role in ROLES], label, source,
                            f"the At {corner} table of Power by run")
            for role, cell in zip(ROLES, row[1:]):
                what = f"{label} of the {RUN_NAMES[role]} run at {corner}"
                figures[(kind, role, corner)] = value(cell, FIGURE, what)

    # standard-cell ratios
    ratios = page_section(lines, "Standard-cell ratios", source)
    header, rows = simple_table(ratios, None, source, "Standard-cell ratios")
    expected = ["corner", "workload (mW)"] + [f"{RUN_TITLES[role]} / workload" for role in LIMITS]
    for corner in corners:
        row = table_row(header, rows, expected, corner, source, "the table of Standard-cell ratios")
        workload = value(row[1], FIGURE, f"the workload at {corner} in Standard-cell ratios")
        if workload != figures[("cells", "workload", corner)]:
            fail(f"the 1.0 page of {source} gives {row[1]} mW of workload at {corner} in Standard-cell ratios and "
                 f"{figures[('cells', 'workload', corner)]:.3f} mW in Power by run")
        for role, cell in zip(LIMITS, row[2:]):
            figures[("ratio", role, corner)] = value(cell, PERCENT, f"the {RUN_NAMES[role]} ratio at {corner}")
    return windows, figures


# own power check

RUN_LINE = re.compile(r"^(\w+)\s+(\S+) seed (\d+) at (\w+): (\d+) to (\d+) ns \((\d+) cycles\), cells ([\d.]+) mW, "
                      r"macros ([\d.]+) mW, (\d+) pins annotated, (\d+) pins without activity;")
HEADER_LINE = re.compile(r"^(\S+): (\d+) cells simulated, power with (extracted|placement) parasitics$")
VERDICT_LINE = re.compile(r"^(PASS|FAIL) power ratios: (.*)$")


def read_own_check(log_path, corners):
    """Runs, windows and standard-cell figures of the own power check's log."""
    header = None
    verdict = None
    runs = {}
    for number, line in enumerate(read_text(log_path).splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] in ROLES:
            match = RUN_LINE.match(line)
            if not match:
                fail(f"{log_path} line {number} does not parse: {line}")
            role, test, seed, corner, start, end, cycles, cells, macros, _, missing = match.groups()
            runs[(role, corner)] = {"test": test, "seed": int(seed), "from_ns": int(start), "to_ns": int(end),
                                    "cycles": int(cycles), "cells_mw": float(cells), "macros_mw": float(macros),
                                    "missing": int(missing)}
        elif HEADER_LINE.match(line):
            header = HEADER_LINE.match(line).groups()
        elif VERDICT_LINE.match(line):
            verdict = VERDICT_LINE.match(line).groups()
    if header is None:
        fail(f"{log_path} has no line naming the layout and its parasitics")
    if header[2] != "extracted":
        fail(f"{log_path} was measured with {header[2]} parasitics, not the routed block's extracted ones")
    if verdict is None:
        fail(f"{log_path} has no verdict line")
    if "windows cut to" in verdict[1]:
        fail(f"{log_path} measured cut windows ({verdict[1].split('; ')[-2]})")
    for role in ROLES:
        for corner in corners:
            if (role, corner) not in runs:
                fail(f"{log_path} has no {role} run at {corner}")
            if runs[(role, corner)]["missing"]:
                fail(f"{log_path}: the {role} run left {runs[(role, corner)]['missing']} pins without activity")
        windows = {(run["test"], run["seed"], run["from_ns"], run["to_ns"])
                   for (name, _), run in runs.items() if name == role}
        if len(windows) != 1:
            fail(f"{log_path}: the {role} run differs between corners")
    return runs, verdict


# sign-off report

DROP_TEXT = re.compile(r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)$")
POWER_TEXT = re.compile(r"^([\d.]+) mW on the run test=(\w+),seed=(\d+), mode (\w+), corner (\w+)$")
FEED_NOTE = re.compile(r"(\w+) over its (\d+) pin shapes on (\w+)")
IR_LINE = re.compile(r"^([A-Za-z][A-Za-z ]*?)\s*:\s*(\S+)(?:\s+(\S+))?$")
IR_KEYS = ("Net", "Supply voltage", "Worstcase IR drop", "Average IR drop", "Percentage drop", "Total power")


def check_of(report, name, path):
    check = report.get("checks", {}).get(name)
    if not isinstance(check, dict) or "items" not in check:
        fail(f"{path} has no {name} check")
    if check.get("status") not in ("pass", "fail"):
        fail(f"{path}: the {name} check did not run ({check.get('status')})")
    return check


def read_ir_log(path, net):
    """The IR report section of one rail's log, every line of it parsed."""
    lines = read_text(path).splitlines()
    starts = [index for index, line in enumerate(lines) if line.startswith("#") and "IR report" in line]
    if len(starts) != 1:
        fail(f"{path} has {len(starts)} IR report sections, not one")
    values = {}
    for line in lines[starts[0] + 1:]:
        if line.startswith("#"):
            break
        match = IR_LINE.match(line)
        if not match:
            fail(f"{path}: line does not parse: {line}")
        key, value, unit = match.groups()
        if key != "Net" and key != "Corner":
            try:
                value = float(value)
            except ValueError:
                fail(f"{path}: line does not parse: {line}")
        values[key] = (value, unit)
    for key in IR_KEYS:
        if key not in values:
            fail(f"{path} gives no '{key}' in its IR report")
    if values["Net"][0] != net:
        fail(f"{path} reports net {values['Net'][0]}, not {net}")
    return values


def read_signoff(folder, def_relative, def_hash):
    path = os.path.join(folder, "report.json")
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        fail(f"{path} does not parse: {error}")
    if report.get("inputs", {}).get(def_relative) != def_hash:
        fail(f"{path} is of another layout: its {def_relative} is not the one measured here")

    ir = check_of(report, "ir", path)
    feeds = {}
    for note in ir.get("notes", []):
        for net, count, layer in FEED_NOTE.findall(note):
            feeds[net] = (int(count), layer)
    rails = {}
    for item in ir["items"]:
        if not item.get("name", "").startswith("drop/"):
            continue
        net = item["name"].split("/", 1)[1]
        match = DROP_TEXT.match(item.get("text", ""))
        if not match:
            fail(f"{path}: the ir item {item['name']} does not parse: {item.get('text')}")
        percent, limit, millivolts, where, x, y = match.groups()
        log = read_ir_log(os.path.join(folder, "ir", f"{net}.log"), net)
        worst_log_mv = 1000 * log["Worstcase IR drop"][0]
        if abs(worst_log_mv - float(millivolts)) > 0.01 + 0.005 * float(millivolts):
            fail(f"{path} gives {millivolts} mV of drop on {net}, its log {worst_log_mv:.2f} mV")
        if net not in feeds:
            fail(f"{path} does not say how {net} is fed")
        rails[net] = {"percent": float(percent), "limit": float(limit), "worst_mv": float(millivolts),
                      "where": f"``{where}`` ({x}, {y})", "average_mv": 1000 * log["Average IR drop"][0],
                      "supply_v": log["Supply voltage"][0], "power_w": log["Total power"][0],
                      "status": item.get("status"), "feed": feeds[net]}
    for net in ("VDD", "VSS"):
        if net not in rails:
            fail(f"{path} has no drop item for {net}")
    if "VDD" in rails and rails["VDD"]["supply_v"] <= 0:
        fail(f"{path}: VDD's log gives no supply voltage")

    power = check_of(report, "power", path)
    total = [item for item in power["items"] if item.get("name") == "total"]
    if len(total) != 1 or not POWER_TEXT.match(total[0].get("text", "")):
        fail(f"{path}: the power check's total does not parse")
    power_mw, test, seed, mode, corner = POWER_TEXT.match(total[0]["text"]).groups()
    figures = report.get("figures", {})
    for name in ("power_mw", "macro_power_mw"):
        if not isinstance(figures.get(name), (int, float)):
            fail(f"{path} has no figure {name}")
    return {"version": report.get("version", "?"), "verdict": report.get("verdict", "?"),
            "time": utc_time(path), "rails": rails, "power_mw": figures["power_mw"],
            "macro_mw": figures["macro_power_mw"], "test": test, "seed": seed, "mode": mode, "corner": corner,
            "ir_status": ir["status"]}


# spare cells of an ECO layout

SPARES_HEADING = "Spare cells\n===========\n"


def read_spares(section_path, def_relative, def_hash):
    """The spare report's section, which must come from the page's own final DEF."""
    section = read_text(section_path)
    if not section.startswith(SPARES_HEADING):
        fail(f"{section_path} does not begin with the heading Spare cells")
    figures_path = os.path.splitext(section_path)[0] + ".json"
    try:
        figures = json.loads(read_text(figures_path))
    except json.JSONDecodeError as error:
        fail(f"{figures_path} does not parse: {error}")
    layout = figures.get("layout") if isinstance(figures, dict) else None
    if not isinstance(layout, dict) or layout.get("kind") != "def" or layout.get("sha256") != def_hash:
        fail(f"the spare report {figures_path} is of another layout than {def_relative}")
    return section.rstrip("\n") + "\n"


# power sessions

def layout_session(command, environment, log, timeout):
    try:
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                errors="replace", timeout=timeout, env={**os.environ, **environment})
    except subprocess.TimeoutExpired:
        fail(f"the power session ran past {timeout} s (log {log})")
    with open(log, "w") as log_file:
        log_file.write(result.stdout)
    if result.returncode != 0 or "POWER WRITTEN" not in result.stdout:
        fail(f"the power session failed (log {log})")
    return result.stdout


def read_groups(path):
    try:
        groups = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        fail(f"{path} does not parse: {error}")
    for group in GROUPS:
        entry = groups.get(group)
        if not isinstance(entry, dict) or any(not isinstance(entry.get(kind), (int, float))
                                              for kind in ("internal", "switching", "leakage", "total")):
            fail(f"{path} has no complete {group} group")
    return groups


def read_instances(path):
    try:
        instances = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        fail(f"{path} does not parse: {error}")
    if not isinstance(instances, list) or not instances:
        fail(f"{path} lists no instance")
    power = {}
    for entry in instances:
        if not isinstance(entry, dict) or not isinstance(entry.get("total"), (int, float)) or "name" not in entry:
            fail(f"{path}: an entry does not parse: {str(entry)[:120]}")
        power[entry["name"].replace("\\", "")] = entry["total"]
    return power


def unit_of(name):
    for label, rule in UNIT_RULES:
        match = rule.match(name)
        if match:
            return f"lane {match.group(1)}" if label == "lane" else label
    return UNASSIGNED


def family_of(name):
    """Name family of an unassigned cell, for the note under the unit table."""
    top = name.split(".", 1)[0]
    match = re.match(r"[A-Za-z]+(?:_[A-Za-z]+)*", top)
    return match.group(0) if match else "top-level logic"


def family_label(name):
    return name if " " in name else f"``{name}*``"


def measure(run, corner, paths, work, layout, timeout):
    folder = os.path.join(work, f"{run}_{corner}")
    os.makedirs(folder, exist_ok=True)
    for name in ("groups.json", "instances.json"):
        if os.path.exists(os.path.join(folder, name)):
            os.remove(os.path.join(folder, name))
    saif = os.path.join(paths["own"], "power", f"{run}_pins.saif")
    if not os.path.isfile(saif):
        fail(f"missing activity {saif}")
    log = os.path.join(folder, "power.log")
    output = layout_session(layout + [TCL], {
        "LIBS": " ".join(corner_libraries(corner)), "LEFS": " ".join(LEFS), "DEF": paths["def"],
        "SDC": paths["sdc"], "SPEF": paths["spef"], "SCOPE": SCOPE, "SAIF": saif, "OUT": folder}, log, timeout)
    annotated = re.search(r"^saif\s+(\d+)$", output, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)$", output, re.M)
    if not annotated or not unannotated:
        fail(f"no activity annotation in {log}")
    annotated, unannotated = int(annotated.group(1)), int(unannotated.group(1))
    if annotated < 0.95 * (annotated + unannotated):
        fail(f"{run} at {corner}: only {annotated} of {annotated + unannotated} pins annotated (log {log})")

    groups = read_groups(os.path.join(folder, "groups.json"))
    instances = read_instances(os.path.join(folder, "instances.json"))
    total = groups["Total"]["total"]
    summed = sum(instances.values())
    if abs(summed - total) > 1e-4 * total:
        fail(f"{run} at {corner}: the instances add up to {1000 * summed:.4f} mW, the total is "
             f"{1000 * total:.4f} mW")
    return {"groups": groups, "instances": instances, "annotated": annotated, "unannotated": unannotated}


def by_unit(instances, total):
    units = {}
    families = {}
    for name, power in instances.items():
        unit = unit_of(name)
        units[unit] = units.get(unit, 0.0) + power
        if unit == UNASSIGNED:
            count, summed = families.get(family_of(name), (0, 0.0))
            families[family_of(name)] = (count + 1, summed + power)
    units.setdefault(UNASSIGNED, 0.0)
    if abs(sum(units.values()) - total) > 1e-4 * total:
        fail(f"the unit rows add up to {1000 * sum(units.values()):.4f} mW, not the total of {1000 * total:.4f} mW")
    return units, families


# page

def table(headers, rows):
    cells = [headers] + rows
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip()
    return "\n".join([rule, line(headers), rule] + [line(row) for row in rows] + [rule])


def reflow(page):
    """Fill each plain paragraph to 100 columns, leaving tables, headings and comments as written."""
    blocks = []
    for block in page.split("\n\n"):
        lines = block.strip("\n").splitlines()
        plain = lines and not any(line.startswith(("=", "..", " ")) for line in lines)
        blocks.append(textwrap.fill(" ".join(lines), 100, break_on_hyphens=False,
                                    break_long_words=False) if plain else block.strip("\n"))
    return "\n\n".join(blocks) + "\n"


def mw(watts):
    return f"{1000 * watts:.3f}"


def release_figures(results, corners):
    """This layout's figures under the keys of read_baseline, rounded as the page prints them."""
    figures = {}
    for corner in corners:
        cells = {}
        for role in ROLES:
            groups = results[(role, corner)]["groups"]
            cells[role] = groups["Total"]["total"] - groups["Macro"]["total"]
            figures[("cells", role, corner)] = round(1000 * cells[role], 3)
            figures[("Clock", role, corner)] = round(1000 * groups["Clock"]["total"], 3)
            leakage = groups["Total"]["leakage"] - groups["Macro"]["leakage"]
            figures[("leak", role, corner)] = round(1000 * leakage, 3)
        for role in LIMITS:
            figures[("ratio", role, corner)] = round(100 * cells[role] / cells["workload"], 1)
    return figures


def change(old, new):
    percent = 100 * (new - old) / old
    return "0.0%" if abs(percent) < 0.05 else f"{percent:+.1f}%"


def comparison_section(baseline, figures, origin, corners):
    text = f"""\
Release 1.0 against 1.1
=======================

The 1.0 column is read from this page as it stands in release 1.0 ({origin}). Both releases were
measured on the same bench runs and windows. Power is in mW, and each change is taken relative to
the 1.0 figure, for the ratios too.
"""
    for corner in corners:
        rows = []
        for role in ROLES:
            for label, kind in BASELINE_ROWS + (("ratio to workload", "ratio"),):
                if kind == "ratio" and role not in LIMITS:
                    continue
                old = baseline[(kind, role, corner)]
                new = figures[(kind, role, corner)]
                shown = [f"{value:.1f}%" if kind == "ratio" else f"{value:.3f}" for value in (old, new)]
                rows.append([RUN_TITLES[role], label] + shown + [change(old, new)])
        text += f"""
At {corner}:

{table(["run", "quantity", "1.0", "1.1", "change"], rows)}
"""
    return text


def write_page(path, commit, def_hash, own_time, own_verdict, runs, signoff, results, corners, baseline, origin,
               spares=None):
    first = corners[0]
    run_rows = []
    for role in ROLES:
        run = runs[(role, first)]
        run_rows.append([RUN_TITLES[role], f"``{run['test']}``", str(run["seed"]),
                         f"{run['from_ns']} to {run['to_ns']}", str(run["cycles"])])
    layout = f"commit {commit}, final DEF ``{def_hash[:12]}``"
    own_run = f"own power check of {own_time}"
    signoff_run = f"sign-off run of {signoff['time']} (sign-off {signoff['version']}, {signoff['verdict']})"

    baseline_note = ", except the 1.0 column of the comparison with release 1.0" if baseline is not None else ""
    sections = []
    sections.append(f"""\
.. Generated by scripts/power_summary.py (make power-summary) from the routed build.
   Edit the script, not this page.

=============
Power summary
=============

The block's power is measured on the routed netlist with extracted parasitics. The switching
activity comes from three runs of the testbench on that netlist: idle, tiles offered at a quarter
of the tile rate, and the sustained workload. Every figure on this page belongs to the layout of
{layout}{baseline_note}. The activity comes from the {own_run}, which simulates the netlist without cell
delays, so glitch power is left out, and the power by run and by unit is computed from it with the
kit's Liberty at each corner. The static drop comes from the {signoff_run}.

The eight SRAMs are the kit's abstract fakeram models, whose Liberty power is all they contribute
here. Every figure that includes it is marked as an estimate. The standard-cell figures do not rest
on those models.

Activity runs
=============

Power is averaged over a window of each run. The idle window is a stretch with the block
configured and no tile offered, so the block gate is closed. The quarter-rate window runs from
the start of one tile to the start of the next, offered four full-rate tile times later, so it
holds one tile and three tile times of waiting. The workload window covers two tiles offered
back to back, from the start of the second tile of the run to the start of the fourth.

{table(["run", "bench test", "seed", "window (ns)", "clock cycles"], run_rows)}
""")

    sections.append("""\
Power by run
============

Power is in mW. The clock network holds the clock buffers and clock gates, the sequential cells
the registers, and the macros the SRAMs. Standard-cell leakage is part of the three groups above
it, and the macros' leakage is part of theirs.
""")
    for corner in corners:
        rows = []
        for label, kind in (("total" + ESTIMATE, "total"), ("macros" + ESTIMATE, "macro"),
                            ("standard cells", "cells"), ("clock network", "Clock"), ("sequential", "Sequential"),
                            ("combinational", "Combinational"), ("pads", "Pad"), ("leakage, standard cells", "leak")):
            values = []
            for role in ROLES:
                groups = results[(role, corner)]["groups"]
                if kind == "total":
                    value = groups["Total"]["total"]
                elif kind == "macro":
                    value = groups["Macro"]["total"]
                elif kind == "cells":
                    value = groups["Total"]["total"] - groups["Macro"]["total"]
                elif kind == "leak":
                    value = groups["Total"]["leakage"] - groups["Macro"]["leakage"]
                else:
                    value = groups[kind]["total"]
                values.append(value)
            if kind == "Pad" and not any(values):
                continue
            rows.append([label] + [mw(value) for value in values])
        sections.append(f"""\
At {corner}:

{table(["quantity"] + [RUN_TITLES[role] for role in ROLES], rows)}
""")

    ratio_rows = []
    for corner in corners:
        cells = {role: results[(role, corner)]["groups"]["Total"]["total"]
                 - results[(role, corner)]["groups"]["Macro"]["total"] for role in ROLES}
        ratio_rows.append([corner, mw(cells["workload"])]
                          + [f"{100 * cells[role] / cells['workload']:.1f}%" for role in LIMITS])
    limits = " and ".join(f"{LIMITS[role]:g}% for the {RUN_NAMES[role]} run" for role in LIMITS)
    shares = []
    for corner in corners:
        groups = results[("idle", corner)]["groups"]
        leakage = groups["Total"]["leakage"] - groups["Macro"]["leakage"]
        cells = groups["Total"]["total"] - groups["Macro"]["total"]
        shares.append(f"{100 * leakage / cells:.0f}%")
    leakage = f"{shares[0]} of the idle standard-cell power at {corners[0]}" + "".join(
        f", {share} at {corner}" if index < len(corners) - 1 else f" and {share} at {corner}"
        for index, (share, corner) in enumerate(zip(shares[1:], corners[1:]), 1))
    sections.append(f"""\
Standard-cell ratios
====================

The specification holds the standard-cell power of the idle and quarter-rate runs against that of
the sustained workload, at most {limits}. The macros are left out of both sides.
The own check's verdict on the same activity is {own_verdict}. Leakage makes up {leakage}.

{table(["corner", "workload (mW)"] + [f"{RUN_TITLES[role]} / workload" for role in LIMITS], ratio_rows)}
""")

    if baseline is not None:
        sections.append(comparison_section(baseline, release_figures(results, corners), origin, corners))

    sections.append("""\
Power by unit
=============

Each cell is counted in the unit whose instance path its name carries (``u_temporal``,
``g_lane[0]`` and so on). The clock tree row holds the buffers that the tree builder and the SRAM
branch insert (``clkbuf_*``, ``sram_clock_*``) and those that the flow adds on clock nets of a few
registers (``clock_mend*``). The clock gates of the RTL stay in their units, and each SRAM's gate
is in the SRAM wrappers row. Cells at the top level that no unit owns, such as the buffers that
timing repair inserts, are in the unassigned row. The rows add up to each run's total.
""")
    for corner in corners:
        unit_power = {}
        family_power = {}
        for role in ROLES:
            result = results[(role, corner)]
            unit_power[role], family_power[role] = by_unit(result["instances"], result["groups"]["Total"]["total"])
        labels = [label for label, _ in UNITS if label != "lane"]
        lanes = sorted({unit for role in ROLES for unit in unit_power[role] if unit.startswith("lane ")},
                       key=lambda unit: int(unit.split()[1]))
        order = labels[:6] + lanes + labels[6:] + [UNASSIGNED]
        workload_total = results[("workload", corner)]["groups"]["Total"]["total"]
        rows = []
        for unit in order:
            values = [unit_power[role].get(unit, 0.0) for role in ROLES]
            label = unit + (ESTIMATE if unit == "SRAM macros" else "")
            rows.append([label] + [mw(value) for value in values] + [f"{100 * values[-1] / workload_total:.1f}%"])
        rows.append(["total" + ESTIMATE] + [mw(results[(role, corner)]["groups"]["Total"]["total"]) for role in ROLES]
                    + ["100.0%"])
        families = sorted(family_power["workload"].items(), key=lambda item: -item[1][1])
        unassigned = unit_power["workload"][UNASSIGNED]
        listed = [f"{family_label(name)} ({count} cells, {mw(power)} mW)" for name, (count, power) in families
                  if power >= 0.05 * unassigned][:5]
        note = (f"In the sustained workload at {corner} the unassigned power is mostly in "
                + ", ".join(listed) + ".") if listed else ""
        sections.append(f"""\
At {corner}, in mW:

{table(["unit"] + [RUN_TITLES[role] for role in ROLES] + ["share of workload" + ESTIMATE], rows)}

{note}
""")

    rail_rows = []
    for net in ("VDD", "VSS"):
        rail = signoff["rails"][net]
        rail_rows.append([net, f"{rail['worst_mv']:.2f}", f"{rail['percent']:.2f}%", f"{rail['average_mv']:.2f}",
                          f"{rail['limit']:g}%", rail["status"], rail["where"]])
    feeds = " and ".join(f"{net} over its {signoff['rails'][net]['feed'][0]} pin shapes on "
                         f"{signoff['rails'][net]['feed'][1]}" for net in ("VDD", "VSS"))
    supply = signoff["rails"]["VDD"]["supply_v"]
    sections.append(f"""\
Static drop
===========

Sign-off takes the static drop at its own power of the bench's ``{signoff['test']}`` run (seed
{signoff['seed']}) in mode ``{signoff['mode']}`` at {signoff['corner']}: {signoff['power_mw']:.1f} mW{ESTIMATE},
of which {signoff['macro_mw']:.1f} mW are the macros with the specification's allowance for IR analysis
added to their Liberty power. The supplies are ideal at the block pins, {feeds}. The drop is
given against the {supply:.2f} V supply of that corner.

{table(["rail", "worst (mV, estimate)", "worst (% of supply, estimate)", "mean (mV, estimate)", "limit",
        "sign-off", "worst at (um)"],
       rail_rows)}

Every drop figure rests on the SRAM allowance. In a render partition the
block's drop adds to that of the partition's grid, which feeds the block over the same straps, so
the limit above is the block's share of the partition's budget.
""")

    if spares is not None:
        sections.append(spares)

    sections.append("""\
Regenerating this page
======================

``make power-summary`` rewrites this page from the build after ``make own-checks`` and a whole
sign-off run (``make signoff``) on the same layout. It reads the own check's activity, so nothing is
simulated again, and fails when any of its inputs belongs to another layout, when a report section
is missing or a line does not parse, or when the unit rows do not add up to the total. It also
fails when the page of release 1.0 lacks a figure or measured other windows.
``make power-summary-bad`` shows it failing on a damaged drop report, on a missing run and on a
1.0 page with a row removed.
""" + ("" if spares is None else """
The section on the spare cells is the one that ``make spare-report`` writes from the same final
DEF, and the page is not written when that report belongs to another layout.
"""))
    with open(path, "w") as page:
        page.write(reflow("\n".join(sections)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", default="build/flow/final/dnr_tile.def")
    parser.add_argument("--spef", default="build/flow/orfs/results/asap7/dnr_tile/base/6_final.spef")
    parser.add_argument("--sdc", default="constraints/dnr_tile_func.sdc")
    parser.add_argument("--own", default="build/own", help="folder of the own checks' logs and activity")
    parser.add_argument("--signoff", default="build/signoff/full", help="folder of a whole sign-off run")
    parser.add_argument("--sources", nargs="+", required=True, help="files and folders the layout is built from")
    parser.add_argument("--work", default="build/power")
    parser.add_argument("--out", default="doc/power.rst")
    parser.add_argument("--corners", nargs="+", default=["TT", "SS"])
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--baseline-commit", default="5d9fdda",
                        help="commit of release 1.0, or none for a configuration that 1.0 did not build")
    parser.add_argument("--baseline-page", help="page file read in place of that commit's doc/power.rst")
    parser.add_argument("--spares", help="section of the spare report on an ECO layout, its JSON beside it")
    args = parser.parse_args()

    try:
        # release 1.0 figures
        windows, baseline, origin = None, None, None
        if args.baseline_commit != "none":
            baseline_page, source = baseline_text(args.baseline_commit, args.baseline_page)
            windows, baseline = read_baseline(baseline_page, source, args.corners)
            origin = f"``{source}``" if args.baseline_page else source

        layout = shlex.split(os.environ.get("LAYOUT", ""))
        if not layout:
            fail("LAYOUT names no layout tool command")
        paths = {name: os.path.join(ROOT, value) for name, value in
                 (("def", args.def_file), ("spef", args.spef), ("sdc", args.sdc), ("own", args.own))}
        work = os.path.join(ROOT, args.work)
        os.makedirs(work, exist_ok=True)

        # one layout behind every input
        commit = layout_commit(args.sources)
        def_hash = sha256(paths["def"])
        spef_hash = sha256(paths["spef"])
        spares = None
        if args.spares:
            spares = read_spares(os.path.join(ROOT, args.spares), args.def_file, def_hash)
        own_inputs = os.path.join(paths["own"], "power", "inputs")
        if sha256(os.path.join(own_inputs, os.path.basename(paths["def"]))) != def_hash:
            fail(f"the own power check measured another layout than {args.def_file}; run it again")
        if sha256(os.path.join(own_inputs, os.path.basename(paths["spef"]))) != spef_hash:
            fail(f"the own power check read other parasitics than {args.spef}; run it again")

        own_log = os.path.join(paths["own"], "power.log")
        runs, own_verdict = read_own_check(own_log, args.corners)
        for role in ROLES:
            run = runs[(role, args.corners[0])]
            measured = [f"``{run['test']}``", str(run["seed"]), f"{run['from_ns']} to {run['to_ns']}",
                        str(run["cycles"])]
            if windows is not None and measured != windows[role]:
                fail(f"release 1.0 measured the {RUN_NAMES[role]} run as {', '.join(windows[role])} (test, seed, "
                     f"window in ns, cycles), this layout as {', '.join(measured)}, so the two can't be compared"
                     .replace("``", ""))
        signoff = read_signoff(os.path.join(ROOT, args.signoff), os.path.relpath(paths["def"], ROOT), def_hash)
        print(f"layout of commit {commit}, DEF {def_hash[:12]}; own power check of {utc_time(own_log)}; "
              f"sign-off run of {signoff['time']}")
        for net, rail in signoff["rails"].items():
            print(f"static drop {net}: {rail['worst_mv']:.2f} mV ({rail['percent']:.2f}%), limit {rail['limit']:g}%")

        # power of each run at each corner
        results = {}
        for corner in args.corners:
            for role in ROLES:
                result = measure(role, corner, paths, work, layout, args.timeout)
                groups = result["groups"]
                cells_mw = 1000 * (groups["Total"]["total"] - groups["Macro"]["total"])
                logged = runs[(role, corner)]["cells_mw"]
                if abs(cells_mw - logged) > 0.0015 + 0.002 * logged:
                    fail(f"{role} at {corner}: {cells_mw:.3f} mW of standard cells here, {logged:.3f} mW in {own_log}")
                results[(role, corner)] = result
                print(f"{role:9} at {corner}: total {1000 * groups['Total']['total']:.3f} mW, standard cells "
                      f"{cells_mw:.3f} mW, {result['annotated']} pins annotated")

        write_page(os.path.join(ROOT, args.out), commit, def_hash, utc_time(own_log), own_verdict[0], runs, signoff,
                   results, args.corners, baseline, origin, spares)
    except CheckError as error:
        print(f"FAIL power summary: {error}")
        return 1
    print(f"PASS power summary: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3

import argparse
import fnmatch
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from handoff_figures import interpolate, read_liberty  # noqa: E402

CORNERS = {"SS": "slow", "TT": "typical", "FF": "fast"}
GROUPS = ["dec_", "rdr_", "mem_", "cpx_", "ahb_", "scan_", "rst_n", "hresetn"]

TERMS = ["uncertainty", "derate", "driver", "max delay", "reference", "late arc"]


def fail(message):
    sys.exit(f"liberty_vs_sta: {message}")


def need(path):
    path = Path(path)
    if not path.is_file():
        fail(f"missing {path}")
    return path


def group_of(port):
    for prefix in GROUPS:
        if port == prefix or (prefix.endswith("_") and port.startswith(prefix)):
            return prefix
    return None


# CORRECTIONS
# The table of scripts/liberty_corrections.py: per corner, port group,
# direction and check, the slice's sign-off slack and each term that the
# slice's own timing counts and a Liberty arc does not, in ps. What is left
# after the terms is the model's own difference.

def read_corrections(path):
    lines = need(path).read_text().splitlines()
    if not lines or not lines[0].startswith("# Written by scripts/liberty_corrections.py "):
        fail(f"{path}: not a table of scripts/liberty_corrections.py")
    columns = ["corner", "group", "direction", "check", "slack"] + TERMS
    if len(lines) < 2 or lines[1].split("\t") != columns:
        fail(f"{path}: columns are not {', '.join(columns)}")
    corrections = {}
    for line in lines[2:]:
        fields = line.split("\t")
        if len(fields) != len(columns):
            fail(f"{path}: unparsed line: {line}")
        corner, group, direction, side = fields[:4]
        if corner not in CORNERS or group not in GROUPS or direction not in ("input", "output") \
                or side not in ("setup", "hold"):
            fail(f"{path}: unparsed line: {line}")
        if not all(re.fullmatch(r"-?\d+\.\d", field) for field in fields[4:]):
            fail(f"{path}: unparsed line: {line}")
        values = [float(field) for field in fields[4:]]
        key = (group, direction, side, corner)
        if key in corrections:
            fail(f"{path}: {' '.join(key)} given twice")
        corrections[key] = (values[0], dict(zip(TERMS, values[1:])))
    for corner in CORNERS:
        if not any(key[3] == corner for key in corrections):
            fail(f"{path}: no corrections at {corner}")
    return corrections


# CONSTRAINTS
# Periods, uncertainty, output load and the port budgets, as the sign-off
# constraints give them.

def read_sdc(path):
    text = need(path).read_text()
    clocks = {}
    for match in re.finditer(r"^create_clock -name (\S+) -period ([\d.]+)", text, re.M):
        clocks[match.group(1)] = float(match.group(2))
    if set(clocks) != {"clk", "hclk"}:
        fail(f"{path}: clocks {sorted(clocks)}, expected clk and hclk")
    uncertainty = {}
    for side in ("setup", "hold"):
        match = re.search(rf"^set_clock_uncertainty -{side} ([\d.]+) \[all_clocks\]", text, re.M)
        if not match:
            fail(f"{path}: no {side} uncertainty on all clocks")
        uncertainty[side] = float(match.group(1))
    load = re.search(r"^set_load ([\d.]+) \[all_outputs\]", text, re.M)
    if not load:
        fail(f"{path}: no set_load on all outputs")
    references = dict(re.findall(r"^set (\w+) \[at_mean_arrival (\w+)\]", text, re.M))
    budgets = []
    for line in text.splitlines():
        if not re.match(r"set_(input|output)_delay", line):
            continue
        match = re.match(r"set_(input|output)_delay \{\*\}\$(\w+)(?: -(max|min))? ([\d.]+) "
                         r"\[get_ports (\{[^}]*\}|\S+)(?: -filter \"direction == (input|output)\")?\]$", line)
        if not match:
            fail(f"{path}: unparsed port delay: {line}")
        direction, reference, side, value, ports, only = match.groups()
        if reference not in references:
            fail(f"{path}: port delay from an unknown reference ${reference}")
        if side == "min":
            continue
        if only and only != direction:
            fail(f"{path}: {direction} delay filtered to {only} ports: {line}")
        budgets.append((direction, references[reference], float(value), ports.strip("{}").split()))
    if not budgets:
        fail(f"{path}: no port budgets")
    return clocks, uncertainty, float(load.group(1)), budgets


def budget_of(budgets, port, direction):
    found = None
    for entry_direction, clock, value, patterns in budgets:
        if entry_direction != direction:
            continue
        for pattern in patterns:
            literal = "*" not in pattern and "?" not in pattern
            if (literal and pattern == port) or (not literal and fnmatch.fnmatchcase(port, pattern.replace("[", "[[]"))):
                found = (clock, value)
    return found


# SLICE'S OWN TIMING
# Section 5 of scripts/handoff_sta.tcl's report: the worst setup and hold
# slack of any path from an input group or to an output group.

def read_sta(path):
    lines = need(path).read_text().splitlines()
    means = {}
    for line in lines:
        match = re.match(r"(\w+) +mean of early and late: [\d.]+ from the source, ([\d.]+) from the pin", line)
        if match:
            means[match.group(1)] = float(match.group(2))
    if set(means) != {"clk", "hclk"}:
        fail(f"{path}: no mean arrival from the pin for clk and hclk")
    try:
        start = lines.index("5 PORTS (pin capacitance is the load on the driver, wire and first loads)")
    except ValueError:
        fail(f"{path}: no section 5 PORTS")
    slacks = {}
    current = None
    for line in lines[start + 1:]:
        if line.startswith("6 MACROS"):
            break
        header = re.match(r"(\S+) (in|out) \((\d+) ports\):", line)
        if header:
            current = (header.group(1), {"in": "input", "out": "output"}[header.group(2)])
            continue
        worst = re.match(r"  worst (setup|hold) slack ([+-]\d+\.\d) \((\S+), ([\w ]+)\)$", line)
        if line.startswith("  worst") and not worst:
            fail(f"{path}: unparsed slack line: {line}")
        if worst:
            if current is None:
                fail(f"{path}: slack line outside a group: {line}")
            slacks[current + (worst.group(1),)] = (float(worst.group(2)), worst.group(3))
    if not slacks:
        fail(f"{path}: no port slacks in section 5")
    return means, slacks


# LIBERTY ARCS
# Margin of each arc against its budget counted from the mean from the pin,
# without uncertainty, as a chip analysis with propagated clocks reads it:
# the output arc at the constraints' load plus the pin's own capacitance,
# which OpenSTA adds to the net.

def liberty_margins(path, clocks, load, budgets, means):
    pins, loads = read_liberty(need(path))
    margins = {}
    for name, (direction, capacitance, arcs) in pins.items():
        if name in clocks:
            continue
        group = group_of(name)
        for kind, related, tables in arcs:
            if related not in clocks:
                fail(f"{path}: pin {name} arc related to {related}")
            if group is None:
                fail(f"{path}: pin {name} is in no port group")
            budget = budget_of(budgets, name, direction)
            if budget is None:
                fail(f"{path}: no budget for {direction} {name} in the constraints")
            clock, value = budget
            if clock != related:
                fail(f"{path}: {name} arc related to {related}, budget counted from {clock}")
            period, mean = clocks[related], means[related]
            checks = tables.get("rise_constraint", []) + tables.get("fall_constraint", [])
            found = []
            if kind == "setup_rising":
                found.append(("setup", period - value - max(checks) - mean))
            elif kind == "hold_rising":
                found.append(("hold", mean - max(checks)))
            elif kind == "rising_edge":
                at = load + capacitance
                late = max(interpolate(loads, tables[edge], at) for edge in ("cell_rise", "cell_fall"))
                early = min(interpolate(loads, tables[edge], at) for edge in ("cell_rise", "cell_fall"))
                found.append(("setup", period + mean - late - value))
                found.append(("hold", early - mean))
            else:
                fail(f"{path}: pin {name} has arc type {kind}")
            for side, margin in found:
                key = (group, direction, side)
                if key not in margins or margin < margins[key][0]:
                    margins[key] = (margin, name)
    if not margins:
        fail(f"{path}: no arcs")
    return margins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--sta-reports", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--corrections", required=True)
    parser.add_argument("--tolerance", type=float, default=5.0)
    arguments = parser.parse_args()

    clocks, uncertainty, load, budgets = read_sdc(arguments.sdc)
    corrections = read_corrections(arguments.corrections)
    print(f"Liberty arcs against the slice's own timing (ps); tolerance {arguments.tolerance:.1f} ps")
    print(f"constraints {arguments.sdc}: uncertainty setup {uncertainty['setup']:.1f}, hold {uncertainty['hold']:.1f}; "
          f"output load {load:.1f} fF plus the pin's own")
    print(f"{'group':9s} {'dir':6s} {'check':5s} {'corner':6s} {'Liberty':>9s} {'slice':>9s} {'diff':>8s} "
          f"{'listed':>8s} {'left':>7s}  terms")
    print(f"corrections {arguments.corrections}")
    misses = []
    for corner, name in CORNERS.items():
        means, slacks = read_sta(Path(arguments.sta_reports) / f"handoff_sta_{corner}.txt")
        margins = liberty_margins(Path(arguments.views) / f"iex_{name}.lib", clocks, load, budgets, means)
        sta_keys = {(group, direction, side) for group, direction, side in slacks if group not in clocks}
        for key in sorted(set(margins) | sta_keys):
            group, direction, side = key
            if key not in margins:
                misses.append(f"{corner} {group} {direction} {side}: no Liberty arc")
                continue
            if key not in slacks:
                misses.append(f"{corner} {group} {direction} {side}: no slack in the slice's own timing")
                continue
            margin, port = margins[key]
            slack, sta_port = slacks[key]
            if key + (corner,) not in corrections:
                misses.append(f"{corner} {group} {direction} {side}: no correction in {arguments.corrections}")
                continue
            table_slack, terms = corrections.pop(key + (corner,))
            if abs(table_slack - slack) > 0.15:
                misses.append(f"{corner} {group} {direction} {side}: sign-off slack {table_slack:+.1f} in the "
                              f"corrections, {slack:+.1f} in the report, so they come from different timing")
                continue
            listed = sum(terms.values())
            left = margin - slack - listed
            text = ", ".join(f"{term} {value:+.1f}" for term, value in terms.items() if value)
            print(f"{group:9s} {direction:6s} {side:5s} {corner:6s} {margin:+9.1f} {slack:+9.1f} {margin - slack:+8.1f} "
                  f"{listed:+8.1f} {left:+7.1f}  {text or 'uncertainty only'} ({port}; {sta_port})")
            if abs(left) > arguments.tolerance:
                misses.append(f"{corner} {group} {direction} {side}: {left:+.1f} ps left after the listed corrections")
    for group, direction, side, corner in corrections:
        misses.append(f"{corner} {group} {direction} {side}: in the corrections, but no Liberty arc or slack")
    if misses:
        print("FAIL")
        for miss in misses:
            print(f"  {miss}")
        sys.exit(1)
    print(f"PASS: every port group within the tolerance after the corrections in {arguments.corrections}")


if __name__ == "__main__":
    main()

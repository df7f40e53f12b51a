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

# CORRECTIONS
# What the slice's own timing counts and a Liberty arc does not, in ps of
# margin that the arc reads above the slice, per port group, direction, check
# and corner. Measured on run r14 (views written by flow/views.tcl with the
# input transitions) by taking one term at a time out of the sign-off
# constraints, in one timing session a corner. The uncertainty is read from
# the constraints and is not listed.
#   derate      the 5% derate (10% on the SRAMs), which write_timing_model
#               sets aside
#   driver      the delay of BUFx4_ASAP7_75t_R into the data and clock pins;
#               at the chip the real drivers take its place
#   reference   the port delays count from one register's late arrival for
#               setup and its early arrival for hold, the arc from the mean
#               from the pin
#   late arc    write_timing_model gives each output one arc, from the late
#               paths, so its hold reads the late clock-to-output delay
#   max delay   rst_n is bounded by a maximum delay that ignores clock
#               latency, which no Liberty arc can carry
#   model       what is left between the arc and the slice under the same
#               terms (the wire at the output pin)
CORRECTIONS = {
    ("ahb_", "input", "hold", "SS"): {"derate": 9.6, "driver": -0.9, "reference": -0.7, "model": 0.0},
    ("ahb_", "input", "setup", "SS"): {"derate": 27.4, "driver": 2.0, "reference": 3.5, "model": 0.0},
    ("ahb_", "output", "hold", "SS"): {"derate": 6.5, "driver": 0.0, "reference": 0.7, "late arc": 8.9},
    ("ahb_", "output", "setup", "SS"): {"derate": 8.4, "driver": -0.0, "reference": -3.5, "model": 0.5},
    ("cpx_", "input", "hold", "SS"): {"derate": 54.3, "driver": -4.2, "reference": 4.9, "model": -0.0},
    ("cpx_", "input", "setup", "SS"): {"derate": 52.4, "driver": 1.7, "reference": 11.0, "model": -0.0},
    ("cpx_", "output", "hold", "SS"): {"derate": 6.2, "driver": 3.0, "reference": -4.9, "late arc": 14.7},
    ("cpx_", "output", "setup", "SS"): {"derate": 19.4, "driver": 1.6, "reference": -11.0, "model": 1.1},
    ("dec_", "input", "hold", "SS"): {"derate": 51.4, "driver": -4.4, "reference": 4.9, "model": 0.0},
    ("dec_", "input", "setup", "SS"): {"derate": 66.1, "driver": 2.2, "reference": 11.0, "model": 0.0},
    ("dec_", "output", "hold", "SS"): {"derate": 10.4, "driver": 3.6, "reference": -4.9, "late arc": 145.1},
    ("dec_", "output", "setup", "SS"): {"derate": 17.9, "driver": 2.3, "reference": -11.0, "model": 0.7},
    ("hresetn", "input", "hold", "SS"): {"derate": 12.1, "driver": -0.5, "reference": -0.7, "model": -0.0},
    ("hresetn", "input", "setup", "SS"): {"derate": 29.1, "driver": 1.8, "reference": 3.5, "model": 0.0},
    ("mem_", "input", "hold", "SS"): {"derate": 53.1, "driver": -3.4, "reference": 4.9, "model": -0.0},
    ("mem_", "input", "setup", "SS"): {"derate": 63.4, "driver": 6.8, "reference": 11.0, "model": 0.0},
    ("mem_", "output", "hold", "SS"): {"derate": 7.1, "driver": 3.0, "reference": -4.9, "late arc": 16.0},
    ("mem_", "output", "setup", "SS"): {"derate": 19.5, "driver": 2.3, "reference": -11.0, "model": 1.8},
    ("rdr_", "output", "hold", "SS"): {"derate": 6.6, "driver": 3.6, "reference": -4.9, "late arc": 16.0},
    ("rdr_", "output", "setup", "SS"): {"derate": 10.6, "driver": 1.6, "reference": -11.0, "model": 0.9},
    ("rst_n", "input", "hold", "SS"): {"derate": 54.0, "driver": -4.0, "reference": 4.9, "model": 0.0},
    ("rst_n", "input", "setup", "SS"): {"derate": 31.2, "max delay": 475.8},
    ("scan_", "input", "hold", "SS"): {"derate": 16.6, "driver": -0.8, "reference": -0.7, "model": -0.0},
    ("scan_", "input", "setup", "SS"): {"derate": 56.2, "driver": -0.2, "reference": 11.0, "model": 0.0},
    ("scan_", "output", "hold", "SS"): {"derate": 9.0, "driver": 3.0, "reference": -4.9, "late arc": 22.3},
    ("scan_", "output", "setup", "SS"): {"derate": 12.4, "driver": 2.3, "reference": -11.0, "model": 0.5},
    ("ahb_", "input", "hold", "TT"): {"derate": 6.7, "driver": -0.6, "reference": -1.2, "model": -0.0},
    ("ahb_", "input", "setup", "TT"): {"derate": 18.6, "driver": 1.3, "reference": 3.1, "model": 0.0},
    ("ahb_", "output", "hold", "TT"): {"derate": 4.4, "driver": 0.0, "reference": 1.2, "late arc": 5.6},
    ("ahb_", "output", "setup", "TT"): {"derate": 5.6, "driver": -0.0, "reference": -3.1, "model": 0.5},
    ("cpx_", "input", "hold", "TT"): {"derate": 39.8, "driver": 1.1, "reference": 1.4, "model": -0.0},
    ("cpx_", "input", "setup", "TT"): {"derate": 38.2, "driver": 4.2, "reference": 7.3, "model": -0.0},
    ("cpx_", "output", "hold", "TT"): {"derate": 4.7, "driver": -1.5, "reference": -1.4, "late arc": 10.0},
    ("cpx_", "output", "setup", "TT"): {"derate": 12.3, "driver": -2.2, "reference": -7.3, "model": 1.1},
    ("dec_", "input", "hold", "TT"): {"derate": 37.8, "driver": 0.6, "reference": 1.4, "model": 0.0},
    ("dec_", "input", "setup", "TT"): {"derate": 47.6, "driver": 4.5, "reference": 7.3, "model": 0.0},
    ("dec_", "output", "hold", "TT"): {"derate": 7.1, "driver": -1.1, "reference": -1.4, "late arc": 105.2},
    ("dec_", "output", "setup", "TT"): {"derate": 11.9, "driver": -1.6, "reference": -7.3, "model": 0.7},
    ("hresetn", "input", "hold", "TT"): {"derate": 8.7, "driver": -0.4, "reference": -1.2, "model": -0.0},
    ("hresetn", "input", "setup", "TT"): {"derate": 19.9, "driver": 1.1, "reference": 3.1, "model": 0.0},
    ("mem_", "input", "hold", "TT"): {"derate": 39.4, "driver": 1.3, "reference": 1.4, "model": 0.0},
    ("mem_", "input", "setup", "TT"): {"derate": 53.4, "driver": 7.3, "reference": 7.3, "model": 0.0},
    ("mem_", "output", "hold", "TT"): {"derate": 4.8, "driver": -1.5, "reference": -1.4, "late arc": 11.0},
    ("mem_", "output", "setup", "TT"): {"derate": 13.1, "driver": -1.6, "reference": -7.3, "model": 1.7},
    ("rdr_", "output", "hold", "TT"): {"derate": 4.6, "driver": -1.1, "reference": -1.4, "late arc": 10.8},
    ("rdr_", "output", "setup", "TT"): {"derate": 7.0, "driver": -2.2, "reference": -7.3, "model": 0.9},
    ("rst_n", "input", "hold", "TT"): {"derate": 39.3, "driver": 0.8, "reference": 1.4, "model": 0.0},
    ("rst_n", "input", "setup", "TT"): {"derate": 22.7, "max delay": 352.2},
    ("scan_", "input", "hold", "TT"): {"derate": 14.9, "driver": -0.6, "reference": -1.2, "model": -0.0},
    ("scan_", "input", "setup", "TT"): {"derate": 41.0, "driver": 3.1, "reference": 7.3, "model": -0.0},
    ("scan_", "output", "hold", "TT"): {"derate": 6.2, "driver": -1.5, "reference": -1.4, "late arc": 16.1},
    ("scan_", "output", "setup", "TT"): {"derate": 8.3, "driver": -1.6, "reference": -7.3, "model": 0.5},
    ("ahb_", "input", "hold", "FF"): {"derate": 5.2, "driver": -0.5, "reference": -1.3, "model": -0.0},
    ("ahb_", "input", "setup", "FF"): {"derate": 13.8, "driver": 0.9, "reference": 2.7, "model": 0.0},
    ("ahb_", "output", "hold", "FF"): {"derate": 3.3, "driver": 0.0, "reference": 1.3, "late arc": 4.0},
    ("ahb_", "output", "setup", "FF"): {"derate": 4.1, "driver": 0.0, "reference": -2.7, "model": 0.5},
    ("cpx_", "input", "hold", "FF"): {"derate": 31.8, "driver": -0.5, "reference": 1.2, "model": 0.0},
    ("cpx_", "input", "setup", "FF"): {"derate": 30.3, "driver": 2.0, "reference": 6.1, "model": -0.0},
    ("cpx_", "output", "hold", "FF"): {"derate": 3.6, "driver": -0.3, "reference": -1.2, "late arc": 7.3},
    ("cpx_", "output", "setup", "FF"): {"derate": 8.4, "driver": -1.6, "reference": -6.1, "model": 1.1},
    ("dec_", "input", "hold", "FF"): {"derate": 30.5, "driver": -0.6, "reference": 1.2, "model": -0.0},
    ("dec_", "input", "setup", "FF"): {"derate": 37.3, "driver": 3.4, "reference": 6.1, "model": -0.0},
    ("dec_", "output", "hold", "FF"): {"derate": 4.9, "driver": 0.9, "reference": -1.2, "late arc": 80.3},
    ("dec_", "output", "setup", "FF"): {"derate": 8.7, "driver": -0.4, "reference": -6.1, "model": 0.6},
    ("hresetn", "input", "hold", "FF"): {"derate": 6.8, "driver": -0.4, "reference": -1.3, "model": -0.0},
    ("hresetn", "input", "setup", "FF"): {"derate": 14.9, "driver": 0.8, "reference": 2.7, "model": 0.0},
    ("mem_", "input", "hold", "FF"): {"derate": 33.6, "driver": -0.6, "reference": 1.2, "model": -0.0},
    ("mem_", "input", "setup", "FF"): {"derate": 42.5, "driver": 5.2, "reference": 6.1, "model": 0.0},
    ("mem_", "output", "hold", "FF"): {"derate": 3.5, "driver": -0.3, "reference": -1.2, "late arc": 7.8},
    ("mem_", "output", "setup", "FF"): {"derate": 9.8, "driver": -0.4, "reference": -6.1, "model": 1.6},
    ("rdr_", "output", "hold", "FF"): {"derate": 3.3, "driver": 0.9, "reference": -1.2, "late arc": 8.0},
    ("rdr_", "output", "setup", "FF"): {"derate": 5.1, "driver": -1.6, "reference": -6.1, "model": 0.9},
    ("rst_n", "input", "hold", "FF"): {"derate": 31.2, "driver": -1.2, "reference": 1.2, "model": -0.0},
    ("rst_n", "input", "setup", "FF"): {"derate": 17.8, "max delay": 281.9},
    ("scan_", "input", "hold", "FF"): {"derate": 12.4, "driver": -0.5, "reference": -1.3, "model": 0.0},
    ("scan_", "input", "setup", "FF"): {"derate": 32.4, "driver": 1.3, "reference": 6.1, "model": -0.0},
    ("scan_", "output", "hold", "FF"): {"derate": 4.5, "driver": -0.3, "reference": -1.2, "late arc": 12.2},
    ("scan_", "output", "setup", "FF"): {"derate": 6.0, "driver": -0.4, "reference": -6.1, "model": 0.5},
}

TERMS = ["derate", "driver", "reference", "late arc", "max delay", "model"]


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
    parser.add_argument("--tolerance", type=float, default=5.0)
    arguments = parser.parse_args()

    clocks, uncertainty, load, budgets = read_sdc(arguments.sdc)
    print(f"Liberty arcs against the slice's own timing (ps); tolerance {arguments.tolerance:.1f} ps")
    print(f"constraints {arguments.sdc}: uncertainty setup {uncertainty['setup']:.1f}, hold {uncertainty['hold']:.1f}; "
          f"output load {load:.1f} fF plus the pin's own")
    print(f"{'group':9s} {'dir':6s} {'check':5s} {'corner':6s} {'Liberty':>9s} {'slice':>9s} {'diff':>8s} "
          f"{'listed':>8s} {'left':>7s}  terms")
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
            terms = CORRECTIONS.get((group, direction, side, corner))
            if terms is None:
                misses.append(f"{corner} {group} {direction} {side}: no listed correction")
                continue
            unknown = set(terms) - set(TERMS)
            if unknown:
                fail(f"unknown correction terms {sorted(unknown)}")
            listed = sum(terms.values())
            if "max delay" not in terms:
                listed += uncertainty[side]
            left = margin - slack - listed
            text = ", ".join(f"{term} {value:+.1f}" for term, value in terms.items() if value)
            print(f"{group:9s} {direction:6s} {side:5s} {corner:6s} {margin:+9.1f} {slack:+9.1f} {margin - slack:+8.1f} "
                  f"{listed:+8.1f} {left:+7.1f}  {text or 'uncertainty only'} ({port}; {sta_port})")
            if abs(left) > arguments.tolerance:
                misses.append(f"{corner} {group} {direction} {side}: {left:+.1f} ps left after the listed corrections")
    if misses:
        print("FAIL")
        for miss in misses:
            print(f"  {miss}")
        sys.exit(1)
    print("PASS: every port group within the tolerance after the listed corrections")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3

import argparse
import csv
import fnmatch
import json
import re
import statistics
import sys
import tomllib
from pathlib import Path

CORNERS = {"SS": "slow", "TT": "typical", "FF": "fast"}
PREFIXES = ["dec_", "rdr_", "mem_", "cpx_", "ahb_", "scan_en", "scan_"]


def fail(message):
    sys.exit(f"handoff_figures: {message}")


def need(path):
    path = Path(path)
    if not path.is_file():
        fail(f"missing {path}")
    return path


def prefix_of(port):
    for prefix in PREFIXES:
        if port.startswith(prefix):
            return prefix
    return re.sub(r"\[\d+\]$", "", port)


def base_name(port):
    return re.sub(r"\[\d+\]$", "", port)


# LEF

def read_lef(path):
    text = need(path).read_text()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        fail(f"{path}: no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        name, body = match.groups()
        shapes = []
        layer = None
        for line in body.splitlines():
            line = line.strip()
            if line.startswith("LAYER"):
                layer = line.split()[1]
            elif line.startswith("RECT"):
                numbers = [float(value) for value in line.split()[1:5]]
                shapes.append((layer, numbers))
        if not shapes:
            fail(f"{path}: pin {name} has no shape")
        use = re.search(r"USE (\w+)", body)
        pins[name] = (use.group(1) if use else "SIGNAL", shapes)
    if not pins:
        fail(f"{path}: no pins")
    return width, height, pins


def edge_of(rect, width, height):
    x0, y0, x1, y1 = rect
    if y0 <= 0.001:
        return "south", (x0 + x1) / 2
    if y1 >= height - 0.001:
        return "north", (x0 + x1) / 2
    if x0 <= 0.001:
        return "west", (y0 + y1) / 2
    if x1 >= width - 0.001:
        return "east", (y0 + y1) / 2
    return None, None


def report_lef(path, out):
    width, height, pins = read_lef(path)
    out(f"LEF {path}: outline {width:.2f} x {height:.2f} um")
    edges = {}
    for name, (use, shapes) in sorted(pins.items()):
        if use in ("POWER", "GROUND"):
            layers = sorted({layer for layer, _ in shapes})
            out(f"  supply pin {name}: {len(shapes)} shapes on {', '.join(layers)}")
            continue
        layer, rect = shapes[0]
        edge, place = edge_of(rect, width, height)
        if edge is None:
            fail(f"{path}: pin {name} is on no edge")
        group = edges.setdefault((edge, prefix_of(name)), {"layers": set(), "places": []})
        group["layers"].add(layer)
        group["places"].append(place)
        if name in ("clk", "hclk", "rst_n", "hresetn"):
            out(f"  pin {name}: {edge} edge at {place:.2f} um on {layer}")
    for edge in ("north", "east", "south", "west"):
        groups = {prefix: group for (side, prefix), group in edges.items() if side == edge}
        total = sum(len(group["places"]) for group in groups.values())
        out(f"  {edge}: {total} signal pins")
        for prefix, group in sorted(groups.items(), key=lambda item: min(item[1]["places"])):
            out(f"    {prefix:10s} {len(group['places']):4d} pins on {','.join(sorted(group['layers']))}, "
                f"{min(group['places']):.2f} to {max(group['places']):.2f} um")


# LIBERTY

def read_liberty(path):
    text = need(path).read_text()
    pins = {}
    for match in re.finditer(r'^    pin\("([^"]+)"\) \{\n(.*?)^    \}$', text, re.M | re.S):
        name, body = match.groups()
        capacitance = re.search(r"capacitance : ([\d.eE+-]+);", body)
        direction = re.search(r"direction : (\w+);", body)
        if not capacitance or not direction:
            fail(f"{path}: pin {name} without direction or capacitance")
        arcs = []
        for arc in re.finditer(r"timing\(\) \{(.*?)\n      \}", body, re.S):
            arc_body = arc.group(1)
            kind = re.search(r"timing_type : (\w+);", arc_body)
            related = re.search(r'related_pin : "([^"]+)";', arc_body)
            if not kind:
                fail(f"{path}: pin {name} has an arc without a type")
            tables = {}
            for table in re.finditer(r"(\w+)\((\w+)\) \{(.*?)\}", arc_body, re.S):
                values = re.search(r'values\("([^"]+)"\)', table.group(3))
                if not values:
                    fail(f"{path}: pin {name}, {table.group(1)} without values")
                tables[table.group(1)] = [float(value) for value in values.group(1).split(",")]
            arcs.append((kind.group(1), related.group(1) if related else None, tables))
        pins[name] = (direction.group(1), float(capacitance.group(1)), arcs)
    if not pins:
        fail(f"{path}: no pins")
    index = re.search(r'index_1\("([^"]+)"\)', text)
    loads = [float(value) for value in index.group(1).split(",")] if index else []
    return pins, loads


def interpolate(loads, values, load):
    if len(values) == 1:
        return values[0]
    for position in range(len(loads) - 1):
        if loads[position] <= load <= loads[position + 1]:
            share = (load - loads[position]) / (loads[position + 1] - loads[position])
            return values[position] + share * (values[position + 1] - values[position])
    fail(f"load {load} fF outside the table")


def budgets(config_files, mode="func"):
    entries = []
    for path in config_files:
        data = tomllib.loads(need(path).read_text())
        for entry in data.get("timing", {}).get("port", []):
            if mode in entry.get("modes", [mode]):
                entries.append(entry)
    if not entries:
        fail("no port budgets in the configuration")
    return entries


def budget_of(entries, port, direction):
    key = "input_ns" if direction == "input" else "output_ns"
    for entry in entries:
        if fnmatch.fnmatchcase(port, entry["name"]) and key in entry:
            return entry[key][1] * 1000.0
    return None


def report_liberty(views, corner, entries, periods, means, out):
    path = Path(views) / f"iex_{CORNERS[corner]}.lib"
    pins, loads = read_liberty(path)
    out(f"Liberty {path.name} ({corner})")
    for clock in ("clk", "hclk"):
        direction, capacitance, arcs = pins[clock]
        tree = {kind: tables["cell_rise"][0] for kind, _, tables in arcs if "clock_tree_path" in kind}
        if set(tree) != {"min_clock_tree_path", "max_clock_tree_path"}:
            fail(f"{path}: {clock} without both clock tree paths")
        out(f"  {clock}: pin {capacitance:.1f} fF, insertion {tree['min_clock_tree_path']:.1f} to "
            f"{tree['max_clock_tree_path']:.1f} ps (rise)")
    inputs = {name: capacitance for name, (direction, capacitance, _) in pins.items()
              if direction == "input" and name not in ("clk", "hclk", "VDD", "VSS")}
    plain = {name: value for name, value in inputs.items() if name != "scan_mode"}
    largest = max(plain, key=plain.get)
    loaded = [value for value in plain.values() if value > 0]
    unloaded = sorted(name for name, value in plain.items() if value == 0)
    out(f"  input pins: {min(loaded):.2f} to {max(loaded):.2f} fF without scan_mode "
        f"(largest {largest}), scan_mode {inputs['scan_mode']:.2f} fF; {len(unloaded)} at 0 fF: {' '.join(unloaded)}")

    # Margins against the budgets, counted from the mean register arrival
    # behind the pin: an input's setup arc must leave the period minus the
    # budget, its hold arc must end before the mean arrival (minimum delay 0),
    # and an output's arc plus its budget must fit in the period. The output
    # arc is read at 10 fF plus the pin's own capacitance, which OpenSTA adds
    # to the net at the chip.
    rows = {}
    for name, (direction, capacitance, arcs) in pins.items():
        if name in ("clk", "hclk"):
            continue
        for kind, related, tables in arcs:
            if related not in periods:
                fail(f"{path}: pin {name} arc related to {related}")
            budget = budget_of(entries, name, direction)
            if name == "rst_n":
                values = tables.get("rise_constraint", []) + tables.get("fall_constraint", [])
                out(f"  rst_n {kind} to {related}: {max(values):.1f} ps (bounded by its maximum delay, no budget)")
                continue
            if budget is None:
                fail(f"{path}: no budget for {name}")
            period, mean = periods[related], means[(corner, related)]
            if kind == "setup_rising":
                margin = period - budget - max(tables["rise_constraint"] + tables["fall_constraint"]) - mean
                check = "input setup"
            elif kind == "hold_rising":
                margin = mean - max(tables["rise_constraint"] + tables["fall_constraint"])
                check = "input hold"
            elif kind == "rising_edge":
                late = max(interpolate(loads, tables[edge], 10.0 + capacitance) for edge in ("cell_rise", "cell_fall"))
                early = min(interpolate(loads, tables[edge], 10.0 + capacitance) for edge in ("cell_rise", "cell_fall"))
                key = (prefix_of(name), "output hold", related)
                if key not in rows or early - mean < rows[key][0]:
                    rows[key] = (early - mean, name)
                margin = period + mean - late - budget
                check = "output setup"
            else:
                fail(f"{path}: pin {name} has arc type {kind}")
            key = (prefix_of(name), check, related)
            if key not in rows or margin < rows[key][0]:
                rows[key] = (margin, name)
    out("  margins of the Liberty arcs against the budgets (no derate, no uncertainty, no driver delay):")
    for (prefix, check, related), (margin, name) in sorted(rows.items()):
        out(f"    {prefix:10s} {check:13s} {related:5s} {margin:+8.1f} ps  ({name})")


# SIGN-OFF TIMING FACTS

def read_facts(signoff, mode, corner):
    path = need(Path(signoff) / "timing" / mode / corner / "sta.tsv")
    facts = {"slack": [], "sink": [], "port": {}}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "slack":
            if len(fields) != 7:
                fail(f"{path}: slack line with {len(fields)} fields")
            facts["slack"].append((fields[1], fields[2], float(fields[4]) * 1000.0, fields[5], fields[6]))
        elif fields[0] == "sink":
            facts["sink"].append((fields[1], fields[2], float(fields[3]) * 1000.0))
        elif fields[0] == "port":
            facts["port"][fields[1]] = fields[2]
    if not facts["slack"] or not facts["sink"] or not facts["port"]:
        fail(f"{path}: no slack, sink or port facts")
    return facts


def report_ports(signoff, corner, side, out, mode="func"):
    facts = read_facts(signoff, mode, corner)
    ports = facts["port"]
    worst = {}
    for delay, kind, slack, end, start in facts["slack"]:
        if delay != side:
            continue
        if kind.startswith("output"):
            port, direction = end, "out"
        elif start in ports and ports[start] == "input":
            port, direction = start, "in"
        else:
            continue
        key = (prefix_of(port), direction, kind.replace("output ", ""))
        if key not in worst or slack < worst[key][0]:
            worst[key] = (slack, port, end if direction == "in" else start)
    label = "setup" if side == "max" else "hold"
    out(f"Sign-off {label} slack at ports, {mode} {corner}:")
    for (prefix, direction, kind), (slack, port, other) in sorted(worst.items()):
        out(f"  {prefix:10s} {direction:3s} {kind:9s} {slack:+9.1f} ps  {port} ({other})")


def report_sinks(signoff, corner, out):
    facts = read_facts(signoff, "func", corner)
    by_clock = {}
    for clock, _, arrival in facts["sink"]:
        by_clock.setdefault(clock, []).append(arrival)
    for clock, arrivals in sorted(by_clock.items()):
        out(f"Sign-off register clock arrival, {clock} {corner} (from the source, {len(arrivals)} registers): "
            f"{min(arrivals):.1f} to {max(arrivals):.1f} ps, mean {statistics.mean(arrivals):.1f} ps")


# SUPPLY DROP

def report_drop(signoff, out):
    for net in ("VDD", "VSS"):
        path = need(Path(signoff) / "ir" / f"{net}.voltage.csv")
        worst = {}
        with path.open() as handle:
            for row in csv.DictReader(handle):
                try:
                    voltage = float(row["Voltage"])
                except (KeyError, ValueError):
                    fail(f"{path}: unreadable row {row}")
                drop = 0.7 - voltage if net == "VDD" else voltage
                name = row["Instance"]
                group = re.sub(r"^u_lsu\.u_dcache\.", "", name.replace("\\", "")) if "u_macro" in name else "standard cells"
                if group not in worst or drop > worst[group]:
                    worst[group] = drop
        if not worst:
            fail(f"{path}: no rows")
        out(f"Sign-off static drop on {net} (worst by instance group, mV, % of 0.7 V):")
        for group, drop in sorted(worst.items(), key=lambda item: -item[1]):
            out(f"  {group:40s} {drop * 1000:6.2f} mV {drop / 0.7 * 100:5.2f}%")


# POWER AND SCAN

def report_power(signoff, out):
    report = json.loads(need(Path(signoff) / "report.json").read_text())
    figures = report.get("figures", {})
    names = ["power_mw", "macro_power_mw", "leakage_power_mw", "clock_power_mw", "workload_ns",
             "die_area_um2", "macro_area_um2", "cell_area_um2", "placed_cells", "utilisation_pct",
             "ir_drop_pct", "ir_drop_mv"]
    for name in names:
        if name not in figures:
            fail(f"report.json: no figure {name}")
        out(f"Sign-off figure {name}: {figures[name]:.3f}")
    out(f"Sign-off verdict: {report.get('verdict')}")
    checks = report.get("checks", {})
    for group in ("clocks", "slack"):
        if group not in checks or not checks[group].get("items"):
            fail(f"report.json: no items in group {group}")
        for item in checks[group]["items"]:
            if "/func/" in item["name"] or group == "slack":
                out(f"Sign-off {group} {item['name']}: {item['status']}, {item['text']}")


def report_scan(reports, out):
    path = need(Path(reports) / "scan_chains.txt")
    out("Scan chains (chain, clock, flops):")
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) != 6 or not fields[0].isdigit():
            fail(f"{path}: unreadable line {line!r}")
        out(f"  {fields[0]} {fields[1]} {fields[2]}")


# MEAN ARRIVAL FROM THE PIN
# As scripts/handoff_sta.tcl prints it for each corner.

def read_means(sta_reports):
    means = {}
    for corner in CORNERS:
        path = need(Path(sta_reports) / f"handoff_sta_{corner}.txt")
        for line in path.read_text().splitlines():
            match = re.match(r"(\w+) +mean of early and late: [\d.]+ from the source, ([\d.]+) from the pin", line)
            if match:
                means[(corner, match.group(1))] = float(match.group(2))
        for clock in ("clk", "hclk"):
            if (corner, clock) not in means:
                fail(f"{path}: no mean arrival from the pin for {clock}")
    return means


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--reports", required=True)
    parser.add_argument("--sta-reports", required=True)
    parser.add_argument("--config", nargs="+", required=True)
    parser.add_argument("--design", required=True)
    arguments = parser.parse_args()

    lines = []
    out = lines.append
    design = json.loads(need(arguments.design).read_text())
    periods = {clock["port"]: clock["period_ns"] * 1000.0 for clock in design["clocks"]}
    entries = budgets(arguments.config)
    means = read_means(arguments.sta_reports)

    report_lef(Path(arguments.views) / "iex.lef", out)
    for corner in CORNERS:
        out(f"Mean register arrival from the pin, {corner}: clk {means[(corner, 'clk')]:.1f} ps, "
            f"hclk {means[(corner, 'hclk')]:.1f} ps")
        report_liberty(arguments.views, corner, entries, periods, means, out)
        report_sinks(arguments.signoff, corner, out)
    report_ports(arguments.signoff, "SS", "max", out)
    report_ports(arguments.signoff, "FF", "min", out)
    report_ports(arguments.signoff, "TT", "min", out)
    # scan_en is timed in shift only; func holds it at 0.
    report_ports(arguments.signoff, "SS", "max", out, mode="shift")
    report_ports(arguments.signoff, "FF", "min", out, mode="shift")
    report_drop(arguments.signoff, out)
    report_power(arguments.signoff, out)
    report_scan(arguments.reports, out)
    print("\n".join(lines))


if __name__ == "__main__":
    main()

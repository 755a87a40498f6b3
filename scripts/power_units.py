#!/usr/bin/env python3
# Power by unit of a signed-off level
#
# Usage: scripts/power_units.py CHECK_DIR --config signoff/NAME.toml
#          [--block CELL=CHECK_DIR ...] [--leakage CORNER=TSV ...] [--top N]

import argparse
import collections
import json
import re
import sys
import tomllib
from pathlib import Path

# Units by instance name, first match wins
NO_HIERARCHY = (r"(_\d+_|rebuffer\d+|hold\d+|remap\d+|load_slew\d+|input\d+|output\d+|split\d+|wire\d+"
                r"|max_cap\d+|max_length\d+|eco_\w+_\d+|\w+_port\d+)")
PHYSICAL = r"(FILLER_|TAP_|PHY_EDGE_|DECAP_)\S*"
UNITS = {
    "hhd_slice": [
        ("hash", r"u_hash\..*"),
        ("bit array", r"u_bitarray\..*"),
        ("weight", r"u_weight\..*"),
        ("row {0}", r"g_row\[(\d+)\]\..*"),
        ("candidate table", r"u_candidates\..*"),
        ("recovery", r"u_recovery\..*"),
        ("statistics", r"u_stats\..*"),
        ("slice top", r"[^.]+\$_\w+"),
        ("clock tree", r"clkbuf_\w+"),
        ("fill and taps", PHYSICAL),
        (None, NO_HIERARCHY),
    ],
    "hhd_cluster": [
        ("ingress {0}", r"u_ingress(\d)\..*"),
        ("merge", r"u_merge\..*"),
        ("report queue", r"u_queue\..*"),
        ("register port", r"u_regport\..*"),
        ("window timer", r"u_timer\..*"),
        ("PLL control", r"u_pll_ctrl\..*"),
        ("clock root", r"(u_clock_root|u_clk_core_out)\..*"),
        ("clock tree", r"(clkbuf_\w+|clock_[a-z_]+\d+)"),
        ("PLL", r"u_pll"),
        ("slice {0}", r"u_slice(\d)"),
        ("fill and taps", PHYSICAL),
        (None, NO_HIERARCHY),
    ],
}
KIT_SUFFIXES = {"_SL": "SLVT", "_L": "LVT", "_R": "RVT"}
CELL_OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
TABLE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def fail(message):
    print(f"power_units: FAIL {message}")
    sys.exit(1)


def progress(message):
    print(f"power_units: {message}", flush=True)


def need(path):
    path = Path(path)
    if not path.is_file():
        fail(f"missing file {path}")
    return path


def vt_of(cell):
    for suffix, name in KIT_SUFFIXES.items():
        if cell.endswith("_ASAP7_75t" + suffix):
            return name
    return "macro"


def read_table(path):
    path = need(path)
    progress(f"reading {path}")
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != TABLE_HEADER:
            fail(f"{path}:1: header is not {' '.join(TABLE_HEADER)}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                rows[fields[0]] = (fields[1], *(float(value) * 1e3 for value in fields[2:]))
            except ValueError:
                fail(f"{path}:{number}: unparsed line: {line.strip()}")
    if not rows:
        fail(f"{path}: no instances")
    progress(f"{len(rows)} instances")
    return rows


def read_config(path):
    path = need(path)
    config = tomllib.loads(path.read_text())
    includes = config.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        for key, value in read_config(include).get("power", {}).get("macro_mw", {}).items():
            config.setdefault("power", {}).setdefault("macro_mw", {})[key] = value
    return config


def read_activity(path):
    path = need(path)
    progress(f"reading {path}")
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    for line in open(path):
        match = pattern.match(line)
        if match:
            activity[match.group(1).replace("\\", "")] = float(match.group(2))
    if not activity:
        fail(f"{path}: no activity")
    return activity


def read_netlist(path):
    """Return each instance's cell and pin nets, and each net's driver and readers."""
    path = need(path)
    progress(f"reading {path}")
    text = path.read_text()
    body = text[text.index(");") + 2:]
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", re.S | re.M)
    pin = re.compile(r"\.(\w+)\(\s*(\{.*?\}|[^()]*?)\s*\)", re.S)
    cells, pins, drivers, readers = {}, {}, {}, collections.defaultdict(list)
    for match in statement.finditer(body):
        cell, name, connections = match.groups()
        if cell in ("input", "output", "inout", "wire", "module"):
            continue
        name = name.lstrip("\\")
        cells[name] = cell
        pins[name] = {}
        for pin_name, net_text in pin.findall(connections):
            nets = [net.strip().lstrip("\\") for net in net_text.strip("{}").split(",") if net.strip()]
            pins[name][pin_name] = nets
            is_output = pin_name in CELL_OUTPUTS and vt_of(cell) != "macro"
            for net in nets:
                if is_output:
                    drivers[net] = (name, pin_name)
                else:
                    readers[net].append((name, pin_name))
    if not cells:
        fail(f"{path}: no instances")
    progress(f"{len(cells)} instances in the netlist")
    return cells, pins, drivers, readers


def match_unit(rules, name):
    for label, pattern in rules:
        match = re.fullmatch(pattern, name)
        if match:
            return label.format(*match.groups()) if label else None, True
    return None, False


def attribute(unnamed, units, macros, pins, drivers, readers):
    """Give each cell without hierarchy the unit of the nearest named cell that it feeds, else that feeds it."""
    labels = {}

    # Walk back from the named cells' inputs, then forward from their outputs
    for forward in (False, True):
        queue = collections.deque(list(units) + list(labels))
        while queue:
            name = queue.popleft()
            unit = units.get(name) or labels[name]
            for nets in pins.get(name, {}).values():
                for net in nets:
                    driver = drivers.get(net, (None,))[0]
                    if forward:
                        drives = driver == name or (driver is None and name in macros)
                        nearby = [reader for reader, _ in readers.get(net, [])] if drives else []
                    else:
                        nearby = [driver] if driver != name else []
                    for other in nearby:
                        if other in unnamed and other not in labels:
                            labels[other] = unit
                            queue.append(other)
    return labels


def trace_clock(net, cells, pins, drivers):
    """Follow a clock net back through buffers and inverters to a clock gate or a root."""
    for _ in range(64):
        driver, pin_name = drivers.get(net, (None, None))
        if driver is None:
            return None, net
        cell = cells[driver]
        if cell.startswith("ICG"):
            return driver, net
        if re.match(r"(BUF|INV|CKINV|HB)", cell) and "A" in pins[driver]:
            net = pins[driver]["A"][0]
            continue
        return None, net
    fail(f"clock trace from {net} does not end")


def print_table(title, header, rows):
    print()
    print(title)
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(value).ljust(widths[0]) if index == 0 else str(value).rjust(widths[index])
                        for index, value in enumerate(row)))


def mw(value):
    return f"{value:.3f}"


def read_groups(path):
    """Read the check's clock and sequential groups and its clock roots."""
    path = need(path)
    clock_cells, sequential_cells, roots = set(), set(), {}
    finished = False
    for line in open(path):
        fields = line.split()
        if line.startswith("GROUP clock"):
            clock_cells.add(fields[2])
        elif line.startswith("GROUP sequential"):
            sequential_cells.add(fields[2])
        elif line.startswith("CLOCK"):
            roots[fields[1].replace("/", ".")] = float(fields[2])
        elif line.startswith("SCRIPT FINISHED"):
            finished = True
    if not clock_cells or not sequential_cells:
        fail(f"{path}: no GROUP lines")
    if not finished:
        fail(f"{path} ends early, with no SCRIPT FINISHED line")
    return clock_cells, sequential_cells, roots


def summarize(check_dir, config, blocks=(), leakage=(), top_count=10):
    """Sum a level's power check by kind, group, unit, clock part and threshold."""
    check_dir = Path(check_dir)
    result = {}

    # Read the check's table first, so that a bad table fails before anything else
    table = read_table(check_dir / "power" / "instances.tsv")
    report = json.loads(need(check_dir / "report.json").read_text())
    figures = {key: value["value"] for key, value in report["checks"]["power"]["figures"].items()}
    top = report["top"]
    rules = UNITS.get(top)
    if rules is None:
        fail(f"no units for the top {top}")
    progress(f"top {top}, power {figures['power_mw']:.3f} mW")
    result.update(top=top, figures=figures, table=table)

    # Match every instance to a unit
    units, unmatched = {}, []
    for name in table:
        unit, matched = match_unit(rules, name)
        if not matched:
            unmatched.append(name)
        units[name] = unit
    if unmatched:
        for name in unmatched[:10]:
            print(f"power_units: no unit for {name} ({table[name][0]})")
        fail(f"{len(unmatched)} instances match no unit")

    # Add the power that the check counts beside the table
    macro_mw = read_config(config).get("power", {}).get("macro_mw", {})
    for entry in blocks:
        cell, _, folder = entry.partition("=")
        block_report = json.loads(need(Path(folder) / "report.json").read_text())
        macro_mw[cell] = block_report["checks"]["power"]["figures"]["power_mw"]["value"]
        progress(f"{cell} counts {macro_mw[cell]:.3f} mW from {folder}")
    added = {name: macro_mw.get(row[0], 0.0) for name, row in table.items()}
    for cell in {row[0] for row in table.values() if vt_of(row[0]) == "macro"} - set(macro_mw):
        if not any(row[4] for row in table.values() if row[0] == cell):
            fail(f"{cell} counts no power, give --block {cell}=CHECK_DIR of its own run")
    result.update(added=added, macro_mw=macro_mw)

    # Group as the check does: macro, then clock, then sequential
    clock_cells, sequential_cells, roots = read_groups(check_dir / "power" / "clocks.log")

    def group_of(name, cell):
        if vt_of(cell) == "macro":
            return "macro"
        if name in clock_cells:
            return "clock"
        return "sequential" if name in sequential_cells else "combinational"

    kinds = collections.Counter()
    groups = collections.Counter()
    for name, (cell, internal, switching, leakage_power, total) in table.items():
        kinds["internal"] += internal
        kinds["switching"] += switching
        kinds["leakage"] += leakage_power
        groups[group_of(name, cell)] += total + added[name]
    total = sum(groups.values())
    for key, value in [("power_mw", total), ("clock_power_mw", groups["clock"]),
                       ("sequential_power_mw", groups["sequential"]),
                       ("combinational_power_mw", groups["combinational"]), ("macro_power_mw", groups["macro"])]:
        if abs(value - figures[key]) > 1e-4 * max(1.0, figures[key]):
            fail(f"{key} sums to {value:.4f} mW, the check reports {figures[key]:.4f} mW")
    progress("sums agree with the check's figures")
    result.update(kinds=kinds, groups=groups, total=total)

    # Give the cells without hierarchy the unit of the logic that they feed
    cells, pins, drivers, readers = read_netlist(check_dir / "layout" / "final.v")
    missing = [name for name in table if name not in cells and not re.fullmatch(PHYSICAL, name)]
    if missing:
        fail(f"{len(missing)} instances of the table are not in the netlist, first {missing[0]}")
    unnamed = {name for name, unit in units.items() if unit is None and not re.fullmatch(PHYSICAL, name)}
    # A hardened block or the PLL owns no cell of this level, so the cells
    # that only serve one go to the logic on their other side.
    seeds = {name: units[name] for name in table
             if units[name] and ("." in name or vt_of(table[name][0]) != "macro")}
    macros = {name for name in table if vt_of(table[name][0]) == "macro"}
    labels = attribute(unnamed, seeds, macros, pins, drivers, readers)
    stray = sorted(unnamed - set(labels))
    progress(f"{len(unnamed)} cells without hierarchy, {len(labels)} attributed by connection, "
             f"{len(stray)} not connected to any unit")

    # Sum by unit, with macros apart from the logic
    sums = collections.defaultdict(lambda: collections.Counter())
    for name, (cell, internal, switching, leakage_power, power) in table.items():
        unit = units[name] or labels.get(name) or "between blocks and ports"
        part = "macros" if vt_of(cell) == "macro" else "named" if units[name] else "joined"
        sums[unit][part] += power + added[name]
        sums[unit][part + " cells"] += 1
    result["units"] = sums

    # Name the largest instances
    result["largest"] = sorted(table, key=lambda name: -(table[name][4] + added[name]))[:top_count]

    # Split the clock power between the tree's cells and the registers' clock pins
    activity = read_activity(check_dir / "activity" / "activity.tcl")
    tree = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name in clock_cells:
        cell, internal, switching, leakage_power, power = table[name]
        if vt_of(cell) == "macro":
            continue
        kind = ("clock gates" if cell.startswith("ICG") else "buffers and inverters" if re.match(r"(BUF|INV|CKINV)", cell)
                else "selects")
        for index, value in enumerate([1, internal, switching, leakage_power]):
            tree[kind][index] += value
    flops = sorted(name for name in sequential_cells if vt_of(table[name][0]) != "macro")
    energy = collections.defaultdict(list)
    for name in flops:
        cell = table[name][0]
        clock_density = activity.get(f"{name}.CLK")
        if clock_density is None:
            fail(f"no activity on {name}.CLK")
        others = [activity.get(f"{name}.{pin_name}", 0.0) for pin_name in pins[name] if pin_name != "CLK"]
        if clock_density > 0 and not any(others):
            energy[cell].append(table[name][1] / clock_density)
    measured = {cell: sum(values) / len(values) for cell, values in energy.items()}
    per_toggle = dict(measured)
    # A cell with no quiet register takes its twin of another threshold, or
    # else its own lowest ratio, which is an upper bound
    clock_pins, borrowed = 0.0, collections.Counter()
    for name in flops:
        cell = table[name][0]
        if cell not in per_toggle:
            twins = [value for other, value in measured.items() if other.split("_ASAP7")[0] == cell.split("_ASAP7")[0]]
            ratios = [table[other][1] / activity[f"{other}.CLK"] for other in flops
                      if table[other][0] == cell and activity[f"{other}.CLK"] > 0]
            if not twins and not ratios:
                fail(f"no register of {cell} has a running clock to measure its clock pin")
            per_toggle[cell] = max(twins) if twins else min(ratios)
            borrowed[cell] += 0
        if cell in borrowed:
            borrowed[cell] += 1
        clock_pins += activity[f"{name}.CLK"] * per_toggle[cell]
    srams = [name for name in table if table[name][0].startswith("fakeregfile")]
    result.update(tree=tree, flops=flops, clock_pins=clock_pins, borrowed=borrowed,
                  quiet=sum(map(len, energy.values())),
                  spread=max((max(values) / min(values) - 1) * 100 for values in energy.values()),
                  srams=srams, sram_clock_pins=sum(table[name][1] for name in srams))

    # Count the registers behind a clock gate and the gates' mean enable
    gates = collections.defaultdict(list)
    for name in flops:
        gate, _ = trace_clock(pins[name]["CLK"][0], cells, pins, drivers)
        if gate:
            gates[gate].append(name)
    enables = {}
    for gate in [name for name in cells if cells[name].startswith("ICG")]:
        upper, root_net = gate, None
        while upper:
            upper, root_net = trace_clock(pins[upper]["CLK"][0], cells, pins, drivers)
        root_driver = drivers.get(root_net)
        root_key = f"{root_driver[0]}.{root_driver[1]}" if root_driver else root_net
        root_density = activity.get(root_key)
        gated_density = activity.get(f"{gate}.GCLK")
        if not root_density or gated_density is None:
            fail(f"no activity at the root {root_key} or the output of {gate}")
        enables[gate] = gated_density / root_density

    # Find the gates that clock an SRAM port
    sram_gates = set()
    for name in srams:
        for pin_name, nets in pins[name].items():
            if pin_name.endswith("clk"):
                gate, _ = trace_clock(nets[0], cells, pins, drivers)
                if gate is None:
                    fail(f"no clock gate drives {name}.{pin_name}")
                sram_gates.add(gate)
    result.update(gates=gates, enables=enables, sram_gates=sram_gates)

    # Leakage by threshold at each corner
    corners = [("TT, check", table)]
    for entry in leakage:
        corner, _, path = entry.partition("=")
        corner_table = read_table(path)
        if set(corner_table) != set(table):
            fail(f"{path} holds other instances than the check's table")
        corners.append((corner, corner_table))
    shares_by_corner = {}
    for corner, corner_table in corners:
        shares = collections.Counter()
        for name, row in corner_table.items():
            shares[vt_of(row[0])] += row[3]
        shares_by_corner[corner] = shares
    counts = collections.Counter(vt_of(row[0]) for name, row in table.items() if not re.fullmatch(PHYSICAL, name))
    result.update(leakage=shares_by_corner, threshold_counts=counts)
    return result


def print_summary(result, top_count):
    top, table, added, total = result["top"], result["table"], result["added"], result["total"]
    kinds, groups, figures = result["kinds"], result["groups"], result["figures"]
    print_table(f"Power of {top} by kind and group (mW)", ["part", "power"], [
        ["total", mw(total)],
        ["internal", mw(kinds["internal"])],
        ["switching", mw(kinds["switching"])],
        ["leakage", mw(kinds["leakage"])],
        ["counted beside Liberty", mw(sum(added.values()))],
        ["clock", mw(groups["clock"])],
        ["sequential", mw(groups["sequential"])],
        ["combinational", mw(groups["combinational"])],
        ["macro", mw(groups["macro"])],
        ["workload (ns)", f"{figures['workload_ns']:.1f}"],
    ])

    sums = result["units"]
    rows = []
    for unit in sorted(sums, key=lambda unit: -sum(sums[unit][part] for part in ("macros", "named", "joined"))):
        entry = sums[unit]
        unit_total = entry["macros"] + entry["named"] + entry["joined"]
        rows.append([unit, entry["named cells"], entry["joined cells"], mw(entry["macros"]), mw(entry["named"]),
                     mw(entry["joined"]), mw(unit_total), f"{100 * unit_total / total:.1f}"])
    columns = zip(*[row[1:7] for row in rows])
    rows.append(["total"] + [sum(column) if index < 2 else mw(sum(map(float, column)))
                             for index, column in enumerate(columns)] + ["100.0"])
    print_table(f"Power of {top} by unit (mW); cells without hierarchy are joined to the unit that they feed",
                ["unit", "named cells", "joined cells", "macros", "named logic", "joined logic", "total", "%"], rows)

    print_table(f"The {top_count} instances of {top} with the most power (mW)",
                ["instance", "cell", "internal", "switching", "leakage", "counted beside", "total"],
                [[name, table[name][0], mw(table[name][1]), mw(table[name][2]), mw(table[name][3]),
                  mw(added[name]), mw(table[name][4] + added[name])] for name in result["largest"]])

    tree, flops = result["tree"], result["flops"]
    rows = [[kind, entry[0], mw(entry[1]), mw(entry[2]), mw(entry[3]), mw(sum(entry[1:]))]
            for kind, entry in sorted(tree.items())]
    rows.append(["tree total", sum(entry[0] for entry in tree.values()), "", "", "", mw(groups["clock"])])
    rows.append(["register clock pins", len(flops), mw(result["clock_pins"]), "", "", mw(result["clock_pins"])])
    rows.append(["SRAM clock pins", len(result["srams"]), mw(result["sram_clock_pins"]), "", "",
                 mw(result["sram_clock_pins"])])
    print_table(f"Clock power of {top} (mW); register clock pins estimated from {result['quiet']} "
                f"registers whose data stood still, spread {result['spread']:.1f}% within a cell",
                ["part", "cells", "internal", "switching", "leakage", "total"], rows)
    for cell, count in result["borrowed"].items():
        progress(f"{count} registers of {cell} have no quiet register of their cell and take a borrowed clock pin energy")

    gates, enables = result["gates"], result["enables"]
    gated = sum(len(names) for names in gates.values())
    weighted = sum(enables[gate] * len(names) for gate, names in gates.items()) / max(gated, 1)
    print_table(f"Clock gating of {top}", ["figure", "value"], [
        ["registers", len(flops)],
        ["behind a clock gate", f"{gated} ({100 * gated / len(flops):.1f}%)"],
        ["clock gates", len(enables)],
        ["gates with registers behind them", len(gates)],
        ["gates at SRAM clock pins", len(result["sram_gates"])],
        ["mean enable of the gates", f"{100 * sum(enables.values()) / max(len(enables), 1):.1f}%"],
        ["mean enable per gated register", f"{100 * weighted:.1f}%"],
        ["gates never enabled", sum(1 for value in enables.values() if value == 0)],
        ["gates always enabled", sum(1 for value in enables.values() if value > 0.999)],
    ])

    rows = []
    for corner, shares in result["leakage"].items():
        cells_leakage = shares["SLVT"] + shares["LVT"] + shares["RVT"]
        rows.append([corner, mw(sum(shares.values())), mw(shares["macro"]), mw(cells_leakage)] +
                    [f"{mw(shares[vt])} ({100 * shares[vt] / cells_leakage:.1f}%)" for vt in ("SLVT", "LVT", "RVT")])
    print_table(f"Leakage of {top} by threshold (mW); the SRAM uses its typical view at every corner",
                ["corner", "total", "macros", "cells", "SLVT", "LVT", "RVT"], rows)


def main():
    parser = argparse.ArgumentParser(description="Power by unit of a signed-off level")
    parser.add_argument("check_dir")
    parser.add_argument("--config", required=True, help="the level's sign-off configuration")
    parser.add_argument("--block", action="append", default=[], help="CELL=CHECK_DIR of a hardened block")
    parser.add_argument("--leakage", action="append", default=[], help="CORNER=TSV from leakage_corners.tcl")
    parser.add_argument("--top", type=int, default=10)
    args = parser.parse_args()
    result = summarize(args.check_dir, args.config, args.block, args.leakage, args.top)
    print_summary(result, args.top)
    progress("done")


if __name__ == "__main__":
    main()

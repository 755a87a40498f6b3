#!/usr/bin/env python3
"""Layout tables of the integration notes"""

import argparse
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flat_timing import ReportError, parse_report  # noqa: E402

CORNERS = {"SLOW": "SS", "FAST": "FF"}
NUMBER = r"([-+]?[0-9]+(?:\.[0-9]+)?)"


class TableError(Exception):
    pass


def say(text):
    print(f"integration tables: {text}", flush=True)


def read_lines(path):
    if not os.path.isfile(path):
        raise TableError(f"missing report {path}")
    with open(path) as handle:
        return handle.read().splitlines()


# Clock check summary
def clock_summary(path):
    """Read every line of the clock check's summary, refusing any it does not know."""
    patterns = [
        ("source", rf"routed netlists with extracted parasitics, (\S+) at the top and (\S+) on ([\w, ]+)"),
        ("limit", rf"the constraints set no clock-path slew limit, so slews are reported only"),
        ("limit", rf"clock-path slew limit {NUMBER} ps"),
        ("time", rf"(func|bypass|shift|capture) at (SLOW|FAST) took {NUMBER} s"),
        ("test", rf"(SLOW|FAST) test mode, clk_scan from its pin, slice clock pins at {NUMBER} ps slew or less, "
                 rf"slice tree {NUMBER} to {NUMBER} ps"),
        ("test_sram", rf"(SLOW|FAST) test SRAM clock pins timed (\d+) at the top and (\d+) in the slices, "
                      rf"held idle (\d+) at the top and (\d+) in the slices"),
        ("domain_header", r"domain\s+pins\s+mean\s+earliest\s+latest"),
        ("domain", rf"(core|parser|register)\s+(\d+)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}"),
        ("gap", rf"(SLOW|FAST) test gap to the core mean parser {NUMBER} ps, register {NUMBER} ps "
                rf"\(limit {NUMBER}\)"),
        ("slice", rf"(SLOW|FAST), slice clock pins at {NUMBER} ps slew or less, slice tree {NUMBER} to {NUMBER} ps"),
        ("sram", rf"(SLOW|FAST) (spine|slice) SRAM clock pins (\d+), {NUMBER} to {NUMBER} ps against a register "
                 rf"mean of {NUMBER} ps, largest slew {NUMBER} ps at (\S+)"),
        ("header", r"part\s+pins\s+earliest\s+latest\s+late"),
        ("part", rf"(spine|u_slice\d)\s+(\d+)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}"),
        ("insertion", rf"(SLOW|FAST) insertion {NUMBER} ps \(limit {NUMBER}\), skew {NUMBER} ps \(limit {NUMBER}\)"),
        ("slew", rf"(SLOW|FAST) (\w+) largest clock slew {NUMBER} ps at (\S+), (\d+) clock pins read"),
        ("slew_pin", rf"(SLOW|FAST) (\w+) slew {NUMBER} ps at (\S+)"),
        ("sram_slew", rf"(SLOW|FAST) (\w+) SRAM clock pins read (\d+), largest slew {NUMBER} ps at (\S+) "
                      rf"\(limit {NUMBER}\)"),
        ("pass", r"pass"),
        ("exit", r"exit (\d+)"),
    ]
    summary = {"corners": {}, "exit": None}
    corner = None
    test_corner = None
    for number, line in enumerate(read_lines(path), 1):
        if not line.startswith("clock check: "):
            raise TableError(f"line {number} of {path} not understood: {line}")
        text = line[len("clock check: "):]
        for kind, pattern in patterns:
            match = re.fullmatch(pattern, text)
            if match:
                break
        else:
            raise TableError(f"line {number} of {path} not understood: {line}")
        fields = match.groups()
        if kind == "slice":
            corner = fields[0]
            summary["corners"][corner] = {"slice_slew": float(fields[1]), "tree": (float(fields[2]), float(fields[3])),
                                          "srams": {}, "parts": [], "slews": {}, "sram_slews": {}}
        elif kind == "source":
            summary["source"] = fields
        elif kind in ("sram", "part", "insertion", "slew", "sram_slew"):
            if corner is None or (kind != "part" and fields[0] != corner):
                raise TableError(f"line {number} of {path} comes before its corner's first line: {line}")
            figures = summary["corners"][corner]
            if kind == "sram":
                figures["srams"][fields[1]] = {"pins": int(fields[2]), "low": float(fields[3]),
                                               "high": float(fields[4]), "mean": float(fields[5]),
                                               "slew": float(fields[6]), "at": fields[7]}
            elif kind == "part":
                figures["parts"].append((fields[0], int(fields[1]), float(fields[2]), float(fields[3]),
                                         float(fields[4])))
            elif kind == "insertion":
                figures.update(insertion=float(fields[1]), insertion_limit=float(fields[2]),
                               skew=float(fields[3]), skew_limit=float(fields[4]))
            elif kind == "slew":
                figures["slews"][fields[1]] = (float(fields[2]), fields[3], int(fields[4]))
            else:
                figures["sram_slews"][fields[1]] = (int(fields[2]), float(fields[3]), fields[4], float(fields[5]))
        elif kind in ("test", "test_sram", "domain", "gap"):
            if kind == "test":
                test_corner = fields[0]
                summary.setdefault("test", {})[test_corner] = {"domains": [], "idle": None, "gap": None}
            elif kind == "domain":
                if test_corner is None:
                    raise TableError(f"line {number} of {path} comes before its corner's first line: {line}")
                summary["test"][test_corner]["domains"].append(
                    (fields[0], int(fields[1]), float(fields[2]), float(fields[3]), float(fields[4])))
            elif test_corner is None or fields[0] != test_corner:
                raise TableError(f"line {number} of {path} comes before its corner's first line: {line}")
            elif kind == "test_sram":
                summary["test"][test_corner]["idle"] = (int(fields[3]), int(fields[4]))
            else:
                summary["test"][test_corner]["gap"] = (float(fields[1]), float(fields[2]), float(fields[3]))
        elif kind == "exit":
            summary["exit"] = int(fields[0])
    if "source" not in summary:
        raise TableError(f"{path} does not say that it measured the routed layouts")
    if summary["exit"] is None:
        raise TableError(f"{path} ends early, with no exit line")
    if summary["exit"] != 0:
        raise TableError(f"the clock check in {path} ended with {summary['exit']}, so its figures are not signed off")
    for name in CORNERS:
        figures = summary["corners"].get(name)
        if figures is None:
            raise TableError(f"{path} has no figures at {name}")
        for key in ("insertion", "skew"):
            if key not in figures:
                raise TableError(f"{path} gives no {key} at {name}")
        if set(figures["srams"]) != {"spine", "slice"} or "func" not in figures["slews"] or not figures["parts"] \
                or set(figures["sram_slews"]) != set(figures["slews"]):
            raise TableError(f"{path} lacks SRAM, slew or part lines at {name}")
    for name, figures in summary.get("test", {}).items():
        if [row[0] for row in figures["domains"]] != ["core", "parser", "register"] or figures["gap"] is None:
            raise TableError(f"{path} lacks test-mode domain or gap lines at {name}")
    if "test" in summary and set(summary["test"]) != set(CORNERS):
        raise TableError(f"{path} gives the test-mode part at {', '.join(summary['test'])} only")
    return summary


def slice_pins(path):
    """Read the arrivals at the slice clock pins from the functional session of the clock check."""
    pins = {}
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split("\t")
        if fields[0] == "block":
            if len(fields) != 5:
                raise TableError(f"line {number} of {path} not understood: {line}")
            pins[fields[1]] = tuple(float(field) for field in fields[2:])
        elif fields[0] == "end":
            return pins
    raise TableError(f"{path} ends early")


# Flat timing paths
def path_points(path, group, path_type):
    """Return the clock points of the first path of a group and type in a paths report."""
    lines = read_lines(path)
    for start, line in enumerate(lines):
        if line == f"Path Group: {group}" and start + 1 < len(lines) and lines[start + 1] == f"Path Type: {path_type}":
            break
    else:
        raise TableError(f"{path} has no {path_type} path of group {group}")
    points = {"endpoint": lines[start - 1].split()[1] if lines[start - 1].startswith("Endpoint: ") else None}
    captured = False
    for line in lines[start + 2:]:
        if re.match(r"\s+-?[0-9.]+\s+slack", line):
            points["slack"] = float(line.split()[0])
            break
        if line.strip().endswith("data arrival time"):
            captured = True
        match = re.match(r".*\s(-?[0-9.]+) [v^] (\S+) \((\S+)\)$", line)
        if match and not captured:
            points.setdefault(match.group(2), float(match.group(1)))
        match = re.match(r"\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock network delay \(propagated\)$", line)
        if match and captured:
            points["capture_network"] = float(match.group(1))
    if "slack" not in points:
        raise TableError(f"the {path_type} path of group {group} in {path} ends early")
    return points


def find_point(points, pattern, path):
    found = [name for name in points if re.fullmatch(pattern, name)]
    if not found:
        raise TableError(f"no clock point like {pattern} in the report path of {path}")
    return points[found[0]]


def report_port_path(directory):
    """Read the core clock points and the report port slack of the functional paths reports."""
    setup_ss = os.path.join(directory, "func_ss_paths.rpt")
    hold_ss = os.path.join(directory, "func_ss_paths.rpt")
    hold_ff = os.path.join(directory, "func_ff_paths.rpt")
    late = path_points(setup_ss, "clk_core_out", "max")
    early = path_points(hold_ss, "clk_core_out", "min")
    hold = path_points(hold_ff, "clk_core_out", "min")
    register = [name for name in late if name.endswith("/CLK")]
    if not register:
        raise TableError(f"no register clock pin on the report path of {setup_ss}")
    rows = []
    for label, pattern in (("clock select output", r"u_clock_root\.u_core_mux\.u_cell/Y"),
                           ("trunk tap output", r"clock_tap\d+/Y"),
                           ("spine root", r"clock_spine\d+/Y")):
        rows.append((label, find_point(early, pattern, hold_ss), find_point(late, pattern, setup_ss)))
    rows.append((f"report register clock pin (``{register[0].rsplit('/', 1)[0]}``)", None, late[register[0]]))
    if "capture_network" not in late:
        raise TableError(f"no clk_core_out arrival on the setup path of {setup_ss}")
    rows.append(("``clk_core_out`` at the pin", late["capture_network"], None))
    return rows, late, hold


# Writing
def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" if cell != "" else "     -" for cell in row[1:]]
    return lines + [""]


def ps(value):
    return "" if value is None else f"{value:.1f}"


def section(name, lines):
    return [f".. begin {name}", ""] + lines + [f".. end {name}", ""]


def clock_tables(summary, pins, run, commit):
    lines = []
    rows = [[CORNERS[name], ps(figures["insertion"]), ps(figures["skew"]), ps(figures["slice_slew"]),
             f"{figures['tree'][0]:.1f} to {figures['tree'][1]:.1f}"]
            for name, figures in summary["corners"].items()]
    lines += list_table(f"Core clock insertion and skew from ``u_pll/clk_out`` on the routed layouts with extracted "
                        f"parasitics (run {run}, commit {commit})",
                        ["Corner", "Insertion (ps)", "Skew (ps)", "Slew at the slice pins (ps)",
                         "Slice tree (ps)"], rows)
    rows = []
    for pin in sorted(pins["SLOW"]):
        row = [f"``{pin}``"]
        for name in CORNERS:
            early, late, slew = pins[name][pin]
            row += [ps(early), ps(late), ps(slew)]
        rows.append(row)
    lines += list_table(f"Core clock arrivals at the slice clock pins (run {run}, commit {commit})",
                        ["Pin", "SS early (ps)", "SS late (ps)", "SS slew (ps)", "FF early (ps)", "FF late (ps)",
                         "FF slew (ps)"], rows)
    rows = []
    for name, figures in summary["corners"].items():
        for part, count, low, high, late in figures["parts"]:
            rows.append([CORNERS[name], f"``{part}``" if part != "spine" else "spine", str(count), ps(low),
                         ps(high), ps(late)])
    lines += list_table(f"Register clock pins by part, mean of early and late arrival (run {run}, commit {commit})",
                        ["Corner", "Part", "Pins", "Earliest (ps)", "Latest (ps)", "Latest late (ps)"], rows)
    rows = []
    for name, figures in summary["corners"].items():
        for level in ("slice", "spine"):
            sram = figures["srams"][level]
            rows.append([CORNERS[name], level, str(sram["pins"]), f"{sram['low']:.1f} to {sram['high']:.1f}",
                         ps(sram["mean"]), ps(sram["slew"])])
    lines += list_table(f"SRAM clock pins against the registers of their level (run {run}, commit {commit})",
                        ["Corner", "Level", "Pins", "Arrival (ps)", "Register mean (ps)", "Largest slew (ps)"], rows)
    rows = []
    for name, figures in summary["corners"].items():
        for mode, (slew, pin, count) in figures["slews"].items():
            srams, sram_slew, sram_pin, limit = figures["sram_slews"][mode]
            rows.append([CORNERS[name], mode, f"{count:,}", ps(slew), f"``{pin}``", ps(sram_slew)])
    lines += list_table(f"Clock slew at every clock network pin by mode, SRAM clock pins held to {limit:g} ps "
                        f"(run {run}, commit {commit})",
                        ["Corner", "Mode", "Pins", "Largest slew (ps)", "At", "Largest SRAM clock slew (ps)"], rows)
    if "test" in summary:
        rows = []
        for name, figures in summary["test"].items():
            gaps = {"core": "", "parser": f"{figures['gap'][0]:+.1f}", "register": f"{figures['gap'][1]:+.1f}"}
            for domain, count, mean, low, high in figures["domains"]:
                gap = gaps[domain]
                rows.append([CORNERS[name], domain, f"{count:,}", ps(mean), ps(low), ps(high), gap])
        limit = next(iter(summary["test"].values()))["gap"][2]
        lines += list_table(f"Scan clock arrival from the ``clk_scan`` pin by domain in test mode, mean of early and "
                            f"late arrival, gap limit {limit:g} ps (run {run}, commit {commit})",
                            ["Corner", "Domain", "Clock pins", "Mean (ps)", "Earliest (ps)", "Latest (ps)",
                             "Gap to the core (ps)"], rows)
    return lines


def report_port_tables(points, late, hold, run, commit):
    lines = list_table(f"Core clock arrivals at SS in functional mode, from ``u_pll/clk_out`` (run {run}, "
                       f"commit {commit})", ["Point", "Early (ps)", "Late (ps)"],
                       [[label, ps(early), ps(late_time)] for label, early, late_time in points])
    rows = [["``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast`` (out)",
             "270 ps for setup, 0 ps for hold, after ``clk_core_out``",
             f"{late['slack']:+.1f} ps (``{late['endpoint']}``)",
             f"{hold['slack']:+.1f} ps (``{hold['endpoint']}``)"]]
    lines += list_table(f"Report outputs against ``clk_core_out`` in functional mode (run {run}, commit {commit})",
                        ["Port", "Budget outside, each way", "Worst setup at SS", "Worst hold at FF"], rows)
    return lines


def flat_tables(reports, run, commit):
    rows = []
    for (mode, corner), report in reports.items():
        figures = report["figures"]
        rows.append([mode, corner.upper(), ps(figures["setup_wns_ps"]), ps(figures["setup_tns_ps"]),
                     str(figures["setup_failing_endpoints"]), ps(figures["hold_wns_ps"]),
                     ps(figures["hold_tns_ps"]), str(figures["hold_failing_endpoints"]),
                     str(figures["unconstrained_endpoints"]), str(figures["unclocked_registers"])])
    return list_table(f"Flat timing of both levels by mode and corner (run {run}, commit {commit})",
                      ["Mode", "Corner", "Setup WNS (ps)", "Setup TNS (ps)", "Failing", "Hold WNS (ps)",
                       "Hold TNS (ps)", "Failing", "Unconstrained endpoints", "Unclocked registers"], rows)


def crossing_tables(reports, run, commit):
    """Port-to-port paths and the worst slack between clock domains, from the flat timing reports."""
    rows = []
    for (mode, corner), report in reports.items():
        figures = report["figures"]
        clocks = ", ".join(f"``{start}`` to ``{end}``" for start, end in report["port_clocks"])
        rows.append([mode, corner.upper(), str(figures["port_paths"]), str(figures["port_paths_unconstrained"]),
                     clocks or "none"])
    lines = list_table(f"Paths from an input port to an output port (run {run}, commit {commit})",
                       ["Mode", "Corner", "Data paths", "Unconstrained or untimed", "Clock network, not judged"],
                       rows)
    rows = []
    modes = list(dict.fromkeys(mode for mode, _ in reports))
    domains = list(dict.fromkeys(source for report in reports.values() for source, _, _ in report["pairs"]))
    for mode in modes:
        for source in domains:
            for target in domains:
                cells = []
                for corner in ("ss", "ff"):
                    for side in ("setup", "hold"):
                        slack = reports[mode, corner]["pairs"][source, target, side][0]
                        cells.append("none" if slack is None else ps(slack))
                rows.append([mode, f"{source} to {target}"] + cells)
    lines += list_table(f"Worst slack between clock domains, a register's domain taken from the clock select "
                        f"that reaches it (run {run}, commit {commit})",
                        ["Mode", "Launch to capture", "SS setup (ps)", "SS hold (ps)", "FF setup (ps)",
                         "FF hold (ps)"], rows)
    return lines


def budget_rows(path, instances):
    """Read the port budget file, one row per group, direction, mode and instance."""
    if not os.path.isfile(path):
        raise TableError(f"missing port budget file {path}")
    groups = {}
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        for number, row in enumerate(reader, 2):
            if None in row or None in row.values():
                raise TableError(f"line {number} of {path} has the wrong number of fields")
            key = (row["group"], row["direction"], row["mode"])
            groups.setdefault(key, {})[row["instance"]] = row
    if not groups:
        raise TableError(f"{path} holds no rows")
    for key, found in groups.items():
        if sorted(found) != sorted(instances):
            raise TableError(f"{path} gives {key} for {', '.join(sorted(found))}, not {', '.join(instances)}")
    runs = {row["run"] for found in groups.values() for row in found.values()}
    return groups, runs


def slack_cell(row, side):
    value = row[f"{side}_slack_{'ss' if side == 'setup' else 'ff'}_ps"]
    if value != "untimed":
        try:
            float(value)
        except ValueError:
            raise TableError(f"slack '{value}' not understood in the port budget file")
    return value


def budget_tables(groups, instances, run, commit):
    rows = []
    worst = []
    for (group, direction, mode), found in groups.items():
        first = found[instances[0]]
        ports = ", ".join(f"``{port}``" for port in first["ports"].split())
        row = [group.replace("_", " "), ports, direction, mode, f"``{first['clock']}``",
               first["setup_outside_ps"], first["setup_inside_ps"]]
        row += [f"{slack_cell(found[name], 'setup')} / {slack_cell(found[name], 'hold')}" for name in instances]
        rows.append(row)
        timed = {side: [found[name] for name in instances if found[name][f"{side}_slack_{corner}_ps"] != "untimed"]
                 for side, corner in (("setup", "ss"), ("hold", "ff"))}
        cells = [group.replace("_", " "), direction, mode]
        for side, corner in (("setup", "ss"), ("hold", "ff")):
            if timed[side]:
                entry = min(timed[side], key=lambda item: float(item[f"{side}_slack_{corner}_ps"]))
                cells.append(f"{float(entry[f'{side}_slack_{corner}_ps']):.1f} at ``{entry['instance']}``, "
                             f"``{entry[f'{side}_start_{corner}']}`` to ``{entry[f'{side}_end_{corner}']}``")
            else:
                cells.append("untimed")
        worst.append(cells)
    header = ["Group", "Ports", "Direction", "Mode", "Clock", "Setup outside (ps)", "Setup inside (ps)"]
    header += [f"``{name}``" for name in instances]
    budget = list_table(f"Slice port budgets and flat slack, setup at SS / hold at FF in ps (run {run}, "
                        f"commit {commit})", header, rows)
    paths = list_table(f"Worst flat path across the slice edge by port group (run {run}, commit {commit})",
                       ["Group", "Direction", "Mode", "Setup at SS (ps)", "Hold at FF (ps)"], worst)
    return budget, paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--clock-check", required=True, help="folder of the clock check")
    parser.add_argument("--flat-timing", required=True, help="folder of flat timing and the port budget file")
    parser.add_argument("--modes", nargs="+", default=["func", "bypass", "shift"])
    parser.add_argument("--instances", nargs="+", default=[f"u_slice{index}" for index in range(4)])
    parser.add_argument("--run", required=True, help="name of the run that wrote the reports")
    parser.add_argument("--commit", required=True, help="commit that the layouts were built from")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        # Clock check
        say(f"reading {args.clock_check}")
        summary = clock_summary(os.path.join(args.clock_check, "summary.txt"))
        pins = {name: slice_pins(os.path.join(args.clock_check, f"func_{name.lower()}.tsv")) for name in CORNERS}
        for name in CORNERS:
            if sorted(pins[name]) != [f"{instance}/clk" for instance in args.instances]:
                raise TableError(f"the functional session at {name} gives the slice pins "
                                 f"{', '.join(sorted(pins[name]))}")

        # Flat timing
        say(f"reading {args.flat_timing}")
        reports = {}
        for mode in args.modes:
            for corner in ("ss", "ff"):
                try:
                    reports[mode, corner] = parse_report(os.path.join(args.flat_timing, f"{mode}_{corner}.rpt"),
                                                         mode, corner)
                except ReportError as error:
                    raise TableError(str(error))
        points, late, hold = report_port_path(args.flat_timing)
        groups, runs = budget_rows(os.path.join(args.flat_timing, "port_budgets.csv"), args.instances)
        modes = sorted({key[2] for key in groups})
        missing = [mode for mode in modes if mode not in args.modes]
        if missing:
            raise TableError(f"the port budget file has modes {', '.join(missing)} that flat timing was not read for")
    except TableError as error:
        say(f"FAIL {error}")
        return 1

    # Write every table between its markers
    budget, paths = budget_tables(groups, args.instances, args.run, args.commit)
    lines = [f".. Generated by scripts/integration_tables.py from the clock check, flat timing and port budget",
             f".. file of run {args.run} (commit {args.commit}). Run make integration-tables to rewrite it.", ""]
    lines += section("clock tables", clock_tables(summary, pins, args.run, args.commit))
    lines += section("report port tables", report_port_tables(points, late, hold, args.run, args.commit))
    lines += section("flat timing table", flat_tables(reports, args.run, args.commit) + paths)
    lines += section("crossing tables", crossing_tables(reports, args.run, args.commit))
    lines += section("port budget table", budget)
    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines).rstrip("\n") + "\n")
    say(f"{len(summary['corners'])} clock corners, {len(reports)} flat timing reports, {len(groups)} port rows "
        f"of run {', '.join(sorted(runs))}, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Flat timing of the top with each slice's netlist and parasitics"""

import argparse
import concurrent.futures
import fnmatch
import os
import shlex
import subprocess
import sys
import time

FIGURES = {
    "instances": int,
    "unannotated_drivers": int,
    "dangling_drivers": int,
    "setup_wns_ps": float,
    "setup_tns_ps": float,
    "setup_failing_endpoints": int,
    "hold_wns_ps": float,
    "hold_tns_ps": float,
    "hold_failing_endpoints": int,
    "unconstrained_endpoints": int,
    "unclocked_registers": int,
    "pins": int,
}
INPUTS = ("top_netlist", "top_spef", "slice_netlist", "slice_spef", "slice_instances", "sdc")
LISTS = {"unannotated": "unannotated_drivers", "unconstrained": "unconstrained_endpoints",
         "unclocked": "unclocked_registers"}
LISTED_NAMES = 20
ELECTRICAL = {"slew": "ps", "capacitance": "fF", "fanout": "loads"}

# Figures of the port-to-port paths and clock domains, checked after the slice ports
CROSSING_FIGURES = {
    "unmapped_registers": int,
    "port_paths": int,
    "port_paths_unconstrained": int,
    "port_clock_paths": int,
}
CROSSING_LISTS = {"unmapped": "unmapped_registers", "port_clock": "port_clock_paths"}

# Clock domains, each named by the select whose output reaches its registers
DOMAINS = (
    ("core", "u_clock_root.u_core_mux.u_cell/Y"),
    ("parser", "u_clock_root.u_parser_mux.u_cell/Y"),
    ("register", "u_clock_root.u_reg_mux.u_cell/Y"),
)
DOMAIN_NAMES = tuple(name for name, _ in DOMAINS)

# Modes whose port-to-port paths pass when their constraints bound them. In
# every other mode any such path fails, because the test program holds no
# combinational path from a pin to a pin.
BOUNDED_PORT_MODES = ("func", "bypass")

# Slice port groups, as name, direction and ports
PORT_GROUPS = (
    ("pairs", "in", ("pair_valid", "pair_src", "pair_dst")),
    ("window_tick", "in", ("win_tick",)),
    ("settings", "in", ("cfg_sample", "cfg_capture", "cfg_report")),
    ("report", "in", ("rep_ready",)),
    ("report", "out", ("rep_valid", "rep_key", "rep_est", "rep_last")),
    ("statistics", "in", ("stat_sel",)),
    ("statistics", "out", ("stat_value",)),
    ("scan", "in", ("scan_en", "scan_in")),
    ("scan", "out", ("scan_out",)),
    ("reset", "in", ("rst_n",)),
    ("test_mode", "in", ("test_mode",)),
)


class ReportError(Exception):
    pass


def pending_keys(path):
    keys = []
    try:
        with open(path) as handle:
            for line in handle:
                line = line.strip()
                if line and not line.startswith("#"):
                    keys.append(line.split()[0])
    except FileNotFoundError:
        print(f"flat timing: no pending list at {path}, so every miss fails")
    return keys


def listed(key, keys):
    return any(fnmatch.fnmatchcase(key, pattern) for pattern in keys)


def parse_report(path, mode, corner):
    """Read one session's report and refuse any line it does not know."""
    if not os.path.exists(path):
        raise ReportError(f"no report {path}")
    figures = {}
    inputs = {}
    paths = {"max": [], "min": []}
    names = {kind: [] for kind in LISTS}
    levels = {}
    electrical = {}
    constraint_limits = {}
    ports = {}
    domains = {}
    pairs = {}
    port_paths = []
    crossing_names = {kind: [] for kind in CROSSING_LISTS}
    ended = False
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines:
        raise ReportError(f"{path} is empty")
    header = lines[0].split()
    if len(header) != 6 or header[0] != "flat_timing" or header[2:] != ["mode", mode, "corner", corner]:
        raise ReportError(f"{path} starts with '{lines[0]}', not the header of {mode} {corner}")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        try:
            if ended:
                raise ValueError
            if fields[0] == "end" and len(fields) == 1:
                ended = True
            elif fields[0] == "input" and len(fields) == 3 and fields[1] in INPUTS:
                inputs[fields[1]] = fields[2]
            elif fields[0] in FIGURES and len(fields) == 2 and fields[0] not in figures:
                figures[fields[0]] = FIGURES[fields[0]](fields[1])
            elif fields[0] in CROSSING_FIGURES and len(fields) == 2 and fields[0] not in figures:
                figures[fields[0]] = CROSSING_FIGURES[fields[0]](fields[1])
            elif fields[0] == "domain" and len(fields) == 8 and fields[1] in DOMAIN_NAMES \
                    and fields[2::2] == ["registers", "ports", "other"] and fields[1] not in domains:
                domains[fields[1]] = {"registers": int(fields[3]), "ports": int(fields[5]), "other": int(fields[7])}
            elif fields[0] == "pair" and len(fields) == 7 and fields[1] in DOMAIN_NAMES \
                    and fields[2] in DOMAIN_NAMES and fields[3] in ("setup", "hold") \
                    and tuple(fields[1:4]) not in pairs:
                slack = None if fields[4:] == ["none", "-", "-"] else float(fields[4])
                pairs[tuple(fields[1:4])] = (slack, fields[5], fields[6])
            elif fields[0] == "port_path" and len(fields) == 5:
                if fields[1] == "-" and fields[4] == "untimed" or \
                        fields[1] in ("setup", "hold") and fields[4] == "unconstrained":
                    figure = fields[4]
                elif fields[1] in ("setup", "hold"):
                    figure = float(fields[4])
                else:
                    raise ValueError
                port_paths.append((fields[1], fields[2], fields[3], figure))
            elif fields[0] == "unmapped" and len(fields) == 2:
                crossing_names["unmapped"].append(fields[1])
            elif fields[0] == "port_clock" and len(fields) == 3:
                crossing_names["port_clock"].append((fields[1], fields[2]))
            elif fields[0] == "path" and len(fields) == 7 and fields[1] in paths:
                paths[fields[1]].append((float(fields[2]), fields[3], fields[4], fields[5], fields[6]))
            elif fields[0] == "level" and len(fields) == 5 and fields[2] in ("setup", "hold"):
                slack = None if fields[3] == "none" else float(fields[3])
                levels[(fields[1], fields[2])] = (slack, fields[4])
            elif fields[0] in LISTS and len(fields) == 2:
                names[fields[0]].append(fields[1])
            elif fields[0] == "electrical" and len(fields) == 7 and fields[1] in ELECTRICAL \
                    and fields[1] not in electrical:
                checked, violations = int(fields[2]), int(fields[3])
                if checked == 0 and fields[4:] != ["none", "none", "-"] or not 0 <= violations <= checked:
                    raise ValueError
                electrical[fields[1]] = {
                    "pins": checked, "violations": violations, "pin": fields[6],
                    "slack": None if checked == 0 else float(fields[4]),
                    "limit": None if checked == 0 else float(fields[5])}
            elif fields[0] == "constraint_limits" and len(fields) == 3 and fields[1] in ELECTRICAL \
                    and fields[1] not in constraint_limits:
                constraint_limits[fields[1]] = int(fields[2])
            elif fields[0] == "port" and len(fields) == 8 and fields[4] in ("setup", "hold") \
                    and tuple(fields[1:5]) not in ports:
                slack = None if fields[5:] == ["untimed", "-", "-"] else float(fields[5])
                ports[tuple(fields[1:5])] = (slack, fields[6], fields[7])
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise ReportError(f"line {number} of {path} not understood: {line.strip()}")
    if not ended:
        raise ReportError(f"{path} ends early")
    missing = [name for name in FIGURES if name not in figures] + [name for name in INPUTS if name not in inputs]
    if missing:
        raise ReportError(f"{path} lacks {', '.join(missing)}")
    for side, found in paths.items():
        if not found:
            raise ReportError(f"{path} lists no {side} path")
    for kind, figure in LISTS.items():
        if len(names[kind]) != min(figures[figure], LISTED_NAMES):
            raise ReportError(f"{path} names {len(names[kind])} {kind} pins for {figures[figure]}")
    instances = inputs["slice_instances"].split(",")
    expected = {(level, side) for level in ["spine"] + instances for side in ("setup", "hold")}
    if set(levels) != expected:
        raise ReportError(f"{path} gives levels {sorted(levels)}, not the spine and each slice instance")
    missing = [kind for kind in ELECTRICAL if kind not in electrical or kind not in constraint_limits]
    if missing:
        raise ReportError(f"{path} lacks the {', '.join(missing)} limit check")
    for kind, check in electrical.items():
        if check["pins"] > figures["pins"]:
            raise ReportError(f"{path} checks {check['pins']} pins for {kind}, more than its {figures['pins']} pins")
    for instance in instances:
        for name, direction, _ in PORT_GROUPS:
            for side in ("setup", "hold"):
                if (instance, name, direction, side) not in ports:
                    raise ReportError(f"{path} lacks port group {name} {direction} {side} of {instance}")
    known = {(instance, name, direction) for instance in instances for name, direction, _ in PORT_GROUPS}
    stray = sorted({key[:3] for key in ports} - known)
    if stray:
        raise ReportError(f"{path} gives unknown port groups {stray}")

    # Check the port-to-port paths and the clock domains
    missing = [name for name in CROSSING_FIGURES if name not in figures]
    if missing:
        raise ReportError(f"{path} lacks {', '.join(missing)}")
    missing = [name for name in DOMAIN_NAMES if name not in domains]
    if missing:
        raise ReportError(f"{path} lacks the register count of the {', '.join(missing)} domain")
    for source in DOMAIN_NAMES:
        for target in DOMAIN_NAMES:
            for side in ("setup", "hold"):
                if (source, target, side) not in pairs:
                    raise ReportError(f"{path} lacks the {side} line of the domain pair {source} to {target}")
    for kind, figure in CROSSING_LISTS.items():
        if len(crossing_names[kind]) != min(figures[figure], LISTED_NAMES):
            raise ReportError(f"{path} names {len(crossing_names[kind])} {kind} entries for {figures[figure]}")
    if len(port_paths) != min(figures["port_paths"], LISTED_NAMES):
        raise ReportError(f"{path} lists {len(port_paths)} port paths for {figures['port_paths']}")
    unbounded = sum(1 for entry in port_paths if isinstance(entry[3], str))
    if not 0 <= figures["port_paths_unconstrained"] <= figures["port_paths"] or \
            figures["port_paths"] <= LISTED_NAMES and unbounded != figures["port_paths_unconstrained"]:
        raise ReportError(f"{path} counts {figures['port_paths_unconstrained']} unconstrained port paths "
                          f"of {figures['port_paths']}, but lists {unbounded}")
    return {"figures": figures, "inputs": inputs, "paths": paths, "levels": levels,
            "electrical": electrical, "constraint_limits": constraint_limits, "ports": ports,
            "domains": domains, "pairs": pairs, "port_paths": port_paths,
            "port_clocks": crossing_names["port_clock"], "unmapped": crossing_names["unmapped"]}


def run_session(args, mode, corner, libraries):
    """Time one mode at one corner in a session of its own."""
    name = f"{mode}_{corner}"
    report = os.path.join(args.out, f"{name}.rpt")
    log_path = os.path.join(args.out, f"{name}.log")
    for stale in (report, os.path.join(args.out, f"{name}_paths.rpt")):
        if os.path.exists(stale):
            os.remove(stale)
    env = dict(os.environ)
    env.update({
        "FLAT_MODE": mode,
        "FLAT_CORNER": corner,
        "FLAT_REPORT": report,
        "FLAT_TOP": args.top,
        "FLAT_SDC": args.sdc[mode],
        "FLAT_TOP_NETLIST": args.top_netlist,
        "FLAT_TOP_SPEF": args.top_spef,
        "FLAT_SLICE_NETLIST": args.slice_netlist,
        "FLAT_SLICE_SPEF": args.slice_spef,
        "FLAT_SLICE_INSTANCES": " ".join(args.instances),
        "FLAT_LIBS": libraries,
        "FLAT_LEFS": args.lefs,
        "FLAT_PORT_GROUPS": ";".join(f"{name} {direction} {','.join(ports)}"
                                     for name, direction, ports in PORT_GROUPS),
        "FLAT_DOMAINS": ";".join(f"{name} {select}" for name, select in DOMAINS),
    })
    command = shlex.split(args.command) + [args.script]
    start = time.time()
    print(f"flat timing: {name} started")
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, env=env, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
        code = result.returncode
    except subprocess.TimeoutExpired:
        code = "time-out"
    except OSError as error:
        code = f"not started ({error})"
    seconds = time.time() - start
    outcome = {"mode": mode, "corner": corner, "seconds": seconds, "log": log_path}
    try:
        if code != 0:
            raise ReportError(f"session ended with {code}, see {log_path}")
        outcome.update(parse_report(report, mode, corner))
    except ReportError as error:
        outcome["error"] = str(error)
        print(f"flat timing: {name} FAILED to run in {seconds:.0f} s: {error}")
        return outcome
    figures = outcome["figures"]
    print(f"flat timing: {name} done in {seconds:.0f} s, setup {figures['setup_wns_ps']:.1f} ps, "
          f"hold {figures['hold_wns_ps']:.1f} ps")
    return outcome


def key_value(text):
    key, separator, value = text.partition("=")
    if not separator or not key or not value:
        raise argparse.ArgumentTypeError(f"'{text}' is not NAME=VALUE")
    return key, value


def judge_runs(outcomes, pending):
    """Print a verdict a line and return the number of unlisted misses and the kinds without a limit."""
    keys = pending_keys(pending)
    failures = 0
    unlimited = 0

    def judge(key, ok, text):
        nonlocal failures
        if ok:
            print(f"PASS {key}: {text}")
        elif listed(key, keys):
            print(f"OPEN {key}: {text} (listed in {pending})")
        else:
            print(f"FAIL {key}: {text}")
            failures += 1

    for outcome in outcomes:
        mode, corner = outcome["mode"], outcome["corner"]
        if "error" in outcome:
            print(f"FAIL flat_timing_run_{mode}_{corner}: {outcome['error']}")
            failures += 1
            continue
        figures = outcome["figures"]
        paths = outcome["paths"]
        worst_setup = paths["max"][0]
        worst_hold = paths["min"][0]
        judge(f"flat_timing_parasitics_{mode}_{corner}", figures["unannotated_drivers"] == 0,
              f"{figures['unannotated_drivers']} loaded drivers without parasitics")
        judge(f"flat_timing_clocks_{mode}_{corner}", figures["unclocked_registers"] == 0,
              f"{figures['unclocked_registers']} register clock pins without a clock")
        judge(f"flat_timing_setup_{mode}_{corner}", figures["setup_wns_ps"] >= 0,
              f"setup {figures['setup_wns_ps']:.1f} ps, tns {figures['setup_tns_ps']:.1f} ps, "
              f"{figures['setup_failing_endpoints']} endpoints, worst to {worst_setup[4]}")
        judge(f"flat_timing_hold_{mode}_{corner}", figures["hold_wns_ps"] >= 0,
              f"hold {figures['hold_wns_ps']:.1f} ps, tns {figures['hold_tns_ps']:.1f} ps, "
              f"{figures['hold_failing_endpoints']} endpoints, worst to {worst_hold[4]}")

        # Judge the paths from an input port to an output port
        count, unbounded = figures["port_paths"], figures["port_paths_unconstrained"]
        bounded_mode = mode in BOUNDED_PORT_MODES
        listing = "".join(f", {start} -> {end} {side} "
                          f"{figure if isinstance(figure, str) else f'{figure:.1f} ps'}"
                          for side, start, end, figure in outcome["port_paths"]
                          if not bounded_mode or isinstance(figure, str))
        clocks = "".join(f", clock network {start} -> {end} not judged" for start, end in outcome["port_clocks"])
        rule = "only bounded ones may pass in this mode" if bounded_mode else "none may pass in this mode"
        judge(f"flat_timing_port_paths_{mode}_{corner}", (unbounded if bounded_mode else count) == 0,
              f"{count} paths from an input port to an output port, {unbounded} of them unconstrained "
              f"or untimed ({rule}){listing}{clocks}")

        # Judge each electrical limit, and say so when no pin has one
        for kind, unit in ELECTRICAL.items():
            check = outcome["electrical"][kind]
            set_by = outcome["constraint_limits"][kind]
            source = f"the constraints set {set_by or 'no'} {kind} limit{'s' if set_by > 1 else ''}"
            key = f"flat_timing_{kind}_{mode}_{corner}"
            if check["pins"] == 0:
                print(f"NONE {key}: no pin has a max {kind} limit in the Liberty or the constraints, "
                      f"so 0 pins are checked and nothing is judged")
                unlimited += 1
                continue
            digits = 0 if kind == "fanout" else 1
            judge(key, check["violations"] == 0,
                  f"{check['violations']} of {check['pins']} pins over their max {kind}, worst slack "
                  f"{check['slack']:.{digits}f} {unit} at {check['pin']} "
                  f"(limit {check['limit']:.{digits}f} {unit}), {source}")
    return failures, unlimited


def port_summary(outcome):
    """Give the worst setup and hold slack across every slice port group."""
    parts = []
    for side in ("setup", "hold"):
        timed = [(slack, key) for key, (slack, _, _) in outcome["ports"].items() if key[3] == side and slack is not None]
        untimed = sum(1 for key, (slack, _, _) in outcome["ports"].items() if key[3] == side and slack is None)
        if timed:
            slack, key = min(timed)
            parts.append(f"{side} {slack:.1f} ps at {key[0]} {key[1]} {key[2]}")
        parts.append(f"{untimed} untimed")
    return ", ".join(parts)


def crossing_tables(outcomes):
    """Give the port-to-port path counts and the domain pair slacks as two tables."""
    def aligned(rows):
        widths = [max(len(row[index]) for row in rows) for index in range(len(rows[0]))]
        return [" ".join(text.rjust(width) for text, width in zip(row, widths)) for row in rows]

    ports = [("mode", "corner", "paths", "unconstrained", "clock")]
    pair_names = [(source, target) for source in DOMAIN_NAMES for target in DOMAIN_NAMES]
    pairs = [("mode", "corner") + tuple(f"{source}>{target}" for source, target in pair_names) + ("unmapped",)]
    for outcome in outcomes:
        names = (outcome["mode"], outcome["corner"])
        if "error" in outcome:
            ports.append(names + ("-",) * 3)
            pairs.append(names + ("-",) * (len(pair_names) + 1))
            continue
        figures = outcome["figures"]
        ports.append(names + (str(figures["port_paths"]), str(figures["port_paths_unconstrained"]),
                              str(figures["port_clock_paths"])))
        cells = []
        for source, target in pair_names:
            slacks = [outcome["pairs"][source, target, side][0] for side in ("setup", "hold")]
            cells.append("/".join("none" if slack is None else f"{slack:.1f}" for slack in slacks))
        pairs.append(names + tuple(cells) + (str(figures["unmapped_registers"]),))
    return (["port to port paths"] + aligned(ports)
            + ["clock domain pairs, worst setup/hold slack in ps"] + aligned(pairs))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="hhd_cluster")
    parser.add_argument("--top-netlist")
    parser.add_argument("--top-spef")
    parser.add_argument("--slice-netlist")
    parser.add_argument("--slice-spef")
    parser.add_argument("--instances", nargs="+", default=[f"u_slice{index}" for index in range(4)])
    parser.add_argument("--modes", nargs="+", default=["func", "bypass", "shift", "capture"])
    parser.add_argument("--sdc-dir", default="constraints")
    parser.add_argument("--sdc", type=key_value, action="append", default=[],
                        help="MODE=FILE; by default TOP_MODE.sdc in --sdc-dir")
    parser.add_argument("--corner", type=key_value, action="append", default=[],
                        help="NAME=LIBERTY FILES, one session per corner")
    parser.add_argument("--corners", nargs="+", help="run only these of the corners given")
    parser.add_argument("--lefs", default="", help="technology LEF first, then cells and macros")
    parser.add_argument("--command", default="")
    parser.add_argument("--script", default="scripts/flat_timing.tcl")
    parser.add_argument("--out", default="build/flat_timing")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=float, default=900)
    parser.add_argument("--pending", default="tb/pending")
    parser.add_argument("--parse-only", metavar="REPORT", help="judge one written report without running a session")
    args = parser.parse_args()

    if args.parse_only:
        # Judge a report as it stands, with mode and corner from its first line
        try:
            with open(args.parse_only) as handle:
                header = (handle.readline().split() + [""] * 6)[:6]
        except OSError:
            header = [""] * 6
        outcome = {"mode": header[3], "corner": header[5], "seconds": 0.0, "log": "-"}
        try:
            outcome.update(parse_report(args.parse_only, header[3], header[5]))
        except ReportError as error:
            outcome["error"] = str(error)
        outcomes = [outcome]
    else:
        # Check the settings and inputs before any session starts
        problems = []
        if not args.command:
            problems.append("no timing command (--command)")
        if not 1 <= args.jobs <= 4:
            problems.append(f"--jobs {args.jobs} is outside 1 to 4")
        corners = dict(args.corner)
        if args.corners:
            problems += [f"corner {name} has no libraries" for name in args.corners if name not in corners]
            corners = {name: corners[name] for name in args.corners if name in corners}
        if not corners:
            problems.append("no corner to run")
        for name in ("top_netlist", "top_spef", "slice_netlist", "slice_spef"):
            if not getattr(args, name):
                problems.append(f"no --{name.replace('_', '-')}")
        args.sdc = {mode: os.path.join(args.sdc_dir, f"{args.top}_{mode}.sdc") for mode in args.modes} | dict(args.sdc)
        inputs = [args.top_netlist, args.top_spef, args.slice_netlist, args.slice_spef, args.script]
        inputs += [args.sdc[mode] for mode in args.modes]
        inputs += [path for libraries in corners.values() for path in libraries.split()]
        inputs += args.lefs.split()
        problems += [f"missing input {path}" for path in inputs if path and not os.path.isfile(path)]
        if not args.lefs.split():
            problems.append("no --lefs")
        if problems:
            for problem in problems:
                print(f"flat timing: FAIL, {problem}")
            sys.exit(1)
        os.makedirs(args.out, exist_ok=True)

        # Run every mode at every corner, a few sessions at a time
        print(f"flat timing: {len(args.modes) * len(corners)} sessions, {args.jobs} at a time, into {args.out}")
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = [pool.submit(run_session, args, mode, corner, libraries)
                       for mode in args.modes for corner, libraries in corners.items()]
            outcomes = [future.result() for future in futures]

    # Print the table
    columns = ("mode", "corner", "setup ps", "tns ps", "failing", "hold ps", "tns ps", "failing",
               "unconstr.", "slew", "cap", "fanout", "time s")
    rows = []
    for outcome in outcomes:
        if "error" in outcome:
            rows.append((outcome["mode"], outcome["corner"]) + ("-",) * 10 + (f"{outcome['seconds']:.0f}",))
            continue
        figures = outcome["figures"]
        over = [str(check["violations"]) if check["pins"] else "no limit"
                for check in (outcome["electrical"][kind] for kind in ELECTRICAL)]
        rows.append((outcome["mode"], outcome["corner"],
                     f"{figures['setup_wns_ps']:.1f}", f"{figures['setup_tns_ps']:.1f}",
                     str(figures["setup_failing_endpoints"]),
                     f"{figures['hold_wns_ps']:.1f}", f"{figures['hold_tns_ps']:.1f}",
                     str(figures["hold_failing_endpoints"]),
                     str(figures["unconstrained_endpoints"]), *over, f"{outcome['seconds']:.0f}"))
    widths = [max(len(row[index]) for row in rows + [columns]) for index in range(len(columns))]
    table = [" ".join(text.rjust(width) for text, width in zip(row, widths)) for row in [columns] + rows]
    print("\n".join(table))

    # Print the worst setup and hold of the spine, of each slice and across the slice ports
    for outcome in outcomes:
        if "levels" not in outcome:
            continue
        parts = {}
        for (level, side), (slack, _) in outcome["levels"].items():
            parts.setdefault(level, []).append(f"{side} {'none' if slack is None else f'{slack:.1f}'}")
        line = f"{outcome['mode']} {outcome['corner']}: " + ", ".join(
            f"{level} {' '.join(figures)}" for level, figures in parts.items())
        table.append(line)
        print(line)
        line = f"{outcome['mode']} {outcome['corner']} slice ports: {port_summary(outcome)}"
        table.append(line)
        print(line)

    # Print the port-to-port paths and the worst slack between clock domains
    crossing = crossing_tables(outcomes)
    print("\n".join(crossing))
    table += crossing
    if not args.parse_only:
        with open(os.path.join(args.out, "summary.txt"), "w") as handle:
            handle.write("\n".join(table) + "\n")

    # Judge each run, unless the pending list names its miss
    failures, unlimited = judge_runs(outcomes, args.pending)
    print(f"flat timing: {'FAIL' if failures else 'PASS'}, {failures} unlisted misses or failed runs; "
          f"in {unlimited} of {len(outcomes) * len(ELECTRICAL)} limit checks no pin had a limit")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Clock insertion, skew, slew and test-mode balance on the routed layouts"""

import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys
import time

SLICE_PORT = "clk"
TEST_CLOCK = "clk_scan"
TEST_DOMAINS = (("core", "u_clock_root.u_core_mux.u_cell/Y"),
                ("parser", "u_clock_root.u_parser_mux.u_cell/Y"),
                ("register", "u_clock_root.u_reg_mux.u_cell/Y"))
MODES = ("func", "bypass", "shift", "capture")


class CheckError(Exception):
    pass


SUMMARY = []


def say(text):
    """Print a line of the check and keep it for the summary file."""
    line = f"clock check: {text}"
    print(line, flush=True)
    SUMMARY.append(line)


class Pins:
    def __init__(self):
        self.registers = {}
        self.srams = {}
        self.blocks = {}
        self.idle = []


def read_arrivals(path, label, clock="core clock"):
    """Read one session's arrivals by domain, refusing any line it does not know."""
    if not os.path.exists(path):
        raise CheckError(f"{label}: no arrival file {path}")
    domains = {None: Pins()}
    pins = domains[None]
    slews = {}
    outside = []
    counts = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            try:
                if counts is not None:
                    raise ValueError
                if kind == "corner" and len(fields) == 2:
                    continue
                if kind == "register" and len(fields) == 4:
                    pins.registers[fields[1]] = (float(fields[2]), float(fields[3]))
                elif kind == "sram" and len(fields) == 5:
                    pins.srams[fields[1]] = (float(fields[2]), float(fields[3]), float(fields[4]))
                elif kind == "block" and len(fields) == 5:
                    pins.blocks[fields[1]] = (float(fields[2]), float(fields[3]), float(fields[4]))
                elif kind == "idle" and len(fields) == 2:
                    pins.idle.append(fields[1])
                elif kind == "domain" and len(fields) == 3 and fields[1] not in domains:
                    pins = domains[fields[1]] = Pins()
                elif kind == "outside" and len(fields) == 2:
                    outside.append(fields[1])
                elif kind == "slew" and len(fields) == 4:
                    slews[fields[1]] = max(float(fields[2]), float(fields[3]))
                elif kind == "end" and len(fields) == 5:
                    counts = tuple(int(field) for field in fields[1:])
                elif kind == "missing":
                    raise CheckError(f"{label}: no {clock} arrival at {fields[1]}")
                else:
                    raise ValueError
            except ValueError:
                raise CheckError(f"{label}: line {number} of {path} not understood: {line.strip()}")
    if counts is None:
        raise CheckError(f"{label}: {path} ends early")
    held = tuple(sum(len(getattr(part, kind)) for part in domains.values())
                 for kind in ("registers", "srams", "blocks")) + (len(slews),)
    if counts != held:
        raise CheckError(f"{label}: {path} counts {counts} but holds {', '.join(str(count) for count in held)}")
    if not slews:
        raise CheckError(f"{label}: no clock pins in {path}")
    return domains, slews, outside


def clock_path_limit(sdc_files):
    """Return the smallest set_max_transition -clock_path value, or None."""
    limit = None
    for path in sdc_files:
        with open(path) as handle:
            for line in handle:
                line = line.split("#", 1)[0]
                if "set_max_transition" in line and "-clock_path" in line:
                    values = [word for word in line.split() if re.fullmatch(r"[0-9.]+", word)]
                    if not values:
                        raise CheckError(f"clock-path slew limit not understood in {path}: {line.strip()}")
                    value = float(values[0])
                    limit = value if limit is None else min(limit, value)
    return limit


def middle(times):
    return (times[0] + times[1]) / 2


def run_session(args, command, corner, mode):
    """Time one mode at one corner in a session of its own; a crash or a missing result fails the check."""
    name = f"{mode}_{corner.lower()}"
    path = os.path.join(args.out, f"{name}.tsv")
    log_path = os.path.join(args.out, f"{name}.log")
    if os.path.exists(path):
        os.remove(path)
    env = dict(os.environ, ARRIVAL_CORNER=corner, ARRIVAL_OUT=path, ARRIVAL_SDC=args.sdc[mode],
               ARRIVAL_TOP=args.top, ARRIVAL_TOP_NETLIST=args.top_netlist, ARRIVAL_TOP_SPEF=args.top_spef,
               ARRIVAL_SLICE_NETLIST=args.slice_netlist, ARRIVAL_SLICE_SPEF=args.slice_spef,
               ARRIVAL_SLICE_INSTANCES=" ".join(args.instances), ARRIVAL_SLICE_PORT=SLICE_PORT,
               ARRIVAL_LEFS=args.lefs, ARRIVAL_LIBS=args.libs[corner], ARRIVAL_SRAM=args.sram)
    if mode == args.test_mode:
        env.update(ARRIVAL_CLOCK=TEST_CLOCK,
                   ARRIVAL_DOMAINS=" ".join(f"{domain} {select}" for domain, select in TEST_DOMAINS))
    elif mode != "func":
        env.update(ARRIVAL_SLEWS_ONLY="1")
    start = time.time()
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, env=env, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
        code = result.returncode
    except subprocess.TimeoutExpired:
        code = "time-out"
    except OSError as error:
        code = f"not started ({error})"
    return corner, mode, path, log_path, code, time.time() - start


def part_of(name, instances):
    first = name.split("/", 1)[0]
    return first if first in instances and "/" in name else "spine"


def check_functional(args, corner, sessions):
    """Insertion, skew and SRAM clock pins in the functional mode."""
    domains, _, _ = sessions[corner, "func"]
    if len(domains) > 1:
        raise CheckError(f"func at {corner}: the session holds test-mode domains")
    pins = domains[None]
    if not pins.registers:
        raise CheckError(f"func at {corner}: no register clock pins")
    if sorted(pins.blocks) != sorted(f"{instance}/{SLICE_PORT}" for instance in args.instances):
        raise CheckError(f"func at {corner}: slice clock pins {sorted(pins.blocks)}")
    expected = args.top_srams + args.slice_srams * len(args.instances)
    if len(pins.srams) != expected:
        raise CheckError(f"func at {corner}: {len(pins.srams)} SRAM clock pins, expected {expected}")

    # Arrivals by part, SRAM clock pins among them
    timed = dict(pins.registers)
    timed.update({name: times[:2] for name, times in pins.srams.items()})
    parts = {}
    for name, times in timed.items():
        parts.setdefault(part_of(name, args.instances), []).append(times)
    if sorted(parts) != sorted(["spine"] + args.instances):
        raise CheckError(f"func at {corner}: clock pins in parts {sorted(parts)}")
    rows = []
    for part in ["spine"] + args.instances:
        arrivals = [middle(times) for times in parts[part]]
        rows.append((part, len(arrivals), min(arrivals), max(arrivals), max(times[1] for times in parts[part])))
    every = [middle(times) for times in timed.values()]
    insertion = max(times[1] for times in timed.values())
    skew = max(every) - min(every)

    # Each slice's own tree from its clock pin
    tree = []
    for instance in args.instances:
        pin = middle(pins.blocks[f"{instance}/{SLICE_PORT}"])
        tree += [middle(times) - pin for times in parts[instance]]
    slice_slew = max(times[2] for times in pins.blocks.values())
    say(f"{corner}, slice clock pins at {slice_slew:.1f} ps slew or less, "
        f"slice tree {min(tree):.1f} to {max(tree):.1f} ps")

    # SRAM clock pins against the registers of their own level
    failures = []
    for level in ("spine", "slice"):
        srams = {name: times for name, times in pins.srams.items()
                 if (part_of(name, args.instances) == "spine") == (level == "spine")}
        registers = [middle(times) for name, times in pins.registers.items()
                     if (part_of(name, args.instances) == "spine") == (level == "spine")]
        arrivals = [middle(times) for times in srams.values()]
        worst = max(srams, key=lambda pin: srams[pin][2])
        say(f"{corner} {level} SRAM clock pins {len(srams)}, {min(arrivals):.1f} to "
            f"{max(arrivals):.1f} ps against a register mean of {sum(registers) / len(registers):.1f} ps, "
            f"largest slew {srams[worst][2]:.1f} ps at {worst}")
        if srams[worst][2] > args.sram_slew_limit:
            failures.append(f"{corner}: SRAM clock slew {srams[worst][2]:.1f} ps at {worst} "
                            f"over {args.sram_slew_limit:g}")
    say(f"{'part':<10}{'pins':>8}{'earliest':>10}{'latest':>10}{'late':>10}")
    for part, count, low, high, part_late in rows:
        say(f"{part:<10}{count:>8}{low:>10.1f}{high:>10.1f}{part_late:>10.1f}")

    say(f"{corner} insertion {insertion:.1f} ps (limit {args.max_insertion:g}), "
        f"skew {skew:.1f} ps (limit {args.max_skew:g})")
    if insertion > args.max_insertion:
        failures.append(f"{corner}: insertion {insertion:.1f} ps over {args.max_insertion:g}")
    if skew > args.max_skew:
        failures.append(f"{corner}: skew {skew:.1f} ps over {args.max_skew:g}")
    return failures, sorted(pins.srams)


def check_slews(args, corner, sessions, sram_pins):
    """Clock-path slew at every clock network pin in every mode, and at every SRAM clock pin."""
    failures = []
    for mode in MODES:
        _, slews, _ = sessions[corner, mode]
        worst_pin = max(slews, key=slews.get)
        say(f"{corner} {mode} largest clock slew {slews[worst_pin]:.1f} ps at {worst_pin}, "
            f"{len(slews)} clock pins read")
        if args.slew_limit is not None:
            over = sorted((pin for pin, value in slews.items() if value > args.slew_limit),
                          key=slews.get, reverse=True)
            for pin in over[:5]:
                say(f"{corner} {mode} slew {slews[pin]:.1f} ps at {pin}")
            if over:
                failures.append(f"{corner} {mode}: {len(over)} clock pins over the {args.slew_limit:g} ps slew limit")

        # Every SRAM clock pin, on a gated branch that the mode may hold constant
        srams = {pin: slews[pin] for pin in sram_pins if pin in slews}
        if len(srams) != len(sram_pins):
            raise CheckError(f"{mode} at {corner}: {len(srams)} of {len(sram_pins)} SRAM clock pins "
                             f"among the clock network pins")
        worst = max(srams, key=srams.get)
        say(f"{corner} {mode} SRAM clock pins read {len(srams)}, largest slew "
            f"{srams[worst]:.1f} ps at {worst} (limit {args.sram_slew_limit:g})")
        if srams[worst] > args.sram_slew_limit:
            failures.append(f"{corner} {mode}: SRAM clock slew {srams[worst]:.1f} ps at {worst} "
                            f"over {args.sram_slew_limit:g}")
    return failures


def check_test(args, corner, sessions):
    """Each domain's mean clk_scan arrival against the core's in test mode."""
    domains, _, outside = sessions[corner, args.test_mode]
    label = f"{args.test_mode} at {corner}"
    if domains[None].registers or domains[None].srams or domains[None].blocks:
        raise CheckError(f"{label}: clock pins ahead of the first domain")
    if outside:
        raise CheckError(f"{label}: {len(outside)} {TEST_CLOCK} register clock pins "
                         f"behind no domain select, {outside[0]} among them")
    for domain, select in TEST_DOMAINS:
        if domain not in domains:
            raise CheckError(f"{label}: no {domain} domain")
        if not domains[domain].registers:
            raise CheckError(f"{label}: no register clock pin behind {select}")
        expected = len(args.instances) if domain == "core" else 0
        if len(domains[domain].blocks) != expected:
            raise CheckError(f"{label}: {len(domains[domain].blocks)} slice clock pins "
                             f"in the {domain} domain, expected {expected}")

    # Every pin of a domain counts, the slices' own with the core
    means = {}
    rows = []
    for domain, _ in TEST_DOMAINS:
        part = domains[domain]
        arrivals = [middle(times) for times in part.registers.values()]
        arrivals += [middle(times[:2]) for times in part.srams.values()]
        means[domain] = sum(arrivals) / len(arrivals)
        rows.append((domain, len(arrivals), means[domain], min(arrivals), max(arrivals)))
    core = domains["core"]
    tree = []
    for instance in args.instances:
        pin = middle(core.blocks[f"{instance}/{SLICE_PORT}"])
        tree += [middle(times) - pin for name, times in core.registers.items()
                 if part_of(name, args.instances) == instance]
    slice_slew = max(times[2] for times in core.blocks.values())

    say(f"{corner} test mode, {TEST_CLOCK} from its pin, slice clock pins at {slice_slew:.1f} ps slew "
        f"or less, slice tree {min(tree):.1f} to {max(tree):.1f} ps")
    counts = {}
    for kind in ("srams", "idle"):
        pins = [name for domain, _ in TEST_DOMAINS for name in getattr(domains[domain], kind)]
        spine = sum(1 for name in pins if part_of(name, args.instances) == "spine")
        counts[kind] = (spine, len(pins) - spine)
    say(f"{corner} test SRAM clock pins timed {counts['srams'][0]} at the top and {counts['srams'][1]} in the "
        f"slices, held idle {counts['idle'][0]} at the top and {counts['idle'][1]} in the slices")
    say(f"{'domain':<10}{'pins':>8}{'mean':>10}{'earliest':>10}{'latest':>10}")
    for domain, count, mean, low, high in rows:
        say(f"{domain:<10}{count:>8}{mean:>10.1f}{low:>10.1f}{high:>10.1f}")

    failures = []
    gaps = []
    for domain, _ in TEST_DOMAINS[1:]:
        gap = means[domain] - means["core"]
        gaps.append(f"{domain} {gap:+.1f} ps")
        if abs(gap) > args.max_test_gap:
            side = "behind" if gap > 0 else "ahead of"
            failures.append(f"{corner} test: {domain} mean {means[domain]:.1f} ps is {abs(gap):.1f} ps {side} "
                            f"the core mean {means['core']:.1f} ps, over {args.max_test_gap:g}")
    say(f"{corner} test gap to the core mean {', '.join(gaps)} (limit {args.max_test_gap:g})")
    return failures


def write_summary(out, status):
    """Keep the printed lines beside the session files, ending with the exit code."""
    with open(os.path.join(out, "summary.txt"), "w") as handle:
        handle.write("\n".join(SUMMARY + [f"clock check: exit {status}"]) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="hhd_cluster")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--slice-spef", required=True)
    parser.add_argument("--instances", nargs="+", default=[f"u_slice{index}" for index in range(4)])
    parser.add_argument("--lefs", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--libs", nargs=2, required=True, metavar=("SLOW", "FAST"))
    parser.add_argument("--sdc-dir", default="constraints")
    parser.add_argument("--sdc", nargs=2, action="append", default=[], metavar=("MODE", "FILE"),
                        help="constraints of a mode, by default TOP_MODE.sdc in --sdc-dir")
    parser.add_argument("--test-mode", default="capture", help="mode with test_mode 1 and scan_en 0")
    parser.add_argument("--sdc-files", nargs="+", required=True,
                        help="every constraint file that may set a clock-path slew limit")
    parser.add_argument("--max-insertion", type=float, default=650.0)
    parser.add_argument("--max-skew", type=float, default=120.0)
    parser.add_argument("--max-test-gap", type=float, default=100.0,
                        help="largest gap in ps between a domain's mean clk_scan arrival and the core's")
    parser.add_argument("--sram", default="fakeregfile_128x64")
    parser.add_argument("--top-srams", type=int, default=4, help="SRAM clock pins in the spine")
    parser.add_argument("--slice-srams", type=int, default=22, help="SRAM clock pins in a slice")
    # The register file's view is characterized up to this clock slew
    parser.add_argument("--sram-slew-limit", type=float, default=227.0)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=float, default=900)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    args.libs = dict(zip(("SLOW", "FAST"), args.libs))
    args.sdc = {mode: os.path.join(args.sdc_dir, f"{args.top}_{mode}.sdc") for mode in MODES} | dict(args.sdc)
    os.makedirs(args.out, exist_ok=True)
    status = run(args)
    write_summary(args.out, status)
    return status


def run(args):
    try:
        command = shlex.split(os.environ.get("CLOCK_CHECK_CMD", ""))
        if not command:
            raise CheckError("CLOCK_CHECK_CMD names no timing command")
        command.append(os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_arrivals.tcl"))
        inputs = [args.top_netlist, args.top_spef, args.slice_netlist, args.slice_spef, *args.sdc.values(),
                  *args.sdc_files, *args.lefs.split()]
        inputs += [path for libraries in args.libs.values() for path in libraries.split()]
        for path in inputs:
            if not os.path.isfile(path):
                raise CheckError(f"missing input {path}")
        if args.test_mode not in MODES or not 1 <= args.jobs <= 4:
            raise CheckError(f"test mode {args.test_mode} or --jobs {args.jobs} out of range")
        args.slew_limit = clock_path_limit(args.sdc_files)
        say(f"routed netlists with extracted parasitics, {args.top_spef} at the top and {args.slice_spef} "
            f"on {', '.join(args.instances)}")
        if args.slew_limit is None:
            say("the constraints set no clock-path slew limit, so slews are reported only")
        else:
            say(f"clock-path slew limit {args.slew_limit:g} ps")

        # Run every mode at both corners, a few sessions at a time
        sessions = {}
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = [pool.submit(run_session, args, command, corner, mode)
                       for corner in ("SLOW", "FAST") for mode in MODES]
            results = [future.result() for future in futures]
        for corner, mode, path, log_path, code, seconds in results:
            say(f"{mode} at {corner} took {seconds:.1f} s")
            if code != 0:
                raise CheckError(f"{mode} at {corner}: session ended with {code}, see {log_path}")
            clock = TEST_CLOCK if mode == args.test_mode else "core clock"
            sessions[corner, mode] = read_arrivals(path, f"{mode} at {corner}", clock)

        failures = []
        for corner in ("SLOW", "FAST"):
            found, sram_pins = check_functional(args, corner, sessions)
            failures += found
            failures += check_slews(args, corner, sessions, sram_pins)
        for corner in ("SLOW", "FAST"):
            failures += check_test(args, corner, sessions)
    except CheckError as error:
        say(f"cannot run: {error}")
        return 2

    for failure in failures:
        say(f"FAIL {failure}")
    if failures:
        return 1
    say("pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())

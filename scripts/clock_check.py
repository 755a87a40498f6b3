#!/usr/bin/env python3
"""Clock insertion, skew and test-mode balance across the top and its slices"""

import argparse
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


def read_arrivals(path, level, clock="core clock"):
    """Read one session's arrivals by domain, refusing any line it does not know."""
    if not os.path.exists(path):
        raise CheckError(f"{level}: no arrival file {path}")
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
                    raise CheckError(f"{level}: no {clock} arrival at {fields[1]}")
                else:
                    raise ValueError
            except ValueError:
                raise CheckError(f"{level}: line {number} of {path} not understood: {line.strip()}")
    if counts is None:
        raise CheckError(f"{level}: {path} ends early")
    held = tuple(sum(len(getattr(part, kind)) for part in domains.values())
                 for kind in ("registers", "srams", "blocks")) + (len(slews),)
    if counts != held:
        raise CheckError(f"{level}: {path} counts {counts} but holds {', '.join(str(count) for count in held)}")
    return domains, slews, outside


def parse_arrivals(path, level, slews_only=False):
    """Read one session's core clock arrivals."""
    domains, slews, outside = read_arrivals(path, level)
    if len(domains) > 1 or outside:
        raise CheckError(f"{level}: {path} holds test-mode domains")
    pins = domains[None]
    if not pins.registers and not slews_only:
        raise CheckError(f"{level}: no register clock pins in {path}")
    if not slews:
        raise CheckError(f"{level}: no clock pins in {path}")
    return pins.registers, pins.srams, pins.blocks, slews


def run_session(command, env, log_path, label):
    """Run one timing session; a crash or a missing result fails the check."""
    start = time.time()
    with open(log_path, "w") as log:
        result = subprocess.run(command, env=env, stdout=log, stderr=subprocess.STDOUT)
    say(f"{label} took {time.time() - start:.1f} s")
    if result.returncode != 0:
        raise CheckError(f"{label}: session ended with {result.returncode}, see {log_path}")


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


def check_corner(args, corner, command):
    name = corner.lower()
    base_env = dict(os.environ)
    top_file = os.path.join(args.out, f"top_{name}.tsv")
    slice_file = os.path.join(args.out, f"slice_{name}.tsv")
    for path in (top_file, slice_file):
        if os.path.exists(path):
            os.remove(path)

    # Top session: spine registers and the slice clock pins
    top_env = dict(base_env, ARRIVAL_CORNER=corner, ARRIVAL_DB=args.top_db,
                   MACRO_LEFS=args.top_macro_lefs, MACRO_LIBS=args.top_macro_libs[corner])
    env = dict(top_env, ARRIVAL_OUT=top_file, ARRIVAL_SDC=args.top_sdc)
    run_session(command, env, os.path.join(args.out, f"top_{name}.log"), f"top at {corner}")
    top_registers, top_srams, slice_pins, top_slews = parse_arrivals(top_file, "top")
    if len(slice_pins) != args.slices:
        raise CheckError(f"top at {corner}: {len(slice_pins)} slice clock pins, expected {args.slices}")

    # Slice session at the slowest edge that the top gives a slice
    slice_slew = max(pin[2] for pin in slice_pins.values())
    slice_env = dict(base_env, ARRIVAL_CORNER=corner, ARRIVAL_DB=args.slice_db, ARRIVAL_CLOCK_PORT=SLICE_PORT,
                     ARRIVAL_CLOCK_SLEW=f"{slice_slew:.3f}", MACRO_LEFS=args.slice_macro_lefs,
                     MACRO_LIBS=args.slice_macro_libs[corner])
    env = dict(slice_env, ARRIVAL_OUT=slice_file, ARRIVAL_SDC=args.slice_sdc)
    run_session(command, env, os.path.join(args.out, f"slice_{name}.log"), f"slice at {corner}")
    slice_registers, slice_srams, _, slice_slews = parse_arrivals(slice_file, "slice")
    for level, srams, expected in (("top", top_srams, args.top_srams), ("slice", slice_srams, args.slice_srams)):
        if len(srams) != expected:
            raise CheckError(f"{level} at {corner}: {len(srams)} SRAM clock pins, expected {expected}")

    # Add each slice's own arrivals, SRAM clock pins among them, to the
    # top's arrival at its pin
    inside_pins = list(slice_registers.values()) + [times[:2] for times in slice_srams.values()]
    inside = [middle(times) for times in inside_pins]
    inside_late = max(times[1] for times in inside_pins)
    spine_pins = list(top_registers.values()) + [times[:2] for times in top_srams.values()]
    spine = [middle(times) for times in spine_pins]
    rows = [("spine", len(spine), min(spine), max(spine),
             max(times[1] for times in spine_pins))]
    every = list(spine)
    late = rows[0][4]
    for pin, (early, late_pin, _) in sorted(slice_pins.items()):
        arrivals = [middle((early, late_pin)) + value for value in inside]
        every += arrivals
        rows.append((pin.split("/")[0], len(arrivals), min(arrivals), max(arrivals), late_pin + inside_late))
        late = max(late, late_pin + inside_late)
    insertion = late
    skew = max(every) - min(every)

    say(f"{corner}, slice clock pins at {slice_slew:.1f} ps slew or less, "
          f"slice tree {min(inside):.1f} to {max(inside):.1f} ps")

    # SRAM clock pins against the registers of their own level
    failures = []
    for level, srams, registers in (("spine", top_srams, top_registers), ("slice", slice_srams, slice_registers)):
        arrivals = [middle(times) for times in srams.values()]
        mean_registers = sum(middle(times) for times in registers.values()) / len(registers)
        worst = max(srams, key=lambda pin: srams[pin][2])
        say(f"{corner} {level} SRAM clock pins {len(srams)}, {min(arrivals):.1f} to "
              f"{max(arrivals):.1f} ps against a register mean of {mean_registers:.1f} ps, "
              f"largest slew {srams[worst][2]:.1f} ps at {worst}")
        if srams[worst][2] > args.sram_slew_limit:
            failures.append(f"{corner}: SRAM clock slew {srams[worst][2]:.1f} ps at {level} {worst} "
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

    # Clock-path slew in every mode, against the constraints' own limit
    modes = {"func": (top_slews, slice_slews)}
    if args.slew_limit is not None:
        for top_sdc, slice_sdc in zip(args.top_mode_sdcs, args.slice_mode_sdcs):
            mode = os.path.splitext(os.path.basename(top_sdc))[0].split("_")[-1]
            mode_slews = []
            for level, level_env, sdc in (("top", top_env, top_sdc), ("slice", slice_env, slice_sdc)):
                path = os.path.join(args.out, f"{level}_{name}_{mode}.tsv")
                env = dict(level_env, ARRIVAL_OUT=path, ARRIVAL_SDC=sdc, ARRIVAL_SLEWS_ONLY="1")
                run_session(command, env, path[:-4] + ".log", f"{level} slews at {corner} in {mode}")
                mode_slews.append(parse_arrivals(path, level, slews_only=True)[3])
            modes[mode] = tuple(mode_slews)
    for mode, (top_mode, slice_mode) in modes.items():
        slews = dict(top_mode)
        slews.update({f"{args.slice_name}:{pin}": value for pin, value in slice_mode.items()})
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
    return failures


def check_test_corner(args, corner, command):
    name = corner.lower()
    top_file = os.path.join(args.out, f"top_{name}_test.tsv")
    slice_file = os.path.join(args.out, f"slice_{name}_test.tsv")
    for path in (top_file, slice_file):
        if os.path.exists(path):
            os.remove(path)

    # Top session: every register clock pin sorted by its domain's select
    domain_list = " ".join(f"{domain} {select}" for domain, select in TEST_DOMAINS)
    env = dict(os.environ, ARRIVAL_CORNER=corner, ARRIVAL_DB=args.top_db, ARRIVAL_OUT=top_file,
               ARRIVAL_SDC=args.top_test_sdc, ARRIVAL_CLOCK=TEST_CLOCK, ARRIVAL_DOMAINS=domain_list,
               MACRO_LEFS=args.top_macro_lefs, MACRO_LIBS=args.top_macro_libs[corner])
    run_session(command, env, top_file[:-4] + ".log", f"top at {corner} in test mode")
    domains, _, outside = read_arrivals(top_file, "top in test mode", TEST_CLOCK)
    if domains[None].registers or domains[None].srams or domains[None].blocks:
        raise CheckError(f"top at {corner} in test mode: clock pins ahead of the first domain in {top_file}")
    if outside:
        raise CheckError(f"top at {corner} in test mode: {len(outside)} {TEST_CLOCK} register clock pins "
                         f"behind no domain select, {outside[0]} among them")
    for domain, select in TEST_DOMAINS:
        if domain not in domains:
            raise CheckError(f"top at {corner} in test mode: no {domain} domain in {top_file}")
        if not domains[domain].registers:
            raise CheckError(f"top at {corner} in test mode: no register clock pin behind {select}")
        expected = args.slices if domain == "core" else 0
        if len(domains[domain].blocks) != expected:
            raise CheckError(f"top at {corner} in test mode: {len(domains[domain].blocks)} slice clock pins "
                             f"in the {domain} domain, expected {expected}")

    # Slice session in its own test-mode constraints
    slice_pins = domains["core"].blocks
    slice_slew = max(pin[2] for pin in slice_pins.values())
    env = dict(os.environ, ARRIVAL_CORNER=corner, ARRIVAL_DB=args.slice_db, ARRIVAL_OUT=slice_file,
               ARRIVAL_SDC=args.slice_test_sdc, ARRIVAL_CLOCK=TEST_CLOCK, ARRIVAL_CLOCK_PORT=SLICE_PORT,
               ARRIVAL_CLOCK_SLEW=f"{slice_slew:.3f}", MACRO_LEFS=args.slice_macro_lefs,
               MACRO_LIBS=args.slice_macro_libs[corner])
    run_session(command, env, slice_file[:-4] + ".log", f"slice at {corner} in test mode")
    slice_domains, _, _ = read_arrivals(slice_file, "slice in test mode", TEST_CLOCK)
    inside_part = slice_domains[None]
    if len(slice_domains) > 1 or inside_part.blocks:
        raise CheckError(f"slice at {corner} in test mode: {slice_file} holds domains or blocks")
    if not inside_part.registers:
        raise CheckError(f"slice at {corner} in test mode: no register clock pins in {slice_file}")

    # Add each slice's own arrivals to the top's arrival at its pin
    inside = [middle(times) for times in inside_part.registers.values()]
    inside += [middle(times[:2]) for times in inside_part.srams.values()]
    means = {}
    rows = []
    for domain, _ in TEST_DOMAINS:
        part = domains[domain]
        arrivals = [middle(times) for times in part.registers.values()]
        arrivals += [middle(times[:2]) for times in part.srams.values()]
        for times in part.blocks.values():
            arrivals += [middle(times[:2]) + value for value in inside]
        means[domain] = sum(arrivals) / len(arrivals)
        rows.append((domain, len(arrivals), means[domain], min(arrivals), max(arrivals)))

    say(f"{corner} test mode, {TEST_CLOCK} from its pin, slice clock pins at {slice_slew:.1f} ps slew "
        f"or less, slice tree {min(inside):.1f} to {max(inside):.1f} ps")
    idle = sum(len(domains[domain].idle) for domain, _ in TEST_DOMAINS)
    srams = sum(len(domains[domain].srams) for domain, _ in TEST_DOMAINS)
    say(f"{corner} test SRAM clock pins timed {srams} at the top and {len(inside_part.srams)} in a slice, "
        f"held idle {idle} at the top and {len(inside_part.idle)} in a slice")
    say(f"{'domain':<10}{'pins':>8}{'mean':>10}{'earliest':>10}{'latest':>10}")
    for domain, count, mean, low, high in rows:
        say(f"{domain:<10}{count:>8}{mean:>10.1f}{low:>10.1f}{high:>10.1f}")

    # Each domain's mean against the core's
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
    parser.add_argument("--top-db", required=True)
    parser.add_argument("--top-sdc", required=True)
    parser.add_argument("--top-macro-lefs", required=True)
    parser.add_argument("--top-macro-libs", nargs=2, required=True, metavar=("SLOW", "FAST"))
    parser.add_argument("--slice-db", required=True)
    parser.add_argument("--slice-sdc", required=True)
    parser.add_argument("--slice-macro-lefs", required=True)
    parser.add_argument("--slice-macro-libs", nargs=2, required=True, metavar=("SLOW", "FAST"))
    parser.add_argument("--slice-name", default="hhd_slice")
    parser.add_argument("--slices", type=int, default=4)
    parser.add_argument("--top-mode-sdcs", nargs="*", default=[])
    parser.add_argument("--slice-mode-sdcs", nargs="*", default=[])
    parser.add_argument("--top-test-sdc", required=True, help="top constraints with test_mode 1")
    parser.add_argument("--slice-test-sdc", required=True, help="slice constraints with test_mode 1")
    parser.add_argument("--sdc-files", nargs="+", required=True)
    parser.add_argument("--max-insertion", type=float, default=650.0)
    parser.add_argument("--max-skew", type=float, default=120.0)
    parser.add_argument("--max-test-gap", type=float, default=100.0,
                        help="largest gap in ps between a domain's mean clk_scan arrival and the core's")
    parser.add_argument("--sram", default="fakeregfile_128x64")
    parser.add_argument("--top-srams", type=int, default=4, help="SRAM clock pins in the spine")
    parser.add_argument("--slice-srams", type=int, default=22, help="SRAM clock pins in a slice")
    # The register file's view is characterized up to this clock slew
    parser.add_argument("--sram-slew-limit", type=float, default=227.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    args.top_macro_libs = dict(zip(("SLOW", "FAST"), args.top_macro_libs))
    args.slice_macro_libs = dict(zip(("SLOW", "FAST"), args.slice_macro_libs))
    os.makedirs(args.out, exist_ok=True)
    status = run(args)
    write_summary(args.out, status)
    return status


def run(args):
    try:
        os.environ["ARRIVAL_SRAM"] = args.sram
        command = shlex.split(os.environ.get("CLOCK_CHECK_CMD", ""))
        if not command:
            raise CheckError("CLOCK_CHECK_CMD names no timing command")
        command.append(os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_arrivals.tcl"))
        for path in (args.top_db, args.slice_db, args.top_sdc, args.slice_sdc, args.top_test_sdc,
                     args.slice_test_sdc, *args.sdc_files,
                     *args.top_mode_sdcs, *args.slice_mode_sdcs):
            if not os.path.exists(path):
                raise CheckError(f"missing input {path}")
        if len(args.top_mode_sdcs) != len(args.slice_mode_sdcs):
            raise CheckError("give one slice constraint file for each further mode of the top")
        args.slew_limit = clock_path_limit(args.sdc_files)
        if args.slew_limit is None:
            say("the constraints set no clock-path slew limit, so slews are reported only")
        else:
            say(f"clock-path slew limit {args.slew_limit:g} ps")

        failures = []
        for corner in ("SLOW", "FAST"):
            failures += check_corner(args, corner, command)
        for corner in ("SLOW", "FAST"):
            failures += check_test_corner(args, corner, command)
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

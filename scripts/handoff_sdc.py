#!/usr/bin/env python3
"""Hand-off constraints without the sign-off helper"""

import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys
import threading
import time

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "handoff_sdc.tcl")
HELPER = re.compile(r"^\s*source\s|-reference_pin|at_mean_arrival|mean_clock_arrival|/opt/signoff")
TOLERANCE_PS = 0.002
PRINT_LOCK = threading.Lock()


def say(text):
    with PRINT_LOCK:
        print(text, flush=True)


def pairs(items, what):
    found = {}
    for item in items:
        name, sep, value = item.partition("=")
        if not sep or not name or not value:
            sys.exit(f"handoff sdc: {what} '{item}' is not NAME=VALUE")
        found[name] = value
    return found


def run_session(args, step, label, sdc, libraries, table, out=None, title=None):
    """Run one timing session and return its exit status or the reason it stopped."""
    env = dict(os.environ)
    env.update({
        "HANDOFF_STEP": step,
        "HANDOFF_LABEL": label,
        "HANDOFF_LEFS": args.lefs,
        "HANDOFF_LIBS": libraries,
        "HANDOFF_DB": args.db,
        "HANDOFF_SPEF": args.spef,
        "HANDOFF_SDC": sdc,
        "HANDOFF_TABLE": table,
    })
    if out:
        env.update({"HANDOFF_OUT": out, "HANDOFF_TITLE": title})
    log_path = f"{table}.log"
    if os.path.exists(table):
        os.remove(table)
    command = shlex.split(args.command) + [SCRIPT]
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, env=env, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
        code = result.returncode
    except subprocess.TimeoutExpired:
        code = "time-out"
    except OSError as error:
        code = f"not started ({error})"
    if code != 0:
        return f"{step} session ended with {code}, see {log_path}"
    if not os.path.exists(table):
        return f"{step} session wrote no {table}, see {log_path}"
    return None


def read_table(path):
    """Map (port, direction, clock, edge) to the four times of one session."""
    times = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 8:
                raise ValueError(f"{path}:{number}: unread line '{line.strip()}'")
            times[tuple(fields[:4])] = fields[4:]
    if not times:
        raise ValueError(f"{path} holds no port")
    return times


def differences(original, written):
    """List the ports whose times differ, and the largest difference in ps."""
    found = []
    largest = 0.0
    for key in sorted(set(original) | set(written)):
        if key not in written or key not in original:
            side = "the written file" if key not in written else "the project's constraints"
            found.append(f"{' '.join(key)}: missing with {side}")
            continue
        for value, other, column in zip(original[key], written[key], ("rise min", "rise max", "fall min", "fall max")):
            if value == other:
                continue
            try:
                gap = abs(float(value) - float(other))
            except ValueError:
                found.append(f"{' '.join(key)} {column}: {value} against {other}")
                continue
            largest = max(largest, gap)
            if gap > TOLERANCE_PS:
                found.append(f"{' '.join(key)} {column}: {value} against {other} ps")
    return found, largest


def check_text(path):
    """Return the first line of the written file that still needs the helper."""
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith("#") and HELPER.search(line):
                return f"{path}:{number} still needs the helper: {line.strip()}"
    return None


def handle(args, mode, sdc, corner, libraries):
    label = f"{args.level} {mode} {corner}"
    name = f"{args.level}_{mode}_{corner}"
    out = os.path.join(args.out, f"{name}.sdc")
    original = os.path.join(args.work, f"{name}.project.tsv")
    written = os.path.join(args.work, f"{name}.handoff.tsv")
    title = f"{args.title}, {mode} mode, {corner.upper()}"
    start = time.time()
    say(f"handoff sdc: {label} started")
    problem = run_session(args, "write", label, sdc, libraries, original, out, title)
    if not problem and args.append:
        with open(args.append) as extra, open(out, "a") as target:
            target.write(extra.read())
    if not problem:
        problem = check_text(out)
    if not problem:
        problem = run_session(args, "read", label, out, libraries, written)
    if problem:
        say(f"handoff sdc: {label} FAIL, {problem}")
        return False
    try:
        found, largest = differences(read_table(original), read_table(written))
    except ValueError as error:
        say(f"handoff sdc: {label} FAIL, {error}")
        return False
    ports = len({key[0] for key in read_table(original)})
    seconds = time.time() - start
    if found:
        listed = "\n".join(f"  {line}" for line in found[:20])
        say(f"handoff sdc: {label} FAIL, {len(found)} differences between the project's constraints and {out}:\n{listed}")
        return False
    say(f"handoff sdc: {label} PASS, {ports} ports read alike from {out} "
        f"(largest difference {largest:.3f} ps, {seconds:.0f} s)")
    return True


def main():
    parser = argparse.ArgumentParser(description="Write each mode's constraints with the port budgets as numbers")
    parser.add_argument("--command", required=True, help="timing tool command line, the script is appended")
    parser.add_argument("--level", required=True)
    parser.add_argument("--title", required=True, help="first words of each file's title")
    parser.add_argument("--db", required=True, help="routed database")
    parser.add_argument("--spef", required=True)
    parser.add_argument("--lefs", required=True)
    parser.add_argument("--corner", action="append", required=True, help="NAME=LIBERTY FILES")
    parser.add_argument("--mode", action="append", required=True, help="NAME=SDC")
    parser.add_argument("--out", required=True, help="folder for the written constraints")
    parser.add_argument("--work", required=True, help="folder for the port tables and logs")
    parser.add_argument("--modes", nargs="+", help="only these modes")
    parser.add_argument("--corners", nargs="+", help="only these corners")
    parser.add_argument("--append", help="constraints added to every written file before it is read back")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    corners = pairs(args.corner, "corner")
    modes = pairs(args.mode, "mode")
    for chosen, known, what in ((args.modes, modes, "mode"), (args.corners, corners, "corner")):
        for name in chosen or []:
            if name not in known:
                sys.exit(f"handoff sdc: no {what} {name}")
        for name in list(known):
            if chosen and name not in chosen:
                del known[name]
    for path in [args.db, args.spef, *modes.values(), *args.lefs.split(), *" ".join(corners.values()).split()]:
        if not os.path.exists(path):
            print(f"handoff sdc: FAIL, {path} is missing")
            return 1
    os.makedirs(args.out, exist_ok=True)
    os.makedirs(args.work, exist_ok=True)

    jobs = [(mode, sdc, corner, libraries) for mode, sdc in modes.items() for corner, libraries in corners.items()]
    print(f"handoff sdc: {args.level}, {len(jobs)} sessions of {len(modes)} modes and {len(corners)} corners, "
          f"{args.jobs} at a time", flush=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda job: handle(args, *job), jobs))
    failed = results.count(False)
    print(f"handoff sdc: {args.level}: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

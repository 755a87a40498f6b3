#!/usr/bin/env python3
"""Routed layout gate"""

import argparse
import re
import sys


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        print(f"check_routed: FAIL, cannot read {path}: {error}")
        sys.exit(2)


def pending_keys(path):
    keys = set()
    try:
        with open(path) as handle:
            for line in handle:
                line = line.strip()
                if line and not line.startswith("#"):
                    keys.add(line.split()[0])
    except FileNotFoundError:
        pass
    return keys


parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--reports", required=True)
parser.add_argument("--pending", default="tb/pending")
parser.add_argument("--scenes", nargs="+", default=["slow", "fast"], help="scenes that the report must give")
args = parser.parse_args()

# Read the stage report and the router's violations
report = read(f"{args.reports}/5_route.rpt")
violations = len(re.findall(r"violation type", read(f"{args.reports}/5_route_drc.rpt")))
corners = re.findall(
    r"^corner (\w+): setup (-?[\d.]+), tns (-?[\d.]+), hold (-?[\d.]+), hold tns (-?[\d.]+)$",
    report, re.M)
if not corners:
    print(f"check_routed: FAIL, no corner lines in {args.reports}/5_route.rpt")
    sys.exit(2)
missing = [scene for scene in args.scenes if scene not in {name for name, *_ in corners}]
if missing:
    print(f"check_routed: FAIL, corners {[name for name, *_ in corners]} without {', '.join(missing)}")
    sys.exit(2)

# Compare each figure with its limit, unless the pending list names it
listed = pending_keys(args.pending)
failures = 0


def judge(key, ok, text):
    global failures
    if ok:
        print(f"PASS {key}: {text}")
    elif key in listed:
        print(f"OPEN {key}: {text} (listed in {args.pending})")
    else:
        print(f"FAIL {key}: {text}")
        failures += 1


for name, setup, tns, hold, hold_tns in corners:
    judge(f"routed_setup_{args.level}_{name}", float(setup) >= 0, f"setup {setup} ps, tns {tns} ps")
    judge(f"routed_hold_{args.level}_{name}", float(hold) >= 0, f"hold {hold} ps, tns {hold_tns} ps")
judge(f"routed_drc_{args.level}", violations == 0, f"{violations} router violations")

print(f"check_routed: {args.level} {'FAIL' if failures else 'PASS'}, {failures} unlisted misses")
sys.exit(1 if failures else 0)

#!/usr/bin/env python3
"""IR drop across both levels"""

import argparse
import csv
import json
import os
import sys

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


class InputError(Exception):
    pass


def read_voltages(path):
    """Read a sign-off voltage file and refuse any row it does not understand."""
    if not os.path.isfile(path):
        raise InputError(f"no voltage file {path}")
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != HEADER:
            raise InputError(f"{path} starts with {header}, not {','.join(HEADER)}")
        for number, row in enumerate(reader, 2):
            try:
                if len(row) != len(HEADER):
                    raise ValueError
                rows.append((row[0], row[1], float(row[5])))
            except ValueError:
                raise InputError(f"line {number} of {path} not understood: {','.join(row)}")
    if not rows:
        raise InputError(f"{path} holds no voltage")
    return rows


def drop_volts(voltage, ground, supply):
    return voltage if ground else supply - voltage


def run_name(folder):
    """Name the sign-off run that wrote an ir folder, from its report."""
    report = os.path.join(os.path.dirname(os.path.normpath(folder)), "report.json")
    try:
        with open(report) as handle:
            data = json.load(handle)
        return f"{data['name']} ({report})"
    except (OSError, ValueError, KeyError):
        raise InputError(f"no readable sign-off report {report} beside {folder}")


parser = argparse.ArgumentParser()
parser.add_argument("--top-dir", required=True, help="the top's sign-off ir folder")
parser.add_argument("--slice-dir", required=True, help="the slice's sign-off ir folder")
parser.add_argument("--instances", nargs="+", default=[f"u_slice{index}" for index in range(4)])
parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
parser.add_argument("--ground", nargs="+", default=["VSS"])
parser.add_argument("--analog-rail", default="VDDA")
parser.add_argument("--analog-instance", default="u_pll")
parser.add_argument("--supply", type=float, default=0.7)
parser.add_argument("--limit-pct", type=float, default=3.0)
parser.add_argument("--analog-limit-pct", type=float, default=2.0)
args = parser.parse_args()

failures = 0
lines = []


def judge(ok, text):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {text}")
    if not ok:
        failures += 1


try:
    print(f"ir sum: top from {run_name(args.top_dir)}")
    print(f"ir sum: slice from {run_name(args.slice_dir)}")

    # Add the slice's own worst drop to the top's drop at each slice instance
    for rail in args.rails:
        ground = rail in args.ground
        top = read_voltages(os.path.join(args.top_dir, f"{rail}.voltage.csv"))
        inner = read_voltages(os.path.join(args.slice_dir, f"{rail}.voltage.csv"))
        worst_inner = max(inner, key=lambda row: drop_volts(row[2], ground, args.supply))
        inner_drop = drop_volts(worst_inner[2], ground, args.supply)
        print(f"ir sum: {rail} slice worst {1000 * inner_drop:.2f} mV at {worst_inner[0]}")
        for instance in args.instances:
            found = [row for row in top if row[0] == instance and row[1] == rail]
            if len(found) != 1:
                raise InputError(f"{len(found)} rows of {instance} {rail} in the top's {rail}.voltage.csv, not 1")
            top_drop = drop_volts(found[0][2], ground, args.supply)
            total = top_drop + inner_drop
            percent = 100 * total / args.supply
            lines.append((rail, instance, top_drop, inner_drop, total, percent))
            judge(percent <= args.limit_pct,
                  f"ir_sum_{rail}_{instance}: top {1000 * top_drop:.2f} mV + slice {1000 * inner_drop:.2f} mV"
                  f" = {1000 * total:.2f} mV, {percent:.2f}% of {args.supply} V against {args.limit_pct}%")

    # The PLL has no grid of its own, so its rail's drop is the top's at its pin
    analog = read_voltages(os.path.join(args.top_dir, f"{args.analog_rail}.voltage.csv"))
    found = [row for row in analog if row[0] == args.analog_instance and row[1] == args.analog_rail]
    if len(found) != 1:
        raise InputError(f"{len(found)} rows of {args.analog_instance} {args.analog_rail}, not 1")
    analog_drop = drop_volts(found[0][2], False, args.supply)
    percent = 100 * analog_drop / args.supply
    lines.append((args.analog_rail, args.analog_instance, analog_drop, 0.0, analog_drop, percent))
    judge(percent <= args.analog_limit_pct,
          f"ir_sum_{args.analog_rail}_{args.analog_instance}: top {1000 * analog_drop:.2f} mV,"
          f" {percent:.2f}% of {args.supply} V against {args.analog_limit_pct}%")
except InputError as error:
    print(f"FAIL ir_sum: {error}")
    sys.exit(1)

# Print the table
print(f"{'rail':<5} {'instance':<9} {'top mV':>7} {'slice mV':>8} {'sum mV':>7} {'sum %':>6}")
for rail, instance, top_drop, inner_drop, total, percent in lines:
    print(f"{rail:<5} {instance:<9} {1000 * top_drop:7.2f} {1000 * inner_drop:8.2f} {1000 * total:7.2f} {percent:6.2f}")
print(f"ir sum: {'FAIL' if failures else 'PASS'}, {failures} over the limit")
sys.exit(1 if failures else 0)

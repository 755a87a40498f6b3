#!/usr/bin/env python3
"""Power tables of the integration notes"""

import argparse
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_units  # noqa: E402
from power_units import fail, read_config  # noqa: E402

CORNERS = {"TT": "TT, 0.7 V, 25 C", "SS": "SS, 0.63 V, 100 C", "FF": "FF, 0.77 V, 0 C"}
THRESHOLDS = ("SLVT", "LVT", "RVT")
WORDS = ["no", "one", "two", "three", "four", "five", "six", "seven", "eight", "nine", "ten", "eleven", "twelve"]
SLICE_UNITS = [
    ("hash", "hash (``u_hash``)"),
    ("bit array", "bit array (``u_bitarray``)"),
    ("row 0", "sketch row 0 (``g_row[0].u_row``)"),
    *[(f"row {index}", f"sketch row {index}") for index in range(1, 7)],
    ("candidate table", "candidate table (``u_candidates``)"),
    ("recovery", "recovery (``u_recovery``)"),
    ("statistics", "statistics (``u_stats``)"),
    ("weight", "weight (``u_weight``)"),
    ("slice top", "pipeline and settings registers of ``hhd_slice`` itself"),
    ("clock tree", "clock tree buffers"),
    ("between blocks and ports", "buffers between the ports only"),
]
TOP_UNITS = [
    ("slice", "four slices (``u_slice0`` to ``u_slice3``)"),
    ("ingress", "ingress (``u_ingress0`` to ``u_ingress3``)"),
    ("merge", "merge (``u_merge``)"),
    ("report queue", "report queue (``u_queue``)"),
    ("register port", "register port (``u_regport``)"),
    ("window timer", "window timer (``u_timer``)"),
    ("PLL control", "PLL control (``u_pll_ctrl``)"),
    ("clock root", "clock root and ``clk_core_out`` select"),
    ("clock tree", "clock tree buffers"),
    ("PLL", "PLL (``u_pll``)"),
    ("between blocks and ports", "buffers between the slices, the PLL and the ports only"),
]
FILL = "fill and taps"


def say(text):
    print(f"power tables: {text}", flush=True)


def count(value):
    return WORDS[value] if value < len(WORDS) else f"{value:,}"


def figure(value):
    return f"{value:.3f}" if abs(value) < 0.1 else f"{value:.2f}"


def share(value):
    return f"{value:.1f}%" if value >= 0.1 else f"{value:.1g}%"


# Workload
def read_workload(check_dir):
    """Read the offered load, core clock and bench rate from the log of the power check's simulation."""
    path = Path(check_dir) / "activity" / "run.log"
    if not path.is_file():
        fail(f"missing log {path}")
    patterns = {
        "offered": r"(?:.*ns\s+)?(?:pairs offered (\d+), accepted \d+, processed (\d+)|(\d+) pairs offered, (\d+) processed.*)",
        "rate": r"FIGURE pair_rate_mpps ([0-9.]+)",
        "clock": r"SIGNOFF clock (\w+) ([0-9.]+) (\d+)",
        "ready": r"\s*([0-9.]+) ns\s+core ready.*",
        "streams": r"\s*[0-9.]+ ns\s+(\w+) streams at one descriptor per (\w+) cycle",
        "pass": r"BENCH PASS",
    }
    found = {"clock": {}}
    for line in path.read_text().splitlines():
        for key, pattern in patterns.items():
            match = re.fullmatch(pattern, line)
            if match:
                if key == "clock":
                    found["clock"][match.group(1)] = float(match.group(2))
                else:
                    found[key] = [group for group in match.groups() if group is not None]
    for key in ("offered", "rate", "pass"):
        if key not in found:
            fail(f"{path} has no {key} line, so the workload is not known")
    if not found["clock"]:
        fail(f"{path} has no SIGNOFF clock line")
    say(f"read {path}")
    return found


def goal_of(config_path):
    """Return the power goal of a level from its sign-off configuration or the files that it includes."""
    config = read_config(config_path)
    goals = list(config.get("goal", []))
    includes = config.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        goals += read_config(include).get("goal", [])
    limits = [goal["max"] for goal in goals if goal.get("figure") == "power_mw" and "max" in goal]
    if not limits:
        fail(f"{config_path} sets no power_mw goal")
    return min(limits)


# Writing
def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" if cell != "" else "     -" for cell in row[1:]]
    return lines + [""]


def section(name, lines):
    return [f".. begin {name}", ""] + lines + [f".. end {name}", ""]


def macro_counts(result):
    """Name the macros that carry a count, by kind, as 'four slices, two SRAMs, the PLL'."""
    names = {"fakeregfile_128x64": "SRAM", "hhd_slice": "slice", "hhd_pll": "PLL"}
    kinds = {}
    for name, row in result["table"].items():
        if result["added"][name]:
            if row[0] not in names:
                fail(f"no name for the macro {row[0]} of {name}")
            kinds[names[row[0]]] = kinds.get(names[row[0]], 0) + 1
    order = ["slice", "SRAM", "PLL"]
    return ", ".join("the PLL" if kind == "PLL" and kinds[kind] == 1 else f"{count(kinds[kind])} {kind}s"
                     for kind in order if kind in kinds)


def kind_table(levels, title):
    slice_result, top_result = levels["slice"]["result"], levels["top"]["result"]
    rows = []
    for label, key in [("total, estimated", None), ("internal, from Liberty, estimated", "internal"),
                       ("switching, from Liberty, estimated", "switching"),
                       ("leakage, from Liberty, estimated", "leakage")]:
        rows.append([label] + [f"{figure(result['total'] if key is None else result['kinds'][key])} mW"
                               for result in (slice_result, top_result)])
    rows.append(["counts added to macros, estimated"] +
                [f"{figure(sum(result['added'].values()))} mW ({macro_counts(result)})"
                 for result in (slice_result, top_result)])
    for label, group in [("clock tree cells", "clock"), ("registers", "sequential"),
                         ("other standard cells", "combinational"), ("macros, with their counts, estimated", "macro")]:
        rows.append([label] + [f"{figure(result['groups'][group])} mW" for result in (slice_result, top_result)])
    rows.append(["sign-off target"] + [f"at most {levels[level]['goal']:g} mW" for level in ("slice", "top")])

    # Workload and load of each level
    cells = []
    for level in ("slice", "top"):
        workload = levels[level]["workload"]
        length = levels[level]["result"]["figures"]["workload_ns"]
        text = f"{length:,.1f} ns"
        if "ready" in workload:
            ready = float(workload["ready"][0])
            text += f", core clock running from {ready:,.1f} ns ({100 * (length - ready) / length:.1f}% of the run)"
        elif len(workload["clock"]) == 1:
            period = next(iter(workload["clock"].values()))
            text += f", {round(length / period):,} core cycles"
        cells.append(text)
    rows.append(["workload"] + cells)
    cells = []
    for level in ("slice", "top"):
        workload = levels[level]["workload"]
        offered = int(workload["offered"][0])
        length = levels[level]["result"]["figures"]["workload_ns"]
        if "streams" in workload:
            streams, clock = workload["streams"]
            period = workload["clock"].get(clock)
            if period is None:
                fail(f"the workload of {level} gives no period of {clock}")
            text = (f"{streams} streams at one descriptor per ``{clock}`` cycle ({period:g} ns), "
                    f"{offered:,} pairs offered")
        else:
            period = next(iter(workload["clock"].values()))
            cycles = round(length / period)
            text = f"{offered:,} pairs in {cycles:,} cycles ({100 * offered / cycles:.1f}% of the cycles)"
        rate = float(workload["rate"][0])
        rate_text = f"{rate:,.0f}" if rate.is_integer() else f"{rate:,.1f}"
        cells.append(f"{text}, {rate_text} M pairs/s measured by the bench")
    rows.append(["offered load"] + cells)
    return list_table(title, ["Figure", "Slice", "Top with four slices"], rows)


def unit_rows(result, labels, macros_header):
    """Rows of power by unit in a fixed order, with numbered units of one kind in one row."""
    sums, total = result["units"], result["total"]
    merged = {}
    for unit, entry in sums.items():
        if unit == FILL:
            continue
        base, _, index = unit.rpartition(" ")
        key = unit if unit in dict(labels) else base if index.isdigit() and base in dict(labels) else None
        if key is None:
            fail(f"no row for the unit {unit} of {result['top']}")
        merged.setdefault(key, []).append(entry)
    rows = []
    for key, label in labels:
        entries = merged.get(key)
        if not entries:
            continue
        instances = [entry["macros cells"] + entry["named cells"] + entry["joined cells"] for entry in entries]
        macros = sum(entry["macros"] for entry in entries)
        logic = [entry["named"] + entry["joined"] for entry in entries]
        unit_total = macros + sum(logic)
        listed = len(entries) > 1 and any(logic)
        rows.append([label,
                     ", ".join(f"{value:,}" for value in instances) if listed else f"{sum(instances):,}",
                     figure(macros) if macros else "",
                     ", ".join(figure(value) for value in logic) if listed else figure(sum(logic)) if any(logic) else "",
                     figure(unit_total), share(100 * unit_total / total)])
    fill = sums.get(FILL, {})
    instances = sum(sum(entry["macros cells"] + entry["named cells"] + entry["joined cells"] for entry in entries)
                    for entries in merged.values())
    macros = sum(entry["macros"] for entries in merged.values() for entry in entries)
    logic = sum(entry["named"] + entry["joined"] for entries in merged.values() for entry in entries)
    if abs(macros + logic - total) > 1e-3:
        fail(f"the units of {result['top']} sum to {macros + logic:.4f} mW, not {total:.4f} mW")
    rows.append(["total", f"{instances:,}, with {fill.get('named cells', 0):,} fill and tap cells", figure(macros),
                 figure(logic), figure(total), "100%"])
    return list_table(macros_header[0], ["Unit", "Instances", macros_header[1], "Logic (mW)", "Total (mW)", "Share"],
                      rows)


def clock_table(levels, title):
    columns = []
    for level in ("slice", "top"):
        result = levels[level]["result"]
        tree, groups, enables, gates = result["tree"], result["groups"], result["enables"], result["gates"]
        flops = result["flops"]
        buffers = tree.get("buffers and inverters", [0, 0.0, 0.0, 0.0])
        clock_gates = tree.get("clock gates", [0, 0.0, 0.0, 0.0])
        selects = tree.get("selects")
        gated = sum(len(names) for names in gates.values())
        weighted = sum(enables[gate] * len(names) for gate, names in gates.items()) / max(gated, 1)
        sram_enables = [enables[gate] for gate in result["sram_gates"]]
        borrowed = sum(result["borrowed"].values())
        columns.append([
            f"{figure(sum(buffers[1:]))} mW ({buffers[0]:,} cells)",
            f"{figure(sum(clock_gates[1:]))} mW ({clock_gates[0]:,} gates, {len(result['sram_gates'])} of them "
            f"at SRAM ports)",
            f"{figure(sum(selects[1:]))} mW ({selects[0]:,} cells)" if selects else "",
            f"{figure(groups['clock'])} mW ({sum(entry[0] for entry in tree.values()):,} cells)",
            f"{figure(buffers[2])} mW in buffers and inverters, {figure(clock_gates[2])} mW in clock gates",
            f"{figure(result['clock_pins'])} mW of the {figure(groups['sequential'])} mW of the registers",
            f"{result['quiet']:,} registers, spread {result['spread']:.1f}% within a cell type, "
            f"{borrowed:,} registers on a borrowed energy",
            f"{figure(result['sram_clock_pins'])} mW ({count(len(result['srams']))} SRAMs)",
            f"{gated:,} of {len(flops):,} ({100 * gated / len(flops):.1f}%)",
            f"{len(gates):,}",
            f"{100 * sum(enables.values()) / max(len(enables), 1):.1f}%, or {100 * weighted:.1f}% weighted by the "
            f"registers behind each gate",
            f"{100 * sum(sram_enables) / len(sram_enables):.1f}%" if sram_enables else "",
            f"{sum(1 for value in enables.values() if value == 0):,}",
        ])
    labels = ["buffers and inverters of the tree", "clock gates", "clock selects",
              "tree cells, the check's clock power", "switching of the tree cells, with the wires and pins they drive",
              "register clock pins, estimated", "registers with still data that give the clock pin energy",
              "SRAM clock pins, from the SRAM view, estimated", "registers behind a clock gate",
              "gates with registers behind them", "mean enable of the gates", "mean enable of the SRAM port gates",
              "gates never enabled"]
    rows = [[label, slice_cell, top_cell] for label, slice_cell, top_cell in zip(labels, *columns)]
    return list_table(title, ["Part", "Slice", "Top without the slices"], rows)


def leakage_table(levels, title):
    slice_result, top_result = levels["slice"]["result"], levels["top"]["result"]
    slices = sum(1 for row in top_result["table"].values() if row[0] == "hhd_slice")
    rows = []
    for corner, label in CORNERS.items():
        row = [label]
        sums = []
        for result in (slice_result, top_result):
            shares = result["leakage"]["TT, check" if corner == "TT" else corner]
            cells = sum(shares[vt] for vt in THRESHOLDS)
            everything = sum(shares.values())
            sums.append(everything)
            row += [f"{everything:.2f}, {shares['macro']:.2f}, {cells:.2f} mW",
                    ", ".join(f"{100 * shares[vt] / cells:.1f}%" for vt in THRESHOLDS)]
        row.append(f"{sums[1] + slices * sums[0]:.2f} mW")
        rows.append(row)
    row = ["share of the cell count"]
    for result in (slice_result, top_result):
        counts = result["threshold_counts"]
        cells = sum(counts[vt] for vt in THRESHOLDS)
        row += ["", ", ".join(f"{100 * counts[vt] / cells:.1f}%" for vt in THRESHOLDS)]
    rows.append(row + [""])
    return list_table(title, ["Corner", "Slice: all, SRAMs, cells", "Slice cells: SLVT, LVT, RVT",
                              "Top without the slices: all, macros, cells", "Top cells: SLVT, LVT, RVT", "Cluster"],
                      rows)


def check_leakage(result, path):
    """The TT leakage run must give the check's own leakage."""
    shares = result["leakage"].get("TT")
    if shares is None:
        fail(f"no TT leakage of {result['top']} to compare with the check")
    check = sum(result["leakage"]["TT, check"].values())
    rerun = sum(shares.values())
    if abs(rerun - check) > 1e-3 * check:
        fail(f"TT leakage of {result['top']} in {path} is {rerun:.4f} mW, the check gives {check:.4f} mW")
    say(f"TT leakage of {result['top']} {rerun:.4f} mW, the check gives {check:.4f} mW")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice", required=True, help="sign-off folder of the slice")
    parser.add_argument("--top", required=True, help="sign-off folder of the top")
    parser.add_argument("--slice-config", required=True)
    parser.add_argument("--top-config", required=True)
    parser.add_argument("--slice-leakage", action="append", default=[], help="CORNER=TSV of the slice")
    parser.add_argument("--top-leakage", action="append", default=[], help="CORNER=TSV of the top")
    parser.add_argument("--slice-run", required=True)
    parser.add_argument("--top-run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the small inputs first
    levels = {}
    for level, folder, config, leakage in (("slice", args.slice, args.slice_config, args.slice_leakage),
                                           ("top", args.top, args.top_config, args.top_leakage)):
        corners = sorted(entry.partition("=")[0] for entry in leakage)
        if corners != sorted(CORNERS):
            fail(f"the {level} needs leakage at {', '.join(CORNERS)}, given {', '.join(corners) or 'none'}")
        for entry in leakage:
            if not Path(entry.partition("=")[2]).is_file():
                fail(f"missing leakage table {entry.partition('=')[2]}")
        levels[level] = {"workload": read_workload(folder), "goal": goal_of(config)}

    # Sum both levels
    for level, folder, config, leakage, blocks in (
            ("slice", args.slice, args.slice_config, args.slice_leakage, []),
            ("top", args.top, args.top_config, args.top_leakage, [f"hhd_slice={args.slice}"])):
        say(f"summing the {level} from {folder}")
        result = power_units.summarize(folder, config, blocks, leakage)
        if result["top"] != ("hhd_slice" if level == "slice" else "hhd_cluster"):
            fail(f"{folder} is a check of {result['top']}, not of the {level}")
        check_leakage(result, folder)
        levels[level]["result"] = result

    # Write every table between its markers
    runs = f"runs {args.slice_run} and {args.top_run}, commit {args.commit}"
    lines = [f".. Generated by scripts/power_tables.py (make power-tables) from the sign-off power checks of",
             f".. runs {args.slice_run} and {args.top_run} (commit {args.commit}) and their leakage at each corner.",
             ".. Run make power-tables to rewrite it.", ""]
    lines += section("power by kind", kind_table(levels, f"Power of each level at TT in the functional mode ({runs})"))
    lines += section("slice power by unit", unit_rows(
        levels["slice"]["result"], SLICE_UNITS,
        (f"Slice power by unit (run {args.slice_run}, commit {args.commit}); totals with an SRAM are estimates",
         "SRAMs, estimated (mW)")))
    lines += section("top power by unit", unit_rows(
        levels["top"]["result"], TOP_UNITS,
        (f"Top power by unit (run {args.top_run}, commit {args.commit}); totals with a slice, an SRAM or the PLL "
         f"are estimates", "Macros, estimated (mW)")))
    lines += section("clock power", clock_table(levels, f"Clock power and clock gating ({runs})"))
    lines += section("leakage", leakage_table(
        levels, f"Leakage by corner and threshold ({runs}); SRAM and PLL figures and the sums with them are estimates"))
    temporary = f"{args.out}.partial"
    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    with open(temporary, "w") as handle:
        handle.write("\n".join(lines).rstrip("\n") + "\n")
    os.replace(temporary, args.out)
    say(f"slice {levels['slice']['result']['total']:.3f} mW, top {levels['top']['result']['total']:.3f} mW, "
        f"written to {args.out}")


if __name__ == "__main__":
    main()

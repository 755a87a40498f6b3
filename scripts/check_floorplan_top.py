#!/usr/bin/env python3
"""Cluster top floorplan check"""

import argparse
import re
import sys

SLICE_ORIENT = {"u_slice2": "N", "u_slice3": "FN", "u_slice0": "FS", "u_slice1": "S"}
MAX_CHANNEL_UM = 12.0
PLL_HALO_UM = 8.0
CORRIDOR_EXTRA_UM = 4.0
LOW_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SIGNAL_TOP = "M7"
POWER_LAYERS = ["M8", "M9"]
VDDA_MIN_STRAPS = 4
VDDA_MIN_CUTS = 20
MAX_ROW_UTILIZATION = 0.70


class CheckError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")


def section(text, name, required=True):
    match = re.search(rf"^{name}\b[^\n]*\n(.*?)^END {name}\b", text, re.S | re.M)
    if not match:
        if required:
            raise CheckError(f"DEF has no {name} section")
        return ""
    return match.group(1)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def clip(rect, window):
    return (max(rect[0], window[0]), max(rect[1], window[1]), min(rect[2], window[2]), min(rect[3], window[3]))


def contains(outer, rect):
    return outer[0] <= rect[0] and rect[2] <= outer[2] and outer[1] <= rect[1] and rect[3] <= outer[3]


def subtract(rects, cut):
    left = []
    for r in rects:
        if not overlap(r, cut):
            left.append(r)
            continue
        x0, y0, x1, y1 = r
        if y0 < cut[1]:
            left.append((x0, y0, x1, cut[1]))
        if cut[3] < y1:
            left.append((x0, cut[3], x1, y1))
        ym0, ym1 = max(y0, cut[1]), min(y1, cut[3])
        if x0 < cut[0]:
            left.append((x0, ym0, cut[0], ym1))
        if cut[2] < x1:
            left.append((cut[2], ym0, x1, ym1))
    return left


def area(rect):
    return (rect[2] - rect[0]) * (rect[3] - rect[1])


# Place a LEF rectangle of a master by DEF orientation
def transform(rect, orient, width, height, x, y):
    x0, y0, x1, y1 = rect
    if orient == "N":
        box = (x0, y0, x1, y1)
    elif orient == "S":
        box = (width - x1, height - y1, width - x0, height - y0)
    elif orient == "FN":
        box = (width - x1, y0, width - x0, y1)
    elif orient == "FS":
        box = (x0, height - y1, x1, height - y0)
    else:
        raise CheckError(f"orientation {orient} is not handled")
    return (box[0] + x, box[1] + y, box[2] + x, box[3] + y)


def read_lefs(paths, dbu):
    masters = {}
    for path in paths:
        text = read_text(path)
        for site in re.finditer(r"^SITE (\S+)(.*?)^END \1\b", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", site.group(2))
            masters["site " + site.group(1)] = round(float(size.group(2)) * dbu)
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1\b", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                raise CheckError(f"{path}: macro {name} has no SIZE")
            block = re.search(r"CLASS\s+BLOCK", body) is not None
            spacer = re.search(r"CLASS\s+CORE\s+SPACER", body) is not None
            pins = {}
            directions = {}
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1\b", body, re.S | re.M):
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                directions[pin.group(1)] = direction.group(1) if direction else "INOUT"
                rects = [tuple(round(float(v) * dbu) for v in r.groups())
                         for r in re.finditer(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))]
                pins[pin.group(1)] = (use.group(1) if use else "SIGNAL", rects)
            masters[name] = {"width": round(float(size.group(1)) * dbu), "height": round(float(size.group(2)) * dbu),
                             "block": block, "spacer": spacer, "pins": pins, "directions": directions}
    return masters


def read_def(path):
    text = read_text(path)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise CheckError(f"{path}: no UNITS or DIEAREA")
    design = {"dbu": int(units.group(1)), "die": tuple(int(v) for v in die.groups())}

    design["rows"] = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+", text, re.M)

    design["components"] = {}
    body = section(text, "COMPONENTS")
    for comp in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", body, re.S | re.M):
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", comp.group(3))
        design["components"][comp.group(1)] = {
            "master": comp.group(2),
            "place": (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None}

    design["blockages"] = {"PLACEMENT": []}
    for item in re.finditer(r"^\s*- (LAYER (\S+)|PLACEMENT)(.*?);", section(text, "BLOCKAGES", False), re.S | re.M):
        key = item.group(2) or "PLACEMENT"
        for rect in re.finditer(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item.group(3)):
            design["blockages"].setdefault(key, []).append(tuple(int(v) for v in rect.groups()))

    design["vias"] = {}
    for via in re.finditer(r"^\s*- (\S+)(.*?);", section(text, "VIAS", False), re.S | re.M):
        rowcol = re.search(r"ROWCOL (\d+) (\d+)", via.group(2))
        cuts = int(rowcol.group(1)) * int(rowcol.group(2)) if rowcol else len(re.findall(r"RECT V\d", via.group(2)))
        design["vias"][via.group(1)] = cuts

    design["special"] = parse_nets(section(text, "SPECIALNETS"), special=True)
    design["nets"] = parse_nets(section(text, "NETS"), special=False)
    design["pins"] = {}
    design["ports_in"] = set()
    for pin in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", section(text, "PINS"), re.S | re.M):
        design["pins"][pin.group(1)] = pin.group(2)
        if "DIRECTION INPUT" in pin.group(3):
            design["ports_in"].add(pin.group(1))
    return design


# Read connections, segments and vias of each net
def parse_nets(body, special):
    nets = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", body, re.S | re.M):
        name, rest = match.group(1), match.group(2)
        head = re.split(r"\+ (ROUTED|FIXED|COVER|SHIELD|NOSHIELD)", rest)[0]
        net = {"pins": re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head), "segments": [], "vias": []}
        for part in re.split(r"\bNEW\b|\+ (?:ROUTED|FIXED|COVER)\b", rest)[1:]:
            tokens = part.replace("(", " ( ").replace(")", " ) ").split()
            if not tokens or not re.match(r"M\d|Pad", tokens[0]):
                continue
            layer = tokens[0]
            width = int(tokens[1]) if special and len(tokens) > 1 and tokens[1].isdigit() else 0
            points = []
            index = 1
            while index < len(tokens):
                if tokens[index] == "RECT" and points:
                    dx0, dy0, dx1, dy1 = (int(value) for value in tokens[index + 2:index + 6])
                    x, y = points[-1]
                    net["segments"].append((layer, (x + dx0, y + dy0, x + dx1, y + dy1)))
                    index += 7
                    continue
                if tokens[index] == "(":
                    x, y = tokens[index + 1], tokens[index + 2]
                    last = points[-1] if points else (0, 0)
                    points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
                    index += 4 if tokens[index + 3] == ")" else 5
                    continue
                if re.match(r"^[A-Za-z]", tokens[index]) and points and tokens[index] not in ("SHAPE", "STRIPE", "FOLLOWPIN", "RING", "COREWIRE", "BLOCKWIRE", "IOWIRE", "PADRING", "BLOCKRING", "FILLWIRE", "DRCFILL"):
                    net["vias"].append((tokens[index], points[-1]))
                index += 1
            for start, end in zip(points, points[1:]):
                half = width // 2
                box = (min(start[0], end[0]) - (half if start[0] == end[0] else 0),
                       min(start[1], end[1]) - (half if start[1] == end[1] else 0),
                       max(start[0], end[0]) + (half if start[0] == end[0] else 0),
                       max(start[1], end[1]) + (half if start[1] == end[1] else 0))
                net["segments"].append((layer, box))
        nets[name] = net
    return nets


# Follow each spine chain from its scan input to its scan output
def check_chains(design, masters, setup, result):
    chain_setting = re.search(r"^set scan_chains \{([^}]*)\}", setup, re.M)
    if not chain_setting:
        raise CheckError("the top's settings name no scan_chains")
    chains = dict(re.findall(r"(\d+)\s+(\S+)", chain_setting.group(1)))
    comps = design["components"]
    pin_net = {}
    net_pins = {}
    for name, net in design["nets"].items():
        net_pins[name] = net["pins"]
        for inst, pin in net["pins"]:
            pin_net[(inst, pin)] = name

    def master_of(inst):
        return comps[inst]["master"] if inst in comps else ""

    def is_output(inst, pin):
        if inst == "PIN":
            return pin in design["ports_in"]
        master = masters.get(master_of(inst))
        return master is not None and master["directions"].get(pin) == "OUTPUT"

    def repeater(inst):
        return re.match(r"(BUF|INV|HB)", master_of(inst)) is not None

    def sinks(net):
        found = []
        for inst, pin in net_pins.get(net, []):
            if is_output(inst, pin):
                continue
            if repeater(inst):
                output = [p for p, d in masters[master_of(inst)]["directions"].items() if d == "OUTPUT"][0]
                found += sinks(pin_net.get((inst, output)))
            else:
                found.append((inst, pin))
        return found

    def root(net):
        for _ in range(64):
            drivers = [(inst, pin) for inst, pin in net_pins.get(net, []) if is_output(inst, pin)]
            if len(drivers) != 1:
                return f"{len(drivers)} drivers"
            inst, pin = drivers[0]
            if inst == "PIN":
                return "port " + pin
            name = master_of(inst)
            if repeater(inst):
                net = pin_net.get((inst, "A"))
            elif name.startswith("ICG"):
                net = pin_net.get((inst, "CLK"))
            else:
                return inst
        return "a loop"

    flops = {name for name, comp in comps.items() if comp["master"].startswith("SDFH")}
    on_chain = {}
    domains = {}
    for bit, clock in chains.items():
        net = pin_net.get(("PIN", f"scan_in[{bit}]"))
        members = []
        problem = ""
        while net is not None:
            ends = sinks(net)
            if ("PIN", f"scan_out[{bit}]") in ends:
                break
            nexts = [(inst, pin) for inst, pin in ends if (pin == "SI" and inst in flops) or (pin == "D" and master_of(inst).startswith("DLL"))]
            if len(nexts) != 1:
                problem = f"{len(nexts)} chain inputs after {members[-1] if members else 'the scan input'}"
                break
            inst = nexts[0][0]
            if inst in on_chain:
                problem = f"{inst} already on chain {on_chain[inst]}"
                break
            on_chain[inst] = bit
            members.append(inst)
            net = pin_net.get((inst, "QN" if inst in flops else "Q"))
        if net is None and not problem:
            problem = "an open link"
        roots = []
        for inst in members:
            if inst in flops:
                clock_root = root(pin_net.get((inst, "CLK")))
                if not roots or roots[-1] != clock_root:
                    roots.append(clock_root)
        latches = sum(1 for inst in members if inst not in flops)
        domains[bit] = roots
        result(f"scan chain {bit}", not problem and len(roots) == latches + 1,
               f"{len(members) - latches} flops, {latches} lockup latches, clock roots {roots[:3]}{' ' + problem if problem else ''}")
    off_chain = sorted(flops - set(on_chain))
    result("scan flops on chains", not off_chain, f"{len(off_chain)} of {len(flops)} scan flops on no chain {off_chain[:3]}")
    by_clock = {}
    for bit, clock in chains.items():
        by_clock.setdefault(clock, set()).update(domains.get(bit, []))
    shared = [clock for clock, roots in by_clock.items() if len(roots) != 1]
    distinct = len({frozenset(roots) for roots in by_clock.values()}) == len(by_clock)
    result("scan domains", not shared and distinct, f"clock roots by chain clock {dict((c, sorted(r)) for c, r in by_clock.items())}")
    enables = [inst for inst in flops if root(pin_net.get((inst, "SE"))) != "port scan_en"]
    result("scan enables", not enables, f"{len(enables)} scan flops whose SE does not come from scan_en {enables[:3]}")


def main():
    parser = argparse.ArgumentParser(description="Check the cluster top against its floorplan targets.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--setup", required=True, help="the top's flow settings")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    args = parser.parse_args()

    failures = []

    def result(name, ok, message):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {message}", flush=True)
        if not ok:
            failures.append(name)

    print(f"check_floorplan_top: reading {args.def_file}", flush=True)
    design = read_def(args.def_file)
    dbu = design["dbu"]
    um = lambda value: value / dbu
    masters = read_lefs(args.lef, dbu)
    comps = design["components"]
    rows = []
    for site, x, y, count, step in design["rows"]:
        if "site " + site not in masters:
            raise CheckError(f"no LEF for the site {site}")
        rows.append((int(x), int(y), int(x) + int(count) * int(step), int(y) + masters["site " + site]))
    design["rows"] = rows

    def box_of(name):
        comp = comps[name]
        master = masters.get(comp["master"])
        if master is None:
            raise CheckError(f"no LEF for {comp['master']} of {name}")
        if comp["place"] is None:
            raise CheckError(f"{name} is not placed")
        x, y, orient = comp["place"]
        return transform((0, 0, master["width"], master["height"]), orient, master["width"], master["height"], x, y)

    # Slice orientations and columns
    slices = {name: box_of(name) for name in SLICE_ORIENT if name in comps}
    if len(slices) != 4:
        raise CheckError(f"expected u_slice0 to u_slice3, found {sorted(slices)}")
    for name, orient in SLICE_ORIENT.items():
        placed = comps[name]["place"][2]
        result(f"orientation {name}", placed == orient, f"{placed}, wanted {orient}")

    west = (slices["u_slice0"], slices["u_slice2"])
    east = (slices["u_slice1"], slices["u_slice3"])
    for label, (south, north) in (("west", west), ("east", east)):
        gap = um(north[1] - south[3])
        aligned = south[0] == north[0]
        result(f"column {label}", aligned and 0 <= gap <= MAX_CHANNEL_UM,
               f"channel between the slices {gap:.2f} um (at most {MAX_CHANNEL_UM}), x aligned {aligned}")
    result("columns", west[0][2] <= east[0][0], f"west column ends at {um(west[0][2]):.2f} um, east begins at {um(east[0][0]):.2f} um")

    # Slice pins on the spine-facing edge, spine rows within the channel limit
    spine = (west[0][2], east[0][0])
    for name, box in slices.items():
        comp = comps[name]
        master = masters[comp["master"]]
        x, y, orient = comp["place"]
        facing_x = box[2] if box in west else box[0]
        wrong = 0
        for pin, (use, rects) in master["pins"].items():
            if use != "SIGNAL":
                continue
            for rect in rects:
                placed = transform(rect, orient, master["width"], master["height"], x, y)
                if facing_x not in (placed[0], placed[2]):
                    wrong += 1
        result(f"pins {name}", wrong == 0, f"{wrong} signal pin shapes off the spine-facing edge")
        beside = [row for row in design["rows"] if row[1] < box[3] and box[1] < row[3] and spine[0] <= row[0] and row[2] <= spine[1]]
        if box in west:
            gaps = [row[0] - facing_x for row in beside]
        else:
            gaps = [facing_x - row[2] for row in beside]
        gap = um(min(gaps)) if gaps else float("inf")
        result(f"channel {name}", 0 <= gap <= MAX_CHANNEL_UM, f"spine rows begin {gap:.2f} um from the slice (at most {MAX_CHANNEL_UM})")

    # PLL corner and halo
    plls = [name for name, comp in comps.items() if comp["master"] == "hhd_pll"]
    if len(plls) != 1:
        raise CheckError(f"expected one hhd_pll, found {len(plls)}")
    pll = plls[0]
    pll_box = box_of(pll)
    die = design["die"]
    halo = round(PLL_HALO_UM * dbu)
    halo_box = (pll_box[0] - halo, pll_box[1] - halo, pll_box[2] + halo, pll_box[3] + halo)
    in_corner = die[0] <= halo_box[0] and die[1] <= halo_box[1] and pll_box[0] - die[0] <= halo + dbu and pll_box[1] - die[1] <= halo + dbu
    result("PLL corner", in_corner, f"PLL at ({um(pll_box[0]):.2f}, {um(pll_box[1]):.2f}) um, halo inside the die from its south-west corner")

    intruders = [name for name, comp in comps.items() if name != pll and comp["place"] and comp["master"] in masters and overlap(box_of(name), halo_box)]
    result("PLL halo cells", not intruders, f"{len(intruders)} instances in the halo {intruders[:3]}")
    rows_in = [row for row in design["rows"] if overlap(row, halo_box)]
    result("PLL halo rows", not rows_in, f"{len(rows_in)} rows in the halo")
    uncovered = [halo_box]
    for rect in design["blockages"]["PLACEMENT"]:
        uncovered = subtract(uncovered, rect)
    result("PLL placement blockage", not uncovered, f"{um(um(sum(map(area, uncovered)))):.2f} um2 of the halo without a placement blockage")

    # Corridor: the only open part of M1 to M7 over the PLL and halo
    pll_master = masters["hhd_pll"]
    px, py, porient = comps[pll]["place"]
    signal_pins = [transform(rect, porient, pll_master["width"], pll_master["height"], px, py)
                   for use, rects in pll_master["pins"].values() if use in ("SIGNAL", "CLOCK") for rect in rects]
    pins_east = all(pin[2] == pll_box[2] for pin in signal_pins)
    result("PLL pins east", pins_east and bool(signal_pins), f"{len(signal_pins)} signal pins, all on the east edge: {pins_east}")
    pin_low = min(pin[1] for pin in signal_pins)
    pin_high = max(pin[3] for pin in signal_pins)
    corridor_limit = (pll_box[2], pin_low - round(CORRIDOR_EXTRA_UM * dbu / 2), halo_box[2], pin_high + round(CORRIDOR_EXTRA_UM * dbu / 2))
    corridors = {}
    for layer in LOW_LAYERS:
        open_part = [halo_box]
        for rect in design["blockages"].get(layer, []):
            open_part = subtract(open_part, rect)
        inside = all(rect[0] >= corridor_limit[0] and rect[2] <= corridor_limit[2] and rect[1] >= corridor_limit[1] and rect[3] <= corridor_limit[3]
                     for rect in open_part)
        reaches = any(rect[0] == pll_box[2] and rect[1] <= pin_low and rect[3] >= pin_high for rect in open_part)
        corridors[layer] = open_part
        result(f"routing blockage {layer}", inside and reaches,
               f"open {um(um(sum(map(area, open_part)))):.2f} um2, within the corridor {inside}, reaches every pin {reaches}")

    pll_nets = {name for name, net in design["nets"].items() if any(inst == pll for inst, _ in net["pins"])}
    strays = []
    for name, net in list(design["nets"].items()) + list(design["special"].items()):
        for layer, box in net["segments"]:
            if layer in LOW_LAYERS and overlap(box, halo_box):
                # A routed wire keeps to the corridor inside the halo, and to a
                # signal pin over the PLL itself
                box = clip(box, halo_box)
                on_pin = not overlap(box, pll_box) or any(contains(pin, clip(box, pll_box)) for pin in signal_pins)
                in_corridor = on_pin and all(any(contains(rect, part) for rect in corridors[layer])
                                             for part in subtract([box], pll_box))
                if not (in_corridor and name in pll_nets):
                    strays.append(f"{name} on {layer}")
    result("PLL halo wires", not strays, f"{len(strays)} wires below M8 in the halo outside the corridor or not of the PLL {strays[:3]}")

    # VDDA on its own net
    special = design["special"]
    if "VDDA" not in special:
        raise CheckError("no VDDA supply net")
    vdda_pins = special["VDDA"]["pins"]
    vdd_pins = special.get("VDD", {"pins": []})["pins"]
    vdda_ok = (("*", "VDDA") in vdda_pins or (pll, "VDDA") in vdda_pins) and ("PIN", "VDDA") in vdda_pins
    joined = [pin for pin in vdd_pins if pin[1] == "VDDA"] + [pin for pin in vdda_pins if pin[1] in ("VDD", "VSS")]
    result("VDDA net", vdda_ok and not joined, f"PLL pin and port on VDDA {vdda_ok}, joined to another net {joined}")
    shorts = [(layer, box) for layer, box in special["VDDA"]["segments"]
              for other in ("VDD", "VSS") for other_layer, other_box in special.get(other, {"segments": []})["segments"]
              if layer == other_layer and overlap(box, other_box)]
    result("VDDA shorts", not shorts, f"{len(shorts)} VDDA wires overlapping VDD or VSS")
    straps = [box for layer, box in special["VDDA"]["segments"] if layer in POWER_LAYERS and overlap(box, pll_box)]
    result("VDDA straps", len(straps) >= VDDA_MIN_STRAPS, f"{len(straps)} straps over the PLL (at least {VDDA_MIN_STRAPS})")
    cuts = [design["vias"].get(via, 0) for via, _ in special["VDDA"]["vias"]]
    fewest = min(cuts) if cuts else 0
    result("VDDA vias", fewest >= VDDA_MIN_CUTS, f"{len(cuts)} via arrays, the smallest of {fewest} cuts (at least {VDDA_MIN_CUTS})")

    # Routing layers in the settings and in the wires
    setup = read_text(args.setup)
    signal = re.search(r"^set signal_layers (\S+)-(\S+)", setup, re.M)
    top = re.search(r"^set top_routing_layer (\S+)", setup, re.M)
    if not signal or not top:
        raise CheckError(f"{args.setup} sets no signal_layers or top_routing_layer")
    result("signal layers", signal.group(2) == SIGNAL_TOP and top.group(1) == SIGNAL_TOP,
           f"settings {signal.group(1)}-{signal.group(2)}, top {top.group(1)}, wanted up to {SIGNAL_TOP}")
    high = [name for name, net in design["nets"].items() for layer, _ in net["segments"] if layer not in LOW_LAYERS]
    result("signal wires", not high, f"{len(high)} signal wires above {SIGNAL_TOP}")
    mesh = {layer: sum(1 for net in ("VDD", "VSS") for seg_layer, _ in special.get(net, {"segments": []})["segments"] if seg_layer == layer)
            for layer in POWER_LAYERS}
    result("power mesh", all(mesh.values()), f"VDD and VSS straps {mesh}")

    # Spine scan chains
    check_chains(design, masters, setup, result)

    # Utilization of the rows and of the core
    cell_area = 0
    macro_area = 0
    for name, comp in comps.items():
        master = masters.get(comp["master"])
        if master is None:
            raise CheckError(f"no LEF for {comp['master']} of {name}")
        if master["block"]:
            macro_area += master["width"] * master["height"]
        elif not master["spacer"]:
            cell_area += master["width"] * master["height"]
    row_area = sum(area(row) for row in design["rows"])
    core = (min([r[0] for r in design["rows"]] + [box_of(n)[0] for n in slices]), min([r[1] for r in design["rows"]] + [pll_box[1] - halo]),
            max([r[2] for r in design["rows"]] + [box_of(n)[2] for n in slices]), max([r[3] for r in design["rows"]] + [box_of(n)[3] for n in slices]))
    row_use = cell_area / row_area if row_area else 1.0
    core_use = (cell_area + macro_area) / area(core)
    result("utilization", row_use <= MAX_ROW_UTILIZATION,
           f"cells {um(um(cell_area)):.0f} um2 on {um(um(row_area)):.0f} um2 of rows ({100 * row_use:.1f}%, at most {100 * MAX_ROW_UTILIZATION:.0f}%), "
           f"core {um(core[2] - core[0]):.2f} x {um(core[3] - core[1]):.2f} um at {100 * core_use:.1f}% with macros")

    if failures:
        print(f"check_floorplan_top: FAIL, {len(failures)} of the checks above", flush=True)
        return 1
    print("check_floorplan_top: PASS", flush=True)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"check_floorplan_top: FAIL, {error}", flush=True)
        sys.exit(1)

#!/usr/bin/env python3
"""Fan-in cones of named registers in a synthesized netlist, written as Tcl data."""

import argparse
import re
import sys


def read_directions(lef_files):
    """Pin directions of every cell in the LEFs."""
    directions = {}
    for path in lef_files:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def read_netlist(path):
    """Ports and cell instances of a flat structural netlist."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    if re.search(r"\bassign\b", text):
        raise SystemExit(f"eco cones: FAIL, {path} has assign statements, which this reader does not take")
    inputs = set()
    for match in re.finditer(r"\binput\s+(\[(\d+):(\d+)\]\s*)?([A-Za-z_][\w$]*)\s*;", text):
        name = match.group(4)
        if match.group(1):
            high, low = int(match.group(2)), int(match.group(3))
            for bit in range(min(high, low), max(high, low) + 1):
                inputs.add(f"{name}[{bit}]")
        else:
            inputs.add(name)
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "inout"):
            continue
        name = name[1:] if name.startswith("\\") else name
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)\s*(,|$)", body, re.S):
            pins[pin.group(1)] = pin.group(2).strip()
        instances[name] = (master, pins)
    return inputs, instances


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--register", action="append", required=True, help="register instance name")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions = read_directions(args.lef)
    inputs, instances = read_netlist(args.netlist)
    print(f"eco cones: {len(instances)} instances in {args.netlist}")

    # Map every net to its driving instance and pin
    drivers = {}
    for name, (master, pins) in instances.items():
        if master not in directions:
            continue
        for pin, net in pins.items():
            if directions[master].get(pin) != "OUTPUT":
                continue
            if net.startswith("{"):
                for bit in net.strip("{} ").split(","):
                    drivers[net_name(bit)] = (name, pin)
            else:
                drivers[net_name(net)] = (name, pin)

    # Registers, macros and the cells that the RTL instantiates by name keep
    # their names in the layout, so the cone stops at them
    def keeps_name(name, master):
        if not re.search(r"_ASAP7_75t_[A-Z]+$", master):
            return True
        if re.match(r"^(DFF|SDF|DHL|DLL|ICG)", master):
            return True
        return not name.startswith("_")

    # The bit of a bus pin that a net stands on, as the layout names it
    def pin_bit(pins, pin, net):
        text = pins[pin]
        if not text.startswith("{"):
            return pin
        bits = [net_name(bit) for bit in text.strip("{} ").split(",")]
        return f"{pin}[{len(bits) - 1 - bits.index(net)}]"

    outputs = set()
    for match in re.finditer(r"\boutput\s+(\[(\d+):(\d+)\]\s*)?([A-Za-z_][\w$]*)\s*;", open(args.netlist).read()):
        name = match.group(4)
        if match.group(1):
            high, low = int(match.group(2)), int(match.group(3))
            outputs.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
        else:
            outputs.add(name)

    cells = {}
    boundary = {}
    roots = []
    for register in args.register:
        if register not in instances:
            raise SystemExit(f"eco cones: FAIL, no register {register} in {args.netlist}")
        master, pins = instances[register]
        data_net = net_name(pins["D"])
        roots.append((register, master, data_net, net_name(pins["QN"])))

        # Walk the cone back to registers, macros and ports
        stack = [data_net]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in inputs:
                boundary[net] = ("input", net, "")
                continue
            if net in outputs:
                boundary[net] = ("output", net, "")
                continue
            if net not in drivers:
                raise SystemExit(f"eco cones: FAIL, net {net} in the cone of {register} has no driver")
            inst, pin = drivers[net]
            inst_master, inst_pins = instances[inst]
            if keeps_name(inst, inst_master):
                boundary[net] = ("pin", inst, pin_bit(inst_pins, pin, net))
                continue
            if directions[inst_master].get(pin) != "OUTPUT":
                raise SystemExit(f"eco cones: FAIL, {inst}/{pin} drives {net} but is no output")
            cells[inst] = inst_master
            for in_pin, in_net in inst_pins.items():
                if directions[inst_master].get(in_pin) == "INPUT":
                    stack.append(net_name(in_net))
        print(f"eco cones: {register}: cone of {len(seen)} nets")

    with open(args.out, "w") as out:
        out.write(f"# Fan-in cones from {args.netlist}, written by scripts/eco_cones.py\n")
        out.write("set eco_roots {\n")
        for register, master, data_net, out_net in roots:
            out.write(f"  {{{{{register}}} {master} {{{data_net}}} {{{out_net}}}}}\n")
        out.write("}\nset eco_cells {\n")
        for name in sorted(cells):
            master, pins = instances[name]
            connections = " ".join(f"{pin} {{{net_name(net)}}}" for pin, net in sorted(pins.items()))
            out.write(f"  {{{{{name}}} {master} {{{connections}}}}}\n")
        out.write("}\nset eco_boundary {\n")
        for net in sorted(boundary):
            kind, inst, pin = boundary[net]
            out.write(f"  {{{{{net}}} {kind} {{{inst}}} {pin}}}\n")
        out.write("}\n")
    print(f"eco cones: {len(cells)} cells and {len(boundary)} boundary nets in {args.out}")


if __name__ == "__main__":
    sys.exit(main())

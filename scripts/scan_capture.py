#!/usr/bin/env python3
# Scan capture simulation

import argparse
import os
import random
import re
import resource
import shlex
import subprocess
import sys
import time
from collections import Counter, defaultdict

import scan_shift
from scan_shift import ChainError, NetlistError, port_bits, verilog_name

PASSING = re.compile(r"(BUF|HB\d)")
INVERTING = re.compile(r"(INV|NAND|NOR|AOI|OAI|XNOR)")
SCAN_FLOP = re.compile(r"SDFH")
PLAIN_FLOP = re.compile(r"(DFF|DHL|DLL)")
GATE = re.compile(r"ICG")
SELECT_GATE = re.compile(r"(AND|NAND|OR|NOR)[2-5]x")
SOURCES = {"rdata_out": "SRAM read data", "lock": "PLL lock", "clk_out": "PLL clock"}
FAULTS = ("sram-unmasked", "lock-unmasked", "scan-en-held")


def say(text):
    print(f"scan_capture: {text}", flush=True)


def fail(text, status=2):
    print(f"scan_capture: FAIL {text}", flush=True)
    sys.exit(status)


class Design:
    """The netlists as a tree of instances, with drivers and loads across it."""

    def __init__(self, modules, top, directions, models):
        self.modules = modules
        self.top = top
        self.directions = directions
        self.models = models
        self.loads = {}
        self.parents = {(): None}
        self.contexts = [()]
        for name, module in modules.items():
            loads = defaultdict(list)
            for inst, pins in module.pins.items():
                outputs = self.outputs(module.cells[inst])
                for pin, net in pins.items():
                    if pin.split("[")[0] not in outputs:
                        loads[self.resolve(module, net)].append((inst, pin))
            self.loads[name] = loads
        stack = [()]
        while stack:
            context = stack.pop()
            module = self.module(context)
            for inst, cell in module.cells.items():
                if cell in modules:
                    child = context + (inst,)
                    self.parents[child] = context
                    self.contexts.append(child)
                    stack.append(child)

    def outputs(self, cell):
        if cell in self.modules:
            return {port for port, way in self.modules[cell].ports.items() if way == "output"}
        return self.directions.get(cell, set())

    def module(self, context):
        name = self.top
        for inst in context:
            name = self.modules[name].cells[inst]
        return self.modules[name]

    @staticmethod
    def resolve(module, net):
        while net in module.aliases:
            net = module.aliases[net]
        return net

    def driver(self, context, net):
        """The cell pin that drives a net, followed up and down through block ports."""
        while True:
            module = self.module(context)
            net = self.resolve(module, net)
            if net.startswith("const:"):
                return context, None, None, net
            if module.ports.get(net.split("[")[0]) == "input":
                if not context:
                    return context, None, None, net
                parent = self.parents[context]
                net = self.module(parent).pins[context[-1]].get(net)
                if net is None:
                    return context, None, None, "open"
                context = parent
                continue
            if net not in module.driver:
                return context, None, None, "open"
            inst, pin = module.driver[net]
            if module.cells[inst] in self.modules:
                context = context + (inst,)
                net = pin
                continue
            return context, inst, pin, net

    def name(self, context, inst):
        return "/".join(context + (inst,))

    def ref(self, context, inst, pin=None):
        path = ".".join(["dut"] + [verilog_name(part) for part in context + (inst,)])
        return f"{path}.{pin}" if pin else path


def trace_chain(design, context, net):
    """Flops of a chain from its scan output back, each with the inverters between its QN and the output."""
    flops = []
    inverters = 0
    seen = set()
    while True:
        module = design.module(context)
        net = design.resolve(module, net)
        if module.ports.get(net.split("[")[0]) == "input":
            if not context:
                return flops, inverters, net
            parent = design.parents[context]
            net = design.module(parent).pins[context[-1]][net]
            context = parent
            continue
        if (context, net) in seen:
            raise ChainError(f"loop at net {net}", flops)
        seen.add((context, net))
        if net not in module.driver:
            raise ChainError(f"net {net} has no driver", flops)
        inst, pin = module.driver[net]
        cell = module.cells[inst]
        pins = module.pins[inst]
        if SCAN_FLOP.match(cell) and pin == "QN":
            flops.append(((context, inst), inverters))
            net = pins["SI"]
        elif PASSING.match(cell):
            net = pins["A"]
        elif cell.startswith("INV"):
            inverters += 1
            net = pins["A"]
        elif cell in design.modules and pin.startswith("scan_out["):
            context = context + (inst,)
            net = pin
        else:
            raise ChainError(f"chain stops at {cell} {design.name(context, inst)}.{pin}", flops)


def clock_gates(design, context, net, memo):
    """Clock gates between a clock pin and the first cell that is neither a buffer nor a gate."""
    key = (context, net)
    if key in memo:
        return memo[key]
    gates = ()
    context_at, inst, pin, _ = design.driver(context, net)
    if inst is not None:
        cell = design.module(context_at).cells[inst]
        pins = design.module(context_at).pins[inst]
        if GATE.match(cell) and pin == "GCLK":
            gates = ((context_at, inst),) + clock_gates(design, context_at, pins["CLK"], memo)
        elif PASSING.match(cell) or cell.startswith("INV"):
            gates = clock_gates(design, context_at, pins["A"], memo)
    memo[key] = gates
    return gates


def traces_to_port(design, context, net, port):
    """Whether a net comes from an input port of its level through buffers and inverters alone."""
    module = design.module(context)
    seen = set()
    while net not in seen:
        seen.add(net)
        net = design.resolve(module, net)
        if net.split("[")[0] == port and module.ports.get(port) == "input":
            return True
        if net not in module.driver:
            return False
        inst, _ = module.driver[net]
        cell = module.cells[inst]
        if not (PASSING.match(cell) or cell.startswith("INV")):
            return False
        net = module.pins[inst]["A"]
    return False


def cells_behind(design, context, net):
    """First cells behind a net past buffers and inverters, with the inversion up to each."""
    module = design.module(context)
    found = []
    stack = [(design.resolve(module, net), 0)]
    seen = set()
    while stack:
        net, inverted = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in design.loads[module.name].get(net, []):
            cell = module.cells[inst]
            output = next(iter(sorted(design.outputs(cell))), None)
            if (PASSING.match(cell) or cell.startswith("INV")) and output:
                stack.append((design.resolve(module, module.pins[inst][output]), inverted ^ cell.startswith("INV")))
            else:
                found.append((inst, pin, inverted))
    return found


def plan_faults(design, fault):
    """Forces that undo the test-mode masks behind the SRAM read data or the PLL lock."""
    wanted = "rdata_out" if fault == "sram-unmasked" else "lock"
    forces = []
    kept = []
    targets = set()
    pins = 0
    for context in design.contexts:
        module = design.module(context)
        for inst, cell in sorted(module.cells.items()):
            if cell not in design.models:
                continue
            for pin, net in sorted(module.pins[inst].items()):
                if pin.split("[")[0] != wanted or wanted not in design.models[cell]:
                    continue
                pins += 1
                source = f"{design.name(context, inst)}/{pin}"
                for load, load_pin, inverted in cells_behind(design, context, net):
                    cell_of_load = module.cells[load]
                    pins_of_load = module.pins[load]
                    outputs = sorted(design.outputs(cell_of_load))
                    told = f"{source} -> {cell_of_load} {design.name(context, load)}.{load_pin}"
                    others = [other for other in pins_of_load
                              if other != load_pin and other.split("[")[0] not in outputs]
                    masked = any(traces_to_port(design, context, pins_of_load[other], "test_mode") for other in others)
                    if SCAN_FLOP.match(cell_of_load) or PLAIN_FLOP.match(cell_of_load) or len(outputs) != 1:
                        kept.append(told)
                        continue

                    # Open a mask that synthesis merged into a select term of the load
                    if not masked:
                        opened = open_select_terms(design, context, [pins_of_load[other] for other in others])
                        if wanted == "rdata_out" and opened:
                            for target, value, gate in opened:
                                if target not in targets:
                                    targets.add(target)
                                    forces.append((target, value, f"{gate} in front of {told}"))
                        else:
                            kept.append(told)
                        continue

                    # Take only a lock mask in front of a flop, the synchronizer's first stage
                    target = design.resolve(module, pins_of_load[outputs[0]])
                    if wanted == "lock" and not any(after == "D" for _, after, _ in cells_behind(design, context, target)):
                        kept.append(f"{told}, not in front of a flop")
                        continue
                    flip = inverted ^ bool(INVERTING.match(cell_of_load))
                    value = ("~" if flip else "") + design.ref(context, inst, pin)
                    forces.append((net_ref(design, context, target), value,
                                   f"{cell_of_load} {design.name(context, load)} to {'~' if flip else ''}{source}"))
    return forces, kept, pins


def open_select_terms(design, context, nets):
    """Forces that drop the test_mode input of the AND and OR gates that drive these nets."""
    module = design.module(context)
    opened = []
    for net in nets:
        net = design.resolve(module, net)
        while net in module.driver:
            inst, _ = module.driver[net]
            cell = module.cells[inst]
            if not (PASSING.match(cell) or cell.startswith("INV")):
                break
            net = design.resolve(module, module.pins[inst]["A"])
        if net not in module.driver:
            continue
        inst, output = module.driver[net]
        cell = module.cells[inst]
        kind = SELECT_GATE.match(cell)
        if not kind:
            continue
        inputs = sorted(pin for pin in module.pins[inst] if pin not in design.outputs(cell))
        mode_pins = [pin for pin in inputs if traces_to_port(design, context, module.pins[inst][pin], "test_mode")]
        rest = [pin for pin in inputs if pin not in mode_pins]
        if len(mode_pins) != 1 or not rest:
            continue

        # The gate with its test_mode input at the value that lets the others through
        join = " & " if kind.group(1) in ("AND", "NAND") else " | "
        value = "(" + join.join(design.ref(context, inst, pin) for pin in rest) + ")"
        if kind.group(1) in ("NAND", "NOR"):
            value = "~" + value
        opened.append((net_ref(design, context, net), value, f"{cell} {design.name(context, inst)}"))
    return opened


def net_ref(design, context, net):
    return ".".join(["dut"] + [verilog_name(part) for part in context] + [verilog_name(net)])


def cone_sources(design, context, net, memo):
    """Macro outputs in the cone of a net, through logic and the plain flops, up to the scan flops and ports."""
    start = (context, net)
    stack = [(start, False)]
    while stack:
        key, expanded = stack.pop()
        if key in memo and not expanded:
            continue
        context_at, inst, pin, _ = design.driver(*key)
        inputs = []
        own = set()
        if inst is not None:
            module = design.module(context_at)
            cell = module.cells[inst]
            if cell in design.models:
                own.add((SOURCES.get(pin.split("[")[0], f"{cell} {pin}"), design.name(context_at, inst)))
            elif PLAIN_FLOP.match(cell):
                inputs = [(context_at, module.pins[inst]["D"])]
            elif not (SCAN_FLOP.match(cell) or GATE.match(cell) or cell.startswith("TIE")):
                outputs = design.outputs(cell)
                inputs = [(context_at, other_net) for other, other_net in module.pins[inst].items()
                          if other.split("[")[0] not in outputs]

        # Settle the inputs first, with an empty set in the way of a loop
        if not expanded:
            memo[key] = frozenset()
            stack.append((key, True))
            stack += [(item, False) for item in inputs if item not in memo]
        else:
            for item in inputs:
                own |= memo.get(item, frozenset())
            memo[key] = frozenset(own)
    return memo[start]


def register_of(name):
    name = re.sub(r"\$_\w+$", "", name)
    return re.sub(r"\[\d+\]$", "", name)


def write_bench(out, design, flops, gates, args, forces, longest):
    module = design.module(())
    width = len(port_bits(module, "scan_in"))
    held = set(args.hold) | set(args.reset)
    lines = [
        "// Scan capture testbench",
        "",
        "`timescale 1ns/10ps",
        "",
        "// The simulator command of tools/ names this top",
        "module scan_shift_tb;",
        "",
        f"  localparam int FLOPS = {len(flops)};",
        f"  localparam int GATES = {max(len(gates), 1)};",
        f"  localparam int LONGEST = {longest};",
        f"  localparam int PATTERNS = {args.patterns};",
        f"  localparam int RESET_CYCLES = {args.reset_cycles};",
        f"  localparam realtime PERIOD = {args.period};",
        "",
    ]
    for name, direction in module.ports.items():
        size = len(port_bits(module, name))
        declared = f"[{size - 1}:0] " if name in module.ranges else ""
        if direction == "input":
            value = 1 if name in held else 0
            lines.append(f"  logic {declared}{name} = '{value};")
        else:
            lines.append(f"  wire {declared}{name};")
    lines += [
        "",
        f"  {module.name} dut (",
        ",\n".join(f"    .{name}({name})" for name in module.ports),
        "  );",
        "",
        f"  logic [{width - 1}:0] load_bits [PATTERNS * LONGEST];",
        "  logic [FLOPS-1:0] d_at_edge, si_at_edge, clock_before, clock_after, qn_loaded;",
        "  logic [GATES-1:0] gate_in_before, gate_in_after, gate_out_before, gate_out_after;",
        "  int file;",
        "",
        "  task automatic cycle();",
        "    #(PERIOD / 2);",
    ]
    lines += [f"    {clock} = 1'b1;" for clock in args.clock]
    lines += ["    #(PERIOD / 2);"]
    lines += [f"    {clock} = 1'b0;" for clock in args.clock]
    lines += ["  endtask", "", "  // Sample the flops and gates just before the capture edge", "  task automatic sample_edge();"]
    for index, (context, inst) in enumerate(flops):
        ref = design.ref(context, inst)
        lines.append(f"    d_at_edge[{index}] = {ref}.D; si_at_edge[{index}] = {ref}.SI; "
                     f"clock_before[{index}] = {ref}.CLK; qn_loaded[{index}] = {ref}.QN;")
    for index, (context, inst) in enumerate(gates):
        ref = design.ref(context, inst)
        lines.append(f"    gate_in_before[{index}] = {ref}.CLK; gate_out_before[{index}] = {ref}.GCLK;")
    lines += ["  endtask", "", "  task automatic sample_after();"]
    for index, (context, inst) in enumerate(flops):
        lines.append(f"    clock_after[{index}] = {design.ref(context, inst)}.CLK;")
    for index, (context, inst) in enumerate(gates):
        ref = design.ref(context, inst)
        lines.append(f"    gate_in_after[{index}] = {ref}.CLK; gate_out_after[{index}] = {ref}.GCLK;")
    lines += ["  endtask", "", "  initial begin"]
    if forces:
        lines.append("    // Undo the test-mode masks")
        lines += [f"    force {target} = {value};" for target, value, _ in forces]
        lines.append("")
    lines += [
        f"    $readmemb(\"{os.path.join(out, 'load.mem')}\", load_bits);",
        f"    file = $fopen(\"{os.path.join(out, 'capture.txt')}\", \"w\");",
        f"    $display(\"scan capture: seed {args.seed}, %0d flops, %0d patterns of %0d cycles at %0.1f ns\",",
        "             FLOPS, PATTERNS, LONGEST, PERIOD);",
        "",
        "    // Reset with the clock running",
    ]
    lines += [f"    {name} = '0;" for name in args.reset]
    lines += ["    repeat (RESET_CYCLES) cycle();"]
    lines += [f"    {name} = '1;" for name in args.reset]
    lines += [
        "    cycle();",
        "",
        "    for (int pattern = 0; pattern <= PATTERNS; pattern++) begin",
        "",
        "      // Load this pattern while the last one unloads, sampling before each edge",
        "      scan_en = 1'b1;",
        "      for (int index = 0; index < LONGEST; index++) begin",
        "        scan_in = pattern < PATTERNS ? load_bits[pattern * LONGEST + index] : '0;",
        "        if (pattern > 0) $fdisplay(file, \"u %0d %b\", pattern - 1, scan_out);",
        "        cycle();",
        "      end",
        "      if (pattern == PATTERNS) break;",
        "",
        "      // Capture with one pulse",
    ]
    lines.append("      scan_en = 1'b1;" if args.fault == "scan-en-held" else "      scan_en = 1'b0;")
    lines += ["      #(PERIOD / 2);", "      sample_edge();"]
    lines += [f"      {clock} = 1'b1;" for clock in args.clock]
    lines += ["      #0.01;", "      sample_after();", "      #(PERIOD / 2 - 0.01);"]
    lines += [f"      {clock} = 1'b0;" for clock in args.clock]
    lines += [
        "      for (int index = 0; index < FLOPS; index++)",
        "        $fdisplay(file, \"f %0d %b%b%b%b%b\", pattern, d_at_edge[index], si_at_edge[index],",
        "                  clock_before[index], clock_after[index], qn_loaded[index]);",
        f"      for (int index = 0; index < {len(gates)}; index++)",
        "        $fdisplay(file, \"g %0d %b%b%b%b\", pattern, gate_in_before[index], gate_in_after[index],",
        "                  gate_out_before[index], gate_out_after[index]);",
        "      $display(\"scan capture: pattern %0d captured\", pattern + 1);",
        "    end",
        "",
        "    $fclose(file);",
        "    $display(\"scan capture: done\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    path = os.path.join(out, "scan_capture_tb.sv")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return path


def judge(chains, flops, gates, flop_gates, bits, results, width):
    """Expected and unloaded value of every flop in one pattern, and the cause of each difference."""
    flop_lines, gate_lines, unloaded = results
    index_of = {flop: index for index, flop in enumerate(flops)}
    gate_index = {gate: index for index, gate in enumerate(gates)}
    longest = len(bits)
    counts = Counter()
    failures = []
    for bit, chain in sorted(chains.items()):
        length = len(chain["flops"])
        for position, (flop, inverters) in enumerate(chain["flops"]):
            d, si, before, after, qn = flop_lines[index_of[flop]]
            load_parity = (chain["inverters"] + inverters + length - 1 - position) % 2
            unload_parity = (position + 1 + inverters) % 2
            loaded = bits[longest - length + position][bit] ^ load_parity
            seen = unloaded[position][width - 1 - bit]
            counts["checked"] += 1

            def shown(value):
                return value if value in "xz" else str(int(value) ^ unload_parity)

            # Tell how the capture pulse reached the flop
            if before == "0" and after == "1":
                clock = "pulsed"
                counts["captured"] += 1
                counts["changed"] += d != str(loaded)
            elif before == "0" and after == "0":
                clock = "held"
                gate_lines_of = [gate_lines[gate_index[gate]] for gate in flop_gates[flop]]
                if any(line[0:2] == "01" and line[3] == "0" for line in gate_lines_of):
                    counts["held"] += 1
                else:
                    clock = "missed"
            else:
                clock = "unknown"

            kind = cause = None
            if qn != str(1 - loaded):
                kind, cause = "mismatch", "loaded bit wrong before the capture"
            elif clock == "missed":
                kind, cause = "mismatch", "no capture pulse and no gate held its clock"
            elif clock == "unknown":
                kind, cause = "unknown", "capture clock unknown"
            elif seen in "xz":
                kind = "unknown"
                cause = "D unknown at capture" if clock == "pulsed" and d in "xz" else f"{clock} flop unloaded {seen}"
            elif clock == "held" and seen != shown(str(loaded)):
                kind, cause = "mismatch", "held flop lost its loaded bit"
            elif clock == "pulsed" and seen != shown(d):
                if si not in "xz" and seen == shown(si):
                    kind, cause = "mismatch", "captured the scan input instead of D"
                else:
                    kind, cause = "mismatch", "differs from D" if d not in "xz" else "D unknown, unloaded known"
            if kind:
                failures.append({"flop": flop, "chain": bit, "position": position, "kind": kind, "cause": cause,
                                 "clock": clock, "expected": shown(d) if clock == "pulsed" else shown(str(loaded)),
                                 "seen": seen})
    return counts, failures


def main():
    parser = argparse.ArgumentParser(description="Load, capture once and unload every scan chain of a layout netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], help="netlist of a hard block")
    parser.add_argument("--model", action="append", default=[], help="model of a macro")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], help="input held at 1")
    parser.add_argument("--reset", action="append", default=[], help="reset input, 0 at the start and 1 after")
    parser.add_argument("--reset-cycles", type=int, default=8)
    parser.add_argument("--period", type=float, default=10.0)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--patterns", type=int, default=4, help="patterns, each with one capture pulse")
    parser.add_argument("--fault", choices=FAULTS, help="undo the SRAM read data masks, undo the PLL lock mask, "
                                                        "or keep scan_en at 1 through the capture pulse")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    simulate = shlex.split(os.environ.get("SCAN_SIM_CMD", ""))
    if not simulate:
        fail("SCAN_SIM_CMD is not set")
    os.makedirs(args.out, exist_ok=True)
    start = time.time()
    say(f"seed {args.seed}")

    try:
        # Write the kit models and read the netlists
        cells = set()
        for path in [args.netlist] + args.block:
            cells.update(re.findall(r"^\s*(\w+_ASAP7_75t_[A-Z]+)\s", open(path).read(), re.M))
        kit = scan_shift.write_models(args.out, cells)
        directions = scan_shift.read_directions(kit)
        models = {}
        for path in args.model:
            models.update(scan_shift.read_directions(path))
        directions.update(models)
        modules = scan_shift.load(args.netlist, args.block, directions)
        if args.top not in modules:
            fail(f"no module {args.top} in {args.netlist}")
        design = Design(modules, args.top, directions, models)
        say(f"read {sum(len(design.module(context).cells) for context in design.contexts)} instances of {args.top} "
            f"and {len(design.contexts) - 1} block instances in {time.time() - start:.1f} s")

        # Trace every chain back from its scan output
        top = design.module(())
        chains = {}
        for port in port_bits(top, "scan_out"):
            bit = int(port[len("scan_out["):-1])
            found, inverters, start_port = trace_chain(design, (), port)
            if start_port != f"scan_in[{bit}]":
                fail(f"scan_out[{bit}] traces back to {start_port}")
            chains[bit] = {"flops": found, "inverters": inverters}
        flops = [flop for chain in chains.values() for flop, _ in chain["flops"]]
        scan_flops = {(context, inst) for context in design.contexts
                      for inst, cell in design.module(context).cells.items() if SCAN_FLOP.match(cell)}
        plain = sum(1 for context in design.contexts for cell in design.module(context).cells.values()
                    if PLAIN_FLOP.match(cell))
        if not flops:
            fail("no scan flop found on the chains")
        if len(set(flops)) != len(flops) or set(flops) != scan_flops:
            fail(f"the chains hold {len(flops)} flops, not exactly the {len(scan_flops)} scan flops")
        longest = max(len(chain["flops"]) for chain in chains.values())
        say(f"traced {len(flops)} scan flops on {len(chains)} chains of up to {longest}, "
            f"beside {plain} flops off the chains")

        # Find the clock gates in front of every flop
        memo = {}
        flop_gates = {}
        for context, inst in flops:
            flop_gates[(context, inst)] = clock_gates(design, context, design.module(context).pins[inst]["CLK"], memo)
        gates = sorted({gate for found in flop_gates.values() for gate in found})
        gated = sum(1 for found in flop_gates.values() if found)
        say(f"{gated} flops behind {len(gates)} clock gates")
    except (NetlistError, ChainError, OSError, ValueError, KeyError, IndexError) as error:
        fail(str(error))

    # Plan the fault
    forces = []
    if args.fault in ("sram-unmasked", "lock-unmasked"):
        forces, kept, pins = plan_faults(design, args.fault)
        wanted = "rdata_out" if args.fault == "sram-unmasked" else "lock"
        if not pins:
            fail(f"no macro pin {wanted} in the netlist")
        for _, _, told in forces[:4]:
            say(f"  force the output of {told}")
        say(f"{args.fault}: {len(forces)} masks forced open behind {pins} {wanted} pins")
        if kept:
            say(f"{len(kept)} {wanted} loads have no test-mode mask and are left as they are, for example:")
            for line in kept[:4]:
                say(f"  {line}")
        if not forces:
            say(f"the netlist masks no {wanted} pin in test mode, so nothing is forced and the run "
                "must fail without the fault")
    elif args.fault == "scan-en-held":
        say("scan_en stays at 1 through the capture pulse")

    # Write the patterns, the bench and its file list
    width = len(port_bits(top, "scan_in"))
    draw = random.Random(args.seed)
    patterns = [[[draw.randint(0, 1) for _ in range(width)] for _ in range(longest)] for _ in range(args.patterns)]
    with open(os.path.join(args.out, "load.mem"), "w") as handle:
        for bits in patterns:
            handle.writelines("".join(str(value) for value in reversed(cycle)) + "\n" for cycle in bits)
    bench = write_bench(args.out, design, flops, gates, args, forces, longest)
    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join([kit] + [os.path.abspath(path) for path in args.model + args.block]
                               + [os.path.abspath(args.netlist), bench]) + "\n")

    # Simulate
    say(f"simulating reset and {args.patterns} patterns, {args.reset_cycles + (args.patterns + 1) * (longest + 1)} cycles")
    log_path = os.path.join(args.out, "simulation.log")
    result_path = os.path.join(args.out, "capture.txt")
    if os.path.exists(result_path):
        os.remove(result_path)
    sim_start = time.time()
    with open(log_path, "w") as log:
        process = subprocess.Popen(simulate + [file_list], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if line.startswith("scan capture"):
                print(line, end="", flush=True)
        status = process.wait()
    peak = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1e6
    say(f"simulation took {time.time() - sim_start:.1f} s at up to {peak:.2f} GB, log {log_path}")
    lines = [line.strip() for line in open(log_path) if line.strip()]
    if status != 0 or "scan capture: done" not in lines or not os.path.exists(result_path):
        print("\n".join(lines[-5:]))
        fail(f"simulator exit {status} without the capture results")

    # Read the results
    flop_lines = defaultdict(list)
    gate_lines = defaultdict(list)
    unloaded = defaultdict(list)
    for line in open(result_path):
        kind, pattern, value = line.split()
        {"f": flop_lines, "g": gate_lines, "u": unloaded}[kind][int(pattern)].append(value)
    for pattern in range(args.patterns):
        if (len(flop_lines[pattern]), len(gate_lines[pattern]), len(unloaded[pattern])) != (len(flops), len(gates), longest):
            fail(f"{result_path} holds {len(flop_lines[pattern])} flops, {len(gate_lines[pattern])} gates and "
                 f"{len(unloaded[pattern])} cycles of pattern {pattern + 1}")

    # Judge every flop in every pattern
    counts = Counter()
    failures = []
    for pattern in range(args.patterns):
        found, failed = judge(chains, flops, gates, flop_gates, patterns[pattern],
                              (flop_lines[pattern], gate_lines[pattern], unloaded[pattern]), width)
        held_gates = sum(1 for line in gate_lines[pattern] if line[0:2] == "01" and line[3] == "0")
        say(f"pattern {pattern + 1}: {found['captured']} flops captured D, {found['changed']} of them changing state, "
            f"{found['held']} held by {held_gates} of {len(gates)} gates, {len(failed)} failed")
        counts += found
        for failure in failed:
            failure["pattern"] = pattern + 1
        failures += failed

    # Find the macros behind each unknown D or gate enable
    memo = {}
    for failure in failures:
        if failure["cause"] in ("D unknown at capture", "capture clock unknown"):
            context, inst = failure["flop"]
            net = design.module(context).pins[inst]["D"]
            if failure["cause"] == "capture clock unknown":
                gate = flop_gates[failure["flop"]]
                if not gate:
                    continue
                context, net = gate[0][0], design.module(gate[0][0]).pins[gate[0][1]]["ENA"]
            sources = cone_sources(design, context, net, memo)
            kinds = sorted({kind for kind, _ in sources})
            failure["sources"] = sorted(name for _, name in sources)
            failure["cause"] += ", behind " + (" and ".join(kinds) if kinds else "no macro")

    # Report
    say(f"checked {len(flops)} flops in each of {args.patterns} patterns, {counts['checked']} bits: "
        f"{counts['captured']} captured D, {counts['held']} held by a gate")
    by_cause = Counter((failure["kind"], failure["cause"]) for failure in failures)
    for (kind, cause), number in sorted(by_cause.items()):
        registers = Counter(register_of(design.name(*failure["flop"])) for failure in failures
                            if (failure["kind"], failure["cause"]) == (kind, cause))
        say(f"{number} {kind} bits: {cause}; {len(registers)} registers, most in "
            + ", ".join(f"{name} ({count})" for name, count in registers.most_common(4)))
    with open(os.path.join(args.out, "failures.txt"), "w") as handle:
        for failure in failures:
            handle.write(f"pattern {failure['pattern']} {design.name(*failure['flop'])} chain {failure['chain']} "
                         f"position {failure['position']} {failure['kind']} expected {failure['expected']} "
                         f"unloaded {failure['seen']} "
                         f"clock {failure['clock']}: {failure['cause']}"
                         + (f" ({', '.join(failure['sources'][:3])})" if failure.get("sources") else "") + "\n")
    mismatches = sum(1 for failure in failures if failure["kind"] == "mismatch")
    unknowns = len(failures) - mismatches
    say(f"{mismatches} mismatches, {unknowns} unknown bits, list in {os.path.join(args.out, 'failures.txt')}")

    # Tell whether the fault was seen
    if args.fault:
        sign = {"sram-unmasked": ("unknown", "SRAM read data"), "lock-unmasked": ("unknown", "PLL lock"),
                "scan-en-held": ("mismatch", "captured the scan input")}[args.fault]
        seen = sum(1 for failure in failures if failure["kind"] == sign[0] and sign[1] in failure["cause"])
        say(f"fault {args.fault} {'seen' if seen else 'not seen'}: {seen} {sign[0]} bits with '{sign[1]}'")
    own = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1e6
    say(f"whole run {time.time() - start:.1f} s, this script at up to {own:.2f} GB")
    if failures:
        fail(f"{len(failures)} of {counts['checked']} unloaded bits wrong or unknown", 1)
    say("every flop unloaded its expected bit")


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:
        fail(f"{type(error).__name__}: {error}")

#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")

# Give every flop output a delay (ns). The netlist runs without its timing, so
# a clock edge reaches every flop in the same time step whatever the depth of
# the tree, and a flop that changed its output in that step could race the
# edge at the next flop of its chain.
FLOP_DELAY = 0.02


class NetlistError(Exception):
    pass


class ChainError(Exception):
    def __init__(self, text, flops):
        super().__init__(text)
        self.flops = flops


def say(text):
    print(f"scan_shift: {text}", flush=True)


def fail(text, status=2):
    print(f"scan_shift: FAIL {text}", flush=True)
    sys.exit(status)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.cells = {}
        self.pins = {}
        self.aliases = {}
        self.driver = {}


def read_tokens(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(text)]


def read_reference(tokens, position, ranges):
    """One net expression: a name, a bit, a part select, a concatenation or a constant."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = read_reference(tokens, position, ranges)
            bits += part
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if token == ")":
        return [], position
    if re.match(r"\d+'", token) or token.isdigit():
        return [f"const:{token}"], position + 1
    name = token
    position += 1
    if tokens[position] == "[":
        high = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            low = int(tokens[position + 3])
            position += 5
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)], position
        return [f"{name}[{high}]"], position + 3
    if name in ranges:
        high, low = ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)], position
    return [name], position


def read_netlist(path, directions):
    """Modules of a flat structural netlist, with each net's driving pin."""
    tokens = read_tokens(path)
    modules = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        module = Module(tokens[position + 1])
        modules[module.name] = module
        while tokens[position] != ";":
            position += 1
        position += 1
        while tokens[position] != "endmodule":
            keyword = tokens[position]
            if keyword in ("input", "output", "inout", "wire"):
                position += 1
                bus = None
                if tokens[position] == "[":
                    bus = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        name = tokens[position]
                        if bus:
                            module.ranges[name] = bus
                        if keyword != "wire":
                            module.ports[name] = keyword
                    position += 1
                position += 1
            elif keyword == "assign":
                target, position = read_reference(tokens, position + 1, module.ranges)
                source, position = read_reference(tokens, position + 1, module.ranges)
                for left, right in zip(target, source):
                    module.aliases[left] = right
                position += 1
            else:
                cell, name = tokens[position], tokens[position + 1]
                position += 3
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ".":
                        pin = tokens[position + 1]
                        bits, position = read_reference(tokens, position + 3, module.ranges)
                        position += 1
                        if len(bits) == 1:
                            pins[pin] = bits[0]
                        else:
                            for index, bit in enumerate(reversed(bits)):
                                pins[f"{pin}[{index}]"] = bit
                    else:
                        position += 1
                position += 2
                module.cells[name] = cell
                module.pins[name] = pins
                outputs = directions.get(cell, set())
                for pin, net in pins.items():
                    if pin in outputs or pin.split("[")[0] in outputs:
                        module.driver[net] = (name, pin)
        position += 1
    return modules


def read_directions(path):
    """Output pins of every module in a file of cell models."""
    outputs = {}
    module = None
    for line in open(path):
        found = re.match(r"\s*module\s+(\w+)", line)
        if found:
            module = found.group(1)
            outputs[module] = set()
        found = re.match(r"\s*output\s+(?:reg\s+|wire\s+)?(?:\[[^]]*\]\s*)?([\w\s,]+)", line)
        if module and found:
            outputs[module].update(name.strip() for name in found.group(1).split(",") if name.strip())
    return outputs


def port_bits(module, name):
    if name in module.ranges:
        high, low = module.ranges[name]
        return [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
    return [name]


def trace(modules, module, net, blocks):
    """Walk a chain back from a scan output to its scan input."""
    flops = []
    inverters = 0
    seen = set()
    while True:
        while net in module.aliases:
            net = module.aliases[net]
        if module.ports.get(net.split("[")[0]) == "input":
            return flops, inverters, net
        if net in seen:
            raise ChainError(f"loop at net {net}", flops)
        seen.add(net)
        if net not in module.driver:
            raise ChainError(f"net {net} has no driver", flops)
        inst, pin = module.driver[net]
        cell = module.cells[inst]
        pins = module.pins[inst]
        if cell.startswith("SDFH") and pin == "QN":
            flops.append(inst)
            net = pins["SI"]
        elif re.match(r"(BUF|HB\d)", cell):
            net = pins["A"]
        elif cell.startswith("INV"):
            inverters += 1
            net = pins["A"]
        elif cell in blocks and pin.startswith("scan_out["):
            bit = pin[len("scan_out["):-1]
            inner, inner_inverters, start = trace(modules, modules[cell], pin, {})
            if start != f"scan_in[{bit}]":
                raise ChainError(f"{inst}.{pin} starts at {start}", flops)
            flops += [f"{inst}/{flop}" for flop in inner]
            inverters += inner_inverters
            net = pins[f"scan_in[{bit}]"]
        else:
            raise ChainError(f"chain stops at {cell} {inst}.{pin}", flops)


def stitched_lengths(stitch_log, chain_report):
    """Chain lengths as the stitching step wrote them."""
    lengths = {}
    if stitch_log:
        found = None
        for line in open(stitch_log):
            match = re.match(r"scan stitch: \d+ flops in chains of ([\d, ]+),", line)
            if match:
                found = [int(value) for value in match.group(1).split(",")]
        if not found:
            raise NetlistError(f"no stitching line in {stitch_log}")
        lengths.update(enumerate(found))
    if chain_report:
        for line in open(chain_report):
            match = re.match(r"scan_in\[(\d+)\] \S+ (\d+)$", line.strip())
            if not match:
                raise NetlistError(f"unread line in {chain_report}: {line.strip()}")
            lengths[int(match.group(1))] = int(match.group(2))
    return lengths


def write_models(out, cells):
    """Kit models of the netlist's cells, with a delay on every flop output."""
    path = os.path.join(out, "kit_cells.v")
    result = subprocess.run([os.path.join(ROOT, "scripts/kit_cells.sh"), path] + sorted(cells),
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise NetlistError(result.stdout + result.stderr)
    text = open(path).read()

    # Add the table primitives that the flop models use
    library = open(os.path.join(KIT, "asap7sc7p5t_SEQ_RVT_TT_220101.v")).read()
    for primitive in sorted(set(re.findall(r"\b(altos_\w+)\s*\(", text))):
        if not re.search(rf"^primitive {primitive}\b", text, re.M):
            body = re.search(rf"^primitive {primitive} \(.*?^endprimitive", library, re.M | re.S)
            if not body:
                raise NetlistError(f"no kit primitive {primitive}")
            text += "\n" + body.group(0) + "\n"

    # Delay the outputs of the flop models
    models = re.split(r"(?=^module )", text, flags=re.M)
    for index, model in enumerate(models):
        if "altos_dff" in model:
            models[index] = re.sub(r"^(\s*)buf \(", rf"\1buf #({FLOP_DELAY}) (", model, flags=re.M)
    with open(path, "w") as handle:
        handle.write("`timescale 1ns/10ps\n" + "".join(models))
    return path


def verilog_name(net):
    if net.startswith("const:"):
        return net[len("const:"):]
    if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", net):
        return net
    return "\\" + net + " "


def break_chain(netlist, out, module, chains, kind):
    """Copy of the netlist with one chain fault."""
    first, second, third = sorted(chains)[:3]
    flop_a = chains[first]["flops"][len(chains[first]["flops"]) // 2]
    flop_b = chains[second]["flops"][len(chains[second]["flops"]) // 3]
    flop_c = chains[third]["flops"][len(chains[third]["flops"]) // 2]
    net_a = module.pins[flop_a]["SI"]
    net_b = module.pins[flop_b]["SI"]
    if kind == "swap":
        edits = [(flop_a, net_b), (flop_b, net_a)]
        told = f"swapped the scan inputs of {flop_a} (chain {first}) and {flop_b} (chain {second})"
    elif kind == "tie":
        edits = [(flop_c, "const:1'b0")]
        told = f"tied the scan input of {flop_c} (chain {third}) to 0"
    else:
        edits = [(flop_b, net_a)]
        told = f"gave {flop_b} (chain {second}) the scan input of {flop_a} (chain {first})"
    text = open(netlist).read()
    for flop, new in edits:
        pattern = re.compile(rf"(?<=\s)(\\?{re.escape(flop)}\s+\([^;]*?\.SI\()[^)]*(\))", re.S)
        text, count = pattern.subn(lambda match: match.group(1) + verilog_name(new) + match.group(2), text, count=1)
        if count != 1:
            raise NetlistError(f"cannot find the scan input of {flop}")
    path = os.path.join(out, f"{kind}_" + os.path.basename(netlist))
    with open(path, "w") as handle:
        handle.write(text)
    say(f"{told} in {path}")
    return path


def write_bench(out, module, chains, period, clocks, held):
    """Testbench that shifts a walking one and an alternating pattern through every chain."""
    count = len(chains)
    longest = max(chain["length"] for chain in chains.values())
    bits = sorted(chains)
    lines = [
        "// Scan shift testbench",
        "",
        "`timescale 1ns/10ps",
        "",
        "module scan_shift_tb;",
        "",
        f"  localparam int CHAINS = {count};",
        f"  localparam int LONGEST = {longest};",
        "  localparam int ONE_END = 16 + 3 * CHAINS;",
        "  localparam int PATTERN = ONE_END + LONGEST + 8;",
        "  localparam int CYCLES = PATTERN + LONGEST + 1;",
        f"  localparam realtime PERIOD = {period};",
        "",
        f"  int bit_of [CHAINS] = '{{{', '.join(str(bit) for bit in bits)}}};",
        f"  int length_of [CHAINS] = '{{{', '.join(str(chains[bit]['length']) for bit in bits)}}};",
        f"  bit inverted_of [CHAINS] = '{{{', '.join(str(chains[bit]['inverted']) for bit in bits)}}};",
        "",
    ]
    width = len(port_bits(module, "scan_in"))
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
        "  // Pattern bit of a chain: a walking one, then an alternating pattern",
        "  function automatic bit pattern(int chain, int cycle);",
        "    if (cycle < ONE_END) return cycle == 8 + 3 * chain;",
        "    if (cycle < ONE_END + LONGEST) return (cycle + chain) % 2 == 1;",
        "    return 1'b0;",
        "  endfunction",
        "",
        f"  logic [{width - 1}:0] seen [CYCLES];",
        "  int failed = 0;",
        "",
        "  initial begin",
        "    $display(\"scan shift: %0d chains, %0d cycles at %0.1f ns\", CHAINS, CYCLES, PERIOD);",
        "",
        "    // Shift, sampling each output before the edge",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      seen[cycle] = scan_out;",
        "      for (int chain = 0; chain < CHAINS; chain++)",
        "        scan_in[bit_of[chain]] = cycle < PATTERN ? pattern(chain, cycle) : 1'b0;",
        "      #(PERIOD / 2);",
    ]
    lines += [f"      {clock} = 1'b1;" for clock in clocks]
    lines += ["      #(PERIOD / 2);"]
    lines += [f"      {clock} = 1'b0;" for clock in clocks]
    lines += [
        "      if (cycle % 1000 == 999) $display(\"scan shift: %0d cycles\", cycle + 1);",
        "    end",
        "",
        "    // Compare each chain with its pattern",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      int length, bit_index, mismatches, unknown, first, arrival;",
        "      logic value;",
        "      bit run;",
        "      length = length_of[chain];",
        "      bit_index = bit_of[chain];",
        "      mismatches = 0;",
        "      unknown = 0;",
        "      first = -1;",
        "      arrival = -1;",
        "      for (int cycle = length; cycle < length + PATTERN; cycle++) begin",
        "        value = seen[cycle][bit_index];",
        "        if ($isunknown(value)) unknown++;",
        "        else if ((value ^ inverted_of[chain]) !== pattern(chain, cycle - length)) mismatches++;",
        "        if (first < 0 && value !== (pattern(chain, cycle - length) ^ inverted_of[chain])) first = cycle;",
        "      end",
        "",
        "      // Find the walking one behind at least eight known zeros",
        "      for (int cycle = 8; cycle < CYCLES && arrival < 0; cycle++) begin",
        "        run = 1'b1;",
        "        for (int back = 1; back <= 8; back++)",
        "          if (seen[cycle - back][bit_index] !== inverted_of[chain]) run = 1'b0;",
        "        if (run && seen[cycle][bit_index] === !inverted_of[chain]) arrival = cycle - (8 + 3 * chain);",
        "      end",
        "",
        "      if (mismatches == 0 && unknown == 0 && arrival == length) begin",
        "        $display(\"PASS chain %0d: length %0d, %s, %0d bits compared\", bit_index, length,",
        "                 inverted_of[chain] ? \"inverted\" : \"not inverted\", PATTERN);",
        "      end else begin",
        "        failed++;",
        "        $display(\"FAIL chain %0d: length %0d expected, %s, %0d mismatches, %0d unknown, first at cycle %0d\",",
        "                 bit_index, length, arrival < 0 ? \"no walking one\" : $sformatf(\"walking one after %0d cycles\", arrival),",
        "                 mismatches, unknown, first);",
        "      end",
        "    end",
        "",
        "    if (failed == 0) $display(\"SCAN PASS\");",
        "    else $display(\"SCAN FAIL: %0d of %0d chains\", failed, CHAINS);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    path = os.path.join(out, "scan_shift_tb.sv")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return path


def load(netlist, block_netlists, directions):
    """The netlist and its blocks' netlists, as modules by name."""
    modules = {}
    for path in block_netlists:
        block = read_netlist(path, directions)
        modules.update(block)
        for name, block_module in block.items():
            directions[name] = {port for port, way in block_module.ports.items() if way == "output"}
    modules.update(read_netlist(netlist, directions))
    return modules


def trace_chains(modules, top):
    """Each chain's flops and inverters, and what the netlist gets wrong about them."""
    module = modules[top]
    blocks = {name for name in modules if name != top}
    chains = {}
    problems = []
    for port in port_bits(module, "scan_out"):
        bit = int(port[len("scan_out["):-1])
        try:
            flops, inverters, start_port = trace(modules, module, port, blocks)
            if start_port != f"scan_in[{bit}]":
                problems.append(f"scan_out[{bit}] traces back to {start_port}")
        except ChainError as error:
            problems.append(f"scan_out[{bit}]: {error}")
            flops, inverters = error.flops, 0
        chains[bit] = {"flops": flops, "inverters": inverters}
    on_chains = [flop for chain in chains.values() for flop in chain["flops"]]
    own = {name for name, cell in module.cells.items() if cell.startswith("SDFH")}
    if len(set(on_chains)) != len(on_chains):
        problems.append("a flop lies on two chains")
    if {flop for flop in on_chains if flop in module.cells} != own:
        problems.append(f"the chains do not hold exactly the {len(own)} scan flops of {top}")
    others = sum(1 for cell in module.cells.values() if re.match(r"(DFF|DHL|DLL)", cell))
    say(f"traced {len(on_chains)} flops on {len(chains)} chains; {top} has {len(own)} scan flops "
        f"and {others} other registers")
    return chains, problems


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a layout netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], help="netlist of a hard block")
    parser.add_argument("--model", action="append", default=[], help="model of a macro")
    parser.add_argument("--stitch-log", help="log of the stage that stitched the chains")
    parser.add_argument("--chain-report", help="chain report of the stitching step")
    parser.add_argument("--block-stitch-log", help="stitching log of the blocks, four chains each")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], help="input held at 1")
    parser.add_argument("--period", type=float, default=10.0)
    parser.add_argument("--out", required=True)
    parser.add_argument("--break-chain", choices=["swap", "tie", "fork"],
                        help="simulate a copy of the netlist with two links swapped, one scan input tied to 0, "
                             "or one flop on the scan input of another chain's flop")
    args = parser.parse_args()
    simulate = shlex.split(os.environ.get("SCAN_SIM_CMD", ""))
    if not simulate:
        fail("SCAN_SIM_CMD is not set")
    os.makedirs(args.out, exist_ok=True)
    start = time.time()

    try:
        # Write the kit models of the cells in use
        cells = set()
        for path in [args.netlist] + args.block:
            cells.update(re.findall(r"^\s*(\w+_ASAP7_75t_[A-Z]+)\s", open(path).read(), re.M))
        models = write_models(args.out, cells)
        directions = read_directions(models)

        # Read the netlists, and break a copy if asked
        netlist = args.netlist
        modules = load(netlist, args.block, directions)
        if args.top not in modules:
            fail(f"no module {args.top} in {netlist}")
        if args.break_chain:
            chains, problems = trace_chains(modules, args.top)
            if problems:
                fail(f"cannot break a netlist that is broken already: {problems[0]}")
            netlist = break_chain(netlist, args.out, modules[args.top], chains, args.break_chain)
            modules = load(netlist, args.block, directions)
        module = modules[args.top]
        say(f"read {len(module.cells)} instances of {args.top} and {len(modules) - 1} block netlists "
            f"in {time.time() - start:.1f} s")

        # Trace every chain back from its scan output
        chains, problems = trace_chains(modules, args.top)

        # Take each chain's length from the stitching step. Every scan flop
        # passes its scan input on inverted.
        lengths = stitched_lengths(args.stitch_log, args.chain_report)
        if args.block_stitch_log:
            block_lengths = stitched_lengths(args.block_stitch_log, None)
            for bit in chains:
                lengths.setdefault(bit, block_lengths.get(bit % 4))
        for bit, chain in sorted(chains.items()):
            if lengths.get(bit) is None:
                fail(f"no stitched length for chain {bit}")
            chain["length"] = lengths[bit]
            chain["inverted"] = (lengths[bit] + chain["inverters"]) % 2
            say(f"chain {bit}: {lengths[bit]} flops stitched, {len(chain['flops'])} traced, "
                f"{chain['inverters']} inverters, {'inverted' if chain['inverted'] else 'not inverted'}")
            if lengths[bit] != len(chain["flops"]):
                problems.append(f"chain {bit} traced to {len(chain['flops'])} flops, stitched with {lengths[bit]}")
    except (NetlistError, OSError, ValueError, KeyError, IndexError) as error:
        fail(str(error))

    # Write the bench and its file list
    bench = write_bench(args.out, module, chains, args.period, args.clock, args.hold)
    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join([models] + [os.path.abspath(path) for path in args.model + args.block]
                               + [os.path.abspath(netlist), bench]) + "\n")

    # Simulate
    longest = max(chain["length"] for chain in chains.values())
    say(f"simulating {len(chains)} chains of up to {longest} flops")
    log_path = os.path.join(args.out, "simulation.log")
    sim_start = time.time()
    with open(log_path, "w") as log:
        process = subprocess.Popen(simulate + [file_list], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True)
        for line in process.stdout:
            log.write(line)
            if line.startswith(("scan shift", "PASS", "FAIL", "SCAN")):
                print(line, end="", flush=True)
        status = process.wait()
    lines = [line.strip() for line in open(log_path) if line.strip()]
    say(f"simulation took {time.time() - sim_start:.1f} s, whole run {time.time() - start:.1f} s, log {log_path}")

    # Judge
    shifted = status == 0 and "SCAN PASS" in lines
    if not shifted and not (status == 0 and any(line.startswith("SCAN FAIL:") for line in lines)):
        print("\n".join(lines[-5:]))
        fail(f"simulator exit {status} without a verdict")
    for problem in problems:
        say(f"netlist: {problem}")
    if problems or not shifted:
        fail(f"{len(problems)} netlist problems, chains {'shifted' if shifted else 'did not shift'} their patterns", 1)
    say("every chain shifted its pattern")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail(f"{type(error).__name__}: {error}")

#!/usr/bin/env python3
# Scan shift simulation of a tile or top netlist with the kit's cell models

import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "")
CELL_MODELS = os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell")
TILE_RESULTS = [os.path.join(ROOT, "build/signoff/cpe_tile/layout/final.v")] + [
    os.path.join(ROOT, "build/cpe_tile/results", stage) for stage in ("6_final.v", "6_final.odb", "5_route.odb", "4_cts.odb", "3_place.odb")]
TOP_RESULTS = [os.path.join(ROOT, "build/signoff/cpe/layout/final.v")] + [
    os.path.join(ROOT, "build/cpe", stage) for stage in ("6_final.v", "6_final.odb", "5_route.odb", "4_cts.odb", "3_place.odb")]
TOP_CHAINS = 18
TILES = 16

INSTANCE = re.compile(r"^(\s*)(\w+?)_ASAP7_75t_(R|L|SL)(\s)", re.M)
SEQUENTIAL = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
SCAN_FLOP = re.compile(r"^\s*SDF\w+_ASAP7_75t_\w+\s", re.M)
PLAIN_FLOP = re.compile(r"^\s*(DFF|ASYNC_DFF)\w+_ASAP7_75t_\w+\s", re.M)
SCAN_INPUT = re.compile(r"\.SI\(([^()]*)\)")
TILE_SCAN_INPUT = re.compile(r"\.scan_in\(([^()]*)\)")
TILE_INDEX = re.compile(r"g_tile\[(\d+)\]")
CHAIN_LINE = re.compile(r"^SCAN chain (\d+) length (\d+) polarity\s+(inverting|non-inverting)$")
MODEL_TEXT = {}

# Verilator runs the kit's sequential cells with these in place of their primitives.
# It turns a sequential primitive into blocking assignments, which leaves the order of
# the flops on one clock edge to its scheduler, so the flop here assigns nonblocking.
PRIMITIVES = {
    "altos_dff": "module sim_altos_dff (q, v, clk, d, xcr);\n  output reg q;\n  input v, clk, d, xcr;\n\n"
                 "  always @(posedge clk)\n    q <= d;\nendmodule\n",
    "altos_latch": "module sim_altos_latch (q, v, clk, d);\n  output reg q;\n  input v, clk, d;\n\n"
                   "  always_latch\n    if (clk)\n      q = d;\nendmodule\n",
    "altos_dff_err": "module sim_altos_dff_err (q, clk, d);\n  output q;\n  input clk, d;\n\n"
                     "  assign q = 1'b0;\nendmodule\n",
}


def fail(message):
    print(f"SCAN FAIL: {message}")
    sys.exit(1)


def latest(candidates):
    for path in candidates:
        if os.path.exists(path):
            return path
    fail("no netlist or database among " + ", ".join(candidates))


def run(command, log_path, timeout):
    # The tools start their own children (make, the compiler), so a time-out ends the group
    if not shutil.which(command[0]):
        fail(f"{command[0]} is not installed")
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None


def netlist_text(path, work, name):
    print(f"SCAN netlist {path}")
    if not os.path.exists(path):
        fail(f"{path} does not exist")
    if path.endswith(".odb"):
        verilog = os.path.join(work, f"{name}.v")
        script = os.path.join(work, f"{name}_write.tcl")
        with open(script, "w") as out:
            out.write(f"read_db {path}\nwrite_verilog {verilog}\n")
        if os.path.exists(verilog):
            os.remove(verilog)
        run_log = os.path.join(work, f"{name}_write.log")
        status = run(["openroad", "-no_init", "-no_splash", "-exit", script], run_log, 600)
        if status != 0 or not os.path.exists(verilog):
            with open(run_log) as log:
                fail(f"openroad could not write a netlist from {path}:\n{log.read()}")
        path = verilog
    with open(path) as netlist:
        return netlist.read()


def module_body(text, module):
    match = re.search(rf"^module {module}\b.*?^endmodule", text, re.M | re.S)
    if not match:
        fail(f"no module {module} in the netlist")
    return match.group(0)


def kit_cells():
    cells = {}
    for name in sorted(os.listdir(CELL_MODELS)):
        if not (name.startswith("asap7sc7p5t_") or name == "empty.v"):
            continue
        with open(os.path.join(CELL_MODELS, name)) as models:
            text = models.read()
        for model in re.finditer(r"^module (\w+)\s*\(([^)]*)\);(.*?)^endmodule", text, re.M | re.S):
            master, ports, body = model.groups()
            outputs = []
            for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                if direction == "output":
                    outputs += [port.strip() for port in names.split(",")]
            cells[master] = ([port.strip() for port in ports.split(",") if port.strip()], outputs)
            MODEL_TEXT[master] = model.group(0)
    return cells


def kit_master(master):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "_ASAP7_75t_R", master)


def buffer_function(master):
    match = re.search(r"// Function\s*(.*?)\s*// Timing", MODEL_TEXT.get(kit_master(master), ""), re.S)
    if match:
        gate = re.fullmatch(r"(buf|not)\s*\((\w+),\s*(\w+)\);", match.group(1))
        if gate:
            return gate.group(1), gate.group(3)
    return None, None


def map_cells(text, sequential, clock_gates=False):
    # Every flavour maps to the RVT model. In Icarus, flops go through a wrapper that delays
    # their output by 50 ps, because in a zero-delay simulation a flop behind a clock gate
    # or buffer would otherwise see its neighbour's new value and skip a bit.
    def rename(match):
        indent, base, _, space = match.groups()
        if SEQUENTIAL.match(base) or (clock_gates and CLOCK_GATE.match(base)):
            sequential.add(base)
            return f"{indent}sim_{base}_ASAP7_75t{space}"
        return f"{indent}{base}_ASAP7_75t_R{space}"
    return INSTANCE.sub(rename, text)


def write_wrappers(sequential, cells, path):
    with open(path, "w") as out:
        out.write("`timescale 1ns/1ps\n")
        for base in sorted(sequential):
            if f"{base}_ASAP7_75t_R" not in cells:
                fail(f"the kit has no model of {base}")
            ports, outputs = cells[f"{base}_ASAP7_75t_R"]
            inputs = [port for port in ports if port not in outputs]
            out.write(f"\nmodule sim_{base}_ASAP7_75t ({', '.join(ports)});\n")
            out.write(f"  output {', '.join(outputs)};\n")
            out.write(f"  input {', '.join(inputs)};\n")
            for port in outputs:
                out.write(f"  wire {port}_state;\n")
            pins = [f".{port}({port}_state)" if port in outputs else f".{port}({port})" for port in ports]
            out.write(f"  {base}_ASAP7_75t_R model ({', '.join(pins)});\n")
            for port in outputs:
                out.write(f"  assign #0.05 {port} = {port}_state;\n")
            out.write("endmodule\n")


def write_verilator_cells(sequential, path):
    # The kit's function section is kept and its timing section dropped. The delayed
    # inputs come from the timing checks, so they are tied to the pins here.
    used = set()
    with open(path, "w") as out:
        out.write("`timescale 1ns/1ps\n")
        for base in sorted(sequential):
            model = MODEL_TEXT.get(f"{base}_ASAP7_75t_R")
            if model is None or "// Timing" not in model:
                fail(f"the kit has no model of {base} with a function section")
            function = model.split("// Timing")[0].replace(f"module {base}_ASAP7_75t_R", f"module sim_{base}_ASAP7_75t", 1)
            count = 0

            def primitive(match):
                nonlocal count
                indent, name = match.groups()
                if name not in PRIMITIVES:
                    fail(f"no Verilator model of the primitive {name} in {base}")
                used.add(name)
                count += 1
                return f"{indent}sim_{name} state{count} ("
            function = re.sub(r"^(\s*)(altos_\w+)\s*\(", primitive, function, flags=re.M)
            out.write("\n" + function.rstrip() + "\n")
            ports = re.match(r"module \w+\s*\(([^)]*)\)", function).group(1).replace(" ", "").split(",")
            for pin in sorted(set(re.findall(r"\bdelayed_(\w+)\b", function)) & set(ports)):
                out.write(f"\tassign delayed_{pin} = {pin};\n")
            out.write("endmodule\n")
        for name in sorted(used):
            out.write("\n" + PRIMITIVES[name])


STATEMENT = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)[ \t]*\((.*?)\);[ \t]*\n", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
ASSIGN = re.compile(r"^\s*assign\s+(.*?)\s*=\s*(.*?);", re.M)
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\b[^;]*;", re.M)
OUTPUT = re.compile(r"\boutput\b[^;,)]*?(\w+)\s*[;,)]")


def nets(connection):
    return [net.strip() for net in connection.strip().strip("{}").split(",")
            if net.strip() and not re.match(r"^\d+'[bhd]", net.strip())]


def parse_module(body):
    instances = []
    for match in STATEMENT.finditer(body):
        master, name, pins = match.groups()
        if master != "module":
            instances.append((name, master, {pin: nets(connection) for pin, connection in CONNECTION.findall(pins)}))
    assigns = {left.strip(): nets(right) for left, right in ASSIGN.findall(body)}
    rest = DECLARATION.sub("", ASSIGN.sub("", STATEMENT.sub("", body)))
    rest = [line.strip() for line in rest.splitlines() if line.strip() and line.strip() != "endmodule"]
    if rest:
        fail("unparsed netlist lines:\n" + "\n".join(rest[:5]))
    return instances, assigns


def trace_chains(body, outputs_of, ports, tile_chain=None):
    # Each chain is followed back from its scan output through buffers, inverters,
    # scan flops (to their SI) and tiles (to their scan input). A flop with QN and
    # each inverter flip the polarity.
    instances, assigns = parse_module(body)
    driver = {}
    for instance in instances:
        name, master, connections = instance
        master_outputs = outputs_of.get(master) or outputs_of.get(kit_master(master), ())
        for pin in master_outputs:
            for net in connections.get(pin, ()):
                driver[net] = (instance, pin)

    starts = {start for end, start in ports}

    def walk(end, start):
        length = 0
        inverting = False
        flops = []
        tiles = []
        seen = set()
        net = end
        while net != start:
            if net in starts:
                return f"starts at {net}"
            if net in assigns:
                if len(assigns[net]) != 1:
                    return f"{net} is tied off"
                net = assigns[net][0]
                continue
            if net not in driver:
                return f"net {net} has no driver"
            (name, master, connections), pin = driver[net]
            if name in seen:
                return f"the chain closes a loop at {name}"
            seen.add(name)
            function, source = buffer_function(master)
            if master == "cpe_tile" and pin == "scan_out":
                if not isinstance(tile_chain, tuple):
                    return f"the tile chain is broken ({tile_chain})"
                length += tile_chain[0]
                inverting ^= tile_chain[1]
                tiles.append(name)
                source = "scan_in"
            elif SEQUENTIAL.match(master) and "SI" in connections and pin in ("Q", "QN"):
                length += 1
                inverting ^= pin == "QN"
                flops.append(name)
                source = "SI"
            elif function is None:
                return f"the chain passes {master} {name}"
            else:
                inverting ^= function == "not"
            if len(connections.get(source, ())) != 1:
                return f"{source} of {name} is open"
            net = connections[source][0]
        return length, inverting, flops, tiles

    def clock_root(net):
        for _ in range(1000):
            if net in ("clk", "pclk"):
                return net
            if net in assigns and len(assigns[net]) == 1:
                net = assigns[net][0]
                continue
            if net not in driver:
                return None
            (name, master, connections), pin = driver[net]
            function, source = buffer_function(master)
            if function is None and CLOCK_GATE.match(master) and pin == "GCLK":
                source = "CLK"
            elif function is None:
                return None
            if len(connections.get(source, ())) != 1:
                return None
            net = connections[source][0]
        return None

    chains = [walk(end, start) for end, start in ports]
    flops = [name for name, master, connections in instances if SEQUENTIAL.match(master)]
    roots = {name: clock_root((connections.get("CLK") or [""])[0])
             for name, master, connections in instances if SEQUENTIAL.match(master)}
    return chains, flops, roots


def check_netlist(level, chains, flops, roots, tile_length=None):
    # The tile's one chain holds every tile flop. At the top, chain i < 16 is tile i
    # alone, chain 16 holds the clk flops and chain 17 the pclk flops.
    expected = []
    errors = 0
    for chain, result in enumerate(chains):
        if level == "tile":
            intended = len(flops)
        elif chain < TILES:
            intended = tile_length
        else:
            domain = "clk" if chain == TILES else "pclk"
            intended = sum(1 for root in roots.values() if root == domain)
        expected.append(intended)
        if not isinstance(result, tuple):
            print(f"SCAN netlist FAIL: chain {chain} {result}")
            errors += 1
            continue
        length, inverting, chain_flops, tiles = result
        print(f"SCAN netlist chain {chain} length {length} polarity {'inverting' if inverting else 'non-inverting'}"
              + (f" through {' '.join(tiles)}" if tiles else ""))
        problems = []
        if intended is not None and length != intended:
            problems.append(f"holds {length} flops, not {intended}")
        if level == "top" and chain < TILES:
            indices = [TILE_INDEX.search(tile) for tile in tiles]
            if chain_flops or len(tiles) != 1 or not indices[0] or int(indices[0].group(1)) != chain:
                problems.append(f"passes {len(chain_flops)} top flops and tiles {tiles}, not tile {chain} alone")
        if level == "top" and chain >= TILES:
            domain = "clk" if chain == TILES else "pclk"
            foreign = [flop for flop in chain_flops if roots.get(flop) != domain]
            if tiles or foreign:
                problems.append(f"passes tiles {tiles} and {len(foreign)} flops not on {domain}"
                                + (f" (first {foreign[0]})" if foreign else ""))
        for problem in problems:
            print(f"SCAN netlist FAIL: chain {chain} {problem}")
        errors += len(problems)
    if level == "top":
        unclocked = [flop for flop, root in roots.items() if root not in ("clk", "pclk")]
        if unclocked:
            print(f"SCAN netlist FAIL: {len(unclocked)} top flops are clocked from neither clk nor pclk (first {unclocked[0]})")
            errors += 1
    return expected, errors


def prune(body, outputs_of, reads_of):
    # Only what shifting depends on stays: every scan flop, and the cones of every pin
    # other than D. With SE high the flop model gives a known output whatever D holds, so
    # a flop that is not in shift turns the open D into an unknown and fails.
    instances = []
    driver = {}
    for match in STATEMENT.finditer(body):
        master, name, pins = match.groups()
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        connections = {pin: nets(connection) for pin, connection in CONNECTION.findall(pins)}
        instances.append((match, master, connections))
        for pin in outputs_of.get(master, ()):
            for net in connections.get(pin, ()):
                driver[net] = len(instances) - 1
    assigned = {}
    for left, right in ASSIGN.findall(body):
        assigned.setdefault(left.strip(), []).extend(nets(right))

    keep = set()
    wanted = ["scan_out"] + [f"scan_out[{i}]" for i in range(TOP_CHAINS)]

    def take(index):
        if index in keep:
            return
        keep.add(index)
        match, master, connections = instances[index]
        inputs = reads_of.get(master)
        for pin, connected in connections.items():
            if pin in outputs_of.get(master, ()):
                continue
            if inputs is not None and pin not in inputs:
                continue
            if master.startswith("sim_SDF") and pin == "D":
                continue
            wanted.extend(connected)

    for index, (match, master, connections) in enumerate(instances):
        if master.startswith("sim_SDF") or master == "cpe_tile":
            take(index)
    seen = set()
    while wanted:
        net = wanted.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in driver:
            take(driver[net])
        wanted.extend(assigned.get(net, ()))

    pieces = []
    position = 0
    for index, (match, master, connections) in enumerate(instances):
        if index not in keep:
            pieces.append(body[position:match.start()])
            position = match.end()
    pieces.append(body[position:])
    return "".join(pieces), seen, len(keep), len(instances)


def damage(text, kind, level):
    # At the top the swap exchanges the scan inputs of two tiles, so every chain keeps
    # its length and only the shifted data can show the fault.
    pattern = TILE_SCAN_INPUT if level == "top" and kind == "swap" else SCAN_INPUT
    pin = "scan_in" if pattern is TILE_SCAN_INPUT else "SI"
    connections = list(pattern.finditer(text))
    if len(connections) < 3:
        fail("too few scan inputs to damage")
    first = connections[len(connections) // 3]
    second = connections[2 * len(connections) // 3]
    if kind == "cut":
        print(f"SCAN damage: scan input on net {first.group(1)} left open")
        return text[:first.start()] + f".{pin}()" + text[first.end():]
    print(f"SCAN damage: scan inputs on nets {first.group(1)} and {second.group(1)} swapped")
    return (text[:first.start()] + f".{pin}({second.group(1)})" + text[first.end():second.start()]
            + f".{pin}({first.group(1)})" + text[second.end():])


def rename_instances(text, module):
    # The flow names some buffers after the net they drive, which Verilator refuses
    body = module_body(text, module)
    declared = set(re.findall(r"^\s*(?:input|output|inout|wire)\s+(?:\[[^]]*\]\s*)?(\\\S+|\w+)\s*;", body, re.M))

    def rename(match):
        if match.group(2) not in declared:
            return match.group(0)
        offset = match.end(2) - match.start(0)
        return match.group(0)[:offset] + "_cell" + match.group(0)[offset:]
    return text.replace(body, STATEMENT.sub(rename, body))


def reduce(text, module, outputs_of, reads_of):
    body = module_body(text, module)
    pruned, seen, kept, total = prune(body, outputs_of, reads_of)
    print(f"SCAN {module}: {kept} of {total} instances drive the scan path, clocks or enables")
    return text.replace(body, pruned), {re.sub(r"\[\d+\]$", "", net) for net in seen}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["tile", "top", "models"],
                        help="models only writes the mapped netlists and cell wrappers for other benches")
    parser.add_argument("--netlist", help="netlist (.v) or database (.odb) of the level")
    parser.add_argument("--tile-netlist", help="the tile's netlist or database, for the top")
    parser.add_argument("--damage", choices=["cut", "swap"], help="break one chain connection first")
    parser.add_argument("--simulator", choices=["icarus", "verilator"],
                        help="Verilator by default for the top, Icarus for the tile")
    parser.add_argument("--work", help="build folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for the build and again for the shift")
    args = parser.parse_args()

    if not os.path.isdir(CELL_MODELS):
        fail(f"no cell models in {CELL_MODELS}")
    simulator = args.simulator or ("verilator" if args.level == "top" else "icarus")
    tool = "verilator" if simulator == "verilator" else "iverilog"
    if args.level != "models" and not shutil.which(tool):
        fail(f"{tool} is not installed")
    work = args.work or os.path.join(ROOT, "build/checks", f"scan_{args.level}" + (f"_{args.damage}" if args.damage else ""))
    os.makedirs(work, exist_ok=True)
    start = time.time()
    cells = kit_cells()
    verilator = simulator == "verilator" and args.level != "models"

    # Mapped netlists alone
    sequential = set()
    if args.level == "models":
        for source, name in ((args.tile_netlist or latest(TILE_RESULTS), "cpe_tile"),
                             (args.netlist or latest(TOP_RESULTS), "cpe")):
            with open(os.path.join(work, f"{name}_sim.v"), "w") as out:
                out.write(map_cells(netlist_text(source, work, name), sequential))
        write_wrappers(sequential, cells, os.path.join(work, "cells_sim.v"))
        return

    # Cell outputs for tracing and reduction
    outputs_of = {master: outputs for master, (ports, outputs) in cells.items()}
    with open(os.path.join(ROOT, "tb/models/fakeram_256x64.v")) as model:
        outputs_of["fakeram_256x64"] = OUTPUT.findall(model.read())

    # Tile netlist
    tile_source = args.tile_netlist if args.level == "top" else args.netlist
    tile = netlist_text(tile_source or latest(TILE_RESULTS), work, "cpe_tile")
    if args.level == "tile" and args.damage:
        tile = damage(tile, args.damage, "tile")
    tile_body = module_body(tile, "cpe_tile")
    tile_flops = len(SCAN_FLOP.findall(tile_body))
    plain_flops = len(PLAIN_FLOP.findall(tile_body))
    tile_outputs = re.findall(r"^\s*output\s+(?:\[[^]]*\]\s*)?(\w+);", tile_body, re.M)
    tile_inputs = re.findall(r"^\s*input\s+(?:\[[^]]*\]\s*)?(\w+);", tile_body, re.M)
    outputs_of["cpe_tile"] = tile_outputs

    # Chains in the netlist
    tile_chains, tile_flop_names, _ = trace_chains(tile_body, outputs_of, [("scan_out", "scan_in")])
    if args.level == "tile":
        expected, netlist_errors = check_netlist("tile", tile_chains, tile_flop_names, {})
        chains = tile_chains
    else:
        tile_chain = tile_chains[0]
        if isinstance(tile_chain, tuple):
            tile_chain = tile_chain[:2] if tile_chain[0] == len(tile_flop_names) else "it misses tile flops"
        top = netlist_text(args.netlist or latest(TOP_RESULTS), work, "cpe")
        if args.damage:
            top = damage(top, args.damage, "top")
        body = module_body(top, "cpe")
        ports = [(f"scan_out[{chain}]", f"scan_in[{chain}]") for chain in range(TOP_CHAINS)]
        chains, top_flop_names, roots = trace_chains(body, outputs_of, ports, tile_chain)
        tile_length = tile_chain[0] if isinstance(tile_chain, tuple) else None
        expected, netlist_errors = check_netlist("top", chains, top_flop_names, roots, tile_length)
    print(f"SCAN netlist {'PASS' if netlist_errors == 0 else 'FAIL'}")

    # Mapped and reduced netlists
    tile = map_cells(tile, sequential, verilator)
    for base in sequential:
        outputs_of[f"sim_{base}_ASAP7_75t"] = cells.get(f"{base}_ASAP7_75t_R", ([], []))[1]
    tile, tile_reads = reduce(tile, "cpe_tile", outputs_of, {})
    sources = [os.path.join(work, "cpe_tile_sim.v")]
    defines = []

    if args.level == "tile":
        scan_flops = tile_flops
        max_length = tile_flops + 8
    else:
        tiles = len(re.findall(r"^\s*cpe_tile\s", body, re.M))
        top_flops = len(SCAN_FLOP.findall(body))
        plain_flops += len(PLAIN_FLOP.findall(body))
        print(f"SCAN {tiles} tile instances of {tile_flops} scan flops, {top_flops} scan flops in cpe")
        if tiles != TILES:
            fail(f"cpe instantiates {tiles} tiles, not {TILES}")
        scan_flops = top_flops + tiles * tile_flops
        max_length = top_flops + tile_flops + 8
        top = map_cells(top, sequential, verilator)
        for base in sequential:
            outputs_of[f"sim_{base}_ASAP7_75t"] = cells.get(f"{base}_ASAP7_75t_R", ([], []))[1]
        top, _ = reduce(top, "cpe", outputs_of, {"cpe_tile": tile_reads & set(tile_inputs)})
        if verilator:
            top = rename_instances(top, "cpe")
        with open(os.path.join(work, "cpe_sim.v"), "w") as out:
            out.write(top)
        sources += [os.path.join(work, "cpe_sim.v"), os.path.join(ROOT, "tb/models/fakeram_256x64.v")]
        defines = ["-DSCAN_TOP"]

    if plain_flops:
        fail(f"{plain_flops} flops have no scan input")
    with open(sources[0], "w") as out:
        out.write(rename_instances(tile, "cpe_tile") if verilator else tile)
    cell_file = os.path.join(work, "cells_sim.v")
    testbench = os.path.join(ROOT, "tb/scan_shift_tb.sv")

    # Compile
    kit_files = [name for name in sorted(os.listdir(CELL_MODELS)) if name.startswith("asap7sc7p5t_") or name == "empty.v"]
    build_log = os.path.join(work, "build.log")
    if verilator:
        # Sequential cells come from the wrappers only, so the kit's sequential file stays out
        write_verilator_cells(sequential, cell_file)
        models = [os.path.join(CELL_MODELS, name) for name in kit_files if "_SEQ_" not in name]
        image = os.path.join(work, "verilator", "scan_shift")
        # The dataflow optimizer took nine tenths of a ten-minute top build, and the
        # shift runs in seconds without it
        compile_command = (["verilator", "--binary", "--timing", "-j", "4", "--threads", "1",
                            "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-fno-dfg",
                            "--timescale", "1ns/1ps", "--top-module", "scan_shift_tb",
                            "-Mdir", os.path.join(work, "verilator"), "-o", "scan_shift"]
                           + defines + [testbench, cell_file] + sources + models)
        shift_command = [image]
    else:
        write_wrappers(sequential, cells, cell_file)
        models = [os.path.join(CELL_MODELS, name) for name in kit_files]
        image = os.path.join(work, "scan_shift.vvp")
        compile_command = (["iverilog", "-g2012", "-o", image, "-s", "scan_shift_tb"] + defines
                           + [testbench, cell_file] + sources + models)
        shift_command = ["vvp", "-n", image]
    if os.path.exists(image):
        os.remove(image)
    status = run(compile_command, build_log, args.timeout)
    with open(build_log) as log:
        errors = [line for line in log.read().splitlines()
                  if ("%Error" in line or "error" in line.lower()) and "sorry: ifnone" not in line]
    if status is None:
        fail(f"{tool} ran past {args.timeout} s")
    if status != 0 or not os.path.exists(image):
        fail(f"{tool} stopped (log {build_log}):\n" + "\n".join(errors[:40]))
    compiled = time.time()

    # Shift
    log_path = os.path.join(work, "scan_shift.log")
    status = run(shift_command + [f"+max_length={max_length}", f"+scan_flops={scan_flops}", f"+seed={args.seed}"],
                 log_path, args.timeout)
    with open(log_path) as log:
        output = log.read()
    lines = [line for line in output.splitlines() if line.startswith("SCAN")]
    for line in lines:
        print("SCAN bench " + " ".join(line[5:].split()))
    shifted = time.time()
    print(f"SCAN time: {simulator} compile {compiled - start:.0f} s, shift {shifted - compiled:.0f} s")
    if status is None:
        fail(f"the simulation ran past {args.timeout} s")

    # Simulation against the netlist
    simulation_errors = 0
    measured = {}
    for line in lines:
        match = CHAIN_LINE.match(line)
        if match:
            measured[int(match.group(1))] = (int(match.group(2)), match.group(3) == "inverting")
    for chain, result in enumerate(chains):
        if chain not in measured:
            print(f"SCAN simulation FAIL: chain {chain} has no measured length")
            simulation_errors += 1
            continue
        length, inverting = measured[chain]
        if expected[chain] is not None and length != expected[chain]:
            print(f"SCAN simulation FAIL: chain {chain} shifted through {length} flops, the netlist has {expected[chain]}")
            simulation_errors += 1
        if isinstance(result, tuple) and inverting != result[1]:
            print(f"SCAN simulation FAIL: chain {chain} came out {'inverted' if inverting else 'true'}, "
                  f"the netlist has {'an odd' if result[1] else 'an even'} number of inversions")
            simulation_errors += 1
    if status != 0 or "SCAN PASS" not in lines or any(line.startswith("SCAN FAIL") for line in lines):
        if not lines:
            print(output[-2000:])
        simulation_errors += 1
    print(f"SCAN simulation {'PASS' if simulation_errors == 0 else 'FAIL'}")
    if netlist_errors or simulation_errors:
        fail(f"{netlist_errors} netlist and {simulation_errors} simulation errors")
    print("SCAN PASS")


if __name__ == "__main__":
    main()

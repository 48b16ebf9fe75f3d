#!/usr/bin/env python3
# Netlist patch of release 1.1, from the released and the patched top synthesis

import argparse
import json
import os
import re
import sys

NEW_REGISTERS = 17
MACROS = ("cpe_tile", "fakeram_256x64")
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_PORT = "clk"
PREFIX = "eco1_"

# Read return of BYPASSED
READ_ADDRESS = 0x024
ADDRESS_BITS = 10
COUNT_BITS = 16
ACCESS = re.compile(r"^u_bridge\.access\$")
ADDRESS = re.compile(r"^u_bridge\.access_address\[(\d+)\]\$")
WRITE = re.compile(r"^u_bridge\.access_write\$")
RESPONSE_DATA = re.compile(r"^u_bridge\.response_data\[(\d+)\]\$")
RESPONSE_ERROR = re.compile(r"^u_bridge\.response_error\$")
COUNT = re.compile(r"^u_registers\.bypassed_count\[(\d+)\]\$")
SELECT_MODULE = "eco1_read_select"


def fail(message):
    print(f"eco1-netlist: {message}")
    sys.exit(1)


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def register_name(name):
    return name.split("$")[0]


def sanitize(name):
    return re.sub(r"\W+", "_", name).strip("_")


def pin_name(pin, index, width):
    return f"{pin}[{index}]" if width > 1 else pin


def read_json(path):
    if not os.path.isfile(path):
        fail(f"no {path}")
    with open(path) as handle:
        return json.load(handle)


def write_json(path, data):
    with open(path, "w") as handle:
        json.dump(data, handle, indent=1)
        handle.write("\n")


class Netlist:
    def __init__(self, module, label):
        self.label = label
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.driver = {}
        for name, cell in self.cells.items():
            if "port_directions" not in cell:
                fail(f"{label}: no pin directions for {name} ({cell['type']})")
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] != "output":
                    continue
                for index, bit in enumerate(bits):
                    if isinstance(bit, int):
                        self.set_driver(bit, ("cell", name, pin, index))
        for name, port in self.ports.items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.set_driver(bit, ("port", name, index))

    @classmethod
    def load(cls, path, top):
        design = read_json(path)
        if top not in design["modules"]:
            fail(f"{path} has no module {top}")
        return cls(design["modules"][top], path)

    def set_driver(self, bit, driver):
        if bit in self.driver:
            fail(f"{self.label}: net {bit} has two drivers, {self.describe(self.driver[bit])} and {self.describe(driver)}")
        self.driver[bit] = driver

    def kind(self, name):
        master = self.cells[name]["type"]
        if master in MACROS:
            return "macro"
        if REGISTER.match(master):
            return "register"
        if CLOCK_GATE.match(master):
            return "clock gate"
        return "logic"

    def registers(self):
        return {name for name in self.cells if self.kind(name) == "register"}

    def width(self, name, pin):
        return len(self.cells[name]["connections"][pin])

    def describe(self, driver):
        if driver[0] == "port":
            return "port " + pin_name(driver[1], driver[2], len(self.ports[driver[1]]["bits"]))
        _, name, pin, index = driver
        return f"{name}/{pin_name(pin, index, self.width(name, pin))}"

    def find(self, pattern):
        return sorted((name for name in self.cells if pattern.match(name)), key=natural)

    def cone(self, name, pin="D"):
        """Logic cells back from a pin up to registers, ports, macros and clock gates."""
        cells = set()
        leaves = set()
        visited = set()
        stack = list(self.cells[name]["connections"][pin])
        while stack:
            bit = stack.pop()
            if bit in visited:
                continue
            visited.add(bit)
            if isinstance(bit, str):
                fail(f"{self.label}: constant {bit} in the cone of {name}")
            driver = self.driver.get(bit)
            if driver is None:
                fail(f"{self.label}: undriven net {bit} in the cone of {name}")
            if driver[0] == "port" or self.kind(driver[1]) != "logic":
                leaves.add(driver)
                continue
            cells.add(driver[1])
            cell = self.cells[driver[1]]
            for input_pin, bits in cell["connections"].items():
                if cell["port_directions"][input_pin] == "input":
                    stack.extend(bits)
        return cells, leaves

    def cut(self):
        """Inputs and outputs of the logic between registers, macros, clock gates and ports."""
        inputs = {}
        outputs = {}
        for name, cell in self.cells.items():
            if self.kind(name) == "logic":
                continue
            for pin, bits in cell["connections"].items():
                side = inputs if cell["port_directions"][pin] == "output" else outputs
                for index, bit in enumerate(bits):
                    side[f"{name}/{pin_name(pin, index, len(bits))}"] = bit
        for name, port in self.ports.items():
            side = inputs if port["direction"] == "input" else outputs
            for index, bit in enumerate(port["bits"]):
                side["port " + pin_name(name, index, len(port["bits"]))] = bit
        return inputs, outputs


# Cut netlists for the comparison
def cut_module(netlist, module, prefix, input_index, own_inputs, output_index, outputs):
    bit_name = {bit: f"i{input_index[key]}" for key, bit in own_inputs.items()}

    def net(bit):
        if isinstance(bit, str):
            return {"0": "1'b0", "1": "1'b1"}.get(bit, "1'bx")
        return bit_name.get(bit, f"{prefix}_n{bit}")

    inputs = [f"i{index}" for index in range(len(input_index))]
    outputs_names = [f"o{index}" for index in range(len(output_index))]
    lines = [f"module {module} ({', '.join(inputs + outputs_names)});"]
    lines += [f"  input {name};" for name in inputs]
    lines += [f"  output {name};" for name in outputs_names]
    wires = set()
    body = []
    for number, name in enumerate(sorted(netlist.cells)):
        if netlist.kind(name) != "logic":
            continue
        cell = netlist.cells[name]
        pins = []
        for pin, bits in sorted(cell["connections"].items()):
            if len(bits) != 1:
                fail(f"{netlist.label}: {name} has a bus pin {pin}")
            if isinstance(bits[0], int) and bits[0] not in bit_name:
                wires.add(bits[0])
            pins.append(f".{pin}({net(bits[0])})")
        body.append(f"  {cell['type']} {prefix}_c{number} ({', '.join(pins)});")
    lines += [f"  wire {prefix}_n{bit};" for bit in sorted(wires)]
    lines += body
    for key, index in sorted(output_index.items(), key=lambda item: item[1]):
        bit = outputs[key]
        if isinstance(bit, int) and bit not in bit_name and bit not in netlist.driver:
            fail(f"{netlist.label}: {key} is undriven")
        lines.append(f"  assign o{index} = {net(bit)};")
    lines.append("endmodule")
    return lines


def write_cuts(gold, gate, stem, skip_outputs=()):
    """Modules gold and gate with one port list in STEM.v, and the names of their ports in STEM.keys.json."""
    gold_inputs, gold_outputs = gold.cut()
    gate_inputs, gate_outputs = gate.cut()
    for key in skip_outputs:
        gate_outputs.pop(key, None)
    only = sorted(set(gold_outputs) ^ set(gate_outputs), key=natural)
    if only:
        fail(f"{len(only)} outputs of the cut netlists are not in both: {', '.join(only[:8])}")
    # Both modules take every input, so that their port lists match
    input_keys = sorted(set(gold_inputs) | set(gate_inputs), key=natural)
    output_keys = sorted(gold_outputs, key=natural)
    input_index = {key: index for index, key in enumerate(input_keys)}
    output_index = {key: index for index, key in enumerate(output_keys)}
    lines = [f"// Generated by scripts/eco1_netlist.py: {gold.label} (gold) against {gate.label} (gate)"]
    lines += cut_module(gold, "gold", "g", input_index, gold_inputs, output_index, gold_outputs)
    lines += cut_module(gate, "gate", "p", input_index, gate_inputs, output_index, gate_outputs)
    with open(stem + ".v", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    write_json(stem + ".keys.json", {"inputs": input_keys, "outputs": output_keys})


def read_comparison(stem):
    """Outputs that differ, from STEM.txt that flow/scripts/eco1_equiv.tcl wrote."""
    keys = read_json(stem + ".keys.json")["outputs"]
    path = stem + ".txt"
    if not os.path.isfile(path):
        fail(f"no comparison result {path}")
    compared = proven = None
    differs = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "compared" and len(words) == 2:
                compared = int(words[1])
            elif words[0] == "proven" and len(words) == 2:
                proven = int(words[1])
            elif words[0] == "differs" and len(words) == 2:
                differs.append(keys[int(words[1][1:])])
            elif words[0] == "undecided":
                fail(f"the comparison in {path} left {keys[int(words[1][1:])]} undecided")
            else:
                fail(f"unparsed line in {path}: {line.strip()}")
    if compared != len(keys):
        fail(f"{path} compared {compared} outputs of {len(keys)}")
    if proven is None or proven + len(differs) != compared:
        fail(f"{path} accounts for {proven} proven and {len(differs)} differing outputs of {compared}")
    return keys, differs


# Steps
def derive(arguments):
    released = Netlist.load(arguments.released, "cpe")
    patched = Netlist.load(arguments.patched, "cpe")
    work = arguments.work

    new = sorted(patched.registers() - released.registers(), key=natural)
    if len(new) != NEW_REGISTERS:
        fail(f"{len(new)} new registers in the patched synthesis, {NEW_REGISTERS} expected: {', '.join(new)}")
    gone = sorted(released.registers() - patched.registers(), key=natural)
    if gone:
        fail(f"released registers missing from the patched synthesis: {', '.join(gone[:8])}")

    # The new flops take the free clock, never a gated one
    for name in new:
        driver = patched.driver.get(patched.cells[name]["connections"]["CLK"][0])
        if driver != ("port", CLOCK_PORT, 0):
            fail(f"{name} is clocked from {patched.describe(driver) if driver else 'nothing'}, not port {CLOCK_PORT}")

    # Fan-in cones and their leaves
    cones = {}
    for name in new:
        cells, leaves = patched.cone(name)
        for leaf in leaves:
            if leaf[0] == "port":
                if leaf[1] == CLOCK_PORT or leaf[1] not in released.ports:
                    fail(f"the cone of {name} reaches port {leaf[1]}, which the patch cannot take")
                continue
            leaf_name = leaf[1]
            if leaf_name in new:
                continue
            if leaf_name not in released.cells or released.kind(leaf_name) != patched.kind(leaf_name):
                fail(f"leaf {patched.describe(leaf)} of the cone of {name} is not in the released netlist")
            if leaf[2] not in released.cells[leaf_name]["connections"]:
                fail(f"leaf {patched.describe(leaf)} of the cone of {name} has no pin {leaf[2]} in the released netlist")
            # The flow clones clock gates by position, so a gate's name does not name one net
            if patched.kind(leaf_name) == "clock gate":
                fail(f"the cone of {name} starts at clock gate output {patched.describe(leaf)}")
        cones[name] = {
            "cells": sorted(cells, key=natural),
            "leaves": sorted((patched.describe(leaf) for leaf in leaves), key=natural),
        }

    write_cuts(released, patched, os.path.join(work, "release_cuts"),
               skip_outputs=[key for key in patched.cut()[1] if key.split("/")[0] in new])
    write_json(os.path.join(work, "derive.json"), {"new": new, "cones": cones})


def select(arguments):
    released = Netlist.load(arguments.released, "cpe")
    patched = Netlist.load(arguments.patched, "cpe")
    work = arguments.work
    state = read_json(os.path.join(work, "derive.json"))

    keys, differs = read_comparison(os.path.join(work, "release_cuts"))
    changed = sorted({key.split("/")[0] for key in differs}, key=natural)
    wrong_pins = [key for key in differs if not key.endswith("/D")]
    if wrong_pins:
        fail(f"the patched synthesis changes more than next states: {', '.join(wrong_pins[:8])}")

    # Expected: the read return's data bits of BYPASSED and its error
    data = {int(RESPONSE_DATA.match(name).group(1)): name for name in released.find(RESPONSE_DATA)}
    error = released.find(RESPONSE_ERROR)
    expected = sorted([data[bit] for bit in range(COUNT_BITS) if bit in data] + error, key=natural)
    if len(expected) != COUNT_BITS + 1:
        fail(f"the released netlist lacks response registers: found {', '.join(expected)}")
    if changed != expected:
        extra = [name for name in changed if name not in expected]
        missing = [name for name in expected if name not in changed]
        fail(f"released registers whose next state changes: {len(changed)}, expected {len(expected)}. "
             f"Not expected: {', '.join(extra[:8]) or 'none'}. Unchanged: {', '.join(missing[:8]) or 'none'}")

    access = released.find(ACCESS)
    write = released.find(WRITE)
    address = {int(ADDRESS.match(name).group(1)): name for name in released.find(ADDRESS)}
    count = {int(COUNT.match(name).group(1)): name for name in state["new"] if COUNT.match(name)}
    if len(access) != 1 or len(write) != 1 or sorted(address) != list(range(ADDRESS_BITS)) \
            or sorted(count) != list(range(COUNT_BITS)):
        fail("the access, held address, held write or count registers are not all found")

    # Select module, on the inverted outputs of the flops
    response = [data[bit] for bit in range(COUNT_BITS)] + error
    ports = {"access_n": [{"pin": f"{access[0]}/QN"}],
             "address_n": [{"pin": f"{address[bit]}/QN"} for bit in range(ADDRESS_BITS)],
             "write_n": [{"pin": f"{write[0]}/QN"}],
             "count_n": [{"new": register_net(count[bit])} for bit in range(COUNT_BITS)],
             "held": [{"pin": f"{name}/D"} for name in response]}
    lines = [
        "// Generated by scripts/eco1_netlist.py: read select of BYPASSED",
        f"module {SELECT_MODULE} (",
        "  input  logic        access_n,",
        f"  input  logic [{ADDRESS_BITS - 1}:0]  address_n,",
        "  input  logic        write_n,",
        f"  input  logic [{COUNT_BITS - 1}:0] count_n,",
        f"  input  logic [{COUNT_BITS}:0] held,",
        f"  output logic [{COUNT_BITS}:0] next",
        ");",
        "",
        "  logic selected;",
        "",
        f"  assign selected = ~access_n & (~address_n == {ADDRESS_BITS}'h{READ_ADDRESS:03X});",
        "  assign next = selected ? {~write_n, ~count_n} : held;",
        "",
        "endmodule",
    ]
    os.makedirs(os.path.join(work, "select"), exist_ok=True)
    with open(os.path.join(work, "select", f"{SELECT_MODULE}.v"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    alternative = set()
    for name in changed:
        alternative |= patched.cone(name)[0]
    state.update({"changed": changed, "response": response, "select_ports": ports,
                  "compared": len(keys), "alternative": len(alternative)})
    write_json(os.path.join(work, "derive.json"), state)


def register_net(name):
    return f"{PREFIX}net_{sanitize(register_name(name))}_QN"


def cone_cell(name):
    return f"{PREFIX}cone_{sanitize(name)}"


def cone_net(name, pin):
    return f"{PREFIX}net_cone_{sanitize(name)}_{pin}"


def select_cell(name):
    return f"{PREFIX}select_{sanitize(name)}"


def select_net(name, pin):
    return f"{PREFIX}net_select_{sanitize(name)}_{pin}"


def assemble(arguments):
    patched = Netlist.load(arguments.patched, "cpe")
    chosen = Netlist.load(arguments.select, SELECT_MODULE)
    work = arguments.work
    state = read_json(os.path.join(work, "derive.json"))
    new = state["new"]

    owner = {}
    for name in new:
        for cell in state["cones"][name]["cells"]:
            owner.setdefault(cell, name)

    def patched_ref(bit):
        driver = patched.driver[bit]
        if driver[0] == "port":
            return {"port": patched.describe(driver)[len("port "):]}
        _, name, pin, index = driver
        pin_text = pin_name(pin, index, patched.width(name, pin))
        if name in new:
            return {"new": register_net(name)}
        if name in owner:
            return {"new": cone_net(name, pin_text)}
        return {"pin": f"{name}/{pin_text}"}

    cells = []
    for name in new:
        cell = patched.cells[name]
        pins = {}
        for pin, bits in sorted(cell["connections"].items()):
            if cell["port_directions"][pin] == "output":
                pins[pin] = {"new": register_net(name)}
            elif pin == "CLK":
                pins[pin] = {"clock": CLOCK_PORT}
            else:
                pins[pin] = patched_ref(bits[0])
        cells.append({"name": name, "master": cell["type"], "source": f"new register {register_name(name)}",
                      "register": True, "pins": pins})

    for name in sorted(owner, key=lambda cell: (natural(owner[cell]), natural(cell))):
        cell = patched.cells[name]
        sharing = sum(name in state["cones"][register]["cells"] for register in new)
        source = f"cone of {register_name(owner[name])}"
        if sharing > 1:
            source += f" and {sharing - 1} more"
        pins = {}
        for pin, bits in sorted(cell["connections"].items()):
            if cell["port_directions"][pin] == "output":
                pins[pin] = {"new": cone_net(name, pin)}
            else:
                pins[pin] = patched_ref(bits[0])
        cells.append({"name": cone_cell(name), "master": cell["type"], "source": source, "register": False, "pins": pins})

    # Read select cells, with the select module's ports replaced by the nets they stand for
    port_ref = {}
    for port, references in state["select_ports"].items():
        for bit, reference in zip(chosen.ports[port]["bits"], references):
            port_ref[bit] = reference
    response = state["response"]

    def select_ref(bit):
        if isinstance(bit, str):
            fail(f"constant {bit} in the read select")
        if bit in port_ref:
            return port_ref[bit]
        driver = chosen.driver.get(bit)
        if driver is None or driver[0] != "cell":
            fail(f"net {bit} of the read select has no cell driver")
        return {"new": select_net(driver[1], driver[2])}

    next_bits = chosen.ports["next"]["bits"]
    for name in sorted(chosen.cells, key=natural):
        cell = chosen.cells[name]
        if chosen.kind(name) != "logic":
            fail(f"the read select holds {cell['type']} {name}")
        outputs = [bits[0] for pin, bits in cell["connections"].items() if cell["port_directions"][pin] == "output"]
        targets = [response[index] for index, bit in enumerate(next_bits) if bit in outputs]
        source = "read select of " + (", ".join(register_name(target) for target in targets) or "BYPASSED")
        pins = {pin: select_ref(bits[0]) for pin, bits in sorted(cell["connections"].items())}
        cells.append({"name": select_cell(name), "master": cell["type"], "source": source, "register": False, "pins": pins})

    rewires = [{"pin": f"{name}/D", "net": select_ref(bit)} for name, bit in zip(response, next_bits)]
    patch = {"design": "cpe", "cells": cells, "rewires": rewires, "removed": []}

    if arguments.damage:
        # Bad case: two rewired pins swap their nets
        pair = []
        for prefix in read_json(arguments.damage)["swap_rewires"]:
            pair += [rewire for rewire in rewires if rewire["pin"].startswith(prefix)]
        if len(pair) != 2:
            fail(f"the damage in {arguments.damage} names {len(pair)} rewires, not 2")
        pair[0]["net"], pair[1]["net"] = pair[1]["net"], pair[0]["net"]

    write_json(os.path.join(work, "eco_patch.candidate.json"), patch)
    masters = {cell["type"]: cell["port_directions"] for netlist in (patched, chosen) for cell in netlist.cells.values()}
    write_cuts(patched, Netlist(apply_patch(arguments.released, patch, masters), "released netlist with the patch"),
               os.path.join(work, "patch_cuts"))


def apply_patch(released_path, patch, masters):
    """The released module with the patch applied as the layout will apply it."""
    module = read_json(released_path)["modules"]["cpe"]
    released = Netlist(module, released_path)
    next_bit = max(released.driver) + 1
    new_nets = {}

    def resolve(reference, where):
        nonlocal next_bit
        if set(reference) == {"new"}:
            if not reference["new"].startswith(PREFIX + "net_"):
                fail(f"{where}: new net {reference['new']} lacks the prefix {PREFIX}net_")
            if reference["new"] not in new_nets:
                new_nets[reference["new"]] = next_bit
                next_bit += 1
            return new_nets[reference["new"]]
        if set(reference) == {"clock"}:
            if reference["clock"] != CLOCK_PORT:
                fail(f"{where}: clock {reference['clock']} is not {CLOCK_PORT}")
            return module["ports"][CLOCK_PORT]["bits"][0]
        if set(reference) == {"port"}:
            match = re.match(r"^([^\[]+)(?:\[(\d+)\])?$", reference["port"])
            port = module["ports"].get(match.group(1))
            if port is None:
                fail(f"{where}: no port {reference['port']}")
            return port["bits"][int(match.group(2) or 0)]
        if set(reference) == {"pin"}:
            name, _, pin = reference["pin"].rpartition("/")
            match = re.match(r"^([^\[]+)(?:\[(\d+)\])?$", pin)
            if name not in module["cells"] or match.group(1) not in module["cells"][name]["connections"]:
                fail(f"{where}: no released pin {reference['pin']}")
            if released.kind(name) == "logic":
                fail(f"{where}: {reference['pin']} is a pin of a logic cell, which the flow may rename")
            return module["cells"][name]["connections"][match.group(1)][int(match.group(2) or 0)]
        fail(f"{where}: unknown net reference {reference}")

    resolved = []
    for cell in patch["cells"]:
        if cell["name"] in module["cells"]:
            fail(f"new cell {cell['name']} is already in the released netlist")
        directions = masters.get(cell["master"])
        if directions is None:
            fail(f"no pin directions for {cell['master']}")
        if set(cell["pins"]) != set(directions):
            fail(f"{cell['name']} lists pins {sorted(cell['pins'])}, {cell['master']} has {sorted(directions)}")
        resolved.append((cell, {pin: [resolve(reference, cell["name"])] for pin, reference in cell["pins"].items()}, directions))
    rewired = [(rewire["pin"], resolve(rewire["net"], rewire["pin"])) for rewire in patch["rewires"]]
    for cell, connections, directions in resolved:
        module["cells"][cell["name"]] = {"type": cell["master"], "port_directions": directions, "connections": connections}
    for pin_path, bit in rewired:
        name, _, pin = pin_path.rpartition("/")
        if name not in module["cells"] or pin not in module["cells"][name]["connections"]:
            fail(f"rewire of an unknown pin {pin_path}")
        module["cells"][name]["connections"][pin] = [bit]
    for removed in patch["removed"]:
        module["cells"].pop(removed["name"])
    return module


def finish(arguments):
    work = arguments.work
    state = read_json(os.path.join(work, "derive.json"))
    keys, differs = read_comparison(os.path.join(work, "patch_cuts"))
    if differs:
        fail(f"the released netlist with the patch differs from the patched synthesis at {len(differs)} "
             f"of {len(keys)} outputs: {', '.join(differs[:8])}")
    candidate = os.path.join(work, "eco_patch.candidate.json")
    patch = read_json(candidate)

    registers = [cell for cell in patch["cells"] if cell["register"]]
    cones = [cell for cell in patch["cells"] if cell["name"].startswith(PREFIX + "cone_")]
    selects = [cell for cell in patch["cells"] if cell["name"].startswith(PREFIX + "select_")]
    width = max(len(cell["name"]) for cell in patch["cells"]) + 2
    master_width = max(len(cell["master"]) for cell in patch["cells"]) + 2
    lines = [
        "Netlist patch of release 1.1 (BYPASSED) on the released top cpe",
        "",
        f"Released synthesis  {arguments.released_synth}",
        f"Patched synthesis   {arguments.patched_synth}",
        "",
        "Counts",
        f"  new registers                         {len(registers)}",
        f"  cells of their fan-in cones           {len(cones)}",
        f"  read select cells                     {len(selects)}",
        f"  cells added                           {len(patch['cells'])}",
        f"  cells removed                         {len(patch['removed'])}",
        f"  register pins rewired                 {len(patch['rewires'])}",
        f"  fan-in cones of the {len(state['changed'])} changed response registers in the patched",
        f"  synthesis, the read mux alternative   {state['alternative']} cells (not used)",
        "",
        "Fan-in cones of the new registers (cells shared between cones count in each)",
    ]
    for name in state["new"]:
        lines.append(f"  {register_name(name):34} {len(state['cones'][name]['cells']):3} cells, "
                     f"{len(state['cones'][name]['leaves'])} leaves")
    leaves = sorted({leaf for name in state["new"] for leaf in state["cones"][name]["leaves"]
                     if leaf.split("/")[0] not in state["new"]}, key=natural)
    lines += ["", "Released leaves of the cones", *[f"  {leaf}" for leaf in leaves]]
    lines += [
        "",
        "Released registers whose next state changes",
        f"  The next-state functions and the other inputs of every register, macro, clock gate and output",
        f"  port of the released synthesis were compared with the patched one ({state['compared']} signals,",
        f"  equiv_simple, and sat on each that differs). {len(state['changed'])} differ, all of them next states:",
        *[f"  {name}" for name in state["changed"]],
        "",
        "Check of the patch",
        f"  The released synthesis with this patch applied was compared in the same way with the patched",
        f"  synthesis: {len(keys)} signals, all equal.",
        "",
        "Released instances named in the patch",
        "  Registers only: their QN outputs as cone leaves and read select inputs, and the D pins of the",
        "  changed response registers, whose nets feed the read select before the rewire. The flow keeps",
        "  register names, and no logic cell, port, macro or clock gate of the release is named.",
        "",
        "Cells added",
        f"  {'name':{width}}{'master':{master_width}}source",
    ]
    lines += [f"  {cell['name']:{width}}{cell['master']:{master_width}}{cell['source']}" for cell in patch["cells"]]
    lines += ["", "Cells removed"]
    lines += [f"  {removed['name']}  {removed['reason']}" for removed in patch["removed"]] or ["  none"]
    lines += ["", "Rewires"]
    lines += [f"  {rewire['pin']:{width + 8}}{next(iter(rewire['net'].values()))}" for rewire in patch["rewires"]]
    with open(os.path.join(work, "cells.rpt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(candidate, os.path.join(work, "eco_patch.json"))
    print(f"eco1-netlist: {len(patch['cells'])} cells added ({len(registers)} registers, {len(cones)} cone cells, "
          f"{len(selects)} select cells), {len(patch['rewires'])} rewires, {len(keys)} signals equal")


def main():
    parser = argparse.ArgumentParser(description="Netlist patch of release 1.1")
    parser.add_argument("step", choices=("derive", "select", "assemble", "finish"))
    parser.add_argument("--released", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--select")
    parser.add_argument("--damage")
    parser.add_argument("--released-synth", default="")
    parser.add_argument("--patched-synth", default="")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    {"derive": derive, "select": select, "assemble": assemble, "finish": finish}[arguments.step](arguments)


if __name__ == "__main__":
    main()

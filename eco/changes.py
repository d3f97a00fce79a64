# ------------------------------------------------------------------
# changes.py   Cone, change list and its application for the ECO
# ------------------------------------------------------------------

import argparse
import json
import re
import sys

# ------------------------------------------------------------------
# Changed pins and spare kinds
# ------------------------------------------------------------------

GATE_INSTANCE = "u_regs.u_gate_location.u_icg"
GATE_PIN      = "ENA"
VALID_BASE    = "u_regs.location_valid"
VALID_PIN     = "D"
REGS_PREFIX   = "u_regs."

ROOTS = (("enable", "location_enable"), ("valid_next", "location_valid_next"))

KINDS = {
    "inv":   ("INVx2_ASAP7_75t_L",     ["A"]),
    "buf":   ("BUFx2_ASAP7_75t_L",     ["A"]),
    "nand2": ("NAND2xp5_ASAP7_75t_L",  ["A", "B"]),
    "nor2":  ("NOR2xp33_ASAP7_75t_L",  ["A", "B"]),
    "and2":  ("AND2x2_ASAP7_75t_L",    ["A", "B"]),
    "or2":   ("OR2x2_ASAP7_75t_L",     ["A", "B"]),
    "xor2":  ("XOR2xp5_ASAP7_75t_L",   ["A", "B"]),
    "xnor2": ("XNOR2xp5_ASAP7_75t_L",  ["A", "B"]),
    "aoi22": ("AOI22xp5_ASAP7_75t_L",  ["A1", "A2", "B1", "B2"]),
    "oai22": ("OAI22xp5_ASAP7_75t_L",  ["A1", "A2", "B1", "B2"]),
    "nand3": ("NAND3xp33_ASAP7_75t_L", ["A", "B", "C"]),
    "nor3":  ("NOR3xp33_ASAP7_75t_L",  ["A", "B", "C"]),
}
KIND_OF_MASTER = {master: kind for kind, (master, _) in KINDS.items()}
OUTPUT_PIN = "Y"

# Registers are the cut points of a cone. Clock gates, latches and macros
# are not, and a cone that reaches one is refused.
REGISTER_TYPE = re.compile(r"^(DFF|SDF|ASYNC_DFF)|^\$_(DFF|SDFF|DFFE|SDFFE|SDFFCE)_")
STATE_TYPE    = re.compile(r"^(ICG|DHL|DLL|fakeram)|^\$_(DLATCH|ALDFF|DFFSR|SR)|"
                           r"^\$(dff|sdff|adff|dffe|sdffe|sdffce|adffe|aldff|aldffe|dffsr|dffsre|"
                           r"dlatch|adlatch|mem|mem_v2|memrd|memwr|fsm)$")


class Refused(Exception):
    pass


def base_name(instance):
    return instance.split("$", 1)[0]


# ------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------

class Netlist:
    def __init__(self, path, top):
        with open(path) as channel:
            design = json.load(channel)
        if top not in design["modules"]:
            raise Refused(f"{path} has no module {top}")
        self.module = design["modules"][top]
        self.cells = self.module["cells"]
        self.ports = self.module["ports"]
        self.next_bit = 2 + max([bit for bit in self.all_bits() if isinstance(bit, int)], default=0)
        self.index()

    def all_bits(self):
        for port in self.ports.values():
            yield from port["bits"]
        for cell in self.cells.values():
            for bits in cell["connections"].values():
                yield from bits

    def index(self):
        self.drivers = {}
        self.port_bits = {}
        for name, port in self.ports.items():
            for position, bit in enumerate(port["bits"]):
                label = name if len(port["bits"]) == 1 else f"{name}[{position}]"
                if port["direction"] == "input":
                    self.drivers[bit] = ("port", label, None)
                self.port_bits[label] = bit
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                if directions.get(pin) == "output":
                    for bit in bits:
                        if isinstance(bit, int):
                            self.drivers[bit] = ("cell", name, pin)

    def direction(self, instance, pin):
        directions = self.cells[instance].get("port_directions")
        if directions is None:
            raise Refused(f"{instance} ({self.cells[instance]['type']}) has no known pin directions")
        return directions.get(pin)

    def new_bit(self):
        self.next_bit += 1
        return self.next_bit

    def registers(self):
        found = {}
        for name, cell in self.cells.items():
            if REGISTER_TYPE.search(cell["type"]):
                found.setdefault(base_name(name), []).append(name)
        return found

    def valid_register(self):
        matches = self.registers().get(VALID_BASE, [])
        if len(matches) != 1:
            raise Refused(f"{len(matches)} registers named {VALID_BASE}, one expected")
        return matches[0]

    def root_bits(self):
        if GATE_INSTANCE not in self.cells:
            raise Refused(f"no instance {GATE_INSTANCE}")
        roots = []
        for instance, pin in ((GATE_INSTANCE, GATE_PIN), (self.valid_register(), VALID_PIN)):
            bits = self.cells[instance]["connections"].get(pin)
            if not bits or len(bits) != 1:
                raise Refused(f"{instance} has no single-bit pin {pin}")
            roots.append(bits[0])
        return roots


# ------------------------------------------------------------------
# Cone of the changed pins
# ------------------------------------------------------------------

# The cone stops at register outputs and ports. A leaf is named by the value
# it carries, q:REGISTER for the register's QN (the kit's scan flops have no
# Q), so an RTL register's Q leaf goes in through an inverter.
def extract_cone(netlist):
    roots = netlist.root_bits()
    cone_cells = []
    leaves = {}
    seen = set()
    stack = [bit for bit in roots]
    while stack:
        bit = stack.pop()
        if not isinstance(bit, int) or bit in seen:
            continue
        seen.add(bit)
        if bit not in netlist.drivers:
            raise Refused(f"net {bit} in the cone has no driver")
        kind, name, pin = netlist.drivers[bit]
        if kind == "port":
            leaves[bit] = (f"port:{name}", False)
            continue
        cell = netlist.cells[name]
        if REGISTER_TYPE.search(cell["type"]):
            if pin == "QN":
                leaves[bit] = (f"q:{base_name(name)}", False)
            elif pin == "Q":
                leaves[bit] = (f"q:{base_name(name)}", True)
            else:
                raise Refused(f"cone reaches pin {pin} of register {name}")
            continue
        if STATE_TYPE.search(cell["type"]) or "port_directions" not in cell:
            raise Refused(f"cone reaches {name} ({cell['type']}), neither a register nor logic")
        if name not in cone_cells:
            cone_cells.append(name)
        for cell_pin, bits in cell["connections"].items():
            if cell["port_directions"].get(cell_pin) == "input":
                stack.extend(bits)

    renumber = {}

    def mapped(bit):
        if isinstance(bit, str):
            return bit
        if bit not in renumber:
            renumber[bit] = len(renumber) + 2
        return renumber[bit]

    ports = {}
    cells = {}
    for bit, (label, inverted) in sorted(leaves.items(), key=lambda item: item[1][0]):
        if label in ports:
            raise Refused(f"two nets for the leaf {label}")
        if inverted:
            leaf_bit = mapped(("leaf", bit))
            ports[label] = {"direction": "input", "bits": [leaf_bit]}
            cells[f"leaf_inverter_{len(cells)}"] = {
                "hide_name": 0, "type": "$_NOT_", "parameters": {}, "attributes": {},
                "port_directions": {"A": "input", "Y": "output"},
                "connections": {"A": [leaf_bit], "Y": [mapped(bit)]},
            }
        else:
            ports[label] = {"direction": "input", "bits": [mapped(bit)]}
    for (port_name, _), bit in zip(ROOTS, roots):
        ports[port_name] = {"direction": "output", "bits": [mapped(bit)]}
    for name in cone_cells:
        cell = netlist.cells[name]
        cells[name] = {
            "hide_name": cell.get("hide_name", 0), "type": cell["type"],
            "parameters": cell.get("parameters", {}), "attributes": {},
            "port_directions": cell["port_directions"],
            "connections": {pin: [mapped(bit) for bit in bits] for pin, bits in cell["connections"].items()},
        }
    return {"ports": ports, "cells": cells, "netnames": {}}


def write_cone(path, name, cone):
    with open(path, "w") as channel:
        json.dump({"creator": "eco/changes.py", "modules": {name: cone}}, channel, indent=1)


def pad_ports(cones):
    labels = set()
    for cone in cones:
        labels.update(label for label, port in cone["ports"].items() if port["direction"] == "input")
    for cone in cones:
        top = 2 + max(bit for port in cone["ports"].values() for bit in port["bits"] if isinstance(bit, int))
        for cell in cone["cells"].values():
            for bits in cell["connections"].values():
                top = max([top] + [bit + 1 for bit in bits if isinstance(bit, int)])
        for label in sorted(labels - set(cone["ports"])):
            cone["ports"][label] = {"direction": "input", "bits": [top]}
            top += 1


# ------------------------------------------------------------------
# Change list from the mapped cone
# ------------------------------------------------------------------

def write_list(mapped_path, base, out_path):
    with open(mapped_path) as channel:
        design = json.load(channel)
    module = design["modules"]["eco_cone"]
    registers = base.registers()

    inputs = {}
    for label, port in module["ports"].items():
        if port["direction"] != "input":
            continue
        if label.startswith("q:"):
            matches = registers.get(label[2:], [])
            if len(matches) != 1:
                raise Refused(f"{len(matches)} registers named {label[2:]} in the base netlist")
            if "QN" not in base.cells[matches[0]]["connections"]:
                raise Refused(f"register {matches[0]} has no QN pin")
            inputs[port["bits"][0]] = f"q:{matches[0]}"
        elif label.startswith("port:"):
            if label[5:] not in base.port_bits:
                raise Refused(f"the base netlist has no port {label[5:]}")
            inputs[port["bits"][0]] = label
        else:
            raise Refused(f"cone input {label} is neither a register nor a port")

    names = dict(inputs)
    for port_name, net_name in ROOTS:
        bit = module["ports"][port_name]["bits"][0]
        if not isinstance(bit, int):
            raise Refused(f"{port_name} of the cone is the constant {bit}")
        names.setdefault(bit, f"new:{net_name}")

    gates = []
    for name, cell in sorted(module["cells"].items()):
        if cell["type"] not in KIND_OF_MASTER:
            raise Refused(f"mapped cone holds {cell['type']}, not a spare kind")
        gates.append(cell)
    for number, cell in enumerate(gates, 1):
        bit = cell["connections"][OUTPUT_PIN][0]
        names.setdefault(bit, f"new:eco_net_{number}")

    lines = []
    for number, cell in enumerate(gates, 1):
        lines.append(f"add eco_gate_{number} {KIND_OF_MASTER[cell['type']]}")
    for number, cell in enumerate(gates, 1):
        kind = KIND_OF_MASTER[cell["type"]]
        for pin in KINDS[kind][1] + [OUTPUT_PIN]:
            bit = cell["connections"][pin][0]
            if bit not in names:
                raise Refused(f"pin {pin} of a {kind} gate is on a constant or open net")
            lines.append(f"connect eco_gate_{number} {pin} {names[bit]}")
    targets = ((GATE_INSTANCE, GATE_PIN), (base.valid_register(), VALID_PIN))
    for (port_name, _), (instance, pin) in zip(ROOTS, targets):
        if instance not in base.cells or pin not in base.cells[instance]["connections"]:
            raise Refused(f"the base netlist has no pin {instance}/{pin}")
        lines.append(f"rewire {instance} {pin} {names[module['ports'][port_name]['bits'][0]]}")

    with open(out_path, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    return gates


# ------------------------------------------------------------------
# Change list onto the base netlist
# ------------------------------------------------------------------

def apply_list(base, list_path):
    added = {}
    new_nets = {}
    drivers = {}
    loads = {}
    rewired = {}

    def net_bit(word, line_number):
        if word.startswith("new:") and len(word) > 4:
            if word not in new_nets:
                new_nets[word] = base.new_bit()
            return new_nets[word]
        if word.startswith("q:"):
            instance = word[2:]
            cell = base.cells.get(instance)
            if cell is None or not REGISTER_TYPE.search(cell["type"]):
                raise Refused(f"line {line_number}: {instance} is not a register")
            bits = cell["connections"].get("QN")
            if not bits:
                raise Refused(f"line {line_number}: register {instance} has no QN pin")
            return bits[0]
        if word.startswith("port:"):
            bit = base.port_bits.get(word[5:])
            if bit is None or base.drivers.get(bit, ("",))[0] != "port":
                raise Refused(f"line {line_number}: {word[5:]} is not an input port")
            return bit
        raise Refused(f"line {line_number}: net {word} is not new:, q: or port:")

    with open(list_path) as channel:
        lines = channel.read().splitlines()
    for line_number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        verb = words[0]
        if verb == "add" and len(words) == 3:
            cell, kind = words[1:]
            if kind not in KINDS:
                raise Refused(f"line {line_number}: {kind} is not a spare kind")
            if cell in added or cell in base.cells:
                raise Refused(f"line {line_number}: {cell} already exists")
            added[cell] = {"kind": kind, "pins": {}}
        elif verb == "connect" and len(words) == 4:
            cell, pin, net = words[1:]
            if cell not in added:
                raise Refused(f"line {line_number}: {cell} was not added")
            if pin not in KINDS[added[cell]["kind"]][1] + [OUTPUT_PIN]:
                raise Refused(f"line {line_number}: a {added[cell]['kind']} gate has no pin {pin}")
            if pin in added[cell]["pins"]:
                raise Refused(f"line {line_number}: {cell}/{pin} is connected twice")
            bit = net_bit(net, line_number)
            added[cell]["pins"][pin] = bit
            if pin == OUTPUT_PIN:
                if not net.startswith("new:"):
                    raise Refused(f"line {line_number}: {cell} would drive the existing net {net}")
                if bit in drivers:
                    raise Refused(f"line {line_number}: {net} has a second driver")
                drivers[bit] = cell
            else:
                loads.setdefault(bit, []).append(cell)
        elif verb == "rewire" and len(words) == 4:
            instance, pin, net = words[1:]
            if instance not in base.cells:
                raise Refused(f"line {line_number}: no instance {instance}")
            if (instance, pin) in rewired:
                raise Refused(f"line {line_number}: {instance}/{pin} is rewired twice")
            if pin not in base.cells[instance]["connections"] or base.direction(instance, pin) != "input":
                raise Refused(f"line {line_number}: {instance} has no input pin {pin}")
            bit = net_bit(net, line_number)
            rewired[(instance, pin)] = bit
            loads.setdefault(bit, []).append(instance)
        else:
            raise Refused(f"line {line_number}: cannot read '{line}'")

    expected = {(GATE_INSTANCE, GATE_PIN), (base.valid_register(), VALID_PIN)}
    for instance, pin in rewired:
        if (instance, pin) not in expected:
            raise Refused(f"{instance}/{pin} is rewired, but only the location gate's {GATE_PIN} "
                          f"and the valid register's {VALID_PIN} may change")
    missing = sorted(expected - set(rewired))
    if missing:
        raise Refused(f"{missing[0][0]}/{missing[0][1]} is not rewired")
    for cell, entry in added.items():
        for pin in KINDS[entry["kind"]][1] + [OUTPUT_PIN]:
            if pin not in entry["pins"]:
                raise Refused(f"{cell}/{pin} is not connected")
    for net, bit in new_nets.items():
        if bit not in drivers:
            raise Refused(f"{net} has no driver")

    for cell, entry in added.items():
        master, inputs = KINDS[entry["kind"]]
        directions = {pin: "input" for pin in inputs}
        directions[OUTPUT_PIN] = "output"
        base.cells[cell] = {
            "hide_name": 0, "type": master, "parameters": {}, "attributes": {},
            "port_directions": directions,
            "connections": {pin: [bit] for pin, bit in entry["pins"].items()},
        }
    for (instance, pin), bit in rewired.items():
        base.cells[instance]["connections"][pin] = [bit]
    base.index()
    check_loops(base, list(added))
    for cell, entry in added.items():
        if entry["pins"][OUTPUT_PIN] not in loads:
            raise Refused(f"{cell} drives nothing")
    return added


def check_loops(netlist, cells):
    state = {}

    def visit(name, path):
        if state.get(name) == "done":
            return
        if state.get(name) == "open":
            raise Refused(f"combinational loop through {' '.join(path + [name])}")
        state[name] = "open"
        cell = netlist.cells[name]
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) != "input":
                continue
            for bit in bits:
                kind, driver, _ = netlist.drivers.get(bit, ("", "", ""))
                if kind == "cell" and driver in cells:
                    visit(driver, path + [name])
        state[name] = "done"

    for name in cells:
        visit(name, [])


# ------------------------------------------------------------------
# Gates by kind
# ------------------------------------------------------------------

def count_kinds(paths, titles):
    counts = []
    for path in paths:
        with open(path) as channel:
            module = json.load(channel)["modules"]["eco_cone"]
        found = {}
        for cell in module["cells"].values():
            if cell["type"] not in KIND_OF_MASTER:
                raise Refused(f"{path} holds {cell['type']}, not a spare kind")
            kind = KIND_OF_MASTER[cell["type"]]
            found[kind] = found.get(kind, 0) + 1
        counts.append(found)
    width = 2 + max(len(title) for title in titles)
    lines = ["kind   " + "".join(f"{title:>{width}}" for title in titles)]
    for kind in KINDS:
        if any(kind in found for found in counts):
            lines.append(f"{kind:<7}" + "".join(f"{found.get(kind, '-'):>{width}}" for found in counts))
    lines.append("total  " + "".join(f"{sum(found.values()):>{width}}" for found in counts))
    return lines


# ------------------------------------------------------------------
# Commands
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(prog="eco/changes.py")
    commands = parser.add_subparsers(dest="command", required=True)

    cone = commands.add_parser("cone")
    cone.add_argument("netlist")
    cone.add_argument("out")
    cone.add_argument("--top", default="lpm")

    listing = commands.add_parser("list")
    listing.add_argument("mapped")
    listing.add_argument("base")
    listing.add_argument("out")
    listing.add_argument("--top", default="lpm")

    apply = commands.add_parser("apply")
    apply.add_argument("base")
    apply.add_argument("changes")
    apply.add_argument("reference")
    apply.add_argument("out_folder")
    apply.add_argument("--top", default="lpm")

    count = commands.add_parser("count")
    count.add_argument("mapped", nargs="+")
    count.add_argument("--titles", default="lpm_regs 1.2,lpm_regs patched,block patched")

    arguments = parser.parse_args()

    # lpm_regs synthesized alone has no u_regs level
    global GATE_INSTANCE, VALID_BASE
    if getattr(arguments, "top", "") == "lpm_regs":
        GATE_INSTANCE = GATE_INSTANCE.removeprefix(REGS_PREFIX)
        VALID_BASE = VALID_BASE.removeprefix(REGS_PREFIX)

    try:
        if arguments.command == "cone":
            cone_module = extract_cone(Netlist(arguments.netlist, arguments.top))
            write_cone(arguments.out, "eco_cone", cone_module)
            print(f"cone of {len(cone_module['cells'])} cells, "
                  f"{sum(port['direction'] == 'input' for port in cone_module['ports'].values())} leaves")
        elif arguments.command == "list":
            gates = write_list(arguments.mapped, Netlist(arguments.base, arguments.top), arguments.out)
            print(f"{len(gates)} gates in {arguments.out}")
        elif arguments.command == "apply":
            base = Netlist(arguments.base, arguments.top)
            added = apply_list(base, arguments.changes)
            modified = extract_cone(base)
            with open(arguments.reference) as channel:
                reference = json.load(channel)["modules"]["eco_cone"]
            pad_ports([modified, reference])
            write_cone(f"{arguments.out_folder}/cone_modified.json", "modified", modified)
            write_cone(f"{arguments.out_folder}/cone_reference.json", "reference", reference)
            print(f"{len(added)} gates added, cone of {len(modified['cells'])} cells")
        elif arguments.command == "count":
            titles = arguments.titles.split(",")
            if len(titles) != len(arguments.mapped):
                raise Refused(f"{len(titles)} titles for {len(arguments.mapped)} cones")
            print("\n".join(count_kinds(arguments.mapped, titles)))
    except Refused as refusal:
        print(f"FAIL: {refusal}")
        sys.exit(1)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ===========================================================================
# eco_cone.py -- functional patch from the resynthesized netlist
# ===========================================================================

import argparse
import fnmatch
import glob
import gzip
import json
import os
import re
import sys

FLOP_PREFIX = "SDF"


def fail(message):
    print(f"ECO CONE FAIL: {message}")
    sys.exit(1)


# ---------------------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------------------

def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_netlist(path, top):
    text = open(path).read()
    header = re.search(rf"\bmodule\s+{top}\b", text)
    if not header:
        fail(f"{path} holds no module {top}")
    body = text[header.end():text.find("endmodule", header.end())]
    instances = {}
    aliases = {}
    ports = set()
    for statement in body.split(";"):
        statement = statement.strip()
        declaration = re.match(r"(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
        if declaration:
            _, high, low, name = declaration.groups()
            name = net_name(name)
            ports.update([name] if high is None else [f"{name}[{i}]" for i in range(int(low), int(high) + 1)])
            continue
        if statement.startswith("wire") or not statement or statement.startswith("("):
            continue
        alias = re.match(r"assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|[^\s{}]+)$", statement)
        if alias:
            aliases[net_name(alias.group(1))] = net_name(alias.group(2))
            continue
        if statement.startswith("assign"):
            fail(f"assign statement not handled: {statement[:80]}")
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            continue
        cell, name, connections = match.groups()
        pins = {}
        for pin in re.finditer(r"\.(\w+)\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", connections):
            value = pin.group(2).strip()
            # buses of macros are left out, since no cone passes a macro
            pins[pin.group(1)] = net_name(value) if value and not value.startswith("{") else None
        instances[net_name(name)] = (cell, pins)
    return instances, aliases, ports


# Output pins of every cell, from Liberty files
def read_output_pins(paths):
    outputs = {}
    files = []
    for path in paths:
        if os.path.isfile(path):
            files.append(path)
            continue
        found = glob.glob(os.path.join(path, "*.lib")) + glob.glob(os.path.join(path, "*.lib.gz"))
        if not found:
            fail(f"no Liberty files in {path}")
        files += found
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    outputs.setdefault(cell, set())
                    continue
                found = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                    outputs[cell].add(pin)
    return outputs


class Netlist:
    def __init__(self, path, output_pins, top="pbuf"):
        self.instances, self.aliases, self.ports = read_netlist(path, top)
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in self.instances.items():
            if cell not in output_pins:
                # fillers and taps connect nothing
                if any(pins.values()):
                    fail(f"{path}: no Liberty cell {cell} for {name}")
                continue
            for pin, net in pins.items():
                if net is None:
                    continue
                net = self.resolve(net)
                if pin in output_pins[cell]:
                    if net in self.driver:
                        fail(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def resolve(self, net):
        for _ in range(64):
            if net not in self.aliases:
                return net
            net = self.aliases[net]
        fail(f"alias loop at {net}")

    def is_flop(self, name):
        return self.instances[name][0].startswith(FLOP_PREFIX)

    def outputs_of(self, name, output_pins):
        cell, pins = self.instances[name]
        return [self.resolve(net) for pin, net in pins.items() if net and pin in output_pins[cell]]


def is_constant(net):
    return re.match(r"^1'b[01]$", net) is not None


def is_generated(net):
    return net.startswith("_") or net.startswith("$")


# ---------------------------------------------------------------------------
# Cone extraction
# ---------------------------------------------------------------------------

def extract(args):
    output_pins = read_output_pins(args.liberty)
    base = Netlist(args.base, output_pins)
    base_synth = Netlist(args.base_synth, output_pins)
    patched = Netlist(args.patched, output_pins)
    base_nets = set(base.driver) | set(base.loads) | base.ports

    # Net of the database that carries a named net of the base synthesis.
    # Repair may have renamed it, so it is found from its loads, back
    # through the buffers put in front of them.
    def database_net(name):
        if name in base_nets:
            return name
        roots = set()
        for load, pin in base_synth.loads.get(name, []):
            if load not in base.instances:
                continue
            net = base.instances[load][1].get(pin)
            if net is None:
                continue
            net = base.resolve(net)
            for _ in range(64):
                found = base.driver.get(net)
                if found is None or not base.instances[found[0]][0].startswith("BUF"):
                    break
                net = base.resolve(base.instances[found[0]][1]["A"])
            roots.add(net)
        return roots.pop() if len(roots) == 1 else None

    # A named net that is only a register's QN through one inverter is
    # taken from QN itself, so that the new logic does not load the base's
    # inverter and the mapping can absorb the inversion.
    def boundary_of(net):
        driver = base.driver.get(net)
        if driver and base.instances[driver[0]][0].startswith("INV"):
            source = base.driver.get(base.resolve(base.instances[driver[0]][1]["A"]))
            if source and base.is_flop(source[0]):
                return ("register", f"{source[0]}/{source[1]}", True)
        return ("net", net, False)

    # Registers of the patched netlist that the base lacks
    base_flops = {name for name in base.instances if base.is_flop(name)}
    patched_flops = {name for name in patched.instances if patched.is_flop(name)}
    new_flops = sorted(name for name in patched_flops - base_flops if fnmatch.fnmatchcase(name, args.scope))
    lost_flops = sorted(base_flops - patched_flops)
    # Synthesis may merge equal registers differently from run to run. Such
    # a register is left as it is, and no cone may end on it.
    if lost_flops:
        print(f"registers of the base that the patched netlist merged: {len(lost_flops)}, {', '.join(lost_flops[:4])}")
    print(f"new registers: {', '.join(new_flops) or 'none'}")

    # Nets whose function may change: the combinational fan-out of the new
    # registers. A named net outside it keeps its base function.
    changed = set()
    front = [net for name in new_flops for net in patched.outputs_of(name, output_pins)]
    while front:
        net = front.pop()
        if net in changed:
            continue
        changed.add(net)
        for load, _ in patched.loads.get(net, []):
            if not patched.is_flop(load):
                front += patched.outputs_of(load, output_pins)

    # Substitutions: each net of the patched netlist takes the place of a
    # base register's value at every load of that register but its scan
    # successor. The patch is then correct only if the register reaches
    # nothing but through the net, which equivalence proves afterwards.
    targets = []
    for pair in args.targets:
        net_pattern, register_pattern = pair.split("=")
        expression = re.escape(net_pattern).replace(r"\*", r"(\d+)")
        for net in sorted(patched.driver):
            found = re.fullmatch(expression, net)
            if found:
                register = register_pattern.replace("*", found.group(1))
                if register not in base.instances or register not in patched.instances:
                    fail(f"register {register} for {net} is missing")
                if output_pins[base.instances[register][0]] != {"QN"}:
                    fail(f"register {register} drives its loads from another pin than QN")
                targets.append((net, register))
    if not targets:
        fail(f"no net of the patched netlist matches {args.targets}")
    target_of = dict(targets)

    # Cones back to boundary nets: a named net of the base that the change
    # does not reach, an output of a base register, a port or a constant
    copied = []
    boundary = {}
    cone_nets = set()
    visited = set()
    new_flop_d = {name: patched.resolve(patched.instances[name][1]["D"]) for name in new_flops}
    front = [net for net, _ in targets] + list(new_flop_d.values())
    while front:
        net = front.pop()
        if net in visited:
            continue
        visited.add(net)
        if is_constant(net):
            boundary[net] = ("constant", net, False)
            continue
        if net not in target_of and net not in changed and not is_generated(net):
            found = database_net(net)
            if found is not None:
                boundary[net] = boundary_of(found)
                continue
        if net in patched.ports:
            boundary[net] = ("net", net, False)
            continue
        found = patched.driver.get(net)
        if found is None:
            fail(f"net {net} of the patched netlist has no driver")
        name, pin = found
        if patched.is_flop(name):
            if name in new_flops:
                boundary[net] = ("new_register", f"{name}/{pin}", False)
            else:
                boundary[net] = ("register", f"{name}/{pin}", False)
            continue
        cone_nets.add(net)
        if name not in copied:
            copied.append(name)
        cell, pins = patched.instances[name]
        for input_pin, input_net in pins.items():
            if input_net and input_pin not in output_pins[cell]:
                front.append(patched.resolve(input_net))

    print(f"targets: {len(targets)} nets")
    print(f"cone: {len(copied)} gates of the patched netlist, {len(new_flops)} new registers")
    print("boundary: " + ", ".join(f"{sum(1 for entry in boundary.values() if entry[0] == kind)} {kind}"
                                   for kind in ("net", "register", "new_register", "constant")))

    # Cone as a module, for mapping on its own
    # Inputs are the boundary nets, outputs the inverted value of each
    # target (the polarity of the QN loads it takes over) and the D input
    # of each new register.
    port_of = {net: f"in_{index}" for index, net in enumerate(sorted(boundary))}
    wire_of = {net: f"cone_{index}" for index, net in enumerate(sorted(cone_nets))}

    def signal(net):
        if net in port_of:
            kind, value, inverted = boundary[net]
            return f"~{port_of[net]}" if inverted else port_of[net]
        return wire_of[net]

    lines = ["module eco_cone ("]
    ports = [f"  input  {port}" for port in port_of.values()]
    ports += [f"  output out_{index}" for index in range(len(targets))]
    ports += [f"  output d_{index}" for index in range(len(new_flops))]
    lines.append(",\n".join(ports))
    lines.append(");")
    for wire in wire_of.values():
        lines.append(f"  wire {wire};")
    for index, name in enumerate(copied):
        cell, pins = patched.instances[name]
        connections = []
        for pin, net in sorted(pins.items()):
            if net is None:
                continue
            net = patched.resolve(net)
            if pin in output_pins[cell]:
                connections.append(f".{pin}({wire_of[net]})")
            elif is_constant(net):
                connections.append(f".{pin}({net})")
            else:
                connections.append(f".{pin}({signal(net)})")
        lines.append(f"  {cell} gate_{index} ({', '.join(connections)});")
    for index, (net, _) in enumerate(targets):
        lines.append(f"  assign out_{index} = ~{signal(net)};")
    for index, name in enumerate(new_flops):
        lines.append(f"  assign d_{index} = {signal(new_flop_d[name])};")
    lines.append("endmodule")
    with open(args.cone, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    meta = {
        "inputs": {port: list(boundary[net][:2]) for net, port in port_of.items()},
        "targets": [register for _, register in targets],
        "registers": [[name, patched.instances[name][0]] for name in new_flops],
        "register_outputs": {port: boundary[net][1] for net, port in port_of.items()
                             if boundary[net][0] == "new_register"},
    }
    with open(args.meta, "w") as handle:
        json.dump(meta, handle, indent=1)
    print(f"ECO CONE PASS ({len(copied)} gates to map, {len(new_flops)} registers, {len(targets)} substitutions)")


# ---------------------------------------------------------------------------
# Edits from the mapped cone
# ---------------------------------------------------------------------------

def edits(args):
    output_pins = read_output_pins(args.liberty)
    cone = Netlist(args.mapped, output_pins, top="eco_cone")
    with open(args.meta) as handle:
        meta = json.load(handle)

    # Nets of the mapped cone: its ports keep their roles, and every other
    # net becomes a new net of the database.
    def connection(net):
        net = cone.resolve(net)
        if net in meta["inputs"]:
            kind, value = meta["inputs"][net]
            if kind == "new_register":
                return "new", "eco_" + value.replace(".", "_").replace("/", "_")
            return kind, value
        if is_constant(net):
            fail(f"constant {net} reaches a cell of the mapped cone")
        return "new", f"eco_net_{net.strip('_').replace('$', '_')}"

    for index, _ in enumerate(meta["targets"]):
        if cone.resolve(f"out_{index}") in meta["inputs"]:
            fail(f"output out_{index} of the mapped cone is an input")

    registers = meta["registers"]
    with open(args.output, "w") as handle:
        handle.write("# Edits written by scripts/eco_cone.py\n")
        handle.write("set eco_registers {" + " ".join("{" + name + "}" for name, _ in registers) + "}\n")
        handle.write("set eco_cells {\n")
        for name, cell in registers:
            handle.write(f"  {{{name}}} {cell}\n")
        names = {}
        for index, name in enumerate(sorted(cone.instances)):
            names[name] = f"eco_cell_{index}"
            handle.write(f"  {{{names[name]}}} {cone.instances[name][0]}\n")
        handle.write("}\n")

        # New registers drive a new net from QN and take D from the cone;
        # their clock, scan enable and scan input are left to the ECO script.
        handle.write("set eco_pins {\n")
        for index, (name, _) in enumerate(registers):
            handle.write(f"  {{{name}}} D {' '.join(connection(f'd_{index}'))}\n")
        for port, value in meta["register_outputs"].items():
            name, pin = value.split("/")
            handle.write(f"  {{{name}}} {pin} new {{{connection(port)[1]}}}\n")
        for name in sorted(cone.instances):
            cell, pins = cone.instances[name]
            for pin, net in sorted(pins.items()):
                if net is not None:
                    kind, value = connection(net)
                    handle.write(f"  {{{names[name]}}} {pin} {kind} {{{value}}}\n")
        handle.write("}\n")
        handle.write("set eco_substitutions {\n")
        for index, register in enumerate(meta["targets"]):
            handle.write(f"  {{{register}}} QN {{{connection(f'out_{index}')[1]}}}\n")
        handle.write("}\n")

    cells = {}
    for cell, _ in cone.instances.values():
        cells[cell] = cells.get(cell, 0) + 1
    for cell, count in sorted(cells.items()):
        print(f"  {count:4d}  {cell}")
    print(f"ECO EDITS PASS ({len(cone.instances)} gates, {len(registers)} registers, "
          f"{len(meta['targets'])} substitutions)")


def main():
    parser = argparse.ArgumentParser(description="Cones of the changed registers, copied from the patched netlist")
    parser.add_argument("--liberty", required=True, nargs="+", help="Liberty files or their folders, macros included")
    parser.add_argument("--meta", required=True, help="roles of the cone's ports")
    commands = parser.add_subparsers(dest="command", required=True)

    cone = commands.add_parser("cone", help="write the cone of the substitutions as a module")
    cone.add_argument("--base", required=True, help="netlist written from the base database")
    cone.add_argument("--base-synth", required=True, help="synthesized netlist of the base")
    cone.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    cone.add_argument("--scope", default="*", help="instance pattern of the registers that the patch may add")
    cone.add_argument("--targets", required=True, nargs="+",
                      help="NET=REGISTER patterns, * standing for the index: the net replaces the register's value")
    cone.add_argument("--cone", required=True, help="Verilog of the cone")

    edit = commands.add_parser("edits", help="write the ECO script's edits from the mapped cone")
    edit.add_argument("--mapped", required=True, help="mapped netlist of the cone")
    edit.add_argument("--output", required=True, help="Tcl file of the edits")

    args = parser.parse_args()
    if args.command == "cone":
        extract(args)
    else:
        edits(args)


if __name__ == "__main__":
    main()

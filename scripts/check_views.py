# ===========================================================================
# check_views.py -- hand-off views read back against the layout
# ===========================================================================
"""Run as: openroad -python -exit scripts/check_views.py [options]."""

import argparse
import os
import re
import struct
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import expected_pin_order, interface_ports  # noqa: E402

CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift")
KIT_CORNER_LIB = "asap7sc7p5t_SEQ_RVT_{}_nldm_220123.lib"
CLOCK_PORTS = ("core_clk", "reg_clk")
SDC_COMMANDS = {
    "create_clock", "create_generated_clock", "current_design", "set_case_analysis",
    "set_clock_latency", "set_clock_transition", "set_clock_uncertainty", "set_propagated_clock",
    "set_input_delay", "set_output_delay", "set_load", "set_driving_cell", "set_input_transition",
    "set_timing_derate", "set_max_transition", "set_max_capacitance", "set_max_fanout",
    "set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay", "set_disable_timing",
    "set_units", "set_wire_load_mode", "set_operating_conditions", "group_path",
}


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def compare(self, name, found, wanted, what):
        missing = sorted(set(wanted) - set(found))
        extra = sorted(set(found) - set(wanted))
        wrong = sorted(key for key in set(found) & set(wanted) if found[key] != wanted[key])
        ok = not missing and not extra and not wrong
        detail = f"{len(found)} {what}"
        if missing:
            detail += f", {len(missing)} missing (e.g. {missing[0]})"
        if extra:
            detail += f", {len(extra)} not in the layout (e.g. {extra[0]})"
        if wrong:
            detail += f", {len(wrong)} differ (e.g. {wrong[0]}: {found[wrong[0]]} against {wanted[wrong[0]]})"
        self.item(name, ok, detail)


class ViewError(Exception):
    pass


def first_difference(actual, expected):
    for index, (a, b) in enumerate(zip(actual, expected)):
        if a != b:
            return f"position {index} holds {a}, expected {b}"
    if len(actual) != len(expected):
        return f"{len(actual)} pins against {len(expected)}"
    return None


# Layout database
def read_layout(path):
    if not Path(path).is_file():
        raise ViewError(f"{path} not found")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    layout = {
        "name": block.getName(),
        "size": (die.dx() / dbu, die.dy() / dbu),
        "ports": {},
        "pins": {},
        "supplies": {},
        "routed_nets": 0,
        "instances": {inst.getName().replace("\\", "") for inst in block.getInsts()},
    }
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            layout["supplies"][name] = bterm.getSigType()
            continue
        layout["ports"][name] = bterm.getIoType()
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layout["pins"][name] = (box.getTechLayer().getName(),
                                        tuple(round(value / dbu, 4) for value in
                                              (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
                break
            break
    for net in block.getNets():
        if not net.isSpecial() and net.getWire() is not None:
            layout["routed_nets"] += 1
    return layout


def west_to_east(pins):
    return [name for name, (_, box) in sorted(pins.items(), key=lambda item: (item[1][1][0], item[0]))]


# LEF abstract
def read_lef(path):
    text = Path(path).read_text()
    macro = re.search(r"^MACRO\s+(\S+)", text, re.M)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not macro or not size:
        raise ViewError("no MACRO or SIZE statement")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        direction = re.search(r"DIRECTION\s+(\w+)\s*;", body)
        use = re.search(r"USE\s+(\w+)\s*;", body)
        layer = re.search(r"LAYER\s+(\S+)\s*;", body)
        rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", body)
        if not direction or not use or not layer or not rect:
            raise ViewError(f"pin {name} lacks a direction, use, layer or rectangle")
        pins[name] = (direction.group(1), use.group(1), layer.group(1),
                      tuple(round(float(value), 4) for value in rect.groups()))
    if not pins:
        raise ViewError("no PIN statement")
    return macro.group(1), (float(size.group(1)), float(size.group(2))), pins


def check_lef(report, layout, expected, path):
    try:
        macro, size, pins = read_lef(path)
    except (OSError, ViewError) as error:
        report.item("lef.parse", False, f"{path}: {error}")
        return
    report.item("lef.macro", macro == layout["name"] and size == layout["size"],
                f"{macro} of {size[0]} x {size[1]} um, layout {layout['name']} of "
                f"{layout['size'][0]} x {layout['size'][1]} um")
    signals = {name: pin for name, pin in pins.items() if pin[1] == "SIGNAL"}
    supplies = {name: pin[1] for name, pin in pins.items() if pin[1] != "SIGNAL"}
    report.compare("lef.ports", {name: pin[0] for name, pin in signals.items()},
                   layout["ports"], "signal pins with directions")
    report.compare("lef.supplies", supplies, layout["supplies"], "supply pins")
    report.compare("lef.shapes", {name: (pin[2], pin[3]) for name, pin in signals.items()},
                   layout["pins"], "pin shapes with layers")
    order = west_to_east({name: (pin[2], pin[3]) for name, pin in signals.items()})
    difference = first_difference(order, expected)
    report.item("lef.order", difference is None,
                "west to east in the crossbar's order" if difference is None else difference)


# Verilog netlist
def read_netlist_ports(path, top):
    ports = {}
    in_module = False
    with open(path) as netlist:
        for line in netlist:
            if not in_module:
                in_module = re.match(rf"\s*module\s+{re.escape(top)}\b", line) is not None
                continue
            declaration = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
            if declaration:
                direction, high, low, name = declaration.groups()
                kind = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}[direction]
                if high is None:
                    ports[name] = kind
                else:
                    step = 1 if int(high) >= int(low) else -1
                    for bit in range(int(low), int(high) + step, step):
                        ports[f"{name}[{bit}]"] = kind
            elif re.match(r"\s*(wire|endmodule|[A-Za-z_]\w*\s+[\\A-Za-z_])", line) and ports:
                break
    if not in_module:
        raise ViewError(f"no module {top}")
    return ports


def check_netlist(report, layout, path):
    try:
        ports = read_netlist_ports(path, layout["name"])
    except (OSError, ViewError) as error:
        report.item("netlist.parse", False, f"{path}: {error}")
        return
    report.compare("netlist.ports", ports, layout["ports"], "ports with directions")


# GDS
def gds_real(raw):
    value = int.from_bytes(raw, "big")
    sign = -1.0 if value >> 63 else 1.0
    exponent = ((value >> 56) & 0x7F) - 64
    return sign * (value & 0x00FFFFFFFFFFFFFF) / float(1 << 56) * 16.0 ** exponent


def read_gds_labels(path, top):
    """Text labels of the top structure and the size of a database unit in um."""
    data = Path(path).read_bytes()
    structures = []
    labels = {}
    structure = None
    text = None
    unit_um = None
    ended = False
    offset = 0
    while offset + 4 <= len(data):
        length, kind = struct.unpack_from(">HB", data, offset)
        if length < 4:
            raise ViewError(f"record of length {length} at byte {offset}")
        body = offset + 4
        if kind == 0x03:
            unit_um = gds_real(data[body + 8:body + 16]) * 1e6
        elif kind == 0x06:
            structure = data[body:offset + length].rstrip(b"\0").decode()
            structures.append(structure)
        elif kind == 0x0C and structure == top:
            text = {}
        elif text is not None and kind == 0x0D:
            text["layer"] = struct.unpack_from(">h", data, body)[0]
        elif text is not None and kind == 0x10:
            text["xy"] = struct.unpack_from(">ii", data, body)
        elif text is not None and kind == 0x19:
            text["string"] = data[body:offset + length].rstrip(b"\0").decode()
        elif kind == 0x11:
            if text is not None and "string" in text and "xy" in text:
                labels.setdefault(text["string"], []).append((text.get("layer"), text["xy"]))
            text = None
        elif kind == 0x04:
            ended = True
        offset += length
    if not ended or offset != len(data):
        raise ViewError("the library does not end where the file does")
    if unit_um is None:
        raise ViewError("no UNITS record")
    if top not in structures:
        raise ViewError(f"no structure {top}")
    return labels, unit_um


def check_gds(report, layout, expected, path):
    try:
        labels, unit_um = read_gds_labels(path, layout["name"])
    except (OSError, ViewError, struct.error, UnicodeDecodeError) as error:
        report.item("gds.parse", False, f"{path}: {error}")
        return
    found = {}
    for name, places in labels.items():
        if name in layout["ports"]:
            found[name] = round(places[0][1][0] * unit_um, 4)
    wanted = {}
    for name, (_, box) in layout["pins"].items():
        wanted[name] = round((box[0] + box[2]) / 2, 4)
    report.compare("gds.labels", found, wanted, "signal pin labels at their x positions")
    missing_supplies = sorted(set(layout["supplies"]) - set(labels))
    report.item("gds.supplies", not missing_supplies,
                "supply labels present" if not missing_supplies else f"no label for {missing_supplies[0]}")
    order = [name for name, _ in sorted(found.items(), key=lambda item: (item[1], item[0]))]
    difference = first_difference(order, expected)
    report.item("gds.order", difference is None,
                "west to east in the crossbar's order" if difference is None else difference)


# SPEF
def read_spef(path):
    design = None
    names = {}
    ports = {}
    nets = 0
    section = None
    with open(path) as spef:
        for line in spef:
            keyword = line[:1] == "*" and line[1:2].isupper()
            if line.startswith("*D_NET"):
                nets += 1
                section = None
            elif line.startswith("*DESIGN "):
                design = line.split('"')[1]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif keyword:
                section = None
            elif section and line.strip():
                fields = line.split()
                if len(fields) < 2:
                    raise ViewError(f"cannot read {line.strip()}")
                if section == "map":
                    names[fields[0]] = fields[1].replace("\\", "")
                else:
                    ports[names.get(fields[0], fields[0]).replace("\\", "")] = fields[1]
    if design is None:
        raise ViewError("no *DESIGN line")
    if nets == 0:
        raise ViewError("no *D_NET")
    return design, ports, nets


def check_spef(report, layout, path, corner):
    try:
        design, ports, nets = read_spef(path)
    except (OSError, ViewError, IndexError, ValueError) as error:
        report.item(f"spef_{corner}.parse", False, f"{path}: {error}")
        return
    kinds = {"INPUT": "I", "OUTPUT": "O", "INOUT": "B"}
    wanted = {name: kinds[direction] for name, direction in layout["ports"].items()}
    report.item(f"spef_{corner}.design", design == layout["name"], f"design {design}")
    report.compare(f"spef_{corner}.ports", ports, wanted, "ports with directions")
    report.item(f"spef_{corner}.nets", nets == layout["routed_nets"],
                f"{nets} nets against {layout['routed_nets']} routed signal nets in the layout")


# Liberty
def liberty_groups(text):
    """Nested groups as (kind, name, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\\\n", "", text)
    root = ("root", "", {}, [])
    stack = [root]
    pattern = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*("[^"]*"|[^;]*?)\s*;|(\w+)\s*\(([^)]*)\)\s*;)')
    position = 0
    while position < len(text):
        if text[position:].strip() == "":
            break
        match = pattern.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ViewError(f"cannot read line {line}")
        if match.group(1):
            group = (match.group(1), match.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif match.group(3):
            if len(stack) == 1:
                raise ViewError("unbalanced braces")
            stack.pop()
        elif match.group(4):
            stack[-1][2][match.group(4)] = match.group(5).strip('"')
        else:
            stack[-1][2].setdefault(match.group(6), []).append(match.group(7))
        position = match.end()
    if len(stack) != 1:
        raise ViewError("file ends inside a group")
    return root[3]


def read_liberty(path):
    groups = liberty_groups(Path(path).read_text())
    libraries = [group for group in groups if group[0] == "library"]
    if len(libraries) != 1:
        raise ViewError("not one library group")
    library = libraries[0]
    types = {}
    for group in library[3]:
        if group[0] == "type":
            attributes = group[2]
            types[group[1]] = (int(attributes["bit_from"]), int(attributes["bit_to"]))
    cells = [group for group in library[3] if group[0] == "cell"]
    if len(cells) != 1:
        raise ViewError("not one cell")
    cell = cells[0]
    pins = {}
    clocks = set()
    clock_to_output = []
    for group in cell[3]:
        if group[0] == "pin":
            members = [group]
        elif group[0] == "bus":
            members = [child for child in group[3] if child[0] == "pin"]
            if group[2].get("bus_type") not in types:
                raise ViewError(f"bus {group[1]} has no known bus_type")
            first, last = types[group[2]["bus_type"]]
            step = 1 if last >= first else -1
            bits = [f"{group[1]}[{bit}]" for bit in range(first, last + step, step)]
            direction = group[2].get("direction")
            for bit in bits:
                pins[bit] = direction
        else:
            continue
        for pin in members:
            direction = pin[2].get("direction", group[2].get("direction"))
            for name in pin[1].split(","):
                pins[name.strip().strip('"')] = direction
            if pin[2].get("clock") == "true":
                clocks.add(pin[1])
            for timing in (child for child in pin[3] if child[0] == "timing"):
                if timing[2].get("timing_type") not in ("rising_edge", "falling_edge"):
                    continue
                for table in (child for child in timing[3] if child[0] in ("cell_rise", "cell_fall")):
                    for values in table[2].get("values", []):
                        clock_to_output += [float(value) for value in re.findall(r"[-\d.eE+]+", values)]
    header = {key: float(library[2][key]) for key in ("nom_voltage", "nom_temperature")
              if key in library[2]}
    return cell[1], pins, clocks, header, clock_to_output


def kit_corner(corner):
    path = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM" / \
        KIT_CORNER_LIB.format(corner.upper())
    header = {}
    with open(path) as library:
        for line in library:
            match = re.match(r"\s*(nom_voltage|nom_temperature)\s*:\s*([-\d.]+)", line)
            if match:
                header[match.group(1)] = float(match.group(2))
            if len(header) == 2:
                break
    if len(header) != 2:
        raise ViewError(f"{path} gives no nominal voltage and temperature")
    return header


def check_liberty(report, layout, path, corner):
    try:
        cell, pins, clocks, header, clock_to_output = read_liberty(path)
        kit = kit_corner(corner)
    except (OSError, ViewError, KeyError, ValueError) as error:
        report.item(f"lib_{corner}.parse", False, f"{path}: {error}")
        return None
    report.item(f"lib_{corner}.cell", cell == layout["name"], f"cell {cell}")
    # write_timing_model lists the supply pins as plain inputs.
    wanted = {name: direction.lower() for name, direction in layout["ports"].items()}
    wanted.update({name: "input" for name in layout["supplies"]})
    report.compare(f"lib_{corner}.ports", pins, wanted, "pins with directions, supplies included")
    report.item(f"lib_{corner}.clocks", clocks == set(CLOCK_PORTS),
                f"clock pins {', '.join(sorted(clocks)) or 'none'}")
    report.item(f"lib_{corner}.corner", header == kit,
                f"{header.get('nom_voltage')} V, {header.get('nom_temperature')} C against the kit's "
                f"{kit['nom_voltage']} V, {kit['nom_temperature']} C")
    if not clock_to_output:
        report.item(f"lib_{corner}.arcs", False, "no clock-to-output arc")
        return None
    return sum(clock_to_output) / len(clock_to_output)


# SDC
def sdc_commands(path):
    text = Path(path).read_text().replace("\\\n", " ")
    commands = []
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        word = line.split()[0]
        if word not in SDC_COMMANDS:
            raise ViewError(f"line {number}: unknown command {word}")
        if line.count("[") != line.count("]") or line.count("{") != line.count("}"):
            raise ViewError(f"line {number}: unbalanced brackets")
        commands.append((word, line))
    return commands


def objects(line, kind):
    names = []
    for match in re.finditer(rf"\[{kind}\s+(?:\{{([^}}]*)\}}|(\S+?))\]", line):
        names += (match.group(1) or match.group(2)).split()
    return names


def check_sdc(report, layout, path, mode):
    try:
        commands = sdc_commands(path)
    except (OSError, ViewError) as error:
        report.item(f"sdc_{mode}.parse", False, f"{path}: {error}")
        return
    clocks = {}
    inputs = set()
    outputs = set()
    unknown = []
    case = {}
    for word, line in commands:
        for port in objects(line, "get_ports"):
            if port not in layout["ports"] and port not in layout["supplies"]:
                unknown.append(port)
        for pin in objects(line, "get_pins"):
            if pin.rsplit("/", 1)[0] not in layout["instances"]:
                unknown.append(pin)
        if word == "create_clock":
            name = re.search(r"-name\s+(\S+)", line)
            if name:
                clocks[name.group(1)] = objects(line, "get_ports")
        elif word == "set_input_delay":
            inputs.update(objects(line, "get_ports"))
        elif word == "set_output_delay":
            outputs.update(objects(line, "get_ports"))
        elif word == "set_case_analysis":
            value = line.split()[1]
            for port in objects(line, "get_ports"):
                case[port] = value
    report.item(f"sdc_{mode}.objects", not unknown,
                f"{len(commands)} commands, every port and pin found in the layout" if not unknown
                else f"{len(unknown)} objects not in the layout (e.g. {unknown[0]})")
    wanted_clocks = {name: [name] for name in CLOCK_PORTS}
    report.item(f"sdc_{mode}.clocks", clocks == wanted_clocks,
                f"clocks {', '.join(f'{name} on {ports}' for name, ports in sorted(clocks.items())) or 'none'}")
    wanted_inputs = {name for name, kind in layout["ports"].items() if kind == "INPUT"} - set(CLOCK_PORTS)
    wanted_outputs = {name for name, kind in layout["ports"].items() if kind == "OUTPUT"}
    missing = sorted((wanted_inputs - inputs) | (wanted_outputs - outputs))
    report.item(f"sdc_{mode}.ports", not missing,
                f"{len(inputs)} inputs and {len(outputs)} outputs with a delay" if not missing
                else f"{len(missing)} ports without a delay (e.g. {missing[0]})")
    wanted_case = {"func": "0", "shift": "1"}[mode]
    report.item(f"sdc_{mode}.mode", case.get("scan_en") == wanted_case,
                f"scan_en held at {case.get('scan_en', 'nothing')}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", default="build/pbuf/6_final.odb")
    parser.add_argument("--views", default="build/pbuf/views")
    parser.add_argument("--name", default="pbuf")
    parser.add_argument("--interface", default="doc/interface.rst")
    args = parser.parse_args()

    report = Report()
    try:
        layout = read_layout(args.odb)
    except ViewError as error:
        print(f"FAIL layout: {error}")
        print("CHECK VIEWS FAIL")
        sys.exit(1)
    expected = expected_pin_order(interface_ports(args.interface))
    difference = first_difference(west_to_east(layout["pins"]), expected)
    report.item("layout.order", difference is None,
                "west to east in the crossbar's order" if difference is None else difference)

    views = Path(args.views)
    prefix = views / args.name
    files = [Path(f"{prefix}.{suffix}") for suffix in ("gds", "lef", "v")]
    files += [Path(f"{prefix}_{corner}.{suffix}") for corner in CORNERS for suffix in ("lib", "spef")]
    files += [Path(f"{prefix}_{mode}.sdc") for mode in MODES]
    missing = [str(path) for path in files if not path.is_file() or path.stat().st_size == 0]
    report.item("files", not missing,
                f"{len(files)} views present" if not missing else f"{len(missing)} missing or empty: {', '.join(missing)}")

    if Path(f"{prefix}.lef").is_file():
        check_lef(report, layout, expected, f"{prefix}.lef")
    if Path(f"{prefix}.v").is_file():
        check_netlist(report, layout, f"{prefix}.v")
    if Path(f"{prefix}.gds").is_file():
        check_gds(report, layout, expected, f"{prefix}.gds")

    means = {}
    for corner in CORNERS:
        if Path(f"{prefix}_{corner}.spef").is_file():
            check_spef(report, layout, f"{prefix}_{corner}.spef", corner)
        if Path(f"{prefix}_{corner}.lib").is_file():
            means[corner] = check_liberty(report, layout, f"{prefix}_{corner}.lib", corner)

    # A corner whose clock-to-output equals or passes a slower one has taken
    # another corner's delays.
    if all(means.get(corner) is not None for corner in CORNERS):
        ordered = means["ss"] > means["tt"] > means["ff"]
        report.item("lib.corners", ordered,
                    "mean clock-to-output " + ", ".join(f"{corner.upper()} {means[corner]:.4g}" for corner in CORNERS))

    for mode in MODES:
        if Path(f"{prefix}_{mode}.sdc").is_file():
            check_sdc(report, layout, f"{prefix}_{mode}.sdc", mode)

    print(f"{report.passed} passed, {report.failed} failed")
    print("CHECK VIEWS PASS" if report.failed == 0 else "CHECK VIEWS FAIL")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()

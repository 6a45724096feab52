#!/usr/bin/env python3
# ===========================================================================
# cell_report.py -- cell counts by unit and threshold voltage
# ===========================================================================
"""Count the standard cells of a netlist or a Yosys stat by unit and by Vt.

The input is a Yosys stat in JSON (stat -json) or a gate-level Verilog
netlist. A hierarchical input counts each top-level instance as a unit,
with everything below it. In a flat netlist a cell belongs to the unit
named by the first part of its hierarchical instance name, and cells that
synthesis named afresh are counted as unnamed logic.
"""
import argparse
import collections
import json
import pathlib
import re
import sys

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
MACROS = ("fakeram", "fakeregfile")
CELL_NAME = re.compile(r"^\w+_ASAP7_75t_(R|L|SL|SRAM)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
MODULE = re.compile(r"^\s*module\s+(\\\S+|[\w$]+)(.*?)^\s*endmodule", re.M | re.S)
UNNAMED = "(unnamed logic)"
# Fillers, taps and decaps of a routed netlist carry no logic and are not
# counted.
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")


class ReportError(Exception):
    pass


def flavour(cell):
    match = CELL_NAME.match(cell)
    if match:
        return FLAVOURS.get(match.group(1), match.group(1))
    if cell.startswith(MACROS):
        return "macro"
    raise ReportError(f"cell type {cell} is neither an ASAP7 cell nor a known macro")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_stat(path):
    """Return {module: Counter(cell type)}, the design's area and the top module."""
    try:
        data = json.loads(path.read_text())
        modules = data["modules"]
        cells = {}
        for name, module in modules.items():
            by_type = module["num_cells_by_type"]
            cells[plain(name)] = collections.Counter({plain(cell): count for cell, count in by_type.items()})
        area = data.get("design", {}).get("area")
    except (json.JSONDecodeError, KeyError, TypeError, AttributeError) as error:
        raise ReportError(f"{path} is not a Yosys stat in JSON: {error}") from error
    return cells, area, top_of(cells, path)


def read_netlist(path):
    """Return {module: Counter(cell type)}, per-instance names of the top, and the top module."""
    text = path.read_text(errors="replace")
    cells, names = {}, {}
    for match in MODULE.finditer(text):
        module = plain(match.group(1))
        body = match.group(2)
        instances = [(cell, plain(name)) for cell, name in INSTANCE.findall(body)
                     if cell not in ("module", "input", "output", "inout", "wire", "reg", "assign")
                     and not cell.startswith(PHYSICAL)]
        cells[module] = collections.Counter(cell for cell, _ in instances)
        names[module] = instances
    if not cells:
        raise ReportError(f"{path} holds no Verilog module")
    return cells, names, top_of(cells, path)


def top_of(cells, path):
    used = {cell for counter in cells.values() for cell in counter}
    tops = [module for module in cells if module not in used]
    if len(tops) != 1:
        raise ReportError(f"{path}: expected one top module, found {len(tops) or 'none'}")
    return tops[0]


def flatten(cells, module):
    """Leaf cell counts of one module with its submodules expanded."""
    total = collections.Counter()
    for cell, count in cells[module].items():
        if cell in cells:
            for leaf, leaf_count in flatten(cells, cell).items():
                total[leaf] += count * leaf_count
        else:
            total[cell] += count
    return total


def unit_name(module):
    return module.split("$", 1)[0]


def units_from_hierarchy(cells, top):
    units = collections.defaultdict(collections.Counter)
    instances = collections.Counter()
    for cell, count in cells[top].items():
        if cell in cells:
            instances[unit_name(cell)] += count
            for leaf, leaf_count in flatten(cells, cell).items():
                units[unit_name(cell)][leaf] += count * leaf_count
        else:
            units[top][cell] += count
    return {(f"{unit} ({instances[unit]})" if instances[unit] > 1 else unit): counter
            for unit, counter in units.items()}


def units_from_names(instances, top):
    units = collections.defaultdict(collections.Counter)
    for cell, name in instances:
        if name.startswith(("_", "$")):
            unit = UNNAMED
        elif "." in name:
            unit = name.split(".", 1)[0]
        else:
            unit = top
        units[unit][cell] += 1
    return units


def by_flavour(counter):
    flavours = collections.Counter()
    for cell, count in counter.items():
        flavours[flavour(cell)] += count
    return flavours


def row(unit, counter):
    flavours = by_flavour(counter)
    standard = sum(count for name, count in flavours.items() if name != "macro")
    flops = sum(count for cell, count in counter.items() if cell.startswith(("SDF", "DFF")))
    buffers = sum(count for cell, count in counter.items() if cell.startswith(("BUF", "TIE")))
    return [unit, standard, flops, buffers, flavours.get("macro", 0)]


def table(title, rows, header):
    widths = [max(len(str(entry[column])) for entry in [header] + rows) for column in range(len(header))]
    lines = [title, ""]
    for index, entry in enumerate([header] + rows):
        cells = [str(value).ljust(widths[0]) if column == 0 else str(value).rjust(widths[column])
                 for column, value in enumerate(entry)]
        lines.append("  ".join(cells).rstrip())
        if index == 0:
            lines.append("  ".join("-" * width for width in widths))
    return "\n".join(lines) + "\n"


def report(path):
    if not path.is_file():
        raise ReportError(f"{path} does not exist")
    if path.suffix == ".json":
        cells, area, top = read_stat(path)
        units = units_from_hierarchy(cells, top)
    elif path.suffix in (".v", ".sv"):
        cells, names, top = read_netlist(path)
        if len(cells) == 1:
            units = units_from_names(names[top], top)
        else:
            units = units_from_hierarchy(cells, top)
        area = None
    else:
        raise ReportError(f"{path}: expected a stat in .json or a netlist in .v")

    total = collections.Counter()
    for counter in units.values():
        total.update(counter)
    flavours = by_flavour(total)
    standard = sum(count for name, count in flavours.items() if name != "macro")
    if standard == 0:
        raise ReportError(f"{path} holds no standard cell")

    unit_rows = []
    for unit, counter in sorted(units.items(), key=lambda item: -sum(item[1].values())):
        unit_rows.append(row(unit, counter))
    unit_rows.append(row("total", total))

    flavour_rows = [[name, flavours.get(name, 0), f"{100.0 * flavours.get(name, 0) / standard:.1f}"]
                    for name in ("LVT", "RVT", "SLVT")]
    slvt_share = 100.0 * flavours.get("SLVT", 0) / standard

    text = f"Cells of {top} from {path}\n\n"
    text += table("Standard cells by unit", unit_rows, ["unit", "cells", "flops", "buffers and ties", "macros"]) + "\n"
    text += table("Standard cells by threshold voltage", flavour_rows, ["flavour", "cells", "percent"]) + "\n"
    if area is not None:
        text += f"Standard cell area {area:.1f} um2\n"
    text += f"SLVT share {slvt_share:.1f}%\n"
    return text, slvt_share


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("input", type=pathlib.Path, help="Yosys stat (.json) or netlist (.v)")
    parser.add_argument("--max-slvt-pct", type=float, help="fail when the SLVT share of cells is higher")
    parser.add_argument("--output", type=pathlib.Path, help="write the report here as well")
    arguments = parser.parse_args()
    try:
        text, slvt_share = report(arguments.input)
    except (ReportError, OSError, RecursionError) as error:
        sys.exit(f"cell_report.py: {error}")
    sys.stdout.write(text)
    if arguments.output:
        arguments.output.parent.mkdir(parents=True, exist_ok=True)
        arguments.output.write_text(text)
    if arguments.max_slvt_pct is not None and slvt_share > arguments.max_slvt_pct:
        sys.exit(f"cell_report.py: SLVT share {slvt_share:.1f}% is above {arguments.max_slvt_pct:g}%")


if __name__ == "__main__":
    main()

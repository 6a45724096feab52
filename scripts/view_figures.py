#!/usr/bin/env python3
# ===========================================================================
# view_figures.py -- port timing of the block's timing models
# ===========================================================================
"""Prints the worst setup, hold and clock-to-output of each port group, as
the Liberty views of one revision give them, for the integration notes."""

import argparse
import re
import sys
from pathlib import Path

CORNERS = ("ss", "tt", "ff")
LOAD_FF = 4.0

GROUPS = [
    ("``wr_*`` inputs", "input", r"wr_(valid|port|class|sop|eop|data)"),
    ("``eg_credit``", "input", r"eg_credit"),
    ("``core_rst_n``", "input", r"core_rst_n"),
    ("``s_axil_*`` inputs", "input", r"s_axil_\w+"),
    ("``reg_rst_n``", "input", r"reg_rst_n"),
    ("``rd_*`` outputs", "output", r"rd_\w+"),
    ("``wr_credit``", "output", r"wr_credit"),
    ("``s_axil_*`` outputs", "output", r"s_axil_\w+"),
]


class ViewError(Exception):
    pass


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE]-?\d+)?", text)]


def interpolate(index, values, point):
    if len(index) != len(values) or len(index) < 2:
        raise ViewError("table with mismatched index and values")
    for low in range(len(index) - 1):
        if point <= index[low + 1] or low == len(index) - 2:
            span = index[low + 1] - index[low]
            return values[low] + (values[low + 1] - values[low]) * (point - index[low]) / span
    raise ViewError("empty table")


def read_pins(path):
    """Direction and arcs of each pin: {pin: (direction, [(type, values)])}."""
    text = Path(path).read_text()
    pins = {}
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        name = match.group(1)
        depth = 1
        position = match.end()
        while depth and position < len(text):
            depth += {"{": 1, "}": -1}.get(text[position], 0)
            position += 1
        body = text[match.end():position]
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        if not direction:
            raise ViewError(f"{path}: pin {name} without a direction")
        arcs = []
        for arc in re.finditer(r"timing\(\)\s*\{(.*?)\n      \}", body, re.S):
            kind = re.search(r"timing_type\s*:\s*(\w+)", arc.group(1))
            if not kind:
                raise ViewError(f"{path}: arc of {name} without a timing type")
            if kind.group(1) in ("setup_rising", "hold_rising"):
                values = [max(numbers(table)) for table in
                          re.findall(r'values\("([^"]+)"\)', arc.group(1))]
            elif kind.group(1) == "rising_edge":
                values = []
                for table in re.finditer(r'cell_(?:rise|fall)\(\w+\)\s*\{\s*index_1\("([^"]+)"\);\s*'
                                         r'values\("([^"]+)"\)', arc.group(1)):
                    values.append(interpolate(numbers(table.group(1)), numbers(table.group(2)), LOAD_FF))
            else:
                continue
            if not values:
                raise ViewError(f"{path}: arc {kind.group(1)} of {name} has no values")
            arcs.append((kind.group(1), max(values)))
        pins[name] = (direction.group(1), arcs)
    if not pins:
        raise ViewError(f"{path}: no pins")
    return pins


def group_figures(pins, direction, pattern):
    figures = {}
    members = [name for name, (kind, _) in pins.items()
               if kind == direction and re.fullmatch(pattern + r"(\[\d+\])?", name)]
    if not members:
        raise ViewError(f"no {direction} matches {pattern}")
    for name in members:
        for kind, value in pins[name][1]:
            figures[kind] = max(figures.get(kind, value), value)
    wanted = ("setup_rising", "hold_rising") if direction == "input" else ("rising_edge",)
    missing = [kind for kind in wanted if kind not in figures]
    if missing:
        raise ViewError(f"{pattern}: no {', '.join(missing)} arc")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", help="folder of the views")
    parser.add_argument("--name", default="pbuf")
    args = parser.parse_args()

    try:
        corners = {corner: read_pins(Path(args.views) / f"{args.name}_{corner}.lib") for corner in CORNERS}
        rows = []
        for label, direction, pattern in GROUPS:
            per_corner = {corner: group_figures(pins, direction, pattern) for corner, pins in corners.items()}
            kinds = [("setup", "setup_rising"), ("hold", "hold_rising")] if direction == "input" \
                else [("clock to output", "rising_edge")]
            for number, (figure, kind) in enumerate(kinds):
                rows.append((label if number == 0 else "", figure,
                             [f"{per_corner[corner][kind]:.1f}" for corner in CORNERS]))
    except (OSError, ViewError) as error:
        print(f"view_figures: {error}")
        sys.exit(1)

    rule = "  ".join("=" * width for width in (27, 15, 8, 8, 8))
    print(rule)
    print(f"{'Ports':27}  {'Figure':15}  {'SS':8}  {'TT':8}  FF")
    print(rule)
    for label, figure, values in rows:
        print(f"{label:27}  {figure:15}  " + "  ".join(f"{value:8}" for value in values).rstrip())
    print(rule)


if __name__ == "__main__":
    main()

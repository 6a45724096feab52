# ===========================================================================
# check_floorplan.py -- placed design against floorplan and scan targets
# ===========================================================================
"""Run as: openroad -python -exit scripts/check_floorplan.py [options]."""

import argparse
import re
import sys
from pathlib import Path

import odb

UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.01
ASPECT_RANGE = (1.1, 1.3)
HALO_UM = 2.16
MIN_ROW_UM = 14.0
PIN_CHANNEL_UM = 5.0
ECO_CELLS = 300
ECO_WINDOW_UM = 5.0
ECO_REACH_UM = 20.0
SCAN_CHAINS = 16
LEGAL_ORIENTS = {"R0", "MY", "MX", "R180"}
SIGNAL_LAYERS = ("M2", "M7")
MACRO_PREFIXES = ("fakeram", "fakeregfile")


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


def load(path):
    if not Path(path).is_file():
        sys.exit(f"check_floorplan: {path} not found")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    block = db.getChip().getBlock()
    return db, block


def is_macro(inst):
    return inst.getMaster().getName().startswith(MACRO_PREFIXES)


def area_um2(inst, dbu):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight() / dbu / dbu


def box_tuple(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# Pin order
def interface_ports(path):
    """Ports of section 2 of the interface, in table order, with widths."""
    text = Path(path).read_text()
    section = text.split("2 Ports", 1)[1].split("\n3 ", 1)[0]
    ports = []
    for name, direction, width in re.findall(r"^``(\w+)``\s+(in|out)\s+(\d+)", section, re.M):
        ports.append((name, int(width)))
    return ports


def expected_pin_order(ports):
    widths = dict(ports)
    names = [name for name, _ in ports]

    def bits(name):
        if widths[name] == 1:
            return [name]
        return [f"{name}[{bit}]" for bit in range(widths[name])]

    def lanes(first, last):
        order = []
        for lane in range(first, last + 1):
            for bus in ("wr_data", "rd_data"):
                order += [f"{bus}[{bit}]" for bit in range(8 * lane, 8 * lane + 8)]
        return order

    start = names.index("wr_valid")
    clocks_resets = names[:start]
    control = [name for name in names[start:] if name not in ("wr_data", "rd_data")]
    at = control.index("eg_credit") + 1
    control = control[:at] + clocks_resets + control[at:]
    order = lanes(0, 31)
    for name in control:
        order += bits(name)
    return order + lanes(32, 63)


def check_pins(report, block, tech, interface):
    die = block.getDieArea()
    expected = expected_pin_order(interface_ports(interface))
    placed = []
    problems = []
    signal_names = set()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        signal_names.add(bterm.getName())
        pins = bterm.getBPins()
        if not pins:
            problems.append(f"{bterm.getName()} has no pin")
            continue
        for box in pins[0].getBoxes():
            layer = box.getTechLayer()
            if box.yMin() != die.yMin():
                problems.append(f"{bterm.getName()} is not on the south edge")
            if layer.getDirection() != "VERTICAL":
                problems.append(f"{bterm.getName()} is on horizontal layer {layer.getName()}")
            placed.append(((box.xMin() + box.xMax()) / 2, bterm.getName()))
            break
    report.item("pins.south_edge", not problems,
                f"{len(placed)} signal pins, {len(problems)} off the south edge or on a horizontal layer"
                + (f" ({problems[0]})" if problems else ""))

    missing = set(expected) - signal_names
    extra = signal_names - set(expected)
    report.item("pins.ports", not missing and not extra,
                f"{len(expected)} ports in the interface, {len(missing)} missing, {len(extra)} not in it"
                + (f" (e.g. {sorted(missing or extra)[0]})" if missing or extra else ""))

    actual = [name for _, name in sorted(placed)]
    mismatch = next((i for i, (a, b) in enumerate(zip(actual, expected)) if a != b), None)
    if mismatch is None and len(actual) != len(expected):
        mismatch = min(len(actual), len(expected))
    report.item("pins.order", mismatch is None,
                "west to east in the crossbar's order" if mismatch is None else
                f"position {mismatch} holds {actual[mismatch] if mismatch < len(actual) else 'nothing'}, "
                f"expected {expected[mismatch] if mismatch < len(expected) else 'nothing'}")


# Macros
def pin_edge(inst):
    """Side that the kit's macros, with pins on their west edge, face once placed."""
    return "west" if inst.getOrient() in ("R0", "MX") else "east"


def check_macros(report, block, dbu):
    core = block.getCoreArea()
    rows = block.getRows()
    site = rows[0].getSite()
    halo = round(HALO_UM * dbu)
    macros = [inst for inst in block.getInsts() if is_macro(inst)]
    boxes = {inst.getName(): box_tuple(inst.getBBox()) for inst in macros}

    report.item("macros.count", len(macros) == 12, f"{len(macros)} macros")

    bad_orient = [f"{inst.getName()} {inst.getOrient()}" for inst in macros
                  if inst.getOrient() not in LEGAL_ORIENTS]
    report.item("macros.orientation", not bad_orient,
                "R0, MY, MX or R180 only" if not bad_orient else f"illegal: {bad_orient[0]}")

    off_grid = [inst.getName() for inst in macros
                if (boxes[inst.getName()][0] - core.xMin()) % site.getWidth()
                or (boxes[inst.getName()][1] - core.yMin()) % site.getHeight()]
    report.item("macros.grid", not off_grid,
                "on the site and row grid" if not off_grid else f"off grid: {off_grid[0]}")

    outside = [name for name, box in boxes.items()
               if box[0] < core.xMin() or box[1] < core.yMin() or box[2] > core.xMax() or box[3] > core.yMax()]
    overlap = [f"{a} and {b}" for a in boxes for b in boxes if a < b and overlaps(boxes[a], boxes[b])]
    report.item("macros.legal", not outside and not overlap,
                "inside the core, no overlap" if not outside and not overlap else
                f"outside: {outside[:1]}, overlapping: {overlap[:1]}")

    # Flush with the core edge (no row fits inside the halo) or far enough for rows with taps.
    edge_problems = []
    for name, box in boxes.items():
        gaps = {
            "west": (box[0] - core.xMin(), site.getWidth()),
            "south": (box[1] - core.yMin(), site.getHeight()),
            "east": (core.xMax() - box[2], site.getWidth()),
            "north": (core.yMax() - box[3], site.getHeight()),
        }
        for side, (gap, step) in gaps.items():
            if halo < gap < halo + MIN_ROW_UM * dbu:
                edge_problems.append(f"{name} {side} {gap / dbu:.2f} um")
    report.item("macros.core_edge", not edge_problems,
                "flush (no row between) or leaving rows of 14 um" if not edge_problems else f"{edge_problems[0]} from the core edge")

    # Pin edges face a channel: nothing within the channel depth in front of them.
    blocked = []
    depth = round(PIN_CHANNEL_UM * dbu)
    for inst in macros:
        box = boxes[inst.getName()]
        if pin_edge(inst) == "west":
            front = (box[0] - depth, box[1], box[0], box[3])
        else:
            front = (box[2], box[1], box[2] + depth, box[3])
        if front[0] < core.xMin() or front[2] > core.xMax():
            blocked.append(f"{inst.getName()} faces the core edge")
        blocked += [f"{inst.getName()} faces {other}" for other, obox in boxes.items()
                    if other != inst.getName() and overlaps(front, obox)]
    report.item("macros.pin_edges", not blocked,
                f"pins face a channel of at least {PIN_CHANNEL_UM} um" if not blocked else blocked[0])
    return macros, boxes


# Keep-outs
def check_keepouts(report, block, dbu, boxes):
    halo = round(HALO_UM * dbu) - 1
    zones = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for b in boxes.values()]
    intruders = []
    for inst in block.getInsts():
        if is_macro(inst) or not inst.isPlaced():
            continue
        box = box_tuple(inst.getBBox())
        if any(overlaps(box, zone) for zone in zones):
            intruders.append(inst.getName())
    report.item("keepouts.halo", not intruders,
                f"no cell within {HALO_UM} um of a macro" if not intruders else
                f"{len(intruders)} cells in a halo, e.g. {intruders[0]}")

    short = [row.getName() for row in block.getRows()
             if row.getBBox().xMax() - row.getBBox().xMin() < MIN_ROW_UM * dbu]
    report.item("keepouts.rows", not short,
                f"every row segment at least {MIN_ROW_UM} um" if not short else
                f"{len(short)} short row segments, e.g. {short[0]}")


def check_eco_room(report, block, dbu):
    selector = [inst for inst in block.getInsts() if "pair_selector" in inst.getName()]
    if not selector:
        report.item("keepouts.eco_room", False, "no selector cells found (name holds pair_selector)")
        return
    mean_area = (sum(area_um2(inst, dbu) for inst in selector) / len(selector))
    window = round(ECO_WINDOW_UM * dbu)
    xs = sorted(inst.getBBox().xMin() for inst in selector)
    ys = sorted(inst.getBBox().yMin() for inst in selector)
    # The window spans the middle 80% of the selector's cells, widened on each side.
    count = len(xs)
    region = (xs[count // 10] - window, ys[count // 10] - window,
              xs[count - 1 - count // 10] + window, ys[count - 1 - count // 10] + window)
    row_area = 0.0
    for row in block.getRows():
        box = box_tuple(row.getBBox())
        if overlaps(box, region):
            width = min(box[2], region[2]) - max(box[0], region[0])
            row_area += width * (box[3] - box[1]) / dbu / dbu
    used = 0.0
    for inst in block.getInsts():
        if inst.isPlaced() and not is_macro(inst):
            box = box_tuple(inst.getBBox())
            if overlaps(box, region):
                used += (min(box[2], region[2]) - max(box[0], region[0])) * \
                        (min(box[3], region[3]) - max(box[1], region[1])) / dbu / dbu
    free = row_area - used
    need = ECO_CELLS * mean_area
    report.item("keepouts.eco_room", free >= need,
                f"{free:.0f} um2 free beside {len(selector)} selector cells, "
                f"{need:.0f} um2 needed for {ECO_CELLS} cells")

    # The room is held by a placement blockage beside the selector's
    # registers, sized for the ECO's cells at the design's mean cell area.
    cells = [inst for inst in block.getInsts() if not is_macro(inst)]
    cell_mean = sum(area_um2(inst, dbu) for inst in cells) / len(cells)
    centre_x = sum((inst.getBBox().xMin() + inst.getBBox().xMax()) / 2 for inst in selector) / len(selector)
    centre_y = sum((inst.getBBox().yMin() + inst.getBBox().yMax()) / 2 for inst in selector) / len(selector)
    reach = round(ECO_REACH_UM * dbu)
    held = []
    for blockage in block.getBlockages():
        box = box_tuple(blockage.getBBox())
        near = box[0] - reach <= centre_x <= box[2] + reach and box[1] - reach <= centre_y <= box[3] + reach
        area = (box[2] - box[0]) * (box[3] - box[1]) / dbu / dbu
        inside = [inst.getName() for inst in cells if inst.isPlaced() and overlaps(box_tuple(inst.getBBox()), box)]
        if near and not blockage.isSoft() and area >= ECO_CELLS * cell_mean and not inside:
            held.append(area)
    report.item("keepouts.eco_blockage", bool(held),
                f"blockage of {held[0]:.0f} um2 within {ECO_REACH_UM} um of the selector, free of cells, "
                f"{ECO_CELLS * cell_mean:.0f} um2 needed" if held else
                f"no empty blockage of {ECO_CELLS * cell_mean:.0f} um2 within {ECO_REACH_UM} um of the selector")


# Utilization and outline
def check_outline(report, block, dbu, label):
    core = block.getCoreArea()
    width = core.dx() / dbu
    height = core.dy() / dbu
    cells = sum(area_um2(inst, dbu) for inst in block.getInsts())
    utilization = cells / (width * height)
    aspect = width / height
    report.item(f"{label}.utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                f"{100 * utilization:.1f}% of a {width:.2f} x {height:.2f} um core, "
                f"target {100 * UTILIZATION:.0f} +/- {100 * UTILIZATION_TOLERANCE:.0f}%")
    report.item(f"{label}.outline", ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1] and width > height,
                f"width to height {aspect:.3f}, long edge {'south' if width > height else 'west'}")


# Scan chains
def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def follow_buffers(net, depth=8):
    """Loads of a net, looking through buffers and inverters."""
    loads = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        name = iterm.getInst().getMaster().getName()
        if depth > 0 and name.startswith(("BUF", "INV", "HB")):
            for out in iterm.getInst().getITerms():
                if out.isOutputSignal() and out.getNet():
                    loads += follow_buffers(out.getNet(), depth - 1)
        else:
            loads.append(iterm)
    return loads


def output_port(net, depth=8):
    """Output port that a net reaches, directly or through buffers."""
    for bterm in net.getBTerms():
        return bterm.getName()
    if depth == 0:
        return None
    for iterm in net.getITerms():
        if iterm.isInputSignal() and iterm.getInst().getMaster().getName().startswith(("BUF", "HB")):
            for out in iterm.getInst().getITerms():
                if out.isOutputSignal() and out.getNet():
                    port = output_port(out.getNet(), depth - 1)
                    if port:
                        return port
    return None


def clock_root(inst):
    """Port at the root of a flop's clock, through buffers and clock gates."""
    iterm = inst.findITerm("CLK")
    for _ in range(64):
        if iterm is None or iterm.getNet() is None:
            return None
        net = iterm.getNet()
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        driver = driver_of(net)
        if driver is None:
            return None
        source = driver.getInst()
        iterm = source.findITerm("CLK") or source.findITerm("A")
    return None


def check_scan(report, block, allow_unstitched):
    flops = [inst for inst in block.getInsts()
             if inst.getMaster().getName().startswith(("DFF", "SDF"))]
    plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("SDF")]
    report.item("scan.flops", bool(flops) and not plain,
                f"{len(flops)} flops, {len(plain)} without scan"
                + (f", e.g. {plain[0]}" if plain else ""))

    chains = []
    for index in range(SCAN_CHAINS):
        bterm = block.findBTerm(f"scan_in[{index}]")
        chain = []
        net = bterm.getNet() if bterm else None
        seen = set()
        while net is not None:
            step = [iterm for iterm in follow_buffers(net)
                    if iterm.getMTerm().getName() == "SI" and iterm.getInst().getName() not in seen]
            if len(step) != 1:
                break
            inst = step[0].getInst()
            seen.add(inst.getName())
            chain.append(inst)
            output = inst.findITerm("QN") or inst.findITerm("Q")
            net = output.getNet() if output else None
        end = output_port(net) if net is not None else None
        chains.append((index, chain, end))

    stitched = [c for c in chains if c[1]]
    if not stitched:
        if allow_unstitched:
            print("SKIP scan.chains: not stitched, allowed by --allow-unstitched")
        else:
            report.item("scan.chains", False, "not stitched")
        return

    on_chains = sum(len(chain) for _, chain, _ in chains)
    broken = [f"scan_in[{i}] ends at {end or 'no port'}" for i, chain, end in chains
              if end != f"scan_out[{i}]"]
    report.item("scan.chains", len(stitched) == SCAN_CHAINS and not broken and on_chains == len(flops),
                f"{len(stitched)} chains, {on_chains} of {len(flops)} flops stitched"
                + (f", {broken[0]}" if broken else ""))
    # Chains of one clock are balanced; a clock with fewer flops has shorter
    # chains, because no chain may mix clocks.
    by_clock = {}
    for _, chain, _ in chains:
        if chain:
            by_clock.setdefault(str(clock_root(chain[0])), []).append(len(chain))
    uneven = [f"{clock} {min(lengths)} to {max(lengths)}" for clock, lengths in sorted(by_clock.items())
              if max(lengths) - min(lengths) > max(1, max(lengths) // 10)]
    spans = ", ".join(f"{clock} {min(lengths)} to {max(lengths)}" for clock, lengths in sorted(by_clock.items()))
    report.item("scan.balance", not uneven, f"chain lengths by clock: {spans}")
    mixed = []
    for index, chain, _ in chains:
        roots = {clock_root(inst) for inst in chain}
        if len(roots) != 1 or None in roots:
            mixed.append(f"chain {index}: {sorted(str(r) for r in roots)}")
    report.item("scan.clocks", not mixed, "one clock a chain" if not mixed else mixed[0])


# Routing layers
def check_layers(report, block, tech, setup):
    low = tech.findRoutingLayer(block.getMinRoutingLayer())
    high = tech.findRoutingLayer(block.getMaxRoutingLayer())
    names = (low.getName() if low else "none", high.getName() if high else "none")
    report.item("layers.database", names == SIGNAL_LAYERS, f"signals on {names[0]} to {names[1]}")
    text = Path(setup).read_text()
    match = re.search(r"set_routing_layers\s+-signal\s+(\w+)-(\w+)", text)
    found = match.groups() if match else ("none", "none")
    report.item("layers.flow", found == SIGNAL_LAYERS, f"{setup} routes signals on {found[0]} to {found[1]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", default="build/pbuf/2_floorplan.odb")
    parser.add_argument("--placed", default="build/pbuf/3_2_place.odb")
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--setup", default="flow/setup.tcl")
    parser.add_argument("--allow-unstitched", action="store_true")
    parser.add_argument("--eco", action="store_true",
                        help="the revision has used the ECO room, whose two items are then left out")
    args = parser.parse_args()

    report = Report()
    _, floorplan = load(args.floorplan)
    check_outline(report, floorplan, floorplan.getDbUnitsPerMicron(), "floorplan")

    db, block = load(args.placed)
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    check_pins(report, block, tech, args.interface)
    _, boxes = check_macros(report, block, dbu)
    check_keepouts(report, block, dbu, boxes)
    if args.eco:
        print("SKIP keepouts.eco_room, keepouts.eco_blockage: the ECO revision has used the room "
              "that they hold for it")
    else:
        check_eco_room(report, block, dbu)
    check_scan(report, block, args.allow_unstitched)
    check_layers(report, block, tech, args.setup)

    print(f"{report.passed} passed, {report.failed} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()

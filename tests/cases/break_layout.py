# ===========================================================================
# break_layout.py -- damaged copies of a placed or floorplan database
# ===========================================================================
"""Write copies of a placed or floorplan database with one planted fault each.

pins: the first two signal pins of the south edge change places.
macro: one cell macro turns to R90.
chain: the SI pin of one flop of chain 5 is cut from its chain.
logic: every fourth standard cell is removed, as if the RTL had shrunk
inside the fixed outline.
"""
import sys

import odb

source, kind, target = sys.argv[1:4]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

if kind == "pins":
    pins = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            box = bpin.getBBox()
            pins.append((box.xMin(), bpin, box))
    pins.sort(key=lambda item: item[0])
    (_, first, first_box), (_, second, second_box) = pins[0], pins[1]
    shift = second_box.xMin() - first_box.xMin()
    for bpin, delta in ((first, shift), (second, -shift)):
        for box in bpin.getBoxes():
            rect = odb.Rect(box.xMin() + delta, box.yMin(), box.xMax() + delta, box.yMax())
            layer = box.getTechLayer()
            odb.dbBox_destroy(box)
            odb.dbBox_create(bpin, layer, rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
elif kind == "macro":
    macro = next(inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram7_256x256")
    macro.setPlacementStatus("PLACED")
    macro.setOrient("R90")
elif kind == "chain":
    scan_in = block.findBTerm("scan_in[5]")
    net = scan_in.getNet()
    first = next(iterm for iterm in net.getITerms() if iterm.getMTerm().getName() == "SI")
    first.disconnect()
elif kind == "logic":
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
    for inst in cells[::4]:
        odb.dbInst.destroy(inst)
else:
    sys.exit(f"break_layout.py: unknown fault {kind}")

odb.write_db(db, target)

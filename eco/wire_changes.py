# ============================================================================
# wire_changes.py : nets whose wires differ between two databases
# ============================================================================

# The detailed router writes every net's wire back, so encodings differ even
# where nothing moved. Nets are compared by their shapes instead.

import os
import sys

import odb


def shapes(wire):
    found = []
    iterator = odb.dbWirePathItr()
    iterator.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while iterator.getNextPath(path):
        while iterator.getNextShape(shape):
            item = shape.shape
            layer = item.getTechLayer()
            via = item.getTechVia() or item.getVia()
            name = layer.getName() if layer is not None else via.getName()
            found.append((name, item.xMin(), item.yMin(), item.xMax(), item.yMax()))
    return sorted(found)


def wires(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    result = {}
    for net in block.getNets():
        if net.isSpecial():
            continue
        wire = net.getWire()
        result[net.getName()] = shapes(wire) if wire is not None else None
    return result


before = wires(os.environ["WIRES_BEFORE"])
after = wires(os.environ["WIRES_AFTER"])
listed = set()
if os.environ.get("WIRES_LISTED"):
    listed = {line.strip() for line in open(os.environ["WIRES_LISTED"]) if line.strip()}
changed = sorted(name for name in after if name in before and before[name] != after[name])
added = sorted(name for name in after if name not in before)
removed = sorted(name for name in before if name not in after)
moved = [name for name in changed if name not in listed]
with open(os.environ["WIRES_REPORT"], "w") as report:
    for name in changed:
        report.write(f"{'listed' if name in listed else 'moved'} {name}\n")
    for name in added:
        report.write(f"added {name}\n")
    for name in removed:
        report.write(f"removed {name}\n")
print(f"wire_changes: {len(changed)} nets with other wires, {len(moved)} of them not listed, "
      f"{len(added)} nets added, {len(removed)} removed")
sys.exit(0)

# ============================================================================
# eco_repair.py : ECO repair, changed cells placed clear of wires
# ============================================================================

import os
import sys
from pathlib import Path

import odb
from openroad import Design, Tech

sys.path.insert(0, str(Path(__file__).resolve().parent))
import sites  # noqa: E402

tech = Tech()
design = Design(tech)
# A Tcl error does not stop the Python session, so the script's end is checked.
script = os.environ.get('ECO_REPAIR_TCL', 'eco/eco_repair.tcl')
if design.evalTclString(f"if {{[catch {{source {script}}} message]}} {{ set message }} else {{ set message done }}") != "done":
    print(f"eco_repair: {script} stopped: {design.evalTclString('set message')}")
    sys.exit(1)
block = design.getBlock()
report = os.environ["ECO_REPAIR_REPORT"]

# ---- Placement --------------------------------------------------------------
added = [block.findInst(name) for name in design.evalTclString("join $added \\n").split("\n") if name]
# A kept cell resized within its footprint keeps its site; new cells and
# cells of another width are placed clear of the kept wires.
kept_footprint = set(design.evalTclString("join $same_footprint \\n").split("\n")) - {""}
changed = set()
if os.environ.get("ECO_REPAIR_NETS"):
    changed = {line.strip() for line in open(os.environ["ECO_REPAIR_NETS"]) if line.strip()}
for inst in added:
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is not None and not net.isSpecial():
            changed.add(net.getName())
if added:
    reach = int(os.environ.get("ECO_REPAIR_REACH_UM", "30")) * block.getDbUnitsPerMicron()
    targets = []
    for inst in added:
        if inst.getName() in kept_footprint:
            continue
        box = inst.getBBox()
        targets.append((inst, (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2))
    placed = []
    if targets:
        region = (min(t[1] for t in targets) - 2 * reach, min(t[2] for t in targets) - 2 * reach,
                  max(t[1] for t in targets) + 2 * reach, max(t[2] for t in targets) + 2 * reach)
        placed = sites.place(block, targets, sites.KeptShapes(block, changed, region), reach)
    for name, distance, crossing in placed:
        print(f"eco_repair: {name} placed {distance / block.getDbUnitsPerMicron():.2f} um from its site, "
              f"{crossing} kept M2 crossings over its pins")
design.evalTclString("check_placement")
print(f"eco_repair: {sites.connect_supplies(block, added)} supply pins of new cells connected")

# ---- Changed nets -----------------------------------------------------------
with open(f"{report}.nets", "w") as listing:
    for name in sorted(changed):
        listing.write(f"{name}\n")
        net = block.findNet(name)
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
with open(f"{report}.cells", "w") as listing:
    for inst in added:
        listing.write(f"changed {inst.getName()} {inst.getMaster().getName()}"
                      f"{' in place' if inst.getName() in kept_footprint else ''}\n")
print(f"eco_repair: {len(added)} cells added or resized, {len(changed)} nets to route")
design.evalTclString(f"write_db {os.environ['ECO_REPAIR_OUT']}")

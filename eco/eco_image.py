# ============================================================================
# eco_image.py : picture of the ECO's cells and rerouted wires
# ============================================================================

# Two steps, since the database reader and the picture writer live in two
# Python builds:
#   openroad -python -exit eco/eco_image.py          (ECO_IMAGE_DB, ECO_IMAGE_CELLS,
#                                                     ECO_IMAGE_NETS, ECO_IMAGE_DUMP)
#   $PYTHON_EXE eco/eco_image.py --dump F --out P    (draws with scripts/layout_image.py)
# The picture shows the window of the die that holds the ECO's cells, the
# kept cells in it, the new and changed cells and the wires of every net
# that the ECO routed.

import json
import os
import sys
from pathlib import Path

MARGIN_UM = 12.0


def dump():
    import odb
    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)
    design.evalTclString(f"read_db {os.environ['ECO_IMAGE_DB']}")
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    changed = set()
    for listing in os.environ["ECO_IMAGE_CELLS"].split():
        for line in Path(listing).read_text().splitlines():
            words = line.split()
            if words and words[0] in ("added", "changed"):
                changed.add(words[1])
    nets = {line.strip() for line in Path(os.environ["ECO_IMAGE_NETS"]).read_text().splitlines() if line.strip()}

    def box_um(box):
        return [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]

    new_cells = [box_um(block.findInst(name).getBBox()) for name in sorted(changed)]
    if len(new_cells) != len(changed):
        sys.exit("eco_image: a listed cell is missing from the database")
    window = [min(b[0] for b in new_cells) - MARGIN_UM, min(b[1] for b in new_cells) - MARGIN_UM,
              max(b[2] for b in new_cells) + MARGIN_UM, max(b[3] for b in new_cells) + MARGIN_UM]
    kept, srams = [], []
    for inst in block.getInsts():
        if inst.getName() in changed:
            continue
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER",) or master.getName().startswith(("FILLER", "TAPCELL")):
            continue
        box = box_um(inst.getBBox())
        if box[2] < window[0] or box[0] > window[2] or box[3] < window[1] or box[1] > window[3]:
            continue
        (srams if master.isBlock() else kept).append(box)
    wires = []
    for name in sorted(nets):
        net = block.findNet(name)
        if net is None:
            sys.exit(f"eco_image: no net {name}")
        if net.getWire() is None:
            sys.exit(f"eco_image: net {name} has no wire")
        iterator = odb.dbWirePathItr()
        iterator.begin(net.getWire())
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while iterator.getNextPath(path):
            while iterator.getNextShape(shape):
                if not shape.shape.isVia():
                    wires.append([shape.shape.getTechLayer().getName()] + box_um(shape.shape))
    Path(os.environ["ECO_IMAGE_DUMP"]).write_text(json.dumps(
        {"window": window, "kept": kept, "srams": srams, "new": new_cells, "wires": wires,
         "cells": len(changed), "nets": len(nets), "db": Path(os.environ["ECO_IMAGE_DB"]).name}))
    print(f"eco_image: {len(changed)} cells, {len(nets)} nets, {len(wires)} wire shapes, "
          f"window {window[2] - window[0]:.0f} x {window[3] - window[1]:.0f} um")


def draw(dump_path, out):
    import argparse  # noqa: F401
    import klayout.db as db
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
    from layout_image import Canvas, FIELD

    data = json.loads(Path(dump_path).read_text())
    x0, y0, x1, y1 = data["window"]
    text = max((x1 - x0) / 90, 0.8)
    canvas = Canvas(text, (x1 - x0) / 1400 / 2)
    field = canvas.layer(FIELD, FIELD, 0)
    canvas.shape(field, db.DBox(x0, y0, x1, y1))
    kept = canvas.layer(0xb9c2cc, 0x8c96a0, 1)
    for box in data["kept"]:
        canvas.shape(kept, db.DBox(*box))
    sram = canvas.layer(0x9fb6cf, 0x30506f, 2)
    window = db.DBox(x0, y0, x1, y1)
    for box in data["srams"]:
        canvas.shape(sram, db.DBox(*box) & window)
    colours = {"M1": 0x1a9850, "M2": 0x2c7bb6, "M3": 0x7b3294, "M4": 0xe66101, "M5": 0x018571,
               "M6": 0xa6611a, "M7": 0x5e3c99}
    layers = {}
    for name, *box in data["wires"]:
        if name not in layers:
            colour = colours.get(name, 0x000000)
            layers[name] = canvas.layer(colour, colour, 0)
        canvas.shape(layers[name], db.DBox(*box))
    new = canvas.layer(0xd7191c, 0x7f0000, 1)
    for box in data["new"]:
        canvas.shape(new, db.DBox(*box))
    ink = canvas.layer(0x000000, width=0)
    canvas.text(ink, f"ECO cells ({data['cells']}, red) and the wires of its {data['nets']} routed nets, "
                     f"{data['db']}", x0, y1 + 2.2 * text, scale=1.1)
    canvas.text(ink, "eco/eco_image.py", x1, y1 + 2.2 * text, scale=0.9, halign=db.HAlign.HAlignRight)
    legend = [(kept, "Kept cells"), (new, "ECO cells")] + [(layers[n], f"Wires, {n}") for n in sorted(layers)]
    step = (x1 - x0) / 5
    for position, (layer, caption) in enumerate(legend):
        left = x0 + (position % 5) * step
        centre = y0 - text * 1.5 - (position // 5) * text * 2.0
        canvas.shape(layer, db.DBox(left, centre - text * 0.5, left + text * 2.0, centre + text * 0.5))
        canvas.text(ink, caption, left + text * 2.6, centre)
    bottom = y0 - text * 1.5 - ((len(legend) - 1) // 5 + 0.8) * text * 2.0
    canvas.save(out, db.DBox(x0 - text, bottom, x1 + text, y1 + 3.6 * text), 1400)
    print(f"eco_image: {out}")


if __name__ == "__main__":
    if "--dump" in sys.argv:
        draw(sys.argv[sys.argv.index("--dump") + 1], sys.argv[sys.argv.index("--out") + 1])
    else:
        dump()

# ============================================================================
# sites.py : free sites for ECO cells under routed wires
# ============================================================================

# A new cell on a routed block must not land where kept wires cross its own
# M1 and M2 shapes, since the router cannot move a wire that keeps its
# route. Each cell takes the nearest legal site where no kept M1, V1 or M2
# shape comes within spacing of its shapes, and where the fewest kept M2
# shapes cross its M1 pins.

import bisect

import odb

LAYERS = ("M1", "V1", "M2")
BUCKET = 1000
SPACING = 20


def _buckets(box):
    for x in range(box[0] // BUCKET, box[2] // BUCKET + 1):
        for y in range(box[1] // BUCKET, box[3] // BUCKET + 1):
            yield x, y


class KeptShapes:
    """M1, V1 and M2 shapes of the kept wires, bucketed by micron."""

    def __init__(self, block, skip_nets, region):
        self.grid = {layer: {} for layer in LAYERS}
        for net in block.getNets():
            if net.isSpecial() or net.getName() in skip_nets or net.getWire() is None:
                continue
            iterator = odb.dbWirePathItr()
            iterator.begin(net.getWire())
            path = odb.dbWirePath()
            shape = odb.dbWirePathShape()
            while iterator.getNextPath(path):
                while iterator.getNextShape(shape):
                    item = shape.shape
                    box = (item.xMin(), item.yMin(), item.xMax(), item.yMax())
                    if box[2] < region[0] or box[0] > region[2] or box[3] < region[1] or box[1] > region[3]:
                        continue
                    if item.isVia():
                        via = item.getTechVia() or item.getVia()
                        ends = (via.getBottomLayer().getName(), via.getTopLayer().getName())
                        layers = [layer for layer in ends if layer in ("M1", "M2")]
                        if ends[0] == "M1":
                            layers.append("V1")
                    else:
                        layers = [item.getTechLayer().getName()]
                    for layer in layers:
                        if layer in self.grid:
                            for key in _buckets(box):
                                self.grid[layer].setdefault(key, []).append(box)

    def hits(self, layer, box, margin):
        grown = (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)
        count = 0
        seen = set()
        for key in _buckets(grown):
            for other in self.grid[layer].get(key, ()):
                if other in seen:
                    continue
                seen.add(other)
                if other[0] < grown[2] and other[2] > grown[0] and other[1] < grown[3] and other[3] > grown[1]:
                    count += 1
        return count


def master_shapes(master):
    """Signal pin and obstruction shapes on M1, V1 and M2, and the M1 pins."""
    shapes, pins = [], []
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                layer = box.getTechLayer()
                if layer is None or layer.getName() not in LAYERS:
                    continue
                shapes.append((layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                if layer.getName() == "M1":
                    pins.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    for box in master.getObstructions():
        layer = box.getTechLayer()
        if layer is not None and layer.getName() in LAYERS:
            shapes.append((layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return shapes, pins


def oriented(box, orient, height):
    if orient == "R0":
        return box
    if orient == "MX":
        return (box[0], height - box[3], box[2], height - box[1])
    raise ValueError(f"row orientation {orient}")


class Rows:
    """Free site intervals of every row."""

    def __init__(self, block, moving):
        self.rows = []
        for row in block.getRows():
            x, y = row.getOrigin()
            site = row.getSite()
            if row.getDirection() != "HORIZONTAL" or row.getSpacing() != site.getWidth():
                raise ValueError(f"row {row.getName()} is not a plain horizontal row")
            self.rows.append({"y": y, "x": x, "step": site.getWidth(), "height": site.getHeight(),
                              "end": x + row.getSiteCount() * site.getWidth(), "orient": row.getOrient(),
                              "taken": []})
        self.rows.sort(key=lambda r: r["y"])
        self.ys = [r["y"] for r in self.rows]
        for inst in block.getInsts():
            if inst.getName() in moving or inst.getPlacementStatus() == "NONE":
                continue
            box = inst.getBBox()
            halo = inst.getHalo()
            grow = (halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()) if halo is not None else (0, 0, 0, 0)
            self.take((box.xMin() - grow[0], box.yMin() - grow[1], box.xMax() + grow[2], box.yMax() + grow[3]))
        for blockage in block.getBlockages():
            box = blockage.getBBox()
            self.take((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        for row in self.rows:
            row["taken"].sort()

    def take(self, box):
        first = bisect.bisect_left(self.ys, box[1] - self.rows[0]["height"])
        for row in self.rows[max(first, 0):]:
            if row["y"] >= box[3]:
                break
            if row["y"] + row["height"] > box[1]:
                row["taken"].append((box[0], box[2]))

    def free(self, row, x1, x2):
        if x1 < row["x"] or x2 > row["end"]:
            return False
        for start, end in row["taken"]:
            if start < x2 and end > x1:
                return False
        return True


# A kept M2 wire across an M1 pin costs as much as 2 um of distance.
CROSSING_COST = 2000


def _at(box, row, x, height):
    box = oriented(box, row["orient"], height)
    return (x + box[0], row["y"] + box[1], x + box[2], row["y"] + box[3])


def place(block, cells, kept, radius):
    """Place each (inst, target x, target y) on its best free site."""
    rows = Rows(block, {inst.getName() for inst, _, _ in cells})
    report = []
    for inst, target_x, target_y in cells:
        master = inst.getMaster()
        width, height = master.getWidth(), master.getHeight()
        shapes, pins = master_shapes(master)
        best = None
        for row in rows.rows:
            if abs(row["y"] - target_y) > radius or row["height"] != height:
                continue
            step = row["step"]
            centre = row["x"] + round((target_x - width // 2 - row["x"]) / step) * step
            for offset in range(0, radius // step + 1):
                if best is not None and offset * step + abs(row["y"] - target_y) >= best[0]:
                    break
                for x in sorted({centre - offset * step, centre + offset * step}):
                    if not rows.free(row, x, x + width):
                        continue
                    if any(kept.hits(layer, _at(box, row, x, height), SPACING) for layer, *box in shapes):
                        continue
                    crossing = sum(kept.hits("M2", _at(box, row, x, height), 0) for box in pins)
                    distance = abs(x + width // 2 - target_x) + abs(row["y"] - target_y)
                    score = distance + CROSSING_COST * crossing
                    if best is None or score < best[0]:
                        best = (score, row, x, distance, crossing)
        if best is None:
            raise ValueError(f"no free site within {radius} of {inst.getName()}")
        _, row, x, distance, crossing = best
        inst.setOrient(row["orient"])
        inst.setLocation(x, row["y"])
        inst.setPlacementStatus("PLACED")
        row["taken"].append((x, x + width))
        row["taken"].sort()
        report.append((inst.getName(), distance, crossing))
    return report


def connect_supplies(block, insts):
    """Connect the supply pins of new cells to VDD and VSS.

    Run R26's new flops, named with escaped brackets, kept their supply
    pins on no net, and sign-off's IR check could not count their current.
    """
    nets = {"POWER": block.findNet("VDD"), "GROUND": block.findNet("VSS")}
    if None in nets.values():
        raise ValueError("no VDD or VSS net")
    connected = 0
    for inst in insts:
        for iterm in inst.getITerms():
            kind = iterm.getSigType()
            if kind in nets and iterm.getNet() is None:
                iterm.connect(nets[kind])
                connected += 1
    return connected

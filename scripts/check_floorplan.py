#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed nqe layout against floorplan and scan targets
# ============================================================================

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path


# ============================================================================
# Readers
# ============================================================================

def read_config(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^set\s+(\w+)\s+(.*?)\s*$", line)
        if not match:
            continue
        name, text = match.groups()
        text = text.strip()
        if text.startswith("{") and text.endswith("}"):
            values[name] = text[1:-1].replace("{", " ").replace("}", " ").split()
        elif text.startswith("$") or text.startswith("["):
            values[name] = text
        else:
            try:
                values[name] = float(text)
            except ValueError:
                values[name] = text
    return values


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def unescape(name):
    return name.replace("\\", "")


class Layout:
    """The parts of a DEF that the floorplan targets speak of."""

    def __init__(self, path):
        text = Path(path).read_text()
        self.dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = [int(value) / self.dbu for value in die.groups()]
        self.rows = []
        for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                                 text, re.M):
            x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
            self.rows.append((x / self.dbu, y / self.dbu, (x + count_x * step_x) / self.dbu))
        self.components = {}
        for body in self.section(text, "COMPONENTS"):
            match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                             body, re.S)
            if match:
                name, master, status, x, y, orient = match.groups()
                self.components[unescape(name)] = {
                    "master": master, "status": status, "x": int(x) / self.dbu, "y": int(y) / self.dbu,
                    "orient": orient}
            else:
                match = re.match(r"-\s+(\S+)\s+(\S+)", body)
                self.components[unescape(match.group(1))] = {"master": match.group(2), "status": "UNPLACED"}
        self.pins = {}
        for body in self.section(text, "PINS"):
            name = unescape(body.split()[1])
            layer = re.search(r"\+\s+LAYER\s+(\S+)", body)
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
            net = re.search(r"\+\s+NET\s+(\S+)", body)
            self.pins[name] = {
                "layer": layer.group(1) if layer else None,
                "x": int(place.group(1)) / self.dbu if place else None,
                "y": int(place.group(2)) / self.dbu if place else None,
                "net": unescape(net.group(1)) if net else name}
        self.blockages = []
        for body in self.section(text, "BLOCKAGES"):
            if "PLACEMENT" not in body:
                continue
            for rect in re.finditer(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", body):
                box = [int(value) / self.dbu for value in rect.groups()]
                self.blockages.append({"soft": "SOFT" in body, "box": box})
        self.nets = {}
        for body in self.section(text, "NETS"):
            name = unescape(body.split()[1])
            head = body.split("+")[0]
            self.nets[name] = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        self.straps = {}
        self.supply_layers = set()
        for body in self.section(text, "SPECIALNETS"):
            name = unescape(body.split()[1])
            for segment in re.finditer(r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)(?:\s+\+\s+SHAPE\s+(\w+))?\s+"
                                       r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", body):
                layer, width, shape, x0, y0, x1, y1 = segment.groups()
                self.supply_layers.add(layer)
                if layer == "M9" and x1 in ("*", x0) and int(width) > 0:
                    y_end = int(y0) if y1 == "*" else int(y1)
                    self.straps.setdefault(name, []).append(
                        (int(x0) / self.dbu, int(width) / self.dbu, min(int(y0), y_end) / self.dbu,
                         max(int(y0), y_end) / self.dbu))
        self.signal_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", "\n".join(self.section(text, "NETS"))))

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
        if not match:
            return []
        items = re.split(r"^\s*-\s", match.group(1), flags=re.M)[1:]
        return ["- " + item.strip() for item in items if item.strip()]


# ============================================================================
# Checks
# ============================================================================

class Checker:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def expect(self, condition, message):
        if condition:
            self.passes += 1
        else:
            self.failures.append(message)
        return condition


def macro_box(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def owner_of(name, scopes):
    path = name.split(".")
    while len(path) > 1:
        path = path[:-1]
        module = scopes.get(".".join(path))
        if module is None or module.startswith("nqe_sram_"):
            continue
        return module
    return ""


ROLES = [
    ("entry", "fakeram7_64x256", "nqe_fetcher", 4),
    ("staging", "fakeram_256x128", "nqe_cpl_writer", 1),
    ("context", "fakeram7_256x34", "nqe_xchg_binder", 8),
    ("bases", "fakeram_256x128", "nqe_queue_state", 1),
    ("pointers", "fakeram7_256x32", "nqe_queue_state", 1),
    ("pointers", "fakeram7_256x34", "nqe_queue_state", 1),
    ("coalescing", "fakeram7_256x32", "nqe_coalescer", 1),
]
ROLE_ORDER = ["entry", "staging", "context", "bases", "pointers", "coalescing"]


def check_macros(layout, sizes, scopes, config, check):
    core = core_box(layout)
    macros = {name: component for name, component in layout.components.items()
              if component["master"] in {role[1] for role in ROLES}}
    check.expect(len(macros) == 17, f"macros: {len(macros)} SRAMs placed, 17 expected")
    roles = {}
    for name, component in macros.items():
        owner = owner_of(name, scopes)
        role = next((role[0] for role in ROLES if role[1] == component["master"] and role[2] == owner), None)
        check.expect(role is not None, f"macros: {name} ({component['master']}) has no role")
        roles[name] = role
        check.expect(component.get("orient") in ("N", "FN"),
                     f"macros: {name} is in {component.get('orient')}, only R0 (N) and MY (FN) are allowed")
        check.expect(component.get("status") in ("FIXED", "FIRM", "COVER"), f"macros: {name} is not fixed")
    boxes = {name: macro_box(component, sizes) for name, component in macros.items() if "x" in component}
    for name, box in boxes.items():
        check.expect(box[0] >= core[0] - 1e-3 and box[2] <= core[2] + 1e-3 and box[1] >= core[1] - 1e-3
                     and box[3] <= core[3] + 1e-3, f"macros: {name} lies outside the core")

    # ---- Band along the north edge --------------------------------------------
    tops = sorted({round(box[3], 3) for box in boxes.values()})
    check.expect(tops and abs(tops[-1] - core[3]) < 0.05, "macros: the band is not flush with the core's north edge")
    columns = {}
    for name, box in boxes.items():
        columns.setdefault(round(box[0] + (box[2] - box[0]) / 2, 0), []).append(name)
    for names in columns.values():
        stack = sorted(names, key=lambda item: -boxes[item][3])
        check.expect(abs(boxes[stack[0]][3] - core[3]) < 0.05, f"macros: {stack[0]} is not flush with the north edge")
        for upper, lower in zip(stack, stack[1:]):
            check.expect(abs(boxes[upper][1] - boxes[lower][3] - config["stack_gap"]) < 0.005,
                         f"macros: {lower} does not stack {config['stack_gap']:.2f} um under {upper}")

    # ---- Data-flow order, west to east ---------------------------------------
    ordered = sorted(boxes, key=lambda item: boxes[item][0])
    sequence = [roles[name] for name in ordered if roles.get(name)]
    ranks = [ROLE_ORDER.index(role) for role in sequence]
    check.expect(ranks == sorted(ranks), f"macros: roles west to east are {sequence}")

    # ---- Pin edges face channels ---------------------------------------------
    for name, box in boxes.items():
        facing_east = macros[name]["orient"] == "FN"
        edge = box[2] if facing_east else box[0]
        gap = None
        for other, other_box in boxes.items():
            if other == name or other_box[3] <= box[1] or other_box[1] >= box[3]:
                continue
            if facing_east and other_box[0] >= edge - 1e-3:
                gap = min(gap if gap is not None else 1e9, other_box[0] - edge)
            if not facing_east and other_box[2] <= edge + 1e-3:
                gap = min(gap if gap is not None else 1e9, edge - other_box[2])
        if gap is None:
            gap = (core[2] - edge) if facing_east else (edge - core[0])
        check.expect(gap >= config["narrow_channel"] - 0.05,
                     f"macros: the pin edge of {name} faces a {gap:.2f} um channel")
        if roles.get(name) == "entry" and gap < 1e8:
            low, high = (float(value) for value in config["entry_channel"])
            check.expect(low - 0.05 <= gap <= high + 0.05 or gap > high,
                         f"macros: entry buffer channel at {name} is {gap:.2f} um")
    return boxes


def core_box(layout):
    xs = [row[0] for row in layout.rows] + [row[2] for row in layout.rows]
    ys = [row[1] for row in layout.rows]
    if not layout.rows:
        return layout.die
    return (min(xs), min(ys), max(xs), max(ys) + 0.27)


def check_keepouts(layout, boxes, config, check):
    soft = [blockage["box"] for blockage in layout.blockages if blockage["soft"]]
    narrow = config["narrow_channel"]
    names = sorted(boxes, key=lambda item: boxes[item][0])
    for west, east in zip(names, names[1:]):
        gap = boxes[east][0] - boxes[west][2]
        overlap = min(boxes[west][3], boxes[east][3]) - max(boxes[west][1], boxes[east][1])
        if gap <= 0 or overlap <= 0:
            continue
        middle_x = (boxes[west][2] + boxes[east][0]) / 2
        middle_y = max(boxes[west][1], boxes[east][1]) + overlap / 2
        if gap < narrow:
            check.expect(any(box[0] <= middle_x <= box[2] and box[1] <= middle_y <= box[3] for box in soft),
                         f"keep-outs: no soft blockage in the {gap:.2f} um gap east of {west}")
        mouth = max(boxes[west][1], boxes[east][1])
        check.expect(any(box[0] <= middle_x <= box[2] and box[1] <= mouth <= box[3] for box in soft),
                     f"keep-outs: no soft blockage at the mouth of the channel east of {west}")
    inside = 0
    for name, component in layout.components.items():
        if name in boxes or "x" not in component:
            continue
        for box in boxes.values():
            if box[0] < component["x"] < box[2] and box[1] < component["y"] < box[3]:
                inside += 1
                break
    check.expect(inside == 0, f"keep-outs: {inside} cells placed on SRAMs")


def port_key(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def check_pins(layout, config, check):
    pins = {name: pin for name, pin in layout.pins.items() if pin["net"] not in ("VDD", "VSS")
            and name not in ("VDD", "VSS")}
    check.expect(len(pins) == 1352, f"pins: {len(pins)} signal pins, 1352 expected")
    south = layout.die[1]
    off_edge = [name for name, pin in pins.items() if pin["y"] is None or abs(pin["y"] - south) > 1.0]
    check.expect(not off_edge, f"pins: {len(off_edge)} pins off the south edge, such as {off_edge[:3]}")
    layers = set(config["pin_layers"])
    wrong = [name for name, pin in pins.items() if pin["layer"] not in layers]
    check.expect(not wrong, f"pins: {len(wrong)} pins off {sorted(layers)}, such as {wrong[:3]}")
    placed = sorted((pin["x"], name) for name, pin in pins.items() if pin["x"] is not None)
    for (_, west), (_, east) in zip(placed, placed[1:]):
        if pins[west]["layer"] == pins[east]["layer"]:
            check.expect(False, f"pins: {west} and {east} are neighbours on {pins[west]['layer']}")
            break

    groups = [config["scan_in_pins"]]
    for group in config["pin_groups"]:
        groups.append(group)
    groups.append(config["scan_out_pins"])
    middle = {"clk", "rst_n", "scan_en"}

    def group_of(name):
        base = port_key(name)[0]
        if base in middle:
            return "middle"
        for group in groups:
            if base.startswith(group):
                return group
        return None

    order = [config["scan_in_pins"]] + [group for group in config["pin_groups"] if group not in middle] \
        + [config["scan_out_pins"]]
    order.insert(order.index("ftx_"), "middle")
    sequence = []
    for _, name in placed:
        group = group_of(name)
        check.expect(group is not None, f"pins: {name} belongs to no interface")
        if group and (not sequence or sequence[-1] != group):
            sequence.append(group)
    check.expect(sequence == order, f"pins: interfaces west to east are {sequence}")
    mid_x = (layout.die[0] + layout.die[2]) / 2
    for name in middle:
        if name in pins and pins[name]["x"] is not None:
            check.expect(abs(pins[name]["x"] - mid_x) < 0.02 * (layout.die[2] - layout.die[0]),
                         f"pins: {name} at {pins[name]['x']:.2f} um is not at mid-edge ({mid_x:.2f})")
    by_base = {}
    for x, name in placed:
        by_base.setdefault(port_key(name)[0], []).append(port_key(name)[1])
    for base, bits in by_base.items():
        check.expect(bits == sorted(bits), f"pins: bits of {base} are out of order")


def check_chains(layout, config, check):
    chains = int(config["scan_chains"])
    flops = {name for name, component in layout.components.items() if component["master"].startswith("SDF")}
    loads = {}
    for net, connections in layout.nets.items():
        for inst, pin in connections:
            loads.setdefault(net, []).append((inst, pin))
    net_of = {}
    for net, connections in layout.nets.items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
    seen = set()
    lengths = []
    chain_members = []
    def next_stage(net, end):
        """The scan input or port that a net reaches through repair buffers."""
        queue, visited = [net], set()
        while queue:
            current = queue.pop(0)
            if current in visited:
                continue
            visited.add(current)
            connections = loads.get(current, [])
            if ("PIN", end) in connections:
                return ("PIN", end)
            for inst, pin in connections:
                if pin == "SI" and inst in flops:
                    return (inst, "SI")
            for inst, pin in connections:
                master = layout.components.get(inst, {}).get("master", "")
                if pin == "A" and re.match(r"(BUF|INV|HB)", master) and (inst, "Y") in net_of:
                    queue.append(net_of[(inst, "Y")])
        return None

    for chain in range(chains):
        start = f"{config['scan_in_pins']}[{chain}]"
        end = f"{config['scan_out_pins']}[{chain}]"
        net = net_of.get(("PIN", start))
        length = 0
        reached = False
        members = []
        for _ in range(len(flops) + 1):
            if net is None:
                break
            stage = next_stage(net, end)
            if stage is None:
                break
            if stage[0] == "PIN":
                reached = True
                break
            inst = stage[0]
            check.expect(inst not in seen, f"chains: {inst} stands in two chains")
            seen.add(inst)
            members.append(inst)
            length += 1
            net = net_of.get((inst, "QN"))
        check.expect(reached, f"chains: {start} does not reach {end}")
        lengths.append(length)
        chain_members.append(members)
    check.expect(len(seen) == len(flops), f"chains: {len(flops) - len(seen)} scan flops are on no chain")
    if lengths:
        spread = int(config.get("chain_spread", 1))
        check.expect(max(lengths) - min(lengths) <= spread, f"chains: lengths run from {min(lengths)} to {max(lengths)}")
    return lengths, chain_members


def check_chain_list(path, chain_members, check):
    """The chain list that the stitching wrote must name the chains traced."""
    ends = [(len(members), members[0] if members else None, members[-1] if members else None)
            for members in chain_members]
    listed = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 5 or fields[0] != "chain" or not (fields[1].isdigit() and fields[2].isdigit()):
            check.expect(False, f"chain list: unparsed line '{line}'")
            continue
        listed[int(fields[1])] = (int(fields[2]), fields[3].replace("\\", ""), fields[4].replace("\\", ""))
    check.expect(sorted(listed) == list(range(len(ends))), f"chain list: {path} lists chains {sorted(listed)}")
    for chain, traced in enumerate(ends):
        if chain in listed:
            check.expect(listed[chain] == traced, f"chain list: chain {chain} is listed as {listed[chain]} "
                         f"and traced as {traced}")


def check_layers(layout, config, limits, check):
    top = limits.get("routing", {}).get("top_layer", "M7")
    signal = config["signal_layers"]
    check.expect(int(signal[-1][1:]) <= int(top[1:]), f"layers: signals reach {signal[-1]}, above {top}")
    check.expect(config["supply_layers"] == ["M8", "M9"], f"layers: the mesh is on {config['supply_layers']}")
    check.expect({"M8", "M9"} <= layout.supply_layers, "layers: the supply mesh lacks M8 or M9")
    high = [layer for layer in layout.signal_layers if int(layer[1:]) > int(top[1:])]
    check.expect(not high, f"layers: signal wires on {high}")


def check_sources(layout, signoff, check):
    sources = signoff.get("power", {}).get("sources", {})
    check.expect(set(sources) == {"VDD", "VSS"}, f"bumps: sources given for {sorted(sources)}")
    for net, points in sources.items():
        for layer, x, y in points:
            on_strap = any(abs(x - strap_x) <= width / 2 and low <= y <= high
                           for strap_x, width, low, high in layout.straps.get(net, []))
            check.expect(layer == "M9" and on_strap, f"bumps: {net} source at ({x}, {y}) lies on no {net} M9 strap")


def check_utilization(layout, sizes, summary, config, check):
    core = core_box(layout)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    target = config["core_utilization"]
    start = (summary["cell_area"] + summary["macro_area"] + summary["tap_area"]) / \
        (summary["core_width"] * summary["core_height"])
    if summary["grown"]:
        check.expect(start <= target + 0.005, f"utilization: {start:.3f} at the start, over the target {target}")
    else:
        check.expect(abs(start - target) <= 0.015, f"utilization: {start:.3f} at the start, target {target}")
    aspect = summary["core_width"] / summary["core_height"]
    check.expect(abs(aspect - config["core_aspect"]) <= 0.03, f"utilization: core aspect {aspect:.3f}")
    area = 0.0
    for component in layout.components.values():
        size = sizes.get(component["master"])
        if size and not component["master"].startswith(("FILLER", "DECAP")):
            area += size[0] * size[1]
    placed = area / core_area
    check.expect(placed <= 0.75, f"utilization: {placed:.3f} after placement")
    return start, placed


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Check a placed nqe DEF against the floorplan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--config", default="flow/config.tcl")
    parser.add_argument("--scopes", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--signoff", default="signoff/nqe.toml")
    parser.add_argument("--limits", default="signoff/nqe.limits.toml")
    parser.add_argument("--chains", help="chain list of the stitching: chain INDEX LENGTH FIRST LAST")
    parser.add_argument("--spread", type=int, default=1, help="largest difference of chain lengths")
    args = parser.parse_args()

    config = read_config(args.config)
    config["chain_spread"] = args.spread
    sizes = read_lef_sizes(args.lef)
    layout = Layout(args.def_file)
    scopes = dict(line.split() for line in Path(args.scopes).read_text().splitlines() if line.strip())
    summary = json.loads(Path(args.summary).read_text())
    signoff = tomllib.loads(Path(args.signoff).read_text())
    limits = tomllib.loads(Path(args.limits).read_text())

    check = Checker()
    start, placed = check_utilization(layout, sizes, summary, config, check)
    boxes = check_macros(layout, sizes, scopes, config, check)
    check_keepouts(layout, boxes, config, check)
    check_pins(layout, config, check)
    lengths, chain_members = check_chains(layout, config, check)
    if args.chains:
        check_chain_list(args.chains, chain_members, check)
    check_layers(layout, config, limits, check)
    check_sources(layout, signoff, check)

    print(f"floorplan check: utilization {100 * start:.1f}% at the start, {100 * placed:.1f}% placed, "
          f"{len(boxes)} SRAMs, {len(layout.pins)} pins, chains of {min(lengths, default=0)} to {max(lengths, default=0)}")
    for failure in check.failures:
        print(f"FAIL {failure}")
    print(f"{check.passes} passed, {len(check.failures)} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# chain_image.py : PNG of the nqe scan chains and clock leaves
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

from check_floorplan import Checker, Layout, check_chains, macro_box, read_config, read_lef_sizes
from layout_image import SRAM_FILL, SRAM_FRAME, Canvas, path

# ============================================================================
# Styles
# ============================================================================

CHAIN_COLOURS = [0x0000ff, 0xff0000, 0x00c000, 0xff00b6, 0x005300, 0xffd300, 0x009fff, 0x9a4d42,
                 0x00e0a8, 0x783fc1, 0x1f9698, 0xffacfd, 0xb1cc71, 0xf1085c, 0xfe8f42, 0x8a8a00]
CORE_FIELD  = 0xeef1f4
LEAF_WIRE   = 0xc4c9cf
LEAF_MARK   = 0x1a1a1a

# ---- Sizes in um ------------------------------------------------------------
CHAIN_WIDTH = 0.3
WIRE_WIDTH  = 0.08
LEAF_SIZE   = 1.1
PORT_SIZE   = 1.6

CLOCK_OUTPUTS = ("Y", "GCLK")


# ============================================================================
# Chains and clock leaves
# ============================================================================

def centre(component, sizes):
    width, height = sizes.get(component["master"], (0.0, 0.0))
    if component.get("orient") in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"] + width / 2, component["y"] + height / 2


def clock_leaves(layout):
    """{leaf driver: [flops]} for the nets that reach a flop's clock pin."""
    flops = {name for name, component in layout.components.items()
             if re.match(r"(SDF|DFF)", component["master"])}
    leaves = {}
    for connections in layout.nets.values():
        clocked = [inst for inst, pin in connections if pin == "CLK" and inst in flops]
        if not clocked:
            continue
        drivers = [inst for inst, pin in connections if pin in CLOCK_OUTPUTS and inst in layout.components]
        for driver in drivers:
            leaves.setdefault(driver, []).extend(clocked)
    return leaves


# ============================================================================
# Drawing
# ============================================================================

def draw(args, layout, sizes, chains, leaves):
    x0, y0, x1, y1 = layout.die
    margin = 3.0
    canvas = Canvas(args.text, 0.5 * (x1 - x0 + 2 * margin) / args.width)
    legend = []

    # ---- Die, core and SRAMs ------------------------------------------------
    canvas.shape(canvas.layer(0xffffff, 0x404040), db.DBox(x0, y0, x1, y1))
    rows = db.Region()
    for row_x0, row_y, row_x1 in layout.rows:
        rows.insert(db.DBox(row_x0, row_y, row_x1, row_y + 0.27).to_itype(canvas.layout.dbu))
    canvas.top.shapes(canvas.layer(CORE_FIELD, CORE_FIELD, 0)).insert(rows.merged())
    sram_layer = canvas.layer(SRAM_FILL, SRAM_FRAME, 2)
    srams = [macro_box(component, sizes) for component in layout.components.values()
             if component["master"].startswith("fakeram") and "x" in component]
    for box in srams:
        canvas.shape(sram_layer, db.DBox(*box))
    legend.append((sram_layer, f"SRAMs ({len(srams)})"))

    # ---- Clock leaves, wires to their flops ---------------------------------
    wire_layer = canvas.layer(LEAF_WIRE, LEAF_WIRE, 0)
    mark_layer = canvas.layer(LEAF_MARK, LEAF_MARK, 0)
    for driver, flops in leaves.items():
        dx, dy = centre(layout.components[driver], sizes)
        for flop in flops:
            canvas.shape(wire_layer, path([(dx, dy), centre(layout.components[flop], sizes)], WIRE_WIDTH))
    legend.append((wire_layer, "Leaf to its flops"))

    # ---- Chains -------------------------------------------------------------
    for index, flops in enumerate(chains):
        colour = CHAIN_COLOURS[index % len(CHAIN_COLOURS)]
        layer = canvas.layer(colour, colour, 0)
        start = layout.pins.get(f"{args.scan_in}[{index}]", {})
        end = layout.pins.get(f"{args.scan_out}[{index}]", {})
        points = [(start["x"], start["y"])] if start.get("x") is not None else []
        points += [centre(layout.components[flop], sizes) for flop in flops]
        if end.get("x") is not None:
            points.append((end["x"], end["y"]))
        if len(points) > 1:
            canvas.shape(layer, path(points, CHAIN_WIDTH))
        for pin in (start, end):
            if pin.get("x") is not None:
                half = PORT_SIZE / 2
                canvas.shape(layer, db.DBox(pin["x"] - half, pin["y"] - half, pin["x"] + half, pin["y"] + half))
        legend.append((layer, f"Chain {index} ({len(flops):,})"))

    # Leaf markers go on top of the chains, so every leaf stays visible.
    for driver in leaves:
        x, y = centre(layout.components[driver], sizes)
        half = LEAF_SIZE / 2
        canvas.shape(mark_layer, db.DBox(x - half, y - half, x + half, y + half))
    legend.insert(1, (mark_layer, f"Clock leaves ({len(leaves):,})"))

    # ---- Chain numbers at the first flop ------------------------------------
    text_layer = canvas.layer(0x000000, width=0)
    for index, flops in enumerate(chains):
        if flops:
            x, y = centre(layout.components[flops[0]], sizes)
            canvas.text(text_layer, str(index), x - 0.6, y, scale=0.8, halign=db.HAlign.HAlignRight)

    # ---- Title --------------------------------------------------------------
    title = args.title or (f"nqe scan chains, {Path(args.def_file).name}, "
                           f"{sum(len(flops) for flops in chains):,} flops in {len(chains)} chains")
    canvas.text(text_layer, title, x0, y1 + 2.2 * args.text, scale=1.2)
    canvas.text(text_layer, "scripts/chain_image.py", x1, y1 + 2.2 * args.text, scale=0.9,
                halign=db.HAlign.HAlignRight)

    # ---- Legend -------------------------------------------------------------
    columns = 5
    step = (x1 - x0) / columns
    row_height = args.text * 2.0
    legend_top = y0 - args.text * 1.5
    for position, (layer, caption) in enumerate(legend):
        left = x0 + (position % columns) * step
        middle = legend_top - (position // columns) * row_height
        canvas.shape(layer, db.DBox(left, middle - args.text * 0.5, left + args.text * 2.0, middle + args.text * 0.5))
        canvas.text(text_layer, caption, left + args.text * 2.6, middle)
    bottom = legend_top - ((len(legend) - 1) // columns + 0.8) * row_height

    canvas.save(args.out, db.DBox(x0 - margin, bottom, x1 + margin, y1 + 3.6 * args.text), args.width)


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Draw the scan chains of a DEF in shift order, with the clock leaves.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--config", default="flow/config.tcl")
    parser.add_argument("--out", required=True)
    parser.add_argument("--title", default="")
    parser.add_argument("--width", type=int, default=1400)
    parser.add_argument("--text", type=float, default=3.0, help="text height in um")
    args = parser.parse_args()

    config = read_config(args.config)
    args.scan_in, args.scan_out = config["scan_in_pins"], config["scan_out_pins"]
    sizes = read_lef_sizes(args.lef)
    layout = Layout(args.def_file)

    check = Checker()
    lengths, chains = check_chains(layout, config, check)
    leaves = clock_leaves(layout)
    if not leaves:
        check.failures.append("clock: no driver reaches a flop's CLK pin")

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    draw(args, layout, sizes, chains, leaves)
    print(f"chain_image: {len(chains)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, "
          f"{len(leaves)} clock leaves, {args.def_file} to {args.out}")
    for failure in check.failures:
        print(f"FAIL {failure}")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())

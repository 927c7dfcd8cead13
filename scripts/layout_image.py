#!/usr/bin/env python3
# ============================================================================
# layout_image.py : PNG of an nqe DEF, SRAMs, straps and clock
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

# ============================================================================
# Styles
# ============================================================================

# ---- Colours --------------------------------------------------------------
FIELD        = 0xdde2e8
SRAM_FILL    = 0x9fb6cf
SRAM_FRAME   = 0x30506f
M8_STRAP     = 0xd9c9a0
M9_STRAP     = 0xc08a2a
PIN          = 0x6a2c91
CLOCK        = 0xd7191c
CLOCK_BRANCH = 0xf2a0a0

# ---- Sizes in um ----------------------------------------------------------
# Clock wires and pins are drawn wider than on silicon, so that they show at
# the picture's scale of about 0.25 um a pixel.
TRUNK_WIDTH  = 1.2
BRANCH_WIDTH = 0.12
PIN_HEIGHT   = 1.6
PIN_WIDTH    = 0.2
MESH_CLOSING = 0.5

# ---- Hatch and blend ------------------------------------------------------
M8_HATCH = 40
M9_SHARE = 0.45

# ---- Layers and nets ------------------------------------------------------
STRAP_LAYERS = ("M8", "M9")
CLOCK_LAYERS = ("M6", "M7")
# Nets that flow/cts.tcl builds from the port to the taps
TRUNK = re.compile(r"^(clk|clk_centre_clk|clk_trunk\d+_\d+_clk)$")

ORIENTATIONS = {"N": db.DTrans.R0, "W": db.DTrans.R90, "S": db.DTrans.R180, "E": db.DTrans.R270,
                "FN": db.DTrans.M90, "FS": db.DTrans.M0, "FW": db.DTrans.M45, "FE": db.DTrans.M135}


# ============================================================================
# LEF
# ============================================================================

def read_lef(paths):
    sites, blocks = {}, {}
    for path in paths:
        name, kind = None, None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] in ("SITE", "MACRO") and len(words) == 2:
                name, kind = words[1], words[0]
            elif words[0] == "CLASS" and kind == "MACRO" and words[1] != "BLOCK":
                kind = None
            elif words[0] == "SIZE" and name and kind:
                size = (float(words[1]), float(words[3]))
                (sites if kind == "SITE" else blocks)[name] = size
    return sites, blocks


# ============================================================================
# DEF
# ============================================================================

def statements(lines, end):
    """Statements of one DEF section, each joined into one string."""
    pending = []
    for line in lines:
        if line.startswith(end):
            return
        pending.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(pending)
            pending = []


def wires(text, scale):
    """Paths of a routed statement as (layer, width, shape, points), in um."""
    start = re.search(r"\+ (ROUTED|FIXED|COVER) ", text)
    tokens = re.findall(r"\(([^)]*)\)|(\S+)", text[start.start():]) if start else []
    paths = []
    index = 0
    while index < len(tokens):
        group, word = tokens[index]
        if word in ("ROUTED", "FIXED", "COVER", "NEW"):
            following = tokens[index + 2][1] if index + 2 < len(tokens) else ""
            width = int(following) / scale if following.isdigit() else 0.0
            paths.append([tokens[index + 1][1], width, "", []])
            index += 1
        elif word == "SHAPE":
            paths[-1][2] = tokens[index + 1][1]
            index += 1
        elif word in ("RECT", "MASK"):
            index += 1
        elif word == "VIRTUAL":
            paths.append(paths[-1][:3] + [[]])
        elif group and paths:
            fields = group.split()
            points = paths[-1][3]
            previous = points[-1] if points else (0.0, 0.0)
            x = previous[0] if fields[0] == "*" else int(fields[0]) / scale
            y = previous[1] if fields[1] == "*" else int(fields[1]) / scale
            points.append((x, y))
        index += 1
    return [tuple(path) for path in paths if len(path[3]) > 1]


def read_def(path, sites, blocks):
    design = {"rows": [], "srams": [], "pins": [], "straps": [], "trunk": [], "branches": []}
    scale = 1000.0
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue

            # ---- Header and rows ------------------------------------------
            if words[0] == "UNITS":
                scale = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) / scale for value in re.findall(r"-?\d+", line)]
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "ROW":
                site_width, site_height = sites[words[2]]
                x, y = int(words[3]) / scale, int(words[4]) / scale
                across, up = int(words[7]), int(words[9])
                design["rows"].append((x, y, x + across * site_width, y + up * site_height))

            # ---- SRAMs ----------------------------------------------------
            elif words[0] == "COMPONENTS":
                for text in statements(lines, "END COMPONENTS"):
                    fields = text.split()
                    if fields[2] not in blocks:
                        continue
                    place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
                    if not place:
                        continue
                    width, height = blocks[fields[2]]
                    if place.group(3) in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    x, y = int(place.group(1)) / scale, int(place.group(2)) / scale
                    design["srams"].append((fields[1], x, y, x + width, y + height))

            # ---- Signal pins ----------------------------------------------
            elif words[0] == "PINS":
                for text in statements(lines, "END PINS"):
                    if "+ SPECIAL" in text:
                        continue
                    place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
                    if not place:
                        continue
                    move = db.DTrans(ORIENTATIONS[place.group(3)], int(place.group(1)) / scale,
                                     int(place.group(2)) / scale)
                    shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
                    for layer, *corners in shapes:
                        x0, y0, x1, y1 = (int(value) / scale for value in corners)
                        design["pins"].append((layer, move * db.DBox(x0, y0, x1, y1)))

            # ---- Power straps ---------------------------------------------
            elif words[0] == "SPECIALNETS":
                for text in statements(lines, "END SPECIALNETS"):
                    for layer, width, shape, points in wires(text, scale):
                        if layer in STRAP_LAYERS and shape == "STRIPE" and width > 0:
                            design["straps"].append((layer, width, points))

            # ---- Clock nets -----------------------------------------------
            elif words[0] == "NETS":
                for text in statements(lines, "END NETS"):
                    if "+ USE CLOCK" not in text:
                        continue
                    kind = "trunk" if TRUNK.match(text.split()[1]) else "branches"
                    design[kind] += [points for layer, _, _, points in wires(text, scale)
                                     if layer in CLOCK_LAYERS]
    return design


# ============================================================================
# Drawing
# ============================================================================

class Canvas:
    def __init__(self, text_size, bold):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("nqe_image")
        self.styles = []
        self.text_size = text_size
        self.bold = bold

    def layer(self, fill, frame=None, width=1, pattern=0):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, fill, fill if frame is None else frame, width, pattern))
        return index

    def shape(self, layer, shape):
        self.top.shapes(layer).insert(shape)

    def text(self, layer, string, x, y, scale=1.0, halign=db.HAlign.HAlignLeft):
        label = db.DText(string, db.DTrans(db.DVector(x, y)))
        label.size = self.text_size * scale
        label.halign = halign
        label.valign = db.VAlign.VAlignCenter
        # The stroke font is one pixel wide, so each text is drawn twice,
        # half a pixel apart, to make it readable at full size.
        self.shape(layer, label)
        self.shape(layer, label.moved(db.DVector(self.bold, 0.0)))

    def save(self, path, box, width):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-font", "2")
        view.set_config("apply-text-trans", "true")
        view.set_config("text-lazy-rendering", "false")
        index = view.show_layout(self.layout, False)
        view.clear_layers()
        # Layers are painted in list order, so the last style is on top.
        for layer, fill, frame, line_width, pattern in self.styles:
            node = lay.LayerPropertiesNode()
            node.source = f"{self.layout.get_info(layer).layer}/0@{index + 1}"
            node.fill_color, node.frame_color = fill, frame
            node.dither_pattern = pattern
            node.width = line_width
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        height = round(width * box.height() / box.width())
        view.save_image_with_options(path, width, height, 0, 2, 0, box, False)


def blend(colour, below, share):
    channels = [round(share * ((colour >> shift) & 0xff) + (1 - share) * ((below >> shift) & 0xff))
                for shift in (16, 8, 0)]
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


def path(points, width):
    return db.DPath([db.DPoint(x, y) for x, y in points], width, width / 2, width / 2)


def draw(args, design):
    x0, y0, x1, y1 = design["die"]
    margin = 3.0
    canvas = Canvas(args.text, 0.5 * (x1 - x0 + 2 * margin) / args.width)
    dbu = canvas.layout.dbu
    legend = []

    # ---- Die and rows -----------------------------------------------------
    canvas.shape(canvas.layer(0xffffff, 0x404040), db.DBox(x0, y0, x1, y1))
    rows = db.Region()
    for row in design["rows"]:
        rows.insert(db.DBox(*row).to_itype(dbu))
    field_layer = canvas.layer(FIELD, FIELD, 0)
    canvas.top.shapes(field_layer).insert(rows.merged())
    legend.append((field_layer, "Standard-cell rows"))

    # ---- SRAMs ------------------------------------------------------------
    srams = db.Region()
    for _, *box in design["srams"]:
        srams.insert(db.DBox(*box).to_itype(dbu))
    sram_layer = canvas.layer(SRAM_FILL, SRAM_FRAME, 3)
    canvas.top.shapes(sram_layer).insert(srams)
    legend.append((sram_layer, f"SRAMs ({len(design['srams'])})"))

    # ---- Power straps -----------------------------------------------------
    # The M8 straps repeat every 0.27 um, finer than a pixel, so their area
    # is hatched instead of drawn strap by strap.
    mesh, straps = db.Region(), db.Region()
    for layer, width, points in design["straps"]:
        (mesh if layer == "M8" else straps).insert(path(points, width).to_itype(dbu))
    closing = round(MESH_CLOSING / dbu)
    m8_layer = canvas.layer(M8_STRAP, M8_STRAP, 1, M8_HATCH)
    canvas.top.shapes(m8_layer).insert(mesh.sized(closing).sized(-closing))

    # The view has no transparency, so M9 is split by what lies below it
    # and each part gets the blended colour.
    for part, below in ((straps & srams, SRAM_FILL), (straps & rows, FIELD), (straps - srams - rows, 0xffffff)):
        canvas.top.shapes(canvas.layer(blend(M9_STRAP, below, M9_SHARE), width=0)).insert(part)
    m9_layer = canvas.layer(blend(M9_STRAP, FIELD, M9_SHARE), width=0)
    canvas.top.shapes(canvas.layer(SRAM_FRAME, SRAM_FRAME, 3, 1)).insert(srams)
    legend += [(m9_layer, "Power straps, M9"), (m8_layer, "Power straps, M8")]

    # ---- Pins -------------------------------------------------------------
    pin_layer = canvas.layer(PIN, PIN, 0)
    for _, box in design["pins"]:
        half = max(box.width(), PIN_WIDTH) / 2
        canvas.shape(pin_layer, db.DBox(box.center().x - half, box.bottom, box.center().x + half,
                                        box.bottom + PIN_HEIGHT))
    pin_layers = " and ".join(sorted({layer for layer, _ in design["pins"]}))
    legend.append((pin_layer, f"Signal pins, {pin_layers} ({len(design['pins']):,})"))

    # ---- Clock ------------------------------------------------------------
    branch_layer = canvas.layer(CLOCK_BRANCH, CLOCK_BRANCH, 0)
    for points in design["branches"]:
        canvas.shape(branch_layer, path(points, BRANCH_WIDTH))
    trunk_layer = canvas.layer(CLOCK, CLOCK, 0)
    for points in design["trunk"]:
        canvas.shape(trunk_layer, path(points, TRUNK_WIDTH))
    if design["trunk"]:
        legend.append((trunk_layer, "Clock trunk, M6 and M7"))
    if design["branches"]:
        legend.append((branch_layer, "Clock tree, M6 and M7"))

    # ---- Title ------------------------------------------------------------
    text_layer = canvas.layer(0x000000, width=0)
    title = args.title or f"nqe layout, {Path(args.def_file).name}, die {x1 - x0:.3f} x {y1 - y0:.3f} um"
    canvas.text(text_layer, title, x0, y1 + 2.2 * args.text, scale=1.2)
    canvas.text(text_layer, "scripts/layout_image.py", x1, y1 + 2.2 * args.text, scale=0.9,
                halign=db.HAlign.HAlignRight)

    # ---- Legend -----------------------------------------------------------
    columns = 4
    step = (x1 - x0) / columns
    row_height = args.text * 2.0
    legend_top = y0 - args.text * 1.5
    for position, (layer, caption) in enumerate(legend):
        left = x0 + (position % columns) * step
        centre = legend_top - (position // columns) * row_height
        canvas.shape(layer, db.DBox(left, centre - args.text * 0.5, left + args.text * 2.0,
                                    centre + args.text * 0.5))
        canvas.text(text_layer, caption, left + args.text * 2.6, centre)
    bottom = legend_top - ((len(legend) - 1) // columns + 0.8) * row_height

    canvas.save(args.out, db.DBox(x0 - margin, bottom, x1 + margin, y1 + 3.6 * args.text), args.width)


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Draw SRAMs, rows, pins, power straps and clock wires of a DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--title", default="")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--text", type=float, default=2.8, help="text height in um")
    args = parser.parse_args()

    sites, blocks = read_lef(args.lef)
    design = read_def(args.def_file, sites, blocks)
    draw(args, design)
    print(f"layout_image: {len(design['srams'])} SRAMs, {len(design['pins'])} pins, "
          f"{len(design['straps'])} strap segments, {len(design['trunk'])} trunk and "
          f"{len(design['branches'])} clock tree wires of {args.def_file} to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# --------------------------------------------------------------------
# floorplan_picture.py
# Floorplan picture of the routed layout
# --------------------------------------------------------------------

import argparse
import os
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

from check_floorplan import FILL_CELLS, PIN_SIDES, read_def, read_lef_sizes, read_macro_groups

# --------------------------------------------------------------------
# Colours and legend
# --------------------------------------------------------------------

MACRO_GROUPS = [
    ("slot", "slot metrics", 0xE69F00),
    ("llr", "demapper LLRs", 0x56B4E9),
    ("posterior", "posteriors", 0x009E73),
    ("v2c", "variable-to-check", 0xCC79A7),
    ("check", "check records", 0x0072B2),
]

PIN_GROUPS = {
    "notch": ["input stream,", "fe_clk, fe_rst_n"],
    "south": ["output stream, clk, rst_n"],
    "west": ["scan"],
}

PINS = 0xD55E00
OUTLINE = 0x303030
CELLS = 0xE4E4E4
TEXT = 0x202020

PIN_BAR_UM = 3.0
LINE_PIXELS = 12
PIN_SIDE_UM = 1.5


class Picture:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = []
        self.line = 1.0

    def layer(self, fill, frame=None, width=1):
        number = len(self.styles) + 1
        index = self.layout.layer(number, 0)
        self.styles.append((number, fill, fill if frame is None else frame, width))
        return self.top.shapes(index)

    # Labels take a frame width of zero, because the view marks each text origin with a dot
    # of the frame width.
    def text(self, colour, lines, x, y, align="left"):
        shapes = self.layer(colour, width=0)
        halign = {"left": db.HAlign.HAlignLeft, "centre": db.HAlign.HAlignCenter, "right": db.HAlign.HAlignRight}[align]
        for number, line in enumerate(lines):
            label = db.DText(line, x, y - number * self.line)
            label.halign = halign
            label.valign = db.VAlign.VAlignTop
            shapes.insert(label)


# The comment goes in a tEXt chunk right after IHDR, which always takes the first 33 bytes.
def add_comment(path, comment):
    with open(path, "rb") as png:
        data = png.read()
    body = b"Comment\0" + comment.encode("latin-1")
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    with open(path, "wb") as png:
        png.write(data[:33] + chunk + data[33:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--macros", default="flow/macros.tcl")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--width", type=int, default=480)
    parser.add_argument("--comment", default="", help="PNG comment naming the run that drew it")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = read_def(args.def_path)
    sizes = read_lef_sizes(args.platform)
    groups = read_macro_groups(args.macros)
    dbu = design["dbu"]
    picture = Picture()

    # Outline
    die = [db.DPoint(x / dbu, y / dbu) for x, y in design["die"]]
    outline = db.DPolygon(die)
    box = outline.bbox()
    frame = db.DBox(box.left - 30, box.bottom - 18, box.right + 4, box.top + 8)
    label_top = box.top + 6
    picture.line = LINE_PIXELS * frame.width() / args.width
    picture.layer(0xFFFFFF, OUTLINE, 2).insert(outline)

    # Standard cells and macros
    cells = db.Region()
    macros = {group: [] for group, _, _ in MACRO_GROUPS}
    pin_sides = []
    for name, (master, x, y, orient) in design["components"].items():
        if master not in sizes:
            sys.exit(f"no LEF size for {master}")
        if master.startswith(FILL_CELLS):
            continue
        width, height = sizes[master]
        if orient in ("R90", "R270", "MX90", "MY90"):
            width, height = height, width
        shape = db.DBox(x / dbu, y / dbu, x / dbu + width, y / dbu + height)
        if not master.startswith(("fakeram", "fakeregfile")):
            cells.insert(shape.to_itype(0.001))
            continue
        found = [group for group, (group_master, pattern) in groups.items() if master == group_master and pattern.match(name)]
        if len(found) != 1:
            sys.exit(f"macro {name} ({master}) is in {len(found)} groups")
        macros[found[0]].append(shape)
        pin_sides.append(db.DBox(shape.left, shape.bottom, shape.left + PIN_SIDE_UM, shape.top) if orient == "R0"
                         else db.DBox(shape.right - PIN_SIDE_UM, shape.bottom, shape.right, shape.top))
    picture.layer(CELLS).insert(cells.merged())
    for group, _, colour in MACRO_GROUPS:
        if not macros[group]:
            sys.exit(f"macro group {group} has no macro in the DEF")
        shapes = picture.layer(colour, OUTLINE)
        for shape in macros[group]:
            shapes.insert(shape)
    shapes = picture.layer(OUTLINE)
    for shape in pin_sides:
        shapes.insert(shape)

    # Pin groups
    sides = {side: [] for side in PIN_GROUPS}
    for name, (layer, x1, y1, x2, y2) in design["pins"].items():
        side = next((side for pattern, side in PIN_SIDES if pattern.match(name)), None)
        if side is None:
            sys.exit(f"pin {name} belongs to no pin group")
        sides[side].append(db.DBox(x1 / dbu, y1 / dbu, x2 / dbu, y2 / dbu))
    for side, lines in PIN_GROUPS.items():
        if not sides[side]:
            sys.exit(f"pin group {side} has no pin in the DEF")
        span = db.DBox()
        for pin in sides[side]:
            span += pin
        bars = picture.layer(PINS)
        if side == "notch":
            bars.insert(db.DBox(span.right, span.bottom, span.right + PIN_BAR_UM, span.top))
            picture.text(PINS, lines, span.right + 2 * PIN_BAR_UM, label_top)
        elif side == "south":
            bars.insert(db.DBox(span.left, -PIN_BAR_UM, span.right, 0))
            picture.text(PINS, lines, span.center().x, -1.5 * PIN_BAR_UM, "centre")
        else:
            bars.insert(db.DBox(-PIN_BAR_UM, span.bottom, 0, span.top))
            picture.text(PINS, lines, -2 * PIN_BAR_UM, span.center().y + picture.line / 2, "right")

    # Legend in the notch
    notch = next((point for point in die if box.left < point.x < box.right and box.bottom < point.y < box.top), None)
    if notch is None:
        sys.exit("die outline has no notch")
    line = picture.line
    x = notch.x + 2 * PIN_BAR_UM
    y = label_top - 2.8 * line
    for group, title, colour in MACRO_GROUPS:
        picture.layer(colour, OUTLINE).insert(db.DBox(x, y - 0.75 * line, x + 0.75 * line, y))
        picture.text(TEXT, [title], x + 1.5 * line, y + 0.1 * line)
        y -= line
    picture.layer(0xFFFFFF, OUTLINE).insert(db.DBox(x, y - 0.75 * line, x + 0.75 * line, y))
    picture.layer(OUTLINE).insert(db.DBox(x + 0.75 * line - PIN_SIDE_UM, y - 0.75 * line, x + 0.75 * line, y))
    picture.text(TEXT, ["macro pin side"], x + 1.5 * line, y + 0.1 * line)
    picture.text(TEXT, [f"die {box.width():.1f} x {box.height():.1f} um"], box.left, -1.5 * PIN_BAR_UM)

    # Image
    view = lay.LayoutView()
    index = view.create_layout(True)
    view.cellview(index).layout().assign(picture.layout)
    view.cellview(index).cell_name = "picture"
    for number, fill, border, width in picture.styles:
        style = lay.LayerProperties()
        style.source = f"{number}/0"
        style.fill_color = fill
        style.frame_color = border
        style.width = width
        style.dither_pattern = 0
        view.insert_layer(view.end_layers(), style)
    for key, value in {"background-color": "#ffffff", "grid-visible": "false", "grid-show-ruler": "false",
                       "text-visible": "true", "text-point-mode": "false"}.items():
        view.set_config(key, value)
    view.max_hier()
    height = round(args.width * frame.height() / frame.width())
    view.save_image_with_options(args.out, args.width, height, 0, 1, 0, frame, False)
    if args.comment:
        add_comment(args.out, args.comment)


if __name__ == "__main__":
    main()

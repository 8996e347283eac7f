#!/usr/bin/env python3
# --------------------------------------------------------------------
# metal_picture.py
# Picture of a metal patch's region
# --------------------------------------------------------------------

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

from check_floorplan import FILL_CELLS, read_def, read_lef_sizes
from floorplan_picture import OUTLINE, TEXT, Picture, add_comment
from metal_route import layer_widths, net_name, read_sections, special_wiring

CELLS = 0xE4E4E4
MACROS = 0xB0B0B0
SPARES = 0x56B4E9
USED = 0xD55E00
WIRES = {"M1": 0x999999, "M2": 0x009E73, "M3": 0xE69F00, "M4": 0xCC79A7}
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--nets", required=True, help="the patch's nets, one a line")
    parser.add_argument("--used", required=True, help="the spares that the patch took, one a line")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--width", type=int, default=720)
    parser.add_argument("--comment", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = read_def(args.def_path)
    sizes = read_lef_sizes(args.platform)
    dbu = design["dbu"]
    used = {line.split()[0] for line in open(args.used) if line.strip()}
    patch_nets = set(open(args.nets).read().split())
    picture = Picture()

    # Wires of the patch's nets
    _, entries, _ = read_sections(args.def_path)
    widths = layer_widths(args.tech_lef)
    wires = {layer: [] for layer in WIRES}
    window = db.DBox()
    for entry in entries:
        if net_name(entry) not in patch_nets:
            continue
        for line in special_wiring(entry, widths):
            layer, width = line.split()[:2]
            points = [(int(x), int(y), int(e)) for x, y, e in POINT.findall(line)]
            if layer not in wires:
                sys.exit(f"patch net {net_name(entry)} has a wire on {layer}")
            for (x1, y1, e1), (x2, y2, e2) in zip(points, points[1:]):
                half = int(width) / 2
                box = db.DBox(min(x1, x2) / dbu, min(y1, y2) / dbu, max(x1, x2) / dbu, max(y1, y2) / dbu)
                box = box.enlarged(half / dbu, half / dbu)
                wires[layer].append(box)
                if net_name(entry).startswith("metal_patch_"):
                    window += box

    # Cells
    cells, macros, spares, taken = db.Region(), [], [], []
    for name, (master, x, y, orient) in design["components"].items():
        if master not in sizes:
            sys.exit(f"no LEF size for {master}")
        if master.startswith(FILL_CELLS):
            continue
        width, height = sizes[master]
        shape = db.DBox(x / dbu, y / dbu, x / dbu + width, y / dbu + height)
        if name in used:
            taken.append(shape)
            window += shape
        elif name.startswith("spare_"):
            spares.append(shape)
        elif master.startswith(("fakeram", "fakeregfile")):
            macros.append(shape)
        else:
            cells.insert(shape.to_itype(0.001))
    missing = used - {name for name in design["components"]}
    if missing:
        sys.exit(f"used spares missing from the DEF: {sorted(missing)[:3]}")
    if window.empty():
        sys.exit("no wire of a patch net in the DEF")
    window = window.enlarged(4, 4)

    picture.line = 12 * window.width() / args.width
    picture.layer(CELLS).insert(cells.merged())
    for shape in macros:
        picture.layer(MACROS, OUTLINE).insert(shape)
    layer = picture.layer(SPARES, SPARES)
    for shape in spares:
        layer.insert(shape)
    for name, colour in WIRES.items():
        layer = picture.layer(colour)
        for box in wires[name]:
            layer.insert(box)
    layer = picture.layer(USED, OUTLINE)
    for shape in taken:
        layer.insert(shape)

    # Legend
    x, y = window.left + picture.line, window.top - picture.line
    for colour, title in [(USED, f"spares taken by the patch ({len(used)})"), (SPARES, "spares left"),
                          (WIRES["M2"], "patch wires on M2"), (WIRES["M3"], "M3"), (WIRES["M4"], "M4")]:
        picture.layer(colour, OUTLINE).insert(db.DBox(x, y - 0.75 * picture.line, x + 0.75 * picture.line, y))
        picture.text(TEXT, [title], x + 1.5 * picture.line, y + 0.1 * picture.line)
        y -= picture.line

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
    height = round(args.width * window.height() / window.width())
    view.save_image_with_options(args.out, args.width, height, 0, 1, 0, window, False)
    if args.comment:
        add_comment(args.out, args.comment)
    print(f"picture: {window.width():.1f} by {window.height():.1f} um around {len(used)} spares, {args.out}")


if __name__ == "__main__":
    main()

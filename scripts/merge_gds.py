#!/usr/bin/env python3
# --------------------------------------------------------------------
# merge_gds.py
# Routed DEF merged with the cell and SRAM layouts
# --------------------------------------------------------------------

import argparse
import fnmatch
import glob
import os
import sys

import klayout.db as db

# The kit's SRAMs and register files ship a LEF and no layout, so they stay empty cells that the
# checks treat as black boxes. Any other empty cell is an error.
EMPTY_ALLOWED = ["fakeram_*", "fakeregfile_*"]

MACROS = ["fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64", "fakeregfile_64x64"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    platform = args.platform
    tech = db.Technology()
    tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))

    # LEF paths are given in full, because the technology file counts its own from the DEF's folder.
    options = tech.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = (
        [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
        + [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
        + [os.path.join(platform, "lef", f"{macro}.lef") for macro in MACROS]
    )
    lefdef.macro_resolution_mode = 1

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    design = top.name

    # Placeholders from the LEF abstracts are emptied and filled from the layouts below.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()

    layouts = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
    for path in layouts:
        layout.read(path)

    missing = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.name.startswith("VIA"):
            continue
        if cell.bbox().empty() and not any(fnmatch.fnmatch(cell.name, p) for p in EMPTY_ALLOWED):
            missing.append(cell.name)
    if missing:
        print(f"merge_gds: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}", file=sys.stderr)
        return 1

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(design)
    merged_top.copy_tree(top)
    merged.write(args.out)
    print(f"merge_gds: wrote {args.out} with {len(list(merged.each_cell()))} cells from {len(layouts)} cell libraries")
    return 0


if __name__ == "__main__":
    sys.exit(main())

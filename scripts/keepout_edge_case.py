#!/usr/bin/env python3
# --------------------------------------------------------------------
# keepout_edge_case.py
# Cases at the edge of a pin keep-out
# --------------------------------------------------------------------

# Repeaters and ties may stand in a keep-out, so the cases move a two-input gate. The check
# must pass it flush with the band (edge.def) and reject it one database unit inside (inside.def).

import argparse
import glob
import os
import re

PIN_KEEPOUT_UM = 10.0
ROW_UM = 0.27
LOGIC = re.compile(r"^(NAND2|NOR2|AND2|OR2)x\w*_ASAP7_75t_[LRS]L?$")


def lef_width(platform, master):
    for path in sorted(glob.glob(os.path.join(platform, "lef", "*.lef"))):
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name == master and len(words) >= 4 and words[0] == "SIZE":
                    return float(words[1])
    raise SystemExit(f"keepout_edge_case: no LEF size for {master} in {platform}/lef")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--macro", required=True, help="macro instance, as in the DEF without escapes")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.def_path) as handle:
        text = handle.read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    component = re.compile(r"^(\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)\s+(-?\d+)(\s*\)\s+(\S+)\s*;.*)$", re.M)

    macro = None
    cell = None
    for match in component.finditer(text):
        name = match.group(2).replace("\\", "")
        if name == args.macro:
            macro = match
        elif cell is None and LOGIC.match(match.group(3)):
            cell = match
    if macro is None:
        raise SystemExit(f"keepout_edge_case: no placed macro {args.macro} in {args.def_path}")
    if cell is None:
        raise SystemExit(f"keepout_edge_case: no placed two-input gate in {args.def_path}")

    # Pins face west in orientation N and east in FN, as the floorplan check reads them.
    x, y, orient = int(macro.group(4)), int(macro.group(5)), macro.group(7)
    if orient not in ("N", "FN"):
        raise SystemExit(f"keepout_edge_case: macro {args.macro} stands in orientation {orient}, not N or FN")
    macro_width = round(lef_width(args.platform, macro.group(3)) * dbu)
    cell_width = round(lef_width(args.platform, cell.group(3)) * dbu)
    keepout = round(PIN_KEEPOUT_UM * dbu)
    row_y = y + round(8 * ROW_UM * dbu)
    if orient == "N":
        edge_x = x - keepout - cell_width
        inside_x = edge_x + 1
    else:
        edge_x = x + macro_width + keepout
        inside_x = edge_x - 1

    os.makedirs(args.out, exist_ok=True)
    for name, cell_x in (("edge", edge_x), ("inside", inside_x)):
        line = f"{cell.group(1)}{cell_x} {row_y}{cell.group(6)}"
        with open(os.path.join(args.out, f"{name}.def"), "w") as handle:
            handle.write(text[:cell.start()] + line + text[cell.end():])
    print(f"keepout_edge_case: {cell.group(2)} ({cell.group(3)}) moved to x {edge_x} and {inside_x}, "
          f"y {row_y}, beside the pins of {args.macro} ({orient}), {dbu} units a micron")


if __name__ == "__main__":
    main()

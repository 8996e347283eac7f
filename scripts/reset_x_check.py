#!/usr/bin/env python3
# --------------------------------------------------------------------
# reset_x_check.py
# File list of the four-state reset check
# --------------------------------------------------------------------

import argparse
import glob
import json
import os
import re
import sys

ROOT       = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
BENCH      = os.path.join(ROOT, "tb", "schio_reset_x_tb.sv")
CLOCK_GATE = "ICGx2_ASAP7_75t_L.v"

# The kit models only the RVT cells. Netlists also hold LVT and SLVT cells, whose models are
# RVT copies renamed at run time. The copies leave out the user-defined primitives, which the
# RVT files already define.
VT_SUFFIXES = ("L", "SL")


def rtl_files():
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    return [os.path.join(ROOT, path) for path in design["files"]]


def macro_models(with_clock_gate):
    models = sorted(glob.glob(os.path.join(ROOT, "tb", "models", "*.v")))
    return [path for path in models if with_clock_gate or os.path.basename(path) != CLOCK_GATE]


def drop_reset(files, signal, out_dir):
    """Copy the RTL file that resets SIGNAL with its reset branch taken out."""
    pattern = re.compile(rf"if \(reset\)\s*\n\s*{signal}\s*<=\s*[^;]+;\s*\n(\s*)else\s+")
    changed = []
    for n, path in enumerate(files):
        with open(path) as handle:
            text = handle.read()
        text, count = pattern.subn("", text)
        if count:
            copy = os.path.join(out_dir, os.path.basename(path))
            with open(copy, "w") as handle:
                handle.write(text)
            files[n] = copy
            changed.append(f"{os.path.basename(path)} ({count})")
    if not changed:
        sys.exit(f"reset_x_check: no reset branch of {signal} found in the RTL")
    print(f"reset_x_check: reset of {signal} removed in {', '.join(changed)}")
    return files


def cell_models(platform, out_dir):
    kit_dir = os.path.join(platform, "verilog", "stdcell")
    kit = sorted(glob.glob(os.path.join(kit_dir, "asap7sc7p5t_*_RVT_*.v")))
    if not kit:
        sys.exit(f"reset_x_check: no cell models in {kit_dir}")
    models = list(kit)
    for suffix in VT_SUFFIXES:
        for path in kit:
            with open(path) as handle:
                text = handle.read()
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text)
            text = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.S | re.M)
            copy = os.path.join(out_dir, os.path.basename(path).replace("_RVT_", f"_{suffix}VT_"))
            with open(copy, "w") as handle:
                handle.write(text)
            models.append(copy)
    return models


def main():
    parser = argparse.ArgumentParser(description="Write the file list of the four-state reset check")
    parser.add_argument("--out", required=True, help="folder of the file list and its copies")
    parser.add_argument("--netlist", help="netlist of schio instead of the RTL")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                           "platforms", "asap7"))
    parser.add_argument("--drop-reset", metavar="SIGNAL",
                        help="remove the reset of SIGNAL's register in a copy of the RTL")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    if args.netlist:
        if not os.path.isfile(args.netlist):
            sys.exit(f"reset_x_check: no netlist {args.netlist}")
        files = cell_models(args.platform, args.out) + macro_models(False)
        files.append(os.path.abspath(args.netlist))
    else:
        files = rtl_files()
        if args.drop_reset:
            files = drop_reset(files, args.drop_reset, args.out)
        files += macro_models(True)
    files.append(BENCH)

    with open(os.path.join(args.out, "files.f"), "w") as handle:
        handle.write("".join(f"{path}\n" for path in files))
    print(f"reset_x_check: {len(files)} files in {os.path.join(args.out, 'files.f')}")


if __name__ == "__main__":
    main()

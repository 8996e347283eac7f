#!/usr/bin/env python3
# --------------------------------------------------------------------
# scan_check.py
# Inputs of the scan shift simulation of a netlist
# --------------------------------------------------------------------

import argparse
import glob
import os
import re
import subprocess
import sys

CHAINS = 16
SCAN_FLOP = re.compile(r"^\s*(SDFH\w+)\s+(\\\S+|\w+)\s*\(", re.M)
CLOCK_GATE = re.compile(r"^\s*(ICGx\w+)\s", re.M)
SPARE_PREFIX = "spare_"
MODELS = ["fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64", "fakeregfile_64x64"]

# Liberty has no function for the clock gate, so its model is written here: the enable latch is
# open while the clock is low.
CLOCK_GATE_MODEL = """module {name} (input CLK, input ENA, input SE, output GCLK);
  reg enable_latched;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""


def cell_models(platform, out_dir):
    """Cell models from the kit's Liberty, flops as clocked processes, so no clock-tree race."""
    libraries = []
    for vt in ("LVT", "RVT", "SLVT"):
        libraries += sorted(glob.glob(os.path.join(platform, "lib", "NLDM", f"asap7sc7p5t_*_{vt}_SS_nldm_*.lib*")))
    models = os.path.join(out_dir, "cells.v")
    reads = "; ".join(f"read_liberty -ignore_miss_func {path}" for path in libraries)
    subprocess.run(["yosys", "-q", "-p", f"{reads}; write_verilog -noattr {models}"], check=True,
                   env=dict(os.environ, TMPDIR="/tmp"))
    with open(models) as handle:
        text = handle.read()
    with open(models, "w") as handle:
        handle.write("`timescale 1ns/1ps\n" + text)
    return models


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--break", dest="broken", action="store_true",
                        help="tie one scan input low in a copy of the netlist")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    with open(args.netlist) as handle:
        netlist = handle.read()

    # Spare flops have every input tied low and stay off the chains.
    found = SCAN_FLOP.findall(netlist)
    flops = [(master, name) for master, name in found if not name.startswith(SPARE_PREFIX)]
    spares = len(found) - len(flops)
    total = len(flops)
    if total < CHAINS:
        print(f"scan_check: only {total} scan flops in {args.netlist}", file=sys.stderr)
        return 1
    lengths = [total // CHAINS + (c < total % CHAINS) for c in range(CHAINS)]

    netlist_path = os.path.abspath(args.netlist)
    if args.broken:
        # The scan input of the middle scan flop in file order is tied low.
        master, name = flops[total // 2]
        start = netlist.index(f"{master} {name}")
        end = netlist.index(";", start)
        instance = netlist[start:end]
        cut = re.sub(r"\.SI\([^()]*\)", ".SI(1'b0)", instance)
        if cut == instance:
            print(f"scan_check: no SI pin on {name}", file=sys.stderr)
            return 1
        netlist_path = os.path.abspath(os.path.join(args.out, "broken.v"))
        with open(netlist_path, "w") as handle:
            handle.write(netlist[:start] + cut + netlist[end:])
        print(f"scan_check: scan input of {name} tied low in {netlist_path}")

    models = cell_models(args.platform, args.out)
    gates = os.path.join(args.out, "clock_gates.v")
    with open(gates, "w") as handle:
        handle.write("`timescale 1ns/1ps\n")
        for name in sorted(set(CLOCK_GATE.findall(netlist))):
            handle.write(CLOCK_GATE_MODEL.format(name=name))

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    files = [models, gates] + [os.path.join(root, "tb", "models", f"{m}.v") for m in MODELS]
    files += [netlist_path, os.path.join(root, "scripts", "scan_shift_tb.sv")]
    with open(os.path.join(args.out, "files.f"), "w") as handle:
        handle.write("\n".join(os.path.abspath(f) for f in files) + "\n")
    with open(os.path.join(args.out, "plusargs.f"), "w") as handle:
        handle.write("\n".join(f"+length_{c}={lengths[c]}" for c in range(CHAINS)) + "\n")

    print(f"scan_check: {total} scan flops, chains of {min(lengths)} to {max(lengths)}")
    if spares:
        print(f"scan_check: {spares} spare flops ({SPARE_PREFIX}*) off the chains, not counted")
    return 0


if __name__ == "__main__":
    sys.exit(main())

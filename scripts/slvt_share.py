#!/usr/bin/env python3
# --------------------------------------------------------------------
# slvt_share.py
# Share of SLVT standard cells in a netlist
# --------------------------------------------------------------------

import argparse
import re
import sys

# ASAP7 masters end in the threshold flavour: _L (LVT), _R (RVT), _SL (SLVT).
CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(L|R|SL))\s+\S+\s*\(", re.M)
FILL_AND_TAP = ("FILLER", "TAPCELL", "DECAP")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--max-share", type=float, default=0.32)
    args = parser.parse_args()

    counts = {"L": 0, "R": 0, "SL": 0}
    for master, flavour in CELL.findall(open(args.netlist).read()):
        if not master.startswith(FILL_AND_TAP):
            counts[flavour] += 1
    total = sum(counts.values())
    if not total:
        print(f"SLVT FAIL: no standard cells found in {args.netlist}")
        return 1

    share = counts["SL"] / total
    verdict = "pass" if share <= args.max_share else "FAIL"
    print(f"cells {total}: LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']}")
    print(f"SLVT {verdict}: {100 * share:.1f}% of cells, at most {100 * args.max_share:.0f}%")
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())

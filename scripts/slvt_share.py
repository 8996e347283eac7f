#!/usr/bin/env python3
# --------------------------------------------------------------------
# slvt_share.py
# SLVT share and banned masters of a netlist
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
    parser.add_argument("--banned", help="list of masters that the kit update bans, one a line")
    args = parser.parse_args()

    banned = set()
    if args.banned:
        with open(args.banned) as handle:
            banned = {line.strip() for line in handle if line.strip()}
        if not banned:
            print(f"SLVT FAIL: no masters listed in {args.banned}")
            return 1

    counts = {"L": 0, "R": 0, "SL": 0}
    banned_found = {}
    for master, flavour in CELL.findall(open(args.netlist).read()):
        if not master.startswith(FILL_AND_TAP):
            counts[flavour] += 1
        if master in banned:
            banned_found[master] = banned_found.get(master, 0) + 1
    total = sum(counts.values())
    if not total:
        print(f"SLVT FAIL: no standard cells found in {args.netlist}")
        return 1

    share = counts["SL"] / total
    verdict = "pass" if share <= args.max_share else "FAIL"
    print(f"cells {total}: LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']}")
    print(f"SLVT {verdict}: {100 * share:.1f}% of cells, at most {100 * args.max_share:.0f}%")

    # The kit update's banned list holds the SLVT flops, latches and clock gates as well as the
    # largest buffers and inverters.
    if args.banned:
        instances = sum(banned_found.values())
        if instances:
            listed = ", ".join(f"{master} {count}" for master, count in sorted(banned_found.items()))
            print(f"BANNED FAIL: {instances} instances of {len(banned_found)} banned masters ({listed})")
            verdict = "FAIL"
        else:
            print(f"BANNED pass: no instance of the {len(banned)} masters of {args.banned}")
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# --------------------------------------------------------------------
# level_design.py
# Design description of a level with another core period
# --------------------------------------------------------------------

import argparse
import json
import sys


def level_design(source, clock, period_ns):
    design = json.loads(json.dumps(source))
    matched = [entry for entry in design["clocks"] if entry["port"] == clock]
    if len(matched) != 1:
        raise SystemExit(f"level_design: clock {clock} found {len(matched)} times in the source")
    matched[0]["period_ns"] = period_ns
    matched[0]["target_ns"] = period_ns
    return json.dumps(design, indent=1) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", default="design.json")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--check", action="store_true", help="compare with --out instead of writing it")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = level_design(json.load(handle), args.clock, args.period_ns)

    if not args.check:
        with open(args.out, "w") as handle:
            handle.write(text)
        print(f"level_design: wrote {args.out}")
        return 0

    try:
        with open(args.out) as handle:
            committed = handle.read()
    except OSError as error:
        print(f"LEVEL DESIGN FAIL: {error}")
        return 1
    if committed != text:
        print(f"LEVEL DESIGN FAIL: {args.out} differs from {args.source} with {args.clock} at {args.period_ns} ns")
        return 1
    print(f"LEVEL DESIGN PASS: {args.out} is {args.source} with {args.clock} at {args.period_ns} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())

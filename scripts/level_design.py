#!/usr/bin/env python3
# --------------------------------------------------------------------
# level_design.py
# Design description of a level with another core period
# --------------------------------------------------------------------

import argparse
import json
import sys


def level_design(source, clock, period_ns, sources=None, bench_sources=None, extend_runs=()):
    design = json.loads(json.dumps(source))
    matched = [entry for entry in design["clocks"] if entry["port"] == clock]
    if len(matched) != 1:
        raise SystemExit(f"level_design: clock {clock} found {len(matched)} times in the source")
    matched[0]["period_ns"] = period_ns
    matched[0]["target_ns"] = period_ns

    # patched copies of the RTL, the bench and the model
    if sources:
        design["files"] = [f"{sources}/{path}" for path in design["files"]]
        design["bench"]["files"] = [f"{sources}/{path}" for path in design["bench"]["files"]]
        design["model"] = f"{sources}/{design['model']}"

    # a patched copy of the bench alone, with the released RTL and model
    if bench_sources:
        design["bench"]["files"] = [f"{bench_sources}/{path}" for path in design["bench"]["files"]]

    plusargs = design["bench"]["plusargs"]
    for entry, more in extend_runs:
        found = [index for index, run in enumerate(plusargs) if run == entry]
        if len(found) != 1:
            raise SystemExit(f"level_design: run '{entry}' found {len(found)} times in the source")
        plusargs[found[0]] = f"{entry} {more}"
    return json.dumps(design, indent=1) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", default="design.json")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--sources", help="folder of patched copies of the RTL, the bench and the model")
    parser.add_argument("--bench-sources", help="folder of a patched copy of the bench alone")
    parser.add_argument("--extend-run", nargs=2, action="append", default=[], metavar=("RUN", "PLUSARGS"),
                        help="plusargs appended to the run given by its plusargs")
    parser.add_argument("--out", required=True)
    parser.add_argument("--check", action="store_true", help="compare with --out instead of writing it")
    args = parser.parse_args()
    if args.sources and args.bench_sources:
        parser.error("--sources already moves the bench, so --bench-sources cannot be given with it")

    with open(args.source) as handle:
        text = level_design(json.load(handle), args.clock, args.period_ns, args.sources, args.bench_sources,
                            args.extend_run)
    changes = f"{args.clock} at {args.period_ns} ns"
    if args.sources:
        changes += f", sources from {args.sources}"
    if args.bench_sources:
        changes += f", bench from {args.bench_sources}"
    for entry, more in args.extend_run:
        changes += f", '{more}' after '{entry}'"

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
        print(f"LEVEL DESIGN FAIL: {args.out} differs from {args.source} with {changes}")
        return 1
    print(f"LEVEL DESIGN PASS: {args.out} is {args.source} with {changes}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

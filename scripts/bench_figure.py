#!/usr/bin/env python3
# --------------------------------------------------------------------
# bench_figure.py
# Compare a testbench figure with the model's
# --------------------------------------------------------------------

import argparse
import re
import sys


def model_figure(path, name):
    found = re.findall(rf"^{name} (\d+)$", open(path).read(), re.M)
    if len(found) != 1:
        sys.exit(f"bench_figure: {path} gives {len(found)} values of {name}")
    return int(found[0])


def main():
    parser = argparse.ArgumentParser(description="Check a FIGURE line of a testbench log")
    parser.add_argument("--log", required=True, help="testbench log")
    parser.add_argument("--figure", default="frame_cycles")
    parser.add_argument("--model", required=True, help="log of schio_model.py")
    parser.add_argument("--min-stalls", type=int, default=0,
                        help="fewest scoreboard stalls per iteration that the model must report")
    args = parser.parse_args()

    text  = open(args.log).read()
    bench = [line for line in text.splitlines() if line.startswith("BENCH ")]
    if not bench or bench[-1] != "BENCH PASS" or any(line.startswith("BENCH FAIL") for line in bench):
        sys.exit(f"bench_figure: {args.log} does not end in BENCH PASS")

    seen = re.findall(rf"^FIGURE {args.figure} (\d+)$", text, re.M)
    if len(seen) != 1:
        sys.exit(f"bench_figure: {args.log} gives {len(seen)} values of {args.figure}")

    stalls = [int(value) for value in re.findall(r" stalls (\d+)$", open(args.model).read(), re.M)]
    if not stalls or min(stalls) < args.min_stalls:
        sys.exit(f"bench_figure: the model reports {min(stalls, default=0)} stalls per iteration, "
                 f"fewer than {args.min_stalls}")

    expected = model_figure(args.model, args.figure)
    if int(seen[0]) != expected:
        sys.exit(f"bench_figure: {args.figure} is {seen[0]} in the testbench, {expected} in the model")
    print(f"bench_figure: {args.figure} {expected} in the testbench and the model, "
          f"{min(stalls)} or more stalls per iteration")


if __name__ == "__main__":
    main()

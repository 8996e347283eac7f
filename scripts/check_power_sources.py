#!/usr/bin/env python3
# --------------------------------------------------------------------
# check_power_sources.py
# Drop analysis feed points held to the supply straps
# --------------------------------------------------------------------

import argparse
import re
import sys
import tomllib

STRAP = re.compile(r"(?:ROUTED|NEW)\s+(M\d+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)")


def read_straps(path):
    text = open(path).read()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"\nSPECIALNETS \d+ ;(.*?)END SPECIALNETS", text, re.S).group(1)
    straps = {}
    for entry in re.split(r"\n\s*-\s+", section):
        name = entry.split()[0] if entry.split() else ""
        for layer, width, x1, y1, x2, y2 in STRAP.findall(entry):
            x1, y1, half = float(x1), float(y1), float(width) / 2
            x2 = x1 if x2 == "*" else float(x2)
            y2 = y1 if y2 == "*" else float(y2)
            box = (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)
            straps.setdefault(name, []).append((layer, tuple(v / dbu for v in box)))
    return straps


def on_strap(straps, layer, x, y):
    return any(strap_layer == layer and box[0] <= x <= box[2] and box[1] <= y <= box[3] for strap_layer, box in straps)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", default="signoff/schio.toml")
    parser.add_argument("--def", dest="def_path", required=True)
    args = parser.parse_args()

    with open(args.config, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    if not sources:
        print(f"POWER SOURCES FAIL: {args.config} has no [power.sources]")
        return 1
    straps = read_straps(args.def_path)

    failures = 0
    for net, points in sources.items():
        if net not in straps:
            print(f"POWER SOURCES FAIL: {args.def_path} has no straps of {net}")
            failures += 1
            continue
        for layer, x, y in points:
            others = [other for other in straps if other != net and on_strap(straps[other], layer, x, y)]
            if not on_strap(straps[net], layer, x, y) or others:
                print(f"POWER SOURCES FAIL: {net} point ({x:.3f}, {y:.3f}) on {layer} is not on a {net} strap alone")
                failures += 1
    count = sum(len(points) for points in sources.values())
    print(f"power sources: {count - failures} of {count} points on their own straps")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

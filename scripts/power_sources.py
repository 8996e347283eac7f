#!/usr/bin/env python3
# --------------------------------------------------------------------
# power_sources.py
# Bump feed points on the M9 straps
# --------------------------------------------------------------------

import argparse
import re
import sys

from check_power_sources import read_straps

BUMP_PITCH = 50.0
FIRST_ROW = 25.0
RAIL_OFFSET = {"VDD": 0.0, "VSS": 25.0}
PAD = 16.0
POINT_STEP = 3.0
POINTS = 5
LAYER = "M9"


def read_outline(path):
    text = open(path).read()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    area = re.search(r"DIEAREA\s+(.*?);", text).group(1)
    return [(int(x) / dbu, int(y) / dbu) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area)]


def inside(polygon, x, y):
    crossings = 0
    for (x1, y1), (x2, y2) in zip(polygon, polygon[1:] + polygon[:1]):
        if (y1 > y) != (y2 > y) and x < x1 + (y - y1) * (x2 - x1) / (y2 - y1):
            crossings += 1
    return crossings % 2 == 1


def pad_inside(polygon, x, y):
    half = PAD / 2
    return all(inside(polygon, x + dx, y + dy) for dx in (-half, half) for dy in (-half, half))


def read_layout(def_path):
    return read_outline(def_path), read_straps(def_path)


def pad_overlaps(polygon, x, y):
    half = PAD / 2
    return any(inside(polygon, x + dx, y + dy) for dx in (-half, 0.0, half) for dy in (-half, 0.0, half))


def feed_points(layout, offset=(0.0, 0.0), crossing=False):
    polygon, straps = read_layout(layout) if isinstance(layout, str) else layout
    width = max(x for x, _ in polygon)
    height = max(y for _, y in polygon)
    # With crossing, a pad over the outline's edge also feeds the straps under its inside part,
    # as it does where the top level lands a bump that crosses two slices on both.
    reach = PAD / 2 if crossing else -PAD / 2
    sources = {}
    for net, rail_offset in RAIL_OFFSET.items():
        # Straps are upright on M9, so each one that lies wholly under a pad feeds it.
        columns = sorted({(box[0] + box[2]) / 2 for layer, box in straps.get(net, []) if layer == LAYER
                          and box[3] - box[1] > box[2] - box[0]})
        columns = [(x, next(box for layer, box in straps[net] if layer == LAYER and abs((box[0] + box[2]) / 2 - x) < 1e-6))
                   for x in columns]
        # A shifted array starts at its first bump east and north of the origin.
        points = []
        y = (FIRST_ROW + offset[1]) % BUMP_PITCH - (BUMP_PITCH if crossing else 0.0)
        while y - reach <= height:
            x = (FIRST_ROW + rail_offset + offset[0]) % BUMP_PITCH - (BUMP_PITCH if crossing else 0.0)
            while x - reach <= width:
                if pad_overlaps(polygon, x, y) if crossing else pad_inside(polygon, x, y):
                    for center, box in columns:
                        if x - PAD / 2 <= box[0] and box[2] <= x + PAD / 2:
                            for step in range(POINTS):
                                point_y = y + (step - POINTS // 2) * POINT_STEP
                                # The strap's box carries half its width past each end, where
                                # the drop analysis finds no wire.
                                half = (box[2] - box[0]) / 2
                                if box[1] + half <= point_y <= box[3] - half:
                                    points.append((center, point_y))
                x += BUMP_PITCH
            y += BUMP_PITCH
        sources[net] = points
    return sources


def phase_intervals(layout, offset_y, point, step=0.01, crossing=False):
    """Ranges of the x phase over which the feed points stay the same, at one y phase, with each
    rail's distance in x from the point to its nearest fed strap."""
    intervals = []
    for index in range(round(BUMP_PITCH / step)):
        sources = feed_points(layout, (index * step, offset_y), crossing)
        key = tuple(tuple(sorted({round(x, 3) for x, _ in sources[net]})) for net in RAIL_OFFSET)
        if intervals and intervals[-1][2] == key:
            intervals[-1][1] = (index + 1) * step
        else:
            intervals.append([index * step, (index + 1) * step, key])
    merged = []
    for start, end, key in intervals:
        distances = [round(min(abs(point[0] - x) for x in columns), 3) if columns else None for columns in key]
        if merged and merged[-1][2] == distances:
            merged[-1][1] = end
        else:
            merged.append([start, end, distances])
    return merged


def toml_block(sources):
    lines = ["[power.sources]"]
    for net, points in sources.items():
        lines.append(f"{net} = [")
        for index in range(0, len(points), POINTS):
            row = ", ".join(f'["{LAYER}", {x:.3f}, {y:.3f}]' for x, y in points[index:index + POINTS])
            lines.append(f"    {row},")
        lines.append("]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", help="compare with this configuration's [power.sources] instead of printing")
    parser.add_argument("--offset", default="0,0",
                        help="bump array shifted east and north by X,Y um, each within one pitch")
    parser.add_argument("--crossing", action="store_true",
                        help="also feed straps under the inside part of pads that cross the outline")
    parser.add_argument("--intervals", metavar="X,Y",
                        help="list the x phases with one feed set at the offset's y, and each rail's distance from X,Y")
    args = parser.parse_args()

    offset = tuple(float(value) for value in args.offset.split(","))
    if len(offset) != 2 or not all(0.0 <= value < BUMP_PITCH for value in offset):
        print(f"POWER SOURCES FAIL: offset {args.offset} lies outside one bump pitch of {BUMP_PITCH:g} um")
        return 1
    if args.intervals:
        point = tuple(float(value) for value in args.intervals.split(","))
        print(f"x phase (um)        distance in x from ({point[0]:g}, {point[1]:g}) to the nearest fed strap (um)")
        print(f"{'from':>8}{'to':>8}" + "".join(f"{net:>8}" for net in RAIL_OFFSET))
        for start, end, distances in phase_intervals(read_layout(args.def_path), offset[1], point,
                                                      crossing=args.crossing):
            print(f"{start:8.2f}{end:8.2f}" + "".join(f"{value:8.1f}" if value is not None else "    none"
                                                     for value in distances))
        return 0

    sources = feed_points(args.def_path, offset, args.crossing)
    if not all(sources.values()):
        print(f"POWER SOURCES FAIL: no feed point for {[net for net, points in sources.items() if not points]}")
        return 1
    if not args.config:
        sys.stdout.write(toml_block(sources))
        return 0

    import tomllib
    with open(args.config, "rb") as handle:
        configured = tomllib.load(handle).get("power", {}).get("sources", {})
    failures = 0
    for net, points in sources.items():
        expected = sorted((LAYER, round(x, 3), round(y, 3)) for x, y in points)
        present = sorted((layer, round(x, 3), round(y, 3)) for layer, x, y in configured.get(net, []))
        if expected != present:
            print(f"POWER SOURCES FAIL: {args.config} gives {len(present)} {net} points, the bump model {len(expected)}"
                  f" ({len(set(expected) - set(present))} missing, {len(set(present) - set(expected))} extra)")
            failures += 1
    print(f"power sources: {len(sources) - failures} of {len(sources)} rails as the bump model places them")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

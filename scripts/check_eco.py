#!/usr/bin/env python3
# --------------------------------------------------------------------
# check_eco.py
# ECO layout against the frozen one
# --------------------------------------------------------------------

import argparse
import fnmatch
import re
import sys

MACRO_MASTERS = ["fakeram_*", "fakeregfile_*"]
FILL_MASTERS = ["FILLER*"]
MIN_UNCHANGED = 0.90

COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(?:.*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+))?", re.S)


def read_components(path):
    """Instance name to (master, x, y, orientation) from the COMPONENTS section."""
    components = {}
    with open(path) as handle:
        text = handle.read()
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        raise SystemExit(f"check_eco: {path} has no COMPONENTS section")
    for entry in text[start:end].split(";")[1:]:
        match = COMPONENT.search(entry)
        if match:
            name, master, x, y, orientation = match.groups()
            components[name] = (master, x, y, orientation)
    return components


def matches(master, patterns):
    return any(fnmatch.fnmatchcase(master, pattern) for pattern in patterns)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--banned", required=True, help="file with one banned master a line")
    args = parser.parse_args()

    with open(args.banned) as handle:
        banned = set(handle.read().split())
    if not banned:
        print("ECO CHECK FAIL: the banned list is empty")
        return 1
    frozen = read_components(args.frozen)
    eco = read_components(args.eco)
    failures = []

    # Banned masters
    banned_insts = sorted(name for name, (master, *_) in eco.items() if master in banned)
    print(f"banned instances            {len(banned_insts):8d}")
    if banned_insts:
        failures.append(f"{len(banned_insts)} banned instances, first {banned_insts[0]} ({eco[banned_insts[0]][0]})")

    # Macros
    macros = [name for name, (master, *_) in frozen.items() if matches(master, MACRO_MASTERS)]
    moved = [name for name in macros if eco.get(name) != frozen[name]]
    print(f"macros                      {len(macros):8d}")
    print(f"macros moved or changed     {len(moved):8d}")
    if not macros:
        failures.append("the frozen layout has no macro")
    if moved:
        failures.append(f"{len(moved)} macros moved or changed, first {moved[0]}: {frozen[moved[0]]} -> {eco.get(moved[0])}")

    # Standard cells
    cells = [name for name, (master, *_) in frozen.items()
             if not matches(master, MACRO_MASTERS) and not matches(master, FILL_MASTERS)]
    unchanged = sum(1 for name in cells if eco.get(name) == frozen[name])
    share = unchanged / len(cells) if cells else 0.0
    added = sum(1 for name, (master, *_) in eco.items()
                if name not in frozen and not matches(master, FILL_MASTERS))
    print(f"frozen standard cells       {len(cells):8d}")
    print(f"unchanged master and place  {unchanged:8d}  ({100 * share:.2f}%)")
    print(f"changed or removed          {len(cells) - unchanged:8d}")
    print(f"cells added                 {added:8d}")
    if share < MIN_UNCHANGED:
        failures.append(f"{100 * share:.2f}% of the frozen standard cells unchanged, below {100 * MIN_UNCHANGED:.0f}%")

    for failure in failures:
        print(f"ECO CHECK FAIL: {failure}")
    if failures:
        return 1
    print("ECO CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

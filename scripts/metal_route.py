#!/usr/bin/env python3
# --------------------------------------------------------------------
# metal_route.py
# Hold base wiring while a metal patch is routed
# --------------------------------------------------------------------
"""Two steps around the router for a metal-only change.

scratch: every net of the patched DEF other than the patch's own becomes a special net with its
wires, so that the router routes the patch's nets alone and treats all other wiring as fixed.
splice: the patch's routed wiring and any new via definitions go back into the patched DEF.
"""

import argparse
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")


def read_sections(path):
    """Split a DEF into the text before NETS, the net entries and the text after END NETS."""
    with open(path) as handle:
        text = handle.read()
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    if not start or not end:
        sys.exit(f"{path}: no NETS section")
    body = text[start.end():end.start()]
    entries = [entry for entry in re.split(r"(?m)^(?=\s*- )", body) if entry.strip()]
    return text[:start.start()], entries, text[end.end():]


def net_name(entry):
    return entry.split()[1]


def layer_widths(lef_path):
    widths = {}
    layer = None
    with open(lef_path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif layer and len(words) >= 2 and words[0] == "WIDTH" and layer not in widths:
                widths[layer] = round(float(words[1]) * 1000)
            elif words[:1] == ["END"]:
                layer = None
    return widths


def special_wiring(entry, widths):
    """The wiring of a regular net entry, written as special wiring with explicit extensions."""
    match = re.search(r"\+ (ROUTED|FIXED|COVER)\b", entry)
    if not match:
        return []
    tokens = re.findall(r"\(\s*[^)]*\)|[^\s()]+", entry[match.end():])
    segments = []
    current = None
    last = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("NEW",) or current is None and token not in (";", "+"):
            if token == "NEW":
                index += 1
            layer = tokens[index]
            if layer not in widths:
                sys.exit(f"{net_name(entry)}: unknown layer {layer}")
            current = {"layer": layer, "width": widths[layer], "items": []}
            segments.append(current)
            last = None
            index += 1
            continue
        if token in ("TAPER", "VIRTUAL"):
            if token == "VIRTUAL":
                index += 1
                x, y, _ = parse_point(tokens[index], last)
                last = (x, y)
                current = {"layer": current["layer"], "width": current["width"], "items": []}
                segments.append(current)
            index += 1
            continue
        if token == "TAPERRULE" or token == "MASK" or token == "STYLE":
            index += 2
            continue
        if token == "RECT":
            dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 1].strip("()").split())
            x1, y1, x2, y2 = last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2
            segments.append({"layer": current["layer"], "rect": (x1, y1, x2, y2)})
            index += 2
            continue
        if token.startswith("("):
            x, y, extension = parse_point(token, last)
            last = (x, y)
            current["items"].append(("point", x, y, extension))
            index += 1
            continue
        if token in (";", "+"):
            break
        current["items"].append(("via", token))
        index += 1
    lines = []
    for segment in segments:
        if "rect" in segment:
            x1, y1, x2, y2 = segment["rect"]
            # A special wire's width must be even, so an odd patch grows by one unit.
            if x2 - x1 >= y2 - y1:
                width, yc = y2 - y1 + (y2 - y1) % 2, (y1 + y2 + 1) // 2
                points = f"( {x1} {yc} 0 ) ( {x2} {yc} 0 )"
            else:
                width, xc = x2 - x1 + (x2 - x1) % 2, (x1 + x2 + 1) // 2
                points = f"( {xc} {y1} 0 ) ( {xc} {y2} 0 )"
            lines.append(f"{segment['layer']} {width} {points}")
            continue
        if not segment["items"]:
            continue
        half = segment["width"] // 2
        words = []
        for item in segment["items"]:
            if item[0] == "point":
                extension = half if item[3] is None else item[3]
                words.append(f"( {item[1]} {item[2]} {extension} )")
            else:
                words.append(item[1])
        lines.append(f"{segment['layer']} {segment['width']} " + " ".join(words))
    return lines


def parse_point(token, last):
    match = POINT.fullmatch(token)
    if not match:
        sys.exit(f"unparsed point {token}")
    x = last[0] if match.group(1) == "*" else int(match.group(1))
    y = last[1] if match.group(2) == "*" else int(match.group(2))
    extension = None if match.group(3) is None else int(match.group(3))
    return x, y, extension


def header_of(entry):
    """The name, pins and USE of a net entry, without its wiring."""
    head = re.split(r"\+ (?:ROUTED|FIXED|COVER)\b", entry)[0]
    head = re.sub(r"\+ NONDEFAULTRULE \S+", "", head)
    return " ".join(head.replace(";", "").split())


# --------------------------------------------------------------------
# Steps
# --------------------------------------------------------------------

def scratch(arguments):
    before, entries, after = read_sections(arguments.patched)
    dirty = set(open(arguments.nets).read().split())
    widths = layer_widths(arguments.tech_lef)
    kept, held = [], []
    for entry in entries:
        name = net_name(entry)
        if name in dirty:
            if arguments.strip:
                entry = re.split(r"\+ (?:ROUTED|FIXED|COVER)\b", entry)[0].rstrip() + " ;\n"
            kept.append(entry)
            continue
        wiring = special_wiring(entry, widths)
        text = "    " + header_of(entry)
        if wiring:
            text += "\n      + ROUTED " + "\n      NEW ".join(wiring)
        held.append(text + " ;\n")
    if arguments.base:
        _, base_entries, _ = read_sections(arguments.base)
        high = [f"{name} ({' '.join(layers)})" for name, layers in held_nets(base_entries, arguments.lowest_held)
                if name in dirty]
        if high:
            sys.exit(f"patch nets wired on held layers in the base: {', '.join(high)}")
    missing = dirty - {net_name(entry) for entry in kept}
    if missing:
        sys.exit(f"patch nets missing from the patched DEF: {sorted(missing)[:5]}")
    match = re.search(r"^SPECIALNETS (\d+) ;\n(.*?)^END SPECIALNETS\n", before, re.M | re.S)
    if not match:
        sys.exit(f"{arguments.patched}: no SPECIALNETS section")
    count = int(match.group(1)) + len(held)
    specials = f"SPECIALNETS {count} ;\n{match.group(2)}{''.join(held)}END SPECIALNETS\n"
    before = before[:match.start()] + specials + before[match.end():]
    with open(arguments.out, "w") as handle:
        handle.write(before + f"NETS {len(kept)} ;\n" + "".join(kept) + "END NETS\n" + after)
    print(f"scratch: {len(kept)} patch nets to route, {len(held)} nets held as special wiring")


def held_nets(entries, lowest_held):
    """Nets with wires on the lowest held metal or above, or vias up to it, and those layers."""
    for entry in entries:
        layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", entry))
        layers |= {f"M{top}" for top in re.findall(r"\bvia\d_?(\d)", entry, re.I)}
        if any(int(layer[1:]) >= lowest_held for layer in layers):
            yield net_name(entry), sorted(layers, key=lambda layer: int(layer[1:]))


def held(arguments):
    _, entries, _ = read_sections(arguments.base)
    names = [name for name, _ in held_nets(entries, arguments.lowest_held)]
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(names) + "\n")
    print(f"held: {len(names)} of {len(entries)} nets reach M{arguments.lowest_held} or above")


def via_section(text):
    match = re.search(r"^VIAS (\d+) ;\n(.*?)^END VIAS\n", text, re.M | re.S)
    if not match:
        return match, {}
    vias = {}
    for entry in re.split(r"(?m)^(?=\s*- )", match.group(2)):
        if entry.strip():
            vias[entry.split()[1]] = entry
    return match, vias


def splice(arguments):
    before, entries, after = read_sections(arguments.patched)
    _, routed_entries, _ = read_sections(arguments.routed)
    dirty = set(open(arguments.nets).read().split())
    routed = {net_name(entry): entry for entry in routed_entries if net_name(entry) in dirty}
    if set(routed) != dirty:
        sys.exit(f"routed DEF lacks patch nets: {sorted(dirty - set(routed))[:5]}")
    unrouted = [name for name, entry in routed.items() if "+ ROUTED" not in entry and entry.count("(") > 3]
    if unrouted:
        sys.exit(f"patch nets left unrouted: {unrouted[:5]}")

    with open(arguments.routed) as handle:
        _, routed_vias = via_section(handle.read())
    match, vias = via_section(before)
    added = [entry for name, entry in routed_vias.items() if name not in vias]
    for name in set(routed_vias) & set(vias):
        if " ".join(routed_vias[name].split()) != " ".join(vias[name].split()):
            sys.exit(f"via {name} differs between the base and the patch")
    if added:
        text = f"VIAS {len(vias) + len(added)} ;\n{match.group(2)}{''.join(added)}END VIAS\n"
        before = before[:match.start()] + text + before[match.end():]

    out = [routed[net_name(entry)] if net_name(entry) in dirty else entry for entry in entries]
    with open(arguments.out, "w") as handle:
        handle.write(before + f"NETS {len(out)} ;\n" + "".join(out) + "END NETS\n" + after)
    print(f"splice: {len(routed)} patch nets spliced, {len(added)} via definitions added")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)
    first = steps.add_parser("scratch")
    first.add_argument("--patched", required=True)
    first.add_argument("--nets", required=True)
    first.add_argument("--tech-lef", required=True)
    first.add_argument("--out", required=True)
    first.add_argument("--base", help="base DEF: patch nets must not reach the held layers there")
    first.add_argument("--lowest-held", type=int, default=5, help="lowest held metal, M5 by default")
    first.add_argument("--strip", action="store_true", help="route the nets afresh, without their wires")
    second = steps.add_parser("splice")
    second.add_argument("--patched", required=True)
    second.add_argument("--routed", required=True)
    second.add_argument("--nets", required=True)
    second.add_argument("--out", required=True)
    third = steps.add_parser("held")
    third.add_argument("--base", required=True)
    third.add_argument("--out", required=True)
    third.add_argument("--lowest-held", type=int, default=5, help="lowest held metal, M5 by default")
    arguments = parser.parse_args()
    {"scratch": scratch, "splice": splice, "held": held}[arguments.step](arguments)


if __name__ == "__main__":
    main()

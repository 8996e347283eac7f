#!/usr/bin/env python3
# --------------------------------------------------------------------
# metal_grid.py
# Splice a rebuilt supply grid into a metal ECO
# --------------------------------------------------------------------
"""Supply shapes of a metal-only revision taken from a floorplan run with other grid settings.

splice: the layers named by --layers are taken whole from --grid. Inside --region, the shapes of
--dense on --region-layers are added, wires cut at the region's edge and vias by their centre.
Every other supply shape stays the ECO's, and the ECO's must equal the base's on every layer.
Each grid must equal the base on the layers that it does not give. Via definitions are merged by
name, and a name defined twice must be defined alike.
displaced: the signal nets whose wires come within a clearance of the supply shapes added.
"""

import argparse
import collections
import re
import sys

SHAPE = re.compile(r"^(M\d+) (\d+)( \+ SHAPE \S+)? \( (-?\d+) (-?\d+) \)(?: \( (-?\d+|\*) (-?\d+|\*) \))?(?: (\S+))?$")


def section(text, name):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.M | re.S)
    if not match:
        sys.exit(f"no {name} section")
    return match


def via_definitions(text, raw=False):
    vias = {}
    for entry in re.split(r"(?m)^(?=\s*- )", section(text, "VIAS").group(2)):
        if entry.strip():
            vias[entry.split()[1]] = entry if raw else " ".join(entry.split())
    return vias


def via_boxes(definition):
    """Metal boxes of a via rule's array around its origin: {metal: (x1, y1, x2, y2)}."""
    words = definition.split()
    if "+ ORIGIN" in definition or "+ OFFSET" in definition:
        return None
    if "+ VIARULE" not in definition:
        boxes = {}
        for metal, x1, y1, x2, y2 in re.findall(r"\+ RECT (M\d+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", definition):
            box = (int(x1), int(y1), int(x2), int(y2))
            if metal in boxes:
                old = boxes[metal]
                box = (min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3]))
            boxes[metal] = box
        return boxes or None

    def values(key, count):
        index = words.index(key)
        return [int(value) for value in words[index + 1:index + 1 + count]]

    start = words.index("LAYERS") + 1
    bottom, _, top = words[start:start + 3]
    cut_x, cut_y = values("CUTSIZE", 2)
    space_x, space_y = values("CUTSPACING", 2)
    bottom_x, bottom_y, top_x, top_y = values("ENCLOSURE", 4)
    rows, columns = values("ROWCOL", 2)
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2
    return {bottom: (-half_x - bottom_x, -half_y - bottom_y, half_x + bottom_x, half_y + bottom_y),
            top: (-half_x - top_x, -half_y - top_y, half_x + top_x, half_y + top_y)}


def cut_layer(definition):
    layers = re.search(r"\+ LAYERS \S+ (\S+) \S+", definition)
    if layers:
        return layers.group(1)
    cuts = set(re.findall(r"\+ RECT (V\d+)", definition))
    if len(cuts) != 1:
        sys.exit(f"via definition without one cut layer: {definition[:80]}")
    return cuts.pop()


class Shape:
    """One supply wire or via of a DEF's special wiring."""

    def __init__(self, text, vias, source):
        match = SHAPE.match(text)
        if not match:
            sys.exit(f"{source}: unparsed supply shape: {text}")
        self.text = text
        self.metal, width, self.kind = match.group(1), int(match.group(2)), match.group(3) or ""
        self.x1, self.y1 = int(match.group(4)), int(match.group(5))
        self.via = match.group(8)
        if self.via:
            if match.group(6) is not None or self.via not in vias:
                sys.exit(f"{source}: via {self.via} is not defined: {text}")
            self.layer = cut_layer(vias[self.via])
            self.x2, self.y2 = self.x1, self.y1
        else:
            if match.group(6) is None:
                sys.exit(f"{source}: wire with one point: {text}")
            self.layer = self.metal
            self.x2 = self.x1 if match.group(6) == "*" else int(match.group(6))
            self.y2 = self.y1 if match.group(7) == "*" else int(match.group(7))
            if self.x1 != self.x2 and self.y1 != self.y2:
                sys.exit(f"{source}: diagonal wire: {text}")
        self.width = width

    def box(self):
        half = self.width / 2
        if self.x1 == self.x2:
            return (self.x1 - half, min(self.y1, self.y2), self.x1 + half, max(self.y1, self.y2))
        return (min(self.x1, self.x2), self.y1 - half, max(self.x1, self.x2), self.y1 + half)

    def strap_key(self):
        """The wire without the coordinates along its length."""
        if self.x1 == self.x2:
            return (self.layer, self.width, self.kind, "upright", self.x1)
        return (self.layer, self.width, self.kind, "across", self.y1)

    def inside(self, region):
        x1, y1, x2, y2 = region
        if self.via:
            return x1 <= self.x1 <= x2 and y1 <= self.y1 <= y2
        return (min(self.x1, self.x2) <= x2 and max(self.x1, self.x2) >= x1
                and min(self.y1, self.y2) <= y2 and max(self.y1, self.y2) >= y1)

    def clipped(self, region):
        """The wire's part inside the region as shape text, or the via unchanged."""
        if self.via:
            return self.text
        x1, y1, x2, y2 = region
        low_x, high_x = max(min(self.x1, self.x2), x1), min(max(self.x1, self.x2), x2)
        low_y, high_y = max(min(self.y1, self.y2), y1), min(max(self.y1, self.y2), y2)
        if (low_x, high_x) == (min(self.x1, self.x2), max(self.x1, self.x2)) and \
                (low_y, high_y) == (min(self.y1, self.y2), max(self.y1, self.y2)):
            return self.text
        return f"{self.metal} {self.width}{self.kind} ( {low_x} {low_y} ) ( {high_x} {high_y} )"


def special_nets(path):
    """The DEF's text, its via definitions and each supply net's header and shapes."""
    text = open(path).read()
    vias = via_definitions(text)
    nets = {}
    order = []
    name = None
    for line in section(text, "SPECIALNETS").group(2).splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "-":
            name = words[1]
            head = re.split(r"\s\+ ROUTED\s", line)[0].rstrip()
            nets[name] = {"head": head.strip(), "shapes": []}
            order.append(name)
            line = line[len(head):]
        body = re.sub(r"^\s*(?:\+ ROUTED|NEW)\s+", "", line).strip()
        body = re.sub(r"\s*;$", "", body)
        if body:
            nets[name]["shapes"].append(Shape(body, vias, path))
    return text, vias, nets, order


def by_layer(shapes, layers, keep):
    counted = collections.Counter(shape.text for shape in shapes if (shape.layer in layers) == keep)
    return counted


def assert_equal(first, second, layers, keep, label):
    """The shapes of two DEFs on the layers named (keep) or on all others (not keep) are equal."""
    for net in first[2]:
        if net not in second[2]:
            sys.exit(f"{label}: no supply net {net}")
        one = by_layer(first[2][net]["shapes"], layers, keep)
        two = by_layer(second[2][net]["shapes"], layers, keep)
        if one != two:
            extra = list((one - two).elements())[:3]
            missing = list((two - one).elements())[:3]
            sys.exit(f"{label}: {net} differs, {sum((one - two).values())} shapes only in the first "
                     f"({extra}), {sum((two - one).values())} only in the second ({missing})")
    if set(first[2]) != set(second[2]):
        sys.exit(f"{label}: supply nets {sorted(first[2])} against {sorted(second[2])}")


def layer_list(text):
    return [layer for layer in text.split(",") if layer]


def region_of(text, dbu):
    values = [round(float(value) * dbu) for value in text.split(",")]
    if len(values) != 4 or values[0] >= values[2] or values[1] >= values[3]:
        sys.exit(f"region {text}: give x1,y1,x2,y2 in um")
    return values


def dbu_of(text):
    return int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))


# --------------------------------------------------------------------
# Steps
# --------------------------------------------------------------------

def lengths_only(first, second, layers, label):
    """On these layers the two DEFs differ at most in their straps' lengths, and hold no vias."""
    for net in second[2]:
        one = collections.Counter(shape.strap_key() for shape in first[2][net]["shapes"] if shape.layer in layers)
        two = collections.Counter(shape.strap_key() for shape in second[2][net]["shapes"] if shape.layer in layers)
        if one != two or any(shape.via for shape in first[2][net]["shapes"] if shape.layer in layers):
            sys.exit(f"{label}: {net} differs on {','.join(layers)} in more than the straps' lengths")


def enclosed(shape, geometry, metals, skip=()):
    """Whether each metal pad of a via lies inside one strap of that metal, but on the metals skipped."""
    boxes = geometry[shape.via]
    if boxes is None:
        sys.exit(f"via {shape.via}: no array rule to measure")
    for metal, (x1, y1, x2, y2) in boxes.items():
        if metal in skip:
            continue
        pad = (shape.x1 + x1, shape.y1 + y1, shape.x1 + x2, shape.y1 + y2)
        if not any(box[0] <= pad[0] and box[1] <= pad[1] and box[2] >= pad[2] and box[3] >= pad[3]
                   for box in metals[metal]):
            return False
    return True


def splice(arguments):
    eco = special_nets(arguments.eco)
    base = special_nets(arguments.base)
    grid = special_nets(arguments.grid)
    layers = layer_list(arguments.layers)
    held = layer_list(arguments.held_length)
    region_layers = layer_list(arguments.region_layers)
    dbu = dbu_of(eco[0])

    # Checks of the sources
    assert_equal(eco, base, [], False, "ECO against base")
    assert_equal(grid, base, layers + held, False, "grid against base off " + ",".join(layers + held))
    lengths_only(grid, base, held, "grid against base")
    dense = None
    if arguments.dense:
        if not arguments.region or not region_layers:
            sys.exit("--dense needs --region and --region-layers")
        dense = special_nets(arguments.dense)
        region = region_of(arguments.region, dbu)
        stretched = layer_list(arguments.dense_length)
        assert_equal(dense, base, layers + held + region_layers + stretched, False, "dense grid against base")
        lengths_only(dense, base, stretched, "dense grid against base")
        wire_layers = [layer for layer in region_layers if layer.startswith("M")]
        for net in base[2]:
            keys = {shape.strap_key() for shape in dense[2][net]["shapes"]}
            if any(shape.strap_key() not in keys for shape in base[2][net]["shapes"] if shape.layer in wire_layers):
                sys.exit(f"dense grid against base: {net} lacks a strap of the base on {','.join(wire_layers)}")

    # Via definitions, one name one definition
    merged = dict(eco[1])
    texts = via_definitions(eco[0], raw=True)
    for source in [grid] + ([dense] if dense else []):
        raw = via_definitions(source[0], raw=True)
        for name, definition in source[1].items():
            if name in merged and merged[name] != definition:
                sys.exit(f"via {name} is defined otherwise in the ECO: {merged[name]} against {definition}")
            merged[name] = definition
            texts.setdefault(name, raw[name])
    geometry = {name: via_boxes(definition) for name, definition in merged.items()}

    counts = collections.Counter()
    entries = []
    for name in eco[3]:
        kept = [shape for shape in eco[2][name]["shapes"] if shape.layer not in layers]
        counts["removed"] += len(eco[2][name]["shapes"]) - len(kept)

        # A via's pads on the metals that stay must lie inside their straps, so that those masks
        # keep their shapes. The grid's vias are taken only where the kept straps enclose them.
        straps = collections.defaultdict(list)
        for shape in kept:
            if not shape.via:
                straps[shape.layer].append(shape.box())
        for shape in eco[2][name]["shapes"]:
            if shape.via and shape.layer in layers and not enclosed(shape, geometry, straps, layers):
                sys.exit(f"{name} via {shape.text} of the ECO stands outside the straps that stay")
        result = list(kept)
        for shape in grid[2][name]["shapes"]:
            if shape.layer not in layers:
                continue
            if shape.via and not enclosed(shape, geometry, straps, layers):
                counts["dropped " + shape.layer] += 1
                continue
            result.append(shape)
            counts["taken " + shape.layer] += 1

        # New straps of the dense grid inside the region, then its vias that they and the rest enclose
        if dense:
            keys = {shape.strap_key() for shape in result if not shape.via}
            present = {shape.text for shape in result}
            for shape in dense[2][name]["shapes"]:
                if shape.via or shape.layer not in region_layers or shape.strap_key() in keys or not shape.inside(region):
                    continue
                result.append(Shape(shape.clipped(region), merged, arguments.dense))
                counts["added " + shape.layer] += 1
            metals = collections.defaultdict(list)
            for shape in result:
                if not shape.via:
                    metals[shape.layer].append(shape.box())
            for shape in dense[2][name]["shapes"]:
                if not shape.via or shape.layer not in region_layers or shape.text in present or not shape.inside(region):
                    continue
                if not enclosed(shape, geometry, metals):
                    counts["dropped " + shape.layer] += 1
                    continue
                result.append(shape)
                present.add(shape.text)
                counts["added " + shape.layer] += 1

        lines = "\n      NEW ".join(shape.text for shape in result)
        entries.append(f"    {eco[2][name]['head']}\n      + ROUTED {lines} ;\n")

    text = eco[0]
    specials = section(text, "SPECIALNETS")
    text = text[:specials.start()] + f"SPECIALNETS {len(entries)} ;\n" + "".join(entries) + "END SPECIALNETS\n" \
        + text[specials.end():]
    via_match = section(text, "VIAS")
    via_text = "".join(texts[name] for name in merged)
    text = text[:via_match.start()] + f"VIAS {len(merged)} ;\n" + via_text + "END VIAS\n" + text[via_match.end():]
    with open(arguments.out, "w") as handle:
        handle.write(text)
    summary = ", ".join(f"{key} {value}" for key, value in sorted(counts.items()))
    print(f"grid splice: {summary}; {len(merged) - len(eco[1])} via definitions added")


def displaced(arguments):
    """Signal nets whose wires or via pads come within the clearance of a supply shape that the
    step added on the given metals."""
    routed = special_nets(arguments.routed)
    base = special_nets(arguments.base)
    text = routed[0]
    dbu = dbu_of(text)
    metals = set(layer_list(arguments.layers))
    clearance = round(arguments.clearance * dbu)
    geometry = {name: via_boxes(definition) for name, definition in routed[1].items()}
    tech = tech_vias(arguments.tech_lef)

    # Keep-out boxes of the added supply shapes, by metal. A via pad inside a strap of the base
    # displaces nothing that the strap did not.
    keepout = collections.defaultdict(list)
    for net in routed[2]:
        old = {shape.text for shape in base[2][net]["shapes"]}
        straps = collections.defaultdict(list)
        for shape in base[2][net]["shapes"]:
            if not shape.via:
                straps[shape.layer].append(shape.box())
        for shape in routed[2][net]["shapes"]:
            if shape.text in old:
                continue
            if shape.via:
                boxes = geometry[shape.via] or {}
                pads = [(metal, (shape.x1 + box[0], shape.y1 + box[1], shape.x1 + box[2], shape.y1 + box[3]))
                        for metal, box in boxes.items()]
            else:
                pads = [(shape.layer, shape.box())]
            for metal, box in pads:
                if shape.via and any(strap[0] <= box[0] and strap[1] <= box[1] and strap[2] >= box[2]
                                     and strap[3] >= box[3] for strap in straps[metal]):
                    continue
                if metal in metals:
                    keepout[metal].append((box[0] - clearance, box[1] - clearance, box[2] + clearance, box[3] + clearance))

    names = []
    vias = {name: via_metals(definition) for name, definition in via_definitions(text).items()}
    vias.update({name: entry[1] for name, entry in tech.items() if name not in vias})
    widths = layer_widths(arguments.tech_lef)
    for entry in re.split(r"(?m)^(?=\s*- )", section(text, "NETS").group(2)):
        if not entry.strip():
            continue
        if any(touches(box, other) for metal, box in net_shapes(entry, vias, widths) if metal in metals
               for other in keepout[metal]):
            names.append(entry.split()[1])
    with open(arguments.out, "w") as handle:
        handle.write("".join(name + "\n" for name in names))
    added = sum(len(boxes) for boxes in keepout.values())
    print(f"displaced: {len(names)} signal nets within {arguments.clearance:g} um of {added} added supply shapes "
          f"on {','.join(sorted(metals))}")


def touches(box, region):
    return box[0] <= region[2] and box[2] >= region[0] and box[1] <= region[3] and box[3] >= region[1]


def via_metals(definition):
    layers = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", definition)
    if layers:
        return [layers.group(1), layers.group(2)]
    return sorted(set(re.findall(r"\+ RECT (M\d+)", definition)))


def tech_vias(path):
    """Cut layer and metals of each via of the technology LEF."""
    vias = {}
    name = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "VIA":
            name = words[1]
            vias[name] = [None, []]
        elif name and len(words) >= 2 and words[0] == "LAYER":
            layer = words[1].rstrip(";")
            if layer.startswith("V"):
                vias[name][0] = layer
            else:
                vias[name][1].append(layer)
        elif words[:1] == ["END"] and name and len(words) > 1 and words[1] == name:
            name = None
    return vias


def layer_widths(path):
    widths = {}
    layer = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif layer and len(words) >= 2 and words[0] == "WIDTH" and layer not in widths:
            widths[layer] = round(float(words[1].rstrip(";")) * 1000)
        elif words[:1] == ["END"]:
            layer = None
    return widths


# A via's pad is taken as a square of this half size on each of its metals.
VIA_PAD = 40


def net_shapes(entry, vias, widths):
    """(metal, box) of a regular net's wire segments, patches and via pads."""
    match = re.search(r"\+ (?:ROUTED|FIXED|COVER)\b(.*)", entry, re.S)
    if not match:
        return
    for segment in re.split(r"\bNEW\b", match.group(1)):
        tokens = re.findall(r"\(\s*[^)]*\)|[^\s()]+", segment)
        if not tokens:
            continue
        layer = tokens[0]
        half = widths.get(layer, 0) // 2
        last = None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "RECT" and last is not None:
                x1, y1, x2, y2 = (int(value) for value in tokens[index + 1].strip("()").split())
                yield layer, (last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2)
                index += 2
                continue
            if token.startswith("("):
                values = token.strip("()").split()
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                if last is not None and (x, y) != last:
                    yield layer, (min(x, last[0]) - half, min(y, last[1]) - half,
                                  max(x, last[0]) + half, max(y, last[1]) + half)
                last = (x, y)
            elif token in vias and last is not None:
                for metal in vias[token]:
                    yield metal, (last[0] - VIA_PAD, last[1] - VIA_PAD, last[0] + VIA_PAD, last[1] + VIA_PAD)
            index += 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)
    first = steps.add_parser("splice")
    first.add_argument("--eco", required=True, help="the ECO's routed DEF")
    first.add_argument("--base", required=True, help="the base's routed DEF")
    first.add_argument("--grid", required=True, help="floorplan DEF whose --layers are taken whole")
    first.add_argument("--layers", required=True)
    first.add_argument("--held-length", default="",
                       help="layers that the grid may change in its straps' lengths only; the base's are kept")
    first.add_argument("--dense", help="floorplan DEF whose --region-layers are added inside --region")
    first.add_argument("--region", help="x1,y1,x2,y2 in um")
    first.add_argument("--region-layers", default="")
    first.add_argument("--dense-length", default="",
                       help="layers that the dense grid may change in its straps' lengths only; the base's are kept")
    first.add_argument("--out", required=True)
    second = steps.add_parser("displaced")
    second.add_argument("--routed", required=True, help="the DEF with the added supply shapes")
    second.add_argument("--base", required=True, help="the base's routed DEF")
    second.add_argument("--layers", required=True, help="metals on which added shapes displace wires")
    second.add_argument("--clearance", type=float, default=0.1, help="um around each added shape")
    second.add_argument("--tech-lef", required=True)
    second.add_argument("--out", required=True)
    arguments = parser.parse_args()
    {"splice": splice, "displaced": displaced}[arguments.step](arguments)


if __name__ == "__main__":
    main()

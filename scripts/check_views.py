#!/usr/bin/env python3
# --------------------------------------------------------------------
# check_views.py
# Abstract and pin order against the port and pin notes
# --------------------------------------------------------------------

import argparse
import csv
import re
import sys
from fnmatch import fnmatch

# The abstract blocks every metal over the L, and M9 alone carries the supply pins.
BLOCKED_LAYERS = [f'M{number}' for number in range(1, 10)]
SUPPLY_LAYER = 'M9'


# --------------------------------------------------------------------
# Notes
# --------------------------------------------------------------------

def read_ports(path):
    ports = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r'``(\w+)``\s+(in|out)\s+(\d+)\s', line)
            if match:
                name, direction, width = match.group(1), match.group(2), int(match.group(3))
                bits = [name] if width == 1 else [f'{name}[{bit}]' for bit in range(width)]
                for bit in bits:
                    ports[bit] = 'input' if direction == 'in' else 'output'
    return ports


def read_sides(path):
    sides = []
    with open(path) as handle:
        for line in handle:
            match = re.match(r'((?:``[^`]+``,?\s*)+?)\s{2,}(\S.*?)\s{2,}(M\d)(\s{2,}.*)?$', line.rstrip())
            if match:
                patterns = re.findall(r'``([^`]+)``', match.group(1))
                sides.append((patterns, match.group(2).replace(' ', '_'), match.group(3)))
    return sides


def side_of(port, sides):
    base = port.split('[')[0]
    found = [(edge, layer) for patterns, edge, layer in sides if any(fnmatch(base, item) for item in patterns)]
    return found[0] if len(found) == 1 else None


# --------------------------------------------------------------------
# Layout files
# --------------------------------------------------------------------

def read_outline(path):
    # The header ends at the die area, so the rest of a routed DEF is never read.
    text = ''
    with open(path) as handle:
        for line in handle:
            text += line
            if line.startswith('DIEAREA'):
                break
    units = re.search(r'^UNITS DISTANCE MICRONS (\d+)', text, flags=re.M)
    area = re.search(r'^DIEAREA(.*);', text, flags=re.M)
    if not units or not area:
        raise ValueError(f'{path}: no units or DIEAREA')
    scale = float(units.group(1))
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r'\(\s*(-?\d+)\s+(-?\d+)\s*\)', area.group(1))]
    width = max(x for x, _ in points)
    height = max(y for _, y in points)
    inner = [(x, y) for x, y in points if 0 < x < width and 0 < y < height]
    if len(inner) > 1:
        raise ValueError(f'{path}: the outline is neither a box nor an L')
    notch = (inner[0][0], inner[0][1], width, height) if inner else None
    return width, height, notch


def read_lef(path):
    pins = {}
    obstructions = {}
    size = None
    section = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(';', ' ').split()
            if not words or words[0].startswith('#'):
                continue
            if words[0] == 'SIZE':
                size = (float(words[1]), float(words[3]))
            elif words[0] == 'PIN':
                section = pins.setdefault(words[1], {'count': 0, 'rects': [], 'direction': None, 'use': None})
                section['count'] += 1
            elif words[0] == 'OBS':
                section = obstructions
            elif words[0] == 'END' and len(words) > 1 and words[1] in pins:
                section = None
            elif words[0] == 'DIRECTION' and isinstance(section, dict) and 'count' in section:
                section['direction'] = words[1].lower()
            elif words[0] == 'USE' and isinstance(section, dict) and 'count' in section:
                section['use'] = words[1]
            elif words[0] == 'LAYER':
                layer = words[1]
            elif words[0] in ('RECT', 'POLYGON'):
                if words[0] == 'POLYGON' or len(words) != 5:
                    raise ValueError(f'{path}: only plain rectangles are read, not "{line.strip()}"')
                rect = tuple(float(value) for value in words[1:5])
                if section is obstructions:
                    obstructions.setdefault(layer, []).append(rect)
                elif section is not None:
                    section['rects'].append((layer, rect))
    return size, pins, obstructions


def read_pin_order(path):
    with open(path) as handle:
        rows = list(csv.DictReader(line for line in handle if not line.startswith('#')))
    return rows


# --------------------------------------------------------------------
# Geometry
# --------------------------------------------------------------------

def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return width > 1e-6 and height > 1e-6


def union_area(rects):
    xs = sorted({value for rect in rects for value in (rect[0], rect[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered = 0.0
        top = None
        for bottom, upper in spans:
            if top is None or bottom > top:
                covered += upper - bottom
                top = upper
            elif upper > top:
                covered += upper - top
                top = upper
        area += covered * (right - left)
    return area


# --------------------------------------------------------------------
# Reference views
# --------------------------------------------------------------------

# A level that must be a drop-in for another holds its abstract and pin order equal to that
# level's committed ones. Coordinates are compared to 0.1 nm, and a rectangle written twice
# blocks nothing more, so shapes are compared as sets.
GEOMETRY = ('RECT', 'POLYGON')


def normal(words):
    values = []
    for word in words:
        try:
            values.append(f'{float(word):.4f}'.rstrip('0').rstrip('.'))
        except ValueError:
            values.append(word)
    return ' '.join(values)


def read_abstract(path):
    abstract = {'units': None, 'macros': [], 'attributes': {}, 'pins': {}, 'sequence': [], 'obstructions': {}}
    context = 'library'
    pin = None
    layer = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split('#')[0].replace(';', ' ').split()
            if not words:
                continue
            keyword = words[0]
            if context == 'library':
                if keyword == 'DATABASE':
                    abstract['units'] = normal(words[2:])
                elif keyword == 'MACRO':
                    abstract['macros'].append(words[1])
                    context = 'macro'
            elif context == 'macro':
                if keyword == 'PIN':
                    pin = abstract['pins'].setdefault(words[1], {'count': 0, 'attributes': {}, 'shapes': set()})
                    pin['count'] += 1
                    abstract['sequence'].append(words[1])
                    context = 'pin'
                elif keyword == 'OBS':
                    context = 'obstruction'
                    layer = None
                elif keyword == 'END':
                    context = 'library'
                else:
                    abstract['attributes'].setdefault(keyword, []).append(normal(words[1:]))
            elif context == 'pin':
                if keyword == 'PORT':
                    context = 'port'
                    layer = None
                elif keyword == 'END':
                    context = 'macro'
                else:
                    pin['attributes'].setdefault(keyword, []).append(normal(words[1:]))
            elif keyword == 'END':
                context = 'pin' if context == 'port' else 'macro'
            elif keyword == 'LAYER':
                layer = words[1]
            elif keyword in GEOMETRY and layer is not None:
                shape = (layer, f'{keyword} {normal(words[1:])}')
                if context == 'port':
                    pin['shapes'].add(shape)
                else:
                    abstract['obstructions'].setdefault(layer, set()).add(shape[1])
            else:
                raise ValueError(f'{path}: cannot compare line {number}, "{line.strip()}"')
    if context != 'library' or len(abstract['macros']) != 1:
        raise ValueError(f'{path}: not one complete macro')
    return abstract


def compare_attributes(owner, found, reference):
    faults = []
    for keyword in sorted(set(found) | set(reference)):
        mine = ', '.join(sorted(found.get(keyword, []))) or 'absent'
        theirs = ', '.join(sorted(reference.get(keyword, []))) or 'absent'
        if mine != theirs:
            faults.append(f'{owner}{keyword} is {mine} where the reference gives {theirs}')
    return faults


def compare_abstract(path, reference_path):
    found = read_abstract(path)
    reference = read_abstract(reference_path)
    faults = []

    # Outline
    if found['units'] != reference['units']:
        faults.append(f'the database unit is {found["units"]} per micron where the reference gives {reference["units"]}')
    if found['macros'] != reference['macros']:
        faults.append(f'the macro is {found["macros"][0]} where the reference gives {reference["macros"][0]}')
    faults += compare_attributes('', found['attributes'], reference['attributes'])

    # Pins
    for name in sorted(set(reference['pins']) - set(found['pins'])):
        faults.append(f'pin {name} of the reference is missing from the abstract')
    for name in sorted(set(found['pins']) - set(reference['pins'])):
        faults.append(f'pin {name} is not in the reference')
    for name in sorted(set(found['pins']) & set(reference['pins'])):
        pin = found['pins'][name]
        other = reference['pins'][name]
        if pin['count'] != other['count']:
            faults.append(f'pin {name} is written {pin["count"]} times where the reference has it {other["count"]} times')
        faults += compare_attributes(f'pin {name}: ', pin['attributes'], other['attributes'])
        for layer, shape in sorted(other['shapes'] - pin['shapes']):
            faults.append(f'pin {name}: {shape} on {layer} of the reference is missing')
        for layer, shape in sorted(pin['shapes'] - other['shapes']):
            faults.append(f'pin {name}: {shape} on {layer} is not in the reference')

    # Pin order of the abstract, which follows the writer's database
    sequence = found['sequence']
    reference_sequence = reference['sequence']
    if sequence != reference_sequence:
        position = next((index for index, (first, second) in enumerate(zip(sequence, reference_sequence)) if first != second),
                        min(len(sequence), len(reference_sequence)))
        mine = sequence[position] if position < len(sequence) else 'the end'
        theirs = reference_sequence[position] if position < len(reference_sequence) else 'the end'
        faults.append(f'the abstract leaves the reference pin order at pin {position + 1}, with {mine} where the reference has {theirs}')

    # Obstructions
    blocked = found['obstructions']
    reference_blocked = reference['obstructions']
    for layer in sorted(set(reference_blocked) - set(blocked)):
        faults.append(f'{layer} is blocked in the reference but not in the abstract')
    for layer in sorted(set(blocked) - set(reference_blocked)):
        faults.append(f'{layer} is blocked in the abstract but not in the reference')
    for layer in sorted(set(blocked) & set(reference_blocked)):
        for shape in sorted(reference_blocked[layer] - blocked[layer]):
            faults.append(f'the obstruction {shape} on {layer} of the reference is missing')
        for shape in sorted(blocked[layer] - reference_blocked[layer]):
            faults.append(f'the obstruction {shape} on {layer} is not in the reference')
    return faults


# A derivative with another outline keeps each pin's side, layer and place in the order, and only
# the positions differ.
ORDER_COLUMNS = ('name', 'direction', 'layer', 'edge')


def compare_pin_order(rows, reference_rows, columns=None):
    faults = []
    if not rows or not reference_rows:
        return ['the pin order or the reference pin order is empty']
    if list(rows[0]) != list(reference_rows[0]):
        return [f'the pin order has the columns {",".join(rows[0])} where the reference has {",".join(reference_rows[0])}']
    found = {row['name']: row for row in rows}
    reference = {row['name']: row for row in reference_rows}
    for name in sorted(set(reference) - set(found)):
        faults.append(f'{name} of the reference pin order is missing')
    for name in sorted(set(found) - set(reference)):
        faults.append(f'{name} is in the pin order but not in the reference')
    for name in sorted(set(found) & set(reference)):
        for column in columns or reference_rows[0]:
            if found[name][column] != reference[name][column]:
                faults.append(f'{name} has {column} {found[name][column]} where the reference pin order gives {reference[name][column]}')
    sequence = [row['name'] for row in rows]
    reference_sequence = [row['name'] for row in reference_rows]
    if sequence != reference_sequence:
        position = next((index for index, (first, second) in enumerate(zip(sequence, reference_sequence)) if first != second),
                        min(len(sequence), len(reference_sequence)))
        mine = sequence[position] if position < len(sequence) else 'the end'
        theirs = reference_sequence[position] if position < len(reference_sequence) else 'the end'
        faults.append(f'the pin order leaves the reference order at row {position + 1}, with {mine} where the reference has {theirs}')
    return faults


# --------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------

def check(args):
    faults = []
    ports = read_ports(args.interface)
    sides = read_sides(args.integration)
    if not ports or not sides:
        return [f'no port list in {args.interface} or no pin sides in {args.integration}'], 0, 0
    width, height, notch = read_outline(args.def_file)
    size, pins, obstructions = read_lef(args.lef)
    rows = read_pin_order(args.pins)

    # Pin order
    listed = {}
    for row in rows:
        listed.setdefault(row['name'], []).append(row)
    for name, entries in sorted(listed.items()):
        if len(entries) > 1:
            faults.append(f'{name} is listed {len(entries)} times in the pin order')
        if name not in ports:
            faults.append(f'{name} is in the pin order but not in the port list')
    for name, direction in sorted(ports.items()):
        if name not in listed:
            faults.append(f'{name} is missing from the pin order')
            continue
        entry = listed[name][0]
        expected = side_of(name, sides)
        if expected is None:
            faults.append(f'{name} has no single pin side in the integration notes')
            continue
        if entry['direction'] != direction:
            faults.append(f'{name} is an {entry["direction"]} in the pin order and an {direction} in the port list')
        if entry['edge'] != expected[0]:
            faults.append(f'{name} is on the {entry["edge"]} edge where the integration notes give {expected[0]}')
        if entry['layer'] != expected[1]:
            faults.append(f'{name} is on {entry["layer"]} in the pin order where the integration notes give {expected[1]}')

    # Abstract pins
    if size is None or abs(size[0] - width) > 1e-3 or abs(size[1] - height) > 1e-3:
        faults.append(f'the abstract is {size} where the layout box is {width} by {height}')
    for name, pin in sorted(pins.items()):
        if pin['count'] > 1:
            faults.append(f'{name} is a pin {pin["count"]} times in the abstract')
        if name in ('VDD', 'VSS'):
            layers = {layer for layer, _ in pin['rects']}
            if pin['use'] not in ('POWER', 'GROUND') or layers != {SUPPLY_LAYER}:
                faults.append(f'{name} is {pin["use"]} on {sorted(layers)} where the notes give a supply on {SUPPLY_LAYER}')
            continue
        if name not in ports:
            faults.append(f'{name} is a pin of the abstract but not in the port list')
            continue
        expected = side_of(name, sides)
        layers = {layer for layer, _ in pin['rects']}
        if expected and layers != {expected[1]}:
            faults.append(f'{name} is on {"/".join(sorted(layers))} where the integration notes give {expected[1]}')
        if pin['direction'] != ports[name]:
            faults.append(f'{name} is an {pin["direction"]} pin where the port list gives an {ports[name]}')
        if name in listed and pin['rects']:
            rect = pin['rects'][0][1]
            entry = listed[name][0]
            if abs((rect[0] + rect[2]) / 2 - float(entry['x_um'])) > 1e-3 or abs((rect[1] + rect[3]) / 2 - float(entry['y_um'])) > 1e-3:
                faults.append(f'{name} stands elsewhere in the abstract than in the pin order')
    for name in sorted(ports):
        if name not in pins:
            faults.append(f'{name} is missing from the abstract')
    for name in ('VDD', 'VSS'):
        if name not in pins:
            faults.append(f'the supply pin {name} is missing from the abstract')

    # Obstructions
    outline_area = width * height - ((notch[2] - notch[0]) * (notch[3] - notch[1]) if notch else 0.0)
    for layer in BLOCKED_LAYERS:
        rects = obstructions.get(layer, [])
        if not rects:
            faults.append(f'{layer} is not blocked in the abstract')
            continue
        for rect in rects:
            if notch and overlap(rect, notch):
                faults.append(f'an obstruction on {layer} enters the notch: {rect}')
            if rect[0] < -1e-6 or rect[1] < -1e-6 or rect[2] > width + 1e-6 or rect[3] > height + 1e-6:
                faults.append(f'an obstruction on {layer} leaves the box: {rect}')
        inside = [rect for rect in rects if not (notch and overlap(rect, notch))]
        if abs(union_area(inside) - outline_area) > 1e-3:
            faults.append(f'{layer} is blocked over {union_area(inside):.1f} um2 of the {outline_area:.1f} um2 outline')
    for layer in sorted(obstructions):
        for rect in obstructions[layer]:
            if layer not in BLOCKED_LAYERS and notch and overlap(rect, notch):
                faults.append(f'an obstruction on {layer} enters the notch: {rect}')

    # Reference views
    if args.reference:
        faults += compare_abstract(args.lef, args.reference)
    if args.reference_pins:
        faults += compare_pin_order(rows, read_pin_order(args.reference_pins))
    if args.reference_order:
        faults += compare_pin_order(rows, read_pin_order(args.reference_order), ORDER_COLUMNS)
    return faults, len(rows), len(pins)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--lef', required=True)
    parser.add_argument('--pins', required=True)
    parser.add_argument('--def', dest='def_file', required=True, help='routed DEF, for the outline')
    parser.add_argument('--interface', required=True)
    parser.add_argument('--integration', required=True)
    parser.add_argument('--reference', help='abstract that this one must equal in outline, pins and layers')
    parser.add_argument('--reference-pins', help='pin order that this one must equal')
    parser.add_argument('--reference-order', help='pin order that this one must equal in all but the positions')
    args = parser.parse_args()

    try:
        result = check(args)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f'VIEWS CHECK FAIL: {error}')
        return 1
    faults, rows, pins = result
    for fault in faults:
        print(f'VIEWS CHECK FAIL: {fault}')
    if faults:
        return 1
    equal = [path for path in (args.reference, args.reference_pins) if path]
    if args.reference_order:
        equal.append(f'{args.reference_order} but for positions')
    print(f'VIEWS CHECK PASS: {args.lef} and {args.pins}, {rows} ports in order, {pins} pins'
          + (f', equal to {" and ".join(equal)}' if equal else ''))
    return 0


if __name__ == '__main__':
    sys.exit(main())

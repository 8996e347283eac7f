#!/usr/bin/env python3
# --------------------------------------------------------------------
# model_port_paths.py
# Input checks of a written model held to its session's paths
# --------------------------------------------------------------------

import argparse
import re
import sys

from model_check import EDGE_WORDS, INPUTS, Model, bus_of, read_flat

# --------------------------------------------------------------------
# Liberty text
# --------------------------------------------------------------------


# Index of the brace that closes the group whose opening brace is at start.
def group_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == '{':
            depth += 1
        elif text[index] == '}':
            depth -= 1
            if depth == 0:
                return index
    raise ValueError('unbalanced braces')


def groups(text, begin, end, pattern):
    found = []
    for match in re.compile(pattern).finditer(text, begin, end):
        opening = text.index('{', match.end() - 1)
        found.append((opening, group_end(text, opening)))
    return found


def number_text(value):
    return f'{value:.2f}'.rstrip('0').rstrip('.')


# The values of one constraint table of a pin, each moved by shift.
def shift_table(text, pin, clock, timing_type, table, shift):
    pins = groups(text, 0, len(text), r'pin\("' + re.escape(pin) + r'"\)\s*\{')
    if len(pins) != 1:
        raise ValueError(f'{len(pins)} pin groups of {pin}')
    found = []
    for begin, end in groups(text, *pins[0], r'timing\(\)\s*\{'):
        body = text[begin:end]
        if re.search(r'related_pin\s*:\s*"' + re.escape(clock) + '"', body) \
                and re.search(r'timing_type\s*:\s*' + timing_type + r'\s*;', body):
            found.extend(groups(text, begin, end, table + r'\([^)]*\)\s*\{'))
    if len(found) != 1:
        raise ValueError(f'{len(found)} {table} tables of {pin} {timing_type} to {clock}')
    begin, end = found[0]
    values = re.compile(r'values\((.*?)\);', re.S).search(text, begin, end)
    if values is None:
        raise ValueError(f'no values in the {table} table of {pin} {timing_type}')
    moved = re.sub(r'-?\d+(?:\.\d+)?(?:e[-+]?\d+)?',
                   lambda number: number_text(float(number.group(0)) + shift), values.group(1))
    return text[:values.start(1)] + moved + text[values.end(1):]


# --------------------------------------------------------------------
# Margins of the session's paths
# --------------------------------------------------------------------

def margins(model, paths):
    found = []
    for (port, edge, delay), path in sorted(paths.items()):
        if bus_of(port) not in INPUTS or port not in model.pins:
            continue
        if path is None:
            raise ValueError(f'{port} {edge} {delay}: no path in the session')
        clock, clock_edge, _ = path.target_clock
        data_row = path.port_row(path.source, port)
        clock_row = next(row for row in path.target if row.text in (f'^ {clock} (in)', f'v {clock} (in)'))
        inside = path.arrival - data_row.time
        latency = path.register_clock_row().time - clock_row.time
        check = path.check_time()
        # The setup row holds the setup time as a negative delay, the hold row the hold time.
        margin = inside - latency - check if delay == 'max' else latency + check - inside
        arc = 'setup' if delay == 'max' else 'hold'
        timing_type = f'{arc}_{EDGE_WORDS[clock_edge]}'
        table = model.arc(port, clock, timing_type, f'{edge}_constraint')
        if table is None:
            raise ValueError(f'{port} {edge} {delay}: the model has no single {arc} arc to {clock}')
        value = table.lookup(related_pin_transition=clock_row.slew, constrained_pin_transition=data_row.slew)
        found.append((port, clock, timing_type, f'{edge}_constraint', margin, value))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--lib', required=True, help='model, rewritten in place')
    parser.add_argument('--paths', required=True, help='input port paths of the session that wrote the model')
    parser.add_argument('--resolution', type=float, default=0.02, help='smallest shift made, ps')
    args = parser.parse_args()

    try:
        model = Model(args.lib)
        paths, _, _ = read_flat(args.paths)
        found = margins(model, paths)
        if not found:
            raise ValueError('no input port checks in the session report')
        with open(args.lib) as handle:
            text = handle.read()
        shifted = 0
        for port, clock, timing_type, table, margin, value in found:
            if abs(margin - value) < args.resolution:
                continue
            text = shift_table(text, port, clock, timing_type, table, margin - value)
            print(f'{port} {timing_type} {table}: model {value:.2f} ps, session path {margin:.2f} ps, '
                  f'table moved by {margin - value:+.2f} ps')
            shifted += 1
    except (OSError, ValueError, StopIteration, TypeError, KeyError, AttributeError) as error:
        print(f'model_port_paths: {args.lib}: {error}')
        return 1
    with open(args.lib, 'w') as handle:
        handle.write(text)
    print(f'{args.lib}: {len(found)} input checks, {shifted} tables moved')
    return 0


if __name__ == '__main__':
    sys.exit(main())

#!/usr/bin/env python3
# --------------------------------------------------------------------
# model_check.py
# Timing model arcs against the block's flat paths
# --------------------------------------------------------------------

import argparse
import csv
import re
import sys
from bisect import bisect_right

# --------------------------------------------------------------------
# Liberty reader
# --------------------------------------------------------------------

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.+\-\[\]!]+|[{}():;,]')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    return text[1:-1] if text.startswith('"') else text


def read_liberty(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = text.replace('\\\n', ' ')
    tokens = TOKEN.findall(text)
    root = Group('root', [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == '}':
            stack.pop()
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ''
        if following == ':':
            end = tokens.index(';', position)
            stack[-1].attributes[token] = unquote(' '.join(tokens[position + 2:end]))
            position = end + 1
        elif following == '(':
            close = tokens.index(')', position)
            args = [unquote(item) for item in tokens[position + 2:close] if item != ',']
            if close + 1 < len(tokens) and tokens[close + 1] == '{':
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = close + 2
            else:
                stack[-1].attributes[token] = args
                position = close + 2 if close + 1 < len(tokens) and tokens[close + 1] == ';' else close + 1
        else:
            raise ValueError(f'{path}: cannot read the Liberty near "{" ".join(tokens[position:position + 6])}"')
    if len(stack) != 1:
        raise ValueError(f'{path}: unbalanced braces')
    return root


def numbers(text):
    return [float(value) for value in text.replace(',', ' ').split()]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.args[0] if group.args else 'scalar')
        self.variables = []
        self.indices = []
        for number in (1, 2):
            variable = template.attributes.get(f'variable_{number}') if template else None
            if variable is None:
                break
            index = group.attributes.get(f'index_{number}') or template.attributes.get(f'index_{number}')
            self.variables.append(variable)
            self.indices.append(numbers(index[0]))
        self.values = [numbers(row) for row in group.attributes['values']]

    def lookup(self, **axes):
        points = [axes[variable] for variable in self.variables]
        if not points:
            return self.values[0][0]
        if len(points) == 1:
            row = self.values[0] if len(self.values) == 1 else [row[0] for row in self.values]
            return interpolate(self.indices[0], row, points[0])
        columns = [interpolate(self.indices[1], row, points[1]) for row in self.values]
        return interpolate(self.indices[0], columns, points[0])


# Linear between the two nearest points, and extrapolated past the ends, as the timer does.
def interpolate(index, values, point):
    if len(index) == 1:
        return values[0]
    upper = min(max(bisect_right(index, point), 1), len(index) - 1)
    lower = upper - 1
    share = (point - index[lower]) / (index[upper] - index[lower])
    return values[lower] + share * (values[upper] - values[lower])


class Model:
    def __init__(self, path):
        library = read_liberty(path).find('library')[0]
        self.templates = {group.args[0]: group for group in library.find('lu_table_template')}
        cells = library.find('cell')
        if len(cells) != 1:
            raise ValueError(f'{path}: {len(cells)} cells where one was expected')
        self.pins = {group.args[0]: group for group in cells[0].find('pin')}
        for bus in cells[0].find('bus'):
            for pin in bus.find('pin'):
                self.pins[pin.args[0]] = pin

    def arc(self, pin, related, timing_type, table, early=None):
        if pin not in self.pins:
            return None
        found = []
        for timing in self.pins[pin].find('timing'):
            if timing.attributes.get('timing_type') != timing_type:
                continue
            if related is not None and timing.attributes.get('related_pin') != related:
                continue
            if early is not None and ('sdf_cond' in timing.attributes) != early:
                continue
            found.extend(Table(group, self.templates) for group in timing.find(table))
        if len(found) != 1:
            return None
        return found[0]


# --------------------------------------------------------------------
# Flat report reader
# --------------------------------------------------------------------

class Row:
    def __init__(self, slew, delay, time, text):
        self.slew = slew
        self.delay = delay
        self.time = time
        self.text = text


NUMBER = re.compile(r'-?\d+\.\d+$')


# A row holds the time alone, the delay and time, or slew, delay and time, ahead of its text.
def read_rows(lines):
    header = next(index for index, line in enumerate(lines) if line.split()[:4] == ['Slew', 'Delay', 'Time', 'Description'])
    rows = []
    for line in lines[header + 2:]:
        if line.startswith('-') or not line.strip():
            continue
        words = line.split()
        count = 0
        while count < min(3, len(words)) and NUMBER.match(words[count]):
            count += 1
        values = [float(word) for word in words[:count]]
        if count == 0:
            raise ValueError(f'cannot read the path row "{line.strip()}"')
        values = [None] * (3 - count) + values
        text = ' '.join(words[count:])
        rows.append(Row(*values, text))
        if text == 'data required time':
            break
    return rows


class FlatPath:
    def __init__(self, port, side, edge, delay, lines):
        self.port = port
        self.side = side
        self.edge = edge
        self.delay = delay
        rows = read_rows(lines)
        split = next(index for index, row in enumerate(rows) if row.text == 'data arrival time')
        self.source = rows[:split + 1]
        self.target = rows[split + 1:]
        self.arrival = rows[split].time
        self.source_clock = clock_of(self.source)
        self.target_clock = clock_of(self.target)

    def port_row(self, rows, name):
        found = [row for row in rows if re.fullmatch(r'[\^v] ' + re.escape(name) + r' \((in|out)\)', row.text)]
        if len(found) != 1:
            raise ValueError(f'{self.port} {self.edge} {self.delay}: no single row for {name}')
        return found[0]

    def check_time(self):
        found = [row for row in self.target if row.text.endswith('setup time') or row.text.endswith('hold time')]
        if len(found) != 1:
            raise ValueError(f'{self.port} {self.edge} {self.delay}: no setup or hold time in the path')
        return found[0].delay

    def register_clock_row(self):
        marked = [index for index, row in enumerate(self.target) if row.text[:2] in ('^ ', 'v ')]
        return self.target[marked[-1]]


def clock_of(rows):
    for row in rows:
        match = re.fullmatch(r'clock (\S+) \((rise|fall) edge\)', row.text)
        if match:
            return match.group(1), match.group(2), row.time
    return None


def read_flat(path):
    with open(path) as handle:
        lines = [line.rstrip('\n') for line in handle if not line.startswith('[INFO')]
    paths = {}
    means = {}
    latency = {}
    blocks = []
    for index, line in enumerate(lines):
        if line.startswith('PATH ') or line == 'LATENCY':
            blocks.append(index)
        match = re.fullmatch(r'MEAN (\S+) (\S+)', line)
        if match:
            means[match.group(1)] = float(match.group(2))
    blocks.append(len(lines))
    for start, end in zip(blocks, blocks[1:]):
        block = lines[start:end]
        if block[0] == 'LATENCY':
            latency = read_latency(block)
            continue
        port, side, edge, delay = block[0].split()[1:]
        if any(line.strip() == 'No paths found.' for line in block):
            paths[(port, edge, delay)] = None
            continue
        path_type = next((line.split()[-1] for line in block if line.startswith('Path Type:')), None)
        if path_type != delay:
            raise ValueError(f'{path}: path of {port} {edge} {delay} has type {path_type}')
        paths[(port, edge, delay)] = FlatPath(port, side, edge, delay, block[1:])
    return paths, means, latency


def read_latency(block):
    latency = {}
    clock = None
    edge = None
    for line in block:
        match = re.fullmatch(r'Clock (\S+)', line.strip())
        if match:
            clock = match.group(1)
        match = re.fullmatch(r'(rise|fall) -> (rise|fall)', line.strip())
        if match:
            edge = match.group(1)
        match = re.fullmatch(r'(\S+)\s+(\S+)\s+latency', line.strip())
        if match and clock:
            latency[(clock, edge)] = (float(match.group(1)), float(match.group(2)))
    return latency


# --------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------

def read_constraints(path):
    with open(path) as handle:
        text = handle.read()
    derates = dict(re.findall(r'^set_timing_derate\s+-(early|late)\s+([\d.]+)\s*$', text, flags=re.M))
    loads = re.findall(r'^set_load\s+([\d.]+)\s+\[all_outputs\]', text, flags=re.M)
    if set(derates) != {'early', 'late'} or len(loads) != 1:
        raise ValueError(f'{path}: expected one global early and late derate and one output load')
    return float(derates['early']), float(derates['late']), float(loads[0])


# --------------------------------------------------------------------
# Comparison
# --------------------------------------------------------------------

INPUTS = ('s_valid', 's_data', 's_last', 'm_ready')
OUTPUTS = ('s_ready', 'm_valid', 'm_data', 'm_last')
EDGE_WORDS = {'rise': 'rising', 'fall': 'falling'}
ARCS = ('setup', 'hold', 'clock to output max', 'clock to output min', 'latency min', 'latency mean', 'latency max')


def bus_of(port):
    return port.split('[')[0]


def compare(model, paths, means, latency, early, late, load):
    results = []
    problems = []
    # Clock pins' arrival and slew, early and late, as every path sees them.
    clock_pins = {}

    def note_clock(rows, clock, side):
        row = next((row for row in rows if row.text in (f'^ {clock} (in)', f'v {clock} (in)')), None)
        if row is None:
            problems.append(f'no pin row of clock {clock}')
            return None
        seen = clock_pins.setdefault((clock, side), (row.time - clock_edge_time(rows), row.slew))
        if abs(seen[0] - (row.time - clock_edge_time(rows))) > 0.01 or abs(seen[1] - row.slew) > 0.01:
            problems.append(f'clock {clock} pin arrival differs between paths ({side})')
        return row

    for (port, edge, delay), path in sorted(paths.items()):
        bus = bus_of(port)
        if bus not in INPUTS + OUTPUTS:
            continue
        arc = ('setup' if delay == 'max' else 'hold') if bus in INPUTS else f'clock to output {delay}'
        if path is None:
            problems.append(f'{port} {edge} {delay}: no flat path')
            continue
        try:
            if bus in INPUTS:
                clock, clock_edge, _ = path.target_clock
                data_row = path.port_row(path.source, port)
                clock_row = note_clock(path.target, clock, 'early' if delay == 'max' else 'late')
                note_clock(path.source, clock, 'late' if delay == 'max' else 'early')
                register = path.register_clock_row()
                inside = path.arrival - data_row.time
                clock_latency = register.time - clock_row.time
                check = path.check_time()
                flat = inside - clock_latency - check if delay == 'max' else clock_latency + check - inside
                table = model.arc(port, clock, f'{arc}_{EDGE_WORDS[clock_edge]}', f'{edge}_constraint')
                axes = dict(related_pin_transition=clock_row.slew, constrained_pin_transition=data_row.slew)
                derate = 1.0
            else:
                clock, clock_edge, _ = path.source_clock
                clock_row = note_clock(path.source, clock, 'late' if delay == 'max' else 'early')
                note_clock(path.target, clock, 'early' if delay == 'max' else 'late')
                path.port_row(path.source, port)
                flat = path.arrival - clock_row.time
                table = model.arc(port, clock, f'{EDGE_WORDS[clock_edge]}_edge', f'cell_{edge}', early=(delay == 'min'))
                # The timer adds the model pin's own capacitance to the net's load, as it does for a cell.
                pin = model.pins[port].attributes
                pin_load = float(pin.get(f'{edge}_capacitance', pin.get('capacitance', 0.0)))
                axes = dict(input_net_transition=clock_row.slew, total_output_net_capacitance=load + pin_load)
                # The model's delay arcs carry no derate, which the top applies to them as to any cell.
                derate = late if delay == 'max' else early
        except (ValueError, StopIteration, TypeError, KeyError, AttributeError) as error:
            problems.append(f'{port} {edge} {delay}: {error}')
            continue
        if table is None:
            problems.append(f'{port} {edge} {delay}: the model has no single {arc} arc to {clock}')
            continue
        value = table.lookup(**axes) * derate
        results.append(dict(port=port, bus=bus, arc=arc, edge=edge, model=value, flat=flat))

    for clock in ('clk', 'fe_clk'):
        if (clock, 'early') not in clock_pins or (clock, 'late') not in clock_pins or (clock, 'rise') not in latency:
            problems.append(f'clock {clock}: pin arrival or tree latency missing from the flat report')
            continue
        if clock not in means:
            problems.append(f'clock {clock}: mean arrival missing from the flat report')
            continue
        pin_early, slew_early = clock_pins[(clock, 'early')]
        pin_late, slew_late = clock_pins[(clock, 'late')]
        tree_min = model.arc(clock, None, 'min_clock_tree_path', 'cell_rise')
        tree_max = model.arc(clock, None, 'max_clock_tree_path', 'cell_rise')
        if tree_min is None or tree_max is None:
            problems.append(f'clock {clock}: the model has no clock tree path')
            continue
        model_min = tree_min.lookup(input_net_transition=slew_early)
        model_max = tree_max.lookup(input_net_transition=slew_late)
        flat_min, flat_max = latency[(clock, 'rise')]
        results.append(dict(port=clock, bus=clock, arc='latency min', edge='rise',
                            model=model_min * early, flat=flat_min - pin_early))
        results.append(dict(port=clock, bus=clock, arc='latency max', edge='rise',
                            model=model_max * late, flat=flat_max - pin_late))
        # The model gives only the earliest and latest register, so the mean is judged against
        # their midpoint.
        results.append(dict(port=clock, bus=clock, arc='latency mean', edge='rise',
                            model=(model_min + model_max) / 2, flat=means[clock] - (pin_early + pin_late) / 2))
    for result in results:
        result['difference'] = result['model'] - result['flat']
    return results, problems


def clock_edge_time(rows):
    found = clock_of(rows)
    return found[2] if found else 0.0


# --------------------------------------------------------------------
# Report
# --------------------------------------------------------------------

def worst_rows(results):
    worst = {}
    for result in results:
        key = (result['bus'], result['arc'])
        if key not in worst or abs(result['difference']) > abs(worst[key]['difference']):
            worst[key] = result
    order = {bus: index for index, bus in enumerate(INPUTS + OUTPUTS + ('clk', 'fe_clk'))}
    arcs = {arc: index for index, arc in enumerate(ARCS)}
    return sorted(worst.values(), key=lambda result: (order[result['bus']], arcs[result['arc']]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--lib', required=True)
    parser.add_argument('--flat', required=True)
    parser.add_argument('--sdc', required=True)
    parser.add_argument('--tolerance', type=float, required=True, help='largest difference allowed, ps')
    parser.add_argument('--detail', help='CSV of every bit and edge')
    args = parser.parse_args()

    try:
        model = Model(args.lib)
        paths, means, latency = read_flat(args.flat)
        early, late, load = read_constraints(args.sdc)
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f'MODEL CHECK FAIL: {error}')
        return 1
    results, problems = compare(model, paths, means, latency, early, late, load)

    print(f'Model {args.lib} against {args.flat}')
    print(f'{"Port":<14}{"Arc":<22}{"Edge":<6}{"Model ps":>10}{"Flat ps":>10}{"Diff ps":>10}')
    for result in worst_rows(results):
        print(f'{result["port"]:<14}{result["arc"]:<22}{result["edge"]:<6}'
              f'{result["model"]:>10.1f}{result["flat"]:>10.1f}{result["difference"]:>+10.1f}')

    if args.detail:
        with open(args.detail, 'w', newline='') as handle:
            writer = csv.writer(handle)
            writer.writerow(['port', 'arc', 'edge', 'model_ps', 'flat_ps', 'difference_ps'])
            for result in results:
                writer.writerow([result['port'], result['arc'], result['edge'], f'{result["model"]:.3f}',
                                 f'{result["flat"]:.3f}', f'{result["difference"]:+.3f}'])

    # Every stream pin of the model must have met its four flat paths.
    compared = len(results)
    expected = {(pin, edge, delay) for pin in model.pins if bus_of(pin) in INPUTS + OUTPUTS
                for edge in ('rise', 'fall') for delay in ('max', 'min')}
    for pin, edge, delay in sorted(expected - set(paths)):
        problems.append(f'{pin} {edge} {delay}: the flat report has no such path')
    if not problems and compared != len(expected) + 6:
        problems.append(f'{compared} arcs compared where {len(expected) + 6} were expected')
    over = [result for result in results if abs(result['difference']) > args.tolerance]
    for problem in problems[:20]:
        print(f'MODEL CHECK FAIL: {problem}')
    if len(problems) > 20:
        print(f'MODEL CHECK FAIL: {len(problems) - 20} more problems')
    for result in over:
        print(f'MODEL CHECK FAIL: {result["port"]} {result["arc"]} {result["edge"]} differs by '
              f'{result["difference"]:+.1f} ps, beyond {args.tolerance:.1f} ps')
    if not results:
        print('MODEL CHECK FAIL: nothing compared')
        return 1
    largest = max(results, key=lambda result: abs(result['difference']))
    print(f'Largest difference {largest["difference"]:+.1f} ps ({largest["port"]} {largest["arc"]} {largest["edge"]}), '
          f'{compared} arcs, tolerance {args.tolerance:.1f} ps')
    if problems or over:
        return 1
    print('MODEL CHECK PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())

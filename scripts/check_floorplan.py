#!/usr/bin/env python3
# --------------------------------------------------------------------
# check_floorplan.py
# Placed layout held to the floorplan and scan targets
# --------------------------------------------------------------------

import argparse
import glob
import os
import re
import sys

# --------------------------------------------------------------------
# Targets
# --------------------------------------------------------------------

ASPECT = 1.6
NOTCH_X = 0.6
NOTCH_Y = 0.55
UTILIZATION = (0.46, 0.50)
PIN_KEEPOUT_UM = 10.0
EPSILON_UM = 1e-4
NOTCH_PIN_GAP_UM = 0.096
SITE_UM = 0.054
ROW_UM = 0.27
CHAIN_COUNT = 16
TOP_SIGNAL_LAYER = 7

PIN_SIDES = [
    (re.compile(r"^(s_.*|fe_clk|fe_rst_n)$"), "notch"),
    (re.compile(r"^(m_.*|clk|rst_n)$"), "south"),
    (re.compile(r"^scan_.*$"), "west"),
]

# Orientation R0 puts a macro's pins on its west edge, MY on its east edge.
GROUP_ORIENTATIONS = {
    "slot": ["MY", "R0", "MY", "R0"],
    "llr": ["MY", "R0"],
    "posterior": ["MY", "MY", "MY"],
    "v2c": ["R0", "R0", "R0"],
    "check": ["R0", "R0"],
}

# Repair may put repeaters and tie cells next to macro pins, where they serve those pins.
REPEATERS = ("BUF", "HB", "INV")
# Repair may also put a clock inverter on a data net, so the chain trace steps through those too.
CHAIN_REPEATERS = REPEATERS + ("CKINVDC",)
PIN_SIDE_CELLS = REPEATERS + ("TIEHI", "TIELO", "TAPCELL")
FILL_CELLS = ("FILLER", "DECAP")

# Spare cells are named spare_iNN_cKK (island NN, cell KK). Their reach is measured from every
# gate and register, that is every standard cell except taps, fill, tie cells, buffers and
# inverters, which only carry a net between gates. The SRAMs' own clock gates stand at the SRAMs'
# clock pins by the tree's need and are reached through the logic that drives their enables.
SPARE_PREFIX = "spare_"
SPARE_NAME = re.compile(r"^spare_i(\d+)_c(\d+)$")
NON_LOGIC_CELLS = ("fakeram", "fakeregfile", "TAPCELL", "TIEHI", "TIELO", "BUF", "HB", "INV", "CKINV") + FILL_CELLS

DEF_ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}

# --------------------------------------------------------------------
# Readers
# --------------------------------------------------------------------


def read_lef_sizes(platform):
    sizes = {}
    for path in glob.glob(os.path.join(platform, "lef", "*.lef")):
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_lef_pins(platform):
    pins = {}
    for path in glob.glob(os.path.join(platform, "lef", "*.lef")):
        name = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name, pin = words[1], None
                elif name and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and len(words) >= 2 and words[0] == "DIRECTION":
                    pins.setdefault(name, {})[pin] = words[1]
                elif name and pin and len(words) >= 2 and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                    del pins[name][pin]
                elif len(words) >= 2 and words[0] == "END" and words[1] == pin:
                    pin = None
    return pins


def read_def(path):
    design = {"components": {}, "pins": {}, "blockages": [], "nets": {}}
    with open(path) as handle:
        text = handle.read()
    design["dbu"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    points = re.search(r"DIEAREA\s+(.*?);", text, re.S).group(1)
    design["die"] = [(float(x), float(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", points)]

    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)END COMPONENTS", text, re.S)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            orient = DEF_ORIENTATIONS.get(orient, orient)
            design["components"][name.replace("\\", "")] = (master, float(x), float(y), orient)

    section = re.search(r"\nPINS \d+ ;(.*?)END PINS", text, re.S)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s.*?LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\).*?(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match and "USE POWER" not in entry and "USE GROUND" not in entry:
            name, layer, x1, y1, x2, y2, _, x, y, orient = match.groups()
            x, y = float(x), float(y)
            box = [float(v) for v in (x1, y1, x2, y2)]
            if orient in ("E", "W", "FE", "FW"):
                box = [box[1], box[0], box[3], box[2]]
            design["pins"][name.replace("\\", "")] = (layer, x + box[0], y + box[1], x + box[2], y + box[3])

    section = re.search(r"\nBLOCKAGES \d+ ;(.*?)END BLOCKAGES", text, re.S)
    if section:
        for entry in section.group(1).split(";"):
            match = re.search(r"-\s+PLACEMENT(.*?)RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
            if match:
                design["blockages"].append(("SOFT" in match.group(1), [float(v) for v in match.groups()[1:]]))

    section = re.search(r"\nNETS \d+ ;(.*?)END NETS", text, re.S)
    if section:
        for entry in section.group(1).split(";"):
            match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
            if match:
                # Connections come before the first '+', routing points after it.
                pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2).split("+")[0])
                design["nets"][match.group(1)] = [(inst.replace("\\", ""), pin) for inst, pin in pins]
    return design


def read_macro_groups(path):
    groups = {}
    text = open(path).read()
    body = re.search(r"set macro_groups \{(.*?)\n\}", text, re.S).group(1)
    for name, master, pattern in re.findall(r"(\w+)\s+\{master\s+(\S+)\s+pattern\s+(\S+)\}", body):
        groups[name] = (master, re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$"))
    return groups


def read_routing_layers(path):
    match = re.search(r"set_routing_layers\s+-signal\s+M(\d+)-M(\d+)", open(path).read())
    return (int(match.group(1)), int(match.group(2))) if match else None

# --------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--setup", default="flow/setup.tcl")
    parser.add_argument("--macros", default="flow/macros.tcl")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--core-margin", type=float, default=2.16)
    parser.add_argument("--utilization", type=float, nargs=2, default=UTILIZATION, metavar=("LOW", "HIGH"),
                        help="window of the first placement's utilization, by default the released outline's")
    parser.add_argument("--routed", action="store_true", help="routed layout: utilization is reported, not held to the window")
    parser.add_argument("--spare-islands", type=int, help="planned number of density islands, the least number of islands")
    parser.add_argument("--spare-mix", help="cells of one island as MASTER:COUNT, blank-separated")
    parser.add_argument("--spare-reach-um", type=float, help="largest Manhattan distance from a logic cell to a full island")
    parser.add_argument("--spares-used", help="file of spares that a metal patch has taken, one name a line")
    args = parser.parse_args()
    spare_options = (args.spare_islands, args.spare_mix, args.spare_reach_um)
    if any(option is not None for option in spare_options) and None in spare_options:
        parser.error("--spare-islands, --spare-mix and --spare-reach-um go together")

    failures = []
    design = read_def(args.def_path)
    sizes = read_lef_sizes(args.platform)
    dbu = design["dbu"]

    # Outline
    die = [(x / dbu, y / dbu) for x, y in design["die"]]
    width = max(x for x, _ in die)
    height = max(y for _, y in die)
    corners = sorted(set(die))
    notch = [(x, y) for x, y in corners if 0 < x < width and 0 < y < height]
    if len(corners) != 6 or len(notch) != 1:
        failures.append(f"outline: die is not an L polygon ({len(corners)} corners)")
        notch_left, notch_bottom = width, height
    else:
        notch_left, notch_bottom = notch[0]
    if abs(width / height - ASPECT) > 0.01 * ASPECT:
        failures.append(f"outline: box {width:.2f} x {height:.2f} um is not {ASPECT}:1")
    if abs(notch_left - NOTCH_X * width) > 0.5 or abs(notch_bottom - NOTCH_Y * height) > 0.6:
        failures.append(f"outline: notch corner at ({notch_left:.2f}, {notch_bottom:.2f}) um")
    margin = args.core_margin
    core_area = (width - 2 * margin) * (height - 2 * margin) - (width - notch_left) * (height - notch_bottom)

    # Utilization
    cell_area = macro_area = 0.0
    macros = {}
    for name, (master, x, y, orient) in design["components"].items():
        if master not in sizes:
            failures.append(f"cells: no LEF size for {master}")
            continue
        w, h = sizes[master]
        if master.startswith(("fakeram", "fakeregfile")):
            macro_area += w * h
            macros[name] = (master, x / dbu, y / dbu, w, h, orient)
        elif not master.startswith(FILL_CELLS):
            cell_area += w * h
    utilization = (cell_area + macro_area) / core_area
    print(f"utilization {utilization:.4f} (cells and taps {cell_area:.0f} um2, macros {macro_area:.0f} um2, L core {core_area:.0f} um2)")
    window = tuple(args.utilization)
    if not args.routed and not window[0] <= utilization <= window[1]:
        failures.append(f"utilization: {utilization:.3f} outside {window}")

    # Macro groups, orientations and places
    groups = read_macro_groups(args.macros)
    grouped = {}
    for group, (master, pattern) in groups.items():
        members = sorted((n for n, m in macros.items() if m[0] == master and pattern.match(n)), key=lambda n: (macros[n][1], macros[n][2]))
        grouped[group] = members
        orients = [macros[n][5] for n in members]
        if group in ("v2c",):
            orients = [macros[n][5] for n in sorted(members, key=lambda n: macros[n][2])]
        if orients != GROUP_ORIENTATIONS[group]:
            failures.append(f"macros: {group} orientations {orients}, expected {GROUP_ORIENTATIONS[group]}")
    for name, (master, x, y, w, h, orient) in macros.items():
        if round(x / SITE_UM, 3) % 1 or round((y - margin) / ROW_UM, 3) % 1:
            failures.append(f"macros: {name} at ({x}, {y}) is off the site or row grid")
    def place(group, test, text):
        for name in grouped.get(group, []):
            master, x, y, w, h, orient = macros[name]
            if not test(x, y, w, h):
                failures.append(f"macros: {name} is not {text}")
    place("slot", lambda x, y, w, h: x + w <= 0.4 * width + 0.5 and y + h >= height - margin - ROW_UM * 8, "on the north edge of the west arm")
    place("llr", lambda x, y, w, h: x + w <= 0.25 * width and y <= margin + 0.5, "at the south-west corner")
    place("posterior", lambda x, y, w, h: notch_left / 2 <= x and x + w <= notch_left and y <= margin + 0.5, "on the south edge west of the notch")
    place("v2c", lambda x, y, w, h: x + w >= width - margin - 0.5 and y + h <= notch_bottom - margin + 0.01, "on the east edge below the notch")
    place("check", lambda x, y, w, h: x >= notch_left and y <= margin + 0.5, "on the south edge at the east end")

    # Pin-side keep-out: no logic cell within PIN_KEEPOUT_UM of a macro's pin edge. The clock tree
    # builder moves an SRAM's own clock gate next to its clock pin, which it serves as a repeater does.
    outputs = {(inst, pin): net for net, pins in design["nets"].items() for inst, pin in pins if pin in ("GCLK", "Y")}
    def end_loads(net, depth=0):
        found = []
        for inst, pin in design["nets"].get(net, []):
            if pin in ("GCLK", "Y"):
                continue
            master = design["components"].get(inst, ("",))[0]
            if master.startswith(REPEATERS) and depth < 8:
                found += end_loads(outputs.get((inst, "Y")), depth + 1)
            else:
                found.append(inst)
        return found
    macro_clock_gates = set()
    for (inst, pin), net in outputs.items():
        if pin == "GCLK":
            loads = end_loads(net)
            if loads and all(load in macros for load in loads):
                macro_clock_gates.add(inst)
    intruders = {}
    for name, (master, x, y, w, h, orient) in macros.items():
        edge = x if orient == "R0" else x + w
        band = (edge - PIN_KEEPOUT_UM, y, edge, y + h) if orient == "R0" else (edge, y, edge + PIN_KEEPOUT_UM, y + h)
        for other, (other_master, ox, oy, oo) in design["components"].items():
            if other_master.startswith(("fakeram", "fakeregfile") + PIN_SIDE_CELLS + FILL_CELLS) or other_master not in sizes:
                continue
            if other in macro_clock_gates:
                continue
            ow, oh = sizes[other_master]
            ox, oy = ox / dbu, oy / dbu
            # Positions are whole database units, so an overlap under one unit is rounding.
            if ox < band[2] - EPSILON_UM and ox + ow > band[0] + EPSILON_UM and oy < band[3] - EPSILON_UM and oy + oh > band[1] + EPSILON_UM:
                intruders.setdefault(name, []).append(other)
        for other, (_, mx, my, mw, mh, _) in macros.items():
            if other != name and mx < band[2] and mx + mw > band[0] and my < band[3] and my + mh > band[1]:
                failures.append(f"keep-out: macro {other} faces the pins of {name} closer than {PIN_KEEPOUT_UM} um")

    for name, cells in sorted(intruders.items()):
        failures.append(f"keep-out: {len(cells)} logic cells (first {cells[0]}) within {PIN_KEEPOUT_UM} um of the pins of {name}")

    # Pin sides and layers
    for pin, (layer, x1, y1, x2, y2) in design["pins"].items():
        x1, y1, x2, y2 = x1 / dbu, y1 / dbu, x2 / dbu, y2 / dbu
        if not layer.startswith("M") or int(layer[1:]) > TOP_SIGNAL_LAYER:
            failures.append(f"pins: {pin} on {layer}")
        side = {"notch": 0 <= notch_left - x2 <= NOTCH_PIN_GAP_UM + 0.01 and y1 >= notch_bottom,
                "south": abs(y1) < 0.01,
                "west": abs(x1) < 0.01}
        for pattern, expected in PIN_SIDES:
            if pattern.match(pin) and not side[expected]:
                failures.append(f"pins: {pin} at ({x1:.3f}, {y1:.3f}) is not on the {expected} edge")

    # Routing layers in the flow settings
    layers = read_routing_layers(args.setup)
    if layers is None or layers[1] > TOP_SIGNAL_LAYER:
        failures.append(f"settings: signal routing layers {layers} in {args.setup}")

    # Scan chains, traced from each scan_in to its scan_out
    failures += check_chains(design)

    # Spare cells
    if args.spare_islands is not None:
        failures += check_spares(design, sizes, read_lef_pins(args.platform), args, macro_clock_gates)

    for failure in failures:
        print("FAIL " + failure)
    print(f"check_floorplan: {len(failures)} violations")
    return 1 if failures else 0


def check_chains(design):
    failures = []
    components = design["components"]
    scan_flops = {n for n, c in components.items() if c[0].startswith("SDFH")}
    spare_flops = {n for n in scan_flops if n.startswith(SPARE_PREFIX)}
    scan_flops -= spare_flops
    if not scan_flops:
        return ["scan: no scan flops"]
    driven_by = {}
    loads = {}
    port_net = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if inst == "PIN":
                port_net[pin] = net
            elif pin in ("QN", "Q", "Y"):
                driven_by[(inst, pin)] = net
            loads.setdefault(net, []).append((inst, pin))
    def sinks(net):
        found = []
        for inst, pin in loads.get(net, []):
            if pin == "A" and components.get(inst, ("",))[0].startswith(CHAIN_REPEATERS):
                found += sinks(driven_by.get((inst, "Y")))
            else:
                found.append((inst, pin))
        return found

    lengths = []
    seen = set()
    for chain in range(CHAIN_COUNT):
        net = port_net.get(f"scan_in[{chain}]")
        count = 0
        ends = []
        for _ in range(len(components)):
            ends = sinks(net)
            step = [(i, p) for i, p in ends if p == "SI"
                    or (p == "D" and components.get(i, ("",))[0].startswith("DLL"))]
            if not step:
                break
            inst, pin = step[0]
            if components[inst][0].startswith("DLL"):
                net = driven_by.get((inst, "Q"))
                continue
            count += 1
            seen.add(inst)
            net = driven_by.get((inst, "QN"))
        if f"scan_out[{chain}]" not in [p for i, p in ends if i == "PIN"]:
            failures.append(f"scan: chain {chain} does not end on scan_out[{chain}]")
        lengths.append(count)
    print(f"scan chains: {lengths}")
    if spare_flops:
        print(f"scan chains: {len(spare_flops)} spare flops ({SPARE_PREFIX}*) are off the chains, as planned")
    if max(lengths) - min(lengths) > 1:
        failures.append(f"scan: chain lengths {min(lengths)} to {max(lengths)} differ by more than one")
    if scan_flops - seen:
        failures.append(f"scan: {len(scan_flops - seen)} scan flops are on no chain")
    for name in sorted(seen & spare_flops):
        failures.append(f"scan: spare flop {name} is on a chain")
    return failures


def check_spares(design, sizes, pins, args, macro_clock_gates):
    failures = []
    components = design["components"]
    dbu = design["dbu"]

    mix = {}
    for entry in args.spare_mix.split():
        master, _, count = entry.partition(":")
        if not count.isdigit() or master in mix:
            return [f"spares: cannot read the mix entry {entry}"]
        mix[master] = int(count)
    for master in mix:
        if master not in sizes or master not in pins:
            failures.append(f"spares: no LEF view of {master} in the mix")
    if failures:
        return failures

    # Islands by instance name
    islands = {}
    for name, (master, x, y, orient) in components.items():
        if not name.startswith(SPARE_PREFIX):
            continue
        match = SPARE_NAME.match(name)
        if not match:
            failures.append(f"spares: {name} is not named spare_iNN_cKK")
            continue
        if int(match.group(2)) >= sum(mix.values()):
            failures.append(f"spares: {name} is numbered beyond the {sum(mix.values())} cells of an island")
        islands.setdefault(int(match.group(1)), []).append(name)
    if len(islands) < args.spare_islands:
        failures.append(f"spares: {len(islands)} islands where the plan gives at least {args.spare_islands}")
    elif sorted(islands) != list(range(len(islands))):
        failures.append(f"spares: islands numbered {min(islands):02d} to {max(islands):02d}, not 00 to {len(islands) - 1:02d}")

    # Mix of each island
    full = []
    by_master = {}
    for island, members in sorted(islands.items()):
        counts = {}
        for name in members:
            master = components[name][0]
            counts[master] = counts.get(master, 0) + 1
            by_master[master] = by_master.get(master, 0) + 1
        wrong = [f"{master} {counts.get(master, 0)} of {count}" for master, count in mix.items() if counts.get(master, 0) != count]
        wrong += [f"{master} {count} of 0" for master, count in counts.items() if master not in mix]
        if wrong:
            failures.append(f"spares: island {island:02d} holds {', '.join(wrong)}")
        else:
            full.append(island)

    # Ties and open outputs, of the spares that no patch has taken
    used = set()
    if args.spares_used:
        with open(args.spares_used) as handle:
            used = {line.split()[0] for line in handle if line.strip()}
        unknown = sorted(name for name in used if name not in components or not SPARE_NAME.match(name))
        if unknown:
            failures.append(f"spares: {len(unknown)} cells listed as used are no spares of this layout, first {unknown[0]}")
        print(f"spares: {len(used)} spares taken by a patch are not held to the ties")
    connections = {}
    spare_pins = {}
    for net, members in design["nets"].items():
        connections[net] = len(members)
        for inst, pin in members:
            if inst.startswith(SPARE_PREFIX):
                spare_pins[(inst, pin)] = net
    tied = 0
    for island, members in sorted(islands.items()):
        zero_cells = [name for name in members if components[name][0].startswith("TIELO")]
        if len(zero_cells) != 1:
            failures.append(f"spares: island {island:02d} has {len(zero_cells)} TIELO cells")
            continue
        island_faults = len(failures)
        zero_pins = [pin for pin, direction in pins.get(components[zero_cells[0]][0], {}).items() if direction == "OUTPUT"]
        zero_net = spare_pins.get((zero_cells[0], zero_pins[0])) if zero_pins else None
        if zero_net is None:
            failures.append(f"spares: the TIELO output of island {island:02d} is on no net")
        expected_loads = 1
        for name in sorted(members):
            if name in used:
                continue
            for pin, direction in sorted(pins.get(components[name][0], {}).items()):
                net = spare_pins.get((name, pin))
                if direction == "INPUT":
                    expected_loads += 1
                    if net is None or net != zero_net:
                        failures.append(f"spares: {name}/{pin} is on {net or 'no net'}, not on the island's TIELO net {zero_net}")
                elif name != zero_cells[0] and net is not None and connections[net] > 1:
                    failures.append(f"spares: output {name}/{pin} drives {net}")
        if zero_net is not None and connections[zero_net] != expected_loads:
            failures.append(f"spares: TIELO net {zero_net} of island {island:02d} has {connections[zero_net] - 1} loads "
                            f"where the island's spare inputs are {expected_loads - 1}")
        if len(failures) == island_faults:
            tied += 1

    # Reach of the full islands
    def centre(name):
        master, x, y, orient = components[name]
        width, height = sizes[master]
        return x / dbu + width / 2, y / dbu + height / 2
    centres = {}
    spread = (0.0, None)
    for island in full:
        points = [centre(name) for name in islands[island]]
        cx = sum(x for x, _ in points) / len(points)
        cy = sum(y for _, y in points) / len(points)
        centres[island] = (cx, cy)
        for name, (x, y) in zip(islands[island], points):
            if abs(x - cx) + abs(y - cy) > spread[0]:
                spread = (abs(x - cx) + abs(y - cy), name)
    reach = args.spare_reach_um
    worst = (-1.0, None, None)
    beyond = []
    alone = {}
    logic_area = 0.0
    for name, (master, x, y, orient) in components.items():
        if name.startswith(SPARE_PREFIX) or master not in sizes or master.startswith(NON_LOGIC_CELLS):
            continue
        if name in macro_clock_gates:
            continue
        logic_area += sizes[master][0] * sizes[master][1]
        x, y = centre(name)
        distances = {island: abs(x - cx) + abs(y - cy) for island, (cx, cy) in centres.items()}
        nearest = min(distances, key=distances.get) if distances else None
        distance = distances[nearest] if distances else float("inf")
        if distance > worst[0]:
            worst = (distance, name, nearest)
        if distance > reach:
            beyond.append(name)
        covering = [island for island, value in distances.items() if value <= reach]
        if len(covering) == 1:
            alone[covering[0]] = alone.get(covering[0], 0) + 1

    # Figures
    spare_area = sum(sizes[components[name][0]][0] * sizes[components[name][0]][1]
                     for members in islands.values() for name in members)
    cell_count = sum(by_master.values())
    print(f"spares: {len(islands)} islands, {len(full)} full, plan at least {args.spare_islands} islands of {sum(mix.values())} cells")
    listed = ", ".join(f"{master} {count}" for master, count in sorted(by_master.items()))
    print(f"spares: {cell_count} cells by master: {listed or 'none'}")
    print(f"spares: area {spare_area:.1f} um2, {100 * spare_area / logic_area:.2f}% of the logic cells' {logic_area:.0f} um2")
    if worst[1] is not None and worst[2] is not None:
        print(f"spares: largest distance {worst[0]:.1f} um at {worst[1]}, to island {worst[2]:02d}, reach {reach:g} um")
    if spread[1] is not None:
        print(f"spares: farthest island cell {spread[1]} at {spread[0]:.1f} um from its island's centre")
    if alone:
        island = max(alone, key=alone.get)
        print(f"spares: {sum(alone.values())} logic cells within reach of one full island only, most of island {island:02d} ({alone[island]})")
    print(f"spares: {tied} of {len(islands)} islands with every input on their TIELO net and every output open")

    if not full:
        failures.append("spares: no full island")
    elif beyond:
        failures.append(f"spares: {len(beyond)} logic cells farther than {reach:g} um from the centre of a full island, "
                        f"the farthest {worst[1]} at {worst[0]:.1f} um")
    return failures


if __name__ == "__main__":
    sys.exit(main())

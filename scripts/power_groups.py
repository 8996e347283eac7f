#!/usr/bin/env python3
# --------------------------------------------------------------------
# power_groups.py
# Workload power of a sign-off run by instance group
# --------------------------------------------------------------------

import argparse
import csv
import hashlib
import json
import os
import shlex
import subprocess
import sys
import tomllib
from collections import Counter, defaultdict
from fnmatch import fnmatchcase

TIMER_SCRIPT = "scripts/power_groups.tcl"
ROLES = ("macro", "register", "clock buffer", "clock gate", "physical", "logic")
GROUP_KEYS = {"name", "role", "cells", "names", "unit"}
TOP_UNIT = "top"


class PowerGroupsError(Exception):
    pass


def read_tsv(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def mw(watts):
    return watts * 1e3


# --------------------------------------------------------------------
# Configuration
# --------------------------------------------------------------------

def read_config(path, corner):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    for include in config.get("include", []):
        with open(include, "rb") as handle:
            included = tomllib.load(handle)
        for key, value in included.items():
            if key not in config:
                config[key] = value
            elif isinstance(value, list) and isinstance(config[key], list):
                config[key] = value + config[key]
            elif isinstance(value, dict) and isinstance(config[key], dict):
                config[key] = {**value, **config[key]}

    libraries = [entry["lib"] for entry in config.get("corner", []) if entry.get("name") == corner]
    if len(libraries) != 1 or not libraries[0]:
        raise PowerGroupsError(f"{path} has no Liberty list of corner {corner}")
    ports = [entry for entry in config.get("timing", {}).get("port", []) if "driver" in entry or "load_ff" in entry]
    if len(ports) != 1 or "driver" not in ports[0] or "load_ff" not in ports[0]:
        raise PowerGroupsError(f"{path} gives no single driver and load for the ports")
    macro_mw = config.get("power", {}).get("macro_mw", {})
    if not macro_mw:
        raise PowerGroupsError(f"{path} and its includes have no [power.macro_mw]")
    clocks = sorted({entry["name"] for entry in config.get("timing", {}).get("clock", [])})
    if not clocks:
        raise PowerGroupsError(f"{path} and its includes name no clock")
    return {
        "libraries": libraries[0],
        "driver": ports[0]["driver"],
        "load_pf": ports[0]["load_ff"] / 1000.0,
        "macros": {entry["name"] for entry in config.get("macro", [])},
        "macro_mw": macro_mw,
        "clocks": clocks,
    }


def read_groups(path):
    with open(path, "rb") as handle:
        grouping = tomllib.load(handle)
    groups = grouping.get("group", [])
    if not groups:
        raise PowerGroupsError(f"{path} defines no group")
    names = [group.get("name") for group in groups]
    for group in groups:
        unknown = set(group) - GROUP_KEYS
        if "name" not in group or unknown:
            raise PowerGroupsError(f"{path}: group {group.get('name', '?')} has no name or unknown keys {sorted(unknown)}")
        if "role" in group and group["role"] not in ROLES:
            raise PowerGroupsError(f"{path}: group {group['name']} has an unknown role {group['role']}")
        if len(group) == 1:
            raise PowerGroupsError(f"{path}: group {group['name']} has no condition")
    duplicates = [name for name, count in Counter(names).items() if count > 1]
    if duplicates:
        raise PowerGroupsError(f"{path}: groups listed twice: {', '.join(duplicates)}")
    hold_group = grouping.get("hold_group")
    if hold_group not in names:
        raise PowerGroupsError(f"{path}: hold_group {hold_group} is not a group")
    return groups, hold_group, grouping.get("scan_pin", "SI")


# --------------------------------------------------------------------
# Sign-off total
# --------------------------------------------------------------------

def check_total(signoff, config, tolerance_mw):
    instances = {row["instance"]: row for row in read_tsv(f"{signoff}/power/instances.tsv")}
    cell_total = sum(float(row["total_w"]) for row in instances.values())
    added = 0.0
    for row in instances.values():
        if row["cell"] in config["macros"]:
            if row["cell"] not in config["macro_mw"]:
                raise PowerGroupsError(f"macro {row['cell']} has no entry in [power.macro_mw]")
            added += config["macro_mw"][row["cell"]]

    with open(f"{signoff}/report.json") as handle:
        report = json.load(handle)
    try:
        reported = report["checks"]["power"]["figures"]["power_mw"]["value"]
    except (KeyError, TypeError):
        raise PowerGroupsError(f"{signoff}/report.json has no checks.power.figures.power_mw")
    total = mw(cell_total) + added
    print(f"sign-off total: {mw(cell_total):.3f} mW of instances + {added:.2f} mW added to macros = {total:.3f} mW, "
          f"report.json gives {reported:.3f} mW")
    if abs(total - reported) > tolerance_mw:
        raise PowerGroupsError(f"the instances and macro additions give {total:.3f} mW, "
                               f"{abs(total - reported):.3f} mW from report.json's {reported:.3f} mW")
    return instances, added, reported


# --------------------------------------------------------------------
# Timer
# --------------------------------------------------------------------

def file_digest(paths):
    digest = hashlib.sha256()
    for path in paths:
        digest.update(str(os.path.getsize(path)).encode())
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 24), b""):
                digest.update(block)
    return digest.hexdigest()


def run_timer(signoff, config, timer, work):
    inputs = [f"{signoff}/layout/final.odb", f"{signoff}/parasitics/TT.spef", f"{signoff}/activity/activity.tcl"]
    environment = {
        "SCHIO_POWER_LIBS": " ".join(config["libraries"]),
        "SCHIO_POWER_ODB": inputs[0],
        "SCHIO_POWER_SPEF": inputs[1],
        "SCHIO_POWER_ACTIVITY": inputs[2],
        "SCHIO_POWER_OUT": work,
        "SCHIO_POWER_DRIVER": config["driver"],
        "SCHIO_POWER_LOAD_PF": f"{config['load_pf']:.6f}",
    }
    missing = [path for path in config["libraries"] if not os.path.exists(path)]
    if missing:
        raise PowerGroupsError(f"Liberty file {missing[0]} is missing (the kit is derived by make build/kit/replacements.txt)")

    # The timer takes minutes, so its results are kept with a digest of the content of every input
    # and reused while none has changed, wherever the files lie.
    os.makedirs(work, exist_ok=True)
    stamp = hashlib.sha256((file_digest(inputs + config["libraries"] + [TIMER_SCRIPT]) + config["driver"] +
                            environment["SCHIO_POWER_LOAD_PF"]).encode()).hexdigest()
    stamp_path = f"{work}/stamp"
    log_path = f"{work}/timer.log"
    if os.path.exists(stamp_path) and open(stamp_path).read().strip() == stamp:
        print(f"timer: inputs unchanged, results of {work} reused")
    else:
        if os.path.exists(stamp_path):
            os.remove(stamp_path)
        command = shlex.split(timer) + [TIMER_SCRIPT]
        print(f"timer: {' '.join(command)}, log in {log_path}")
        with open(log_path, "w") as log:
            try:
                status = subprocess.run(command, env={**os.environ, **environment}, stdout=log,
                                        stderr=subprocess.STDOUT).returncode
            except OSError as error:
                raise PowerGroupsError(f"the timer did not start: {error}")
        text = open(log_path).read()
        failures = [line for line in text.splitlines() if line.startswith("POWER GROUPS FAIL")]
        if status != 0 or "POWER GROUPS TIMER DONE" not in text:
            detail = failures[0].split(": ", 1)[1] if failures else f"exit {status}, no completion line"
            raise PowerGroupsError(f"the timer failed: {detail}")
        with open(stamp_path, "w") as handle:
            handle.write(stamp + "\n")
    for line in open(log_path).read().splitlines():
        if line.startswith(("ACTIVITY", "REGISTERS")):
            print(f"timer: {line}")

    masters = {row["master"]: row for row in read_tsv(f"{work}/masters.tsv")}
    layout = {row["instance"]: row["master"] for row in read_tsv(f"{work}/layout.tsv")}
    connections = read_tsv(f"{work}/connections.tsv")
    registers = {row["instance"]: row for row in read_tsv(f"{work}/registers.tsv")}
    if not masters or not layout or not connections or not registers:
        raise PowerGroupsError(f"the timer's tables in {work} are empty")
    return masters, layout, connections, registers


def check_registers(registers, instances, tolerance):
    unnamed = [name for name in registers if name not in instances]
    if unnamed:
        raise PowerGroupsError(f"{len(unnamed)} registers of the timer are not in instances.tsv, first {unnamed[0]}")
    worst = (0.0, "")
    outside = []
    for name, row in registers.items():
        signoff = float(instances[name]["total_w"])
        timer = float(row["total_w"])
        difference = abs(timer - signoff) / signoff if signoff else (0.0 if timer == 0 else 1.0)
        worst = max(worst, (difference, name))
        if difference > tolerance:
            outside.append((difference, name, timer, signoff))
    timer_sum = sum(float(row["total_w"]) for row in registers.values())
    signoff_sum = sum(float(instances[name]["total_w"]) for name in registers)
    print(f"registers: {len(registers):,} timed, {mw(timer_sum):.3f} mW against the sign-off's {mw(signoff_sum):.3f} mW, "
          f"largest difference {100 * worst[0]:.1e}% ({worst[1]})")
    if outside:
        outside.sort(reverse=True)
        difference, name, timer, signoff = outside[0]
        raise PowerGroupsError(f"{len(outside)} registers differ from the sign-off by more than {100 * tolerance:g}%, "
                               f"first {name}: {timer * 1e6:.4f} uW against {signoff * 1e6:.4f} uW")


# --------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------

class Netlist:
    def __init__(self, layout, connections, masters):
        self.master = dict(layout)
        self.inputs = defaultdict(list)
        self.outputs = defaultdict(list)
        self.driver = {}
        self.loads = defaultdict(list)
        self.ports = {}
        for row in connections:
            name, master, pin, direction, net = (row["instance"], row["master"], row["pin"], row["direction"], row["net"])
            if master == "PORT":
                self.ports[name] = (direction, net)
                if direction == "INPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
                continue
            if direction == "OUTPUT":
                self.driver[net] = (name, pin)
                self.outputs[name].append((pin, net))
            else:
                self.inputs[name].append((pin, net))
                self.loads[net].append((name, pin))
        self.masters = masters


def clock_network(netlist, clocks, roles):
    """Buffers, inverters and gates reached from the clock ports, and the loads where the trace ends."""
    reached = set()
    ends = Counter()
    other = []
    pending = []
    for clock in clocks:
        if clock not in netlist.ports:
            raise PowerGroupsError(f"the layout has no clock port {clock}")
        pending.append(netlist.ports[clock][1])
    seen_nets = set()
    while pending:
        net = pending.pop()
        if net in seen_nets:
            continue
        seen_nets.add(net)
        for name, pin in netlist.loads[net]:
            if name in netlist.ports:
                other.append((name, pin))
                continue
            master = netlist.masters[netlist.master[name]]
            through = master["buffer"] == "1" or master["inverter"] == "1"
            through = through or (roles.get(name) == "clock gate" and pin in master["clock_pins"].split(","))
            if through:
                reached.add(name)
                pending.extend(net for _, net in netlist.outputs[name])
            elif pin == master["register_clock"]:
                ends["register clock pins"] += 1
            elif pin in master["clock_pins"].split(","):
                ends["macro clock pins"] += 1
            else:
                other.append((name, pin))
    return reached, ends, other


def spread_units(unit, neighbours):
    """Give each cell next to the frontier the unit most of its neighbours have, one stage at a time."""
    frontier = list(unit)
    while frontier:
        votes = defaultdict(Counter)
        for name in frontier:
            for other in neighbours(name):
                if other not in unit:
                    votes[other][unit[name]] += 1
        frontier = []
        for name, counts in votes.items():
            unit[name] = sorted(counts.items(), key=lambda item: (-item[1], item[0]))[0][0]
            frontier.append(name)


def assign_units(netlist, names):
    """Unit of every instance: its own hierarchy, else that of the nearest load or driver that has one."""
    unit = {name: name.split(".", 1)[0] for name in names if "." in name}

    def drivers(name):
        for _, net in netlist.inputs[name]:
            driver = netlist.driver.get(net)
            if driver and driver[0] in netlist.master:
                yield driver[0]

    def loads(name):
        for _, net in netlist.outputs[name]:
            for load, _ in netlist.loads[net]:
                if load in netlist.master:
                    yield load

    # Backwards from the loads first, so that a cell belongs to the unit that it feeds. Cells that
    # feed only ports or nothing then take the unit of their drivers.
    spread_units(unit, drivers)
    spread_units(unit, loads)
    for name in names:
        unit.setdefault(name, TOP_UNIT)
    return unit


# --------------------------------------------------------------------
# Groups
# --------------------------------------------------------------------

def classify(instances, netlist, config, groups, clocks):
    roles = {}
    for name, row in instances.items():
        master = netlist.masters.get(row["cell"])
        if master is None:
            raise PowerGroupsError(f"master {row['cell']} of {name} is not in the timer's master table")
        if row["cell"] in config["macros"]:
            roles[name] = "macro"
        elif master["liberty"] == "0":
            roles[name] = "physical"
        elif master["register_clock"]:
            roles[name] = "register"
        elif master["clock_pins"]:
            roles[name] = "clock gate"
        else:
            roles[name] = "logic"
    reached, ends, other = clock_network(netlist, clocks, roles)
    for name in reached:
        if roles[name] == "logic":
            roles[name] = "clock buffer"
    units = assign_units(netlist, list(instances))

    membership = {}
    counts = Counter()
    unclassified = []
    for name, row in instances.items():
        for group in groups:
            if "role" in group and roles[name] != group["role"]:
                continue
            if "cells" in group and not any(fnmatchcase(row["cell"], pattern) for pattern in group["cells"]):
                continue
            if "names" in group and not any(fnmatchcase(name, pattern) for pattern in group["names"]):
                continue
            if "unit" in group and units[name] != group["unit"]:
                continue
            membership[name] = group["name"]
            counts[group["name"]] += 1
            break
        else:
            unclassified.append(name)
    if unclassified:
        example = unclassified[0]
        raise PowerGroupsError(f"{len(unclassified)} instances fall in no group, first {example} "
                               f"({instances[example]['cell']}, role {roles[example]}, unit {units[example]})")
    empty = [group["name"] for group in groups if not counts[group["name"]]]
    if empty:
        raise PowerGroupsError(f"groups that match no instance: {', '.join(empty)}")
    return membership, roles, units, ends, other


def group_rows(groups, membership, instances, registers, masters, added_mw):
    """Rows of name, count, internal, switching, leakage, total (mW), area (um2) and macro flag."""
    members = defaultdict(list)
    for name, group in membership.items():
        members[group].append(name)
    rows = []
    for group in groups:
        names = members[group["name"]]
        internal, switching, leakage = (sum(float(instances[name][column]) for name in names)
                                        for column in ("internal_w", "switching_w", "leakage_w"))
        area = sum(float(masters[instances[name]["cell"]]["area_um2"]) for name in names)
        if group.get("role") == "register":
            # The clock pin part is the timer's figure with every other register pin quiet, and
            # the register's leakage stays with its data.
            clock_internal, clock_switching = (sum(float(registers[name][column]) for name in names)
                                               for column in ("clock_internal_w", "clock_switching_w"))
            rows.append([f"{group['name']}, clock pins", len(names), mw(clock_internal), mw(clock_switching), None,
                         mw(clock_internal + clock_switching), None, False])
            rows.append([f"{group['name']}, data", len(names), mw(internal - clock_internal),
                         mw(switching - clock_switching), mw(leakage),
                         mw(internal + switching + leakage - clock_internal - clock_switching), area, False])
        elif group.get("role") == "macro":
            rows.append([f"{group['name']}, Liberty power", len(names), mw(internal), mw(switching), mw(leakage),
                         mw(internal + switching + leakage), area, True])
            rows.append([f"{group['name']}, fixed addition of the limits", len(names), None, None, None, added_mw,
                         None, True])
        else:
            rows.append([group["name"], len(names), mw(internal), mw(switching), mw(leakage),
                         mw(internal + switching + leakage), area, False])
    return rows


def total_rows(rows, instances, masters, config):
    """Standard cells, total and leakage rows below the groups."""
    def column(index, selected):
        return sum(row[index] or 0.0 for row in selected)

    cells = [row for row in rows if not row[7]]
    macro_count = sum(1 for row in instances.values() if row["cell"] in config["macros"])
    area = {name: float(masters[row["cell"]]["area_um2"]) for name, row in instances.items()}
    cell_area = sum(value for name, value in area.items() if instances[name]["cell"] not in config["macros"])
    return [
        ["standard cells", len(instances) - macro_count, column(2, cells), column(3, cells), column(4, cells),
         column(5, cells), cell_area, False],
        ["total", len(instances), column(2, rows), column(3, rows), column(4, rows), column(5, rows),
         sum(area.values()), False],
        ["leakage, all instances", len(instances), None, None, column(4, rows), column(4, rows), None, False],
    ]


# --------------------------------------------------------------------
# Hold buffers
# --------------------------------------------------------------------

def hold_ends(hold_names, netlist, roles, scan_pin):
    """Kinds of pin that each hold buffer reaches, directly or through other hold buffers."""
    hold = set(hold_names)
    ends = {}

    def reach(name):
        if name not in ends:
            ends[name] = set()
            found = set()
            for _, net in netlist.outputs[name]:
                for load, pin in netlist.loads[net]:
                    if load in hold:
                        found |= reach(load)
                    elif load in netlist.ports:
                        found.add("port")
                    elif roles[load] == "register":
                        found.add("scan input" if pin == scan_pin else "other register pin")
                    elif roles[load] == "macro":
                        found.add("macro pin")
                    else:
                        found.add("other cell")
            ends[name] = found
        return ends[name]

    for name in hold:
        reach(name)
    return ends


# --------------------------------------------------------------------
# Output
# --------------------------------------------------------------------

def fmt(value, digits=3):
    return "-" if value is None else f"{value:,.{digits}f}"


def write_table(rows, out, source, reported, notes):
    header = ("Group", "Count", "Internal", "Switching", "Leakage", "Total", "Area")
    units = ("", "", "mW", "mW", "mW", "mW", "um2")
    widths = (40, 9, 10, 11, 10, 10, 12)

    def line(cells):
        return cells[0].ljust(widths[0]) + "".join(cell.rjust(width) for cell, width in zip(cells[1:], widths[1:]))

    rule = "-" * sum(widths)
    text = [f"Workload power by group at TT, from {source}", f"report.json power_mw: {reported:.3f} mW", "",
            line(header), line(units), rule]
    for name, count, internal, switching, leakage, total, area, _ in rows:
        if name == "standard cells":
            text.append(rule)
        text.append(line((name, f"{count:,}", fmt(internal), fmt(switching), fmt(leakage), fmt(total), fmt(area, 1))))
    text.append(rule)
    text.extend(notes)
    output = "\n".join(text) + "\n"
    with open(f"{out}/TABLE.txt", "w") as handle:
        handle.write(output)
    print(output, end="")

    with open(f"{out}/groups.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["group", "count", "internal_mw", "switching_mw", "leakage_mw", "total_mw", "area_um2"])
        for name, count, *values, _ in rows:
            writer.writerow([name, count] + ["" if value is None else f"{value:.6f}" for value in values])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff", nargs="?", default="build/signoff/schio-fast")
    parser.add_argument("--config", default="signoff/schio_fast.toml")
    parser.add_argument("--groups", default="scripts/power_groups.toml")
    parser.add_argument("--corner", default="TT")
    parser.add_argument("--timer", required=True, help="command line that runs an OpenROAD Tcl script")
    parser.add_argument("--out", default="build/power_groups")
    parser.add_argument("--work", help="folder of the timer's results (default OUT/timer)")
    parser.add_argument("--total-tolerance-mw", type=float, default=0.01)
    parser.add_argument("--register-tolerance", type=float, default=0.01)
    args = parser.parse_args()
    work = args.work or f"{args.out}/timer"

    try:
        required = ["power/instances.tsv", "activity/activity.tcl", "layout/final.odb", "parasitics/TT.spef", "report.json"]
        for path in required:
            if not os.path.isfile(f"{args.signoff}/{path}"):
                raise PowerGroupsError(f"{args.signoff}/{path} is missing")
        config = read_config(args.config, args.corner)
        groups, hold_group, scan_pin = read_groups(args.groups)
        instances, added_mw, reported = check_total(args.signoff, config, args.total_tolerance_mw)

        masters, layout, connections, registers = run_timer(args.signoff, config, args.timer, work)
        check_registers(registers, instances, args.register_tolerance)
        netlist = Netlist(layout, connections, masters)
        layout_names = set(netlist.master)
        if layout_names != set(instances):
            only_layout = sorted(layout_names - set(instances))
            only_signoff = sorted(set(instances) - layout_names)
            raise PowerGroupsError(f"{len(only_layout)} instances of the layout are not in instances.tsv "
                                   f"and {len(only_signoff)} the other way, first {(only_layout + only_signoff)[0]}")
        print(f"names: the layout's {len(layout_names):,} instances are those of instances.tsv")

        membership, roles, units, clock_ends, clock_other = classify(instances, netlist, config, groups, config["clocks"])
        rows = group_rows(groups, membership, instances, registers, masters, added_mw)
        rows += total_rows(rows, instances, masters, config)
        total = rows[-2][5]
        if abs(total - reported) > args.total_tolerance_mw:
            raise PowerGroupsError(f"the groups add up to {total:.3f} mW, not {reported:.3f} mW")
    except (PowerGroupsError, OSError, KeyError, ValueError) as error:
        print(f"POWER GROUPS FAIL: {error}")
        return 1

    # Macros
    notes = []
    for master in sorted(config["macros"]):
        names = [name for name, row in instances.items() if row["cell"] == master]
        if names:
            liberty = sum(float(instances[name]["total_w"]) for name in names)
            notes.append(f"{master}: {len(names)} instances, {mw(liberty):.3f} mW Liberty power, "
                         f"{len(names) * config['macro_mw'][master]:.2f} mW fixed addition")

    # Clock network
    clock_rows = [row for row in rows if row[0] in ("clock tree buffers and inverters", "clock gates", "registers, clock pins")]
    notes.append(f"clock network: {sum(row[5] for row in clock_rows):.3f} mW in "
                 + ", ".join(f"{row[0]} ({row[5]:.3f})" for row in clock_rows))
    clock_by_unit = defaultdict(lambda: [0, 0.0])
    for name, row in registers.items():
        clock_by_unit[units[name]][0] += 1
        clock_by_unit[units[name]][1] += float(row["clock_internal_w"]) + float(row["clock_switching_w"])
    notes.append("register clock pins by unit: " + ", ".join(
        f"{unit} {mw(power):.3f} ({count:,})"
        for unit, (count, power) in sorted(clock_by_unit.items(), key=lambda item: -item[1][1])))
    notes.append(f"clock trace from {', '.join(config['clocks'])}: "
                 + ", ".join(f"{count:,} {kind}" for kind, count in sorted(clock_ends.items()))
                 + f", {len(clock_other)} other loads on clock nets")
    for name, pin in clock_other[:5]:
        notes.append(f"  clock net load outside the tree: {name}/{pin}")

    # Hold buffers
    hold_names = [name for name, group in membership.items() if group == hold_group]
    ends = hold_ends(hold_names, netlist, roles, scan_pin)
    hold_power = sum(float(instances[name]["total_w"]) for name in hold_names)
    hold_area = sum(float(masters[instances[name]["cell"]]["area_um2"]) for name in hold_names)
    kinds = Counter(kind for name in hold_names for kind in ends[name])
    scan = [name for name in hold_names if "scan input" in ends[name]]
    only_scan = [name for name in scan if ends[name] == {"scan input"}]
    notes.append(f"{hold_group}: {len(hold_names):,} cells, {hold_area:,.1f} um2, {mw(hold_power):.3f} mW")
    for label, names in ((f"drive a scan input ({scan_pin}) directly or through other hold buffers", scan),
                         ("drive scan inputs and nothing else", only_scan)):
        notes.append(f"  {len(names):,} {label}: "
                     f"{sum(float(masters[instances[name]['cell']]['area_um2']) for name in names):,.1f} um2, "
                     f"{mw(sum(float(instances[name]['total_w']) for name in names)):.3f} mW")
    notes.append("  ends reached by the hold buffers: " + ", ".join(f"{kind} {count:,}" for kind, count in sorted(kinds.items())))

    os.makedirs(args.out, exist_ok=True)
    write_table(rows, args.out, os.path.abspath(args.signoff), reported, notes)
    with open(f"{args.out}/instances.tsv", "w") as handle:
        handle.write("instance\tgroup\tunit\n")
        for name in sorted(membership):
            handle.write(f"{name}\t{membership[name]}\t{units[name]}\n")
    print(f"POWER GROUPS PASS: {len(instances):,} instances in {len(groups)} groups, {total:.3f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())

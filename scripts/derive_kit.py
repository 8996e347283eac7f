#!/usr/bin/env python3
# --------------------------------------------------------------------
# derive_kit.py
# Updated ASAP7 kit derived from the installed one
# --------------------------------------------------------------------

import argparse
import gzip
import hashlib
import json
import os
import re
import shutil
import sys

# --------------------------------------------------------------------
# Update rules
# --------------------------------------------------------------------

CAP_SCALE = 1.15
SCALED_LAYERS = ["M1", "M2", "M3", "M4", "M5"]
SCALED_RCX_LEVELS = [1, 2, 3, 4, 5]
BUFFER_FAMILIES = ["BUF", "INV", "CKINVDC", "HB"]
BANNED_SIZES = 2

TECH_LEF = "asap7_tech_1x_201209.lef"
CELL_LEF = re.compile(r"^asap7sc7p5t_.*\.lef$")
CELL_LIB = re.compile(r"^asap7sc7p5t_(?P<group>[A-Za-z0-9]+)_(?P<vt>LVT|RVT|SLVT|SRAM)_(?P<corner>[A-Z]+)_nldm_.*\.lib(\.gz)?$")
COPIED_DIRS = ["KLayout", "gds"]
RELATIVE_TOLERANCE = 1e-6

CELL_NAME = re.compile(r"^(?P<family>[A-Z0-9]+?)(?P<prefix>\d*)x(?P<whole>\d*)(?:p(?P<fraction>\d+))?(?P<suffix>f|DC)?_ASAP7_75t_(?P<vt>L|R|SL|SRAM)$")
LIB_CELL = re.compile(r"^[ \t]*cell[ \t]*\([ \t]*\"?(?P<name>[A-Za-z0-9_]+)\"?[ \t]*\)[ \t]*\{", re.M)
LIB_NAME = re.compile(r"^[ \t]*library[ \t]*\([ \t]*\"?(?P<name>[A-Za-z0-9_]+)\"?[ \t]*\)", re.M)
LIB_TOKEN = re.compile(r"\"(?:[^\"\\]|\\.)*\"|/\*.*?\*/|[{}]", re.S)
LEF_MACRO = re.compile(r"^MACRO[ \t]+(?P<name>\S+)[^\n]*\n.*?^END[ \t]+(?P=name)[ \t]*\n", re.M | re.S)
SEQUENTIAL_BODY = re.compile(r"^\s*(ff|ff_bank|latch|latch_bank)\s*\(|clock_gating_integrated_cell", re.M)
SEQUENTIAL_NAME = re.compile(r"^(DF|SDF|DHL|DLL|ICG)[A-Za-z0-9]*_ASAP7_75t_SL$")


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def write_text(path, text):
    if path.endswith(".gz"):
        with gzip.open(path, "wt", compresslevel=6) as handle:
            handle.write(text)
    else:
        with open(path, "w") as handle:
            handle.write(text)


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# --------------------------------------------------------------------
# Liberty cells
# --------------------------------------------------------------------

def cell_spans(text):
    """Start, end and name of every cell group, with braces matched outside strings and comments."""
    spans = []
    for match in LIB_CELL.finditer(text):
        depth = 0
        for token in LIB_TOKEN.finditer(text, match.end() - 1):
            value = token.group(0)
            if value == "{":
                depth += 1
            elif value == "}":
                depth -= 1
                if depth == 0:
                    end = token.end()
                    if text.startswith("\n", end):
                        end += 1
                    spans.append((match.start(), end, match.group("name")))
                    break
        else:
            raise ValueError(f"unbalanced cell group {match.group('name')}")
    return spans


def drive_strength(name):
    """Drive of a buffer or inverter, from its xN, xNf or xNpM suffix, with the HB delay index as a tie-break."""
    match = CELL_NAME.match(name)
    if not match or match.group("family") not in BUFFER_FAMILIES:
        return None
    whole = match.group("whole") or "0"
    fraction = match.group("fraction") or "0"
    strength = float(f"{whole}.{fraction}")
    prefix = int(match.group("prefix") or 0)
    return match.group("family"), match.group("vt"), (strength, prefix)


def sequential_library(file_name):
    match = CELL_LIB.match(file_name)
    return bool(match) and (match.group("group") == "SEQ" or match.group("group").startswith("DF"))


def banned_cells(platform):
    """Every SLVT sequential cell, and the two largest drive strengths of each buffer and inverter family in every Vt."""
    lib_dir = os.path.join(platform, "lib", "NLDM")
    sequential = set()
    families = {}
    for file_name in sorted(os.listdir(lib_dir)):
        match = CELL_LIB.match(file_name)
        if not match:
            continue
        text = read_text(os.path.join(lib_dir, file_name))
        if match.group("vt") == "SLVT":
            for start, end, name in cell_spans(text):
                if sequential_library(file_name) or SEQUENTIAL_BODY.search(text, start, end):
                    sequential.add(name)
        for name in LIB_CELL.findall(text):
            strength = drive_strength(name)
            if strength:
                family, vt, size = strength
                families.setdefault((family, vt), {})[name] = size
    # Some SLVT flops have a LEF view and no Liberty.
    lef_dir = os.path.join(platform, "lef")
    for file_name in sorted(os.listdir(lef_dir)):
        if CELL_LEF.match(file_name):
            macros = re.findall(r"^MACRO[ \t]+(\S+)", read_text(os.path.join(lef_dir, file_name)), re.M)
            sequential.update(name for name in macros if SEQUENTIAL_NAME.match(name))

    sizes = set()
    for (family, vt), members in families.items():
        largest = sorted(set(members.values()), reverse=True)[:BANNED_SIZES]
        sizes.update(name for name, size in members.items() if size in largest)
    return sorted(sequential), sorted(sizes), families


def replacements(sequential, sizes, families, lib_cells):
    """Nearest allowed master of the same function for every banned cell."""
    banned = set(sequential) | set(sizes)
    table = {}
    for name in sequential:
        lvt = name[: -len("_SL")] + "_L"
        if lvt in lib_cells:
            table[name] = lvt
    for (family, vt), members in families.items():
        for name in members:
            if name not in sizes:
                continue
            suffix = CELL_NAME.match(name).group("suffix")
            allowed = [(size, CELL_NAME.match(other).group("suffix") == suffix, other)
                       for other, size in members.items() if other not in banned and size < members[name]]
            if allowed:
                table[name] = max(allowed)[2]
    return table


# --------------------------------------------------------------------
# Capacitance scaling
# --------------------------------------------------------------------

def scale_setrc(text, scale):
    pattern = re.compile(r"^(set_layer_rc\s+-layer\s+(\S+)\s.*-capacitance\s+)(\S+)", re.M)

    def replace(match):
        if match.group(2) not in SCALED_LAYERS:
            return match.group(0)
        return match.group(1) + f"{float(match.group(3)) * scale:.9g}"
    return pattern.sub(replace, text)


def setrc_values(text):
    pattern = re.compile(r"^set_layer_rc\s+-layer\s+(\S+)\s.*-resistance\s+(\S+)\s+-capacitance\s+(\S+)", re.M)
    return {layer: (float(resistance), float(capacitance)) for layer, resistance, capacitance in pattern.findall(text)}


def scale_tech_lef(text, scale):
    """CAPACITANCE CPERSQDIST and EDGECAPACITANCE inside the LAYER blocks of M1 to M5."""
    scaled = []
    pattern = re.compile(r"^(LAYER[ \t]+(\S+)[ \t]*\n.*?^END[ \t]+\2[ \t]*\n)", re.M | re.S)
    value = re.compile(r"^(\s*(?:CAPACITANCE\s+CPERSQDIST|EDGECAPACITANCE)\s+)([0-9.eE+-]+)", re.M)

    def replace_layer(match):
        if match.group(2) not in SCALED_LAYERS:
            return match.group(0)

        def replace_value(inner):
            scaled.append((match.group(2), inner.group(1).split()[0], float(inner.group(2))))
            return inner.group(1) + f"{float(inner.group(2)) * scale:.9g}"
        return value.sub(replace_value, match.group(0))
    return pattern.sub(replace_layer, text), scaled


def tech_lef_values(text):
    values = {}
    pattern = re.compile(r"^LAYER[ \t]+(\S+)[ \t]*\n(.*?)^END[ \t]+\1[ \t]*\n", re.M | re.S)
    value = re.compile(r"^\s*(CAPACITANCE\s+CPERSQDIST|EDGECAPACITANCE)\s+([0-9.eE+-]+)", re.M)
    for layer, body in pattern.findall(text):
        for keyword, number in value.findall(body):
            values[(layer, keyword.split()[0])] = float(number)
    return values


def rcx_tables(text):
    """(level, table line, row index, values) of every DIST row, with its table's header."""
    rows = []
    level = None
    kind = None
    header = None
    for number, line in enumerate(text.splitlines()):
        fields = line.split()
        if len(fields) >= 3 and fields[0] == "Metal":
            level = int(fields[1])
            kind = fields[2]
            header = line.strip()
        elif fields and fields[0] in ("DIST", "END", "WIDTH") or not fields:
            continue
        elif level is not None and len(fields) == 4:
            try:
                rows.append((number, level, kind, header, [float(field) for field in fields]))
            except ValueError:
                continue
    return rows


def scale_rcx(text, scale):
    """Coupling and fringe columns of the capacitance tables of levels 1 to 5; resistance tables stay."""
    lines = text.splitlines(keepends=True)
    changed = 0
    for number, level, kind, header, values in rcx_tables(text):
        if level not in SCALED_RCX_LEVELS or kind == "RESOVER":
            continue
        coupling, fringe = values[1], values[2]
        fields = lines[number].split()
        fields[1] = f"{coupling * scale:.9g}" if coupling else fields[1]
        fields[2] = f"{fringe * scale:.9g}" if fringe else fields[2]
        lines[number] = " ".join(fields) + "\n"
        changed += 1
    return "".join(lines), changed


# --------------------------------------------------------------------
# Kit derivation
# --------------------------------------------------------------------

def derive(platform, out_dir):
    sequential, sizes, families = banned_cells(platform)
    banned = set(sequential) | set(sizes)
    lib_cells = set()
    manifest = {"source": platform, "capacitance_scale": CAP_SCALE, "scaled_layers": SCALED_LAYERS,
                "banned_sequential": sequential, "banned_drive": sizes, "files": {}}

    for folder in COPIED_DIRS:
        target = os.path.join(out_dir, folder)
        if os.path.isdir(target):
            shutil.rmtree(target)
        shutil.copytree(os.path.join(platform, folder), target)
        manifest["files"][folder + "/"] = {"action": "copied"}

    # Liberty
    retired_lib_dir = os.path.join(out_dir, "retired", "lib")
    if os.path.isdir(retired_lib_dir):
        shutil.rmtree(retired_lib_dir)
    os.makedirs(retired_lib_dir)
    lib_source = os.path.join(platform, "lib", "NLDM")
    lib_target = os.path.join(out_dir, "lib", "NLDM")
    os.makedirs(lib_target, exist_ok=True)
    for file_name in sorted(os.listdir(lib_source)):
        source = os.path.join(lib_source, file_name)
        target = os.path.join(lib_target, file_name)
        if not CELL_LIB.match(file_name):
            shutil.copyfile(source, target)
            manifest["files"]["lib/NLDM/" + file_name] = {"action": "copied"}
            continue
        text = read_text(source)
        lib_cells.update(LIB_CELL.findall(text))
        if not banned & set(LIB_CELL.findall(text)):
            shutil.copyfile(source, target)
            manifest["files"]["lib/NLDM/" + file_name] = {"action": "copied"}
            continue
        removed = []
        kept = []
        retired_cells = []
        position = 0
        spans = cell_spans(text)
        for start, end, name in spans:
            if name in banned:
                kept.append(text[position:start])
                retired_cells.append(text[start:end])
                position = end
                removed.append(name)
        kept.append(text[position:])
        write_text(target, "".join(kept))
        manifest["files"]["lib/NLDM/" + file_name] = {"action": "cells removed", "cells": removed,
                                                      "source_sha256": file_digest(source)}

        # The removed cells keep their library's header under a name of their own, so that a
        # reader of the frozen netlist can load them beside the updated library.
        header = LIB_NAME.sub(lambda match: match.group(0).replace(match.group("name"), match.group("name") + "_retired"),
                              text[:spans[0][0]], count=1)
        retired_name = re.sub(r"\.gz$", "", file_name)
        write_text(os.path.join(out_dir, "retired", "lib", retired_name), header + "".join(retired_cells) + "}\n")
        manifest["files"]["retired/lib/" + retired_name] = {"action": "removed cells, for reading the frozen netlist",
                                                            "cells": removed}

    # LEF
    lef_source = os.path.join(platform, "lef")
    lef_target = os.path.join(out_dir, "lef")
    os.makedirs(lef_target, exist_ok=True)
    retired = []
    for file_name in sorted(os.listdir(lef_source)):
        source = os.path.join(lef_source, file_name)
        target = os.path.join(lef_target, file_name)
        text = read_text(source)
        if file_name == TECH_LEF:
            scaled_text, scaled = scale_tech_lef(text, CAP_SCALE)
            write_text(target, scaled_text)
            manifest["files"]["lef/" + file_name] = {
                "action": "capacitance scaled" if scaled else "copied, no capacitance on M1 to M5",
                "values": [[layer, keyword, value, value * CAP_SCALE] for layer, keyword, value in scaled]}
            continue
        removed = []
        if CELL_LEF.match(file_name):
            def drop(match):
                if match.group("name") in banned:
                    removed.append(match.group("name"))
                    retired.append(match.group(0))
                    return ""
                return match.group(0)
            text = LEF_MACRO.sub(drop, text)
        write_text(target, text)
        manifest["files"]["lef/" + file_name] = {"action": "macros removed", "cells": removed} if removed else {"action": "copied"}

    # The removed views stay apart from the kit, so that the frozen layout, which still places
    # banned cells, can be read for comparison.
    retired_dir = os.path.join(out_dir, "retired")
    os.makedirs(retired_dir, exist_ok=True)
    write_text(os.path.join(retired_dir, "asap7sc7p5t_retired.lef"),
               'VERSION 5.8 ;\nBUSBITCHARS "[]" ;\nDIVIDERCHAR "/" ;\n\n' + "\n".join(retired) + "\nEND LIBRARY\n")
    manifest["files"]["retired/asap7sc7p5t_retired.lef"] = {"action": "removed macros, for reading the frozen layout",
                                                           "count": len(retired)}

    # Router layer RC
    source = os.path.join(platform, "setRC.tcl")
    original = setrc_values(read_text(source))
    write_text(os.path.join(out_dir, "setRC.tcl"), scale_setrc(read_text(source), CAP_SCALE))
    manifest["files"]["setRC.tcl"] = {"action": "capacitance scaled",
                                      "values": [[layer, original[layer][1], original[layer][1] * CAP_SCALE]
                                                 for layer in SCALED_LAYERS]}

    # Extraction rules
    source = os.path.join(platform, "rcx_patterns.rules")
    scaled_text, rows = scale_rcx(read_text(source), CAP_SCALE)
    write_text(os.path.join(out_dir, "rcx_patterns.rules"), scaled_text)
    manifest["files"]["rcx_patterns.rules"] = {"action": "capacitance scaled",
                                               "levels": SCALED_RCX_LEVELS, "rows": rows}

    manifest["replacements"] = replacements(sequential, sizes, families, lib_cells)
    with open(os.path.join(out_dir, "manifest.json"), "w") as handle:
        json.dump(manifest, handle, indent=1)
    return manifest


# --------------------------------------------------------------------
# Kit check
# --------------------------------------------------------------------

def close(value, expected):
    return abs(value - expected) <= RELATIVE_TOLERANCE * max(abs(expected), 1e-30)


def check(platform, kit):
    """The kit against the installed one, rule by rule. Returns the list of faults."""
    faults = []
    sequential, sizes, _ = banned_cells(platform)
    banned = set(sequential) | set(sizes)

    # Liberty and LEF cells
    for folder, pattern, finder in (("lib/NLDM", CELL_LIB, lambda text: LIB_CELL.findall(text)),
                                    ("lef", CELL_LEF, lambda text: re.findall(r"^MACRO[ \t]+(\S+)", text, re.M))):
        for file_name in sorted(os.listdir(os.path.join(platform, folder))):
            if not pattern.match(file_name):
                continue
            path = os.path.join(kit, folder, file_name)
            if not os.path.exists(path):
                faults.append(f"{folder}/{file_name} is missing")
                continue
            expected = [name for name in finder(read_text(os.path.join(platform, folder, file_name))) if name not in banned]
            present = finder(read_text(path))
            left = sorted(set(present) & banned)
            lost = sorted(set(expected) - set(present))
            if left:
                faults.append(f"{folder}/{file_name} still holds {len(left)} banned cells ({' '.join(left[:4])})")
            if lost:
                faults.append(f"{folder}/{file_name} lost {len(lost)} allowed cells ({' '.join(lost[:4])})")

    # Technology LEF
    original = tech_lef_values(read_text(os.path.join(platform, "lef", TECH_LEF)))
    derived = tech_lef_values(read_text(os.path.join(kit, "lef", TECH_LEF)))
    for key, value in original.items():
        scale = CAP_SCALE if key[0] in SCALED_LAYERS else 1.0
        if key not in derived or not close(derived[key], value * scale):
            faults.append(f"technology LEF {key[0]} {key[1]} is {derived.get(key)}, expected {value * scale:.6g}")

    # Router layer RC
    original = setrc_values(read_text(os.path.join(platform, "setRC.tcl")))
    derived = setrc_values(read_text(os.path.join(kit, "setRC.tcl")))
    for layer, (resistance, capacitance) in original.items():
        scale = CAP_SCALE if layer in SCALED_LAYERS else 1.0
        got = derived.get(layer)
        if got is None or not close(got[1], capacitance * scale) or not close(got[0], resistance):
            faults.append(f"setRC.tcl {layer} is {got}, expected resistance {resistance:.6g} capacitance {capacitance * scale:.6g}")

    # Extraction rules
    original = rcx_tables(read_text(os.path.join(platform, "rcx_patterns.rules")))
    derived = rcx_tables(read_text(os.path.join(kit, "rcx_patterns.rules")))
    if len(original) != len(derived):
        faults.append(f"rcx_patterns.rules has {len(derived)} table rows, expected {len(original)}")
    else:
        wrong = []
        for (_, level, kind, header, values), (_, _, _, _, got) in zip(original, derived):
            scale = CAP_SCALE if level in SCALED_RCX_LEVELS and kind != "RESOVER" else 1.0
            expected = [values[0], values[1] * scale, values[2] * scale, values[3]]
            if not all(close(a, b) for a, b in zip(got, expected)):
                wrong.append(header)
        if wrong:
            faults.append(f"rcx_patterns.rules has {len(wrong)} rows off the scaled values, first in '{wrong[0]}'")

    if not os.path.exists(os.path.join(kit, "manifest.json")):
        faults.append("manifest.json is missing")
    return faults


# --------------------------------------------------------------------
# Main
# --------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--out", default="build/kit")
    parser.add_argument("--check", action="store_true", help="check an existing kit in --out")
    args = parser.parse_args()

    if args.check:
        faults = check(args.platform, args.out)
        for fault in faults:
            print(f"KIT CHECK FAIL: {fault}")
        if faults:
            return 1
        print(f"KIT CHECK PASS: {args.out}")
        return 0

    os.makedirs(args.out, exist_ok=True)
    manifest = derive(args.platform, args.out)
    print(f"banned sequential cells ({len(manifest['banned_sequential'])}): {' '.join(manifest['banned_sequential'])}")
    print(f"banned drive strengths ({len(manifest['banned_drive'])}): {' '.join(manifest['banned_drive'])}")
    for name, entry in manifest["files"].items():
        if entry["action"] != "copied":
            detail = entry.get("rows", entry.get("count", len(entry.get("cells", entry.get("values", [])))))
            print(f"{name}: {entry['action']} ({detail})")
    with open(os.path.join(args.out, "banned.txt"), "w") as handle:
        handle.write("\n".join(manifest["banned_sequential"] + manifest["banned_drive"]) + "\n")
    with open(os.path.join(args.out, "replacements.txt"), "w") as handle:
        for name, replacement in sorted(manifest["replacements"].items()):
            handle.write(f"{name} {replacement}\n")
    unmatched = sorted(set(manifest["banned_sequential"] + manifest["banned_drive"]) - set(manifest["replacements"]))
    print(f"banned cells without a replacement ({len(unmatched)}): {' '.join(unmatched)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

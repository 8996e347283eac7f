#!/usr/bin/env python3
# --------------------------------------------------------------------
# bump_phase_sweep.py
# Static drop over bump array phases
# --------------------------------------------------------------------

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys

from power_sources import BUMP_PITCH, feed_points, toml_block

DROP = re.compile(r"^([0-9.]+) % \(at most [0-9.]+\), ([0-9.]+) mV at (\S+) \(([-0-9.]+), ([-0-9.]+)\)")


def phase_grid(step_x, step_y):
    phases = []
    y = 0.0
    while y < BUMP_PITCH - 1e-9:
        x = 0.0
        while x < BUMP_PITCH - 1e-9:
            phases.append((round(x, 3), round(y, 3)))
            x += step_x
        y += step_y
    return phases


def parse_phase(text):
    values = tuple(float(value) for value in text.split(","))
    if len(values) != 2 or not all(0.0 <= value < BUMP_PITCH for value in values):
        raise ValueError(f"phase {text} lies outside one bump pitch of {BUMP_PITCH:g} um")
    return values


def phase_config(config_text, block):
    # The copy differs from the level's configuration in its feed points alone.
    start = config_text.index("[power.sources]")
    end = config_text.index("\n]\n", config_text.index("\n]\n", start) + 1) + 3
    return config_text[:start] + block + config_text[end:]


def run_phase(args, config_text, phase):
    label = f"x{phase[0]:g}_y{phase[1]:g}" + ("_crossing" if args.crossing else "")
    sources = feed_points(args.def_path, phase, args.crossing)
    if not all(sources.values()):
        return label, phase, sources, {"error": "a rail has no bump over the outline"}
    config = os.path.join(args.out, f"{label}.toml")
    with open(config, "w") as handle:
        handle.write(phase_config(config_text, toml_block(sources)))
    report_dir = os.path.join(args.out, label)
    report = os.path.join(report_dir, "report.json")
    if not (args.reuse and os.path.exists(report)):
        command = ["signoff", "run", config, "--only", "power,ir", "--out", report_dir, "-j", str(args.cores)]
        with open(os.path.join(args.out, f"{label}.log"), "w") as log:
            subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if not os.path.exists(report):
        return label, phase, sources, {"error": "no report"}
    checks = json.load(open(report))["checks"]
    result = {"power_mw": checks.get("power", {}).get("figures", {}).get("power_mw", {}).get("value")}
    for item in checks.get("ir", {}).get("items", []):
        match = DROP.match(item["text"])
        if item["name"].startswith("drop/") and match:
            result[item["name"][5:]] = (float(match.group(1)), float(match.group(2)), match.group(3),
                                        float(match.group(4)), float(match.group(5)))
    return label, phase, sources, result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--step", default="12.5,25", help="grid steps in x and y, um")
    parser.add_argument("--phase", action="append", default=[], help="X,Y in um; replaces the grid")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--cores", type=int, default=2)
    parser.add_argument("--reuse", action="store_true", help="read reports that a former sweep left")
    parser.add_argument("--limit", type=float, default=3.0)
    parser.add_argument("--crossing", action="store_true",
                        help="pads over the outline's edge also feed the straps under their inside part")
    args = parser.parse_args()

    try:
        if args.phase:
            phases = [parse_phase(text) for text in args.phase]
        else:
            step_x, step_y = (float(value) for value in args.step.split(","))
            phases = phase_grid(step_x, step_y)
    except ValueError as error:
        print(f"BUMP PHASE SWEEP FAIL: {error}")
        return 1

    os.makedirs(args.out, exist_ok=True)
    config_text = open(args.config).read()
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda phase: run_phase(args, config_text, phase), phases))

    # phase table
    failures = 0
    rows = []
    nets = ("VDD", "VSS")
    print(f"{'phase (um)':<14}{'pads VDD':>9}{'pads VSS':>9}{'VDD %':>8}{'VSS %':>8}  worst instance")
    for label, phase, sources, result in results:
        pads = [len(sources.get(net, [])) // 5 for net in nets]
        if "error" in result or not all(net in result for net in nets):
            print(f"{label:<14}{pads[0]:>9}{pads[1]:>9}  no drop figure: {result.get('error', 'unparsed report')}")
            failures += 1
            continue
        worst = max(nets, key=lambda net: result[net][0])
        print(f"{label:<14}{pads[0]:>9}{pads[1]:>9}{result['VDD'][0]:>8.2f}{result['VSS'][0]:>8.2f}  "
              f"{worst} at {result[worst][2]} ({result[worst][3]:g}, {result[worst][4]:g})")
        rows.append((phase, pads, result))

    with open(os.path.join(args.out, "phases.csv"), "w") as handle:
        handle.write("x_um,y_um,pads_vdd,pads_vss,power_mw,vdd_pct,vdd_mv,vss_pct,vss_mv,worst_net,worst_instance\n")
        for phase, pads, result in rows:
            worst = max(nets, key=lambda net: result[net][0])
            handle.write(f"{phase[0]:g},{phase[1]:g},{pads[0]},{pads[1]},{result['power_mw']:.2f},"
                         f"{result['VDD'][0]:.4f},{result['VDD'][1]:.1f},{result['VSS'][0]:.4f},{result['VSS'][1]:.1f},"
                         f"{worst},{result[worst][2]}\n")
    if rows:
        phase, pads, result = max(rows, key=lambda row: max(row[2][net][0] for net in nets))
        worst = max(result[net][0] for net in nets)
        over = [row[0] for row in rows if max(row[2][net][0] for net in nets) > args.limit]
        print(f"worst phase ({phase[0]:g}, {phase[1]:g}) um: VDD {result['VDD'][0]:.2f}%, VSS {result['VSS'][0]:.2f}%;"
              f" {len(over)} of {len(rows)} phases above {args.limit:g}%")
    if failures:
        print(f"BUMP PHASE SWEEP FAIL: {failures} phases gave no drop figure")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

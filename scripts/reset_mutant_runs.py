#!/usr/bin/env python3
# --------------------------------------------------------------------
# reset_mutant_runs.py
# Bench runs on an RTL copy with one mutant
# --------------------------------------------------------------------

import argparse
import concurrent.futures
import json
import pathlib
import re
import shutil
import subprocess
import sys

FAIL_LINE = re.compile(r"BENCH FAIL|%Error|Assertion failed")


def run_one(sim, plusargs, period, log, timeout):
    args = [str(sim)] + plusargs.split() + [f"+period_ns={period}"]
    try:
        result = subprocess.run(args, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout)
        text, status = result.stdout, result.returncode
    except subprocess.TimeoutExpired as expired:
        text = expired.stdout or ""
        if isinstance(text, bytes):
            text = text.decode(errors="replace")
        text += f"\nreset_mutant_runs: time-out after {timeout} s\n"
        status = None
    log.write_text(" ".join(args) + "\n" + text)
    return text, status


def judge(text, status):
    bench_lines = [line for line in text.splitlines()
                   if not line.startswith("- ") and not line.startswith("probe:")]
    failures = [line for line in bench_lines if FAIL_LINE.search(line)]
    if status is None:
        return "HANG", "time-out"
    if failures:
        return "FAIL", failures[0]
    if status == 0 and bench_lines and bench_lines[-1].strip() == "BENCH PASS":
        return "PASS", ""
    return "ERROR", f"exit status {status}, last line {bench_lines[-1] if bench_lines else 'none'}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--file", help="RTL file that the sed script changes")
    parser.add_argument("--sed", help="sed script of the mutant, none for the unchanged RTL")
    parser.add_argument("--assertions", action="store_true",
                        help="keep the RTL assertions, which the sign-off's mutant runs leave out")
    parser.add_argument("--probe", default="tests/reset_mutant_probe.sv")
    parser.add_argument("--require", action="append", default=[],
                        help="pattern that some probe line must match, or the case is not reached")
    parser.add_argument("--skip", default=None, help="leave out the runs whose plusargs match")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    design = json.load(open("design.json"))
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    if args.sed and args.file not in design["files"]:
        print(f"reset_mutant_runs: {args.file} is not in design.json")
        return 1

    # RTL copy
    if args.out.exists():
        shutil.rmtree(args.out)
    rtl_dir = args.out / "rtl"
    rtl_dir.mkdir(parents=True)
    files = []
    for name in design["files"]:
        target = rtl_dir / pathlib.Path(name).name
        shutil.copy(name, target)
        files.append(str(target))
    if args.sed:
        mutated = rtl_dir / pathlib.Path(args.file).name
        subprocess.run(["sed", "-i", "-f", args.sed, str(mutated)], check=True)
        change = subprocess.run(["diff", args.file, str(mutated)], stdout=subprocess.PIPE, text=True)
        if change.returncode != 1:
            print(f"reset_mutant_runs: {args.sed} changed nothing in {args.file}")
            return 1
        print(change.stdout.strip())

    # build
    models = sorted(str(path) for path in pathlib.Path("tb/models").glob("*.v"))
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", bench.get("timescale", "1ns/1ps"), "-j", str(args.jobs),
               "--top-module", bench["top"], "-Mdir", str(args.out / "obj")] \
        + ([] if args.assertions else ["--no-assert"]) + files + models + bench["files"] + [args.probe]
    with open(args.out / "build.log", "w") as log:
        built = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if built.returncode != 0:
        print(f"reset_mutant_runs: build failed, see {args.out / 'build.log'}")
        return 1
    sim = args.out / "obj" / f"V{bench['top']}"

    # runs
    runs = [plusargs for plusargs in bench["plusargs"]
            if not (args.skip and re.search(args.skip, plusargs))]
    logs = [args.out / (re.sub(r"[^a-z0-9]+", "_", plusargs.lower()).strip("_") + ".log")
            for plusargs in runs]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda item: run_one(sim, item[0], period, item[1], args.timeout),
                                zip(runs, logs)))

    print(f"{'run':32s} {'result':7s} probe lines")
    verdicts = []
    probes = []
    for plusargs, (text, status) in zip(runs, results):
        verdict, reason = judge(text, status)
        verdicts.append(verdict)
        lines = [line for line in text.splitlines() if line.startswith("probe:")]
        probes += lines
        print(f"{plusargs:32s} {verdict:7s} {len(lines)}")
        if reason:
            print(f"    {reason}")

    print("probe lines over all runs:")
    for line, count in sorted({line: probes.count(line) for line in set(probes)}.items()):
        print(f"    {count:4d}  {line[7:]}")

    if "ERROR" in verdicts:
        print("reset_mutant_runs: some runs could not be judged")
        return 1
    missing = [pattern for pattern in args.require
               if not any(re.search(pattern, line) for line in probes)]
    for pattern in missing:
        print(f"reset_mutant_runs: no probe line matches '{pattern}', so the case is not reached")
    if missing:
        return 1
    caught = len(verdicts) - verdicts.count("PASS")
    if not args.sed:
        print(f"reset_mutant_runs: unchanged RTL, {verdicts.count('PASS')} of {len(verdicts)} runs passed")
        return 1 if caught else 0
    if caught:
        print(f"reset_mutant_runs: mutant caught by {caught} of {len(verdicts)} runs")
    else:
        print(f"reset_mutant_runs: mutant survived all {len(verdicts)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# --------------------------------------------------------------------
# check_sync_jitter.py
# Bench runs with late-resolving synchronizers
# --------------------------------------------------------------------

import argparse
import concurrent.futures
import pathlib
import re
import subprocess
import sys
import time

SYNCS = [
    "u_input.u_core_request_sync",
    "u_input.u_front_request_sync",
    "u_input.u_handshake_sync",
    "u_input.u_core_hold_sync",
    "u_input.u_read_reset_sync",
    "u_input.u_fifo.u_read_gray_sync",
    "u_input.u_fifo.u_write_gray_sync",
]

SYNC_LINE = re.compile(r"^sync jitter: schio_tb\.dut\.(\S+) late on (\d+) of (\d+) edges with a change$")
ERROR_LINE = re.compile(r"BENCH FAIL|%Error|Assertion failed|\$error")


def run_one(sim, out, test, seed, jitter_seed, margin, period, timeout):
    name = f"{test}.seed{seed}.jitter{jitter_seed}"
    args = [sim, f"+test={test}", f"+seed={seed}", f"+jitter_seed={jitter_seed}",
            f"+late_margin_ns={margin}", f"+period_ns={period}"]
    log = out / f"{name}.log"
    start = time.monotonic()
    try:
        result = subprocess.run(args, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout)
        text, status = result.stdout, result.returncode
    except subprocess.TimeoutExpired as expired:
        text = expired.stdout or ""
        if isinstance(text, bytes):
            text = text.decode(errors="replace")
        text += f"\ncheck_sync_jitter: time-out after {timeout} s\n"
        status = None
    log.write_text(" ".join(args) + "\n" + text)
    return name, text, status, time.monotonic() - start


def judge(text, status):
    """Returns (verdict, first failure, late edges per synchronizer)."""
    late = {}
    bench_lines = []
    problems = []
    for line in text.splitlines():
        match = SYNC_LINE.match(line)
        if match:
            late[match.group(1)] = int(match.group(2))
        elif line.startswith("sync jitter:"):
            problems.append(f"unread model line: {line}")
        elif not line.startswith("- "):
            bench_lines.append(line)

    # A failed run stops at $fatal, before the model prints its counts
    failures = [line for line in bench_lines if ERROR_LINE.search(line)]
    missing = [sync for sync in SYNCS if sync not in late]
    if status is None:
        problems.append("time-out")
    elif status != 0 and not failures:
        problems.append(f"exit status {status} without a bench failure")
    if missing and not failures:
        problems.append("no count from " + ", ".join(missing))

    if problems:
        return "ERROR", "; ".join(problems), late
    if failures:
        return "FAIL", failures[0], late
    if status != 0 or not bench_lines or bench_lines[-1].strip() != "BENCH PASS":
        return "ERROR", "last bench line is not BENCH PASS", late
    if sum(late.values()) == 0:
        return "ERROR", "no edge resolved late", late
    return "PASS", "", late


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--runs", required=True, nargs="+", help="TEST:SEED")
    parser.add_argument("--jitter-seeds", type=int, nargs="+", default=[1])
    parser.add_argument("--margin", type=float, required=True)
    parser.add_argument("--period", type=float, default=0.909)
    parser.add_argument("--require-late", nargs="*", default=[],
                        help="synchronizers that must resolve late in some run, or all")
    parser.add_argument("--expect-reject", action="store_true",
                        help="pass only if the bench rejects some run")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=120)
    args = parser.parse_args()

    if not args.sim.is_file():
        print(f"check_sync_jitter: no simulator binary {args.sim}")
        return 1
    args.out.mkdir(parents=True, exist_ok=True)

    jobs = []
    for spec in args.runs:
        test, _, seed = spec.partition(":")
        for jitter_seed in args.jitter_seeds:
            jobs.append((test, int(seed or 1), jitter_seed))

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda job: run_one(str(args.sim), args.out, *job, args.margin,
                                                    args.period, args.timeout), jobs))

    # results
    print(f"late margin {args.margin} ns, {len(results)} runs")
    print(f"{'run':40s} {'result':7s} {'late':>7s} {'pins':>5s} {'seconds':>8s}")
    verdicts = []
    totals = {sync: 0 for sync in SYNCS}
    for name, text, status, seconds in results:
        verdict, reason, late = judge(text, status)
        verdicts.append(verdict)
        for sync, count in late.items():
            if sync in totals:
                totals[sync] += count
        pins = late.get(SYNCS[0], 0) + late.get(SYNCS[1], 0)
        print(f"{name:40s} {verdict:7s} {sum(late.values()):7d} {pins:5d} {seconds:8.1f}")
        if reason:
            print(f"    {reason}")

    print("late edges over all runs:")
    for sync in SYNCS:
        print(f"    {sync:36s} {totals[sync]:8d}")

    if "ERROR" in verdicts:
        print("check_sync_jitter: some runs could not be judged")
        return 1

    if args.expect_reject:
        if "FAIL" in verdicts:
            print(f"check_sync_jitter: the bench rejected {verdicts.count('FAIL')} of {len(verdicts)} runs")
            return 0
        print("check_sync_jitter: the bench passed every run")
        return 1

    status = 0
    if "FAIL" in verdicts:
        print(f"check_sync_jitter: {verdicts.count('FAIL')} of {len(verdicts)} runs failed")
        status = 1
    required_syncs = SYNCS if "all" in args.require_late else args.require_late
    for required in required_syncs:
        if totals.get(required, 0) == 0:
            print(f"check_sync_jitter: {required} never resolved late")
            status = 1
    if status == 0:
        print(f"check_sync_jitter: all {len(verdicts)} runs passed with late edges")
    return status


if __name__ == "__main__":
    sys.exit(main())

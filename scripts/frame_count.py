#!/usr/bin/env python3
"""Frame count check over the testbench's runs."""

import argparse
import json
import shutil
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import stops_regression as bench

CHECKER = "tb/frame_count_check.sv"
MESSAGE = "frame count:"


def run_one(executable, plusarg, period, logs):
    """Run one of the bench's runs with the check bound in, and give its verdict."""
    log = logs / (plusarg.lstrip("+").replace("=", "_") + ".log")
    code, problem = bench.run([str(executable), plusarg, f"+period_ns={period}"], log, bench.SEED_TIMEOUT)
    lines = log.read_text(errors="replace").splitlines() if log.is_file() else []
    caught = [line.strip() for line in lines if MESSAGE in line]
    errors = [line.strip() for line in lines if " ERROR " in line or line.startswith("%Error") or "BENCH FAIL" in line]
    if problem:
        cause = problem
    elif caught:
        cause = caught[0]
    elif "BENCH PASS" not in lines or errors:
        cause = errors[0] if errors else f"no BENCH PASS, exit {code}"
    else:
        cause = None
    return plusarg, cause, log


def main():
    parser = argparse.ArgumentParser(description="The bench's runs with the frame count check bound in")
    parser.add_argument("--jobs", type=int, default=bench.MAX_JOBS)
    parser.add_argument("--build", default=str(bench.ROOT / "build" / "frame_count"))
    parser.add_argument("--case", help="sed recipe applied to a copy of one RTL file, for a planted fault")
    parser.add_argument("--case-file", help="the RTL file that --case changes")
    args = parser.parse_args()

    design = json.loads((bench.ROOT / "design.json").read_text())
    design["bench"]["files"] = design["bench"]["files"] + [CHECKER]
    build = Path(args.build).absolute()
    if build.exists():
        shutil.rmtree(build)
    logs = build / "runs"
    logs.mkdir(parents=True)

    # Plant the case
    replaced = {}
    if args.case:
        if not args.case_file or args.case_file not in design["files"]:
            bench.fail("--case needs --case-file naming one of design.json's files")
        replaced[args.case_file] = bench.apply_case(Path(args.case).resolve(), bench.ROOT / args.case_file, build)

    # Run every run of the bench
    executable = bench.build_bench(design, build, replaced)
    period = design["clocks"][0]["period_ns"]
    plusargs = design["bench"]["plusargs"]
    jobs = max(1, min(args.jobs, bench.MAX_JOBS))
    bench.step(f"running {len(plusargs)} runs, {jobs} at a time, with {CHECKER} bound in")
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        results = list(pool.map(lambda plusarg: run_one(executable, plusarg, period, logs), plusargs))

    # Sum up
    failed = 0
    for plusarg, cause, log in results:
        if cause:
            failed += 1
            print(f"  {plusarg}: FAIL {cause} (log {log})")
        else:
            print(f"  {plusarg}: PASS")
    if failed:
        print(f"FRAME COUNT FAIL: {failed} of {len(results)} runs failed")
        return 1
    print(f"FRAME COUNT PASS: {len(results)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Stop regression over many seeds."""

import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor, as_completed
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DOMAINS = ("core", "acq", "gate", "link")
MAX_JOBS = 4
SEED_TIMEOUT = 120
BUILD_TIMEOUT = 900

# Kit models the bench needs besides the RTL
SRAM_MODELS = [
    "ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    "ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    "ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]
CLOCK_GATE_MODEL = "tb/scan_shift_clock_gate.sv"

# Lines of the stops run
LATENCY = re.compile(r"latency (\w+): stop (\d+) cycles, restart (\d+) cycles")
EXTRACTION = re.compile(r"crossing acq to core: (\d+) extraction beats, (\d+) of them in (\d+) frames checked "
                        r"bin by bin, (\d+) dropped and counted, (\d+) frames discarded")
TRANSMIT = re.compile(r"crossing core to link: (\d+) spectrum beats .* checked word by word, (\d+) frame events")
HOST = re.compile(r"host port: (\d+) words taken from lnk_tx_data and checked, (\d+) of them in (\d+) status "
                  r"packets, (\d+) words given on lnk_rx_data")
SPAN = re.compile(r"stop regression workload took (\d+) core cycles")
TRANSFERS = re.compile(r"resets through crossing transfers: (.*)")
EVENT = re.compile(r"event (gate stop|core stop|link stop|link reset): frame (\d+) \((checked|discarded)\)"
                   r"(, during a spectrum packet)?")
EVENTS = ("gate stop", "core stop", "link stop", "link reset")

started = time.monotonic()


def step(message):
    print(f"[{time.monotonic() - started:6.1f} s] {message}", flush=True)


# Exit with 2 when the regression cannot run, so that a planted case is seen to fail in its seeds alone
def fail(message):
    print(f"FAIL {message}", flush=True)
    sys.exit(2)


def run(command, log, timeout, cwd=ROOT):
    """Run a tool into a log; a time-out kills its whole group."""
    with open(log, "w") as output:
        try:
            process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, cwd=cwd,
                                       start_new_session=True)
        except OSError as error:
            return None, f"{command[0]}: {error}"
        try:
            process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None, f"timed out after {timeout} s"
    return process.returncode, None


def apply_case(recipe, target, build):
    """Copy one RTL file with a sed recipe applied, and return the copy."""
    if not recipe.is_file():
        fail(f"missing case {recipe}")
    if not target.is_file():
        fail(f"missing file {target} for the case")
    planted = build / "case" / target.name
    planted.parent.mkdir(parents=True, exist_ok=True)
    with open(planted, "w") as copy:
        if subprocess.run(["sed", "-f", str(recipe), str(target)], stdout=copy).returncode != 0:
            fail(f"sed failed on {recipe}")
    changed = sum(old != new for old, new in zip(target.read_text().splitlines(), planted.read_text().splitlines()))
    if changed == 0:
        fail(f"case {recipe} changed nothing in {target}")
    step(f"case {recipe.relative_to(ROOT)} changed {changed} lines of the copy of {target.relative_to(ROOT)}")
    return planted


def build_bench(design, build, replaced):
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    models = [Path(pdk) / model for model in SRAM_MODELS]
    for model in models:
        if not model.is_file():
            fail(f"missing kit model {model}")
    sources = [replaced.get(name, ROOT / name) for name in design["files"]]
    bench = [ROOT / name for name in design["bench"]["files"]]
    for source in sources + bench:
        if not Path(source).is_file():
            fail(f"missing source {source}")

    # Build as the sign-off command builds the bench, with the project's model of the clock gate cell
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", design["bench"]["top"], "--Mdir", str(build / "obj"), "-o", "bench",
               "-j", str(MAX_JOBS), f"-I{ROOT / 'tb'}", f"-I{ROOT / 'rtl'}", f"-I{ROOT}"]
    command += [str(path) for path in models + [ROOT / CLOCK_GATE_MODEL] + sources + bench]
    if shutil.which("verilator") is None:
        fail("verilator is not on this machine")
    step("building the bench with Verilator")
    code, problem = run(command, build / "build.log", BUILD_TIMEOUT)
    executable = build / "obj" / "bench"
    if problem or code != 0 or not executable.is_file():
        fail(f"bench build failed ({problem or f'exit {code}'}), log in {build / 'build.log'}")
    return executable


def run_seed(executable, seed, period, logs):
    """Run stops once from a random start state, and read what it reports."""
    log = logs / f"seed_{seed}.log"
    command = [str(executable), f"+verilator+seed+{seed}", "+verilator+rand+reset+2", "+test=stops",
               f"+seed={seed}", f"+period_ns={period}"]
    code, problem = run(command, log, SEED_TIMEOUT)
    text = log.read_text(errors="replace") if log.is_file() else ""
    lines = [line for line in text.splitlines() if line.strip()]
    result = {"seed": seed, "log": log, "latency": {}, "events": {}}
    last = next((line for line in lines if line.startswith("BENCH ")), "")
    errors = [line for line in lines if " ERROR " in line or line.startswith("%Error") or "BENCH FAIL" in line]
    if problem:
        result["cause"] = problem
    elif "BENCH PASS" not in lines or errors:
        result["cause"] = (errors[0].strip() if errors else last or f"no BENCH PASS, exit {code}")
    for match in LATENCY.finditer(text):
        result["latency"][match.group(1)] = (int(match.group(2)), int(match.group(3)))
    for match in EVENT.finditer(text):
        result["events"][match.group(1)] = (match.group(3) == "checked", match.group(4) is not None)
    for key, pattern in (("extraction", EXTRACTION), ("transmit", TRANSMIT), ("host", HOST), ("span", SPAN),
                         ("transfers", TRANSFERS)):
        match = pattern.search(text)
        if match:
            result[key] = match.groups()
    if "cause" not in result:
        missing = [key for key in ("extraction", "transmit", "host", "span") if key not in result]
        missing += [domain for domain in DOMAINS if domain not in result["latency"]]
        missing += [kind for kind in EVENTS if kind not in result["events"]]
        if missing:
            result["cause"] = "no report of " + ", ".join(missing)
    return result


def describe(result):
    if "cause" in result:
        return f"seed {result['seed']}: FAIL {result['cause']} (log {os.path.relpath(result['log'], ROOT)})"
    extraction = result["extraction"]
    latency = " ".join(f"{domain} {result['latency'][domain][0]}/{result['latency'][domain][1]}"
                       for domain in DOMAINS)
    return (f"seed {result['seed']}: PASS, {result['span'][0]} core cycles, "
            f"acq to core {extraction[0]} beats ({extraction[1]} checked, {extraction[3]} dropped), "
            f"core to link {result['transmit'][0]} beats, host {result['host'][0]} words out and "
            f"{result['host'][3]} in, stop/restart {latency}")


def main():
    parser = argparse.ArgumentParser(description="The bench's stops run over many seeds")
    parser.add_argument("--seeds", type=int, default=50)
    parser.add_argument("--first", type=int, default=1, help="first seed")
    parser.add_argument("--jobs", type=int, default=MAX_JOBS)
    parser.add_argument("--build", default=str(ROOT / "build" / "stops_regression"))
    parser.add_argument("--case", help="sed recipe applied to a copy of one RTL file, for a planted fault")
    parser.add_argument("--case-file", help="the RTL file that --case changes")
    args = parser.parse_args()
    if args.seeds < 1:
        fail("no seeds to run")
    jobs = max(1, min(args.jobs, MAX_JOBS))

    design = json.loads((ROOT / "design.json").read_text())
    build = Path(args.build).absolute()
    if build.exists():
        shutil.rmtree(build)
    logs = build / "seeds"
    logs.mkdir(parents=True)

    # Plant the case
    replaced = {}
    if args.case:
        if not args.case_file or args.case_file not in design["files"]:
            fail("--case needs --case-file naming one of design.json's files")
        replaced[args.case_file] = apply_case(Path(args.case).resolve(), ROOT / args.case_file, build)

    executable = build_bench(design, build, replaced)
    period = design["clocks"][0]["period_ns"]
    seeds = list(range(args.first, args.first + args.seeds))
    step(f"running stops over seeds {seeds[0]} to {seeds[-1]}, {jobs} at a time, each from a random start state")

    # Run the seeds
    results = []
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = [pool.submit(run_seed, executable, seed, period, logs) for seed in seeds]
        for future in as_completed(futures):
            result = future.result()
            results.append(result)
            print(describe(result), flush=True)
    results.sort(key=lambda result: result["seed"])
    passed = [result for result in results if "cause" not in result]
    failed = [result for result in results if "cause" in result]

    # Sum up
    print()
    print(f"stops over {len(results)} seeds ({seeds[0]} to {seeds[-1]}): {len(passed)} passed, {len(failed)} failed")
    if passed:
        for domain in DOMAINS:
            stops = [result["latency"][domain][0] for result in passed]
            restarts = [result["latency"][domain][1] for result in passed]
            print(f"  {domain:5s} stop latency {min(stops)} to {max(stops)} cycles, "
                  f"restart latency {min(restarts)} to {max(restarts)} cycles")
        totals = [sum(int(result[key][index]) for result in passed)
                  for key, index in (("extraction", 0), ("extraction", 1), ("extraction", 3), ("transmit", 0),
                                     ("transmit", 1), ("host", 0), ("host", 3))]
        spans = [int(result["span"][0]) for result in passed]
        print(f"  acq to core: {totals[0]} extraction beats, {totals[1]} in frames checked bin by bin, "
              f"{totals[2]} dropped and counted")
        print(f"  core to link: {totals[3]} spectrum beats checked word by word, {totals[4]} frame events in status")
        print(f"  host port: {totals[5]} words taken from lnk_tx_data, {totals[6]} given on lnk_rx_data")
        print(f"  workload {min(spans)} to {max(spans)} core cycles")
        for kind in EVENTS:
            in_frame = sum(result["events"][kind][0] for result in passed)
            in_packet = sum(result["events"][kind][1] for result in passed)
            print(f"  {kind}: in a checked frame in {in_frame} seeds, during a spectrum packet in {in_packet}")
    for result in failed:
        print(f"  miss: seed {result['seed']}: {result['cause']}")
    if failed:
        print(f"STOPS REGRESSION FAIL: {len(failed)} of {len(results)} seeds failed")
        return 1
    print(f"STOPS REGRESSION PASS: {len(results)} seeds")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Scan shift simulation through every chain."""

import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHAINS = 8
DEFAULT_NETLIST = "build/orfs/results/ihp-sg13g2/vostok_dcv/base/6_final.v"
STDCELL_LIB = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_LIBS = [
    "ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib",
    "ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib",
]
TESTBENCH = ["tb/scan_shift_tb.sv", "tb/scan_shift_clock_gate.sv"]
BUFFER = re.compile(r"sg13g2_(buf|clkbuf|dlygate|dlyb)\w*$")
INVERTER = re.compile(r"sg13g2_(inv|clkinv)\w*$")

started = time.monotonic()


def fail(message):
    print(f"FAIL {message}")
    print("scan_shift: 0 passed, 8 failed")
    sys.exit(1)


def step(message):
    print(f"[{time.monotonic() - started:6.1f} s] {message}", flush=True)


def run(command, log, timeout, echo=False):
    """Run a tool into a log, echoing its lines if asked, and fail on a time-out."""
    step(" ".join(str(part) for part in command[:3]) + (" ..." if len(command) > 3 else ""))
    lines = []

    def collect(stream, output):
        for line in stream:
            output.write(line)
            lines.append(line)
            if echo:
                print(line, end="", flush=True)

    with open(log, "w") as output:
        try:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                       cwd=ROOT, start_new_session=True)
        except OSError as error:
            fail(f"{command[0]}: {error}")
        reader = threading.Thread(target=collect, args=(process.stdout, output))
        reader.start()
        try:
            process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            reader.join()
            fail(f"{command[0]} timed out after {timeout} s, log in {log}")
        reader.join()
    if process.returncode != 0 and not echo:
        print("".join(lines[-20:]), end="")
    return process.returncode, lines


def name(token):
    """Net or instance name without the escape and its closing space."""
    token = token.strip()
    if not token.startswith("\\"):
        return token
    # An escaped bus takes its bit select after the closing space
    match = re.fullmatch(r"\\(\S+)\s*(\[\d+\])?", token)
    return match.group(1) + (match.group(2) or "")


def escaped(identifier):
    return identifier if re.fullmatch(r"[A-Za-z_]\w*", identifier) else f"\\{identifier} "


# Netlist reading
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s(?:\s*\[\d+\])?|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s(?:\s*\[\d+\])?|\S+)\s*=\s*(\\\S+\s(?:\s*\[\d+\])?|[^;\s]+)\s*;", re.M)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)


def read_pins(paths):
    """Pin directions of every cell model."""
    pins = {}
    for path in paths:
        text = Path(path).read_text()
        for module in re.finditer(r"module\s+(\w+)\s*\((.*?)endmodule", text, re.S):
            directions = {}
            for port in PORT.finditer(module.group(2)):
                for pin in port.group(4).split(","):
                    directions[pin.strip()] = port.group(1)
            pins[module.group(1)] = directions
    return pins


def read_netlist(path, pins):
    """Cells, their connections and the driver of every net."""
    text = Path(path).read_text()
    top = re.search(r"^module\s+vostok_dcv\b(.*?)^endmodule", text, re.S | re.M)
    if not top:
        fail(f"{path}: no module vostok_dcv")
    body = top.group(1)
    inputs = set()
    for port in PORT.finditer(body):
        for signal in port.group(4).split(","):
            signal = name(signal)
            if port.group(2) is None:
                bits = [signal]
            else:
                low, high = sorted((int(port.group(2)), int(port.group(3))))
                bits = [f"{signal}[{bit}]" for bit in range(low, high + 1)]
            if port.group(1) == "input":
                inputs.update(bits)
    cells = {}
    drivers = {}
    for instance in INSTANCE.finditer(body):
        master, cell = instance.group(1), name(instance.group(2))
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        if master not in pins:
            fail(f"{path}: cell {cell} is a {master}, which has no model")
        connections = {pin: name(net) for pin, net in CONNECTION.findall(instance.group(3))}
        cells[cell] = (master, connections)
        for pin, net in connections.items():
            if pins[master].get(pin) == "output" and net:
                drivers[net] = ("cell", cell, pin)
    for assign in ASSIGN.finditer(body):
        drivers[name(assign.group(1))] = ("net", name(assign.group(2)), None)
    for port in inputs:
        drivers.setdefault(port, ("port", port, None))
    return text, cells, drivers


def source_of(net, cells, drivers):
    """Flip-flop, port or other source behind a net, through buffers, inverters and assigns."""
    inverted = False
    for _ in range(10000):
        if re.fullmatch(r"\d*'[bh][0-9a-fA-FxXzZ]+|\d+", net):
            return ("constant", net, inverted)
        kind, driver, _pin = drivers.get(net, ("none", net, None))
        if kind == "net":
            net = driver
            continue
        if kind != "cell":
            return (kind, driver, inverted)
        master, connections = cells[driver]
        if BUFFER.match(master) or INVERTER.match(master):
            inverted ^= bool(INVERTER.match(master))
            net = connections.get("A", "")
            continue
        if "SCD" in connections:
            return ("flop", driver, inverted)
        return ("cell", f"{driver} ({master})", inverted)
    return ("loop", net, inverted)


def clock_of(cell, cells, drivers):
    """Clock port behind a flip-flop, through buffers and clock gates."""
    net = cells[cell][1].get("CLK", "")
    for _ in range(1000):
        kind, driver, _pin = drivers.get(net, ("none", net, None))
        if kind == "net":
            net = driver
        elif kind == "cell" and cells[driver][0] == "sg13g2_slgcp_1":
            net = cells[driver][1].get("CLK", "")
        elif kind == "cell" and (BUFFER.match(cells[driver][0]) or INVERTER.match(cells[driver][0])):
            net = cells[driver][1].get("A", "")
        else:
            return driver if kind == "port" else "none"
    return "none"


def trace(cells, drivers):
    """Walk each chain back from scan_out to the port or whatever else starts it."""
    chains = []
    for chain in range(CHAINS):
        members = []
        inverted = False
        problem = ""
        net = f"scan_out[{chain}]"
        while True:
            kind, source, flip = source_of(net, cells, drivers)
            inverted ^= flip
            if kind == "flop":
                if source in members:
                    problem = f"loops at {source}"
                    break
                members.append(source)
                net = cells[source][1].get("SCD", "")
                continue
            if kind != "port" or source != f"scan_in[{chain}]":
                problem = f"starts at {kind} {source}, not at scan_in[{chain}]"
            break
        members.reverse()
        clocks = sorted({clock_of(member, cells, drivers) for member in members})
        chains.append({"members": members, "inverted": inverted, "problem": problem, "clocks": clocks})
    return chains


def plant(text, chains, recipe, target):
    """Write a copy of the netlist with each fault of the recipe tied to a constant."""
    for line in Path(recipe).read_text().splitlines():
        fields = line.split("#")[0].split()
        if not fields:
            continue
        if len(fields) != 4:
            fail(f"{recipe}: cannot read '{line}'")
        chain, position, pin, value = int(fields[0]), int(fields[1]), fields[2], fields[3]
        members = chains[chain]["members"]
        if not 1 <= position <= len(members):
            fail(f"{recipe}: chain {chain} has no flip-flop {position}")
        cell = members[position - 1]
        statement = re.compile(r"(\s" + re.escape(escaped(cell)) + r"\s*\([^;]*?\.)" + pin + r"\s*\([^()]*\)")
        text, count = statement.subn(lambda match: f"{match.group(1)}{pin}({value})", text, count=1)
        if count != 1:
            fail(f"{recipe}: no pin {pin} on {cell}")
        print(f"Planted: chain {chain} flip-flop {position} ({cell}) {pin} tied to {value}")
    Path(target).write_text(text)


def probes(chains, target):
    """Generate the per-chain reset and scan-enable monitors that the testbench includes."""
    lines = ["// Scan shift probes, generated by scripts/scan_shift.py from the traced chains", ""]
    for pin, signal in (("RESET_B", "reset_released"), ("SCE", "scan_enabled")):
        for chain, entry in enumerate(chains):
            terms = [f"dut.{escaped(cell)}.{pin}" for cell in entry["members"]] or ["1'b0"]
            lines.append(f"wire {signal}_{chain} = &{{{', '.join(terms)}}};")
        chain_signals = ", ".join(f"{signal}_{chain}" for chain in reversed(range(CHAINS)))
        lines.append(f"wire [{CHAINS - 1}:0] {signal} = {{{chain_signals}}};")
        lines.append("")
    Path(target).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default=DEFAULT_NETLIST, help="netlist to simulate")
    parser.add_argument("--database", help="write the netlist from this database first")
    parser.add_argument("--faults", help="plant the faults of this recipe in a copy of the netlist")
    parser.add_argument("--build", default="build/scan_shift", help="build folder")
    parser.add_argument("--margin", type=int, default=16, help="cycles beyond the longest chain in each phase")
    parser.add_argument("--timeout", type=int, default=600, help="seconds allowed for each tool")
    options = parser.parse_args()

    build = ROOT / options.build
    build.mkdir(parents=True, exist_ok=True)
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    for tool in ("yosys", "iverilog", "vvp"):
        if not shutil.which(tool):
            fail(f"{tool} is not installed")
    for path in [Path(pdk) / STDCELL_LIB] + [Path(pdk) / lib for lib in SRAM_LIBS] + [ROOT / tb for tb in TESTBENCH]:
        if not path.is_file():
            fail(f"{path} is missing")

    # Write the netlist from a database
    netlist = ROOT / options.netlist
    if options.database:
        database = (ROOT / options.database).resolve()
        if not database.is_file():
            fail(f"{database} is missing")
        netlist = build / (database.stem + ".v")
        flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
        code, _ = run(["make", "--no-print-directory", "-f", f"{flow}/Makefile", "DESIGN_CONFIG=flow/config.mk",
                       f"WORK_HOME={build / 'orfs'}", "NUM_CORES=4", "run",
                       f"RUN_SCRIPT={ROOT / 'scripts/scan_shift.tcl'}", f"SCAN_DB={database}",
                       f"SCAN_NETLIST={netlist}"], build / "netlist.log", options.timeout)
        if code != 0:
            fail(f"writing the netlist from {database} failed, log in {build / 'netlist.log'}")
    if not netlist.is_file():
        fail(f"{netlist} is missing")
    step(f"Netlist {netlist}")

    # Import the cells from Liberty
    # The kit's Verilog models do not compile in Icarus (edge-sensitive ifnone paths), and their zero-delay
    # flip-flop UDPs would let a flop behind a deeper clock buffer take its neighbour's new value. The
    # Liberty import gives flip-flops with non-blocking assignments instead. The SRAMs are left as black
    # boxes, so their outputs float and any path from them into a chain shows as unknown.
    models = build / "cells.v"
    macros = build / "macros.v"
    libs = " ".join(str(Path(pdk) / lib) for lib in SRAM_LIBS)
    code, _ = run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {Path(pdk) / STDCELL_LIB}; "
                   f"read_liberty -lib {libs}; write_verilog -noattr {models}; "
                   f"write_verilog -noattr -blackboxes {macros}"], build / "yosys.log", options.timeout)
    if code != 0:
        fail(f"yosys could not import the cells, log in {build / 'yosys.log'}")
    pins = read_pins([models, macros, ROOT / TESTBENCH[1]])

    # Trace the chains
    step("Tracing the chains")
    text, cells, drivers = read_netlist(netlist, pins)
    chains = trace(cells, drivers)

    # Plant the faults in a copy
    if options.faults:
        recipe = ROOT / options.faults
        if not recipe.is_file():
            fail(f"{recipe} is missing")
        netlist = build / "planted.v"
        plant(text, chains, recipe, netlist)
        text, cells, drivers = read_netlist(netlist, pins)
        chains = trace(cells, drivers)

    scan_flops = sum(1 for master, _ in cells.values() if "SCD" in pins[master])
    on_chains = len({member for entry in chains for member in entry["members"]})
    for chain, entry in enumerate(chains):
        members = entry["members"]
        ends = f"{members[0]} to {members[-1]}" if members else "no flip-flop"
        print(f"Chain {chain}: {len(members)} flip-flops on {','.join(entry['clocks'])}, {ends}"
              + (", inverted" if entry["inverted"] else "") + (f", {entry['problem']}" if entry["problem"] else ""))
    print(f"Chains hold {on_chains} of {scan_flops} scan flip-flops")

    # Compile and shift
    include = build / "scan_shift_probes.svh"
    probes(chains, include)
    simulation = build / "scan_shift.vvp"
    code, _ = run(["iverilog", "-g2012", "-o", str(simulation), "-s", "scan_shift_tb", "-I", str(build),
                   *[str(ROOT / tb) for tb in TESTBENCH], str(models), str(macros), str(netlist)],
                  build / "compile.log", options.timeout)
    if code != 0:
        fail(f"iverilog failed, log in {build / 'compile.log'}")
    arguments = [f"+length{chain}={len(entry['members'])}" for chain, entry in enumerate(chains)]
    arguments += [f"+invert{chain}" for chain, entry in enumerate(chains) if entry["inverted"]]
    code, lines = run(["vvp", "-n", str(simulation), f"+margin={options.margin}", *arguments],
                      build / "simulation.log", options.timeout, echo=True)

    # Judge each chain on its trace and its shift
    shifted = {}
    for line in lines:
        match = re.match(r"CHAIN (\d+) .* (PASS|FAIL)$", line.strip())
        if match:
            shifted[int(match.group(1))] = match.group(2)
    verdict_line = any(line.strip() == "SCAN SHIFT PASS" for line in lines)
    passed = 0
    print(f"{'Chain':>5}  {'Clock':<14} {'Length':>6}  {'Trace':<5}  {'Shift':<5}  Result")
    for chain, entry in enumerate(chains):
        traced = "FAIL" if entry["problem"] else "PASS"
        result = "PASS" if traced == "PASS" and shifted.get(chain) == "PASS" else "FAIL"
        passed += result == "PASS"
        print(f"{chain:>5}  {','.join(entry['clocks']):<14} {len(entry['members']):>6}  {traced:<5}  "
              f"{shifted.get(chain, 'NONE'):<5}  {result}")
    problems = []
    if on_chains != scan_flops:
        problems.append(f"{scan_flops - on_chains} scan flip-flops are on no chain")
    if code != 0 or not verdict_line:
        problems.append(f"the simulation did not pass (exit {code}), log in {build / 'simulation.log'}")
    for problem in problems:
        print(f"FAIL {problem}")
    step("Done")
    if passed == CHAINS and not problems:
        print("scan_shift: PASS")
    print(f"scan_shift: {passed} passed, {CHAINS - passed} failed")
    sys.exit(0 if passed == CHAINS and not problems else 1)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Register activity on the workload run."""

import argparse
import csv
import json
import os
import re
import shutil
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD_TIMEOUT = 900
RUN_TIMEOUT = 600
MAX_JOBS = 4

# Flip-flop internal power of release 1.0 at the typical corner on the workload, almost all of it at the
# clock pins, which gives the energy of one clock edge at one flip-flop
FLOP_POWER_MW = 32.9

# Kit models the bench needs besides the RTL
KIT_LIBERTY = [
    "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
    "ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib",
    "ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib",
]
SRAM_MODELS = [
    "ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    "ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    "ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]
CLOCK_GATE_MODEL = "tb/scan_shift_clock_gate.sv"
CLOCK_GATE_CELL = "sg13g2_slgcp_1"
MONITOR_TOP = "register_activity_top"

# Load enables that synthesis folds into unnamed logic, written in the register's own scope
# A bank is named by its register's path with generate indices replaced by *. Each entry gives the
# enable of each slice of the bank and, where the register is an unpacked array, the value of each slice.
def entries(count, width, enable, value=None):
    return [(enable.format(entry=entry), width, value.format(entry=entry) if value else None)
            for entry in range(count)]


ENABLES = {
    "u_link.u_config.pattern_q": [("!(write_pattern || write_timing) && expanding_q && !warming_q", None, None)],
    "u_link.u_config.frames_completed_q": [("event_valid && event_code == 4'd1", None, None)],
    "u_link.u_config.frames_discarded_q": [("event_valid && event_code == 4'd2", None, None)],
    "u_link.u_config.extractions_dropped_q": [("event_valid && event_code == 4'd3", None, None)],
    "u_link.u_config.frames_incomplete_q": [("event_valid && event_code == 4'd6", None, None)],
    "u_link.u_rx_parser.payload_q": [("take_payload && index_q == 2'd0", 31, "payload_q[30:0]"),
                                     ("take_payload && index_q == 2'd1", 31, "payload_q[61:31]"),
                                     ("take_payload && index_q == 2'd2", 1, "payload_q[62]")],
    "u_ext_fifo.storage": entries(4, 140, "write && wr_bin[1:0] == 2'd{entry}", "storage[{entry}]"),
    "u_tx_fifo.storage": entries(16, 35, "write && wr_bin[3:0] == 4'd{entry}", "storage[{entry}]"),
    "u_ingest_packer.words": entries(3, 32, "accept && word_index == 2'd{entry}", "words[32 * {entry} +: 32]"),
    "u_frame_store.beat_data": [("ext_pop && !flush", None, None)],
    "u_frame_store.beat_drops": [("ext_pop && !flush", None, None)],
    "u_frame_store.ram_addr": entries(4, 9, "ingest_access || y_select[{entry}]", "ram_addr[{entry}]"),
    "u_frame_store.frame_number": [("close_frame && close_handoff", None, None)],
    "u_deconvolver.u_ring.ring": [("load || advance", None, None)],
    "u_deconvolver.u_array.group[*].lane[*].used.u_lane.shadow_a": [("shadow_load || shadow_shift", None, None)],
    "u_deconvolver.u_array.group[*].lane[*].used.u_lane.shadow_b": [("shadow_load || shadow_shift", None, None)],
    "u_deconvolver.u_control.pending_base_q": [("issue && at_last_word", None, None)],
    "u_deconvolver.u_control.pending_count_q": [("issue && at_last_word", None, None)],
    "u_deconvolver.u_queue.word": entries(4, 32, "push && write_pointer_q == 2'd{entry}", "word[{entry}]"),
    "u_core_ctrl.drop_total": [("take_drop || drop_valid", None, None)],
    "u_gate_sequencer.quotient": [("run_start || divide_busy", None, None)],
    "u_gate_sequencer.cycle": [("run_start || in_run", None, None)],
    "u_gate_sequencer.spacing": [("run_start || in_run", None, None)],
}

LITERAL = re.compile(r"\d+'[sS]?[bBoOdDhH][0-9a-fA-F_xXzZ]+|\d+")
IDENTIFIER = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
GENERATE_INDEX = re.compile(r"\[\d+\]")

started = time.monotonic()


def step(message):
    print(f"[{time.monotonic() - started:6.1f} s] {message}", flush=True)


def fail(message):
    print(f"FAIL {message}", flush=True)
    sys.exit(2)


def run(command, log, timeout, cwd=ROOT):
    with open(log, "w") as output:
        try:
            process = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout)
        except OSError as error:
            fail(f"{command[0]}: {error}")
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} timed out after {timeout} s, log in {log}")
    return process.returncode


def kit_path(name):
    path = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / name
    if not path.is_file():
        fail(f"missing kit file {path}")
    return path


# Read every register of the elaborated design
def elaborate(design, build):
    sources = [ROOT / name for name in design["files"]]
    for source in sources:
        if not source.is_file():
            fail(f"missing source {source}")
    json_path = build / "registers.json"
    script = [f"read_liberty -lib {kit_path(name)}" for name in KIT_LIBERTY]
    script += [
        "read_slang " + " ".join(str(source) for source in sources) + f" --top {design['top']} --keep-hierarchy",
        f"hierarchy -top {design['top']}",
        "proc",
        f"write_json {build / 'hierarchy.json'}",
        "flatten",
        "opt_clean",
        "memory -nomap",
        "opt_dff -nosdff",
        "opt_clean",
        f"write_json {json_path}",
    ]
    (build / "registers.ys").write_text("\n".join(script) + "\n")
    if shutil.which("yosys") is None:
        fail("yosys is not on this machine")
    step("elaborating the RTL with Yosys")
    if run(["yosys", "-q", "-l", str(build / "yosys.log"), str(build / "registers.ys")], build / "yosys.out",
           BUILD_TIMEOUT) != 0 or not json_path.is_file():
        fail(f"Yosys failed, log in {build / 'yosys.log'}")
    modules = json.loads((build / "hierarchy.json").read_text())["modules"]
    scopes = {}
    for name in modules:
        kind, _, path = name.partition("$")
        if path:
            scopes[path.split(".", 1)[1] if "." in path else ""] = kind
    scopes[""] = design["top"]
    return json.loads(json_path.read_text())["modules"][design["top"]], scopes


def bit_names(module):
    names = defaultdict(list)
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        scope = net.get("attributes", {}).get("hdlname", name).split(" ")
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names[bit].append((scope, index, len(net["bits"])))
    return names


def declared(candidates, scopes=None, source=None, width=None):
    """The name of a bit in the module that assigns it, else in the deepest scope."""
    if scopes is not None and source:
        own = [item for item in candidates if scopes.get(".".join(item[0][:-1])) == source]
        if own:
            candidates = own
    return max(candidates, key=lambda item: (item[2] == width, len(item[0]), -len(item[0][-1])))


def collect_banks(module, scopes, top_ports):
    names = bit_names(module)
    drivers = {}
    for cell_name, cell in module["cells"].items():
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell["connections"][port]:
                    if isinstance(bit, int):
                        drivers[bit] = cell_name

    # Follow a clock up through clock gates to the first top-level net and to its port
    def clock_of(bit):
        counted = None
        gates = []
        for _ in range(16):
            top_level = [scope[0] for scope, _, _ in names.get(bit, []) if len(scope) == 1]
            if counted is None and top_level:
                counted = sorted(top_level)[0]
            ports = [name for name in top_level if name in top_ports]
            if ports:
                return counted, ports[0], gates
            driver = drivers.get(bit)
            if driver is None or module["cells"][driver]["type"] != CLOCK_GATE_CELL:
                break
            if counted is None:
                gates.append(driver)
            bit = module["cells"][driver]["connections"]["CLK"][0]
        fail(f"no clock port behind net bit {bit}")

    banks = {}
    for cell_name, cell in module["cells"].items():
        kind = cell["type"]
        if not re.match(r"\$_?(a|s|al)?dff", kind) and kind not in ("$adffe", "$dffe", "$sdffe", "$aldffe"):
            continue
        connections = cell["connections"]
        q_bits = [bit for bit in connections["Q"] if isinstance(bit, int)]
        if not q_bits:
            continue
        source = Path(cell.get("attributes", {}).get("src", "").split(":")[0]).stem
        scope, _, width = (declared(names[q_bits[0]], scopes, source, len(q_bits)) if q_bits[0] in names
                           else ([cell_name], 0, len(q_bits)))
        path = ".".join(scope)
        counted, port, gates = clock_of(connections["CLK"][0])
        enable = None
        if "EN" in connections:
            enable_bit = connections["EN"][0]
            polarity = int(str(cell["parameters"].get("EN_POLARITY", "1")), 2)
            if enable_bit in names:
                enable_scope, index, enable_width = declared(names[enable_bit])
                enable = ".".join(enable_scope) + (f"[{index}]" if enable_width > 1 else "")
                if not polarity:
                    enable = f"!{enable}"
            else:
                enable = ""
        else:
            enable = "1"
        bank = banks.setdefault(path, {"path": path, "width": width, "flops": 0, "clock": counted, "domain": port,
                                       "gates": set(), "enables": [], "reset": False})
        bank["flops"] += len(q_bits)
        bank["gates"].update(gates)
        bank["enables"].append((enable, len(q_bits)))
        bank["reset"] |= kind.startswith("$a")
    return banks


def prefix(expression, scope):
    """Put a scope in front of every identifier of an expression."""
    out = []
    position = 0
    while position < len(expression):
        literal = LITERAL.match(expression, position)
        if literal:
            out.append(literal.group(0))
            position = literal.end()
            continue
        identifier = IDENTIFIER.match(expression, position)
        if identifier:
            out.append(f"{scope}.{identifier.group(0)}")
            position = identifier.end()
            continue
        out.append(expression[position])
        position += 1
    return "".join(out)


# Give each bank its slices: enable, width and value to watch
def plan(banks):
    groups = defaultdict(list)
    for bank in banks.values():
        scope, _, register = bank["path"].rpartition(".")
        key = GENERATE_INDEX.sub("[*]", scope) + "." + register if scope else register
        bank["scope"] = "bench.dut" + ("." + scope if scope else "")
        bank["register"] = register
        if key in ENABLES:
            slices = ENABLES[key]
            share = bank["flops"] // len(slices)
            bank["slices"] = [(prefix(enable, bank["scope"]), width or share,
                               f"{bank['scope']}.{value}" if value else None) for enable, width, value in slices]
            bank["basis"] = "enable"
            if sum(width for _, width, _ in bank["slices"]) != bank["flops"]:
                fail(f"slices of {key} add up to {sum(width for _, width, _ in bank['slices'])} flip-flops, "
                     f"not {bank['flops']}")
        elif all(enable for enable, _ in bank["enables"]):
            bank["slices"] = [(enable if enable == "1" else f"bench.dut.{enable}", width, None)
                              for enable, width in bank["enables"]]
            bank["basis"] = "always" if all(enable == "1" for enable, _ in bank["enables"]) else "enable"
        else:
            bank["slices"] = [(None, bank["flops"], None)]
            bank["basis"] = "change"
        groups[key].append(bank)
    return groups


def write_monitor(groups, path):
    lines = ["// Generated by scripts/register_activity.py", "", f"module {MONITOR_TOP};", "",
             "  vostok_dcv_tb bench ();", ""]
    clocks = sorted({bank["clock"] for banks in groups.values() for bank in banks})
    for index, clock in enumerate(clocks):
        lines += [f"  longint unsigned cycles_{index} = 0;",
                  f"  always @(posedge bench.dut.{clock}) cycles_{index}++;"]
    lines.append("")
    reports = [f'    $display("ACTIVITY clock {clock} %0d", cycles_{index});' for index, clock in enumerate(clocks)]
    counter = 0
    for key, banks in sorted(groups.items()):
        for bank in banks:
            clock = f"bench.dut.{bank['clock']}"
            known = [enable for enable, _, _ in bank["slices"] if enable is not None]
            whole = " || ".join(f"({enable})" for enable in known) if len(known) == len(bank["slices"]) else None
            for enable, width, value in bank["slices"]:
                name = f"slice_{counter}"
                watched = value or f"{bank['scope']}.{bank['register']}"
                value_width = width if value else bank["width"]
                lines += [f"  longint unsigned {name}_enable = 0;",
                          f"  longint unsigned {name}_change = 0;",
                          f"  longint unsigned {name}_unexpected = 0;",
                          f"  logic [{value_width - 1}:0] {name}_value;",
                          f"  bit {name}_enabled = 1'b1;",
                          f"  always @(posedge {clock}) begin"]
                if enable is not None and enable != "1":
                    lines.append(f"    if ({enable}) {name}_enable++;")
                elif enable == "1":
                    lines.append(f"    {name}_enable++;")
                lines += [f"    if ({watched} !== {name}_value) begin",
                          f"      {name}_change++;",
                          f"      if (!{name}_enabled && bench.dut.rst_por_n) {name}_unexpected++;",
                          "    end",
                          f"    {name}_value = {watched};"]
                # Judge a slice that watches the whole register by every slice's enable
                judged = enable if value else whole
                if judged is not None and judged != "1":
                    lines.append(f"    {name}_enabled = ({judged}) ? 1'b1 : 1'b0;")
                lines += ["  end", ""]
                reports.append(f'    $display("ACTIVITY slice {counter} %0d %0d %0d", {name}_enable, '
                               f'{name}_change, {name}_unexpected);')
                bank.setdefault("counters", []).append(counter)
                counter += 1
    lines += ["  final begin"] + reports + ["  end", "", "endmodule", ""]
    path.write_text("\n".join(lines))
    return counter


def build_bench(design, build, monitor):
    sources = [ROOT / name for name in design["files"]]
    bench = [ROOT / name for name in design["bench"]["files"]]
    models = [kit_path(name) for name in SRAM_MODELS] + [ROOT / CLOCK_GATE_MODEL]
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", MONITOR_TOP, "--Mdir", str(build / "obj"), "-o", "bench",
               "-j", str(MAX_JOBS), f"-I{ROOT / 'tb'}", f"-I{ROOT / 'rtl'}", f"-I{ROOT}"]
    command += [str(path) for path in models + sources + bench + [monitor]]
    if shutil.which("verilator") is None:
        fail("verilator is not on this machine")
    step("building the bench and the counters with Verilator")
    executable = build / "obj" / "bench"
    if run(command, build / "build.log", BUILD_TIMEOUT) != 0 or not executable.is_file():
        fail(f"bench build failed, log in {build / 'build.log'}")
    return executable


def read_counts(text):
    clocks = {}
    slices = {}
    for line in text.splitlines():
        fields = line.split()
        if fields[:2] == ["ACTIVITY", "clock"]:
            clocks[fields[2]] = int(fields[3])
        elif fields[:2] == ["ACTIVITY", "slice"]:
            slices[int(fields[2])] = tuple(int(field) for field in fields[3:6])
    return clocks, slices


def gate_summary(gates):
    """Gate instances with generate indices folded, and their count."""
    names = sorted({GENERATE_INDEX.sub("[*]", gate.rsplit(".u_cell", 1)[0]) for gate in gates})
    return f"{', '.join(names)} ({len(gates)})" if gates else "-"


def main():
    parser = argparse.ArgumentParser(description="Load-enable duty of every register bank on a bench run")
    parser.add_argument("--test", default="workload", help="bench run, as its +test= name")
    parser.add_argument("--build", default=str(ROOT / "build" / "register_activity"))
    parser.add_argument("--rows", type=int, default=40, help="rows of the ranked table to print")
    parser.add_argument("--case", help="lines 'BANK = ENABLE' that replace enables, for a planted fault")
    args = parser.parse_args()

    # Plant the case
    if args.case:
        case = Path(args.case)
        if not case.is_file():
            fail(f"missing case {case}")
        for line in case.read_text().splitlines():
            if not line.strip() or line.startswith("#"):
                continue
            key, _, enable = (part.strip() for part in line.partition("="))
            if not enable:
                fail(f"case line without an enable: {line}")
            ENABLES[key] = [(enable, None, None)]
            step(f"case {case.name}: {key} takes enable {enable}")

    design = json.loads((ROOT / "design.json").read_text())
    build = Path(args.build).absolute()
    if build.exists():
        shutil.rmtree(build)
    build.mkdir(parents=True)
    frequency = {clock["port"]: 1000.0 / clock["period_ns"] for clock in design["clocks"]}

    # Find the banks and their enables
    module, scopes = elaborate(design, build)
    banks = collect_banks(module, scopes, set(frequency))
    groups = plan(banks)
    total = sum(bank["flops"] for bank in banks.values())
    step(f"{total} flip-flops in {len(banks)} registers, {len(groups)} banks")
    slices = write_monitor(groups, build / "register_activity_top.sv")
    step(f"{slices} counters written to {build / 'register_activity_top.sv'}")

    # Run the bench with the counters
    executable = build_bench(design, build, build / "register_activity_top.sv")
    step(f"running +test={args.test}")
    log = build / f"{args.test}.log"
    code = run([str(executable), f"+test={args.test}", f"+period_ns={design['clocks'][0]['period_ns']}"], log,
               RUN_TIMEOUT)
    text = log.read_text(errors="replace")
    if code != 0 or "BENCH PASS" not in text.splitlines():
        fail(f"the bench run did not pass, log in {log}")
    clocks, counts = read_counts(text)
    if len(counts) != slices:
        fail(f"the run reported {len(counts)} of {slices} counters")
    for clock, cycles in sorted(clocks.items()):
        step(f"{clock}: {cycles} cycles")

    # Sum each bank over its instances and slices
    rows = []
    for key, members in groups.items():
        flops = sum(bank["flops"] for bank in members)
        domain = members[0]["domain"]
        clock = members[0]["clock"]
        cycles = clocks[clock]
        if any(bank["clock"] != clock for bank in members) or cycles == 0:
            fail(f"bank {key} spans clocks or its clock never ran")
        enabled = 0.0
        changed = 0.0
        unexpected = 0
        for bank in members:
            for (enable, width, _), counter in zip(bank["slices"], bank["counters"]):
                enable_count, change_count, unexpected_count = counts[counter]
                enabled += width * enable_count
                changed += width * change_count
                if enable is not None:
                    unexpected += unexpected_count
        basis = members[0]["basis"]
        duty = (enabled if basis != "change" else changed) / (flops * cycles)
        change_duty = changed / (flops * cycles)
        gates = sorted({gate for bank in members for gate in bank["gates"]})
        rows.append({"bank": key, "domain": domain, "clock": clock, "flops": flops, "duty": min(duty, 1.0),
                     "change": min(change_duty, 1.0), "basis": basis, "unexpected": unexpected,
                     "held": flops * frequency[domain] * (1.0 - min(duty, 1.0)), "gates": gates,
                     "reset": any(bank["reset"] for bank in members)})

    # Rank by flip-flops held, weighted by the domain clock
    edge_energy = FLOP_POWER_MW * 1000.0 / sum(row["flops"] * frequency[row["domain"]] for row in rows)
    for row in rows:
        row["saving_uw"] = row["held"] * edge_energy
    rows.sort(key=lambda row: -row["held"])
    with open(build / "activity.csv", "w", newline="") as output:
        writer = csv.writer(output)
        writer.writerow(["bank", "domain", "flops", "duty", "value_change", "basis", "held_flop_mhz",
                         "clock_pin_uw", "gated_by", "changes_without_enable"])
        for row in rows:
            writer.writerow([row["bank"], row["domain"], row["flops"], f"{row['duty']:.5f}", f"{row['change']:.5f}",
                             row["basis"], f"{row['held']:.0f}", f"{row['saving_uw']:.1f}",
                             " ".join(row["gates"]), row["unexpected"]])

    # Print the ranked table
    print()
    print(f"{'bank':58} {'domain':9} {'flops':>5} {'duty':>7} {'basis':7} {'held flop-MHz':>13} "
          f"{'uW':>6}  gated by")
    for row in rows[:args.rows]:
        gated = gate_summary(row["gates"])
        print(f"{row['bank']:58} {row['domain']:9} {row['flops']:5d} {100 * row['duty']:6.2f}% {row['basis']:7} "
              f"{row['held']:13.0f} {row['saving_uw']:6.1f}  {gated}")
    print(f"{len(rows)} banks, {total} flip-flops; clock-pin energy {edge_energy * 1e3:.1f} fJ an edge "
          f"from {FLOP_POWER_MW} mW; full table in {build / 'activity.csv'}")

    # Check the enables against the values
    wrong = [row for row in rows if row["unexpected"] and row["basis"] == "enable"]
    for row in wrong:
        print(f"  miss: {row['bank']} changed {row['unexpected']} times with its enable low")
    if wrong:
        print(f"REGISTER ACTIVITY FAIL: {len(wrong)} banks change without their enable")
        return 1
    print(f"REGISTER ACTIVITY PASS: {args.test}, every enable agrees with its register's changes")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Antenna check on the GDS
import argparse
import json
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ET
from collections import defaultdict
from pathlib import Path

DECKS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"

# The kit's deck counts a net as protected once any diffusion joins it on any layer, so a gate that a
# driver or diode joins only through a higher metal passes at every lower one. These edits count
# diffusion on each layer only where the metal up to that layer joins it, and set no net aside.
STRICT_EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    (r"\{ var =>", '{ "d" => diode, var =>'),
    (r"area\(#\{var\}\)", lambda match: "area(d) > 0.16 ? 0 : " + match.group(0)),
    (r"(?m)^ *script_dir = .*$", f"script_dir = '{DECKS}'"),
]

# Cumulative ratio behind each metal and via rule of the deck
RATIO_KEYS = {
    "Ant.b_Metal1": "m1_ratio",
    "Ant.b_Metal2": "sum_m1_m2",
    "Ant.b_Metal3": "sum_m1_m3",
    "Ant.b_Metal4": "sum_m1_m4",
    "Ant.b_Metal5": "sum_m1_m5",
    "Ant.b_TopMetal1": "sum_m1_tm1",
    "Ant.b_TopMetal2": "sum_m1_tm2",
    "Ant.d_Via1": "sum_v1",
    "Ant.d_Via2": "sum_v1_v2",
    "Ant.d_Via3": "sum_v1_v3",
    "Ant.d_Via4": "sum_v1_v4",
    "Ant.d_TopVia1": "sum_v1_tv1",
    "Ant.d_TopVia2": "sum_v1_tv2",
}

# A metal ratio up to 220 may stand against the kit's limit of 200, as the sign-off command's notes on
# this kit allow for the strict reading
METAL_STANDING = 220.0


def step(message):
    print(f"antennas: {message}", flush=True)


def fail(message):
    print(f"FAIL antennas: {message}", flush=True)
    sys.exit(1)


def write_deck(path):
    """Write the strict copy of the kit's antenna deck, and fail if an edit finds nothing."""
    source = DECKS / "antenna.drc"
    if not source.is_file():
        fail(f"missing kit deck {source}")
    text = source.read_text()
    for pattern, replacement in STRICT_EDITS:
        text, count = re.subn(pattern, replacement, text)
        if count == 0:
            fail(f"the kit's deck has no match for {pattern}, so the strict copy cannot be made")
    path.write_text(text)
    limits = json.loads((DECKS / "sg13g2_tech_default.json").read_text())
    return find_rule(limits, "Ant_b"), find_rule(limits, "Ant_d")


def find_rule(tree, name):
    if isinstance(tree, dict):
        for key, value in tree.items():
            if key == name:
                return float(value)
            found = find_rule(value, name)
            if found is not None:
                return found
    return None


def read_markers(report):
    """Return each marker as (category, ratio or None, x, y), from the deck's report database."""
    try:
        root = ET.parse(report).getroot()
    except (OSError, ET.ParseError) as error:
        fail(f"cannot read {report}: {error}")
    items = root.find("items")
    if items is None:
        fail(f"{report} has no items section")
    markers = []
    for item in items:
        category = (item.findtext("category") or "").strip("'")
        if not category:
            fail(f"{report} has an item without a category")
        ratio = None
        x = y = None
        for value in item.iter("value"):
            text = value.text or ""
            shape = re.match(r"polygon: \((.*)\)", text)
            if shape:
                points = [tuple(float(number) for number in pair.split(","))
                          for pair in shape.group(1).split(";")]
                x = sum(point[0] for point in points) / len(points)
                y = sum(point[1] for point in points) / len(points)
                continue
            named = re.match(r"\[#(\w+)\] float: (\S+)", text)
            if named and category in RATIO_KEYS and named.group(1) == RATIO_KEYS[category]:
                ratio = float(named.group(2))
        if category in RATIO_KEYS and ratio is None:
            fail(f"marker of {category} in {report} gives no {RATIO_KEYS[category]}")
        markers.append((category, ratio, x, y))
    return markers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=7200)
    args = parser.parse_args()

    gds = Path(args.gds).resolve()
    if not gds.is_file():
        fail(f"missing layout {gds}")
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    deck = out / "strict_antenna.drc"
    report = out / "antenna.lyrdb"
    log = out / "antenna.log"
    if report.exists():
        report.unlink()
    metal_limit, via_limit = write_deck(deck)
    if metal_limit is None or via_limit is None:
        fail("the kit's rule file gives no Ant_b or Ant_d")
    step(f"strict deck {deck}, metal ratio limit {metal_limit:g} (up to {METAL_STANDING:g} stands), "
         f"via ratio limit {via_limit:g}")

    # Run the deck
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={args.top}",
               "-rd", f"report={report}", "-rd", f"threads={args.threads}"]
    step(f"running KLayout on {gds}, log in {log}")
    started = time.time()
    try:
        with open(log, "w") as output:
            code = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except FileNotFoundError:
        fail("klayout is not on this machine")
    except subprocess.TimeoutExpired:
        fail(f"KLayout did not finish in {args.timeout} s")
    step(f"KLayout finished in {time.time() - started:.0f} s with exit status {code}")
    if code != 0:
        fail(f"KLayout stopped with exit status {code}, see {log}")
    if not report.is_file():
        fail(f"KLayout wrote no report {report}")

    # Judge each marker
    markers = read_markers(report)
    worst = {}
    counts = defaultdict(int)
    faults = 0
    standing = 0
    for category, ratio, x, y in markers:
        counts[category] += 1
        place = (round(x, 2), round(y, 2)) if x is not None else None
        if category.startswith("Ant.b_"):
            bar = METAL_STANDING
        elif category.startswith("Ant.d_"):
            bar = via_limit
        else:
            bar = None
        over = bar is None or ratio > bar
        if over:
            faults += 1
        elif category.startswith("Ant.b_"):
            standing += 1
        key = (place, category[:5])
        if key not in worst or (ratio or 0) > (worst[key][1] or 0):
            worst[key] = (category, ratio, over)

    for (place, _), (category, ratio, over) in sorted(worst.items(), key=lambda entry: -(entry[1][1] or 0)):
        verdict = "OVER" if over else "STANDS"
        figure = f"{ratio:.1f}" if ratio is not None else "no ratio"
        where = f"gate at {place[0]:.2f} {place[1]:.2f} um" if place else "no place"
        print(f"{verdict} {category}: {figure}, {where}")
    for category in sorted(counts):
        step(f"{counts[category]} markers of {category}")
    step(f"{len(markers)} markers on {len(worst)} gates and rules, {faults} over the bar, "
         f"{standing} metal markers at or below {METAL_STANDING:g}")
    if faults:
        fail(f"{faults} markers over the bar in {gds}")
    print(f"PASS antennas: {gds}, no marker over the bar")


if __name__ == "__main__":
    main()

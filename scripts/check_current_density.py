#!/usr/bin/env python3
# Supply current density check

import argparse
import os
import re
import subprocess
import sys
import time
import traceback
from collections import defaultdict

# Keep violations apart from failures to run, so that the planted case can demand a violation.
EXIT_PASS = 0
EXIT_VIOLATION = 1
EXIT_CANNOT_RUN = 2

HEADER = ("Node0 Layer,Node0 X location,Node0 Y location,"
          "Node1 Layer,Node1 X location,Node1 Y location,Current")
BUCKET = 10000
START = time.monotonic()


class CannotRun(Exception):
    pass


def progress(message):
    print(f"[{time.monotonic() - START:7.1f} s] {message}", flush=True)


def plural(count, word):
    return f"{count:,} {word}" + ("" if count == 1 else "s")


# Read the limits

def read_limits(path):
    """Layers in stack order, with their type and DCCURRENTDENSITY AVERAGE value."""
    if not os.path.isfile(path):
        raise CannotRun(f"no technology LEF {path}")
    layers = []
    layer = None
    units = False
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.split()
            where = f"{path}:{number}"
            if words[0] == "UNITS":
                units = True
            elif units and words[0] == "END" and words[1:] == ["UNITS"]:
                units = False
            elif units and words[0] == "CURRENT":
                # LEF gives current densities in mA unless the units say otherwise
                raise CannotRun(f"{where}: current units are not read: {line}")
            elif layer is None:
                if words[0] == "LAYER" and len(words) == 2:
                    layer = {"name": words[1], "type": None, "limit": None}
                elif words[0] == "DCCURRENTDENSITY":
                    raise CannotRun(f"{where}: DCCURRENTDENSITY outside a layer")
            elif words == ["END", layer["name"]]:
                layers.append(layer)
                layer = None
            elif words[0] == "TYPE":
                layer["type"] = words[1]
            elif words[0] == "DCCURRENTDENSITY":
                match = re.fullmatch(r"DCCURRENTDENSITY\s+AVERAGE\s+([0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?)\s*;",
                                     line)
                if not match or layer["limit"] is not None:
                    raise CannotRun(f"{where}: DCCURRENTDENSITY of {layer['name']} is not read: {line}")
                layer["limit"] = float(match.group(1))
    if layer is not None:
        raise CannotRun(f"{path}: layer {layer['name']} has no END")
    if not layers:
        raise CannotRun(f"{path}: no layers")
    return layers


# Dump the supply geometry

def dump_geometry(odb, nets, work, script, timeout):
    """Write the nets' wires, vias and pins with OpenROAD, or reuse the dump of the same database."""
    if not os.path.isfile(odb):
        raise CannotRun(f"no database {odb}")
    os.makedirs(work, exist_ok=True)
    geometry = os.path.join(work, "geometry.txt")
    stamp = os.path.join(work, "geometry.key")
    key = []
    for path in (odb, script):
        info = os.stat(path)
        key.append(f"{os.path.abspath(path)} {info.st_size} {info.st_mtime_ns}")
    key.append(" ".join(nets))
    key = "\n".join(key) + "\n"
    if os.path.isfile(geometry) and os.path.isfile(stamp) and open(stamp).read() == key:
        progress(f"reusing {geometry}, dumped from the same database")
        return geometry

    progress(f"dumping the supply geometry of {odb} with OpenROAD")
    for path in (geometry, stamp):
        if os.path.exists(path):
            os.remove(path)
    environment = dict(os.environ, CURRENT_DENSITY_ODB=odb, CURRENT_DENSITY_NETS=" ".join(nets),
                       CURRENT_DENSITY_GEOMETRY=geometry)
    log_path = os.path.join(work, "geometry.log")
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script], env=environment,
                                    stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        raise CannotRun("openroad is not on the path")
    except subprocess.TimeoutExpired:
        raise CannotRun(f"openroad ran past {timeout} s, see {log_path}")
    with open(log_path) as log:
        text = log.read()
    for line in text.splitlines():
        if line.startswith(("Error", "[ERROR")) or line.endswith("instance pins"):
            print(f"  {line}")
    if result.returncode != 0 or not os.path.isfile(geometry):
        raise CannotRun(f"the geometry dump failed, see {log_path}")
    with open(stamp, "w") as handle:
        handle.write(key)
    return geometry


# Index the geometry

def transform(orient, x_offset, y_offset, x, y):
    turns = {
        "R0": (x, y), "R90": (-y, x), "R180": (-x, -y), "R270": (y, -x),
        "MY": (-x, y), "MYR90": (-y, -x), "MX": (x, -y), "MXR90": (y, x),
    }
    if orient not in turns:
        raise CannotRun(f"unknown orientation {orient}")
    x, y = turns[orient]
    return x + x_offset, y + y_offset


def transform_rect(orient, x_offset, y_offset, rect):
    x0, y0 = transform(orient, x_offset, y_offset, rect[0], rect[1])
    x1, y1 = transform(orient, x_offset, y_offset, rect[2], rect[3])
    return min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)


def buckets(xl, yl, xh, yh):
    for ix in range(xl // BUCKET, xh // BUCKET + 1):
        for iy in range(yl // BUCKET, yh // BUCKET + 1):
            yield ix, iy


class Geometry:
    def __init__(self, path, nets, via_reach):
        self.dbu = None
        self.grid = defaultdict(lambda: defaultdict(list))
        self.vias = defaultdict(lambda: defaultdict(list))
        self.terms = defaultdict(lambda: defaultdict(list))
        self.masters = defaultdict(list)
        self.counts = defaultdict(int)
        self.via_reach_um = via_reach
        reach = None
        with open(path) as handle:
            for number, raw in enumerate(handle, 1):
                words = raw.split()
                kind = words[0] if words else ""
                try:
                    if kind == "dbu":
                        self.dbu = int(words[1])
                        reach = round(via_reach * self.dbu)
                    elif kind == "wire":
                        net, layer = words[1], words[2]
                        rect = tuple(int(value) for value in words[3:7])
                        entry = rect + ("grid",)
                        for key in buckets(*rect):
                            self.grid[net, layer][key].append(entry)
                        self.counts[net, "wires"] += 1
                    elif kind == "via":
                        net, layer, cuts = words[1], words[2], int(words[3])
                        rect = tuple(int(value) for value in words[4:8])
                        array = {"net": net, "layer": layer, "cuts": cuts, "rect": rect, "name": words[8],
                                 "current": 0.0, "segments": 0}
                        xl, yl, xh, yh = rect
                        for key in buckets(xl - reach, yl - reach, xh + reach, yh + reach):
                            self.vias[net, layer][key].append(array)
                        self.counts[net, "vias"] += 1
                    elif kind == "mterm":
                        master_key = (words[2], words[3])
                        self.masters[master_key].append((words[4], tuple(int(value) for value in words[5:9]),
                                                         words[1]))
                    elif kind == "iterm":
                        net, master, term, orient = words[1], words[2], words[3], words[4]
                        x_offset, y_offset = int(words[5]), int(words[6])
                        instance = " ".join(words[7:])
                        for layer, rect, master_kind in self.masters.get((master, term), []):
                            placed = transform_rect(orient, x_offset, y_offset, rect)
                            source = "macro pin" if master_kind == "macro" else "cell pin"
                            entry = placed + (source, instance)
                            for key in buckets(*placed):
                                self.terms[net, layer][key].append(entry)
                        self.counts[net, "iterms"] += 1
                    else:
                        raise ValueError
                except (ValueError, IndexError):
                    raise CannotRun(f"{path}:{number}: line not read: {raw.strip()}")
        if self.dbu is None:
            raise CannotRun(f"{path}: no database units")
        for net in nets:
            if self.counts[net, "wires"] == 0:
                raise CannotRun(f"{path}: no special wires on {net}")

    def width_at(self, net, layer, x, y):
        """Widest grid shape over the point, else widest pin shape, as (width, source)."""
        key = (x // BUCKET, y // BUCKET)
        for index in (self.grid, self.terms):
            best = None
            for entry in index[net, layer].get(key, ()):
                xl, yl, xh, yh = entry[:4]
                if xl <= x <= xh and yl <= y <= yh:
                    width = min(xh - xl, yh - yl)
                    if best is None or width > best[0]:
                        best = (width, entry[4])
            if best is not None:
                return best
        return None

    def width(self, net, layer, x0, y0, x1, y1):
        """Width of the metal that carries a segment: the shape that holds it whole, else its narrower end."""
        # Take a shape's narrow side whatever the segment's direction. A short hop across a rail would
        # otherwise get the rail's length as its width.
        # A segment on the supply grid takes the grid shape's width, even where a cell pin widens the metal.
        # Only segments that leave the grid take a pin's width: Metal1 pieces that reach from a followpin
        # into a cell, and the SRAMs' Metal4 supply pins. The macros' wiring behind their pins is not in the
        # analysis, so it is not checked here.
        key = (x0 // BUCKET, y0 // BUCKET)
        for index in (self.grid, self.terms):
            best = None
            for entry in index[net, layer].get(key, ()):
                xl, yl, xh, yh = entry[:4]
                if xl <= x0 <= xh and yl <= y0 <= yh and xl <= x1 <= xh and yl <= y1 <= yh:
                    width = min(xh - xl, yh - yl)
                    if best is None or width > best[0]:
                        best = (width, entry[4])
            if best is not None:
                return best
        ends = [self.width_at(net, layer, x0, y0), self.width_at(net, layer, x1, y1)]
        if None in ends:
            return None
        return min(ends)

    def via_array(self, net, layer, points):
        """Nearest cut array of the layer to either end of a via segment."""
        reach = round(self.via_reach_um * self.dbu)
        best = None
        for x, y in points:
            for array in self.vias[net, layer].get((x // BUCKET, y // BUCKET), ()):
                xl, yl, xh, yh = array["rect"]
                distance = max(xl - x, x - xh, 0) + max(yl - y, y - yh, 0)
                if distance > reach:
                    continue
                # Nodes that the analysis merged can join two arrays, so prefer the one with fewer cuts.
                rank = (distance, array["cuts"], id(array))
                if best is None or rank < best[0]:
                    best = (rank, array)
        return best[1] if best else None


# Check the segments

class Worst:
    def __init__(self):
        self.count = 0
        self.over = 0
        self.use = -1.0
        self.detail = None

    def add(self, use, detail):
        self.count += 1
        if use > 1.0:
            self.over += 1
        if use > self.use:
            self.use = use
            self.detail = detail


def microns(value, dbu):
    return f"{value / dbu:.3f}"


def check_net(net, path, geometry, limits, kinds, order, problems, violations, wires, nets):
    if not os.path.isfile(path):
        raise CannotRun(f"no current file {path}")
    dbu = geometry.dbu
    net_worst = nets[net]
    segments = 0
    with open(path) as handle:
        header = handle.readline().rstrip("\r\n")
        if header != HEADER:
            raise CannotRun(f"{path}:1: unexpected header {header!r}")
        for number, raw in enumerate(handle, 2):
            fields = raw.rstrip("\r\n").split(",")
            try:
                if len(fields) != 7 or fields[0] not in order or fields[3] not in order:
                    raise ValueError
                layer0, layer1 = fields[0], fields[3]
                x0, y0, x1, y1 = (round(float(fields[index]) * dbu) for index in (1, 2, 4, 5))
                current = abs(float(fields[6]))
            except ValueError:
                raise CannotRun(f"{path}:{number}: line not read: {raw.strip()}")
            segments += 1
            where = f"({microns((x0 + x1) / 2, dbu)}, {microns((y0 + y1) / 2, dbu)})"

            # Wire piece: current against the limit per micron of width
            if layer0 == layer1:
                if limits[layer0] is None:
                    raise CannotRun(f"{path}:{number}: {layer0} has no DCCURRENTDENSITY")
                found = geometry.width(net, layer0, x0, y0, x1, y1)
                if found is None:
                    problems.append(f"{net} {layer0} segment at {where}, line {number}: no shape holds it")
                    continue
                width, source = found
                limit = limits[layer0] * width / dbu * 1e-3
                use = current / limit
                detail = (use, net, layer0, source, current, f"{width / dbu:.3f} um wide", limit, where)
                wires[layer0, source].add(use, detail)
                net_worst.add(use, detail)
                if use > 1.0:
                    violations.append(detail)
                continue

            # Via: the current of every cut layer between the two layers goes to that layer's cut array
            low, high = sorted((order[layer0], order[layer1]))
            between = [name for name in list(order)[low + 1:high] if kinds[name] == "CUT"]
            if not between:
                raise CannotRun(f"{path}:{number}: no cut layer between {layer0} and {layer1}")
            for cut_layer in between:
                if limits[cut_layer] is None:
                    raise CannotRun(f"{path}:{number}: {cut_layer} has no DCCURRENTDENSITY")
                array = geometry.via_array(net, cut_layer, ((x0, y0), (x1, y1)))
                if array is None:
                    problems.append(f"{net} {cut_layer} segment at {where}, line {number}: no cut array within "
                                    f"{geometry.via_reach_um} um")
                    continue
                array["current"] += current
                array["segments"] += 1
    if segments == 0:
        raise CannotRun(f"{path}: zero segments")
    return segments


def check(args):
    # Read the limits
    flow_home = os.environ.get("FLOW_HOME")
    lef = args.lef or (flow_home and f"{flow_home}/platforms/ihp-sg13g2/lef/sg13g2_tech.lef")
    if not lef:
        raise CannotRun("FLOW_HOME is not set and no --lef is given")
    layers = read_limits(lef)
    stack = [layer["name"] for layer in layers if layer["type"] in ("ROUTING", "CUT")]
    order = {name: index for index, name in enumerate(stack)}
    kinds = {layer["name"]: layer["type"] for layer in layers}
    limits = {layer["name"]: layer["limit"] for layer in layers}
    progress(f"limits from {lef} (DCCURRENTDENSITY AVERAGE):")
    for name in stack:
        unit = "mA per um of width" if kinds[name] == "ROUTING" else "mA per cut"
        value = "none" if limits[name] is None else f"{limits[name]:g} {unit}"
        print(f"    {name:10} {value}")

    # Dump and index the supply geometry
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_current_density.tcl")
    geometry_path = dump_geometry(args.odb, args.nets, args.work, script, args.timeout)
    progress(f"indexing {geometry_path}")
    geometry = Geometry(geometry_path, args.nets, args.via_reach)
    for net in args.nets:
        progress(f"{net}: {plural(geometry.counts[net, 'wires'], 'wire')}, "
                 f"{plural(geometry.counts[net, 'vias'], 'cut array')}, "
                 f"{plural(geometry.counts[net, 'iterms'], 'instance pin')}")

    # Check every segment of each net
    for net in args.nets:
        path = os.path.join(args.ir_dir, f"{net}.current.csv")
        if os.path.isfile(path) and os.path.getmtime(path) < os.path.getmtime(args.odb):
            print(f"  note: {path} is older than the database, so the analysis may be of another layout")
    problems = []
    violations = []
    wires = defaultdict(Worst)
    nets = defaultdict(Worst)
    segments = {}
    for net in args.nets:
        path = os.path.join(args.ir_dir, f"{net}.current.csv")
        progress(f"{net}: reading {path}")
        segments[net] = check_net(net, path, geometry, limits, kinds, order, problems, violations, wires, nets)
        progress(f"{net}: {plural(segments[net], 'segment')} read")

    # Judge every cut array that carries current
    # An array can get no segment of its own where the analysis merged its nodes with a neighbour's. The
    # neighbour then takes the current of both on its own cuts.
    cuts = defaultdict(Worst)
    arrays = 0
    idle = 0
    for (net, layer), table in geometry.vias.items():
        seen = set()
        for members in table.values():
            for array in members:
                if id(array) in seen:
                    continue
                seen.add(id(array))
                if array["segments"] == 0:
                    idle += 1
                    continue
                arrays += 1
                xl, yl, xh, yh = array["rect"]
                where = f"({microns((xl + xh) / 2, geometry.dbu)}, {microns((yl + yh) / 2, geometry.dbu)})"
                limit = limits[layer] * array["cuts"] * 1e-3
                use = array["current"] / limit
                detail = (use, net, layer, array["name"], array["current"], f"{array['cuts']} cuts", limit, where)
                cuts[layer, "array"].add(use, detail)
                nets[net].add(use, detail)
                if use > 1.0:
                    violations.append(detail)

    # Refuse segments without a width or cut count
    if problems:
        for line in problems[:20]:
            print(f"  {line}")
        if len(problems) > 20:
            print(f"  and {len(problems) - 20:,} more")
        raise CannotRun(f"{plural(len(problems), 'segment')} without a width or cut count")

    # Report worst use per layer and per net
    print()
    print(f"{'Layer':10} {'Carried by':11} {'Checked':>9} {'Over':>5} {'Worst use':>9} {'Current':>10} "
          f"{'Size':>15} {'Limit':>9}  {'Net':4} At (um)")
    rows = sorted(list(wires.items()) + list(cuts.items()), key=lambda item: (order[item[0][0]], item[0][1]))
    for (layer, source), worst in rows:
        use, net, _, _, current, size, limit, where = worst.detail
        print(f"{layer:10} {source:11} {worst.count:>9,} {worst.over:>5,} {100 * use:>8.2f}% "
              f"{1e3 * current:>7.3f} mA {size:>15} {1e3 * limit:>6.3f} mA  {net:4} {where}")
    print()
    print(f"{plural(idle, 'cut array')} of the database without a segment")
    for net in args.nets:
        worst = nets[net]
        use, _, layer, source, _, _, _, where = worst.detail
        verdict = "FAIL" if worst.over else "PASS"
        print(f"{verdict} {net}: {plural(segments[net], 'segment')} read, {worst.over:,} wires or cut arrays over "
              f"the limit, worst use {100 * use:.2f}% on {layer} ({source}) at {where}")
    if violations:
        print()
        violations.sort(reverse=True)
        for use, net, layer, source, current, size, limit, where in violations[:20]:
            print(f"OVER {net} {layer} {source} at {where}: {1e3 * current:.3f} mA on {size}, limit "
                  f"{1e3 * limit:.3f} mA ({100 * use:.1f}%)")
        if len(violations) > 20:
            print(f"  and {len(violations) - 20:,} more")

    elapsed = time.monotonic() - START
    checked = sum(worst.count for worst in wires.values())
    summary = f"{plural(checked, 'wire segment')} and {plural(arrays, 'cut array')} checked ({elapsed:.1f} s)"
    if violations:
        print(f"CURRENT DENSITY FAIL: {plural(len(violations), 'violation')} in {summary}")
        return EXIT_VIOLATION
    print(f"CURRENT DENSITY PASS: {summary}")
    return EXIT_PASS


def main():
    parser = argparse.ArgumentParser(description="Supply current density against the technology's DC limits")
    parser.add_argument("--ir-dir", required=True, help="folder with NET.current.csv from the static IR analysis")
    parser.add_argument("--odb", required=True, help="routed database")
    parser.add_argument("--lef", help="technology LEF, by default the platform's in FLOW_HOME")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--work", default="build/current_density")
    parser.add_argument("--via-reach", type=float, default=5.0,
                        help="largest distance in um from a via segment's end to its cut array")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    try:
        return check(args)
    except CannotRun as error:
        print(f"CURRENT DENSITY CANNOT RUN: {error}", flush=True)
        return EXIT_CANNOT_RUN
    except Exception:
        traceback.print_exc()
        print("CURRENT DENSITY CANNOT RUN: internal error", flush=True)
        return EXIT_CANNOT_RUN


if __name__ == "__main__":
    sys.exit(main())

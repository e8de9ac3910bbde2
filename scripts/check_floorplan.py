#!/usr/bin/env python3
"""Floorplan and scan check of a placed tile"""

import argparse
import glob
import os
import re
import sys

ASPECT = 1.5
ASPECT_TOLERANCE = 0.02
UTILIZATION = 58.0
UTILIZATION_TOLERANCE = 3.0
ROUTING_LAYERS = ("M1", "M5")
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
FILL_MASTERS = re.compile(r"^(FILLER|DECAP)")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV)")


def read_settings(path, settings=None):
    """Return the make variables of a flow configuration and its includes."""
    settings = {} if settings is None else settings
    assignment = re.compile(r"^(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)$")
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if line.startswith("include "):
                name = line.split(None, 1)[1]
                for candidate in (name, os.path.join(os.path.dirname(path), os.path.basename(name))):
                    if os.path.exists(candidate):
                        read_settings(candidate, settings)
                        break
                else:
                    raise FileNotFoundError(f"{path} includes {name}, which is missing")
                continue
            match = assignment.match(line)
            if match:
                settings[match.group(1)] = match.group(2).strip()
    return settings


def read_lef(paths):
    """Return the size and the pin directions of every macro in the LEF files."""
    sizes = {}
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, directions


def statements(text):
    """Split DEF text into statements of whitespace-separated tokens."""
    return [part.split() for part in text.split(";") if part.strip()]


def read_def(path):
    """Return the parts of a DEF that the checks need."""
    with open(path) as handle:
        text = re.sub(r"#[^\n]*", "", handle.read())
    design = {"units": 1000, "rows": [], "components": {}, "pins": {}, "nets": {}}

    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if units:
        design["units"] = int(units.group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(value) for value in die.groups())
    for row in re.finditer(r"^\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                           r"\s+STEP\s+(\d+)\s+(\d+)", text, re.MULTILINE):
        design["rows"].append(tuple(int(value) for value in row.groups()))

    def section(name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.MULTILINE | re.DOTALL)
        return match.group(1) if match else ""

    # Components with master and location
    for tokens in statements(section("COMPONENTS")):
        if tokens[0] != "-":
            continue
        placed = None
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED"):
                placed = (int(tokens[index + 2]), int(tokens[index + 3]))
        design["components"][tokens[1]] = {"master": tokens[2], "placed": placed}

    # Pins with use, layer and shape
    for tokens in statements(section("PINS")):
        if tokens[0] != "-":
            continue
        pin = {"use": "SIGNAL", "layer": None, "rect": None, "placed": None}
        for index, token in enumerate(tokens):
            if token == "USE":
                pin["use"] = tokens[index + 1]
            elif token == "LAYER" and pin["layer"] is None:
                pin["layer"] = tokens[index + 1]
                pin["rect"] = (int(tokens[index + 3]), int(tokens[index + 4]),
                               int(tokens[index + 7]), int(tokens[index + 8]))
            elif token in ("PLACED", "FIXED") and pin["placed"] is None:
                pin["placed"] = (int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
        design["pins"][tokens[1]] = pin

    # Nets with their connections
    for tokens in statements(section("NETS")):
        if tokens[0] != "-":
            continue
        connections = []
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            connections.append((tokens[index + 1], tokens[index + 2]))
            index += 4
        design["nets"][tokens[1]] = connections
    return design


def pin_box(pin):
    """Return the pin's shape in die coordinates."""
    x, y, orient = pin["placed"]
    x0, y0, x1, y1 = pin["rect"]
    if orient in ("S", "FS"):
        y0, y1 = -y1, -y0
    if orient in ("S", "FN"):
        x0, x1 = -x1, -x0
    if orient in ("E", "W", "FE", "FW"):
        x0, y0, x1, y1 = y0, x0, y1, x1
    return x + x0, y + y0, x + x1, y + y1


def core_box(design):
    """Return the core as the bounding box of the rows."""
    rows = design["rows"]
    heights = sorted({row[1] for row in rows})
    pitch = min(b - a for a, b in zip(heights, heights[1:])) if len(heights) > 1 else 0
    left = min(row[0] for row in rows)
    bottom = min(row[1] for row in rows)
    right = max(row[0] + row[2] * row[4] for row in rows)
    top = max(row[1] for row in rows) + pitch
    return left, bottom, right, top


def trace_chains(design, directions):
    """Follow every scan output back through SI pins to its scan input."""
    drivers = {}
    pin_nets = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pin_nets[(instance, pin)] = net
            if instance == "PIN":
                if pin.startswith("scan_in"):
                    drivers[net] = ("PIN", pin)
                continue
            master = design["components"][instance]["master"]
            if directions.get(master, {}).get(pin) == "OUTPUT":
                drivers[net] = (instance, pin)

    chains = {}
    outputs = sorted(name for name in design["pins"] if name.startswith("scan_out"))
    for output in outputs:
        net = pin_nets.get(("PIN", output))
        flops = []
        visited = set()
        start = None
        while net is not None and net not in visited:
            visited.add(net)
            driver = drivers.get(net)
            if driver is None:
                break
            instance, pin = driver
            if instance == "PIN":
                start = pin
                break
            master = design["components"][instance]["master"]
            if SCAN_FLOP.match(master):
                flops.append(instance)
                net = pin_nets.get((instance, "SI"))
            elif PASS_THROUGH.match(master):
                net = pin_nets.get((instance, "A"))
            else:
                break
        chains[output] = (start, flops)
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF of the tile")
    parser.add_argument("--config", required=True, help="flow configuration of the tile")
    parser.add_argument("--lef", nargs="*", help="cell LEF files (default: the platform's)")
    parser.add_argument("--no-scan", action="store_true", help="skip the chains before stitching")
    args = parser.parse_args()

    lefs = args.lef
    if not lefs:
        if "FLOW_HOME" not in os.environ:
            parser.error("FLOW_HOME is not set; give the cell LEF files with --lef")
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
        lefs = sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
    print(f"check floorplan: {args.def_file} with {args.config}")
    settings = read_settings(args.config)
    sizes, directions = read_lef(lefs)
    design = read_def(args.def_file)
    units = design["units"]
    results = []

    def report(name, passed, detail):
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")

    # Core shape and utilization
    left, bottom, right, top = core_box(design)
    width = (right - left) / units
    height = (top - bottom) / units
    ratio = height / width
    report("core aspect", abs(ratio / ASPECT - 1) <= ASPECT_TOLERANCE,
           f"{width:.2f} x {height:.2f} um, height/width {ratio:.3f} (target {ASPECT})")

    cell_area = 0.0
    unknown = set()
    for component in design["components"].values():
        master = component["master"]
        if FILL_MASTERS.match(master):
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        cell_area += sizes[master][0] * sizes[master][1]
    utilization = 100 * cell_area / (width * height)
    report("utilization", not unknown and abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
           f"{utilization:.1f}% ({cell_area:.0f} of {width * height:.0f} um2, target {UTILIZATION}%)"
           + (f", masters without LEF: {' '.join(sorted(unknown))}" if unknown else ""))

    # Signal pins on the bottom edge
    die_bottom = design["die"][1]
    signals = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    off_edge = []
    for name, pin in sorted(signals.items()):
        if pin["placed"] is None or pin["rect"] is None or pin_box(pin)[1] != die_bottom:
            off_edge.append(name)
    report("signal pins", bool(signals) and not off_edge,
           f"{len(signals) - len(off_edge)} of {len(signals)} on the bottom edge"
           + (f", off it: {' '.join(off_edge[:8])}" if off_edge else ""))

    # Routing layers in the settings
    # The tile may use M1 to M5 and must leave M6 and up to the top. Signals
    # may start above M1, which then keeps the cells' own pins and rails.
    layers = (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER"))
    within = (all(layer in LAYER_ORDER for layer in layers)
              and LAYER_ORDER.index(layers[0]) >= LAYER_ORDER.index(ROUTING_LAYERS[0])
              and LAYER_ORDER.index(layers[0]) <= LAYER_ORDER.index(layers[1])
              and layers[1] == ROUTING_LAYERS[1])
    report("routing layers", within,
           f"{layers[0]}..{layers[1]} (target within {ROUTING_LAYERS[0]}..{ROUTING_LAYERS[1]}, up to {ROUTING_LAYERS[1]})")

    # Scan chains
    if not args.no_scan:
        chains = trace_chains(design, directions)
        scan_flops = sum(1 for c in design["components"].values() if SCAN_FLOP.match(c["master"]))
        lengths = []
        for output, (start, flops) in chains.items():
            expected = output.replace("scan_out", "scan_in")
            lengths.append(len(flops))
            report(f"chain {output}", start == expected and flops,
                   f"{start or 'no scan input'} -> {len(flops)} flops -> {output}")
        chained = sum(lengths)
        report("scan chains", len(chains) == 2 and chained == scan_flops and max(lengths) - min(lengths) <= 1,
               f"{len(chains)} chains of {'/'.join(map(str, lengths))} flops, {chained} of {scan_flops} scan flops")

    failed = results.count(False)
    print(f"check floorplan: {len(results) - failed} of {len(results)} checks met")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

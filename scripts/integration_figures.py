#!/usr/bin/env python3
"""Integration figures of the engine"""

import argparse
import hashlib
import json
import os
import re
import shlex
import statistics
import subprocess
import sys
import tomllib

LEVELS = ("pce_engine", "pce_tile")
CORNERS = ("SS", "TT", "FF")
MEMORIES = ("fakeram_256x64", "fakeregfile_128x64")
TILE = "pce_tile"
ROW_HEIGHT = 0.27
SWAPPED = {"E", "W", "FE", "FW"}
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
CLOCK_GATE = re.compile(r"^ICG")
IR_ITEM = re.compile(r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([\d.]+), ([\d.]+)\)$")
POWER_ITEM = re.compile(r"^([\d.]+) mW on the run (\S+), mode (\S+), corner (\S+)$")
TILE_NOTE = re.compile(r"each (\S+) counts with the ([\d.]+) mW of its own run")


class FiguresError(Exception):
    pass


def fail(message):
    raise FiguresError(message)


def say(message):
    print(f"integration figures: {message}", flush=True)


def need(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    return path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def netlist_digest(path):
    """Hash a netlist without its comment lines, which the tools stamp with their versions."""
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for line in handle:
            if not line.lstrip().startswith(b"//"):
                digest.update(line)
    return digest.hexdigest()


def number(text, what):
    try:
        return float(text)
    except (TypeError, ValueError):
        fail(f"cannot read {what} from {text!r}")


# Layout files

def read_def(path):
    """Return die, rows, components, pins and blockages of a DEF, in um."""
    say(f"reading {path}")
    units = None
    die = None
    rows, components, pins, blockages = [], {}, [], []
    section = None
    pin = None
    with open(need(path)) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = number(words[3], f"the units of {path}")
            elif words[0] == "DIEAREA":
                values = [number(value, "DIEAREA") / units for value in re.findall(r"-?\d+", line)]
                die = tuple(values[:4])
            elif words[0] == "ROW":
                x, y, count, step = (number(words[index], "a ROW") for index in (3, 4, 7, 11))
                rows.append((x / units, y / units, (x + count * step) / units))
            elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif words[0] in ("SPECIALNETS", "NETS"):
                break
            elif section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if match:
                    components[words[1]] = (words[2], int(match.group(1)) / units, int(match.group(2)) / units,
                                            match.group(3))
            elif section == "PINS":
                if words[0] == "-":
                    pin = {"name": words[1], "use": "SIGNAL", "direction": None, "shapes": [], "at": None}
                    pins.append(pin)
                for key in ("USE", "DIRECTION"):
                    if key in words:
                        pin[key.lower()] = words[words.index(key) + 1]
                match = re.search(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    pin["shapes"].append((match.group(1), *(int(value) / units for value in match.groups()[1:])))
                match = re.search(r"(?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if match:
                    pin["at"] = (int(match.group(1)) / units, int(match.group(2)) / units, match.group(3))
            elif section == "BLOCKAGES":
                match = re.search(r"LAYER (\S+) .*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    blockages.append((match.group(1), *(int(value) / units for value in match.groups()[1:])))
                elif "PLACEMENT" in words:
                    fail(f"{path} holds a placement blockage, which the figures do not cover: {line.strip()}")
    if units is None or die is None or not rows or not pins:
        fail(f"{path} gives no units, die, rows or pins")
    for pin in pins:
        if pin["at"] is None or not pin["shapes"] or pin["at"][2] != "N":
            fail(f"pin {pin['name']} of {path} is not placed upright with shapes")
    return {"path": path, "die": die, "rows": rows, "components": components, "pins": pins,
            "blockages": blockages}


def read_lef(path):
    """Return the size, pin layers and obstructions of every macro of a LEF."""
    macros = {}
    macro = None
    block = None
    layer = None
    properties = False
    with open(need(path)) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS":
                properties = True
            elif words[:2] == ["END", "PROPERTYDEFINITIONS"]:
                properties = False
            elif properties:
                continue
            elif words[0] == "MACRO":
                macro = {"size": None, "pins": {}, "obstructions": {}}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                macro["size"] = (number(words[1], "a SIZE"), number(words[3], "a SIZE"))
            elif words[0] == "PIN":
                block = ("pin", words[1])
                macro["pins"][words[1]] = set()
            elif words[0] == "OBS":
                block = ("obs", None)
            elif words[0] == "LAYER":
                layer = words[1]
                if block and block[0] == "obs":
                    macro["obstructions"].setdefault(layer, [])
                elif block and block[0] == "pin":
                    macro["pins"][block[1]].add(layer)
            elif words[0] == "RECT" and block and block[0] == "obs":
                macro["obstructions"][layer].append(tuple(number(value, "a RECT") for value in words[1:5]))
            elif words[0] == "END" and len(words) == 1 and block and block[0] == "obs":
                block = None
    if not macros or any(macro["size"] is None for macro in macros.values()):
        fail(f"{path} gives no macro with a SIZE")
    return macros


def bbox(component, sizes):
    master, x, y, orient = component
    width, height = sizes[master]
    if orient in SWAPPED:
        width, height = height, width
    return (x, y, x + width, y + height)


def core_of(layout, sizes):
    """The core is the box around the rows and the macros, because tiles and memories stand where no row is."""
    boxes = [(x0, y, x1, y + ROW_HEIGHT) for x0, y, x1 in layout["rows"]]
    boxes += [bbox(component, sizes) for component in layout["components"].values() if component[0] in sizes]
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def read_config(path, names):
    values = {}
    for line in open(need(path)):
        match = re.match(r"^\s*export\s+(\w+)\s*\??=\s*(\S+)\s*$", line)
        if match and match.group(1) in names:
            values[match.group(1)] = number(match.group(2), f"{match.group(1)} in {path}")
    missing = [name for name in names if name not in values]
    if missing:
        fail(f"{path} does not set {', '.join(missing)}")
    return values


# Netlists

def read_netlist(path):
    """Return each module's ports and instances, with every connection as a list of bits, LSB first."""
    say(f"reading {path}")
    text = open(need(path)).read()
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S):
        name, body = match.group(1), match.group(3)
        ports = {}
        for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);",
                                                  body, re.M):
            for port in names.split(","):
                size = 1
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    size = high - low + 1
                ports[port.strip()] = (direction, size if width else None)
        modules[name] = {"ports": ports, "instances": [], "widths": {}}
        for port, (_, size) in ports.items():
            if size:
                modules[name]["widths"][port] = size
        for wire, names in re.findall(r"^\s*wire\s*(\[\d+:\d+\])\s*([^;]+);", body, re.M):
            high, low = map(int, wire[1:-1].split(":"))
            for net in names.split(","):
                modules[name]["widths"][net.strip()] = high - low + 1
        instance = re.compile(r"^\s*(\\?\S+)\s+(\\\S+|\S+)\s*\((\s*\..*?)\);", re.M | re.S)
        for kind, label, connections in instance.findall(body):
            if kind in ("input", "output", "inout", "wire", "assign"):
                continue
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\\\S+)*)\)", connections):
                pins[pin] = expression_bits(expression, modules[name]["widths"])
            modules[name]["instances"].append((kind, label.lstrip("\\"), pins))
        if re.search(r"^\s*assign\b", body, re.M):
            fail(f"module {name} of {path} has assign statements, which the scan trace does not follow")
    if not modules:
        fail(f"{path} holds no module")
    return modules


def expression_bits(expression, widths):
    expression = expression.strip()
    if not expression:
        return []
    parts = [expression]
    if expression.startswith("{"):
        parts = [part.strip() for part in expression[1:-1].split(",")]
    bits = []
    for part in reversed(parts):
        match = re.match(r"^(\\?\S+?)\s*\[(\d+):(\d+)\]$", part)
        if match:
            high, low = int(match.group(2)), int(match.group(3))
            bits += [f"{match.group(1).lstrip(chr(92))}[{index}]" for index in range(low, high + 1)]
        elif part.lstrip("\\") in widths:
            name = part.lstrip("\\")
            bits += [f"{name}[{index}]" for index in range(widths[name])]
        else:
            bits.append(part.lstrip("\\").strip())
    return bits


class Scan:
    """Scan chains traced from the scan outputs back through SI pins."""

    def __init__(self, modules):
        self.modules = modules
        self.drivers = {}
        self.cells = {}
        for name, module in modules.items():
            drivers = {}
            for port, (direction, size) in module["ports"].items():
                if direction == "input":
                    for index in range(size or 1):
                        drivers[f"{port}[{index}]" if size else port] = ("port", port, index)
            for kind, label, pins in module["instances"]:
                outputs = OUTPUT_PINS
                if kind in modules:
                    outputs = {port for port, (direction, _) in modules[kind]["ports"].items() if direction == "output"}
                for pin, bits in pins.items():
                    if pin in outputs:
                        for index, bit in enumerate(bits):
                            drivers[bit] = ("cell", label, pin, index)
            self.drivers[name] = drivers
            self.cells[name] = {label: (kind, pins) for kind, label, pins in module["instances"]}
        self.inner = {}

    def flops(self, module):
        count = 0
        for kind, _ in self.cells[module].values():
            if SCAN_FLOP.match(kind):
                count += 1
            elif kind in self.modules:
                count += self.flops(kind)
        return count

    def trace(self, module, bit):
        chain = {"start": None, "flops": 0, "own": 0, "inversions": 0, "segments": [], "clocks": set()}
        seen = set()
        while True:
            if bit in seen:
                fail(f"the scan chain through {bit} of {module} loops")
            seen.add(bit)
            driver = self.drivers[module].get(bit)
            if driver is None:
                fail(f"net {bit} of {module} on a scan chain has no driver")
            if driver[0] == "port":
                chain["start"] = (driver[1], driver[2])
                return chain
            _, label, pin, index = driver
            kind, pins = self.cells[module][label]
            if SCAN_FLOP.match(kind):
                chain["flops"] += 1
                chain["own"] += 1
                chain["inversions"] += pin == "QN"
                chain["clocks"].add(self.clock(module, pins["CLK"][0]))
                bit = pins["SI"][0]
            elif BUFFER.match(kind) or INVERTER.match(kind):
                chain["inversions"] += bool(INVERTER.match(kind))
                bit = pins["A"][0]
            elif kind in self.modules and pin == "scan_out":
                inner = self.tile_chain(kind, index)
                if inner["start"] != ("scan_in", index):
                    fail(f"chain {index} of {kind} does not start at scan_in[{index}]")
                chain["flops"] += inner["flops"]
                chain["inversions"] += inner["inversions"]
                chain["segments"].append((label, index, inner["flops"]))
                for clock in inner["clocks"]:
                    chain["clocks"].add(self.clock(module, pins[clock][0]) if clock in pins else clock)
                bit = pins["scan_in"][index]
            else:
                fail(f"{kind} {label} pin {pin} lies on a scan chain of {module}")

    def tile_chain(self, module, index):
        if (module, index) not in self.inner:
            self.inner[(module, index)] = self.trace(module, f"scan_out[{index}]")
        return self.inner[(module, index)]

    def clock(self, module, bit):
        """Name the input port that clocks a pin, through buffers, inverters and clock gates."""
        for _ in range(100):
            driver = self.drivers[module].get(bit)
            if driver is None:
                fail(f"clock net {bit} of {module} has no driver")
            if driver[0] == "port":
                return driver[1]
            kind, pins = self.cells[module][driver[1]]
            if BUFFER.match(kind) or INVERTER.match(kind):
                bit = pins["A"][0]
            elif CLOCK_GATE.match(kind):
                bit = pins["CLK"][0]
            else:
                fail(f"clock net {bit} of {module} is driven by {kind}")
        fail(f"clock net {bit} of {module} passes over 100 cells")


# Sign-off runs

def read_report(folder):
    path = need(os.path.join(folder, "report.json"))
    try:
        return json.load(open(path))
    except ValueError as error:
        fail(f"cannot read {path}: {error}")


def figure(report, name, folder):
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)) or value <= 0:
        fail(f"{folder}/report.json has no positive figure {name} ({value})")
    return float(value)


def check_item(report, check, item, folder):
    for entry in report.get("checks", {}).get(check, {}).get("items", []):
        if entry.get("name") == item:
            return entry
    fail(f"{folder}/report.json has no item {item} of the check {check}")


def judged_files(report, folder):
    """Return the [files] of the configuration that the sign-off run read, by the run's name."""
    name = report.get("name")
    if not name:
        fail(f"{folder}/report.json names no configuration")
    path = need(os.path.join("signoff", f"{name}.toml"))
    files = {}
    section = None
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if line.startswith("["):
                section = line.strip("[]").strip()
            elif section == "files" and "=" in line:
                key, value = (part.strip() for part in line.split("=", 1))
                files[key] = value.strip('"')
    if "def" not in files:
        fail(f"{path} names no def under [files]")
    return files


def same_input(report, folder, path, role=None):
    """The sign-off run must have judged exactly this file, in the given role of its [files]."""
    # an ECO's run also reads its start layout, so a layout counts only where
    # the run's own configuration names it as its def or gds
    if role is not None:
        named = judged_files(report, folder).get(role)
        if named is None or os.path.normpath(named) != os.path.normpath(path):
            fail(f"the sign-off run {folder} ({report.get('name')}) judged {named} as its {role}, not {path}")
    inputs = report.get("inputs", {})
    recorded = [value for key, value in inputs.items() if os.path.normpath(key) == os.path.normpath(path)]
    if len(recorded) != 1:
        fail(f"{folder}/report.json records no input {path}")
    if recorded[0] != sha256(path):
        fail(f"{path} is not the file that the sign-off run {folder} judged (sha256 differs)")


def clock_sinks(folder, corner):
    path = need(os.path.join(folder, "timing", "func", corner, "sta.tsv"))
    sinks = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("sink\t"):
                fields = line.rstrip("\n").split("\t")
                value = number(fields[3], f"a sink of {path}")
                if value <= 0:
                    fail(f"{path} gives {fields[2]} a clock arrival of {value} ns")
                sinks.setdefault(fields[1], []).append(value)
    if not sinks:
        fail(f"{path} has no clock sinks")
    return sinks


# Tables

def table(header, rows):
    """Write an RST simple table, failing on an empty cell."""
    for row in rows:
        if len(row) != len(header) or any(str(cell).strip() == "" for cell in row):
            fail(f"table row {row} is incomplete")
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(str(header[index])), *(len(row[index]) for row in rows)) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def um(value):
    return f"{value:.3f}"


def span(values):
    low, high = min(values), max(values)
    return um(low) if abs(high - low) < 0.0005 else f"{um(low)} to {um(high)}"


def section(title, text, source):
    return f"{title}\n{'~' * len(title)}\n\n{text}\n\n{source}\n"


# Figure groups

def outline_section(layouts, sizes, signoffs, reports, commit):
    rows = []
    for level in LEVELS:
        layout = layouts[level]
        left, bottom, right, top = layout["die"]
        core = core_of(layout, sizes)
        die_width, die_height = right - left, top - bottom
        for name, value in (("die_width_um", die_width), ("die_height_um", die_height)):
            if abs(figure(reports[level], name, signoffs[level]) - value) > 0.0005:
                fail(f"{name} of {signoffs[level]} differs from {layout['path']}")
        rows.append([f"``{level}``", f"{um(die_width)} x {um(die_height)}", f"{um(core[2] - core[0])} x "
                     f"{um(core[3] - core[1])}", f"({um(core[0])}, {um(core[1])}) to ({um(core[2])}, {um(core[3])})",
                     f"{die_width * die_height:.1f}"])
    text = ("The die is the DEF's DIEAREA. The core is the box around the cell rows and the macros, "
            "which is the floorplan's core area.\n\n"
            + table(["level", "die (um)", "core (um)", "core corners (um)", "die area (um2)"], rows))
    return section("Outline", text, source_line([layouts[level]["path"] for level in LEVELS], commit))


def pin_rows(layout):
    left, bottom, right, top = layout["die"]
    groups = {}
    for pin in layout["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        x, y, _ = pin["at"]
        layer, x0, y0, x1, y1 = pin["shapes"][0]
        centre = (x + (x0 + x1) / 2, y + (y0 + y1) / 2)
        distances = {"left": centre[0] - left, "right": right - centre[0],
                     "bottom": centre[1] - bottom, "top": top - centre[1]}
        side = min(distances, key=distances.get)
        if distances[side] > 0.5:
            fail(f"pin {pin['name']} of {layout['path']} lies {distances[side]:.3f} um inside the {side} edge")
        along = centre[1] if side in ("left", "right") else centre[0]
        group = re.sub(r"\[\d+\]$", "", pin["name"])
        entry = groups.setdefault((group, side), {"layers": {}, "direction": pin["direction"]})
        entry["layers"].setdefault(layer, []).append(along)
    rows = []
    order = {"left": 0, "right": 1, "bottom": 2, "top": 3}
    for (group, side), entry in sorted(groups.items(), key=lambda item: (
            order[item[0][1]], min(min(values) for values in item[1]["layers"].values()))):
        positions = sorted(value for values in entry["layers"].values() for value in values)
        layers, pitches = [], []
        for layer in sorted(entry["layers"]):
            values = sorted(entry["layers"][layer])
            layers.append(f"{layer} ({len(values)})" if len(entry["layers"]) > 1 else layer)
            if len(values) > 1:
                pitches.append(f"{layer} {um(min(b - a for a, b in zip(values, values[1:])))}")
        rows.append([f"``{group}``", entry["direction"].lower(), side, ", ".join(layers), len(positions),
                     span([positions[0], positions[-1]]),
                     ", ".join(pitches) or ("single pin" if len(positions) == 1 else "one pin a layer")])
    return rows


def supply_rows(layout):
    rows = []
    for pin in layout["pins"]:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        x, y, _ = pin["at"]
        layers = {shape[0] for shape in pin["shapes"]}
        vertical = all(abs(x1 - x0) < abs(y1 - y0) for _, x0, y0, x1, y1 in pin["shapes"])
        if len(layers) != 1 or not vertical:
            fail(f"supply pin {pin['name']} of {layout['path']} is not a set of vertical straps on one layer")
        centres = sorted(x + (x0 + x1) / 2 for _, x0, _, x1, _ in pin["shapes"])
        widths = {round(x1 - x0, 3) for _, x0, _, x1, _ in pin["shapes"]}
        lengths = [(y + y0, y + y1) for _, _, y0, _, y1 in pin["shapes"]]
        steps = [b - a for a, b in zip(centres, centres[1:])]
        if not steps:
            fail(f"supply pin {pin['name']} of {layout['path']} has a single strap")
        rows.append([f"``{pin['name']}``", layers.pop(), len(centres), " ".join(um(width) for width in sorted(widths)),
                     span(steps), f"{um(centres[0])} to {um(centres[-1])}",
                     f"{um(min(low for low, _ in lengths))} to {um(max(high for _, high in lengths))}"])
    if len(rows) != 2:
        fail(f"{layout['path']} has {len(rows)} supply pins, not VDD and VSS")
    return rows


def pins_section(layouts, commit):
    parts = []
    for level in LEVELS:
        parts.append(f"``{level}``, signal pins by group and edge. Positions are pin centres along the edge, "
                     "from the die's lower left corner. The least pitch is the closest spacing of two pins of the "
                     "group on one layer.\n\n"
                     + table(["group", "direction", "edge", "layers (pins)", "pins", "along the edge (um)",
                              "least pitch (um)"],
                             pin_rows(layouts[level])))
        parts.append(f"``{level}``, supply pins. Each is a set of vertical straps over the whole core height.\n\n"
                     + table(["net", "layer", "straps", "width (um)", "pitch (um)", "first to last centre (um)",
                              "y extent (um)"], supply_rows(layouts[level])))
    return section("Pin map", "\n\n".join(parts), source_line([layouts[level]["path"] for level in LEVELS], commit))


def obstruction_text(macro):
    covered, partial = [], []
    width, height = macro["size"]
    for layer, rects in macro["obstructions"].items():
        whole = any(abs(x0) < 0.0005 and abs(y0) < 0.0005 and abs(x1 - width) < 0.0005 and abs(y1 - height) < 0.0005
                    for x0, y0, x1, y1 in rects)
        (covered if whole else partial).append(layer)
    if not covered and not partial:
        fail("a macro view has no obstruction")
    text = " ".join(covered) + " over the outline" if covered else ""
    if partial:
        text += (", " if text else "") + " ".join(partial) + " in part"
    return text


def keepout_section(layouts, lefs, sizes, config_path, halos, commit):
    rows = []
    for name, (path, macros) in lefs.items():
        macro = macros[name]
        pin_layers = sorted({layer for pin, layers in macro["pins"].items() if pin not in ("VDD", "VSS")
                             for layer in layers})
        supply_layers = sorted({layer for pin, layers in macro["pins"].items() if pin in ("VDD", "VSS")
                                for layer in layers})
        rows.append([f"``{name}``", f"{um(macro['size'][0])} x {um(macro['size'][1])}", obstruction_text(macro),
                     " ".join(pin_layers), " ".join(supply_layers) or "none", f"``{path}``"])
    views = table(["view", "size (um)", "obstructions", "signal pin layers", "supply pin layers", "LEF"], rows)

    # blockages of the engine, each matched to the macro whose edge it covers
    engine = layouts["pce_engine"]
    boxes = {label: (component[0], bbox(component, sizes)) for label, component in engine["components"].items()
             if component[0] in sizes}
    blockage_rows = {}
    for layer, x0, y0, x1, y1 in engine["blockages"]:
        owners = [master for master, box in boxes.values()
                  if x0 >= box[0] - 0.0005 and x1 <= box[2] + 0.0005 and y0 >= box[1] - 0.0005 and y1 <= box[3] + 0.0005]
        if len(owners) != 1:
            fail(f"the {layer} blockage at ({um(x0)}, {um(y0)}) of {engine['path']} lies on no single macro")
        key = (layer, owners[0], round(x1 - x0, 3), round(y1 - y0, 3))
        blockage_rows[key] = blockage_rows.get(key, 0) + 1
    if not blockage_rows:
        fail(f"{engine['path']} holds no blockage")
    blockages = table(["layer", "inside", "count", "size (um)"],
                      [[layer, f"``{master}``", count, f"{um(width)} x {um(height)}"]
                       for (layer, master, width, height), count in sorted(blockage_rows.items())])

    # halo: the gap from each macro to the nearest cell row beside it and above or below it
    gaps = {}
    for master, box in boxes.values():
        side = [min(abs(box[0] - x1), abs(x0 - box[2])) for x0, y, x1 in engine["rows"]
                if y < box[3] and y + ROW_HEIGHT > box[1] and (x1 <= box[0] + 0.0005 or x0 >= box[2] - 0.0005)]
        above = [min(abs(box[1] - (y + ROW_HEIGHT)), abs(y - box[3])) for x0, y, x1 in engine["rows"]
                 if x0 < box[2] and x1 > box[0] and (y + ROW_HEIGHT <= box[1] + 0.0005 or y >= box[3] - 0.0005)]
        entry = gaps.setdefault(master, [[], []])
        entry[0] += side
        entry[1] += above
    halo_rows = []
    for master in sorted(gaps):
        side, above = gaps[master]
        if not side and not above:
            fail(f"no cell row lies beside, above or below {master} in {engine['path']}")
        halo_rows.append([f"``{master}``", um(min(side)) if side else "no row beside",
                          um(min(above)) if above else "no row above or below"])
    halo = table(["macro", "nearest row beside (um)", "nearest row above or below (um)"], halo_rows)

    # channels between the tile columns and between the memories of the macro row
    tiles = sorted(box for master, box in boxes.values() if master == TILE)
    upper = sorted(box for box in tiles if box[1] > (engine["die"][1] + engine["die"][3]) / 2)
    channels = [b[0] - a[2] for a, b in zip(upper, upper[1:])]
    memories = sorted(box for master, box in boxes.values() if master in MEMORIES)
    gaps_row = [b[0] - a[2] for a, b in zip(memories, memories[1:])]
    if len(channels) != 3 or len(gaps_row) != 15:
        fail(f"{engine['path']} does not hold two rows of four tiles and a row of 16 memories")
    centre = len(gaps_row) // 2
    spaces = table(["space", "width (um)"],
                   [["between tile columns", span(channels)],
                    ["between memories, at the centre of the macro row", um(gaps_row[centre])],
                    ["between the other memories", span(gaps_row[:centre] + gaps_row[centre + 1:])],
                    ["spine, between the tile rows", um(upper[0][1] - max(box[3] for box in tiles if box not in upper))]])

    text = ("Obstructions of each view, from its LEF. The engine's view blocks every layer it uses over the "
            "whole outline, so nothing of yours may route across it.\n\n" + views
            + "\n\nRouting blockages inside the engine, from its DEF.\n\n" + blockages
            + f"\n\nThe engine keeps its cell rows away from every macro by ``MACRO_ROWS_HALO_X`` = "
              f"{halos['MACRO_ROWS_HALO_X']:g} um and ``MACRO_ROWS_HALO_Y`` = {halos['MACRO_ROWS_HALO_Y']:g} um "
              f"(``{config_path}``). The gaps measured in the DEF are these.\n\n" + halo
            + "\n\nSpaces between the engine's macros, from the DEF.\n\n" + spaces)
    sources = [engine["path"]] + [path for path, _ in lefs.values()] + [config_path]
    return section("Keep-outs and halos", text, source_line(sources, commit))


def clock_section(signoffs, reports, commit):
    rows = []
    for level in LEVELS:
        for corner in CORNERS:
            sinks = clock_sinks(signoffs[level], corner)
            for clock in sorted(sinks):
                values = sinks[clock]
                mean = statistics.fmean(values)
                recorded = figure(reports[level], f"clock_arrival_{clock}_func_{corner}_ns", signoffs[level])
                if abs(recorded - mean) > 1e-5:
                    fail(f"the mean {clock} arrival at {corner} of {signoffs[level]} is {mean:.6f} ns in sta.tsv "
                         f"and {recorded:.6f} ns in report.json")
                rows.append([f"``{level}``", f"``{clock}``", corner, len(values), f"{mean * 1e3:.1f}",
                             f"{min(values) * 1e3:.1f}", f"{max(values) * 1e3:.1f}"])
    text = ("Clock arrival at the clock pins of the registers, from the clock port, with propagated clocks and "
            "the extracted parasitics of the corner (mode ``func``). Each value is the midpoint of the early and "
            "late arrival. The engine's rows count its own registers and leave out the memories and the tiles, "
            "whose registers the tile's rows give from the tile's ``clk`` pin.\n\n"
            + table(["level", "clock", "corner", "registers", "mean (ps)", "min (ps)", "max (ps)"], rows))
    sources = [os.path.join(signoffs[level], "timing", "func", "CORNER", "sta.tsv") for level in LEVELS]
    return section("Clock insertion delay", text, source_line(sources, commit))


def scan_section(netlists, commit):
    modules = read_netlist(netlists[TILE])
    engine_modules = read_netlist(netlists["pce_engine"])
    modules.update({name: module for name, module in engine_modules.items() if name != TILE})
    scan = Scan(modules)
    parts = []
    for level in LEVELS:
        ports = modules[level]["ports"]
        if "scan_out" not in ports or "scan_in" not in ports:
            fail(f"{level} has no scan_in and scan_out ports")
        rows = []
        chained = 0
        for index in range(ports["scan_out"][1] or 1):
            chain = scan.trace(level, f"scan_out[{index}]")
            if chain["start"] != ("scan_in", index):
                fail(f"scan_out[{index}] of {level} traces back to {chain['start']}, not scan_in[{index}]")
            if len(chain["clocks"]) != 1:
                fail(f"chain {index} of {level} is clocked by {', '.join(sorted(chain['clocks']))}")
            inside = ", ".join(f"{flops} in ``{label}`` chain {number}" for label, number, flops in chain["segments"])
            rows.append([index, f"``{chain['clocks'].pop()}``", chain["flops"], inside or "none", chain["own"],
                         "yes" if chain["inversions"] % 2 else "no"])
            chained += chain["flops"]
        total = scan.flops(level)
        if chained != total:
            fail(f"{chained} of the {total} scan flops of {level} lie on its chains")
        parts.append(f"``{level}``: {len(rows)} chains holding all {total} scan flops. A chain runs from "
                     f"``scan_in[k]`` to ``scan_out[k]``.\n\n"
                     + table(["chain", "clock", "flops", "in the tiles", "own flops", "inverted"], rows))
    return section("Scan chains", "\n\n".join(parts), source_line([netlists[level] for level in LEVELS], commit))


def power_section(signoffs, reports, layouts, limits_path, idle_folder, netlists, commit):
    engine, tile = reports["pce_engine"], reports[TILE]
    folder = signoffs["pce_engine"]
    match = POWER_ITEM.match(check_item(engine, "power", "total", folder).get("text", ""))
    if not match:
        fail(f"{folder}/report.json: the power total is not in the expected form")
    run, mode, corner = match.group(2), match.group(3), match.group(4)
    tiles = [TILE_NOTE.search(note) for note in engine["checks"]["power"].get("notes", [])]
    tiles = [note for note in tiles if note and note.group(1) == TILE]
    if len(tiles) != 1:
        fail(f"{folder}/report.json does not say what each {TILE} counts with")
    tile_mw = float(tiles[0].group(2))
    tile_count = sum(1 for component in layouts["pce_engine"]["components"].values() if component[0] == TILE)

    # the power that the limits add to each memory, by instance count
    limits = tomllib.load(open(need(limits_path), "rb"))
    added = limits.get("power", {}).get("macro_mw", {})
    counts = {name: sum(1 for component in layouts["pce_engine"]["components"].values() if component[0] == name)
              for name in MEMORIES}
    if set(added) != set(MEMORIES):
        fail(f"{limits_path} does not add power to exactly {', '.join(MEMORIES)}")
    added_mw = sum(added[name] * counts[name] for name in MEMORIES)

    total = figure(engine, "power_mw", folder)
    macros = figure(engine, "macro_power_mw", folder)
    cells = {group: figure(engine, f"{group}_power_mw", folder) for group in ("sequential", "combinational", "clock")}
    memories = macros - tile_count * tile_mw
    tile_cells = {group: figure(tile, f"{group}_power_mw", signoffs[TILE]) for group in cells}
    rows = [
        ["engine, as signed off", f"{total:.1f}", "top cells, memories and tiles"],
        ["top standard cells", f"{sum(cells.values()):.1f}", ", ".join(f"{group} {value:.1f}"
                                                                    for group, value in cells.items())],
        ["macros", f"{macros:.1f}", "memories and tiles"],
        [f"{tile_count} tiles", f"{tile_count * tile_mw:.1f}", f"{tile_mw:.3f} mW each, from the tile's own run"],
        ["16 memories", f"{memories:.1f}", f"of which {added_mw:.1f} mW added by the limits "
                                            f"({', '.join(f'{added[name]:g} mW a {name}' for name in MEMORIES)})"],
        ["one tile, own run", f"{figure(tile, 'power_mw', signoffs[TILE]):.3f}",
         ", ".join(f"{group} {value:.3f}" for group, value in tile_cells.items())],
    ]
    if sum(counts.values()) != 16:
        fail(f"{layouts['pce_engine']['path']} holds {sum(counts.values())} memories, not 16")
    signoff_table = table(["part", "power (mW)", "content"], rows)

    # idle and workload windows of the idle power check
    windows = {}
    for name in ("workload", "idle"):
        path = need(os.path.join(idle_folder, name, "power.json"))
        groups = json.load(open(path))
        log = open(need(os.path.join(idle_folder, name, "power.log"))).read()
        split = re.search(r"^SPLIT (\S+) (\S+)$", log, re.M)
        bench = open(need(os.path.join(idle_folder, f"{name}_bench.log"))).read()
        start = re.search(rf"^FIGURE {name}_start_ns (\S+)$", bench, re.M)
        end = re.search(rf"^FIGURE {name}_end_ns (\S+)$", bench, re.M)
        if not split or not start or not end:
            fail(f"{idle_folder}: the {name} run gives no split or window")
        try:
            standard = sum(groups[group]["total"] for group in ("Sequential", "Combinational", "Clock"))
            windows[name] = {"standard": standard * 1e3, "clock": groups["Clock"]["total"] * 1e3,
                             "macro": groups["Macro"]["total"] * 1e3, "top": float(split.group(1)) * 1e3,
                             "tiles": float(split.group(2)) * 1e3,
                             "ns": float(end.group(1)) - float(start.group(1))}
        except (KeyError, TypeError, ValueError) as error:
            fail(f"cannot read {path}: {error}")
    # The idle power check reads the netlist that the sign-off run wrote from
    # the same DEF, so either copy counts.
    for key, copy in (("pce_engine", "netlist.v"), (TILE, "tile_netlist.v")):
        simulated = netlist_digest(need(os.path.join(idle_folder, "inputs", copy)))
        accepted = [netlists[key], os.path.join(signoffs[key], "layout", "final.v")]
        if not any(os.path.exists(path) and netlist_digest(path) == simulated for path in accepted):
            fail(f"the idle power run {idle_folder} did not simulate {' or '.join(accepted)}")
    idle, workload = windows["idle"], windows["workload"]
    idle_rows = [[name, f"{window['ns']:.1f}", f"{window['standard']:.2f}", f"{window['top']:.2f}",
                  f"{window['tiles']:.2f}", f"{window['clock']:.2f}", f"{window['macro']:.1f}",
                  f"{window['standard'] + window['macro']:.1f}"]
                 for name, window in windows.items()]
    idle_table = table(["window", "length (ns)", "standard cells (mW)", "top (mW)", "tiles (mW)", "clock (mW)",
                        "memories (mW)", "total (mW)"], idle_rows)

    text = (f"Power at {corner} in mode ``{mode}`` on the bench run ``{run}`` ({figure(engine, 'workload_ns', folder):.1f}"
            " ns), with the extracted parasitics. The sign-off counts each tile with its own run and each memory "
            "with its Liberty view and the power that the limits add.\n\n" + signoff_table
            + f"\n\nThe idle power check simulates the final netlists of the engine and the tiles together at TT "
              f"and times the workload window and an idle window (configured, both clocks running, no layer). The "
              f"memories are left out of its ratio, and counted in the total.\n\n" + idle_table
            + f"\n\nIdle standard-cell power is {100 * idle['standard'] / workload['standard']:.2f}% of the "
              f"workload's.")
    sources = [os.path.join(signoffs[level], "report.json") for level in LEVELS] + [idle_folder, limits_path]
    return section("Power at TT", text, source_line(sources, commit))


def ir_section(signoffs, reports, commit):
    rows = []
    for level in LEVELS:
        for net in ("VDD", "VSS"):
            item = check_item(reports[level], "ir", f"drop/{net}", signoffs[level])
            match = IR_ITEM.match(item.get("text", ""))
            if not match or float(match.group(1)) <= 0:
                fail(f"{signoffs[level]}/report.json: the drop of {net} is not a positive figure in the expected form")
            rows.append([f"``{level}``", f"``{net}``", match.group(1), match.group(2), match.group(3),
                         f"``{match.group(4)}`` ({match.group(5)}, {match.group(6)})"])
    notes = []
    for level in LEVELS:
        for note in reports[level]["checks"]["ir"].get("notes", []):
            notes.append(f"``{level}``: {note}.")
    if len(notes) != len(LEVELS):
        fail("the IR drop checks do not say where their supplies are fed")
    text = ("Static drop at the workload's power, as the sign-off computed it.\n\n"
            + table(["level", "net", "drop (%)", "limit (%)", "drop (mV)", "worst place (um)"], rows)
            + "\n\nFeed points: " + " ".join(notes))
    return section("IR drop", text, source_line([os.path.join(signoffs[level], "report.json") for level in LEVELS],
                                                commit))


def source_line(paths, commit):
    return f"Source: {', '.join(f'``{path}``' for path in paths)}; checkout at commit ``{commit}``."


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--engine-final", default="build/pce_engine/final", help="pce_engine.def and .v")
    parser.add_argument("--tile-final", default="build/pce_tile/final", help="pce_tile.def and .v")
    parser.add_argument("--tile-views", default="build/pce_tile/views_routed", help="pce_tile.lef")
    parser.add_argument("--engine-lef", default="build/handoff/pce_engine/pce_engine.lef")
    parser.add_argument("--engine-signoff", default="build/signoff/pce_engine")
    parser.add_argument("--tile-signoff", default="build/signoff/pce_tile")
    parser.add_argument("--idle-power", default="build/idle_power/run", help="work folder of the idle power check")
    parser.add_argument("--engine-config", default="flow/pce_engine/config.mk")
    parser.add_argument("--engine-limits", default="signoff/pce_engine.limits.toml")
    parser.add_argument("--platform-lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                               "platforms", "asap7", "lef"))
    parser.add_argument("-o", "--output", default="doc/integration_figures.rst")
    parser.add_argument("--make-target", default="integration-figures", help="the make target named in the header")
    args = parser.parse_args()

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    os.chdir(root)
    try:
        commit = subprocess.run(["git", "rev-parse", "--short=12", "HEAD"], capture_output=True, text=True,
                                check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"cannot read the checkout's commit: {error}")
    say(f"checkout at commit {commit}")

    # read the final layouts and views
    finals = {"pce_engine": args.engine_final, TILE: args.tile_final}
    lefs = {"pce_engine": (args.engine_lef, read_lef(args.engine_lef)),
            TILE: (os.path.join(args.tile_views, f"{TILE}.lef"),
                   read_lef(os.path.join(args.tile_views, f"{TILE}.lef")))}
    for name in MEMORIES:
        path = os.path.join(args.platform_lef, f"{name}.lef")
        lefs[name] = (path, read_lef(path))
    sizes = {name: macros[name]["size"] for name, (_, macros) in lefs.items() if name != "pce_engine"}
    layouts = {level: read_def(os.path.join(finals[level], f"{level}.def")) for level in LEVELS}
    netlists = {level: need(os.path.join(finals[level], f"{level}.v")) for level in LEVELS}

    # check that the sign-off runs judged these layouts
    signoffs = {"pce_engine": args.engine_signoff, TILE: args.tile_signoff}
    reports = {level: read_report(signoffs[level]) for level in LEVELS}
    for level in LEVELS:
        same_input(reports[level], signoffs[level], layouts[level]["path"], role="def")
        say(f"{signoffs[level]} ({reports[level].get('name')}) judged {layouts[level]['path']}, "
            f"verdict {reports[level].get('verdict')}")
    same_input(reports["pce_engine"], signoffs["pce_engine"], lefs[TILE][0])
    halos = read_config(args.engine_config, ("MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y"))

    # write the figures
    sections = [
        outline_section(layouts, sizes, signoffs, reports, commit),
        pins_section(layouts, commit),
        keepout_section(layouts, lefs, sizes, args.engine_config, halos, commit),
        clock_section(signoffs, reports, commit),
        scan_section(netlists, commit),
        power_section(signoffs, reports, layouts, args.engine_limits, args.idle_power, netlists, commit),
        ir_section(signoffs, reports, commit),
    ]
    command = " ".join(shlex.quote(word) for word in ["python3", "scripts/integration_figures.py"] + sys.argv[1:])
    header = (f".. Generated by scripts/integration_figures.py (make {args.make_target}), do not edit.\n"
              f".. The command was: {command}\n\n")
    verdicts = ", ".join(f"``{reports[level].get('name')}`` {reports[level].get('verdict')}" for level in LEVELS)
    lead = (f"These figures were read from the final layouts and the sign-off runs (verdicts {verdicts}). "
            f"Each table names its sources.\n\n")
    with open(args.output, "w") as handle:
        handle.write(header + lead + "\n".join(sections))
    say(f"wrote {args.output}")


if __name__ == "__main__":
    try:
        main()
    except FiguresError as error:
        print(f"integration figures: FAIL {error}", flush=True)
        sys.exit(1)

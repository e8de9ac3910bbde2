#!/usr/bin/env python3
"""Hold buffers of a final engine netlist"""

import argparse
import bisect
import collections
import gzip
import json
import os
import re
import statistics
import sys
import time

TILE_CELL = "pce_tile"
HOLD_PREFIX = "hold"
DELAY_CELL = re.compile(r"^HB\d")
DMA_PREFIX = "dma_"
SCAN_PIN = "SI"
LISTED_LOAD_SETS = 12
CLASSES = (
    ("scan", "scan shift links (Q to SI)"),
    ("memory", "memory input pins"),
    ("tile", "tile outputs into the accumulator"),
    ("port", "input ports (DMA into the loader)"),
    ("other", "other register and logic paths"),
)
SEQUENTIAL_GROUPS = {"ff", "ff_bank", "latch", "latch_bank", "statetable"}

LIBERTY_GROUP = re.compile(r'^\s*(\w+)\s*\(([^()]*)\)\s*\{\s*\\?\s*\}?\s*$')
LIBERTY_ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;?\s*$')
LIBERTY_COMMENT = re.compile(r"/\*.*?\*/", re.S)

# Any text that no other alternative takes lands in the last group, so the
# reader stops on it instead of skipping it.
VERILOG_TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<name>\\\S+|[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<mark>[()\[\]{}:;,.])
  | (?P<stray>.)
""", re.S | re.X)
CONSTANT = re.compile(r"^(\d+)'([bBdDhHoO])([0-9a-fA-FxXzZ_]+)$")


def say(message):
    print(f"hold cells: {message}", flush=True)


def fail(message):
    say(f"FAIL {message}")
    sys.exit(1)


def open_text(path):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    with (gzip.open(path, "rt") if path.endswith(".gz") else open(path)) as handle:
        return handle.read()


class Cell:
    def __init__(self, name, source):
        self.name = name
        self.source = source
        self.area = None
        self.directions = {}
        self.functions = {}
        self.groups = set()

    def direction(self, pin):
        if pin in self.directions:
            return self.directions[pin]
        return self.directions.get(pin.split("[")[0])

    def inputs(self):
        return sorted(pin for pin, way in self.directions.items() if way == "input" and "[" not in pin)

    def outputs(self):
        return sorted(pin for pin, way in self.directions.items() if way == "output" and "[" not in pin)

    def is_buffer(self):
        """Tell whether the cell passes A unchanged to Y, as a buffer or a delay cell does."""
        function = re.sub(r"[\s()]", "", self.functions.get("Y", ""))
        return self.inputs() == ["A"] and self.outputs() == ["Y"] and function == "A"

    def is_flop(self):
        return bool(self.groups & SEQUENTIAL_GROUPS) and not self.groups & {"memory", "clock_gate"}

    def is_memory(self):
        return "memory" in self.groups


def read_liberty(path, cells):
    """Add the cells of one Liberty file: area, pin directions, output functions and kind."""
    text = LIBERTY_COMMENT.sub(lambda match: "\n" * match.group(0).count("\n"), open_text(path))
    stack = []
    cell = None
    added = 0
    for number, line in enumerate(text.split("\n"), 1):
        opens = line.count("{")
        closes = line.count("}")
        if opens:
            match = LIBERTY_GROUP.match(line)
            if opens > 1 or not match:
                fail(f"{path}:{number}: Liberty line not understood: {line.strip()[:80]}")
            kind, name = match.group(1), match.group(2).strip().strip('"')
            stack.append((kind, name))
            if kind == "cell" and len(stack) == 2:
                cell = Cell(name, path)
            elif cell is not None and len(stack) == 3 and kind not in ("pin", "bus", "pg_pin"):
                cell.groups.add(kind)
        elif cell is not None and stack and stack[-1][0] in ("cell", "pin", "bus") and ":" in line:
            match = LIBERTY_ATTRIBUTE.match(line)
            if match:
                key, value = match.group(1), match.group(2).strip()
                owner = stack[-1]
                if owner[0] == "cell" and key == "area":
                    try:
                        cell.area = float(value)
                    except ValueError:
                        fail(f"{path}:{number}: area of {cell.name} is not a number: {value}")
                elif owner[0] == "cell" and key == "clock_gating_integrated_cell":
                    cell.groups.add("clock_gate")
                elif owner[0] in ("pin", "bus") and key == "direction":
                    cell.directions[owner[1]] = value
                elif owner[0] == "pin" and key == "function":
                    cell.functions[owner[1]] = value
        for _ in range(closes):
            if not stack:
                fail(f"{path}:{number}: more groups closed than opened")
            kind, _name = stack.pop()
            if kind == "cell" and len(stack) == 1:
                known = cells.get(cell.name)
                if known is not None and known.area != cell.area:
                    fail(f"cell {cell.name} has area {known.area} in {known.source} and {cell.area} in {path}")
                if known is None:
                    cells[cell.name] = cell
                    added += 1
                cell = None
    if stack:
        fail(f"{path}: {len(stack)} groups left open at the end of the file")
    return added


class Netlist:
    """A flat gate-level module: its ports, nets and instances, bit by bit."""

    def __init__(self, path):
        self.path = path
        self.text = open_text(path)
        self.newlines = [index for index, character in enumerate(self.text) if character == "\n"]
        self.tokens = []
        for match in VERILOG_TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind == "space":
                continue
            if kind == "stray":
                self.stop(match.start(), f"character {match.group(0)!r} not understood")
            self.tokens.append((kind, match.group(0), match.start()))
        self.position = 0
        self.statement = 0
        self.module = None
        self.ports = {}
        self.vectors = {}
        self.scalars = set()
        self.instances = {}
        self.parse()

    def line_of(self, offset):
        return bisect.bisect_left(self.newlines, offset) + 1

    def stop(self, offset, message):
        number = self.line_of(offset)
        start = self.newlines[number - 2] + 1 if number > 1 else 0
        end = self.newlines[number - 1] if number - 1 < len(self.newlines) else len(self.text)
        begun = self.line_of(self.statement)
        within = f" (in the statement from line {begun})" if begun != number else ""
        fail(f"{self.path}:{number}: {message}{within}: {self.text[start:end].strip()[:100]}")

    def peek(self):
        if self.position >= len(self.tokens):
            return ("end", "", len(self.text) - 1)
        return self.tokens[self.position]

    def take(self, expected=None, kind=None):
        token = self.peek()
        if token[0] == "end":
            self.stop(token[2], "netlist ends in the middle of a statement")
        if (expected is not None and token[1] != expected) or (kind is not None and token[0] != kind):
            self.stop(token[2], f"expected {expected or kind}, found {token[1]!r}")
        self.position += 1
        return token

    def name(self):
        return self.take(kind="name")[1]

    def parse(self):
        self.take("module")
        self.module = self.name()
        self.take("(")
        while self.peek()[1] != ")":
            self.name()
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            kind, word, offset = self.peek()
            self.statement = offset
            if word == "endmodule":
                self.take()
                break
            if word in ("input", "output", "inout", "wire"):
                self.declaration()
            elif kind == "name":
                self.instance()
            else:
                self.stop(offset, "statement not understood")
        if self.peek()[0] != "end":
            self.stop(self.peek()[2], "text after endmodule; the netlist must hold one flat module")

    def declaration(self):
        kind, word, offset = self.take()
        if word == "inout":
            self.stop(offset, "inout ports are not traced")
        bits = None
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take(kind="number")[1])
            self.take(":")
            low = int(self.take(kind="number")[1])
            self.take("]")
            step = -1 if high >= low else 1
            bits = list(range(high, low + step, step))
        while True:
            name = self.name()
            if bits is None:
                self.scalars.add(name)
            else:
                self.vectors[name] = bits
            if word in ("input", "output"):
                self.ports[name] = word
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            break

    def instance(self):
        cell, offset = self.name(), self.peek()[2]
        name = self.name().lstrip("\\")
        if name in self.instances:
            self.stop(offset, f"instance {name} appears twice")
        self.take("(")
        connections = []
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.name()
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression()
            self.take(")")
            connections.append((pin, bits))
            if self.peek()[1] == ",":
                self.take(",")
            elif self.peek()[1] != ")":
                self.stop(self.peek()[2], f"expected , or ) after pin {pin}")
        self.take(")")
        self.take(";")
        self.instances[name] = (cell, connections, offset)

    def expression(self):
        kind, word, offset = self.peek()
        if word == "{":
            self.take("{")
            bits = self.expression()
            while self.peek()[1] == ",":
                self.take(",")
                bits += self.expression()
            self.take("}")
            return bits
        if kind == "number":
            self.take()
            match = CONSTANT.match(word)
            if not match:
                self.stop(offset, f"constant {word} without a width")
            return [f"{match.group(2).lower()}:{word}"] * int(match.group(1))
        name = self.name()
        if name in self.scalars:
            if self.peek()[1] == "[":
                self.stop(offset, f"{name} is a scalar but is indexed")
            return [name]
        if name not in self.vectors:
            self.stop(offset, f"net {name} is not declared")
        if self.peek()[1] != "[":
            return [f"{name}[{bit}]" for bit in self.vectors[name]]
        self.take("[")
        high = int(self.take(kind="number")[1])
        low = high
        if self.peek()[1] == ":":
            self.take(":")
            low = int(self.take(kind="number")[1])
        self.take("]")
        step = -1 if high >= low else 1
        selected = list(range(high, low + step, step))
        if any(bit not in self.vectors[name] for bit in selected):
            self.stop(offset, f"{name}[{high}:{low}] lies outside its declaration")
        return [f"{name}[{bit}]" for bit in selected]


class Design:
    """Drivers and loads of every net bit, with the Liberty cell of every instance."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = {}
        self.pins = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        missing = collections.Counter()
        for instance, (cell_name, _connections, _offset) in netlist.instances.items():
            if cell_name not in cells or cells[cell_name].area is None:
                missing[cell_name] += 1
        if missing:
            listed = ", ".join(f"{name} ({count})" for name, count in sorted(missing.items())[:8])
            more = f" and {len(missing) - 8} more" if len(missing) > 8 else ""
            fail(f"{len(missing)} cells of the netlist have no Liberty area: {listed}{more}")

        # Index the ports
        for port, direction in netlist.ports.items():
            bits = ([f"{port}[{bit}]" for bit in netlist.vectors[port]] if port in netlist.vectors else [port])
            for bit in bits:
                if direction == "input":
                    self.set_driver(bit, ("port", bit, None))
                else:
                    self.loads[bit].append(("port", bit, None))

        # Index the instance pins
        for instance, (cell_name, connections, offset) in netlist.instances.items():
            cell = cells[cell_name]
            self.cells[instance] = cell
            pins = {}
            for pin, bits in connections:
                if len(bits) == 1 and cell.direction(pin) is not None and f"{pin}[0]" not in cell.directions:
                    names = [pin]
                else:
                    names = [f"{pin}[{len(bits) - 1 - index}]" for index in range(len(bits))]
                for pin_bit, net in zip(names, bits):
                    direction = cell.direction(pin_bit)
                    if direction not in ("input", "output"):
                        netlist.stop(offset, f"pin {pin_bit} of {cell_name} has no input or output direction in its Liberty")
                    pins[pin_bit] = net
                    if direction == "output":
                        self.set_driver(net, ("instance", instance, pin_bit))
                    else:
                        self.loads[net].append(("instance", instance, pin_bit))
            self.pins[instance] = pins

    def set_driver(self, net, driver):
        if net.startswith(("b:", "d:", "h:", "o:")):
            fail(f"a constant drives an output: {driver}")
        if net in self.drivers:
            fail(f"net {net} has two drivers, {self.drivers[net]} and {driver}")
        self.drivers[net] = driver

    def is_buffer(self, instance):
        return self.cells[instance].is_buffer()

    def start_of(self, net):
        """Follow a net up through buffers; return the start and the buffers passed."""
        passed = []
        while True:
            if net.startswith(("b:", "d:", "h:", "o:")):
                return {"kind": "constant", "name": net.split(":", 1)[1], "pin": None}, passed
            driver = self.drivers.get(net)
            if driver is None:
                fail(f"net {net} has no driver")
            kind, name, pin = driver
            if kind == "port":
                return {"kind": "port", "name": name, "pin": None}, passed
            cell = self.cells[name]
            if cell.is_buffer():
                passed.append(name)
                if name in passed[:-1]:
                    fail(f"buffer loop through {name}")
                net = self.pins[name].get("A")
                if net is None:
                    fail(f"buffer {name} has no net on A")
                continue
            return {"kind": self.kind_of(name), "name": name, "pin": pin}, passed

    def kind_of(self, instance):
        cell = self.cells[instance]
        if cell.name == TILE_CELL:
            return "tile"
        if cell.is_memory():
            return "memory"
        if cell.is_flop():
            return "flop"
        return "gate"

    def ends_of(self, net, memo):
        """Return the end pins below a net, through buffers."""
        if net in memo:
            if memo[net] is None:
                fail(f"buffer loop below net {net}")
            return memo[net]
        memo[net] = None
        ends = []
        for kind, name, pin in self.loads.get(net, []):
            if kind == "port":
                ends.append(("port", name, None))
            elif self.is_buffer(name):
                below = self.pins[name].get("Y")
                if below is None:
                    fail(f"buffer {name} drives no net")
                ends += self.ends_of(below, memo)
            else:
                ends.append((self.kind_of(name), name, pin))
        memo[net] = ends
        return ends


def classify(start, ends):
    if start["kind"] in ("flop", "tile") and all(kind == "flop" and pin == SCAN_PIN for kind, _name, pin in ends):
        return "scan"
    if all(kind == "memory" for kind, _name, _pin in ends):
        return "memory"
    if start["kind"] == "tile":
        return "tile"
    if start["kind"] == "port":
        return "port"
    return "other"


def read_power(path):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            fail(f"{path}: header {header} is not instance, cell, ..., total_w")
        column = header.index("total_w")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path}:{number}: {len(fields)} fields, expected {len(header)}")
            try:
                rows[fields[0]] = (fields[1], float(fields[column]))
            except ValueError:
                fail(f"{path}:{number}: total power {fields[column]} is not a number")
    return rows


def register_group(instance):
    return re.sub(r"\[\d+\]$", "", instance.split("$")[0])


def dma_bits(design, holds, baseline, memo):
    """Describe the buffer tree of every DMA input bit: its hold buffers, loads and depths."""
    bits = []
    for net, (kind, name, _pin) in sorted(design.drivers.items()):
        if kind != "port" or not name.startswith(DMA_PREFIX):
            continue
        ends = design.ends_of(net, memo)

        # Walk the tree, keeping the buffers above each load
        paths = []
        stack = [(net, [])]
        while stack:
            here, above = stack.pop()
            for load_kind, load, pin in design.loads.get(here, []):
                if load_kind == "instance" and design.is_buffer(load):
                    stack.append((design.pins[load]["Y"], above + [load]))
                else:
                    paths.append(((load_kind, load, pin), above))
        on_tree = sorted({buffer for _end, above in paths for buffer in above if buffer in holds})
        depths = [sum(1 for buffer in above if buffer in holds) for _end, above in paths]

        # Place each hold buffer by what lies above it and how many loads it feeds
        buffers = []
        for buffer in on_tree:
            _start, upstream = design.start_of(design.pins[buffer]["A"])
            others = [other for other in upstream if other not in holds]
            fed = design.ends_of(design.pins[buffer]["Y"], memo)
            if len(fed) == len(ends):
                share = "every load"
            else:
                share = "one load" if len(fed) == 1 else "some loads"
            buffers.append({
                "instance": buffer,
                "cell": design.cells[buffer].name,
                "new": baseline is not None and buffer not in baseline,
                "place": f"after {name_prefix(others[0])}*" if others else "at the pin",
                "share": share,
                "load_groups": sorted({register_group(load) for _kind, load, _pin in fed}),
            })
        bits.append({
            "bit": name,
            "hold_buffers": len(on_tree),
            "shared": sum(1 for buffer in buffers if buffer["share"] == "every load"),
            "loads": len(ends),
            "load_kinds": tally(f"{kind} {pin}" if pin else kind for kind, _load, pin in ends),
            "loads_with_hold": sum(1 for depth in depths if depth),
            "depth_min": min(depths) if depths else 0,
            "depth_max": max(depths) if depths else 0,
            "buffers": buffers,
        })
    return bits


def name_prefix(name):
    return re.match(r"[A-Za-z_]*", name).group(0)


def name_prefixes(names):
    counts = collections.Counter(name_prefix(name) for name in names)
    return ", ".join(f"{prefix}* {count}" for prefix, count in sorted(counts.items()))


def compact(names):
    """Write names that differ in one index once, with their indices as ranges: g_entry[0-3,5]."""
    indices = collections.OrderedDict()
    for name in names:
        match = re.match(r"^(.*)\[(\d+)\](.*)$", name)
        if match:
            indices.setdefault((match.group(1), match.group(3)), []).append(int(match.group(2)))
        else:
            indices.setdefault((name, None), [])
    words = []
    for (head, tail), numbers in indices.items():
        if tail is None:
            words.append(head)
            continue
        runs = []
        for number in sorted(numbers):
            if runs and number == runs[-1][1] + 1:
                runs[-1][1] = number
            else:
                runs.append([number, number])
        text = ",".join(str(low) if low == high else f"{low}-{high}" for low, high in runs)
        words.append(f"{head}[{text}]{tail}")
    return " ".join(words)


def tally(values):
    return dict(sorted(collections.Counter(values).items()))


def summarize_dma(bits):
    ports = collections.OrderedDict()
    for bit in bits:
        ports.setdefault(bit["bit"].split("[")[0], []).append(bit)
    summary = {}
    for port, members in ports.items():
        buffers = [buffer for bit in members for buffer in bit["buffers"]]
        placement = collections.defaultdict(lambda: [0, 0])
        feeding = collections.defaultdict(lambda: [0, 0])
        for buffer in buffers:
            placement[f"{buffer['place']}, {buffer['share']}"][0] += 1
            placement[f"{buffer['place']}, {buffer['share']}"][1] += buffer["new"]
            feeding[" ".join(buffer["load_groups"])][0] += 1
            feeding[" ".join(buffer["load_groups"])][1] += buffer["new"]
        summary[port] = {
            "bits": len(members),
            "bits_with_hold": sum(1 for bit in members if bit["hold_buffers"]),
            "hold_buffers": len(buffers),
            "new": sum(buffer["new"] for buffer in buffers),
            "shared": sum(bit["shared"] for bit in members),
            "hold_per_bit": tally(bit["hold_buffers"] for bit in members),
            "shared_per_bit": tally(bit["shared"] for bit in members),
            "branch_per_bit": tally(bit["hold_buffers"] - bit["shared"] for bit in members),
            "loads_per_bit": tally(bit["loads"] for bit in members),
            "loads_with_hold_per_bit": tally(bit["loads_with_hold"] for bit in members),
            "depth_min_per_bit": tally(bit["depth_min"] for bit in members),
            "depth_max_per_bit": tally(bit["depth_max"] for bit in members),
            "depth_spread_per_bit": tally(bit["depth_max"] - bit["depth_min"] for bit in members),
            "depth_max_sum": sum(bit["depth_max"] for bit in members),
            "median_hold_per_bit": statistics.median(bit["hold_buffers"] for bit in members),
            "placement": {key: {"all": value[0], "new": value[1]} for key, value in sorted(placement.items())},
            "loads_fed": {key: {"all": value[0], "new": value[1]}
                          for key, value in sorted(feeding.items(), key=lambda item: -item[1][0])},
        }
    return summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="final flat engine netlist")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of every cell, .gz allowed")
    parser.add_argument("--power", required=True, help="per-instance power table of the sign-off run")
    parser.add_argument("--baseline", help="netlist whose instance names count as old")
    parser.add_argument("--out", required=True, help="JSON report")
    args = parser.parse_args()
    started = time.time()

    # Read the libraries
    cells = {}
    for path in args.liberty:
        added = read_liberty(path, cells)
        say(f"liberty {os.path.basename(path)}: {added} cells")

    # Read and connect the netlist
    netlist = Netlist(args.netlist)
    say(f"netlist {args.netlist}: module {netlist.module}, {len(netlist.instances)} instances")
    design = Design(netlist, cells)
    tiles = sorted(name for name, cell in design.cells.items() if cell.name == TILE_CELL)
    memories = sorted(name for name, cell in design.cells.items() if cell.is_memory())
    say(f"{len(tiles)} tiles, {len(memories)} memories, {len(design.drivers)} driven nets")

    # Pick the hold buffers and the other delay cells
    holds = sorted(name for name in design.cells if name.startswith(HOLD_PREFIX))
    delays = sorted(name for name, cell in design.cells.items()
                    if DELAY_CELL.match(cell.name) and not name.startswith(HOLD_PREFIX))
    for name in holds + delays:
        if not design.is_buffer(name):
            fail(f"{name} ({design.cells[name].name}) is no buffer with one input A and one output Y")
    say(f"{len(holds)} hold buffers (instance name {HOLD_PREFIX}*), {len(delays)} other delay cells "
        f"(cell HB*, other instance names: {name_prefixes(delays) or 'none'})")
    say(f"traced through {sum(1 for name in design.cells if design.is_buffer(name))} buffers "
        "(one input A, one output Y, function A)")

    # Match each to its power row
    power = read_power(args.power)
    for name in holds + delays:
        if name not in power:
            fail(f"{name} has no row in {args.power}")
        if power[name][0] != design.cells[name].name:
            fail(f"{name} is {design.cells[name].name} in the netlist but {power[name][0]} in {args.power}")

    # Read the baseline names
    baseline = None
    if args.baseline:
        baseline = set(Netlist(args.baseline).instances)
        say(f"baseline {args.baseline}: {len(baseline)} instances")

    # Trace and classify
    memo = {}
    records = []
    for group, names in (("hold", holds), ("delay", delays)):
        for index, name in enumerate(names, 1):
            start, upstream = design.start_of(design.pins[name]["A"])
            ends = design.ends_of(design.pins[name]["Y"], memo)
            if not ends:
                fail(f"{name} feeds no pin")
            records.append({
                "instance": name,
                "group": group,
                "cell": design.cells[name].name,
                "class": classify(start, ends),
                "start": f"{start['name']}/{start['pin']}" if start["pin"] else start["name"],
                "start_kind": start["kind"],
                "buffers_above": len(upstream),
                "ends": len(ends),
                "end_kinds": sorted({f"{kind} {pin}" if pin else kind for kind, _end, pin in ends}),
                "area_um2": design.cells[name].area,
                "power_w": power[name][1],
                "new": None if baseline is None else name not in baseline,
                "start_new": None if baseline is None else start["kind"] != "port" and start["name"] not in baseline,
                "end_new": None if baseline is None else any(
                    kind != "port" and end not in baseline for kind, end, _pin in ends),
            })
            if index % 1000 == 0:
                say(f"traced {index} of {len(names)} {group} cells")

    # Tally by class
    table = {}
    for group in ("hold", "delay"):
        rows = collections.OrderedDict()
        for key, _label in CLASSES:
            members = [record for record in records if record["group"] == group and record["class"] == key]
            rows[key] = {
                "count": len(members),
                "area_um2": round(sum(record["area_um2"] for record in members), 3),
                "power_mw": round(1000 * sum(record["power_w"] for record in members), 4),
                "cells": dict(sorted(collections.Counter(record["cell"] for record in members).items())),
            }
            if baseline is not None:
                rows[key]["new"] = sum(1 for record in members if record["new"])
        table[group] = rows

    # Split the port class by port
    by_port = collections.Counter()
    new_by_port = collections.Counter()
    for record in records:
        if record["group"] == "hold" and record["class"] == "port":
            port = record["start"].split("[")[0]
            by_port[port] += 1
            new_by_port[port] += bool(record["new"])
    bits = dma_bits(design, set(holds), baseline, memo)
    dma_summary = summarize_dma(bits)

    # Print the tables
    print()
    for group, title in (("hold", "hold buffers (hold*)"), ("delay", "other delay cells (HB*, not hold*)")):
        rows = table[group]
        total = sum(row["count"] for row in rows.values())
        if group == "delay" and total == 0:
            print(f"{title}: none\n")
            continue
        new = "       new" if baseline is not None else ""
        print(f"{title}")
        print(f"  {'class':36} {'count':>6} {'area um2':>10} {'power mW':>9}{new}")
        for key, label in CLASSES:
            row = rows[key]
            extra = f" {row['new']:>9}" if baseline is not None else ""
            print(f"  {label:36} {row['count']:>6} {row['area_um2']:>10.1f} {row['power_mw']:>9.3f}{extra}")
        extra = f" {sum(row['new'] for row in rows.values()):>9}" if baseline is not None else ""
        print(f"  {'total':36} {total:>6} {sum(row['area_um2'] for row in rows.values()):>10.1f} "
              f"{sum(row['power_mw'] for row in rows.values()):>9.3f}{extra}")
        print()
    holds_only = [record for record in records if record["group"] == "hold"]
    from_tiles = sum(1 for record in holds_only if record["class"] == "scan" and record["start_kind"] == "tile")
    mixed = sum(1 for record in holds_only if record["class"] != "memory"
                and any(kind.startswith("memory") for kind in record["end_kinds"]))
    print(f"scan links from a tile's scan_out: {from_tiles}; "
          f"chains to memory inputs and other pins both, not counted as memory inputs: {mixed}")
    if baseline is not None:
        added = [record for record in holds_only if record["new"]]
        cell_counts = collections.Counter(record["cell"] for record in added)
        print(f"new hold buffers: {len(added)}, {sum(record['area_um2'] for record in added):.1f} um2, "
              f"{1000 * sum(record['power_w'] for record in added):.3f} mW, "
              + ", ".join(f"{cell} {count}" for cell, count in sorted(cell_counts.items())))
        links = collections.Counter()
        for record in records:
            if record["group"] == "hold" and record["class"] == "scan" and record["new"]:
                links[(record["start_new"], record["end_new"])] += 1
        print("new hold buffers on scan links: " + ", ".join(
            f"{label} {links[key]}" for key, label in (((False, True), "old flop to new"),
                                                       ((True, False), "new flop to old"),
                                                       ((True, True), "new to new"),
                                                       ((False, False), "old to old"))))
    print("hold buffers of the port class by port: " + ", ".join(
        f"{port} {count}" + (f" ({new_by_port[port]} new)" if baseline is not None else "")
        for port, count in sorted(by_port.items())))
    print()
    print("DMA input bits")
    for port, summary in dma_summary.items():
        print(f"  {port}: {summary['bits']} bits, {summary['bits_with_hold']} with hold buffers, "
              f"{summary['hold_buffers']} hold buffers ({summary['new']} new, median {summary['median_hold_per_bit']} a bit), "
              f"{summary['shared']} feeding every load of their bit")
        if not summary["hold_buffers"]:
            print(f"    loads per bit: {summary['loads_per_bit']}")
            continue
        for key, label in (("hold_per_bit", "hold buffers"), ("shared_per_bit", "shared by every load"),
                           ("branch_per_bit", "on branches"), ("loads_per_bit", "loads"),
                           ("loads_with_hold_per_bit", "loads behind a hold buffer"),
                           ("depth_min_per_bit", "fewest on one load's path"),
                           ("depth_max_per_bit", "most on one load's path"),
                           ("depth_spread_per_bit", "most less fewest")):
            print(f"    {label:27} " + ", ".join(f"{value}: {count}" for value, count in summary[key].items()))
        print(f"    sum over bits of the most on one load's path: {summary['depth_max_sum']}")
        print(f"    {'placement':56} {'all':>5} {'new':>5}")
        for place, counts in summary["placement"].items():
            print(f"    {place:56} {counts['all']:>5} {counts['new']:>5}")
        names = sorted({name for groups in summary["loads_fed"] for name in groups.split()})
        prefix = os.path.commonprefix(names)[:os.path.commonprefix(names).rfind(".") + 1]
        suffix = os.path.commonprefix([name[::-1] for name in names])[::-1]
        suffix = suffix[suffix.find("."):] if "." in suffix else ""
        print(f"    loads fed, {prefix}*{suffix}")
        for groups, counts in list(summary["loads_fed"].items())[:LISTED_LOAD_SETS]:
            short = compact([name[len(prefix):len(name) - len(suffix)] for name in groups.split()])
            if len(groups.split()) == len(names):
                short = "every register group"
            elif len(short) > 56:
                short = short[:53] + "..."
            print(f"    {short:56} {counts['all']:>5} {counts['new']:>5}")
    print()

    report = {
        "netlist": os.path.abspath(args.netlist),
        "liberty": [os.path.abspath(path) for path in args.liberty],
        "power": os.path.abspath(args.power),
        "baseline": os.path.abspath(args.baseline) if args.baseline else None,
        "identification": {
            "hold": f"instance name starts with {HOLD_PREFIX!r}",
            "delay": "cell name matches HB<digit> and the instance name does not start with 'hold'",
            "buffer": "Liberty cell with the one input A and the one output Y, function A",
        },
        "classes": table,
        "port_class_by_port": dict(by_port),
        "port_class_new_by_port": dict(new_by_port) if baseline is not None else None,
        "dma_bits_summary": dma_summary,
        "dma_bits": bits,
        "buffers": records,
    }
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        json.dump(report, handle, indent=1)
    say(f"wrote {args.out} in {time.time() - started:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())

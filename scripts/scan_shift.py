#!/usr/bin/env python3
"""Scan shift simulation of a stitched netlist"""

import argparse
import glob
import hashlib
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
CLOCK_GATE = re.compile(r"^ICG")
MIN_COMPARED = 64
THREADS = 4

# The engine's chain 2t + c runs through chain c of tile t.
LEVELS = {
    "pce_tile": {"clocks": ["clk"] * 2, "tiles": {}, "define": []},
    "pce_engine": {
        "clocks": ["clk"] * 16 + ["pclk"],
        "tiles": {chain: (f"u_tile{chain // 2}", chain % 2) for chain in range(16)},
        "define": ["SCAN_ENGINE"],
    },
}
DOMAIN_CODES = {"clk": 0, "pclk": 1}


def fail(message):
    print(f"scan shift: FAIL {message}", flush=True)
    sys.exit(1)


def say(message):
    print(f"scan shift: {message}", flush=True)


def run(command, log, cwd=None):
    """Run a command into a log; return its exit code and seconds."""
    start = time.time()
    with open(log, "w") as handle:
        handle.write(" ".join(shlex.quote(word) for word in command) + "\n")
        handle.flush()
        try:
            code = subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd)
        except OSError as error:
            fail(f"cannot run {command[0]}: {error}")
    return code, time.time() - start


class Design:
    """Bit-level connectivity of every module that Yosys read."""

    def __init__(self, modules):
        self.modules = modules
        self.drivers = {}
        for name, module in modules.items():
            if module.get("cells"):
                self.drivers[name] = self.index_drivers(module)
        self.tile_chains = {}
        self.clock_roots = {}

    @staticmethod
    def index_drivers(module):
        drivers = {}
        for port, info in module["ports"].items():
            if info["direction"] == "input":
                for index, bit in enumerate(info["bits"]):
                    drivers[bit] = ("port", port, index)
        for cell_name, cell in module["cells"].items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                if directions.get(pin) == "output":
                    for index, bit in enumerate(bits):
                        drivers[bit] = ("cell", cell_name, pin, index)
        return drivers

    def count_scan_flops(self, module_name):
        total = 0
        for cell in self.modules[module_name]["cells"].values():
            if SCAN_FLOP.match(cell["type"]):
                total += 1
            elif cell["type"] in self.drivers:
                total += self.count_scan_flops(cell["type"])
        return total

    def trace_chain(self, module_name, bit, prefix=""):
        """Follow a scan output back through SI pins to a module input."""
        module = self.modules[module_name]
        drivers = self.drivers[module_name]
        chain = {"start": None, "flops": [], "inversions": 0, "problem": None, "segments": []}
        seen = set()
        while True:
            if bit is None:
                chain["problem"] = "unconnected pin"
                return chain
            if isinstance(bit, str):
                chain["problem"] = f"tied to {bit}"
                return chain
            if bit in seen:
                chain["problem"] = "loop"
                return chain
            seen.add(bit)
            driver = drivers.get(bit)
            if driver is None:
                chain["problem"] = "undriven net"
                return chain
            if driver[0] == "port":
                chain["start"] = (driver[1], driver[2])
                return chain
            _, cell_name, pin, index = driver
            cell = module["cells"][cell_name]
            kind = cell["type"]
            if SCAN_FLOP.match(kind):
                chain["flops"].append((prefix + cell_name, module_name, pin_bit(cell, "CLK"), prefix))
                chain["inversions"] += pin == "QN"
                bit = pin_bit(cell, "SI")
            elif BUFFER.match(kind):
                bit = pin_bit(cell, "A")
            elif INVERTER.match(kind):
                chain["inversions"] += 1
                bit = pin_bit(cell, "A")
            elif kind in self.drivers and pin == "scan_out":
                inner = self.tile_chain(kind, index)
                chain["flops"] += [(prefix + cell_name + "/" + flop[0], *flop[1:3], prefix + cell_name + "/")
                                   for flop in inner["flops"]]
                chain["inversions"] += inner["inversions"]
                chain["segments"].append((cell_name, index, len(inner["flops"])))
                if inner["problem"] or inner["start"] != ("scan_in", index):
                    chain["problem"] = f"{cell_name} chain {index}: {describe_start(inner)}"
                    return chain
                bit = cell["connections"]["scan_in"][index] if "scan_in" in cell["connections"] else None
            else:
                chain["problem"] = f"{kind} {cell_name} pin {pin} on the path"
                return chain

    def tile_chain(self, module_name, index):
        key = (module_name, index)
        if key not in self.tile_chains:
            bit = self.modules[module_name]["ports"]["scan_out"]["bits"][index]
            self.tile_chains[key] = self.trace_chain(module_name, bit)
        return self.tile_chains[key]

    def clock_root(self, module_name, bit):
        """Return the input port (and its polarity) that clocks a pin."""
        key = (module_name, bit)
        if key in self.clock_roots:
            return self.clock_roots[key]
        module = self.modules[module_name]
        drivers = self.drivers[module_name]
        inversions = 0
        root = None
        for _ in range(200):
            driver = drivers.get(bit) if isinstance(bit, int) else None
            if driver is None:
                root = ("undriven", None, 0)
                break
            if driver[0] == "port":
                root = ("port", driver[1], inversions)
                break
            cell = module["cells"][driver[1]]
            if BUFFER.match(cell["type"]):
                bit = pin_bit(cell, "A")
            elif INVERTER.match(cell["type"]):
                inversions += 1
                bit = pin_bit(cell, "A")
            elif CLOCK_GATE.match(cell["type"]):
                bit = pin_bit(cell, "CLK")
            else:
                root = ("cell", cell["type"], inversions)
                break
        self.clock_roots[key] = root or ("loop", None, 0)
        return self.clock_roots[key]

    def flop_clock(self, top, flop):
        """Name the top-level clock of a chained flop."""
        _, module_name, clock_bit, prefix = flop
        kind, name, inversions = self.clock_root(module_name, clock_bit)
        instances = [part for part in prefix.split("/") if part]
        if kind == "port" and instances:
            cell = self.modules[top]["cells"][instances[0]]
            outer, name, more = self.clock_root(top, pin_bit(cell, name))
            kind, inversions = outer, inversions + more
        if kind != "port":
            return f"{kind} {name}"
        return name if inversions % 2 == 0 else f"inverted {name}"


def pin_bit(cell, pin):
    bits = cell["connections"].get(pin, [])
    return bits[0] if bits else None


def describe_start(chain):
    if chain["problem"]:
        return chain["problem"]
    return f"{chain['start'][0]}[{chain['start'][1]}]"


def digest(paths, command):
    hasher = hashlib.sha256(" ".join(command).encode())
    for path in paths:
        with open(path, "rb") as handle:
            hasher.update(handle.read())
    return hasher.hexdigest()


def observe(trace_path, chains, domains, cycles):
    """Find which input, after how many cycles and in which polarity, each output carries."""
    sent = [0] * chains
    seen = [0] * chains
    unknown = [0] * chains
    steps = [0] * chains
    with open(trace_path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 4:
                continue
            domain, step = int(fields[0]), int(fields[1])
            inputs, outputs = fields[2][::-1], fields[3][::-1]
            for chain in range(chains):
                if domains[chain] != domain:
                    continue
                steps[chain] += 1
                if inputs[chain] == "1":
                    sent[chain] |= 1 << step
                if outputs[chain] == "1":
                    seen[chain] |= 1 << step
                elif outputs[chain] != "0":
                    unknown[chain] |= 1 << step
    if any(count != cycles for count in steps):
        return None
    observed = []
    for chain in range(chains):
        matches = []
        for delay in range(cycles - MIN_COMPARED + 1):
            mask = (1 << (cycles - delay)) - 1
            shifted = (seen[chain] >> delay) & mask
            if (unknown[chain] >> delay) & mask:
                continue
            for source in range(chains):
                if domains[source] != domains[chain]:
                    continue
                pattern = sent[source] & mask
                if shifted == pattern:
                    matches.append((source, delay, False))
                elif shifted == pattern ^ mask:
                    matches.append((source, delay, True))
        observed.append(matches)
    return observed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--netlist", required=True, help="final netlist with its chains stitched")
    parser.add_argument("--tile-netlist", help="tile netlist that stands in for each tile instance")
    parser.add_argument("--work", help="scratch folder, build/scan_sim/LEVEL by default")
    parser.add_argument("--extra", type=int, default=300, help="cycles shifted beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--four-state", action="store_true", help="run in the four-state simulator")
    args = parser.parse_args()

    level = LEVELS[args.level]
    root = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
    work = os.path.abspath(args.work or os.path.join(root, "build", "scan_sim", args.level))
    bench = os.path.join(root, "tb", "scan_shift_tb.sv")
    gate_models = sorted(glob.glob(os.path.join(root, "tb", "cells", "*.sv"))
                         + glob.glob(os.path.join(root, "build", "cell_models", "*.sv")))
    macro_models = sorted(glob.glob(os.path.join(root, "tb", "macros", "*.sv")))
    cell_models = os.environ.get("SCAN_CELL_MODELS", "")
    cell_models = os.path.abspath(cell_models) if cell_models else ""
    started = time.time()

    # Check the inputs
    if not cell_models or not os.path.isfile(cell_models):
        fail(f"cell models missing ({cell_models or 'SCAN_CELL_MODELS unset'}), see tools/checks.mk")
    if args.level == "pce_engine" and not args.tile_netlist:
        fail("the engine needs --tile-netlist")
    for path in [args.netlist, args.tile_netlist, bench] + gate_models:
        if path and not os.path.isfile(path):
            fail(f"{path} is missing")

    # Copy the netlists, so that a rebuild cannot change them under the run
    inputs = os.path.join(work, "inputs")
    os.makedirs(inputs, exist_ok=True)
    netlists = []
    for path in filter(None, [args.tile_netlist, args.netlist]):
        copy = os.path.join(inputs, os.path.basename(path))
        shutil.copyfile(path, copy)
        netlists.append(copy)
        say(f"netlist {path}, {os.path.getsize(copy) / 1e6:.1f} MB")
    if len(set(netlists)) != len(netlists):
        fail("the tile and the level netlist have the same file name")

    # Read the netlists with the cells as black boxes
    design_json = os.path.join(work, "design.json")
    script = (f"read_verilog -lib {cell_models}; "
              f"read_verilog -sv -lib {' '.join(gate_models + macro_models)}; "
              f"read_verilog {' '.join(netlists)}; hierarchy -top {args.level}; write_json {design_json}")
    code, seconds = run(["yosys", "-q", "-p", script], os.path.join(work, "read.log"))
    if code != 0:
        fail(f"the netlists do not read, see {work}/read.log")
    with open(design_json) as handle:
        design = Design(json.load(handle)["modules"])
    say(f"read the netlists in {seconds:.1f} s")

    # Trace every chain from its scan output back to a scan input
    top = design.modules[args.level]
    chain_count = len(level["clocks"])
    if len(top["ports"].get("scan_out", {}).get("bits", [])) != chain_count:
        fail(f"{args.level} must have {chain_count} scan outputs")
    chains = []
    problems = []
    for index, bit in enumerate(top["ports"]["scan_out"]["bits"]):
        chain = design.trace_chain(args.level, bit)
        clocks = sorted({design.flop_clock(args.level, flop) for flop in chain["flops"]})
        chain["clocks"] = clocks
        chain["length"] = len(chain["flops"])
        chain["inverted"] = chain["inversions"] % 2 == 1
        chains.append(chain)
        wrong = []
        if chain["problem"] or chain["start"] != ("scan_in", index):
            wrong.append(f"starts at {describe_start(chain)}")
        if clocks != [level["clocks"][index]]:
            wrong.append(f"clocked by {', '.join(clocks) or 'nothing'}, not {level['clocks'][index]}")
        if index in level["tiles"]:
            tile = level["tiles"][index]
            through = [segment[:2] for segment in chain["segments"]]
            if through != [tile]:
                names = ", ".join(f"{name} chain {number}" for name, number in through) or "no tile"
                wrong.append(f"runs through {names}, not {tile[0]} chain {tile[1]}")
        segments = "".join(f", {count} in {name} chain {number}" for name, number, count in chain["segments"])
        say(f"chain {index}: {chain['length']} flops{segments}, "
            f"{'inverted' if chain['inverted'] else 'not inverted'}, from {describe_start(chain)}, "
            f"clock {', '.join(clocks) or 'none'}")
        for text in wrong:
            problems.append(f"chain {index} {text}")
    chained = sum(chain["length"] for chain in chains)
    names = [flop[0] for chain in chains for flop in chain["flops"]]
    total = design.count_scan_flops(args.level)
    say(f"{chained} of {total} scan flops on {chain_count} chains, longest {max(c['length'] for c in chains)}")
    if chained != total or len(set(names)) != len(names):
        problems.append(f"{total - chained} scan flops are on no chain")

    # Write the expectation: length, inversion and domain of each chain
    cycles = max(chain["length"] for chain in chains) + args.extra
    domains = [DOMAIN_CODES[name] for name in level["clocks"]]
    expect = os.path.join(work, "expect.txt")
    with open(expect, "w") as handle:
        for chain, domain in zip(chains, domains):
            length = chain["length"] if chain["start"] else -1
            handle.write(f"{length} {int(chain['inverted'])} {domain}\n")

    # Build the bench, or reuse the last build of the same inputs
    sources = [cell_models] + gate_models + macro_models + netlists + [bench]
    defines = [f"-D{name}" for name in level["define"]]
    trace = os.path.join(work, "trace.txt")
    plusargs = [f"+cycles={cycles}", f"+expect={expect}", f"+trace={trace}", f"+seed={args.seed}"]
    if args.four_state:
        simulator = shlex.split(os.environ.get("SCAN_FOUR_STATE_SIM", ""))
        if not simulator:
            fail("no four-state simulator is set (SCAN_FOUR_STATE_SIM, tools/checks.mk)")
        command = simulator + defines + ["--top", "scan_shift_tb"] + sources + plusargs
        log = os.path.join(work, "four_state.log")
        say(f"shifting {cycles} cycles in the four-state simulator")
        code, run_seconds = run(command, log, cwd=work)
        build_seconds = 0.0
    else:
        objects = os.path.join(work, "obj")
        command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
                   "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN", "--x-initial", "unique",
                   "--x-assign", "unique", "-j", str(THREADS), "--output-split", "20000",
                   "--output-split-cfuncs", "1000", "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1",
                   "--top-module", "scan_shift_tb", "-Mdir", objects, "-o", "Vscan_shift_tb"] + defines + sources
        stamp = os.path.join(objects, "inputs.sha256")
        binary = os.path.join(objects, "Vscan_shift_tb")
        fingerprint = digest(sources, command)
        build_seconds = 0.0
        if os.path.isfile(binary) and os.path.isfile(stamp) and open(stamp).read() == fingerprint:
            say("reusing the build of the same inputs")
        else:
            say("building the bench in Verilator")
            shutil.rmtree(objects, ignore_errors=True)
            code, build_seconds = run(command, os.path.join(work, "build.log"))
            if code != 0:
                fail(f"the bench does not build, see {work}/build.log")
            with open(stamp, "w") as handle:
                handle.write(fingerprint)
            say(f"built in {build_seconds:.0f} s")
        say(f"shifting {cycles} cycles")
        log = os.path.join(work, "run.log")
        code, run_seconds = run([binary, "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"] + plusargs,
                                log, cwd=work)

    # Judge the bench's own comparison
    with open(log) as handle:
        lines = handle.read().splitlines()
    for line in lines:
        if line.startswith("chain "):
            say(f"bench {line}")
    verdicts = [line for line in lines if line.strip() in ("SCAN PASS", "SCAN FAIL")]
    if code != 0 or verdicts != ["SCAN PASS"]:
        verdict = verdicts[-1] if verdicts else "no verdict"
        exit_note = f" and exits {code}" if code else ""
        problems.append(f"the bench reports {verdict}{exit_note}, see {log}")
    say(f"simulated in {run_seconds:.2f} s")

    # Compare what came out with what the netlist says
    observed = observe(trace, chain_count, domains, cycles)
    if observed is None:
        fail(f"the trace {trace} is incomplete")
    print(f"{'chain':>5}  {'derived':<28}  {'observed':<28}")
    for index, (chain, matches) in enumerate(zip(chains, observed)):
        derived = f"{chain['length']} flops, {'inverted' if chain['inverted'] else 'not inverted'}"
        if not chain["start"]:
            derived = f"broken ({chain['problem']})"
        found = ", ".join(f"scan_in[{source}] after {delay}{' inverted' if inverted else ''}"
                          for source, delay, inverted in matches) or "no pattern"
        print(f"{index:>5}  {derived:<28}  {found}")
        if not matches:
            problems.append(f"chain {index} is broken: no pattern comes out")
            continue
        if len(matches) > 1:
            problems.append(f"chain {index} matches {len(matches)} patterns")
        source, delay, inverted = matches[0]
        if source != index:
            problems.append(f"chain {index} is swapped: it carries the pattern of scan_in[{source}]")
        elif delay != chain["length"]:
            problems.append(f"chain {index} length mismatch: {chain['length']} flops traced, {delay} observed")
        elif inverted != chain["inverted"]:
            problems.append(f"chain {index} parity mismatch: traced "
                            f"{'inverted' if chain['inverted'] else 'not inverted'}, observed the other")

    for text in problems:
        print(f"scan shift: FAIL {text}")
    say(f"figure cycles {cycles}, build {build_seconds:.0f} s, run {run_seconds:.2f} s, "
        f"total {time.time() - started:.0f} s")
    if problems:
        say(f"FAIL, {len(problems)} problems")
        sys.exit(1)
    say("PASS")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Throughput of the final netlists"""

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

FIGURE = re.compile(r"^FIGURE (macs_per_cycle\S*) (\S+)$", re.M)
BENCH_TEST = re.compile(r'^\s*"(\w+)"\s*:\s*test_\w+\s*\(\s*\)\s*;', re.M)
EXTRA_TEST = re.compile(r"unequal|chunk")
DEFAULT_TESTS = ["workload", "g64"]


def fail(message):
    print(f"netlist throughput: FAIL {message}", flush=True)
    sys.exit(1)


def say(message):
    print(f"netlist throughput: {message}", flush=True)


def template(name):
    value = os.environ.get(name, "").strip()
    if not value:
        fail(f"{name} is not set (tools/checks.mk)")
    return value


def sha256(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def tail(text, lines=12):
    return "\n".join(text.rstrip().splitlines()[-lines:])


def package_files(files):
    found = []
    for path in files:
        text = open(path).read()
        if re.search(r"^\s*package\s+\w+", text, re.M) and not re.search(r"^\s*module\s+\w+", text, re.M):
            found.append(path)
    return found


def bench_tests(paths):
    """Return the test names that the bench's dispatch accepts."""
    names = []
    for path in paths:
        names += BENCH_TEST.findall(open(path).read())
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--engine-final", default="build/pce_engine/final", help="folder with pce_engine.v")
    parser.add_argument("--tile-final", default="build/pce_tile/final", help="folder with pce_tile.v")
    parser.add_argument("--design", default="designs/pce_engine.json")
    parser.add_argument("--tile-module", default="pce_tile")
    parser.add_argument("--tests", nargs="+",
                        help="bench tests (default: workload, g64 and any test of the bench named for "
                             "unequal chunks)")
    parser.add_argument("--seed", type=int, default=1, help="seed of the bench and of the random start")
    parser.add_argument("--timeout-us", type=float, default=1000.0, help="bench watchdog in simulated us")
    parser.add_argument("--work", default="build/netlist_throughput")
    args = parser.parse_args()

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    os.chdir(root)
    simulator = template("NETLIST_THROUGHPUT_SIM")
    models = template("NETLIST_THROUGHPUT_CELL_MODELS")
    if not os.path.isfile(models):
        fail(f"the cell models {models} are missing (make netlist-throughput-models)")

    # read the design description
    try:
        design = json.load(open(args.design))
        bench = design["bench"]
        top = design["top"]
        clock_period = design["clocks"][0]["period_ns"]
        macros = [name for name in design["macros"] if name != args.tile_module]
    except (OSError, ValueError, KeyError, IndexError) as error:
        fail(f"cannot read {args.design}: {error}")

    # copy the netlists and the bench, which others may change during the run
    work = os.path.abspath(args.work)
    inputs = os.path.join(work, "inputs")
    shutil.rmtree(inputs, ignore_errors=True)
    os.makedirs(inputs)
    netlists = [os.path.join(args.tile_final, f"{args.tile_module}.v"), os.path.join(args.engine_final, f"{top}.v")]
    sources = ([models] + sorted(glob.glob("tb/cells/*.sv") + glob.glob("build/cell_models/*.sv"))
               + [f"tb/macros/{name}.sv" for name in macros]
               + netlists + package_files(design["files"]) + bench["files"])
    copies = []
    for path in sources:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
        copy = os.path.join(inputs, os.path.basename(path))
        if copy in copies:
            fail(f"two inputs are named {os.path.basename(path)}")
        shutil.copyfile(path, copy)
        copies.append(copy)
    for path in netlists + bench["files"]:
        say(f"input {path} (sha256 {sha256(path)[:12]})")
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(copies) + "\n")

    # choose the tests
    bench_copies = [os.path.join(inputs, os.path.basename(path)) for path in bench["files"]]
    known = bench_tests(bench_copies)
    tests = args.tests or DEFAULT_TESTS + [name for name in known if EXTRA_TEST.search(name)]
    say(f"tests {' '.join(tests)} (the bench knows {' '.join(known) or 'none'})")
    say("the netlists run with zero delay: the simulator reads no SDF and skips the cells' specify blocks")

    # run each test on the gate-level netlists
    figures = []
    for test in tests:
        plusargs = (f"+test={test} +seed={args.seed} +period_ns={clock_period} "
                    f"+timeout_us={args.timeout_us:g} +cases={os.path.join(root, 'tests', 'cases')}")
        fields = dict(cache=os.path.join(work, "cache"), files=file_list, top=bench["top"], dut_module=top,
                      seed=args.seed, plusargs=plusargs)
        command = shlex.split(simulator.format(**fields))
        log = os.path.join(work, f"{test}.log")
        say(f"[{test}] gate-level bench {plusargs}")
        started = time.time()
        try:
            with open(log, "w") as handle:
                status = subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT)
        except OSError as error:
            fail(f"cannot run {command[0]}: {error}")
        text = open(log, errors="replace").read()
        lines = text.rstrip().splitlines()
        if status != 0 or not lines or lines[-1].strip() != "BENCH PASS":
            fail(f"[{test}] the bench did not end with BENCH PASS (exit {status}), see {log}:\n{tail(text)}")
        found = FIGURE.findall(text)
        if not found:
            fail(f"[{test}] the bench printed no FIGURE macs_per_cycle*, see {log}")
        for name, value in found:
            try:
                float(value)
            except ValueError:
                fail(f"[{test}] FIGURE {name} {value} is not a number")
            figures.append((test, name, value))
        say(f"[{test}] BENCH PASS in {time.time() - started:.0f} s")

    # report the figures
    for test, name, value in figures:
        print(f"FIGURE {name} {value}")
    say(f"PASS, {len(tests)} tests on {netlists[1]} with {netlists[0]}")


if __name__ == "__main__":
    main()

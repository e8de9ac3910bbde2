#!/usr/bin/env python3
"""Flat timing of the engine and its tiles"""

import argparse
import glob
import gzip
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
CELL_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
FLAVOURS = ("LVT", "SLVT")
MACRO_LIBS = ("fakeram_256x64.lib", "fakeregfile_128x64.lib")
CROSSINGS = ("broadcast", "stall", "reset", "return", "scan")
PIN = re.compile(r"^\s*pin\s*\(")
GATE_OUTPUT = re.compile(r"^\s*clock_gate_out_pin\s*:\s*true")
TIMING = re.compile(r"^\s*timing\s*\(\s*\)")
WHEN = re.compile(r'^\s*when\s*:\s*"([^"]*)"')

# test_mode holds the tiles' reset off in shift, so no path crosses there.
UNTIMED = {"shift": ("reset",)}


def say(message):
    print(f"flat timing: {message}", flush=True)


def fail(message):
    say(f"FAIL {message}")
    sys.exit(1)


def holds_when_enabled(condition):
    """Tell whether a clock gate's arc condition holds with the enable at 1 and the test input at 0."""
    words = {"ENA": "True", "SE": "False", "!": " not ", "*": " and ", "+": " or "}
    expression = re.sub(r"ENA|SE|[!*+]", lambda match: words[match.group(0)], condition)
    return eval(expression, {"__builtins__": {}})


def ungate_clock_arcs(source, folder):
    """Copy a Liberty file without the condition on each clock gate's open-gate clock arc."""
    opener = gzip.open if source.endswith(".gz") else open
    target = os.path.join(folder, os.path.basename(source).removesuffix(".gz"))
    gate_output = False
    timing_depth = None
    depth = 0
    dropped = 0
    with opener(source, "rt") as reader, open(target, "w") as writer:
        for line in reader:
            if PIN.match(line):
                gate_output = False
            elif GATE_OUTPUT.match(line):
                gate_output = True
            if timing_depth is None and gate_output and TIMING.match(line):
                timing_depth = depth
            match = WHEN.match(line) if timing_depth is not None else None
            if match and holds_when_enabled(match.group(1)):
                dropped += 1
                continue
            writer.write(line)
            depth += line.count("{") - line.count("}")
            if timing_depth is not None and depth <= timing_depth:
                timing_depth = None
    return target, dropped


def libraries(corner, folder):
    """Return the kit's Liberty files of a corner, macros last."""
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    kit = os.path.join(platform, "lib", "NLDM")
    found = []
    for group in CELL_GROUPS:
        for flavour in FLAVOURS:
            pattern = os.path.join(kit, f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_2*.lib*")
            matches = sorted(glob.glob(pattern))
            if len(matches) != 1:
                fail(f"expected one library for {pattern}, found {len(matches)}")
            found.append(matches[0])

    # OpenSTA passes no rising edge through a clock gate whose enable or test
    # input is held at 1, so in shift the registers behind every gate go
    # untimed. Sign-off drops the condition of the gates' clock arcs, and so
    # does this run, in copies of the sequential libraries.
    os.makedirs(folder, exist_ok=True)
    for index, path in enumerate(found):
        if "_SEQ_" in os.path.basename(path):
            found[index], dropped = ungate_clock_arcs(path, folder)
            if dropped == 0:
                fail(f"{path} has no clock gate arc with a condition, so the kit has changed")
            say(f"library {os.path.basename(path)}: {dropped} clock gate arc conditions dropped")

    # The macro views are typical only and serve every corner, derated by the SDC.
    found += [os.path.join(kit, name) for name in MACRO_LIBS]
    return found


def read_figures(path):
    """Return the figures, paths and clock arrivals that a session wrote."""
    result = {"figures": {}, "paths": {}, "clock": {}}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "figure":
                result["figures"][fields[1]] = fields[2]
            elif fields[0] == "path" and fields[3] == "none":
                result["paths"].setdefault(fields[1], {})[fields[2]] = None
            elif fields[0] == "path":
                name, side, slack, start, end = fields[1:6]
                result["paths"].setdefault(name, {})[side] = {
                    "slack_ps": float(slack), "from": start, "to": end}
            elif fields[0] == "clock":
                group, count, mean, early, late = fields[1:6]
                result["clock"][group] = {"registers": int(count), "mean_ps": float(mean),
                                          "early_ps": float(early), "late_ps": float(late)}
    return result


def run_session(timer, threads, environment, log):
    """Run one timing session, echo its progress lines and return its exit code."""
    command = timer + ["-no_init", "-no_splash", "-threads", str(threads), "-exit",
                       os.path.join(HERE, "flat_timing.tcl")]
    with open(log, "w") as handle:
        handle.write(" ".join(shlex.quote(word) for word in command) + "\n")
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   env=environment, text=True)
        for line in process.stdout:
            handle.write(line)
            if line.startswith("flat timing:"):
                print("  " + line.rstrip(), flush=True)
        return process.wait()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--engine", default="build/signoff/pce_engine",
                        help="sign-off output of the engine (layout/final.v, parasitics/CORNER.spef)")
    parser.add_argument("--tile", default="build/signoff/pce_tile", help="sign-off output of the tile")
    parser.add_argument("--sdc", default="flow/sdc/pce_engine.sdc", help="the engine's constraints")
    parser.add_argument("--out", default="build/flat_timing/run", help="folder for logs and reports")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--paths", type=int, default=3, help="paths reported in paths.rpt for each search")
    parser.add_argument("--ends-under", type=float, help="write every setup end under this slack (ps) to ends.tsv")
    args = parser.parse_args()

    started = time.time()

    # The timer must link a netlist from Liberty alone and take OpenSTA's commands.
    # It links through link_level, from the file that the tool settings name.
    timer = shlex.split(os.environ.get("FLAT_TIMING_EXE", "sta"))
    say(f"timer {' '.join(timer)}, {args.threads} threads")
    link_hooks = os.environ.get("LINK_HOOKS", "")
    if not link_hooks or not os.path.isfile(link_hooks):
        fail(f"no file with link_level ({link_hooks or 'LINK_HOOKS unset'}), see tools/checks.mk")

    # Copy the inputs, so that a level rebuilt meanwhile cannot mix into the run
    copies = os.path.join(args.out, "inputs")
    sources = {"sdc": args.sdc,
               "engine.v": os.path.join(args.engine, "layout", "final.v"),
               "tile.v": os.path.join(args.tile, "layout", "final.v")}
    for corner in args.corners:
        sources[f"engine_{corner}.spef"] = os.path.join(args.engine, "parasitics", f"{corner}.spef")
        sources[f"tile_{corner}.spef"] = os.path.join(args.tile, "parasitics", f"{corner}.spef")
    os.makedirs(copies, exist_ok=True)
    inputs = {}
    for name, path in sources.items():
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"input {path} is missing or empty")
        inputs[name] = os.path.abspath(os.path.join(copies, os.path.basename(path) if name == "sdc" else name))
        shutil.copyfile(path, inputs[name])
        say(f"input {path}")

    # Time each corner and mode in a session of its own
    results = {}
    for corner in args.corners:
        corner_libraries = libraries(corner, os.path.join(args.out, "liberty"))
        for mode in args.modes:
            name = f"{corner}_{mode}"
            folder = os.path.join(args.out, name)
            os.makedirs(folder, exist_ok=True)
            figures = os.path.join(folder, "figures.tsv")
            if os.path.exists(figures):
                os.remove(figures)
            environment = dict(os.environ)
            environment.update({
                "FLAT_CORNER": corner,
                "FLAT_MODE": mode,
                "FLAT_OUT": os.path.abspath(folder),
                "FLAT_LIBS": " ".join(corner_libraries),
                "FLAT_ENGINE_NETLIST": inputs["engine.v"],
                "FLAT_TILE_NETLIST": inputs["tile.v"],
                "FLAT_ENGINE_SPEF": inputs[f"engine_{corner}.spef"],
                "FLAT_TILE_SPEF": inputs[f"tile_{corner}.spef"],
                "FLAT_SDC": inputs["sdc"],
                "FLAT_LINK_HOOKS": os.path.abspath(link_hooks),
                "FLAT_PATHS": str(args.paths),
                "FLAT_ENDS_UNDER": "" if args.ends_under is None else str(args.ends_under),
            })
            say(f"session {name}")
            session_start = time.time()
            code = run_session(timer, args.threads, environment, os.path.join(folder, "session.log"))
            seconds = time.time() - session_start
            if code != 0:
                fail(f"session {name} ended with {code}, see {folder}/session.log")
            if not os.path.exists(figures):
                fail(f"session {name} wrote no figures, see {folder}/session.log")
            results[name] = read_figures(figures)
            results[name]["seconds"] = round(seconds, 1)
            paths = results[name]["paths"]
            missing = [crossing for crossing in ("all", "inside") + CROSSINGS
                       if set(paths.get(crossing, {})) != {"max", "min"}]
            missing += [f"{crossing} {side}" for crossing in ("all", "inside") + CROSSINGS
                        for side in ("max", "min")
                        if crossing not in missing and paths[crossing][side] is None
                        and crossing not in UNTIMED.get(mode, ())]
            if missing or "tiles" not in results[name]["clock"]:
                fail(f"session {name} is missing paths or figures of {missing or 'the clock'}")
    total = time.time() - started

    # Summarize slack by corner and mode
    say("worst slack in ps (setup / hold)")
    say(f"  {'session':9} {'all':>15} {'inside tile':>15} " + " ".join(f"{name:>15}" for name in CROSSINGS))
    negative = []
    for name, result in results.items():
        cells = []
        for crossing in ("all", "inside") + CROSSINGS:
            sides = result["paths"][crossing]
            cells.append("/".join("none" if sides[side] is None else f"{sides[side]['slack_ps']:.2f}"
                                  for side in ("max", "min")))
            for side, label in (("max", "setup"), ("min", "hold")):
                if sides[side] is not None and sides[side]["slack_ps"] < 0:
                    negative.append(f"{name} {crossing} {label} {sides[side]['slack_ps']:.2f} ps "
                                    f"({sides[side]['from']} -> {sides[side]['to']})")
        say(f"  {name:9} " + " ".join(f"{cell:>15}" for cell in cells))

    # Compare the clock arrival at the tiles with the top
    for name, result in results.items():
        clock = result["clock"]
        say(f"  clock {name}: top {clock['top']['mean_ps']:.2f} ps, tiles {clock['tiles']['mean_ps']:.2f} ps, "
            f"tiles against top {clock['tiles']['mean_ps'] - clock['top']['mean_ps']:+.2f} ps")

    # Set the hold inside the tiles against the tile's own sign-off
    tile_report = os.path.join(args.tile, "report.json")
    alone = {}
    if os.path.exists(tile_report):
        with open(tile_report) as handle:
            figures = json.load(handle).get("figures", {})
        for name in results:
            corner, mode = name.split("_", 1)
            key = f"hold_slack_{mode}_{corner}_ns"
            if key in figures:
                alone[name] = 1000.0 * figures[key]
                flat = results[name]["paths"]["inside"]["min"]["slack_ps"]
                say(f"  hold inside the tile {name}: flat {flat:.2f} ps, alone {alone[name]:.2f} ps, "
                    f"flat against alone {flat - alone[name]:+.2f} ps")

    summary = {"timer": timer, "seconds": round(total, 1), "sessions": results, "tile_alone_hold_ps": alone}
    with open(os.path.join(args.out, "summary.json"), "w") as handle:
        json.dump(summary, handle, indent=1)
    say(f"run time {total:.1f} s, " + ", ".join(f"{name} {result['seconds']} s" for name, result in results.items()))

    if negative:
        for line in negative:
            say(f"negative slack: {line}")
        fail(f"{len(negative)} negative slacks")
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Equivalence job for a synthesized level."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LIB_DIR = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM"
MACROS = ["fakeram_256x64", "fakeregfile_128x64"]
CLOCKS = {"pce_tile": ["clk"], "pce_engine": ["clk", "pclk"]}
BOXES = {"pce_tile": [], "pce_engine": ["pce_tile"]}

# Registers of the engine without a reset start anywhere, so the engine is
# compared from a reset on both pins, long enough to pass the synchronizers.
RESETS = {"pce_tile": None, "pce_engine": ("{rst_n: 0, presetn: 0}", 8)}


def kit_libs(vts):
    libs = []
    for vt in vts:
        libs += [
            LIB_DIR / f"asap7sc7p5t_AO_{vt}_SS_nldm_211120.lib.gz",
            LIB_DIR / f"asap7sc7p5t_INVBUF_{vt}_SS_nldm_220122.lib.gz",
            LIB_DIR / f"asap7sc7p5t_OA_{vt}_SS_nldm_211120.lib.gz",
            LIB_DIR / f"asap7sc7p5t_SIMPLE_{vt}_SS_nldm_211120.lib.gz",
            LIB_DIR / f"asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib",
        ]
    return libs + [LIB_DIR / f"{name}.lib" for name in MACROS]


def source_files(list_file):
    text = list_file.read_text()
    if list_file.suffix == ".json":
        return json.loads(text)["files"]
    lines = (line.split("#")[0].strip() for line in text.splitlines())
    return [line for line in lines if line]


def drop_output(netlist, level, port):
    """Turn an output of the top module into an inner wire."""
    text = netlist.read_text()
    head = re.search(rf"module\s+{level}\s*\((.*?)\);", text, re.S)
    if not head:
        raise SystemExit(f"eqcheck_job: FAIL, no module {level} in {netlist}")
    ports = [name.strip() for name in head.group(1).split(",")]
    kept = ", ".join(name for name in ports if name != port)
    text = text[:head.start(1)] + kept + text[head.end(1):]
    text, count = re.subn(rf"\boutput(\s*\[[^\]]*\])?\s+{port}\s*;", rf"wire\1 {port};", text, count=1)
    if count != 1:
        raise SystemExit(f"eqcheck_job: FAIL, no output {port} in {netlist}")
    netlist.write_text(text)


def run(command, cwd):
    print("eqcheck_job: " + " ".join(str(word) for word in command), flush=True)
    return subprocess.run([str(word) for word in command], cwd=cwd).returncode


def yaml_list(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(CLOCKS))
    parser.add_argument("--netlist", help="default build/synth/LEVEL/LEVEL.v")
    parser.add_argument("--files", help="design JSON or file list, default designs/LEVEL.json")
    parser.add_argument("--hints", help="hints folder of the same synthesis run")
    parser.add_argument("--work", help="job folder, default build/synth/LEVEL/eqcheck")
    parser.add_argument("--vts", default="LVT SLVT", help="threshold flavours of the netlist")
    parser.add_argument("--stitched", action="store_true",
                        help="the netlist has its scan chains stitched")
    parser.add_argument("--budget", type=int, default=3600, help="wall-clock budget in seconds")
    parser.add_argument("--mode", default="replace", help="replace, or strict to pair registers by name")
    parser.add_argument("--unset-registers", help="how registers that the reset leaves unset start, such as "
                        "chosen_after_reset")
    args = parser.parse_args()

    level = args.level
    synth_dir = ROOT / "build/synth" / level
    netlist = Path(args.netlist or synth_dir / f"{level}.v")
    hints = Path(args.hints or synth_dir / "hints")
    list_file = ROOT / (args.files or f"designs/{level}.json")
    for needed in (netlist, hints, list_file):
        if not (ROOT / needed).exists():
            print(f"eqcheck_job: FAIL, {needed} is missing")
            return 1

    # Resolve the job folder, which the checker refuses to reach through a link
    work = Path(os.path.realpath(ROOT / (args.work or synth_dir / "eqcheck")))
    inputs = work / "in"
    if work.exists():
        shutil.rmtree(work)
    inputs.mkdir(parents=True)
    print(f"eqcheck_job: {level} in {work}", flush=True)

    # Copy the netlist and the hints below the job folder
    shutil.copy(ROOT / netlist, inputs / "net.v")
    shutil.copytree(ROOT / hints, inputs / "hints")

    # Unpack the libraries
    libs = []
    for lib in kit_libs(args.vts.split()):
        target = inputs / lib.name.removesuffix(".gz")
        if lib.suffix == ".gz":
            with open(target, "wb") as handle:
                subprocess.run(["gunzip", "-c", str(lib)], stdout=handle, check=True)
        else:
            shutil.copy(lib, target)
        libs.append(target)

    # Give the hints the tile's view
    # The stages of an engine synthesis that read the tile's timing view hold
    # the tile as a library cell, which the checker needs to read them. The
    # view then stands for the box file, which may not declare it again.
    tile_view = ROOT / "build/pce_tile/views/pce_tile_SS.lib"
    job_libs = list(libs)
    boxes = ", 'in/ref.v.boxes'"
    if BOXES[level] and tile_view.exists():
        shutil.copy(tile_view, inputs / tile_view.name)
        job_libs.append(inputs / tile_view.name)
        boxes = ""

    # Write the reference
    removed = ["scan_out"] if args.stitched else []
    command = ["gatesyn", "ref", "--top", level, "-o", inputs / "ref.v",
               "--findings", inputs / "ref.found", "--threads", "4"]
    for lib in libs:
        command += ["--lib", lib]
    for box in BOXES[level]:
        command += ["--blackbox", box]
    for port in removed:
        command += ["--remove-port", port]
    command += source_files(list_file)
    if run(command, ROOT) != 0:
        print("eqcheck_job: FAIL, the reference was not written")
        return 1
    for port in removed:
        drop_output(inputs / "net.v", level, port)
        print(f"eqcheck_job: {port} taken off the reference and the netlist copy")

    # Write the job
    clocks = CLOCKS[level]
    lines = [
        "input_paths:",
        f"  - ['in/ref.v'{boxes}]",
        f"  - ['in/net.v'{boxes}]",
        f"verilog_design1_top: '{level}'",
        f"verilog_design2_top: '{level}'",
        f"liberty_files: {yaml_list('in/' + lib.name for lib in job_libs)}",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {yaml_list(clocks)}",
        "constants: {scan_en: 0, test_mode: 0}",
        "hints: ['in/hints']",
        f"budget_wall_s: {args.budget}",
        "threads: 4",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    lines.append(f"mode: {args.mode}")
    if args.unset_registers:
        lines.append(f"unset_registers: {args.unset_registers}")
    if RESETS[level]:
        reset, cycles = RESETS[level]
        lines += [f"reset: {reset}", f"reset_cycles: {cycles}"]
    if len(clocks) > 1:
        lines.append("control_rule: off")
    (work / "job.yaml").write_text("\n".join(lines) + "\n")

    # Run the check
    code = run(["eqcheck", "--config", "job.yaml"], work)
    if code != 0:
        print(f"eqcheck_job: FAIL, the equivalence checker exited with {code}")
        return 1
    print(f"eqcheck_job: PASS, {level} netlist equals its RTL")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Equivalence of a patched module"""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

LIB_DIR = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM"
HERE = Path(__file__).resolve().parent

# Sources of each module, below rtl/, in reading order
SOURCES = {
    "pce_drain": ["pce_pkg.sv", "pce_clock_gate.sv", "pce_drain.sv"],
    "pce_loader": ["pce_pkg.sv", "pce_clock_gate.sv", "pce_pass_count.sv", "pce_segment_count.sv",
                   "pce_hold_buffer.sv", "pce_loader.sv"],
    "pce_issue": ["pce_pkg.sv", "pce_clock_gate.sv", "pce_pass_count.sv", "pce_segment_count.sv",
                  "pce_issue.sv"],
    "pce_pass_count": ["pce_pass_count.sv"],
}


def kit_libs():
    libs = []
    for vt in ("LVT", "SLVT"):
        libs += [
            LIB_DIR / f"asap7sc7p5t_AO_{vt}_SS_nldm_211120.lib.gz",
            LIB_DIR / f"asap7sc7p5t_INVBUF_{vt}_SS_nldm_220122.lib.gz",
            LIB_DIR / f"asap7sc7p5t_OA_{vt}_SS_nldm_211120.lib.gz",
            LIB_DIR / f"asap7sc7p5t_SIMPLE_{vt}_SS_nldm_211120.lib.gz",
            LIB_DIR / f"asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib",
        ]
    return libs


def run(command, cwd, log=None):
    shown = [str(word) for word in command if not str(word).endswith(".lib")]
    shown = [word for word in shown if word != "--lib"]
    print("module eqcheck: " + " ".join(shown), flush=True)
    if log is None:
        return subprocess.run([str(word) for word in command], cwd=cwd).returncode
    with open(log, "w") as handle:
        return subprocess.run([str(word) for word in command], cwd=cwd, stdout=handle,
                              stderr=subprocess.STDOUT).returncode


def drop_output(netlist, top, port):
    """Turn an output of the top module into an inner wire."""
    text = netlist.read_text()
    head = re.search(rf"module\s+{top}\s*\((.*?)\);", text, re.S)
    ports = [name.strip() for name in head.group(1).split(",")]
    kept = ", ".join(name for name in ports if name != port)
    text = text[:head.start(1)] + kept + text[head.end(1):]
    text, count = re.subn(rf"\boutput(\s*\[[^\]]*\])?\s+{port}\s*;", rf"wire\1 {port};", text, count=1)
    if count != 1:
        raise SystemExit(f"module eqcheck: FAIL, no output {port} in {netlist}")
    netlist.write_text(text)


def job_lines(golden, candidate, top, libs, hints, claim, extra, scan=True):
    lines = [
        "input_paths:",
        f"  - ['{golden}']",
        f"  - ['{candidate}']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        "liberty_files: [" + ", ".join(f"'in/{lib.name}'" for lib in libs) + "]",
        claim,
        "clock: ['clk']",
        f"hints: ['{hints}']",
        "threads: 4",
    ]
    if scan:
        lines.append("constants: {scan_en: 0}")
    return lines + extra


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("module", choices=sorted(SOURCES))
    parser.add_argument("--golden", required=True, help="source root of the released text (holds rtl/)")
    parser.add_argument("--candidate", required=True, help="source root of the patched RTL (holds rtl/)")
    parser.add_argument("--work", required=True, help="job folder, made anew")
    parser.add_argument("--cloned-gates", action="store_true", help="the candidate clones clock gates")
    parser.add_argument("--copied-registers", action="store_true",
                        help="the candidate holds copies of registers, so registers are compared after they settle")
    parser.add_argument("--gates-as-enables", action="store_true",
                        help="the candidate's clock gates open on other enables, with the data input holding")
    parser.add_argument("--drop-output", action="append", default=[],
                        help="an output that only the candidate has")
    parser.add_argument("--budget", type=int, default=1800, help="wall-clock budget in seconds")
    args = parser.parse_args()

    top = args.module
    work = Path(os.path.realpath(args.work))
    inputs = work / "in"
    if work.exists():
        shutil.rmtree(work)
    inputs.mkdir(parents=True)
    print(f"module eqcheck: {top} in {work}", flush=True)

    # Unpack the libraries
    libs = []
    for lib in kit_libs():
        target = inputs / lib.name.removesuffix(".gz")
        if lib.suffix == ".gz":
            with open(target, "wb") as handle:
                subprocess.run(["gunzip", "-c", str(lib)], stdout=handle, check=True)
        else:
            shutil.copy(lib, target)
        libs.append(target)

    # Write each text as a reference and synthesize it
    x_found = {}
    for side, root in (("golden", args.golden), ("candidate", args.candidate)):
        sources = [Path(root).resolve() / "rtl" / name for name in SOURCES[top]]
        command = ["gatesyn", "ref", "--top", top, "-o", inputs / f"{side}_ref.v",
                   "--findings", inputs / f"{side}_ref.found", "--threads", "4"]
        for lib in libs:
            command += ["--lib", lib]
        if run(command + sources, work, work / f"{side}_ref.log") != 0:
            print(f"module eqcheck: FAIL, the {side} reference was not written")
            return 1
        kinds = [line.split()[0] for line in (inputs / f"{side}_ref.found").read_text().splitlines() if line]
        x_found[side] = any(kind in ("x", "undriven", "full_case", "parallel_case") for kind in kinds)
        print(f"module eqcheck: {side} reference findings: "
              + ", ".join(sorted({kind for kind in kinds if kind not in ("wire", "memory", "module", "file")}))
              or "none", flush=True)
        command = ["gatesyn", HERE / "module_synth.tcl", top, inputs / side] + sources
        if run(command, work, work / f"{side}_synth.log") != 0:
            print(f"module eqcheck: FAIL, the {side} text was not synthesized")
            return 1
    scan = "scan_en" in (inputs / "golden_ref.v").read_text()
    compared = f"in/candidate/{top}.v"
    if args.drop_output:
        compared = f"in/candidate/{top}_compared.v"
        shutil.copy(inputs / "candidate" / f"{top}.v", work / compared)
        for port in args.drop_output:
            drop_output(work / compared, top, port)
            print(f"module eqcheck: {port} taken off a copy of the candidate netlist")

    # Pair cloned gates, or read every gate as the enable of its flops
    release_extra = []
    if args.cloned_gates:
        release_extra = ["cloned_gates: allow", "control_rule: off"]
    if args.gates_as_enables:
        release_extra = ["clock_gates: as_enables", "control_rule: off"]

    # Write the jobs
    # Each netlist is proved against its own text, as synthesis is checked,
    # and the two netlists are then proved equal register by register.
    jobs = {
        "golden_synth": job_lines(f"in/golden_ref.v", f"in/golden/{top}.v", top, libs, "in/golden/stages",
                                  "mode: replace", ["coarse_cells: true",
                                   f"golden_x: {'dont_care' if x_found['golden'] else 'free'}"], scan),
        "candidate_synth": job_lines(f"in/candidate_ref.v", f"in/candidate/{top}.v", top, libs,
                                     "in/candidate/stages", "mode: replace",
                                     ["coarse_cells: true",
                                      f"golden_x: {'dont_care' if x_found['candidate'] else 'free'}"], scan),
        "release": job_lines(f"in/golden/{top}.v", compared, top, libs, "in/candidate/stages",
                             "mode: settled" if args.copied_registers else "registers: paired", release_extra, scan),
    }
    failed = []
    for name, lines in jobs.items():
        lines = lines + [f"budget_wall_s: {args.budget}", f"report_json: '{name}.json'", f"log_file: '{name}.eqcheck.log'"]
        (work / f"{name}.yaml").write_text("\n".join(lines) + "\n")
        code = run(["eqcheck", "--config", f"{name}.yaml"], work)
        print(f"module eqcheck: {name} exited with {code}", flush=True)
        if code != 0:
            failed.append(name)
    if failed:
        print(f"module eqcheck: FAIL, {top}: {', '.join(failed)} not proved")
        return 1
    print(f"module eqcheck: PASS, {top} of {args.candidate} equals {top} of {args.golden}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

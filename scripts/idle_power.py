#!/usr/bin/env python3
"""Idle power check of the engine"""

import argparse
import glob
import json
import os
import re
import shlex
import shutil
import subprocess
import sys

LIMIT_PCT = 15.0
STANDARD_GROUPS = ("Sequential", "Combinational", "Clock")
MIN_ANNOTATED_PCT = 95.0
MAX_X_SHARE_PCT = 1.0
CLOCK_TOLERANCE_PCT = 1.0
SPLIT_TOLERANCE_PCT = 0.5
DUT_INSTANCE = "dut"
FIGURE = re.compile(r"^FIGURE (\S+) (\S+)$", re.M)
BENCH_ERROR = re.compile(r"\] ERROR: |^BENCH FAIL", re.M)
SAIF_NET = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$")

POWER_TCL = r"""
foreach lib $libs { read_liberty $lib }
read_verilog $tile_netlist
read_verilog $netlist
link_design $top
foreach sdc $sdcs { read_sdc $sdc }

# Read the parasitics of the top and of every tile
read_spef $spef
set tiles [get_cells -quiet -filter "ref_name == $tile_module" *]
if {[llength $tiles] == 0} { error "no instance of $tile_module at the top" }
foreach tile $tiles { read_spef -path [get_full_name $tile] $tile_spef }
puts "TILES [llength $tiles]"

# Count the driven nets that have loads and no parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set loaded {}
set free 0
foreach line [split $report \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pattern [string map {[ \\[ ] \\] * \\* ? \\?} $name]
    set pin [get_pins -quiet $pattern]
    if {$pin eq ""} { set pin [get_ports -quiet $pattern] }
    if {$pin eq ""} { lappend loaded $name; continue }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [llength [sta::net_load_pins $net]] == 0} { incr free } else { lappend loaded $name }
}
puts "PARASITICS free $free loaded [llength $loaded] [lrange $loaded 0 9]"

# Annotate the window's activity
read_saif -scope $scope $saif
sta::redirect_string_begin
report_activity_annotation
set report [sta::redirect_string_end]
foreach line [split $report \n] {
    if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} { puts "ACTIVITY $source $count" }
}

report_power
report_power -format json -digits 6 > power.json

# Split the standard cells between the top and the tiles
set tile_names [lmap tile $tiles { get_full_name $tile }]
set top_power 0.0
set tile_power 0.0
foreach inst [sta::network_leaf_instances] {
    if {[get_property $inst ref_name] in $macros} continue
    set total [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
    if {[lindex [split [get_full_name $inst] /] 0] in $tile_names} {
        set tile_power [expr {$tile_power + $total}]
    } else {
        set top_power [expr {$top_power + $total}]
    }
}
puts "SPLIT $top_power $tile_power"
"""


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def template(name):
    value = os.environ.get(name, "").strip()
    if not value:
        fail(f"{name} is not set (tools/checks.mk)")
    return value


def tcl_list(items):
    return "{" + " ".join("{" + item + "}" for item in items) + "}"


def run(command, log, cwd=None, env=None):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd, env=env)
    except OSError as error:
        fail(f"cannot run {command[0]}: {error}")
    return result.returncode, open(log, errors="replace").read()


def tail(text, lines=15):
    return "\n".join(text.rstrip().splitlines()[-lines:])


def package_files(files):
    """Return the RTL files that hold packages alone, which the bench imports."""
    found = []
    for path in files:
        text = open(path).read()
        if re.search(r"^\s*package\s+\w+", text, re.M) and not re.search(r"^\s*module\s+\w+", text, re.M):
            found.append(path)
    return found


def read_saif(path):
    """Return the duration in ns, the X share and the toggle counts of the top scope."""
    header = {}
    depth = 0
    in_net = False
    top_nets = {}
    x_time = all_time = 0
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("(INSTANCE "):
                depth += 1
            elif line == "(NET":
                in_net = True
            elif line == ")":
                if in_net:
                    in_net = False
                elif depth:
                    depth -= 1
            elif in_net:
                match = SAIF_NET.match(line)
                if match:
                    low, high, unknown, toggles = map(int, match.groups()[1:])
                    x_time += unknown
                    all_time += low + high + unknown
                    if depth == 2:
                        top_nets[match.group(1).replace("\\", "")] = toggles
            elif depth == 0:
                match = re.match(r"^\((DURATION|TIMESCALE|DIVIDER)\s+(.*?)\s*\)$", line)
                if match:
                    header[match.group(1)] = match.group(2)
    if "DURATION" not in header or "TIMESCALE" not in header or not all_time:
        raise ValueError("no duration, time scale or nets")
    scale = re.match(r"^(\d+)\s*(fs|ps|ns|us)$", header["TIMESCALE"])
    if not scale:
        raise ValueError(f"time scale {header['TIMESCALE']}")
    unit_ns = int(scale.group(1)) * {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}[scale.group(2)]
    return {
        "duration_ns": int(header["DURATION"]) * unit_ns,
        "divider": header.get("DIVIDER", "/").strip() or "/",
        "x_pct": 100.0 * x_time / all_time,
        "toggles": top_nets,
    }


def simulate(name, plusargs, window_names, setup):
    """Run the gate-level bench twice: once whole for the window, once for the window's SAIF."""
    work = setup["work"]
    fields = dict(cache=setup["cache"], files=setup["files"], top=setup["bench_top"],
                  dut_module=setup["top"], plusargs=plusargs)

    # run the whole bench
    print(f"[{name}] gate-level bench {plusargs}")
    command = shlex.split(setup["sim"].format(**fields))
    status, text = run(command, os.path.join(work, f"{name}_bench.log"), cwd=setup["root"])
    lines = text.rstrip().splitlines()
    if status != 0 or not lines or lines[-1].strip() != "BENCH PASS":
        fail(f"the gate-level bench {plusargs} did not pass (exit {status}):\n{tail(text)}")
    figures = dict(FIGURE.findall(text))
    try:
        start, end = (float(figures[figure]) for figure in window_names)
    except (KeyError, ValueError):
        fail(f"the bench {plusargs} printed no FIGURE {' or '.join(window_names)}")
    if end <= start:
        fail(f"the window of {plusargs} is empty ({start} to {end} ns)")
    print(f"[{name}] window {start:.3f} to {end:.3f} ns ({end - start:.3f} ns), bench passed")

    # run again up to the window's end, with its activity
    saif = os.path.join(work, f"{name}.saif")
    if os.path.exists(saif):
        os.remove(saif)
    fields.update(saif=saif, scope=f"{setup['bench_top']}.{DUT_INSTANCE}",
                  from_ps=round(start * 1000), to_ps=round(end * 1000))
    command = shlex.split(setup["sim"].format(**fields)) + shlex.split(setup["window"].format(**fields))
    status, text = run(command, os.path.join(work, f"{name}_window.log"), cwd=setup["root"])
    if str(status) not in setup["window_exit"] or BENCH_ERROR.search(text):
        fail(f"the window run of {plusargs} failed (exit {status}):\n{tail(text)}")
    if not os.path.exists(saif):
        fail(f"the window run of {plusargs} wrote no activity:\n{tail(text)}")
    try:
        activity = read_saif(saif)
    except (OSError, ValueError) as error:
        fail(f"cannot read {saif}: {error}")

    # check the window's length, unknown values and clocks
    if abs(activity["duration_ns"] - (end - start)) > 0.001:
        fail(f"{saif} covers {activity['duration_ns']:.3f} ns, the window {end - start:.3f} ns")
    print(f"[{name}] activity of {activity['duration_ns']:.3f} ns, {activity['x_pct']:.3f}% of net time unknown")
    if activity["x_pct"] > MAX_X_SHARE_PCT:
        fail(f"{activity['x_pct']:.2f}% of the net time of {name} is unknown (at most {MAX_X_SHARE_PCT}%)")
    for clock in setup["clocks"]:
        expected = 2.0 * (end - start) / clock["period_ns"]
        toggles = activity["toggles"].get(clock["port"])
        if toggles is None:
            fail(f"{saif} has no clock {clock['port']}")
        print(f"[{name}] {clock['port']} toggled {toggles} times, {expected:.0f} expected")
        if abs(toggles - expected) > 2 + expected * CLOCK_TOLERANCE_PCT / 100:
            fail(f"{clock['port']} does not run at {clock['period_ns']} ns in the window of {name}")
    activity["saif"] = saif
    activity["window_ns"] = (start, end)
    return activity


def power(name, activity, setup):
    """Return the power groups and the top and tile split of one window."""
    folder = os.path.join(setup["work"], name)
    os.makedirs(folder, exist_ok=True)
    scope = activity["divider"].join([setup["bench_top"], DUT_INSTANCE])
    settings = [
        f"set libs {tcl_list(setup['libs'])}",
        f"set netlist {{{setup['netlist']}}}",
        f"set tile_netlist {{{setup['tile_netlist']}}}",
        f"set top {setup['top']}",
        f"set tile_module {setup['tile_module']}",
        f"set sdcs {tcl_list(setup['sdcs'])}",
        f"set spef {{{setup['spef']}}}",
        f"set tile_spef {{{setup['tile_spef']}}}",
        f"set scope {{{scope}}}",
        f"set saif {{{activity['saif']}}}",
        f"set macros {tcl_list(setup['macros'])}",
    ]
    script = os.path.join(folder, "power.tcl")
    with open(script, "w") as handle:
        handle.write("# Power of one window\n" + "\n".join(settings) + "\n" + POWER_TCL)
    json_path = os.path.join(folder, "power.json")
    if os.path.exists(json_path):
        os.remove(json_path)

    # time the window
    print(f"[{name}] power at {setup['corner']}")
    environment = dict(os.environ, SIGNOFF_MODE=setup["mode"])
    command = shlex.split(setup["timer"].format(script="power.tcl"))
    status, text = run(command, os.path.join(folder, "power.log"), cwd=folder, env=environment)
    if status != 0 or not os.path.exists(json_path) or "SPLIT" not in text:
        fail(f"the power run of {name} failed (exit {status}):\n{tail(text)}")

    # check the parasitics and the activity
    match = re.search(r"^PARASITICS free (\d+) loaded (\d+) ?(.*)$", text, re.M)
    if not match:
        fail(f"the power run of {name} gave no parasitic count")
    if int(match.group(2)):
        fail(f"{match.group(2)} loaded nets of {name} have no parasitics, such as {match.group(3)}")
    counts = {source: int(count) for source, count in re.findall(r"^ACTIVITY (\S+) (\d+)$", text, re.M)}
    annotated = counts.get("saif", 0)
    total = sum(counts.values())
    annotated_pct = 100.0 * annotated / total if total else 0.0
    print(f"[{name}] {match.group(1)} unloaded drivers without parasitics, "
          f"activity from the SAIF on {annotated} of {total} pins ({annotated_pct:.2f}%)")
    if annotated_pct < MIN_ANNOTATED_PCT:
        fail(f"the SAIF gives the activity of {annotated_pct:.2f}% of the pins of {name} "
             f"(at least {MIN_ANNOTATED_PCT}%)")

    # read the groups and the split
    try:
        groups = json.load(open(json_path))
        result = {group: groups[group] for group in STANDARD_GROUPS + ("Macro", "Total")}
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read {json_path}: {error}")
    top_power, tile_power = (float(value) for value in re.search(r"^SPLIT (\S+) (\S+)$", text, re.M).groups())
    standard = sum(result[group]["total"] for group in STANDARD_GROUPS)
    if abs(top_power + tile_power - standard) > standard * SPLIT_TOLERANCE_PCT / 100:
        fail(f"the instances of {name} add up to {(top_power + tile_power) * 1e3:.3f} mW, "
             f"the groups to {standard * 1e3:.3f} mW")
    result.update(standard=standard, top=top_power, tiles=tile_power)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="designs/pce_engine.json")
    parser.add_argument("--signoff", default="build/signoff/pce_engine", help="sign-off run of the engine")
    parser.add_argument("--tile-signoff", default="build/signoff/pce_tile", help="sign-off run of the tile")
    parser.add_argument("--tile-module", default="pce_tile")
    parser.add_argument("--netlist", help="engine netlist (default: the final one of --signoff)")
    parser.add_argument("--spef", help="engine parasitics (default: those of --signoff at --corner)")
    parser.add_argument("--tile-netlist", help="tile netlist (default: the final one of --tile-signoff)")
    parser.add_argument("--tile-spef", help="tile parasitics (default: those of --tile-signoff at --corner)")
    parser.add_argument("--corner", default="TT")
    parser.add_argument("--mode", default="func", help="constraint mode")
    parser.add_argument("--workload-run", default="+test=workload")
    parser.add_argument("--workload-window", default="workload_start_ns,workload_end_ns")
    parser.add_argument("--idle-run", default="+test=idle")
    parser.add_argument("--idle-window", default="idle_start_ns,idle_end_ns")
    parser.add_argument("--limit-pct", type=float, default=LIMIT_PCT)
    parser.add_argument("--max-total-mw", type=float,
                        help="bound on the idle power of standard cells and memories together")
    parser.add_argument("--work", default="build/idle_power/run")
    args = parser.parse_args()

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    os.chdir(root)
    sim, window, timer = (template(name) for name in
                          ("IDLE_POWER_SIM", "IDLE_POWER_SIM_WINDOW", "IDLE_POWER_TIMER"))
    window_exit = os.environ.get("IDLE_POWER_SIM_WINDOW_EXIT", "0").split()
    models = template("IDLE_POWER_CELL_MODELS")
    if not os.path.isfile(models):
        fail(f"the cell models {models} are missing (make idle-power-models)")

    # read the design description
    try:
        design = json.load(open(args.design))
        bench = design["bench"]
        clocks = design["clocks"]
        macros = [name for name in design["macros"] if name != args.tile_module]
        sdcs = design["flow"]["sdc"]
        platform = design["platform"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read {args.design}: {error}")

    # copy the layout files, which another build may replace during the run
    work = os.path.abspath(args.work)
    inputs = os.path.join(work, "inputs")
    os.makedirs(inputs, exist_ok=True)
    sources = {
        "netlist": args.netlist or os.path.join(args.signoff, "layout", "final.v"),
        "spef": args.spef or os.path.join(args.signoff, "parasitics", f"{args.corner}.spef"),
        "tile_netlist": args.tile_netlist or os.path.join(args.tile_signoff, "layout", "final.v"),
        "tile_spef": args.tile_spef or os.path.join(args.tile_signoff, "parasitics", f"{args.corner}.spef"),
    }
    copies = {}
    for key, path in sources.items():
        if not os.path.isfile(path):
            fail(f"{path} is missing")
        copies[key] = os.path.join(inputs, key + os.path.splitext(path)[1])
        shutil.copyfile(path, copies[key])
        print(f"input {key}: {path}")

    # collect the libraries of the corner
    lib_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", platform, "lib", "NLDM")
    libs = sorted(glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_*_[LRS]*VT_{args.corner}_nldm_2*.lib*")))
    macro_libs = [os.path.join(lib_dir, f"{name}.lib") for name in macros]
    missing = [path for path in macro_libs if not os.path.isfile(path)]
    if not libs or missing:
        fail(f"no {args.corner} Liberty in {lib_dir}" if not libs else f"{' '.join(missing)} missing")
    print(f"{len(libs)} cell libraries and {len(macro_libs)} macro libraries at {args.corner}")

    # list the bench's sources on the gate-level netlists
    macro_models = [f"tb/macros/{name}.sv" for name in macros]
    files = ([models] + sorted(glob.glob("tb/cells/*.sv") + glob.glob("build/cell_models/*.sv")) + macro_models
             + [copies["tile_netlist"], copies["netlist"]]
             + package_files(design["files"]) + bench["files"])
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        fail(f"bench sources missing: {' '.join(missing)}")
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in files) + "\n")

    setup = dict(
        root=root, work=work, cache=os.path.join(work, "cache"), files=file_list, bench_top=bench["top"],
        top=design["top"], sim=sim, window=window, window_exit=window_exit, timer=timer, clocks=clocks,
        libs=libs + macro_libs, macros=macros, sdcs=[os.path.abspath(path) for path in sdcs],
        tile_module=args.tile_module, corner=args.corner, mode=args.mode, **copies)
    period = f"+period_ns={clocks[0]['period_ns']}"

    # measure both windows
    results = {}
    for name, plusargs, window_names in (("workload", args.workload_run, args.workload_window),
                                         ("idle", args.idle_run, args.idle_window)):
        activity = simulate(name, f"{plusargs} {period}", window_names.split(","), setup)
        results[name] = power(name, activity, setup)
        result = results[name]
        groups = ", ".join(f"{group.lower()} {result[group]['total'] * 1e3:.3f}" for group in STANDARD_GROUPS)
        print(f"[{name}] standard cells {result['standard'] * 1e3:.3f} mW ({groups}; "
              f"top {result['top'] * 1e3:.3f}, tiles {result['tiles'] * 1e3:.3f}), "
              f"macros {result['Macro']['total'] * 1e3:.3f} mW left out")

    # report the figures
    idle, workload = results["idle"], results["workload"]
    if workload["standard"] <= 0:
        fail("the workload's standard-cell power is zero")
    ratio = 100.0 * idle["standard"] / workload["standard"]
    print(f"FIGURE workload_power_mw {workload['standard'] * 1e3:.3f}")
    print(f"FIGURE idle_power_mw {idle['standard'] * 1e3:.3f}")
    print(f"FIGURE idle_clock_power_mw {idle['Clock']['total'] * 1e3:.3f}")
    print(f"FIGURE idle_clock_share_pct {100.0 * idle['Clock']['total'] / idle['standard']:.1f}")
    print(f"FIGURE workload_clock_share_pct {100.0 * workload['Clock']['total'] / workload['standard']:.1f}")
    print(f"FIGURE idle_ratio_pct {ratio:.2f}")
    for name, result in (("workload", workload), ("idle", idle)):
        print(f"FIGURE {name}_memory_power_mw {result['Macro']['total'] * 1e3:.3f}")
        print(f"FIGURE {name}_total_power_mw {(result['standard'] + result['Macro']['total']) * 1e3:.3f}")
    total = (idle["standard"] + idle["Macro"]["total"]) * 1e3
    failed = []
    if ratio > args.limit_pct:
        failed.append(f"idle power is {ratio:.2f}% of the workload's (at most {args.limit_pct}%)")
    if args.max_total_mw is not None and total > args.max_total_mw:
        failed.append(f"idle power of standard cells and memories is {total:.3f} mW (at most {args.max_total_mw} mW)")
    if failed:
        fail("; ".join(failed))
    print(f"PASS: idle power is {ratio:.2f}% of the workload's (at most {args.limit_pct}%)")
    if args.max_total_mw is not None:
        print(f"PASS: idle power of standard cells and memories is {total:.3f} mW (at most {args.max_total_mw} mW)")


if __name__ == "__main__":
    main()

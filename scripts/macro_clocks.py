#!/usr/bin/env python3
"""Macro clock pins against an earlier release"""

import argparse
import concurrent.futures
import math
import os
import re
import shlex
import subprocess
import sys

from flat_timing import libraries

HERE = os.path.dirname(os.path.abspath(__file__))
SESSION_SCRIPT = os.path.join(HERE, "..", "flow", "scripts", "macro_clocks.tcl")
MACRO_PINS = [f"u_accum.u_slice{index // 3}.g_macros.u_acc{index}.u_macro/{clock}"
              for index in range(12) for clock in ("rclk", "wclk")]
ARRIVAL_CORNERS = ("SS", "FF")
SLEW_CORNERS = ("SS", "TT", "FF")


def say(message):
    print(f"macro clocks: {message}", flush=True)


def fail(message):
    say(f"FAIL {message}")
    sys.exit(1)


def inputs_of(run, tile, corners):
    """Return the netlists and parasitics that a session of each corner reads."""
    files = {"engine.v": os.path.join(run, "layout", "final.v"),
             "tile.v": os.path.join(tile, "layout", "final.v")}
    for corner in corners:
        files[f"engine_{corner}.spef"] = os.path.join(run, "parasitics", f"{corner}.spef")
        files[f"tile_{corner}.spef"] = os.path.join(tile, "parasitics", f"{corner}.spef")
    for path in files.values():
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"input {path} is missing or empty")
    return files


def stamp(paths):
    return {path: (os.path.getsize(path), os.path.getmtime(path)) for path in paths}


def read_table(path):
    """Return the arrivals, slews, drivers and loads that a session wrote."""
    result = {"pins": {}, "drivers": {}, "loads": {}, "missing": [], "below": {}, "gates": [], "branches": {}}
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "pin" and len(fields) == 6:
                early, late, rise, fall = (float(value) for value in fields[2:])
                result["pins"][fields[1]] = {"early": early, "late": late, "mean": (early + late) / 2,
                                             "slew": max(rise, fall)}
            elif fields[0] == "driver" and len(fields) == 4:
                result["drivers"][fields[1]] = (fields[2], fields[3])
            elif fields[0] == "load" and len(fields) == 3:
                result["loads"].setdefault(fields[1], []).append(fields[2])
            elif fields[0] == "below" and len(fields) == 3:
                result["below"].setdefault(fields[1], []).append(fields[2])
            elif fields[0] == "branch" and len(fields) == 7:
                result["branches"][fields[1]] = {"driver": fields[2], "net": fields[3], "registers": int(fields[4]),
                                                 "port_registers": int(fields[5]), "examples": fields[6]}
            elif fields[0] == "gate" and len(fields) == 2:
                result["gates"].append(fields[1])
            elif fields[0] == "missing" and len(fields) == 3:
                result["missing"].append(f"{fields[1]} ({fields[2]})")
            elif fields == ["done"]:
                ended = True
            else:
                fail(f"{path}:{number} is an unparsed line: {line.rstrip()}")
    if not ended:
        fail(f"{path} ends early")
    return result


def run_session(timer, job):
    """Run one session, echo its progress lines and return its table."""
    os.makedirs(job["folder"], exist_ok=True)
    table = os.path.join(job["folder"], "pins.tsv")
    if os.path.exists(table):
        os.remove(table)
    listing = os.path.join(job["folder"], "pins.txt")
    with open(listing, "w") as handle:
        handle.write("".join(f"macro\t{pin}\n" for pin in MACRO_PINS))
        handle.write("".join(f"sink\t{pin}\n" for pin in job["sinks"]))
        handle.write("".join(f"below\t{net}\n" for net in job.get("below", [])))
        handle.write("".join(f"gates\t{pattern}\n" for pattern in job.get("gates", [])))
        handle.write("".join(f"branches\t{pattern}\n" for pattern in job.get("branches", [])))
    environment = dict(os.environ)
    environment.update({f"MACRO_CLOCKS_{name}": value for name, value in job["settings"].items()})
    environment.update({"MACRO_CLOCKS_PINS": os.path.abspath(listing),
                        "MACRO_CLOCKS_OUT": os.path.abspath(table)})
    command = timer + ["-no_init", "-no_splash", "-threads", str(job["threads"]), "-exit",
                       os.path.abspath(SESSION_SCRIPT)]
    log = os.path.join(job["folder"], "session.log")
    with open(log, "w") as handle:
        handle.write(" ".join(shlex.quote(word) for word in command) + "\n")
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   env=environment, text=True)
        for line in process.stdout:
            handle.write(line)
            if line.startswith("macro clocks:"):
                print(f"  {job['name']}: {line.rstrip()}", flush=True)
        code = process.wait()
    if code != 0:
        fail(f"session {job['name']} ended with {code}, see {log}")
    if not os.path.exists(table):
        fail(f"session {job['name']} wrote no table, see {log}")
    return read_table(table)


def run_wave(timer, jobs):
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        return dict(zip([job["name"] for job in jobs], pool.map(lambda job: run_session(timer, job), jobs)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", default="build/signoff/pce_engine_1_2",
                        help="sign-off run of the earlier release (layout/final.v, parasitics/CORNER.spef)")
    parser.add_argument("--after", default="build/signoff/pce_engine_1_4", help="sign-off run of the later release")
    parser.add_argument("--tile", default="build/signoff/pce_tile", help="sign-off run of the tile")
    parser.add_argument("--sdc", default="flow/sdc/pce_engine.sdc", help="the engine's constraints")
    parser.add_argument("--out", default="build/macro_clocks/1_4", help="folder for logs and tables")
    parser.add_argument("--threads", type=int, default=4, choices=range(1, 5))
    parser.add_argument("--max-slew", type=float, default=60.0, help="largest slew at a macro clock pin (ps)")
    parser.add_argument("--max-later", type=float, default=0.0, help="largest lateness of a macro pin (ps)")
    parser.add_argument("--max-earlier", type=float, default=5.0, help="largest earliness of a macro pin (ps)")
    parser.add_argument("--max-sink-shift", type=float, default=2.0,
                        help="largest shift of another sink of a former leaf driver (ps)")
    parser.add_argument("--changed-nets", default="",
                        help="an ECO's changes table: judge the slews at the macro pins and at the gates' clock "
                             "pins at SS, TT and FF, and give as figures the shifts of every sink below every "
                             "changed or rerouted clock net and of the pins' edges")
    parser.add_argument("--gates", default="u_accum.*.g_macros.*_gate.u_icg",
                        help="cells whose clock pins' slews are judged with --changed-nets")
    parser.add_argument("--compare", default="",
                        help="with --changed-nets, a third release's sign-off run whose pin edges are given beside")
    parser.add_argument("--rebuilt", action="store_true",
                        help="a release laid out anew with its gates: judge the slews at the macro pins and at the "
                             "gates' clock pins at SS, TT and FF, that each gate drives its pin alone from within "
                             "--max-distance of it (read from --def and --lef), and that no gate's clock net clocks "
                             "a register on a port path; give the pins' edges against --before as figures")
    parser.add_argument("--def", dest="def_file", default="", help="with --rebuilt, the later release's final DEF")
    parser.add_argument("--lef", nargs="+", default=[], help="with --rebuilt, the register files' LEF and the gates' cell LEF")
    parser.add_argument("--max-distance", type=float, default=10.0,
                        help="with --rebuilt, largest distance in um from a gate's centre to its pin")
    args = parser.parse_args()

    # Take the timer and the link step from the tool settings
    timer = shlex.split(os.environ.get("FLAT_TIMING_EXE", ""))
    if not timer:
        fail("FLAT_TIMING_EXE is unset, see tools/checks.mk")
    link_hooks = os.environ.get("LINK_HOOKS", "")
    if not link_hooks or not os.path.isfile(link_hooks):
        fail(f"no file with link_level ({link_hooks or 'LINK_HOOKS unset'}), see tools/checks.mk")
    if args.rebuilt:
        return rebuilt(args, timer, link_hooks)
    if args.changed_nets:
        return branches(args, timer, link_hooks)
    say(f"timer {' '.join(timer)}, {args.threads} threads a session, two sessions at a time")
    say(f"before {args.before}")
    say(f"after {args.after}")

    # Check the inputs and note their times, to catch a release rebuilt during the run
    releases = {"before": inputs_of(args.before, args.tile, ARRIVAL_CORNERS),
                "after": inputs_of(args.after, args.tile, SLEW_CORNERS)}
    if not os.path.isfile(args.sdc):
        fail(f"input {args.sdc} is missing")
    watched = [args.sdc] + [path for files in releases.values() for path in files.values()]
    stamps = stamp(watched)

    # Plan a session for each release and corner
    # Each session loads one corner, because with several corners loaded the
    # timer gives the fast corner wrong delays. The Liberty copies drop the
    # clock gates' arc conditions, as flat timing and sign-off do.
    corner_libraries = {corner: libraries(corner, os.path.join(args.out, "liberty")) for corner in SLEW_CORNERS}

    def job(release, corner, sinks):
        files = releases[release]
        return {"name": f"{release}_{corner}", "folder": os.path.join(args.out, f"{release}_{corner}"),
                "threads": args.threads, "sinks": sinks,
                "settings": {"CORNER": corner, "MODE": "func", "LIBS": " ".join(corner_libraries[corner]),
                             "ENGINE_NETLIST": os.path.abspath(files["engine.v"]),
                             "TILE_NETLIST": os.path.abspath(files["tile.v"]),
                             "ENGINE_SPEF": os.path.abspath(files[f"engine_{corner}.spef"]),
                             "TILE_SPEF": os.path.abspath(files[f"tile_{corner}.spef"]),
                             "SDC": os.path.abspath(args.sdc), "LINK_HOOKS": os.path.abspath(link_hooks)}}

    # Time the earlier release first, since its leaf drivers name the sinks to follow
    say("sessions of the earlier release")
    results = run_wave(timer, [job("before", corner, []) for corner in ARRIVAL_CORNERS])
    drivers = results["before_SS"]["drivers"]
    if results["before_FF"]["drivers"] != drivers or results["before_FF"]["loads"] != results["before_SS"]["loads"]:
        fail("the earlier release's corners disagree on the macro pins' drivers")
    sinks = {}
    for pin in MACRO_PINS:
        if pin in drivers:
            # Leave out other macro pins, which are judged on their own
            others = [load for load in results["before_SS"]["loads"].get(pin, []) if load not in MACRO_PINS]
            sinks.setdefault(drivers[pin][0], set()).update(others)
    sink_pins = sorted(set().union(*sinks.values()) if sinks else set())
    say(f"{len(sinks)} former leaf drivers with {len(sink_pins)} other sinks")

    say("sessions of the later release")
    jobs = [job("after", corner, sink_pins if corner in ARRIVAL_CORNERS else []) for corner in SLEW_CORNERS]
    results.update(run_wave(timer, jobs))
    if stamp(watched) != stamps:
        fail("an input changed during the run")

    # Collect what a session could not read
    violations = []
    unread = []
    for name, result in results.items():
        unread += [f"{name}: {entry}" for entry in result["missing"]]
        needed = MACRO_PINS + (sink_pins if name.split("_")[1] in ARRIVAL_CORNERS else [])
        unread += [f"{name}: {pin} (not reported)" for pin in needed
                   if pin not in result["pins"] and not any(entry.startswith(pin + " ") for entry in result["missing"])]
        unread += [f"{name}: {pin} (no driver)" for pin in MACRO_PINS if pin not in result["drivers"]]

    # Judge each macro pin
    rows = []
    for pin in MACRO_PINS:
        row = {"pin": pin, "before_driver": drivers.get(pin, ("-", "-")),
               "after_driver": results["after_SS"]["drivers"].get(pin, ("-", "-"))}
        for corner in ARRIVAL_CORNERS:
            before = results[f"before_{corner}"]["pins"].get(pin)
            after = results[f"after_{corner}"]["pins"].get(pin)
            if before is None or after is None:
                continue
            shift = round(after["mean"] - before["mean"], 3)
            row[corner] = (before["mean"], after["mean"], shift)
            late_shift = round(after["late"] - before["late"], 3)
            early_shift = round(after["early"] - before["early"], 3)
            row[f"edges_{corner}"] = (early_shift, late_shift)
            if late_shift > args.max_later:
                violations.append(f"P2 {pin} {corner} late edge {late_shift:+.3f} ps, later than before")
            if early_shift < -args.max_earlier:
                violations.append(f"P2 {pin} {corner} early edge {early_shift:+.3f} ps, more than "
                                  f"{args.max_earlier:g} ps earlier")
        for corner in SLEW_CORNERS:
            after = results[f"after_{corner}"]["pins"].get(pin)
            if after is None:
                continue
            row[f"slew_{corner}"] = after["slew"]
            if after["slew"] > args.max_slew:
                violations.append(f"P1 {pin} {corner} slew {after['slew']:.3f} ps over {args.max_slew:g} ps")
        rows.append(row)

    # Judge the other sinks of each former leaf driver
    sink_rows = []
    for driver, pins in sorted(sinks.items()):
        for pin in sorted(pins):
            row = {"driver": driver, "pin": pin}
            for corner in ARRIVAL_CORNERS:
                before = results[f"before_{corner}"]["pins"].get(pin)
                after = results[f"after_{corner}"]["pins"].get(pin)
                if before is None or after is None:
                    continue
                shift = round(after["mean"] - before["mean"], 3)
                row[corner] = (before["mean"], after["mean"], shift)
                if abs(shift) > args.max_sink_shift:
                    violations.append(f"P2 sink {pin} of {driver} {corner} {shift:+.3f} ps")
            sink_rows.append(row)

    # Write the tables
    def cells(row, key):
        return [f"{value:.3f}" for value in row[key]] if key in row else ["-"] * 3

    with open(os.path.join(args.out, "macro_pins.tsv"), "w") as handle:
        handle.write("\t".join(["pin", "driver_before", "cell_before", "driver_after", "cell_after"]
                               + [f"{corner}_{what}" for corner in ARRIVAL_CORNERS for what in ("before", "after", "shift")]
                               + [f"slew_{corner}" for corner in SLEW_CORNERS]) + "\n")
        for row in rows:
            slews = [f"{row[f'slew_{corner}']:.3f}" if f"slew_{corner}" in row else "-" for corner in SLEW_CORNERS]
            handle.write("\t".join([row["pin"], *row["before_driver"], *row["after_driver"]]
                                   + sum((cells(row, corner) for corner in ARRIVAL_CORNERS), []) + slews) + "\n")
    with open(os.path.join(args.out, "other_sinks.tsv"), "w") as handle:
        handle.write("\t".join(["driver_before", "pin"]
                               + [f"{corner}_{what}" for corner in ARRIVAL_CORNERS for what in ("before", "after", "shift")]) + "\n")
        for row in sink_rows:
            handle.write("\t".join([row["driver"], row["pin"]] + sum((cells(row, corner) for corner in ARRIVAL_CORNERS), [])) + "\n")
    with open(os.path.join(args.out, "arrivals.tsv"), "w") as handle:
        handle.write("release\tcorner\tpin\tearly\tlate\tmean\tslew\n")
        for name, result in results.items():
            release, corner = name.split("_")
            for pin, values in sorted(result["pins"].items()):
                handle.write(f"{release}\t{corner}\t{pin}\t{values['early']:.3f}\t{values['late']:.3f}\t"
                             f"{values['mean']:.3f}\t{values['slew']:.3f}\n")
    say(f"tables in {args.out}: macro_pins.tsv, other_sinks.tsv, arrivals.tsv")

    # Give the worst figures
    # The late edge may come no later, for the write port's hold, and the
    # early edge at most the window earlier, for the setup of the ports.
    slews = [(row[f"slew_{corner}"], row["pin"], corner) for row in rows for corner in SLEW_CORNERS
             if f"slew_{corner}" in row]
    shifts = [(value, row["pin"], corner) for row in rows for corner in ARRIVAL_CORNERS
              if f"edges_{corner}" in row for value in row[f"edges_{corner}"]]
    sink_shifts = [(abs(row[corner][2]), row[corner][2], row["pin"], corner)
                   for row in sink_rows for corner in ARRIVAL_CORNERS if corner in row]
    if slews:
        value, pin, corner = max(slews)
        say(f"FIGURE worst slew {value:.3f} ps ({pin}, {corner}), window {args.max_slew:g} ps")
    if shifts:
        earliest, early_pin, early_corner = min(shifts)
        latest, late_pin, late_corner = max(shifts)
        say(f"FIGURE edge shift {earliest + 0.0:+.3f} ps ({early_pin}, {early_corner}) to {latest + 0.0:+.3f} ps "
            f"({late_pin}, {late_corner}), window {-args.max_earlier:+g} to {args.max_later:+g} ps")
    if sink_shifts:
        _, value, pin, corner = max(sink_shifts)
        say(f"FIGURE worst other-sink shift {value + 0.0:+.3f} ps ({pin}, {corner}), window {args.max_sink_shift:g} ps")
    else:
        say(f"FIGURE worst other-sink shift none, the {len(sinks)} former leaf drivers have no other sinks")

    for entry in unread:
        say(f"unread {entry}")
    for entry in violations:
        say(f"violation {entry}")
    if unread or violations:
        fail(f"{len(violations)} violations, {len(unread)} pins unread")
    say("PASS")
    return 0


def changed_clock_nets(path):
    """Return the clock nets that an ECO changed or rerouted, from its changes table."""
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"changes table {path} is missing or empty")
    nets = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                fail(f"{path}:{number} is an unparsed line: {line.rstrip()}")
            kind, name = fields
            if kind in ("changed_net", "rerouted") and name.startswith("clknet_"):
                nets.add(name)
    if not nets:
        fail(f"{path} names no changed clock net")
    return sorted(nets)


def branches(args, timer, link_hooks):
    """Judge the gates' branches of a release against an earlier one at SS, TT and FF."""
    corners = SLEW_CORNERS
    nets = changed_clock_nets(args.changed_nets)
    say(f"timer {' '.join(timer)}, {args.threads} threads a session, two sessions at a time")
    say(f"before {args.before}, after {args.after}, {len(nets)} changed clock nets")
    runs = {"before": args.before, "after": args.after}
    if args.compare:
        runs["compare"] = args.compare
    releases = {name: inputs_of(path, args.tile, corners) for name, path in runs.items()}
    if not os.path.isfile(args.sdc):
        fail(f"input {args.sdc} is missing")
    watched = [args.sdc] + [path for files in releases.values() for path in files.values()]
    stamps = stamp(watched)
    corner_libraries = {corner: libraries(corner, os.path.join(args.out, "liberty")) for corner in corners}

    def job(release, corner, sinks=(), below=(), gates=()):
        files = releases[release]
        return {"name": f"{release}_{corner}", "folder": os.path.join(args.out, f"{release}_{corner}"),
                "threads": args.threads, "sinks": list(sinks), "below": list(below), "gates": list(gates),
                "settings": {"CORNER": corner, "MODE": "func", "LIBS": " ".join(corner_libraries[corner]),
                             "ENGINE_NETLIST": os.path.abspath(files["engine.v"]),
                             "TILE_NETLIST": os.path.abspath(files["tile.v"]),
                             "ENGINE_SPEF": os.path.abspath(files[f"engine_{corner}.spef"]),
                             "TILE_SPEF": os.path.abspath(files[f"tile_{corner}.spef"]),
                             "SDC": os.path.abspath(args.sdc), "LINK_HOOKS": os.path.abspath(link_hooks)}}

    # The later release names the sinks below its changed nets
    say("sessions of the later release")
    results = run_wave(timer, [job("after", corner, below=nets, gates=[args.gates]) for corner in corners])
    below = results["after_SS"]["below"]
    for corner in corners[1:]:
        if results[f"after_{corner}"]["below"] != below:
            fail("the later release's corners disagree on the sinks below the changed nets")
    unread = [f"{net} (no sinks below)" for net in nets if not below.get(net)]
    # The macro pins and the gates' clock pins are judged on their own
    sink_pins = sorted({pin for pins in below.values() for pin in pins
                        if pin not in MACRO_PINS and "_gate.u_icg/" not in pin})
    gate_pins = results["after_SS"]["gates"]
    if len(gate_pins) != len(MACRO_PINS):
        fail(f"{len(gate_pins)} gates' clock pins match {args.gates}, not {len(MACRO_PINS)}")
    say(f"{len(sink_pins)} other sinks below the changed nets, {len(gate_pins)} gates")

    say("sessions of the earlier releases")
    jobs = [job("before", corner, sinks=sink_pins) for corner in corners]
    if args.compare:
        jobs += [job("compare", corner) for corner in corners]
    results.update(run_wave(timer, jobs))
    if stamp(watched) != stamps:
        fail("an input changed during the run")

    for name, result in results.items():
        unread += [f"{name}: {entry}" for entry in result["missing"]]
        needed = MACRO_PINS + (gate_pins + sink_pins if name.startswith("after") else [])
        needed += sink_pins if name.startswith("before") else []
        unread += [f"{name}: {pin} (not reported)" for pin in needed if pin not in result["pins"]]

    violations = []
    rows = []
    for pin in MACRO_PINS + gate_pins:
        row = {"pin": pin}
        for corner in corners:
            after = results[f"after_{corner}"]["pins"].get(pin)
            if after is None:
                continue
            row[f"slew_{corner}"] = after["slew"]
            if after["slew"] > args.max_slew:
                violations.append(f"{pin} {corner} slew {after['slew']:.3f} ps over {args.max_slew:g} ps")
            for release in ("before", "compare"):
                other = results.get(f"{release}_{corner}", {"pins": {}})["pins"].get(pin)
                if other is not None and pin in MACRO_PINS:
                    row[f"{release}_{corner}"] = (round(after["early"] - other["early"], 3),
                                                  round(after["late"] - other["late"], 3))
        rows.append(row)
    sink_rows = []
    for pin in sink_pins:
        row = {"pin": pin}
        for corner in corners:
            before = results[f"before_{corner}"]["pins"].get(pin)
            after = results[f"after_{corner}"]["pins"].get(pin)
            if before is not None and after is not None:
                row[corner] = round(after["mean"] - before["mean"], 3)
        sink_rows.append(row)

    with open(os.path.join(args.out, "branch_pins.tsv"), "w") as handle:
        head = ["pin"] + [f"slew_{corner}" for corner in corners]
        for release in ("before", "compare"):
            head += [f"{release}_{corner}_{edge}" for corner in corners for edge in ("early", "late")]
        handle.write("\t".join(head) + "\n")
        for row in rows:
            cells = [row["pin"]] + [f"{row[f'slew_{corner}']:.3f}" if f"slew_{corner}" in row else "-"
                                    for corner in corners]
            for release in ("before", "compare"):
                for corner in corners:
                    value = row.get(f"{release}_{corner}")
                    cells += [f"{value[0]:.3f}", f"{value[1]:.3f}"] if value else ["-", "-"]
            handle.write("\t".join(cells) + "\n")
    with open(os.path.join(args.out, "branch_sinks.tsv"), "w") as handle:
        handle.write("\t".join(["pin"] + [f"shift_{corner}" for corner in corners]) + "\n")
        for row in sink_rows:
            handle.write("\t".join([row["pin"]] + [f"{row[corner]:.3f}" if corner in row else "-"
                                                    for corner in corners]) + "\n")
    say(f"tables in {args.out}: branch_pins.tsv, branch_sinks.tsv")

    for kind, pins in (("macro pin", MACRO_PINS), ("gate clock pin", gate_pins)):
        slews = [(row[f"slew_{corner}"], row["pin"], corner) for row in rows if row["pin"] in pins
                 for corner in corners if f"slew_{corner}" in row]
        if slews:
            value, pin, corner = max(slews)
            say(f"FIGURE worst {kind} slew {value:.3f} ps ({pin}, {corner}), bound {args.max_slew:g} ps")
    for release in ("before", "compare"):
        edges = [(value, row["pin"], corner) for row in rows for corner in corners
                 if f"{release}_{corner}" in row for value in row[f"{release}_{corner}"]]
        if edges:
            low, high = min(edges), max(edges)
            say(f"FIGURE pin edges against {runs[release]} {low[0] + 0.0:+.3f} ps ({low[1]}, {low[2]}) to "
                f"{high[0] + 0.0:+.3f} ps ({high[1]}, {high[2]})")
    shifts = [(abs(row[corner]), row[corner], row["pin"], corner) for row in sink_rows
              for corner in corners if corner in row]
    if shifts:
        _, value, pin, corner = max(shifts)
        say(f"FIGURE worst other-sink shift {value + 0.0:+.3f} ps ({pin}, {corner}) over {len(sink_rows)} sinks")
        for corner in corners:
            values = [row[corner] for row in sink_rows if corner in row]
            say(f"FIGURE other sinks at {corner}: {sum(abs(v) <= 2.0 for v in values)} of {len(values)} "
                f"within 2 ps, {min(values) + 0.0:+.3f} to {max(values) + 0.0:+.3f} ps")
    else:
        say("FIGURE worst other-sink shift none: no other sink below the changed nets")
    for entry in unread:
        say(f"unread {entry}")
    for entry in violations:
        say(f"violation {entry}")
    if unread or violations:
        fail(f"{len(violations)} violations, {len(unread)} pins unread")
    say("PASS")
    return 0


def lef_shapes(paths):
    """Return the size of every macro in some LEF files, and the first box of each of its pins, in um."""
    sizes = {}
    pins = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        macro = pin = None
        for line in lines:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro, pin = words[1], None
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[:1] == ["PIN"]:
                pin = words[1]
            elif macro and pin and words[:1] == ["RECT"]:
                pins.setdefault((macro, pin), tuple(float(value) for value in words[1:5]))
            elif macro and words[:2] == ["END", macro]:
                macro = None
    return sizes, pins


def placed_centres(path, lefs, macro):
    """Return the centre of every register file gate and every register file clock pin in a DEF, in um."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not section:
        fail(f"{path} has no units or components")
    scale = float(units.group(1))
    sizes, pins = lef_shapes(lefs)
    if macro not in sizes or (macro, "rclk") not in pins or (macro, "wclk") not in pins:
        fail(f"no LEF of {', '.join(lefs)} gives the size and clock pins of {macro}")
    width, height = sizes[macro]
    centres = {}
    for entry in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                         entry, re.S)
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        name = name.replace("\\", "")
        x, y = int(x) / scale, int(y) / scale
        if master == macro:
            if orient not in ("N", "FN", "FS", "S"):
                fail(f"{name} stands in orientation {orient}")
            for pin in ("rclk", "wclk"):
                left, bottom, right, top = pins[(macro, pin)]
                px, py = (left + right) / 2, (bottom + top) / 2
                if orient in ("FN", "S"):
                    px = width - px
                if orient in ("FS", "S"):
                    py = height - py
                centres[f"{name}/{pin}"] = (x + px, y + py)
        elif "_gate.u_icg" in name and ".g_macros." in name:
            if master not in sizes:
                fail(f"no LEF of {', '.join(lefs)} gives the size of {master}")
            centres[name] = (x + sizes[master][0] / 2, y + sizes[master][1] / 2, master)
    return centres


def rebuilt(args, timer, link_hooks):
    """Judge the gates' branches of a release laid out anew, against an earlier one at SS, TT and FF."""
    corners = SLEW_CORNERS
    say(f"timer {' '.join(timer)}, {args.threads} threads a session, two sessions at a time")
    say(f"before {args.before}, after {args.after}")
    runs = {"before": args.before, "after": args.after}
    releases = {name: inputs_of(path, args.tile, corners) for name, path in runs.items()}
    for path in [args.sdc, args.def_file] + (args.lef or [""]):
        if not path or not os.path.isfile(path):
            fail(f"input {path or '(none given)'} is missing")
    watched = [args.sdc, args.def_file] + [path for files in releases.values() for path in files.values()]
    stamps = stamp(watched)
    corner_libraries = {corner: libraries(corner, os.path.join(args.out, "liberty")) for corner in corners}

    def job(release, corner, gates=(), branches=()):
        files = releases[release]
        return {"name": f"{release}_{corner}", "folder": os.path.join(args.out, f"{release}_{corner}"),
                "threads": args.threads, "sinks": [], "gates": list(gates), "branches": list(branches),
                "settings": {"CORNER": corner, "MODE": "func", "LIBS": " ".join(corner_libraries[corner]),
                             "ENGINE_NETLIST": os.path.abspath(files["engine.v"]),
                             "TILE_NETLIST": os.path.abspath(files["tile.v"]),
                             "ENGINE_SPEF": os.path.abspath(files[f"engine_{corner}.spef"]),
                             "TILE_SPEF": os.path.abspath(files[f"tile_{corner}.spef"]),
                             "SDC": os.path.abspath(args.sdc), "LINK_HOOKS": os.path.abspath(link_hooks)}}

    say("sessions of the later release")
    results = run_wave(timer, [job("after", corner, gates=[args.gates], branches=[args.gates] if corner == "SS" else [])
                               for corner in corners])
    say("sessions of the earlier release")
    results.update(run_wave(timer, [job("before", corner) for corner in corners]))
    if stamp(watched) != stamps:
        fail("an input changed during the run")

    unread = []
    violations = []
    gate_pins = results["after_SS"]["gates"]
    if len(gate_pins) != len(MACRO_PINS):
        fail(f"{len(gate_pins)} gates' clock pins match {args.gates}, not {len(MACRO_PINS)}")
    for name, result in results.items():
        unread += [f"{name}: {entry}" for entry in result["missing"]]
        needed = MACRO_PINS + (gate_pins if name.startswith("after") else [])
        unread += [f"{name}: {pin} (not reported)" for pin in needed if pin not in result["pins"]]

    # Each gate drives its pin alone
    after = results["after_SS"]
    gate_of = {}
    for pin in MACRO_PINS:
        driver = after["drivers"].get(pin)
        others = after["loads"].get(pin, [])
        if driver is None:
            unread.append(f"{pin} (no driver reported)")
            continue
        gate = driver[0].rsplit("/", 1)[0]
        gate_of[pin] = gate
        if not driver[0].endswith("/GCLK") or f"{gate}/CLK" not in gate_pins:
            violations.append(f"{pin} is driven by {driver[0]} ({driver[1]}), not by a register file gate")
        if others:
            violations.append(f"{pin} shares its gated net with {', '.join(others[:3])}")

    # Each gate stands within the distance of its pin
    centres = placed_centres(args.def_file, args.lef, "fakeregfile_128x64")
    distances = {}
    for pin, gate in gate_of.items():
        if gate not in centres or pin not in centres:
            unread.append(f"{gate} or {pin} (not placed in {args.def_file})")
            continue
        x, y, master = centres[gate]
        distance = math.hypot(x - centres[pin][0], y - centres[pin][1])
        distances[pin] = (distance, master)
        if distance > args.max_distance:
            violations.append(f"{gate} stands {distance:.2f} um from {pin}, over {args.max_distance:g} um")

    # No gate's clock net clocks a port register
    branches_read = after["branches"]
    for pin in gate_pins:
        branch = branches_read.get(pin)
        if branch is None:
            unread.append(f"after_SS: {pin} (no branch reported)")
        elif branch["port_registers"]:
            violations.append(f"{pin} hangs on {branch['net']}, which clocks {branch['port_registers']} "
                              f"registers on port paths ({branch['examples']})")

    rows = []
    for pin in MACRO_PINS + gate_pins:
        row = {"pin": pin}
        for corner in corners:
            now = results[f"after_{corner}"]["pins"].get(pin)
            if now is None:
                continue
            row[f"slew_{corner}"] = now["slew"]
            if now["slew"] > args.max_slew:
                violations.append(f"{pin} {corner} slew {now['slew']:.3f} ps over {args.max_slew:g} ps")
            earlier = results[f"before_{corner}"]["pins"].get(pin)
            if earlier is not None and pin in MACRO_PINS:
                row[f"before_{corner}"] = (round(now["early"] - earlier["early"], 3),
                                           round(now["late"] - earlier["late"], 3))
        rows.append(row)

    with open(os.path.join(args.out, "rebuilt_pins.tsv"), "w") as handle:
        head = ["pin"] + [f"slew_{corner}" for corner in corners]
        head += [f"before_{corner}_{edge}" for corner in corners for edge in ("early", "late")]
        head += ["gate_distance_um", "gate_cell", "branch_net", "branch_registers", "branch_port_registers"]
        handle.write("\t".join(head) + "\n")
        for row in rows:
            cells = [row["pin"]] + [f"{row[f'slew_{corner}']:.3f}" if f"slew_{corner}" in row else "-"
                                    for corner in corners]
            for corner in corners:
                value = row.get(f"before_{corner}")
                cells += [f"{value[0]:.3f}", f"{value[1]:.3f}"] if value else ["-", "-"]
            distance = distances.get(row["pin"])
            cells += [f"{distance[0]:.2f}", distance[1]] if distance else ["-", "-"]
            branch = branches_read.get(row["pin"])
            cells += [branch["net"], str(branch["registers"]), str(branch["port_registers"])] if branch else ["-"] * 3
            handle.write("\t".join(cells) + "\n")
    say(f"table in {args.out}: rebuilt_pins.tsv")

    for kind, pins in (("macro pin", MACRO_PINS), ("gate clock pin", gate_pins)):
        slews = [(row[f"slew_{corner}"], row["pin"], corner) for row in rows if row["pin"] in pins
                 for corner in corners if f"slew_{corner}" in row]
        if slews:
            value, pin, corner = max(slews)
            say(f"FIGURE worst {kind} slew {value:.3f} ps ({pin}, {corner}), bound {args.max_slew:g} ps")
    if distances:
        pin, (distance, master) = max(distances.items(), key=lambda item: item[1][0])
        say(f"FIGURE farthest gate {distance:.2f} um from {pin} ({master}), bound {args.max_distance:g} um")
    if branches_read:
        registers = [branch["registers"] for branch in branches_read.values()]
        say(f"FIGURE gates' clock nets clock {min(registers)} to {max(registers)} registers, "
            f"{sum(branch['port_registers'] for branch in branches_read.values())} of them on port paths")
    edges = [(value, row["pin"], corner) for row in rows for corner in corners
             if f"before_{corner}" in row for value in row[f"before_{corner}"]]
    if edges:
        low, high = min(edges), max(edges)
        say(f"FIGURE pin edges against {args.before} {low[0] + 0.0:+.3f} ps ({low[1]}, {low[2]}) to "
            f"{high[0] + 0.0:+.3f} ps ({high[1]}, {high[2]})")
        for corner in corners:
            values = [value for row in rows if f"before_{corner}" in row for value in row[f"before_{corner}"]]
            if values:
                say(f"FIGURE pin edges at {corner}: {min(values) + 0.0:+.3f} to {max(values) + 0.0:+.3f} ps")
    for entry in unread:
        say(f"unread {entry}")
    for entry in violations:
        say(f"violation {entry}")
    if unread or violations:
        fail(f"{len(violations)} violations, {len(unread)} pins unread")
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

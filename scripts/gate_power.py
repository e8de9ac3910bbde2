#!/usr/bin/env python3
"""Power of the clock-gate ECO's cells"""

import argparse
import csv
import sys


def say(message):
    print(f"gate power: {message}", flush=True)


def fail(message):
    say(f"FAIL {message}")
    sys.exit(1)


def read_instances(path):
    try:
        with open(path) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows or "instance" not in rows[0] or "total_w" not in rows[0]:
        fail(f"{path} has no instance power table")
    return {row["instance"]: row for row in rows}


def read_changes(path):
    changes = {}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 2:
                    fail(f"{path}:{number} is an unparsed line")
                changes.setdefault(fields[0], []).append(fields[1].replace("\\", ""))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    return changes


def total_mw(rows, names, path):
    missing = [name for name in names if name not in rows]
    if missing:
        fail(f"{len(missing)} instances are not in {path}, the first: {missing[0]}")
    return sum(float(rows[name]["total_w"]) for name in names) * 1e3


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", default="build/signoff/pce_engine_1_2/power/instances.tsv",
                        help="instance power of the start release")
    parser.add_argument("--after", default="build/signoff/pce_engine_1_4/power/instances.tsv",
                        help="instance power of the ECO's release")
    parser.add_argument("--changes", default="build/pce_engine_1_4/final/eco_changes.tsv",
                        help="the ECO's changes table; empty for a release laid out anew")
    args = parser.parse_args()

    before = read_instances(args.before)
    after = read_instances(args.after)
    if not args.changes:
        return rebuilt(before, after, args)
    changes = read_changes(args.changes)
    removed = [name for name in changes.get("removed", []) if not name.startswith("FILLER")]
    added = [name for name in changes.get("added", []) if not name.startswith("FILLER")]
    if not removed or not added:
        fail(f"{args.changes} lists no removed or no added logic cells")

    # Sort the added cells by their part
    gates = [name for name in added if name.endswith("_gate.u_icg")]
    enables = [name for name in added if name.startswith(("eco_read_clock_enable", "eco_write_clock_enable"))]
    others = [name for name in added if name not in gates and name not in enables]
    if len(gates) != 24:
        fail(f"{len(gates)} register file clock gates among the added cells, not 24")

    # Give each part's power at the workload
    gate_power = total_mw(after, gates, args.after)
    enable_power = total_mw(after, enables, args.after)
    other_power = total_mw(after, others, args.after)
    removed_power = total_mw(before, removed, args.before)
    say(f"{len(gates)} gates {gate_power:.3f} mW, {len(enables)} enable cells {enable_power * 1e3:.3f} uW, "
        f"{len(others)} repair and tree cells {other_power:.3f} mW")
    say(f"{len(removed)} removed cells drew {removed_power:.3f} mW in the start release")
    print(f"FIGURE gate_power_mw {gate_power:.3f}")
    print(f"FIGURE gate_enable_power_uw {enable_power * 1e3:.3f}")
    print(f"FIGURE gate_other_added_power_mw {other_power:.3f}")
    print(f"FIGURE removed_cells_power_mw {removed_power:.3f}")
    print(f"FIGURE gate_eco_net_power_mw {gate_power + enable_power + other_power - removed_power:.3f}")
    say("PASS")


def rebuilt(before, after, args):
    """Give the gates' power of a release laid out anew, and the register files' beside the start's."""
    gates = [name for name in after if name.endswith("_gate.u_icg") and ".g_macros." in name]
    if len(gates) != 24:
        fail(f"{len(gates)} register file clock gates in {args.after}, not 24")
    gate_power = total_mw(after, gates, args.after)
    macros = {release: [name for name, row in rows.items() if row["cell"] == "fakeregfile_128x64"]
              for release, rows in (("before", before), ("after", after))}
    for release, names in macros.items():
        if len(names) != 12:
            fail(f"{len(names)} register files in the {release} table, not 12")
    macro_before = total_mw(before, macros["before"], args.before)
    macro_after = total_mw(after, macros["after"], args.after)
    cells = [name for name, row in after.items() if row["cell"].startswith("ICGx8DC") or row["cell"].startswith("ICGx6p67DC")]
    say(f"{len(gates)} gates ({len(cells)} of the gate cells) {gate_power:.3f} mW at the workload")
    say(f"12 register files {macro_before:.3f} mW in the start release, {macro_after:.3f} mW here")
    print(f"FIGURE gate_power_mw {gate_power:.3f}")
    print(f"FIGURE register_file_power_before_mw {macro_before:.3f}")
    print(f"FIGURE register_file_power_after_mw {macro_after:.3f}")
    say("PASS")


if __name__ == "__main__":
    main()

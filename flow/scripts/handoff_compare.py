#!/usr/bin/env python3
"""Port slack of two timing sessions"""

import argparse
import csv
import sys
from pathlib import Path

# Sign that turns a slack difference into a change of the candidate's arc. A
# larger constraint or a later late arc takes slack, and a later early arc
# gives hold slack.
ARCS = {("in", "setup"): ("setup constraint", -1), ("in", "hold"): ("hold constraint", -1),
        ("out", "setup"): ("late clock to output", -1), ("out", "hold"): ("early clock to output", 1)}


def say(message):
    print(f"handoff compare: {message}", flush=True)


def read_report(path):
    """Return the rows of a port slack report by bus and direction."""
    with open(path, newline="") as handle:
        return {(row["group"], row["direction"]): row for row in csv.DictReader(handle, delimiter="\t")}


def slack(row, check):
    value = row[f"{check}_ps"] if row else "none"
    return None if value == "none" else float(value)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pair", nargs=3, action="append", required=True, metavar=("LABEL", "REFERENCE", "CANDIDATE"),
                        help="a label and the reports of the reference and the candidate session")
    parser.add_argument("--reference", default="reference", help="name of the reference sessions")
    parser.add_argument("--candidate", default="candidate", help="name of the candidate sessions")
    parser.add_argument("--arcs", action="store_true", help="give the differences as the candidate's arcs")
    parser.add_argument("--tolerance", type=float, help="largest difference in ps that passes")
    parser.add_argument("--unbound", action="append", default=[], help="a bus listed but not held to the tolerance")
    parser.add_argument("--allow-missing", action="store_true", help="note a bus that one session does not time")
    parser.add_argument("--out", type=Path, help="table of every difference")
    args = parser.parse_args()

    # Compare every bus that either session timed
    rows = []
    faults = []
    notes = []
    for label, reference_path, candidate_path in args.pair:
        reference = read_report(reference_path)
        candidate = read_report(candidate_path)
        largest = {}
        for key in sorted(set(reference) | set(candidate), key=lambda key: (key[1], key[0])):
            bus, direction = key
            for check in ("setup", "hold"):
                before = slack(reference.get(key), check)
                after = slack(candidate.get(key), check)
                if before is None and after is None:
                    continue
                if before is None or after is None:
                    missing = args.reference if before is None else args.candidate
                    rows.append([label, bus, direction, check, before, after, None])
                    (notes if args.allow_missing else faults).append(
                        f"{label} {bus} {direction} {check}: no path in the {missing} session")
                    continue
                difference = after - before
                if args.arcs:
                    difference *= ARCS[(direction, check)][1]
                rows.append([label, bus, direction, check, before, after, difference])
                if bus not in args.unbound and abs(difference) >= abs(largest.get((direction, check), 0.0)):
                    largest[(direction, check)] = difference
                if bus in args.unbound:
                    notes.append(f"{label} {bus} {direction} {check}: {difference:+.2f} ps, not held to the tolerance")
                elif args.tolerance is not None and abs(difference) > args.tolerance:
                    faults.append(f"{label} {bus} {direction} {check}: {difference:+.2f} ps")
        parts = [f"{ARCS[key][0] if args.arcs else ' '.join(key)} {value:+.2f}" for key, value in largest.items()]
        worst = max((abs(value) for value in largest.values()), default=0.0)
        say(f"{label}: largest difference {worst:.2f} ps ({', '.join(parts)})")

    # Print the table
    measure = f"{args.candidate}{' arc' if args.arcs else ''} minus {args.reference}"
    say(f"slack in ps, {args.reference} / {args.candidate}, and {measure}")
    for label, bus, direction, check, before, after, difference in rows:
        name = ARCS[(direction, check)][0] if args.arcs else f"{direction} {check}"
        cells = ["none" if value is None else f"{value:.2f}" for value in (before, after)]
        change = "-" if difference is None else f"{difference:+.2f}"
        say(f"  {label:20} {bus:10} {name:23} {cells[0]:>9} {cells[1]:>9} {change:>8}")
    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        with open(args.out, "w", newline="") as handle:
            writer = csv.writer(handle, delimiter="\t")
            writer.writerow(["session", "group", "direction", "check", args.reference, args.candidate, "difference"])
            for row in rows:
                writer.writerow(["none" if value is None else f"{value:.2f}" if isinstance(value, float) else value
                                 for value in row])
        say(f"table in {args.out}")

    for note in notes:
        say(f"note {note}")
    if faults:
        for fault in faults:
            say(f"FAIL {fault}")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Port slack of two timing sessions"""

import argparse
import csv
import sys
from dataclasses import dataclass
from pathlib import Path

# Sign that turns a slack difference into a change of the candidate's arc. A
# larger constraint or a later late arc takes slack, and a later early arc
# gives hold slack.
ARCS = {("in", "setup"): ("setup constraint", -1), ("in", "hold"): ("hold constraint", -1),
        ("out", "setup"): ("late clock to output", -1), ("out", "hold"): ("early clock to output", 1)}


@dataclass
class Row:
    label: str
    bus: str
    direction: str
    check: str
    before: float | None
    after: float | None
    difference: float | None
    judged: bool = False


def say(message):
    print(f"handoff compare: {message}", flush=True)


def read_report(path):
    """Return the rows of a port slack report by bus and direction."""
    with open(path, newline="") as handle:
        return {(row["group"], row["direction"]): row for row in csv.DictReader(handle, delimiter="\t")}


def without_mode(label):
    """Return a LEVEL/MODE/CORNER label with the mode left out."""
    parts = label.split("/")
    if len(parts) != 3:
        raise SystemExit(f"handoff compare: label {label} is not LEVEL/MODE/CORNER")
    return f"{parts[0]}/{parts[2]}"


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
    parser.add_argument("--merge-modes", action="store_true",
                        help="the candidate is one view for every mode, so judge each bus in its worst mode")
    parser.add_argument("--out", type=Path, help="table of every difference")
    args = parser.parse_args()

    # Compare every bus that either session timed
    rows = []
    faults = []
    notes = []
    for label, reference_path, candidate_path in args.pair:
        reference = read_report(reference_path)
        candidate = read_report(candidate_path)
        for key in sorted(set(reference) | set(candidate), key=lambda key: (key[1], key[0])):
            bus, direction = key
            for check in ("setup", "hold"):
                before = slack(reference.get(key), check)
                after = slack(candidate.get(key), check)
                if before is None and after is None:
                    continue
                if before is None or after is None:
                    missing = args.reference if before is None else args.candidate
                    rows.append(Row(label, bus, direction, check, before, after, None))
                    (notes if args.allow_missing else faults).append(
                        f"{label} {bus} {direction} {check}: no path in the {missing} session")
                    continue
                difference = after - before
                if args.arcs:
                    difference *= ARCS[(direction, check)][1]
                rows.append(Row(label, bus, direction, check, before, after, difference))

    # Pick the rows to judge
    # A view that serves every mode must carry the worst path of any of them.
    # With --merge-modes each bus is judged in the mode whose reference leaves
    # the least slack against the view, and the other modes are listed.
    timed = [row for row in rows if row.difference is not None]
    if args.merge_modes:
        binding = {}
        for row in timed:
            key = (without_mode(row.label), row.bus, row.direction, row.check)
            if key not in binding or row.before - row.after < binding[key].before - binding[key].after:
                binding[key] = row
        for row in timed:
            row.judged = binding[(without_mode(row.label), row.bus, row.direction, row.check)] is row
    else:
        for row in timed:
            row.judged = True

    # Hold the judged rows to the tolerance
    largest = {}
    for row in timed:
        group = without_mode(row.label) if args.merge_modes else row.label
        name = f"{row.label} {row.bus} {row.direction} {row.check}"
        if row.bus in args.unbound:
            notes.append(f"{name}: {row.difference:+.2f} ps, not held to the tolerance")
            continue
        if not row.judged:
            chosen = binding[(group, row.bus, row.direction, row.check)]
            if args.tolerance is not None and abs(row.difference) > args.tolerance:
                notes.append(f"{name}: {row.difference:+.2f} ps, not judged, because the view also serves "
                             f"{chosen.label} ({chosen.difference:+.2f} ps)")
            continue
        worst = largest.setdefault(group, {})
        if abs(row.difference) >= abs(worst.get((row.direction, row.check), 0.0)):
            worst[(row.direction, row.check)] = row.difference
        if args.tolerance is not None and abs(row.difference) > args.tolerance:
            faults.append(f"{name}: {row.difference:+.2f} ps")
    for group, worst in largest.items():
        parts = [f"{ARCS[key][0] if args.arcs else ' '.join(key)} {value:+.2f}" for key, value in worst.items()]
        say(f"{group}: largest difference {max(abs(value) for value in worst.values()):.2f} ps ({', '.join(parts)})")

    # Print the table
    measure = f"{args.candidate}{' arc' if args.arcs else ''} minus {args.reference}"
    say(f"slack in ps, {args.reference} / {args.candidate}, and {measure}")
    for row in rows:
        name = ARCS[(row.direction, row.check)][0] if args.arcs else f"{row.direction} {row.check}"
        cells = ["none" if value is None else f"{value:.2f}" for value in (row.before, row.after)]
        change = "-" if row.difference is None else f"{row.difference:+.2f}"
        mark = "" if row.judged or row.difference is None else "  (not judged)"
        say(f"  {row.label:20} {row.bus:10} {name:23} {cells[0]:>9} {cells[1]:>9} {change:>8}{mark}")
    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        with open(args.out, "w", newline="") as handle:
            writer = csv.writer(handle, delimiter="\t")
            writer.writerow(["session", "group", "direction", "check", args.reference, args.candidate, "difference",
                             "judged"])
            for row in rows:
                values = [row.label, row.bus, row.direction, row.check, row.before, row.after, row.difference]
                judged = "-" if row.difference is None else "yes" if row.judged else "no"
                writer.writerow(["none" if value is None else f"{value:.2f}" if isinstance(value, float) else value
                                 for value in values] + [judged])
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

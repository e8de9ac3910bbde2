#!/usr/bin/env python3
"""Register file ends of a release against an earlier one

Reads two tables written by flow/scripts/macro_ends.tcl and fails when the
later release's write port hold at FF or read cone setup at SS is worse than
the earlier release's, or when its gates' clock-gating checks are missing or
not met.
"""

import argparse
import sys

GROUPS = ("write_hold_ff", "write_setup_ss", "read_setup_ss", "read_hold_ff")
BOUNDED = ("write_hold_ff", "read_setup_ss")
GATING = ("gating_setup_ss", "gating_hold_ff")


def fail(message):
    print(f"macro ends: FAIL {message}", flush=True)
    sys.exit(1)


def read(path):
    table = {}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != ["group", "slack_ps", "start", "end"]:
        fail(f"{path} has no header line 'group slack_ps start end'")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 4:
            fail(f"{path}:{number} is an unparsed line: {line}")
        try:
            slack = float(fields[1])
        except ValueError:
            fail(f"{path}:{number} has no slack: {line}")
        if fields[0] in table:
            fail(f"{path}:{number} repeats group {fields[0]}")
        table[fields[0]] = (slack, fields[2], fields[3])
    for group in GROUPS:
        if group not in table:
            fail(f"{path} has no {group} line")
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="earlier release's table")
    parser.add_argument("--candidate", required=True, help="later release's table")
    args = parser.parse_args()
    reference = read(args.reference)
    candidate = read(args.candidate)
    misses = []
    for group in GROUPS:
        before, after = reference[group][0], candidate[group][0]
        bound = "no worse than the earlier release" if group in BOUNDED else "figure"
        print(f"macro ends: {group} {before:+.1f} -> {after:+.1f} ps ({bound}), "
              f"{candidate[group][1]} to {candidate[group][2]}")
        if group in BOUNDED and after < before:
            misses.append(f"{group} {after:+.1f} ps is worse than {before:+.1f} ps")
    for group in GATING:
        if group not in candidate:
            misses.append(f"no {group} line: the gates' clock-gating checks were not read")
            continue
        slack = candidate[group][0]
        print(f"macro ends: {group} {slack:+.1f} ps (met at 0)")
        if slack < 0:
            misses.append(f"{group} {slack:+.1f} ps is not met")
    if misses:
        fail("; ".join(misses))
    print("macro ends: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

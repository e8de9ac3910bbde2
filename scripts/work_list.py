#!/usr/bin/env python3
"""Timing work list by cone"""

import argparse
import collections
import re
import sys

TILE = re.compile(r"^u_tile\d+/")
SUFFIX = re.compile(r"\$_[A-Z0-9_]+$")
PIN = re.compile(r"/(D|ENA|SE|SI|QN|Q|CLK|wd_in\[\d+\]|we_in|rd_out\[\d+\])$")
INDEX = re.compile(r"\[\d+\]")
NUMBERED = re.compile(r"\b(u_acc|u_slice|u_tile)\d+\b")


def say(message):
    print(f"work list: {message}", flush=True)


def register_group(name):
    """Fold a pin name into its register group: tile copies, bits and numbered instances."""
    group = TILE.sub("tile/", name)
    group = PIN.sub("", group)
    group = SUFFIX.sub("", group)
    group = INDEX.sub("[*]", group)
    return NUMBERED.sub(r"\1*", group)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ends", help="ends.tsv of a flat timing run: slack, start point, end point")
    parser.add_argument("--tiles", type=int, default=8, help="tile copies, whose inner ends are counted once")
    parser.add_argument("--period", type=float, required=True, help="period of the run in ps")
    parser.add_argument("--target", type=float, required=True, help="period of the grade in ps")
    args = parser.parse_args()

    # Group the ends
    cones = collections.defaultdict(lambda: {"ends": set(), "worst": None})
    total = 0
    with open(args.ends) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                say(f"FAIL line {number} of {args.ends} has {len(fields)} fields")
                return 2
            slack, start, end = float(fields[0]), fields[1], fields[2]
            key = (register_group(start), register_group(end))
            cone = cones[key]
            cone["ends"].add(TILE.sub("tile/", end))
            if cone["worst"] is None or slack < cone["worst"]:
                cone["worst"] = slack
            total += 1
    if total == 0:
        say(f"FAIL {args.ends} lists no ends")
        return 2
    say(f"{total} ends read from {args.ends}")

    # Print the cones, worst first, with the slack expected at the grade's period
    loss = args.period - args.target
    say(f"{len(cones)} cones; slack at {args.target:.0f} ps is taken as the slack at {args.period:.0f} ps less {loss:.0f} ps")
    print(f"{'ends':>5} {'worst':>8} {'at grade':>9}  cone")
    for (start, end), cone in sorted(cones.items(), key=lambda item: item[1]["worst"]):
        print(f"{len(cone['ends']):5d} {cone['worst']:8.2f} {cone['worst'] - loss:9.2f}  {start} -> {end}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

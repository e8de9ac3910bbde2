#!/usr/bin/env python3
"""SLVT share of a netlist."""

import argparse
import re
import sys
from collections import Counter

CELL = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(SL|L|R|SRAM))\s+\\?[^\s(]+\s*\(", re.M)
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="final netlists, one a level")
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    failures = 0
    for path in args.netlists:
        try:
            text = open(path).read()
        except OSError as error:
            print(f"slvt: FAIL, {path} cannot be read: {error}")
            failures += 1
            continue

        # count standard cells by flavour
        counts = Counter()
        for match in CELL.finditer(text):
            master = match.group(1)
            if master.startswith(("TAPCELL", "FILLER", "DECAP")):
                continue
            counts[FLAVOURS[match.group(2)]] += 1
        total = sum(counts.values())
        if total == 0:
            print(f"slvt: FAIL, {path} holds no standard cell")
            failures += 1
            continue

        share = 100.0 * counts["SLVT"] / total
        flavours = ", ".join(f"{name} {counts[name]}" for name in ("LVT", "SLVT", "RVT", "SRAM") if counts[name])
        verdict = "PASS" if share <= args.limit else "FAIL"
        print(f"slvt: {verdict} {path}: {total} cells ({flavours}), SLVT {share:.1f}% (at most {args.limit:.0f}%)")
        if verdict == "FAIL":
            failures += 1

    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Tile rows and channels of the placed engine."""

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(u_tile\d+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)\s*;", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed engine DEF")
    parser.add_argument("--lef", required=True, help="the tile's LEF")
    parser.add_argument("--channel", type=float, default=10.0, help="widest channel between tiles, um")
    args = parser.parse_args()

    # read the tile size
    try:
        lef = open(args.lef).read()
        def_text = open(args.def_file).read()
    except OSError as error:
        print(f"channels: FAIL, {error}")
        return 1
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", lef, re.M)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text)
    if not size or not units:
        print("channels: FAIL, no tile SIZE in the LEF or no UNITS in the DEF")
        return 1
    width, height = float(size.group(1)), float(size.group(2))
    scale = float(units.group(1))

    # collect the tiles
    tiles = [(name, float(x) / scale, float(y) / scale, orient)
             for name, master, x, y, orient in COMPONENT.findall(def_text)]
    failures = 0
    if len(tiles) != 8:
        print(f"channels: FAIL, {len(tiles)} tiles found, 8 expected")
        return 1

    # split into rows by y and check orientation
    rows = {}
    for tile in tiles:
        rows.setdefault(round(tile[2], 3), []).append(tile)
    if len(rows) != 2 or any(len(row) != 4 for row in rows.values()):
        print(f"channels: FAIL, tiles do not form two rows of four: {sorted(rows)}")
        return 1
    lower_y, upper_y = sorted(rows)
    for tile in rows[upper_y]:
        if tile[3] != "N":
            print(f"channels: FAIL, upper tile {tile[0]} is {tile[3]}, expected N (pins down)")
            failures += 1
    for tile in rows[lower_y]:
        if tile[3] not in ("FS", "MX"):
            print(f"channels: FAIL, lower tile {tile[0]} is {tile[3]}, expected the mirror about x (pins up)")
            failures += 1
    print(f"channels: rows at y = {lower_y:.3f} and {upper_y:.3f} um, spine {upper_y - lower_y - height:.3f} um")

    # check the channels between neighbours
    for y in (lower_y, upper_y):
        row = sorted(rows[y], key=lambda tile: tile[1])
        for left, right in zip(row, row[1:]):
            gap = right[1] - left[1] - width
            verdict = "PASS" if 0.0 <= gap <= args.channel else "FAIL"
            print(f"channels: {verdict} {left[0]} to {right[0]}: {gap:.3f} um (at most {args.channel:.1f})")
            if verdict == "FAIL":
                failures += 1

    if failures:
        print(f"channels: FAIL, {failures} checks failed")
        return 1
    print("channels: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

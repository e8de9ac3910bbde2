#!/usr/bin/env python3
# Engine bump feed points

import argparse
import re
import sys

# The NPU's bumps lie on a 50 um grid per rail, and the VDD and VSS grids are
# interleaved, offset from each other by 25 um in y. Each bump column thus
# holds both rails, one every 25 um. The columns are centred on the die, and
# the VDD rows lie 12.5 um below the die centre and the VSS rows 12.5 um above
# it. Only bumps whose 16 um pad lies wholly over the die are counted. A bump
# feeds its net at points along every M9 strap of that net under its pad.
BUMP_PITCH = 50.0
PAD_WIDTH = 16.0
POINT_PITCH = 2.0
LAYER = "M9"
NETS = {"VDD": (0.0, -12.5), "VSS": (0.0, 12.5)}


def read_def(path):
    units = 1000.0
    die = None
    straps = {net: [] for net in NETS}
    net = None
    in_special = False
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers[:4]]
            elif words[0] == "SPECIALNETS":
                in_special = True
            elif words[:2] == ["END", "SPECIALNETS"]:
                break
            elif in_special and words[0] == "-":
                net = words[1]
            elif in_special and net in straps:
                # Keep only wire segments on the top layer (two points, no via)
                match = re.search(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)\s+(\d+)", line)
                if not match or match.group(1) != LAYER:
                    continue
                width = float(match.group(2)) / units
                ends = point.findall(line[match.end():])
                if len(ends) != 2:
                    continue
                x0, y0 = float(ends[0][0]), float(ends[0][1])
                x1 = x0 if ends[1][0] == "*" else float(ends[1][0])
                y1 = y0 if ends[1][1] == "*" else float(ends[1][1])
                straps[net].append((x0 / units, y0 / units, x1 / units, y1 / units, width))
    if die is None:
        sys.exit(f"bump_sources: no DIEAREA in {path}")
    return die, straps


def bump_centres(die, offset):
    left, bottom, right, top = die
    half = PAD_WIDTH / 2
    centre_x = (left + right) / 2 + offset[0]
    centre_y = (bottom + top) / 2 + offset[1]
    first_x = centre_x - BUMP_PITCH * int((centre_x - left) // BUMP_PITCH + 1)
    first_y = centre_y - BUMP_PITCH * int((centre_y - bottom) // BUMP_PITCH + 1)
    centres = []
    y = first_y
    while y <= top:
        x = first_x
        while x <= right:
            if x - half >= left and x + half <= right and y - half >= bottom and y + half <= top:
                centres.append((x, y))
            x += BUMP_PITCH
        y += BUMP_PITCH
    return centres


def points_under_pad(centre, strap):
    x0, y0, x1, y1, width = strap
    half = PAD_WIDTH / 2
    pad = (centre[0] - half, centre[1] - half, centre[0] + half, centre[1] + half)
    points = []
    if x0 == x1:
        # Vertical strap: its whole width must lie under the pad
        if x0 - width / 2 < pad[0] or x0 + width / 2 > pad[2]:
            return points
        low, high = max(min(y0, y1), pad[1]), min(max(y0, y1), pad[3])
        position = low + POINT_PITCH / 2
        while position < high:
            points.append((x0, position))
            position += POINT_PITCH
    elif y0 == y1:
        if y0 - width / 2 < pad[1] or y0 + width / 2 > pad[3]:
            return points
        low, high = max(min(x0, x1), pad[0]), min(max(x0, x1), pad[2])
        position = low + POINT_PITCH / 2
        while position < high:
            points.append((position, y0))
            position += POINT_PITCH
    return points


def main():
    parser = argparse.ArgumentParser(description="write the engine's bump feed points")
    parser.add_argument("def_file")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--skip-unfed", action="store_true",
                        help="leave out bumps with no strap of their net under the pad")
    args = parser.parse_args()

    print(f"bump_sources: reading {args.def_file}")
    die, straps = read_def(args.def_file)
    print(f"bump_sources: die {die[2] - die[0]:.3f} by {die[3] - die[1]:.3f} um")

    # Collect the feed points of each net
    sources = {}
    for net, offset in NETS.items():
        print(f"bump_sources: {net} has {len(straps[net])} {LAYER} straps")
        if not straps[net]:
            sys.exit(f"bump_sources: {net} has no {LAYER} straps")
        sources[net] = []
        for centre in bump_centres(die, offset):
            points = [p for strap in straps[net] for p in points_under_pad(centre, strap)]
            if not points and args.skip_unfed:
                print(f"bump_sources: {net} bump at ({centre[0]:.3f}, {centre[1]:.3f}) has no {LAYER} strap under its pad, left out")
                continue
            if not points:
                sys.exit(f"bump_sources: {net} bump at ({centre[0]:.3f}, {centre[1]:.3f}) has no {LAYER} strap under its pad")
            sources[net].extend(points)
            print(f"bump_sources: {net} bump at ({centre[0]:.3f}, {centre[1]:.3f}): {len(points)} points")

    # Write the configuration
    with open(args.output, "w") as stream:
        stream.write("# Generated by flow/scripts/bump_sources.py (make engine-sources), do not edit\n")
        stream.write(f"# {len(sources['VDD'])} VDD and {len(sources['VSS'])} VSS points under 16 um pads "
                     "on interleaved 50 um bump grids\n")
        stream.write("[power]\n")
        for net, points in sources.items():
            text = ", ".join(f'["{LAYER}", {x:.3f}, {y:.3f}]' for x, y in points)
            stream.write(f"sources.{net} = [{text}]\n")
    print(f"bump_sources: wrote {args.output}")


if __name__ == "__main__":
    main()

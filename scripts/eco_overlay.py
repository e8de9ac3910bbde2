#!/usr/bin/env python3
# ECO picture overlay

import argparse
import re
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description="mark the cells that the ECO added on the engine's picture")
    parser.add_argument("--def", dest="def_file", required=True, help="the ECO's final DEF")
    parser.add_argument("--changes", required=True, help="eco_changes.tsv of the ECO")
    parser.add_argument("--picture", required=True, help="picture of the whole die")
    parser.add_argument("--out", required=True)
    parser.add_argument("--ring", type=float, default=0.0,
                        help="radius in pixels of a white ring drawn around each added cell as well")
    arguments = parser.parse_args()

    # read the added logic cells
    added = set()
    for line in open(arguments.changes):
        fields = line.rstrip("\n").split("\t")
        if len(fields) >= 2 and fields[0] == "added" and not fields[1].startswith(("FILLER", "TAP")):
            added.add(fields[1].replace("\\", ""))

    # read the die and the placements
    text = open(arguments.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    body = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    places = {}
    for match in re.finditer(r"- (\S+) \S+ [^;]*?\+ (?:PLACED|FIXED) \( (\d+) (\d+) \)", body, re.S):
        name = match.group(1).replace("\\", "")
        if name in added:
            places[name] = (int(match.group(2)), int(match.group(3)))
    print(f"eco overlay: {len(added)} added cells, {len(places)} found in the DEF")
    if not places:
        print("eco overlay: FAIL, no added cell found")
        return 1

    # map to the picture's pixels, y up in the layout and down in the picture
    size = subprocess.run(["identify", "-format", "%w %h", arguments.picture], capture_output=True, text=True,
                          check=True).stdout.split()
    width, height = int(size[0]), int(size[1])
    scale_x = width / (die[2] - die[0])
    scale_y = height / (die[3] - die[1])
    draw = []
    for x, y in places.values():
        px = (x - die[0]) * scale_x
        py = height - (y - die[1]) * scale_y
        draw.append(f"circle {px:.1f},{py:.1f} {px + 1.5:.1f},{py:.1f}")
    command = ["convert", arguments.picture, "-fill", "yellow", "-stroke", "none", "-draw", " ".join(draw)]

    # ring a change of a few cells, which the dots alone leave unseen
    if arguments.ring > 0:
        rings = [f"circle {(x - die[0]) * scale_x:.1f},{height - (y - die[1]) * scale_y:.1f} "
                 f"{(x - die[0]) * scale_x + arguments.ring:.1f},{height - (y - die[1]) * scale_y:.1f}"
                 for x, y in places.values()]
        command += ["-fill", "none", "-stroke", "white", "-strokewidth", "3", "-draw", " ".join(rings)]
    subprocess.run(command + [arguments.out], check=True)
    print(f"eco overlay: wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

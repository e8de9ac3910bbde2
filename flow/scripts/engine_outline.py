#!/usr/bin/env python3
"""Engine core and die from the tile outline"""

import argparse
import math

TRACK_GRID = 0.432
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
CHANNEL_LIMIT = 10.0


def tile_size(path):
    """Return the width and height of the tile abstract."""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "SIZE":
                return float(words[1]), float(words[3])
    raise ValueError(f"{path} gives no SIZE")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="LEF abstract of the tile")
    parser.add_argument("--spine", type=float, required=True, help="least spine height in um")
    parser.add_argument("--margin", type=float, required=True, help="die margin around the core in um")
    args = parser.parse_args()

    # Columns sit at the widest pitch on the common track grid that keeps
    # the channels within their limit.
    width, height = tile_size(args.lef)
    pitch = math.floor((width + CHANNEL_LIMIT) / TRACK_GRID + 1e-9) * TRACK_GRID
    core_width = math.ceil((3 * pitch + width) / SITE_WIDTH - 1e-9) * SITE_WIDTH
    core_height = math.ceil((2 * height + args.spine) / ROW_HEIGHT - 1e-9) * ROW_HEIGHT

    left = bottom = args.margin
    right = left + core_width
    top = bottom + core_height
    print(f"{left:.3f} {bottom:.3f} {right:.3f} {top:.3f} "
          f"0 0 {right + args.margin:.3f} {top + args.margin:.3f}")


if __name__ == "__main__":
    main()

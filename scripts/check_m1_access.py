#!/usr/bin/env python3
"""M1 pin access of the router"""

import argparse
import sys

import klayout.db as db

M1 = (19, 0)
V0 = (18, 0)

# Rails are the only wide horizontal M1 of a level
RAIL_MIN_LENGTH_UM = 1.0


def parse_args():
    parser = argparse.ArgumentParser(description="Find router M1 outside the cells' own M1")
    parser.add_argument("gds")
    parser.add_argument("--layouts", nargs="+", required=True,
                        help="cells whose own shapes are routing (the level and its hardened blocks)")
    parser.add_argument("--examples", type=int, default=10)
    return parser.parse_args()


def main():
    args = parse_args()
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    m1 = layout.find_layer(*M1)
    v0 = layout.find_layer(*V0)
    if m1 is None or v0 is None:
        print("m1 access: FAIL, the GDS has no M1 or V0 layer")
        return 1
    dbu = layout.dbu
    rail_length = int(round(RAIL_MIN_LENGTH_UM / dbu))

    # Sort every M1 shape by the cell that draws it
    print(f"m1 access: reading {args.gds}")
    routed = db.Region()
    cells = db.Region()
    rails = 0
    iterator = top.begin_shapes_rec(m1)
    while not iterator.at_end():
        owner = iterator.cell().name
        polygon = iterator.shape().polygon.transformed(iterator.trans())
        box = polygon.bbox()
        if owner in args.layouts or owner.upper().startswith("VIA"):
            if box.width() >= rail_length and box.height() < box.width():
                rails += 1
            else:
                routed.insert(polygon)
        else:
            cells.insert(polygon)
        iterator.next()
    cuts = db.Region(top.begin_shapes_rec(v0))
    routed.merge()
    cells.merge()
    print(f"m1 access: {routed.count()} routed M1 shapes, {rails} rail shapes, "
          f"{cells.count()} cell M1 shapes, {cuts.count()} V0 cuts")

    # Routed M1 outside the cells' own M1 that shares a side with a V0 cut
    # widens the pin across the cut. Pieces on a pin's end only lengthen it.
    outside = (routed - cells).merged()
    upright = outside.edges().with_angle(90, False)
    beside_pins = upright & cells.edges().with_angle(90, False)
    touching = beside_pins & cuts.edges().with_angle(90, False)
    print(f"m1 access: {outside.count()} routed M1 pieces outside the cells' M1, "
          f"{beside_pins.count()} sides beside a pin, {touching.count()} beside a V0 cut")
    for edge in list(touching.each())[:args.examples]:
        print(f"m1 access:   at ({edge.p1.x * dbu:.3f}, {(edge.p1.y + edge.p2.y) / 2 * dbu:.3f}) um")
    if touching.count():
        print("m1 access: FAIL")
        return 1
    print("m1 access: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

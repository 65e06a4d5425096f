"""Supply sources for the sign-off drop analysis.

The chip feeds the block from horizontal TopMetal2 straps that cross the block's vertical
TopMetal1 straps. The vias at those crossings are the sources. Chip straps alternate between
VDD and VSS, so each net has one strap every PITCH um. Run with openroad -python.
"""

import argparse
import sys

import odb


def straps(block, net_name, layer_name):
    net = block.findNet(net_name)
    if net is None:
        sys.exit(f"power_sources: no net {net_name}")
    found = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() != layer_name:
                continue
            if box.getDY() > box.getDX():
                found.append(((box.xMin() + box.xMax()) // 2, box.yMin(), box.yMax()))
    if not found:
        sys.exit(f"power_sources: net {net_name} has no upright {layer_name} straps")
    return sorted(found)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pitch", type=float, default=100.0)
    parser.add_argument("--layer", default="TopMetal1")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    pitch = round(args.pitch * dbu)

    lines = [
        "# Supply sources at the crossings of the chip's TopMetal2 straps with the block's TopMetal1",
        f"# straps, one chip strap of each net every {args.pitch:g} um. Written by flow/power_sources.py",
        "# from the flow's database (make power-sources); do not edit.",
        "[power]",
    ]
    for offset, net_name in ((pitch // 4, "VDD"), (3 * pitch // 4, "VSS")):
        points = []
        for x, y_low, y_high in straps(block, net_name, args.layer):
            y = die.yMin() + offset
            while y <= die.yMax():
                if y_low <= y <= y_high:
                    points.append(f'["{args.layer}", {x / dbu:.2f}, {y / dbu:.2f}]')
                y += pitch
        if not points:
            sys.exit(f"power_sources: no crossing on {net_name}")
        lines.append(f"sources.{net_name} = [")
        lines.extend(f"  {point}," for point in points)
        lines.append("]")
        print(f"power_sources: {net_name} {len(points)} sources")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


main()

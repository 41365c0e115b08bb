#!/usr/bin/env python3
import argparse
import math
import sys

from def_layout import Layout

RAILS = ("VDD", "VSS")


def bump_centres(width, height, pitch):
    """Bump centres on a checkerboard centred on the die; VDD where column and row add up even."""
    columns = int(math.floor(width / pitch + 1e-9))
    rows = int(math.floor(height / pitch + 1e-9))
    x0 = (width - (columns - 1) * pitch) / 2.0
    y0 = (height - (rows - 1) * pitch) / 2.0
    bumps = []
    for row in range(rows):
        for column in range(columns):
            rail = RAILS[(row + column) % 2]
            bumps.append((rail, x0 + column * pitch, y0 + row * pitch))
    return bumps


def strap_points(wires, layer, x, y, pad, step):
    """Points on the rail's vertical straps under a square pad, every step along each strap."""
    half = pad / 2.0
    points = []
    for wire_layer, width, x1, y1, x2, y2 in wires:
        if wire_layer != layer or abs(x1 - x2) > 1e-6:
            continue
        if abs(x1 - x) > half - width / 2.0 or min(y1, y2) > y - half or max(y1, y2) < y + half:
            continue
        count = int(math.floor(pad / step))
        for index in range(count):
            offset = -half + step / 2.0 + index * step
            points.append((round(x1, 3), round(y + offset, 3)))
    return points


def main():
    parser = argparse.ArgumentParser(
        description="Feed points of the top's supply bumps on the M9 straps, as signoff's [power] sources.")
    parser.add_argument("def_file", help="a DEF of the top with its power grid")
    parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch in um")
    parser.add_argument("--pad", type=float, default=16.0, help="pad size in um")
    parser.add_argument("--step", type=float, default=4.0, help="spacing of points along a strap in um")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--output", help="file for the [power] sources; standard output if left out")
    args = parser.parse_args()

    layout = Layout(args.def_file)
    width = layout.die[2] - layout.die[0]
    height = layout.die[3] - layout.die[1]
    bumps = bump_centres(width, height, args.pitch)
    sources = {rail: [] for rail in RAILS}
    faults = []
    counts = []
    for rail, x, y in bumps:
        points = strap_points(layout.special_wires.get(rail, []), args.layer,
                              layout.die[0] + x, layout.die[1] + y, args.pad, args.step)
        if not points:
            faults.append("%s bump at (%.3f, %.3f) has no %s strap of its rail under its pad" % (rail, x, y, args.layer))
        counts.append(len(points))
        sources[rail].extend(points)

    lines = ["[power]"]
    for rail in RAILS:
        lines.append("sources.%s = [" % rail)
        lines.extend('  ["%s", %.3f, %.3f],' % (args.layer, x, y) for x, y in sources[rail])
        lines.append("]")
    text = "\n".join(lines) + "\n"
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)

    summary = sys.stderr if not args.output else sys.stdout
    print("die %.3f x %.3f um, %d bumps (%d VDD, %d VSS) at %.0f um, %d to %d points a bump"
          % (width, height, len(bumps), sum(1 for b in bumps if b[0] == "VDD"),
             sum(1 for b in bumps if b[0] == "VSS"), args.pitch, min(counts), max(counts)), file=summary)
    for fault in faults:
        print("FAIL: " + fault, file=summary)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import sys

from def_layout import Layout

MAX_CHANNEL_UM = 12.0
SLICES = {"north_west": "u_slice0", "south_west": "u_slice1",
          "north_east": "u_slice2", "south_east": "u_slice3"}


def slice_boxes(layout):
    boxes = {}
    for place, name in SLICES.items():
        if name not in layout.components or layout.components[name]["place"] is None:
            raise ValueError("slice %s is missing or unplaced" % name)
        boxes[place] = layout.box(name)
    return boxes


def channels(layout):
    """(name, width, overlap along the channel) for the west and east channels."""
    boxes = slice_boxes(layout)
    found = []
    for side in ("west", "east"):
        north, south = boxes["north_" + side], boxes["south_" + side]
        width = north[1] - south[3]
        overlap = min(north[2], south[2]) - max(north[0], south[0])
        found.append((side, width, overlap))
    return found


def spine_width(layout):
    boxes = slice_boxes(layout)
    west = max(boxes["north_west"][2], boxes["south_west"][2])
    east = min(boxes["north_east"][0], boxes["south_east"][0])
    return east - west


def problems(layout):
    faults = []
    for side, width, overlap in channels(layout):
        if overlap <= 0.0:
            faults.append("the %s slices do not face each other across a channel" % side)
        elif width <= 0.0:
            faults.append("the %s slices overlap by %.3f um" % (side, -width))
        elif width > MAX_CHANNEL_UM:
            faults.append("the %s channel is %.3f um wide, over %.1f um" % (side, width, MAX_CHANNEL_UM))
    return faults


def main():
    parser = argparse.ArgumentParser(description="Widths of the channels between the north and south slices of the top.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the slice's SIZE")
    args = parser.parse_args()
    try:
        layout = Layout(args.def_file, args.lef)
        for side, width, overlap in channels(layout):
            print("%s channel  %8.3f um wide over %8.3f um" % (side, width, overlap))
        print("spine         %8.3f um" % spine_width(layout))
        faults = problems(layout)
    except (ValueError, KeyError, OSError) as error:
        faults = ["cannot measure: %s" % error]
    for fault in faults:
        print("FAIL: " + fault)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""The clock pin's insertion delay in timing views: min_clock_tree_path and
max_clock_tree_path of the pin, for a rising edge at a given transition,
interpolated in the view's own table.

Usage: clock_insertion.py [--pin clk] [--transition-ps 20] LEVEL:CORNER:FILE.lib ...
Prints one line a view: level, corner, min and max in ps. A view without the
pin, either table or the template that its index comes from fails.
"""
import argparse
import re
import sys
from pathlib import Path


class Failure(Exception):
    pass


def block_after(text, start):
    """The text between the brace that opens at or after start and its match."""
    open_at = text.index("{", start)
    depth = 0
    for at in range(open_at, len(text)):
        if text[at] == "{":
            depth += 1
        elif text[at] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at + 1:at]
    raise Failure("unbalanced braces")


def numbers(body, key):
    found = re.search(rf'{key}\s*\(\s*"([^"]*)"\s*\)', body)
    if not found:
        raise Failure(f"no {key}")
    return [float(value) for value in found.group(1).split(",")]


def interpolate(index, values, at):
    if len(index) != len(values) or len(index) < 2:
        raise Failure(f"a table of {len(values)} values on an index of {len(index)}")
    if not index[0] <= at <= index[-1]:
        raise Failure(f"{at} ps lies outside the table's index {index[0]} to {index[-1]}")
    for low, high, first, second in zip(index, index[1:], values, values[1:]):
        if low <= at <= high:
            return first + (second - first) * (at - low) / (high - low)
    raise Failure("unsorted index")


def insertion(path, pin, transition):
    text = Path(path).read_text()
    unit = re.search(r'time_unit\s*:\s*"1(ps|ns)"', text)
    if not unit:
        raise Failure(f"{path}: no time unit of 1ps or 1ns")
    scale = 1.0 if unit.group(1) == "ps" else 1000.0
    templates = {}
    for found in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)", text):
        body = block_after(text, found.end())
        if "input_net_transition" in body:
            templates[found.group(1)] = [value * scale for value in numbers(body, "index_1")]
    found = re.search(rf'\bpin\s*\(\s*"?{re.escape(pin)}"?\s*\)', text)
    if not found:
        raise Failure(f"{path}: no pin {pin}")
    pin_body = block_after(text, found.end())
    result = {}
    for group in re.finditer(r"\btiming\s*\(\s*\)", pin_body):
        body = block_after(pin_body, group.end())
        kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", body)
        if not kind or kind.group(1) not in ("min_clock_tree_path", "max_clock_tree_path"):
            continue
        rise = re.search(r"cell_rise\s*\(\s*(\w+)\s*\)", body)
        if not rise:
            raise Failure(f"{path}: {kind.group(1)} of {pin} has no cell_rise")
        table = block_after(body, rise.end())
        if rise.group(1) not in templates:
            raise Failure(f"{path}: {kind.group(1)} of {pin} uses {rise.group(1)}, no template on the input transition")
        index = templates[rise.group(1)]
        if re.search(r"index_1", table):
            index = [value * scale for value in numbers(table, "index_1")]
        values = [value * scale for value in numbers(table, "values")]
        result[kind.group(1)] = interpolate(index, values, transition)
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        if kind not in result:
            raise Failure(f"{path}: no {kind} on {pin}")
    return result["min_clock_tree_path"], result["max_clock_tree_path"]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("views", nargs="+", help="LEVEL:CORNER:FILE")
    parser.add_argument("--pin", default="clk")
    parser.add_argument("--transition-ps", type=float, default=20.0)
    args = parser.parse_args()
    try:
        for view in args.views:
            parts = view.split(":", 2)
            if len(parts) != 3:
                raise Failure(f"{view}: give LEVEL:CORNER:FILE")
            level, corner, path = parts
            low, high = insertion(path, args.pin, args.transition_ps)
            print(f"{level} {corner} {low:.1f} {high:.1f}")
    except (Failure, OSError, ValueError) as failure:
        print(f"ERROR clock_insertion: {failure}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())

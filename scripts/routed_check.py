#!/usr/bin/env python3
"""Fail on negative slack or DRC markers of a routed level unless pending lists them."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

SIDES = ("setup", "hold")
NUMBER = r"-?\d+(?:\.\d+)?"
SLACK_HEADER = re.compile(r"^Group\s+Slack$")
RULE = re.compile(r"^-+$")
SLACK_ROW = re.compile(rf"^(\S+)\s+({NUMBER})$")
END_HEADERS = (
    re.compile(r"^(max_delay/setup|min_delay/hold) group \S+$"),
    re.compile(r"^Required\s+Actual$"),
    re.compile(r"^Endpoint\s+Delay\s+Delay\s+Slack$"),
)
END_ROW = re.compile(rf"^(\S+)(?: \(\S+\))?\s+{NUMBER}\s+{NUMBER}\s+({NUMBER}) \(VIOLATED\)$")
DRC_TYPE = re.compile(r"^violation type: (.+)$")
DRC_DETAIL = re.compile(r"^\s+(srcs:.*|bbox = .* on Layer \S+)$")


class Unreadable(Exception):
    pass


def read_worst(path):
    """Worst slack over the path groups of a slack-only report."""
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    slacks = []
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line or SLACK_HEADER.match(line) or RULE.match(line):
            continue
        match = SLACK_ROW.match(line)
        if not match:
            raise Unreadable(f"{path}: unparsed line '{line}'")
        slacks.append(float(match.group(2)))
    if not slacks:
        raise Unreadable(f"{path}: no path group")
    return min(slacks)


def read_ends(path):
    """Failing ends of an end report, with the names of the worst few."""
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    ends = []
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line or line == "No paths found." or RULE.match(line):
            continue
        if any(header.match(line) for header in END_HEADERS):
            continue
        match = END_ROW.match(line)
        if not match:
            raise Unreadable(f"{path}: unparsed line '{line}'")
        ends.append((float(match.group(2)), match.group(1)))
    return sorted(ends)


def read_markers(path):
    """Violation types of the router's DRC report."""
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    markers = []
    for line in path.read_text().splitlines():
        if not line.strip():
            continue
        match = DRC_TYPE.match(line)
        if match:
            markers.append(match.group(1))
        elif not DRC_DETAIL.match(line) or not markers:
            raise Unreadable(f"{path}: unparsed line '{line.strip()}'")
    return markers


def read_pending(path, prefix):
    """The pending rows of one level, by key."""
    rows = {}
    if not path.is_file():
        return rows
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        key = line.split()[0]
        if key.startswith(prefix + ":"):
            rows[key] = line[len(key):].strip()
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", help="slice or top")
    parser.add_argument("reports", type=Path, help="folder of the routed check's reports")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    args = parser.parse_args()

    prefix = f"zpad_routed_{args.level}"
    misses = {}
    failing = {}
    try:
        for corner in args.corners:
            for side in SIDES:
                worst = read_worst(args.reports / f"{side}_{corner}.slack")
                ends = read_ends(args.reports / f"{side}_{corner}.ends")
                print(f"{side:5} {corner:6} worst {worst:9.3f} ps, {len(ends)} ends below 0")
                if (worst < 0) != bool(ends):
                    raise Unreadable(f"{side} at {corner}: worst slack {worst} and {len(ends)} failing ends disagree")
                if worst < 0:
                    failing[f"{prefix}:{side}/{corner}"] = ends
        markers = read_markers(args.reports / "drc.rpt")
        print(f"drc    {len(markers)} markers")
        if markers:
            kinds = sorted(set(markers))
            misses[f"{prefix}:drc"] = f"{len(markers)} markers ({', '.join(kinds)})"
    except Unreadable as error:
        print(f"FAIL {error}")
        return 1

    # A row NAME:SIDE/CORNER lists every failing end there, and a row
    # NAME:SIDE/CORNER:PATTERN the ends whose names match the pattern.
    pending = read_pending(args.pending, prefix)
    failed = False
    used = set()
    for check, ends in failing.items():
        unlisted = []
        for slack, name in ends:
            rows = [key for key in pending if key == check or
                    (key.startswith(check + ":") and fnmatch.fnmatchcase(name, key[len(check) + 1:]))]
            used.update(rows)
            if not rows:
                unlisted.append((slack, name))
        listed = [end for end in ends if end not in unlisted]
        if listed:
            print(f"pending {check}: {len(listed)} ends listed, worst {listed[0][0]:.1f} ps")
        if unlisted:
            names = ", ".join(f"{name} {slack:.1f}" for slack, name in unlisted[:3])
            misses[check] = f"{unlisted[0][0]:.1f} ps on {len(unlisted)} ends ({names})"
    for key, figure in misses.items():
        if key in pending:
            used.add(key)
            print(f"pending {key}: {figure}")
        else:
            print(f"FAIL {key}: {figure}, not in {args.pending}")
            failed = True
    for key in pending:
        if key not in used:
            print(f"FAIL {key} is listed in {args.pending} but nothing misses")
            failed = True
    print("routed check " + ("failed" if failed else "passed") + f" for the {args.level}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

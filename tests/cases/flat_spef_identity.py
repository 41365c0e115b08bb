#!/usr/bin/env python3
"""The top alone, timed from its own parasitics and from scripts/flat_spef.py's
rewrite of them with no block stitched in: every end's slack must agree.

This tests what the stitched file changes in every net, the renaming and the
coupling capacitance moved to ground at the net's own node, in sign-off's
timer. A third reading, from a copy without any coupling capacitor, must
disagree, so that the comparison is seen to fail.

Usage: flat_spef_identity.py MODE CORNER TOP_NETLIST TOP_SPEF SLICE_LIB OUT [--tool sta]
"""
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import flat_timing  # noqa: E402  (the kit's Liberty as the flat check reads it)

TCL = Path(__file__).resolve().parent / "flat_spef_identity.tcl"
# An end: its pin, its cell in brackets for a pin of a cell, required and actual delay, and slack.
END = re.compile(r"^(\S+)(?: \(\S+\))?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)\s*$", re.M)


def time_top(args, spef, report, liberty):
    environment = dict(os.environ, IDENTITY_LIBERTY=" ".join(liberty), IDENTITY_NETLIST=str(args.top_netlist),
                       IDENTITY_SPEF=str(spef), IDENTITY_SDC=str(ROOT / "constraints" / f"zpad_top_{args.mode}.sdc"),
                       IDENTITY_REPORT=str(report))
    log = report.with_suffix(".log")
    with open(log, "w") as file:
        done = subprocess.run([args.tool, "-no_init", "-threads", str(args.threads), "-exit", str(TCL)], cwd=ROOT,
                              env=environment, stdout=file, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL,
                              timeout=3600)
    text = log.read_text(errors="replace")
    if done.returncode or "IDENTITY-DONE" not in text or not report.is_file():
        raise SystemExit(f"MISSED timing {spef.name}: {args.tool} ended with {done.returncode} (log {log})")
    body = report.read_text()
    if "=== end" not in body:
        raise SystemExit(f"MISSED timing {spef.name}: unread report {report}")
    ends = {}
    for side in ("max", "min"):
        part = body.split(f"=== {side}\n", 1)[1].split("===", 1)[0]
        found = {(side, name): float(slack) for name, _, _, slack, _ in END.findall(part)}
        if not found:
            raise SystemExit(f"MISSED timing {spef.name}: no {side} end in {report}")
        ends.update(found)
    return ends


def compare(first, second):
    if set(first) != set(second):
        return None, len(set(first) ^ set(second))
    worst = max(abs(first[key] - second[key]) for key in first)
    return worst, 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode")
    parser.add_argument("corner")
    parser.add_argument("top_netlist")
    parser.add_argument("top_spef")
    parser.add_argument("slice_lib")
    parser.add_argument("out")
    parser.add_argument("--tool", default="sta")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    liberty = [str(path) for path in flat_timing.liberty_files(args.corner)] + [str(Path(args.slice_lib).resolve())]
    rewritten = out / "top_alone.spef"
    done = subprocess.run([sys.executable, str(ROOT / "scripts" / "flat_spef.py"), args.top_spef, str(rewritten)],
                          capture_output=True, text=True)
    if done.returncode:
        print(f"MISSED rewrite: {(done.stdout + done.stderr).strip()[-300:]}")
        return 1
    bare = out / "no_coupling.spef"
    with open(args.top_spef) as source, open(bare, "w") as target:
        part = None
        for line in source:
            text = line.strip()
            if text.startswith("*"):
                part = text.split()[0] if text.split() else part
            if part == "*CAP" and len(text.split()) == 4:
                continue
            target.write(line)
    own = time_top(args, Path(args.top_spef), out / "own.rpt", liberty)
    stitched = time_top(args, rewritten, out / "rewritten.rpt", liberty)
    fault = time_top(args, bare, out / "no_coupling.rpt", liberty)
    failed = 0
    worst, odd = compare(own, stitched)
    if worst is None or worst > 0.00051:
        print(f"MISSED identity: {odd} ends differ in name, worst slack difference {worst} ps over {len(own)} ends")
        failed += 1
    else:
        print(f"CLEAN identity: {len(own)} ends, worst slack difference {worst:.4f} ps")
    worst, odd = compare(own, fault)
    if worst is not None and worst <= 0.00051:
        print(f"MISSED fault: without coupling capacitance every end still agrees ({len(own)} ends)")
        failed += 1
    else:
        print(f"CAUGHT fault: without coupling capacitance the worst end moves by {worst:.4f} ps" if worst is not None
              else f"CAUGHT fault: {odd} ends differ")
    print(f"{2 - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "flat_timing.tcl"
STITCH = ROOT / "scripts" / "flat_spef.py"
DESIGN = "zpad_top"
# The sign-off command owns every pending key that starts with a design name,
# so this check keys its rows by a name of its own.
KEY = "zpad_flat"
BLOCK = "zpad_slice"
SLICES = 4
CORNERS = {"slow": "SS", "fast": "FF"}
MODES = ("func", "shift")
CHECKS = ("setup", "hold")

# Liberty of the kit, one file per group and threshold voltage, as sign-off reads them
LIBERTY_GROUPS = (("AO", "211120.lib.gz"), ("INVBUF", "220122.lib.gz"), ("OA", "211120.lib.gz"),
                  ("SEQ", "220123.lib"), ("SIMPLE", "211120.lib.gz"))
THRESHOLDS = ("LVT", "SLVT", "RVT")
MACRO_LIBERTY = "fakeram_256x128.lib"
LEF_FILES = ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
             "asap7sc7p5t_28_R_1x_220121a.lef", "fakeram_256x128.lef")


class Failure(Exception):
    pass


def platform():
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise Failure("FLOW_HOME is not set")
    return Path(home) / "platforms" / "asap7"


def liberty_files(corner):
    folder = platform() / "lib" / "NLDM"
    files = [folder / f"asap7sc7p5t_{group}_{vt}_{CORNERS[corner]}_nldm_{end}"
             for group, end in LIBERTY_GROUPS for vt in THRESHOLDS]
    files.append(folder / MACRO_LIBERTY)
    return files


def need_file(path, what):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"{what} {path} does not exist")
    if path.stat().st_size == 0:
        raise Failure(f"{what} {path} is empty")
    return path.resolve()


def check_spef(path, design):
    with open(path, errors="replace") as file:
        head = [next(file, "") for _ in range(40)]
    text = "".join(head)
    if not text.startswith("*SPEF"):
        raise Failure(f"{path} is not a SPEF file")
    found = re.search(r'^\*DESIGN\s+"?([^"\s]+)', text, re.M)
    if not found or found.group(1) != design:
        raise Failure(f"{path} describes {found.group(1) if found else 'no design'}, not {design}")
    divider = re.search(r"^\*DIVIDER\s+(\S+)", text, re.M)
    if not divider or divider.group(1) != "/":
        raise Failure(f"{path} has the hierarchy divider {divider.group(1) if divider else 'unset'}, and the timer reads /")


def pending_rows(path):
    """Rows of our own check: {key: reason}."""
    rows = {}
    if not path.exists():
        return rows
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, *rest = line.split(None, 1)
        reason = rest[0] if rest else ""
        if not key.startswith(f"{KEY}:"):
            continue
        shape = re.fullmatch(rf"{KEY}:({'|'.join(CHECKS)})/({'|'.join(MODES)})/({'|'.join(CORNERS)})", key)
        if not shape:
            raise Failure(f"{path}:{number}: {key} names no flat timing check (CHECK/MODE/CORNER)")
        if not reason.strip():
            raise Failure(f"{path}:{number}: {key} gives no reason")
        rows[key] = reason.strip()
    return rows


def sections(text):
    found = {}
    for block in re.split(r"^=== ", text, flags=re.M)[1:]:
        title, _, body = block.partition("\n")
        found[title.strip()] = body
    return found


def number(pattern, text, what):
    found = re.search(pattern, text, re.M)
    if not found:
        raise Failure(f"unparsed report: no {what}")
    return float(found.group(1))


def read_report(path, limit):
    if not path.is_file():
        raise Failure(f"the timer wrote no report {path}")
    parts = sections(path.read_text())
    needed = ("Design", "Parasitic annotation", "Loaded unannotated drivers", "Setup summary", "Hold summary",
              "Setup worst paths", "Hold worst paths", "Setup failing ends", "Hold failing ends", "End")
    missing = [title for title in needed if title not in parts]
    if missing:
        raise Failure(f"unparsed report: no section {', '.join(missing)}")

    design = parts["Design"]
    slices = re.search(r"^slices (.*)$", design, re.M)
    if not slices or len(slices.group(1).split()) != SLICES:
        raise Failure(f"expected {SLICES} instances of {BLOCK}, found {slices.group(1) if slices else 'none'}")
    result = {"cells": int(number(r"^leaf cells (\d+)", design, "cell count")), "slices": slices.group(1).split()}
    if not result["cells"]:
        raise Failure("unparsed report: no leaf cell counted")

    listing = parts["Loaded unannotated drivers"]
    loaded = int(number(r"^loaded unannotated drivers (\d+)", listing, "unannotated count"))
    partial = int(number(r"^partially annotated drivers (\d+)", listing, "partial annotation count"))
    listed = int(number(r"Found (\d+) partially unannotated drivers", parts["Parasitic annotation"], "partial annotation count"))
    if partial != listed:
        raise Failure(f"unparsed report: {listed} partially annotated drivers reported, {partial} read")
    result["unannotated_loaded"] = loaded
    result["partially_annotated"] = partial
    if loaded + partial > limit:
        names = re.findall(r"^  (\S+)", listing, re.M)[:5]
        raise Failure(f"{loaded} loaded nets have no parasitics and {partial} lack some (at most {limit} in all), "
                      f"first {' '.join(names)}")

    for check, side in (("setup", "max"), ("hold", "min")):
        summary = parts[f"{check.capitalize()} summary"]
        worst = number(rf"^worst slack {side} (-?[\d.]+)\s*$", summary, f"{check} worst slack")
        total = number(rf"^tns {side} (-?[\d.]+)\s*$", summary, f"{check} TNS")
        failing = len(re.findall(r"\(VIOLATED\)\s*$", parts[f"{check.capitalize()} failing ends"], re.M))
        if not re.search(r"slack \((MET|VIOLATED)\)", parts[f"{check.capitalize()} worst paths"]):
            raise Failure(f"unparsed report: no {check} path")
        if (worst < 0) != (failing > 0) or (total < 0) != (failing > 0):
            raise Failure(f"unparsed report: {check} worst slack {worst}, TNS {total} and {failing} failing ends disagree")
        result[check] = {"wns_ps": worst, "tns_ps": total, "failing_ends": failing}

    arrival = parts.get("Clock arrival")
    if arrival is None:
        raise Failure("unparsed report: no section Clock arrival")
    result["clock_arrival_ps"] = {level: number(rf"^mean {level} (-?[\d.]+) registers \d+$", arrival, f"{level} mean arrival")
                                  for level in ("top", "slices", "die")}
    between = parts.get("Setup failing ends between registers")
    if between is None:
        raise Failure("unparsed report: no section Setup failing ends between registers")
    result["setup_failing_ends_between_registers"] = len(re.findall(r"\(VIOLATED\)\s*$", between, re.M))

    # A reading with the inputs of a gate that carry one signal switching together, where the timer
    # models it (FLAT_TIMER_TCL): a figure for information, which the verdict does not use.
    if "Inputs switching together summary" in parts:
        joint = parts["Inputs switching together summary"]
        result["joint_inputs"] = {
            "setup_wns_ps": number(r"^worst slack max (-?[\d.]+)\s*$", joint, "joint setup worst slack"),
            "setup_tns_ps": number(r"^tns max (-?[\d.]+)\s*$", joint, "joint inputs setup TNS"),
            "hold_wns_ps": number(r"^worst slack min (-?[\d.]+)\s*$", joint, "joint inputs hold worst slack"),
            "hold_tns_ps": number(r"^tns min (-?[\d.]+)\s*$", joint, "joint inputs hold TNS")}
    return result


def stitch(args, out):
    """The whole die's parasitics in one file (scripts/flat_spef.py)."""
    stitched = out / "flat.spef"
    command = [sys.executable, str(STITCH), str(args.top_spef), str(stitched), "--block", str(args.slice_spef),
               "--cell", BLOCK]
    done = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, stdin=subprocess.DEVNULL)
    (out / "flat_spef.log").write_text(done.stdout + done.stderr)
    found = re.search(r"^flat_spef: (.*)$", done.stdout, re.M)
    if done.returncode != 0 or not found or not stitched.is_file():
        lines = (done.stdout + done.stderr).strip().splitlines()
        raise Failure(f"stitching the parasitics failed: {lines[-1] if lines else f'exit {done.returncode}'}")
    figures = dict(part.rsplit(" ", 1) for part in found.group(1).split(", ") if not part.startswith("instances "))
    instances = re.search(r"instances ([^,]*)", found.group(1))
    if not instances or len(instances.group(1).split()) != SLICES:
        raise Failure(f"the parasitics were stitched at {instances.group(1) if instances else 'no'} instances of {BLOCK}, not {SLICES}")
    return stitched, {key: int(value) for key, value in figures.items()}


def run_timer(args, out, liberty):
    report = out / "report.txt"
    log = out / "flat.log"
    report.unlink(missing_ok=True)
    database = Path(args.tool).name == "openroad"
    environment = dict(os.environ,
                       FLAT_LIBERTY=" ".join(str(path) for path in liberty),
                       FLAT_LEF=" ".join(str(platform() / "lef" / name) for name in LEF_FILES) if database else "",
                       FLAT_LINK_OPTIONS="-hier" if database else "",
                       FLAT_TOP_NETLIST=str(args.top_netlist), FLAT_SLICE_NETLIST=str(args.slice_netlist),
                       FLAT_TOP_SPEF=str(args.top_spef), FLAT_SLICE_SPEF=str(args.slice_spef),
                       FLAT_SPEF=str(args.stitched or ""),
                       FLAT_SDC=str(args.sdc), FLAT_REPORT=str(report), FLAT_PATHS=str(args.paths))
    command = [args.tool, "-no_init", "-threads", str(args.threads), "-exit", str(SCRIPT)]
    start = time.monotonic()
    with open(log, "w") as file:
        try:
            run = subprocess.run(command, cwd=ROOT, env=environment, stdout=file, stderr=subprocess.STDOUT,
                                 stdin=subprocess.DEVNULL, timeout=args.timeout)
        except FileNotFoundError:
            raise Failure(f"no timer {args.tool}")
        except subprocess.TimeoutExpired:
            raise Failure(f"{args.tool} ran over {args.timeout} s (log {log})")
    seconds = time.monotonic() - start
    text = log.read_text(errors="replace")
    marks = [(name, int(stamp)) for name, stamp in re.findall(r"^FLAT-STEP (\w+) (\d+)$", text, re.M)]
    steps = {name: after - stamp for (name, stamp), (_, after) in zip(marks, marks[1:])}
    error = re.search(r"^FLAT-ERROR: (.*)$", text, re.M)
    if error:
        # A timer that keeps fewer copies of the slice fails on their missing nets first.
        slices = re.search(r"^slices (.*)$", report.read_text(), re.M) if report.is_file() else None
        if slices and len(slices.group(1).split()) != SLICES:
            raise Failure(f"expected {SLICES} instances of {BLOCK}, found {slices.group(1)}, then {error.group(1)} (log {log})")
        raise Failure(f"{error.group(1)} (log {log})")
    if run.returncode != 0 or not re.search(r"^FLAT-DONE$", text, re.M):
        tail = " | ".join(text.strip().splitlines()[-3:])
        raise Failure(f"{args.tool} ended with {run.returncode} before the reports were done: {tail} (log {log})")
    return report, seconds, steps


def main():
    parser = argparse.ArgumentParser(description=f"Flat timing of {DESIGN} with every {BLOCK} from its own netlist and parasitics.")
    parser.add_argument("mode", choices=MODES)
    parser.add_argument("corner", choices=sorted(CORNERS))
    parser.add_argument("top_netlist")
    parser.add_argument("slice_netlist")
    parser.add_argument("top_spef")
    parser.add_argument("slice_spef")
    parser.add_argument("--tool", default="sta", help="timer that runs scripts/flat_timing.tcl (sta, openroad or the router)")
    parser.add_argument("--sdc", help="default constraints/zpad_top_MODE.sdc")
    parser.add_argument("--out", help="default build/flat/MODE_CORNER")
    parser.add_argument("--pending", default=str(ROOT / "signoff" / "pending"))
    parser.add_argument("--paths", type=int, default=5, help="worst paths reported for each path group")
    parser.add_argument("--max-unannotated", type=int, default=5, help="loaded nets allowed without all their parasitics")
    parser.add_argument("--info", action="store_true",
                        help="a reading for information: figures only, no verdict and no pending rows")
    parser.add_argument("--per-level", action="store_true",
                        help="read each level's parasitics, a slice's under its instance, instead of one stitched file")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    out = Path(args.out or ROOT / "build" / "flat" / f"{args.mode}_{args.corner}").resolve()
    out.mkdir(parents=True, exist_ok=True)
    summary = {"design": DESIGN, "check": "flat", "mode": args.mode, "corner": args.corner,
               "tool": Path(args.tool).name, "verdict": "ERROR"}
    try:
        args.sdc = need_file(args.sdc or ROOT / "constraints" / f"{DESIGN}_{args.mode}.sdc", "SDC")
        args.top_netlist = need_file(args.top_netlist, "top netlist")
        args.slice_netlist = need_file(args.slice_netlist, "slice netlist")
        args.top_spef = need_file(args.top_spef, "top SPEF")
        args.slice_spef = need_file(args.slice_spef, "slice SPEF")
        check_spef(args.top_spef, DESIGN)
        check_spef(args.slice_spef, BLOCK)
        liberty = [need_file(path, "Liberty") for path in liberty_files(args.corner)]
        rows = pending_rows(Path(args.pending))
        args.stitched = None
        if not args.per_level:
            args.stitched, summary["stitched"] = stitch(args, out)
        try:
            report, seconds, steps = run_timer(args, out, liberty)
        finally:
            # Half a gigabyte a run; flat_spef.log keeps its figures.
            if args.stitched is not None:
                args.stitched.unlink(missing_ok=True)
        result = read_report(report, args.max_unannotated)
        summary.update(result)
        summary["seconds"] = round(seconds, 1)
        summary["step_seconds"] = steps
    except Failure as failure:
        summary["error"] = str(failure)
        (out / "summary.json").write_text(json.dumps(summary) + "\n")
        print(f"ERROR flat/{args.mode}/{args.corner}: {failure}")
        print(json.dumps(summary))
        return 2

    verdicts = []
    for check in CHECKS:
        figures = result[check]
        key = f"{KEY}:{check}/{args.mode}/{args.corner}"
        missed = figures["wns_ps"] < 0
        if args.info:
            verdict, note = "INFO", " (for information, not judged)"
        elif missed and key in rows:
            verdict, note = "OPEN", f" [open: {rows[key]}]"
        elif missed:
            verdict, note = "FAIL", ""
        elif key in rows:
            verdict, note = "FAIL", f" [nothing fails under the pending row {key}: remove the row]"
        else:
            verdict, note = "PASS", ""
        figures["verdict"] = verdict
        verdicts.append(verdict)
        print(f"{verdict} {check}/{args.mode}/{args.corner}: worst {figures['wns_ps']:.1f} ps, "
              f"TNS {figures['tns_ps']:.1f} ps, {figures['failing_ends']} failing ends{note}")
    means = result["clock_arrival_ps"]
    print(f"INFO clock arrival/{args.mode}/{args.corner}: mean of the top's registers {means['top']:.1f} ps, "
          f"of the slices' {means['slices']:.1f} ps, of the die's {means['die']:.1f} ps; "
          f"{result['setup_failing_ends_between_registers']} setup ends between registers fail")
    if "joint_inputs" in result:
        joint = result["joint_inputs"]
        print(f"INFO inputs switching together/{args.mode}/{args.corner}: setup worst {joint['setup_wns_ps']:.1f} ps, "
              f"hold worst {joint['hold_wns_ps']:.1f} ps (not judged)")
    summary["verdict"] = ("INFO" if args.info else "FAIL" if "FAIL" in verdicts else "OPEN" if "OPEN" in verdicts
                          else "PASS")
    summary["report"] = str(report)
    (out / "summary.json").write_text(json.dumps(summary) + "\n")
    print(json.dumps(summary))
    print(f"FLAT {summary['verdict']}")
    return 1 if summary["verdict"] == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())

import argparse
import concurrent.futures
import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
DRIVER = ROOT / "scripts" / "flat_timing.py"
HUGE_PF = 50.0


def spef_units(text):
    unit = re.search(r"^\*C_UNIT\s+(\S+)\s+(\S+)", text, re.M)
    scale = {"PF": 1.0, "FF": 1e-3}.get(unit.group(2).upper()) if unit else None
    if scale is None:
        raise SystemExit("the SPEF gives no capacitance unit in pF or fF")
    return float(unit.group(1)) * scale


def register_net_loaded(text):
    """The slice SPEF with one register-to-register net given a huge ground capacitance."""
    unit_pf = spef_units(text)
    for net in re.finditer(r"^\*D_NET (\S+) (\S+)\n(.*?)^\*END\n", text, re.M | re.S):
        body = net.group(3)
        connections = body.split("*CAP")[0]
        if not re.search(r"^\*I \S+:QN? O", connections, re.M) or not re.search(r"^\*I \S+:(SI|D) I", connections, re.M):
            continue
        ground = re.search(r"^(\d+ \S+ )(\S+)$", body.split("*CAP", 1)[1], re.M)
        if not ground:
            continue
        huge = HUGE_PF / unit_pf
        start = net.start(3) + len(body.split("*CAP", 1)[0]) + len("*CAP") + ground.start(2)
        total = float(net.group(2)) + huge
        changed = text[:start] + f"{huge:g}" + text[start + len(ground.group(2)):]
        head = f"*D_NET {net.group(1)} {total:g}"
        return changed[:net.start()] + head + changed[net.start() + len(f"*D_NET {net.group(1)} {net.group(2)}"):]
    return None


def half_the_nets(text):
    """The slice SPEF cut after half of its nets, as a run that stopped while writing."""
    starts = [found.start() for found in re.finditer(r"^\*D_NET ", text, re.M)]
    return text[:starts[len(starts) // 2]] if len(starts) > 10 else None


def shorter_period(text):
    """The SDC with every clock ten times faster."""
    changed = re.sub(r"(create_clock .*-period )([\d.]+)", lambda found: f"{found.group(1)}{float(found.group(2)) / 10:g}", text)
    return changed if changed != text else None


def unknown_cell(text):
    """The slice netlist with one buffer of a cell that no library holds."""
    changed = re.sub(r"^(\s*)BUFx(\d+)_ASAP7_75t_(\w+) ", r"\1BUFx\2_ASAP7_75t_Q ", text, count=1, flags=re.M)
    return changed if changed != text else None


def empty_slice_module(text):
    """The top netlist with an empty zpad_slice module after it, as a netlist written with its blocks' stubs."""
    ports = re.search(r"^\s*zpad_slice \S+ \(\.(\w+)\(", text, re.M)
    return f"{text}\nmodule zpad_slice ({ports.group(1)});\ninput {ports.group(1)};\nendmodule\n" if ports else None


def run(name, inputs, options, out):
    command = [sys.executable, str(DRIVER), inputs["mode"], inputs["corner"], inputs["top_netlist"],
               inputs["slice_netlist"], inputs["top_spef"], inputs["slice_spef"], "--out", str(out / name), *options]
    done = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    return done.returncode, done.stdout + done.stderr


def write(path, text):
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(text)
    return str(path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode")
    parser.add_argument("corner")
    parser.add_argument("top_netlist")
    parser.add_argument("slice_netlist")
    parser.add_argument("top_spef")
    parser.add_argument("slice_spef")
    parser.add_argument("out")
    parser.add_argument("--tool", default="sta")
    parser.add_argument("--jobs", type=int, default=1, help="cases run side by side")
    args = parser.parse_args()
    out = Path(args.out).resolve()
    cases = out / "cases"
    cases.mkdir(parents=True, exist_ok=True)
    base = {key: getattr(args, key) for key in ("mode", "corner", "top_netlist", "slice_netlist", "top_spef", "slice_spef")}
    tool = ["--tool", args.tool]

    # BASE
    # What the base run misses is listed as pending in the cases' own file, so
    # that each fault has to bring a new miss. A base that misses setup shows nothing.
    pending = cases / "pending"
    pending.write_text("")
    code, text = run("base_first", base, tool + ["--pending", str(pending)], out)
    summary_path = out / "base_first" / "summary.json"
    summary = json.loads(summary_path.read_text()) if summary_path.exists() else {}
    if code == 2 or "setup" not in summary:
        print(f"MISSED base: the unchanged inputs do not time\n{text.strip()[-400:]}")
        print("0 passed, 1 failed")
        return 1
    if summary["setup"]["wns_ps"] < 0:
        print(f"MISSED base: setup already misses by {-summary['setup']['wns_ps']:.1f} ps, so no fault can show")
        print("0 passed, 1 failed")
        return 1
    key = f"zpad_flat:{{}}/{args.mode}/{args.corner}"
    if summary["hold"]["wns_ps"] < 0:
        pending.write_text(f"{key.format('hold')}  the unchanged inputs miss hold; the faults are judged on setup\n")

    # CASES
    slice_spef = Path(args.slice_spef).read_text()
    sdc = (ROOT / "constraints" / f"zpad_top_{args.mode}.sdc").read_text()
    slice_netlist = Path(args.slice_netlist).read_text()
    faults = []

    faults.append(("base", base, [], 0, r"^FLAT (PASS|OPEN)$"))

    changed = register_net_loaded(slice_spef)
    if changed:
        faults.append(("slice_net_capacitance", dict(base, slice_spef=write(cases / "slice_net_capacitance.spef", changed)),
                       [], 1, r"^FAIL setup/"))
    else:
        faults.append(("slice_net_capacitance", None, [], 1, "no register-to-register net in the slice SPEF"))

    changed = shorter_period(sdc)
    faults.append(("short_period", base if changed else None,
                   ["--sdc", write(cases / "short_period.sdc", changed)] if changed else [], 1, r"^FAIL setup/"))

    faults.append(("missing_slice_spef", dict(base, slice_spef=str(cases / "no_such.spef")), [], 2,
                   r"^ERROR .*slice SPEF .* does not exist"))
    faults.append(("missing_top_spef", dict(base, top_spef=str(cases / "no_such.spef")), [], 2,
                   r"^ERROR .*top SPEF .* does not exist"))
    faults.append(("swapped_spef", dict(base, slice_spef=base["top_spef"]), [], 2, r"^ERROR .*describes zpad_top"))

    changed = half_the_nets(slice_spef)
    faults.append(("half_slice_spef", dict(base, slice_spef=write(cases / "half_slice.spef", changed)) if changed else None,
                   [], 2, r"^ERROR .*(loaded nets have no parasitics|no port of the block's parasitics)"))

    changed = unknown_cell(slice_netlist)
    faults.append(("unknown_cell", dict(base, slice_netlist=write(cases / "unknown_cell.v", changed)) if changed else None,
                   [], 2, r"^ERROR .*no library cell"))

    changed = empty_slice_module(Path(args.top_netlist).read_text())
    faults.append(("empty_slice_module", dict(base, top_netlist=write(cases / "empty_slice_module.v", changed)) if changed else None,
                   [], 2, r"^ERROR .*holds no cell"))

    stale = cases / "stale_pending"
    stale.write_text(pending.read_text() + f"{key.format('setup')}  a row left behind after the miss was mended\n")
    faults.append(("stale_row", base, ["--pending", str(stale)], 1, r"^FAIL setup/.*remove the row"))

    # The cases run side by side, each in its own folder.
    def attempt(case):
        name, inputs, options, expected, pattern = case
        if inputs is None:
            return None
        if "--pending" not in options:
            options = options + ["--pending", str(pending)]
        return run(name, inputs, tool + options, out)

    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results = list(pool.map(attempt, faults))
    missed = 0
    for (name, inputs, options, expected, pattern), result in zip(faults, results):
        if result is None:
            print(f"MISSED {name}: the fault could not be planted")
            missed += 1
            continue
        code, text = result
        line = next((line for line in text.splitlines() if re.search(pattern, line)), None)
        caught = code == expected and line is not None
        shown = line or (text.strip().splitlines() or ["no output"])[0]
        label = "CLEAN" if name == "base" else "CAUGHT"
        print(f"{label if caught else 'MISSED'} {name}: exit {code} (wanted {expected}): {shown[:300]}")
        missed += not caught
    print(f"{len(faults) - missed} passed, {missed} failed")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())

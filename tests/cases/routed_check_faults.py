#!/usr/bin/env python3
"""Runs the routed check on clean, failing and unreadable reports of its own."""

import subprocess
import sys
import tempfile
from pathlib import Path

CHECK = Path(__file__).resolve().parents[2] / "scripts" / "routed_check.py"

CLEAN_SLACK = """Group                                   Slack
---------------------------------------------
clk                                    {slack}
"""

NO_ENDS = "No paths found.\n"

FAILING_ENDS = """max_delay/setup group clk

                                     Required  Actual
Endpoint                               Delay   Delay   Slack
------------------------------------------------------------
u_a.value_reg[3]/D (SDFHx1_ASAP7_75t_L)  612.40  633.10  -20.700 (VIOLATED)
u_a.value_reg[4]/D (SDFHx1_ASAP7_75t_L)  612.40  620.00  -7.600 (VIOLATED)

"""

MARKER = """violation type: Short
\tsrcs: net:n1 net:n2
\tbbox = (49.3920, 39.4470) - (49.3960, 39.4650) on Layer M2
"""


def write_reports(folder, setup_slow="9.172", setup_ends=NO_ENDS, drc=""):
    folder.mkdir(parents=True)
    for side in ("setup", "hold"):
        for corner in ("slow", "fast"):
            slack = setup_slow if (side, corner) == ("setup", "slow") else "11.788"
            ends = setup_ends if (side, corner) == ("setup", "slow") else NO_ENDS
            (folder / f"{side}_{corner}.slack").write_text(CLEAN_SLACK.format(slack=slack))
            (folder / f"{side}_{corner}.ends").write_text(ends)
    (folder / "drc.rpt").write_text(drc)


def run(folder, pending):
    pending_file = folder / "pending"
    pending_file.write_text(pending)
    result = subprocess.run([sys.executable, str(CHECK), "top", str(folder), "--corners", "slow", "fast",
                             "--pending", str(pending_file)], capture_output=True, text=True)
    return result.returncode, result.stdout


def main():
    failures = 0
    with tempfile.TemporaryDirectory() as scratch:
        root = Path(scratch)
        cases = []

        write_reports(root / "clean")
        cases.append(("clean layout", root / "clean", "", 0))

        write_reports(root / "setup", setup_slow="-20.700", setup_ends=FAILING_ENDS)
        cases.append(("setup miss", root / "setup", "", 1))
        cases.append(("setup miss listed", root / "setup",
                      "zpad_routed_top:setup/slow   -20.7 ps on 2 ends\n", 0))
        cases.append(("setup miss listed for another corner", root / "setup",
                      "zpad_routed_top:setup/fast   -20.7 ps on 2 ends\n", 1))

        cases.append(("setup miss listed by end", root / "setup",
                      "zpad_routed_top:setup/slow:u_a.value_reg*   -20.7 ps on 2 ends\n", 0))
        cases.append(("setup miss with one end outside the listed pattern", root / "setup",
                      "zpad_routed_top:setup/slow:u_a.value_reg[3]*   -20.7 ps\n", 1))
        cases.append(("listed pattern that matches no failing end", root / "setup",
                      "zpad_routed_top:setup/slow:u_a.value_reg*   -20.7 ps\n"
                      "zpad_routed_top:setup/slow:u_b.*   gone\n", 1))

        write_reports(root / "drc", drc=MARKER)
        cases.append(("router marker", root / "drc", "", 1))
        cases.append(("router marker listed", root / "drc", "zpad_routed_top:drc   one short\n", 0))

        cases.append(("pending row with nothing missing", root / "clean",
                      "zpad_routed_top:hold/fast   gone\n", 1))

        write_reports(root / "disagree", setup_slow="-1.000")
        cases.append(("negative worst without failing ends", root / "disagree",
                      "zpad_routed_top:setup/slow   -1.0 ps\n", 1))

        write_reports(root / "garbled")
        (root / "garbled" / "hold_fast.slack").write_text("clk slack unknown\n")
        cases.append(("unparsed slack line", root / "garbled", "", 1))

        write_reports(root / "empty")
        (root / "empty" / "setup_fast.slack").write_text("")
        cases.append(("slack report without a group", root / "empty", "", 1))

        write_reports(root / "missing")
        (root / "missing" / "drc.rpt").unlink()
        cases.append(("missing DRC report", root / "missing", "", 1))

        write_reports(root / "bad_marker", drc="bbox = (1, 2) - (3, 4) on Layer M2\n")
        cases.append(("DRC line outside a violation", root / "bad_marker", "", 1))

        for name, folder, pending, expected in cases:
            code, output = run(folder, pending)
            verdict = "ok" if code == expected else "WRONG"
            if code != expected:
                failures += 1
            print(f"{verdict:5} {name}: exit {code}, expected {expected}")
            if code != expected:
                print(output)

    print(f"{failures} of {len(cases)} cases wrong")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Cases of scripts/flat_spef.py on the small top and block in tests/cases/flat_spef/.

The good case is judged on what the stitched file must hold, read here by a
reader of its own: every net's capacitance adds up to its total, every node of
a net is reached through its resistors from its driver, the top's nets reach
the blocks' loads, and no capacitance is lost or counted twice. Each bad input
must stop the script with its message and leave no file behind.
"""
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
SCRIPT = ROOT / "scripts" / "flat_spef.py"
CASES = Path(__file__).resolve().parent / "flat_spef"


def read(path):
    """{net name: {"total", "pins", "caps", "edges", "driver"}} with names resolved."""
    text = Path(path).read_text()
    names = dict(re.findall(r"^\*(\d+) (\S+)$", text.split("*PORTS")[0].split("*NAME_MAP")[1], re.M))

    def resolve(token):
        found = re.fullmatch(r"\*(\d+)(:.*)?", token)
        if not found:
            return token
        return names[found.group(1)] + (found.group(2) or "")

    nets = {}
    for block in re.findall(r"^\*D_NET (.*?)^\*END$", text, re.M | re.S):
        lines = block.strip().splitlines()
        token, total = lines[0].split()
        net = {"total": float(total), "pins": set(), "caps": {}, "edges": [], "driver": None}
        part = None
        for line in lines[1:]:
            if line in ("*CONN", "*CAP", "*RES"):
                part = line
                continue
            fields = line.split()
            if part == "*CONN":
                net["pins"].add(resolve(fields[1]))
                if (fields[0] == "*I" and fields[2] == "O") or (fields[0] == "*P" and fields[2] == "I"):
                    net["driver"] = resolve(fields[1])
            elif part == "*CAP":
                if len(fields) != 3:
                    raise AssertionError(f"{resolve(token)}: a coupling capacitor is left: {line}")
                node = resolve(fields[1])
                net["caps"][node] = net["caps"].get(node, 0.0) + float(fields[2])
            elif part == "*RES":
                net["edges"].append((resolve(fields[1]), resolve(fields[2])))
        nets[resolve(token)] = net
    return nets


def reached(net):
    seen = {net["driver"]}
    grew = True
    while grew:
        grew = False
        for first, second in net["edges"]:
            if (first in seen) != (second in seen):
                seen |= {first, second}
                grew = True
    return seen


def good_case(out):
    done = subprocess.run([sys.executable, str(SCRIPT), str(CASES / "top.spef"), str(out), "--block",
                           str(CASES / "block.spef")], capture_output=True, text=True)
    if done.returncode != 0:
        return f"exit {done.returncode}: {(done.stdout + done.stderr).strip()[-300:]}"
    nets = read(out)
    problems = []
    for name, net in nets.items():
        if abs(sum(net["caps"].values()) - net["total"]) > 1e-12:
            problems.append(f"{name}: capacitance {sum(net['caps'].values()):g} against the total {net['total']:g}")
        if net["driver"] is None:
            # A block's input that the top leaves open has loads and no driver.
            if not net["pins"]:
                problems.append(f"{name}: no pin")
                continue
            net["driver"] = sorted(net["pins"])[0]
        nodes = set(net["caps"]) | {node for edge in net["edges"] for node in edge} | net["pins"]
        missed = nodes - reached(net)
        if missed:
            problems.append(f"{name}: {' '.join(sorted(missed))} not reached from {net['driver']}")
    expected = {
        "n1": {"drive:Y", "u_slice0/first:A", "u_slice1/first:A"},
        "n2": {"z", "u_slice0/second:Y"},
        "n3": {"u_slice1/second:Y", "sink:A"},
        "u_slice0/inner": {"u_slice0/first:Y", "u_slice0/second:A"},
        "u_slice1/spare": {"u_slice1/third:A"},
    }
    for name, pins in expected.items():
        if name not in nets:
            problems.append(f"no net {name}")
        elif nets[name]["pins"] != pins:
            problems.append(f"{name}: pins {sorted(nets[name]['pins'])}, not {sorted(pins)}")
    if len(nets) != 8:
        problems.append(f"{len(nets)} nets, not 8 (the top's 4 and the blocks' 2 inner nets each)")
    total = sum(net["total"] for net in nets.values())
    if abs(total - (0.003 + 0.0045 + 0.002 + 0.001 + 2 * (0.0034 + 0.0013 + 0.001 + 0.0007))) > 1e-12:
        problems.append(f"total capacitance {total:g} is not the top's and both blocks'")
    return "; ".join(problems)


def bad_cases(folder):
    top = (CASES / "top.spef").read_text()
    block = (CASES / "block.spef").read_text()
    cases = [
        ("block_port_net_missing", top, re.sub(r"\*D_NET \*2 .*?\*END\n", "", block, flags=re.S),
         r"no port of the block's parasitics"),
        ("coupling_elsewhere", top.replace("5 *2:1 *7:1 0.0005", "5 *5:1 *7:1 0.0005"), block,
         r"touches none of its nodes"),
        ("unit_differs", top, block.replace("*C_UNIT 1 PF", "*C_UNIT 1 FF"), r"\*C_UNIT differs"),
        ("top_cut_in_a_net", top[:top.index("*RES\n1 *3:dout")], block, r"ends inside the net"),
        ("block_is_the_top", top, block.replace('*DESIGN "zpad_slice"', '*DESIGN "zpad_top"'), r"describes zpad_top"),
        ("block_port_twice", top, block.replace("*P spare I\n", "*P spare I\n*P din I\n"), r"din is on two nets"),
        ("block_net_two_ports", top, block.replace("*P spare I\n", "*P spare I\n*P extra I\n"), r"does not join"),
        ("pin_on_two_top_nets", top.replace("*I *3:dout O *D zpad_slice", "*I *3:din O *D zpad_slice")
         .replace("1 *3:dout z 50", "1 *3:din z 50").replace("1 *3:dout 0.001", "1 *3:din 0.001"), block,
         r"is on two of the top's nets"),
        ("unread_line", top.replace("*RES\n1 a *4:A 10", "*RES\n1 a *4:A"), block, r"unread resistance"),
    ]
    results = []
    for name, top_text, block_text, pattern in cases:
        top_path = folder / f"{name}_top.spef"
        block_path = folder / f"{name}_block.spef"
        out = folder / f"{name}_out.spef"
        top_path.write_text(top_text)
        block_path.write_text(block_text)
        done = subprocess.run([sys.executable, str(SCRIPT), str(top_path), str(out), "--block", str(block_path)],
                              capture_output=True, text=True)
        text = (done.stdout + done.stderr).strip()
        caught = done.returncode == 2 and re.search(pattern, text) and not out.exists()
        results.append((name, bool(caught), f"exit {done.returncode}: {text[-200:]}"))
    return results


def main():
    failed = 0
    with tempfile.TemporaryDirectory() as folder:
        folder = Path(folder)
        problem = good_case(folder / "good.spef")
        print(f"{'MISSED' if problem else 'CLEAN'} good: {problem or 'every net adds up and is reached from its driver'}")
        failed += bool(problem)
        for name, caught, text in bad_cases(folder):
            print(f"{'CAUGHT' if caught else 'MISSED'} {name}: {text}")
            failed += not caught
    total = 10
    print(f"{total - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

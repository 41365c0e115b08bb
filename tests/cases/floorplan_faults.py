import os
import re
import subprocess
import sys


def setting(config, name, value):
    return re.sub(rf"^(export\s+{name}\s*=).*$", rf"\g<1> {value}", config, count=1, flags=re.M)


def first_sram_turned(layout):
    return re.sub(r"(fakeram_256x128 \+ FIXED \( \d+ \d+ \)) FN ;", r"\1 N ;", layout, count=1)


def cell_in_keepout(layout):
    sram = re.search(r"fakeram_256x128 \+ FIXED \( (\d+) (\d+) \)", layout)
    x, y = int(sram.group(1)) + 16720 + 500, int(sram.group(2)) + 10000
    return re.sub(r"(SDFHx\d_ASAP7_75t_\w+ \+ PLACED \( )\d+ \d+( \))", rf"\g<1>{x} {y}\2", layout, count=1)


def pin_on_north_edge(layout):
    die = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", layout)
    pins = layout.index("\nPINS ")
    head, tail = layout[:pins], layout[pins:]
    tail = re.sub(r"\+ PLACED \( \d+ \d+ \) N ;", f"+ PLACED ( {int(die.group(1)) // 2} {die.group(2)} ) S ;", tail, count=1)
    return head + tail


def broken_chain(layout):
    nets = layout.index("\nNETS ")
    head, tail = layout[:nets], layout[nets:]
    return head + re.sub(r" \( [^ ()]+ SI \)", "", tail, count=1)


FAULTS = [
    ("utilization", None, lambda config: setting(config, "CORE_UTILIZATION", "70")),
    ("srams", first_sram_turned, None),
    ("keepouts", cell_in_keepout, None),
    ("pins", pin_on_north_edge, None),
    ("layers", None, lambda config: setting(config, "MAX_ROUTING_LAYER", "M7")),
    ("scan", broken_chain, None),
]


def main(placed, config_path, out_dir):
    os.makedirs(out_dir, exist_ok=True)
    with open(placed) as file:
        layout = file.read()
    with open(config_path) as file:
        config = file.read()
    checker = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "check_floorplan.py")
    missed = 0
    for rule, edit_layout, edit_config in FAULTS:
        def_path, config_copy = placed, config_path
        if edit_layout:
            def_path = os.path.join(out_dir, f"{rule}.def")
            changed = edit_layout(layout)
            if changed == layout:
                print(f"MISSED {rule}: the fault could not be planted")
                missed += 1
                continue
            with open(def_path, "w") as file:
                file.write(changed)
        if edit_config:
            config_copy = os.path.join(out_dir, f"{rule}.mk")
            with open(config_copy, "w") as file:
                file.write(edit_config(config))
        run = subprocess.run(["openroad", "-python", "-no_splash", checker, "--level", "slice",
                              "--config", config_copy, def_path], capture_output=True, text=True)
        caught = run.returncode == 1 and f"FAIL {rule}:" in run.stdout
        lines = [line for line in run.stdout.splitlines() if line.startswith(f"FAIL {rule}:")]
        print(f"{'CAUGHT' if caught else 'MISSED'} {rule}: {lines[0] if lines else run.stdout.strip()[-200:]}")
        missed += not caught
    print(f"{len(FAULTS) - missed} passed, {missed} failed")
    return 1 if missed else 0


if __name__ == "__main__":
    if len(sys.argv) != 4:
        print("usage: python3 tests/cases/floorplan_faults.py PLACED.def CONFIG.mk OUT_DIR", file=sys.stderr)
        sys.exit(1)
    sys.exit(main(*sys.argv[1:]))

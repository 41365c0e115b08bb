import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from measure_layout import LayoutError, finish, load_block, measure, microns  # noqa: E402

SRAM = "fakeram_256x128"
ROUTING_LAYERS = ["M2", "M3", "M4", "M5", "M6"]
SUPPLY_TYPES = {"POWER", "GROUND"}
BUFFERS = ("BUF", "INV", "CKINV", "HB")


def read_settings(path):
    settings = {}
    pattern = re.compile(r"^\s*(?:export\s+|override\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$")
    with open(path) as lines:
        for line in lines:
            match = pattern.match(line.split("#", 1)[0])
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def box_um(block, box):
    return [microns(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]


# SLICE RULES

def slice_utilization(block, settings):
    target = float(settings.get("CORE_UTILIZATION", "0"))
    if abs(target - 62.0) > 1.0:
        yield f"the floorplan starts at {target:.1f}% instead of 62%"
    placed = measure(block)["utilization_pct"]
    if not 60.0 <= placed <= 75.0:
        yield f"placed utilization {placed:.1f}% lies outside 60% to 75%"


def slice_srams(block, settings):
    channel = float(settings.get("SRAM_CHANNEL_WIDTH", "12.0"))
    core = box_um(block, block.getCoreArea())
    srams = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() != SRAM:
            continue
        match = re.search(r"lane\D*(\d+).*bank\D*(\d+)", inst.getName())
        if not match:
            yield f"{inst.getName()} names no lane and bank"
            continue
        srams[(int(match.group(1)), int(match.group(2)))] = inst
    expected = {(lane, bank) for lane in (0, 1) for bank in range(4)}
    if set(srams) != expected:
        yield f"found SRAMs {sorted(srams)}, expected lanes 0 and 1 with banks 0 to 3"
        return
    previous_right = None
    for bank in range(4):
        lane0, lane1 = srams[(0, bank)], srams[(1, bank)]
        box0, box1 = box_um(block, lane0.getBBox()), box_um(block, lane1.getBBox())
        if lane0.getOrient() != "MY" or lane1.getOrient() != "R0":
            yield f"bank {bank}: lanes are {lane0.getOrient()} and {lane1.getOrient()}, expected MY and R0"
        if abs(box1[0] - box0[2] - channel) > 0.06:
            yield f"bank {bank}: pin channel is {box1[0] - box0[2]:.3f} um, expected {channel:.1f}"
        for box in (box0, box1):
            if box[3] > core[3] + 0.001 or core[3] - box[3] > 0.3:
                yield f"bank {bank}: SRAM top at {box[3]:.3f} um is not on the north core edge at {core[3]:.3f}"
        if previous_right is not None and box0[0] <= previous_right:
            yield f"bank {bank}: pair is not east of pair {bank - 1}"
        previous_right = box1[2]
    if abs(box_um(block, srams[(0, 0)].getBBox())[0] - core[0]) > 0.06:
        yield "pair 0 is not flush with the west core edge"
    if abs(box_um(block, srams[(1, 3)].getBBox())[2] - core[2]) > 0.06:
        yield "pair 3 is not flush with the east core edge"


def slice_keepouts(block, settings):
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "2.0")) - 0.01
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "2.0")) - 0.01
    zones = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            x0, y0, x1, y1 = box_um(block, inst.getBBox())
            zones.append((inst.getName(), x0 - halo_x, y0 - halo_y, x1 + halo_x, y1 + halo_y))
    intruders = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        x0, y0, x1, y1 = box_um(block, inst.getBBox())
        for name, zx0, zy0, zx1, zy1 in zones:
            if x0 < zx1 and x1 > zx0 and y0 < zy1 and y1 > zy0:
                intruders += 1
                if intruders <= 5:
                    yield f"{inst.getName()} lies inside the keep-out of {name}"
                break
    if intruders > 5:
        yield f"{intruders} cells in all lie inside macro keep-outs"


def slice_pins(block, settings):
    die = box_um(block, block.getDieArea())
    pin_layers = set(settings.get("IO_PLACER_H", "M6").split())
    lowest = die[3]
    count = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in SUPPLY_TYPES:
            continue
        count += 1
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                x0, y0, x1, y1 = box_um(block, box)
                if abs(x1 - die[2]) > 0.001:
                    yield f"{bterm.getName()} is not on the east edge"
                layer = box.getTechLayer().getName()
                if layer not in pin_layers:
                    yield f"{bterm.getName()} has its pin on {layer}, not on {' or '.join(sorted(pin_layers))}"
                lowest = min(lowest, y0 - die[1])
    if count == 0:
        yield "the layout has no signal ports"
    elif lowest > 5.0:
        yield f"the lowest port lies {lowest:.1f} um from the south-east corner"


def slice_layers(block, settings):
    low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    if (low, high) != ("M2", "M6"):
        yield f"signals are routed on {low} to {high}, expected M2 to M6"
    for bterm in block.getBTerms():
        if bterm.getSigType() in SUPPLY_TYPES:
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer().getName()
                if layer not in ROUTING_LAYERS:
                    yield f"{bterm.getName()} has a pin on {layer}"


def scan_loads(net, flops, port):
    """Scan inputs and the named output port reached from a net through buffers and inverters."""
    inputs, reached, pending, visited = [], False, [net], set()
    while pending:
        net = pending.pop()
        if net is None or net.getName() in visited:
            continue
        visited.add(net.getName())
        reached = reached or any(bterm.getName() == port for bterm in net.getBTerms())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI" and inst.getName() in flops:
                inputs.append(inst)
            elif inst.getMaster().getName().startswith(BUFFERS):
                pending.extend(other.getNet() for other in inst.getITerms() if other.isOutputSignal())
    return inputs, reached


def slice_scan(block, settings):
    chains = int(settings.get("SCAN_CHAINS", "0"))
    if chains != 8:
        yield f"the flow stitches {chains} chains, expected 8"
    flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    plain = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("DFFH")]
    if plain:
        yield f"{len(plain)} flops have no scan input, such as {plain[0]}"
    seen = set()
    lengths = []
    for chain in range(8):
        port = block.findBTerm(f"scan_in[{chain}]")
        if port is None or port.getNet() is None:
            yield f"scan_in[{chain}] drives nothing"
            continue
        net = port.getNet()
        order = []
        while True:
            inputs, reached = scan_loads(net, flops, f"scan_out[{chain}]")
            if reached and not inputs:
                break
            if len(inputs) != 1 or reached:
                yield f"chain {chain} breaks after {len(order)} flops ({len(inputs)} scan inputs follow)"
                order = None
                break
            flop = inputs[0]
            if flop.getName() in seen:
                yield f"chain {chain} meets {flop.getName()} a second time"
                order = None
                break
            seen.add(flop.getName())
            order.append(flop.getName())
            net = flop.findITerm("QN").getNet()
        if order is None:
            continue
        lengths.append(len(order))
        if not order:
            yield f"chain {chain} holds no flop"
        elif "first_stage" in order[-1]:
            yield f"chain {chain} ends on the synchronizer stage {order[-1]}"
    if len(seen) != len(flops):
        yield f"{len(flops) - len(seen)} scan flops are on no chain"
    if lengths and max(lengths) > 1.1 * min(lengths) + 1:
        yield f"chain lengths run from {min(lengths)} to {max(lengths)}"


SLICE_RULES = [
    ("utilization", slice_utilization),
    ("srams", slice_srams),
    ("keepouts", slice_keepouts),
    ("pins", slice_pins),
    ("layers", slice_layers),
    ("scan", slice_scan),
]

LEVELS = {"slice": SLICE_RULES}


def main():
    parser = argparse.ArgumentParser(
        prog="openroad -python -no_splash scripts/check_floorplan.py",
        description="Holds a placed layout and its flow settings to the floorplan and scan plan.")
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--config", required=True, help="the level's flow settings (config.mk)")
    parser.add_argument("layout", help="placed DEF or ODB")
    args = parser.parse_args()
    try:
        settings = read_settings(args.config)
        block = load_block(args.layout)
    except (OSError, LayoutError) as error:
        print(f"check_floorplan: {error}", file=sys.stderr)
        return 1
    failed = 0
    for name, rule in LEVELS[args.level]:
        try:
            faults = list(rule(block, settings))
        except LayoutError as error:
            faults = [str(error)]
        for fault in faults:
            print(f"FAIL {name}: {fault}")
        if faults:
            failed += 1
        else:
            print(f"PASS {name}")
    print(f"{len(LEVELS[args.level]) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    finish(main())

#!/usr/bin/env python3
import argparse
import re
import sys

from def_layout import Layout
from measure_channels import problems as channel_problems, slice_boxes

SLICE_ORIENTATIONS = {"u_slice0": "N", "u_slice1": "FS", "u_slice2": "FN", "u_slice3": "S"}
# The SRAM pins lie on the macro's west edge in R0, so each SRAM is turned one
# step further than the slice of its quadrant to face the spine's middle.
SRAM_ORIENTATIONS = {"north_west": "FN", "north_east": "N", "south_west": "S", "south_east": "FS"}
SLICE_MASTER = "zpad_slice"
SRAM_MASTER = "fakeram_256x128"
BAND_UM = 20.0
SPINE_UM = 60.0
CHANNEL_UM = 10.0
ROW_UM = 0.27
SNAP_UM = 4 * ROW_UM + 0.054
FRAME_REACH_UM = 50.0
SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
POWER_LAYERS = ["M8", "M9"]
MAX_STRAP_UM = 2.0
MIN_POWER_COVER = 0.5
CHAINS = 40
TOP_CHAINS = 8
TOLERANCE = 0.01
LEGALIZE_UM = 1.0
DATA_PINS = ("D", "Q", "QN")
BUFFER_MASTERS = r"(BUF|INV|HB|CKINV|CKBUF)"
WEST_PORTS = ("rst_n", "s_axis_cmd_", "m_axis_sts_", "scan_", "test_mode")


def quadrant(layout, box):
    center_x = (box[0] + box[2]) / 2.0
    center_y = (box[1] + box[3]) / 2.0
    north = center_y > (layout.die[1] + layout.die[3]) / 2.0
    east = center_x > (layout.die[0] + layout.die[2]) / 2.0
    return ("north_" if north else "south_") + ("east" if east else "west")


def spine(layout):
    boxes = slice_boxes(layout)
    return (max(boxes["north_west"][2], boxes["south_west"][2]),
            min(boxes["north_east"][0], boxes["south_east"][0]))


def band_bottom(layout):
    return max(box[3] for box in slice_boxes(layout).values())


def edge_of(layout, point):
    x, y = point
    distances = {"west": x - layout.die[0], "east": layout.die[2] - x,
                 "south": y - layout.die[1], "north": layout.die[3] - y}
    return min(distances, key=distances.get)


def check_orientation(layout, config):
    faults = []
    for name, expected in SLICE_ORIENTATIONS.items():
        component = layout.components.get(name)
        if component is None or component["place"] is None:
            faults.append("%s is missing or unplaced" % name)
        elif component["place"][2] != expected:
            faults.append("%s is %s, expected %s" % (name, component["place"][2], expected))
    srams = layout.instances_of(SRAM_MASTER)
    if len(srams) != 4:
        faults.append("%d combiner SRAMs, expected 4" % len(srams))
    for name in srams:
        place = quadrant(layout, layout.box(name))
        orientation = layout.components[name]["place"][2]
        if orientation != SRAM_ORIENTATIONS[place]:
            faults.append("SRAM %s (%s) is %s, expected %s" % (name, place, orientation, SRAM_ORIENTATIONS[place]))
    return faults


def check_channels(layout, config):
    return channel_problems(layout)


def check_pins(layout, config):
    faults = []
    west, east = spine(layout)
    mouth = (slice_boxes(layout)["south_west"][3], slice_boxes(layout)["north_west"][1])
    for name, pin in sorted(layout.pins.items()):
        if pin["place"] is None:
            if pin["net"] not in ("VDD", "VSS"):
                faults.append("pin %s is unplaced" % name)
            continue
        edge = edge_of(layout, pin["place"])
        x, y = pin["place"]
        if name.startswith("m_axi_"):
            if edge != "north" or not west - FRAME_REACH_UM - TOLERANCE <= x <= east + FRAME_REACH_UM + TOLERANCE:
                faults.append("frame pin %s at (%.2f, %.2f) is not on the north edge within %.0f um of the spine"
                              % (name, x, y, FRAME_REACH_UM))
        elif name == "clk":
            if edge != "north" or not west <= x <= east:
                faults.append("clk at (%.2f, %.2f) is not on the north edge at the spine" % (x, y))
        elif name.startswith(WEST_PORTS):
            if edge != "west" or not mouth[0] <= y <= mouth[1]:
                faults.append("pin %s at (%.2f, %.2f) is not on the west edge in the channel mouth" % (name, x, y))
    return faults


def register_neighbours(layout, net):
    """Registers whose data pins are on a net, directly or through one buffer or inverter."""
    def registers_on(name):
        return [component for component, pin in layout.nets.get(name, [])
                if pin in DATA_PINS and re.match(r"(SDF|DFF)", layout.components.get(component, {}).get("master", ""))]

    found = registers_on(net)
    for component, pin in layout.nets.get(net, []):
        master = layout.components.get(component, {}).get("master", "")
        if re.match(BUFFER_MASTERS, master):
            found.extend(registers_on(layout.connections_of(component, "Y" if pin == "A" else "A")))
    return found


def check_band(layout, config):
    faults = []
    bottom = band_bottom(layout)
    height = layout.die[3] - bottom
    if height < BAND_UM - TOLERANCE:
        faults.append("the north band is %.3f um tall, under %.0f um" % (height, BAND_UM))
    for name in layout.instances_of(SLICE_MASTER) + layout.instances_of(SRAM_MASTER):
        if layout.box(name)[3] > bottom + TOLERANCE:
            faults.append("macro %s reaches into the band" % name)
    frame_nets = {pin["net"] for name, pin in layout.pins.items() if name.startswith("m_axi_")}
    registers = set()
    for net in frame_nets:
        registers.update(register_neighbours(layout, net))
    unplaced = sorted(name for name in registers if layout.components[name]["place"] is None)
    if unplaced:
        faults.append("%d frame-port registers are unplaced, such as %s" % (len(unplaced), unplaced[0]))
    # Legalization after the placement regions are released may move a register
    # by a few rows.
    outside = sorted(name for name in set(registers) - set(unplaced)
                     if layout.components[name]["place"][1] < bottom - LEGALIZE_UM)
    if outside:
        faults.append("%d of %d frame-port registers lie below the band, such as %s"
                      % (len(outside), len(registers), outside[0]))
    return faults


def check_spine(layout, config):
    faults = []
    die_width = layout.die[2] - layout.die[0]
    die_height = layout.die[3] - layout.die[1]
    if abs(die_width - 2.0 * die_height) > ROW_UM:
        faults.append("the die is %.3f x %.3f um, not 2:1" % (die_width, die_height))
    # The outline is held at 2:1, so the spine takes what the slices leave. A
    # slice under 2:1 widens it past its plan, by what the planned channel and
    # band force, and the rows' snapping.
    box = slice_boxes(layout)["north_west"]
    slice_width, slice_height = box[2] - box[0], box[3] - box[1]
    forced = 2.0 * (2.0 * slice_height + CHANNEL_UM + BAND_UM) - 2.0 * slice_width
    widest = max(SPINE_UM, forced) + SNAP_UM
    west, east = spine(layout)
    width = east - west
    if not SPINE_UM - TOLERANCE <= width <= widest:
        faults.append("the spine is %.3f um wide, outside %.0f to %.3f um" % (width, SPINE_UM, widest))
    bottom = band_bottom(layout)
    heads = feet = 0
    for name in layout.instances_of(SRAM_MASTER):
        box = layout.box(name)
        if box[0] < west - TOLERANCE or box[2] > east + TOLERANCE:
            faults.append("SRAM %s lies outside the spine" % name)
        if abs(box[3] - bottom) <= 1.0:
            heads += 1
        elif box[1] <= layout.die[1] + 1.0:
            feet += 1
        else:
            faults.append("SRAM %s is neither at the head nor at the foot of the spine" % name)
    if heads != 2 or feet != 2:
        faults.append("%d SRAMs at the spine's head and %d at its foot, expected 2 and 2" % (heads, feet))
    return faults


def check_layers(layout, config):
    faults = []
    for variable, expected in (("MIN_ROUTING_LAYER", SIGNAL_LAYERS[0]), ("MAX_ROUTING_LAYER", SIGNAL_LAYERS[-1])):
        if config.get(variable) != expected:
            faults.append("%s is %s, expected %s" % (variable, config.get(variable), expected))
    for name, pin in layout.pins.items():
        if pin["net"] in ("VDD", "VSS"):
            continue
        for layer in pin["layers"]:
            if layer not in SIGNAL_LAYERS:
                faults.append("pin %s is on %s, outside %s to %s" % (name, layer, SIGNAL_LAYERS[0], SIGNAL_LAYERS[-1]))
    for net, layers in layout.net_layers.items():
        for layer in sorted(layers - set(SIGNAL_LAYERS)):
            faults.append("net %s is routed on %s" % (net, layer))
    return faults


def check_power(layout, config):
    faults = []
    die_area = (layout.die[2] - layout.die[0]) * (layout.die[3] - layout.die[1])
    for net in ("VDD", "VSS"):
        wires = layout.special_wires.get(net, [])
        for layer in POWER_LAYERS:
            straps = [wire for wire in wires if wire[0] == layer]
            if not straps:
                faults.append("%s has no straps on %s" % (net, layer))
            wide = [wire for wire in straps if wire[1] > MAX_STRAP_UM + TOLERANCE]
            if wide:
                faults.append("%s has %d straps on %s wider than %.0f um" % (net, len(wide), layer, MAX_STRAP_UM))
    for layer in POWER_LAYERS:
        cover = 0.0
        for net in ("VDD", "VSS"):
            for wire in layout.special_wires.get(net, []):
                if wire[0] == layer:
                    cover += wire[1] * (abs(wire[4] - wire[2]) + abs(wire[5] - wire[3]))
        if cover < MIN_POWER_COVER * die_area:
            faults.append("the supply straps cover %.0f%% of %s, under %.0f%%"
                          % (100.0 * cover / die_area, layer, 100.0 * MIN_POWER_COVER))
    for net, wires in layout.special_wires.items():
        if net not in ("VDD", "VSS") and any(wire[0] in POWER_LAYERS for wire in wires):
            faults.append("special net %s uses %s" % (net, "/".join(POWER_LAYERS)))
    for name, pin in layout.pins.items():
        if pin["net"] not in ("VDD", "VSS") and set(pin["layers"]) & set(POWER_LAYERS):
            faults.append("signal pin %s lies on %s" % (name, "/".join(POWER_LAYERS)))
    for net, layers in layout.net_layers.items():
        if layers & set(POWER_LAYERS):
            faults.append("signal net %s is routed on %s" % (net, "/".join(sorted(layers & set(POWER_LAYERS)))))
    return faults


def scan_targets(layout, net):
    """Scan inputs, slice scan inputs and scan output ports behind a net's buffers and inverters."""
    targets = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current is None or current in seen:
            continue
        seen.add(current)
        for component, pin in layout.nets.get(current, []):
            if component == "PIN":
                if pin.startswith("scan_out["):
                    targets.append(("port", pin))
                continue
            master = layout.components.get(component, {}).get("master", "")
            if master.startswith("SDF") and pin == "SI":
                targets.append(("flop", component))
            elif master == SLICE_MASTER and pin.startswith("scan_in["):
                targets.append(("slice", component, pin))
            elif re.match(BUFFER_MASTERS, master) and pin == "A":
                pending.append(layout.connections_of(component, "Y"))
    return targets


def trace_chain(layout, start_net):
    """Follows a chain from a net through scan flops to its end."""
    flops = []
    net = start_net
    while True:
        targets = scan_targets(layout, net)
        if len(targets) != 1:
            return flops, None
        target = targets[0]
        if target[0] != "flop":
            return flops, target
        if target[1] in flops:
            return flops, None
        flops.append(target[1])
        net = layout.connections_of(target[1], "QN")


def check_scan(layout, config):
    faults = []
    chained = []
    complete = 0
    for chain in range(CHAINS):
        port_in = layout.pins.get("scan_in[%d]" % chain)
        if port_in is None:
            faults.append("port scan_in[%d] is missing" % chain)
            continue
        flops, end = trace_chain(layout, port_in["net"])
        if chain < TOP_CHAINS:
            if end != ("port", "scan_out[%d]" % chain) or not flops:
                faults.append("top chain %d does not run from scan_in[%d] through scan flops to scan_out[%d] (ends at %s)"
                              % (chain, chain, chain, end))
                continue
            chained.extend(flops)
        else:
            slice_index, bit = divmod(chain - TOP_CHAINS, 8)
            expected = ("slice", "u_slice%d" % slice_index, "scan_in[%d]" % bit)
            if end != expected or flops:
                faults.append("chain %d does not reach u_slice%d/scan_in[%d] directly" % (chain, slice_index, bit))
                continue
            out_net = layout.connections_of("u_slice%d" % slice_index, "scan_out[%d]" % bit)
            _, out_end = trace_chain(layout, out_net) if out_net else ([], None)
            if out_end != ("port", "scan_out[%d]" % chain):
                faults.append("u_slice%d/scan_out[%d] does not reach scan_out[%d]" % (slice_index, bit, chain))
                continue
        complete += 1
    scan_flops = [name for name, component in layout.components.items() if component["master"].startswith("SDF")]
    if len(set(chained)) != len(chained):
        faults.append("a scan flop lies on two chains")
    if set(scan_flops) - set(chained):
        missing = sorted(set(scan_flops) - set(chained))
        faults.append("%d scan flops are on no chain, such as %s" % (len(missing), missing[0]))
    if complete != CHAINS:
        faults.append("%d of %d scan chains are complete" % (complete, CHAINS))
    return faults


RULES = [("orientation", check_orientation), ("channels", check_channels), ("pins", check_pins),
         ("band", check_band), ("spine", check_spine), ("layers", check_layers),
         ("power", check_power), ("scan", check_scan)]


def read_config(path):
    config = {}
    if path:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
                if match:
                    config[match.group(1)] = match.group(2)
    return config


def main():
    parser = argparse.ArgumentParser(
        description="Floorplan and scan rules of the top, checked on its placed DEF and flow settings.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True, help="LEF files with the macros' sizes")
    parser.add_argument("--config", help="the top's flow settings (config.mk)")
    args = parser.parse_args()
    try:
        layout = Layout(args.def_file, args.lef)
    except (ValueError, OSError) as error:
        print("FAIL read: %s" % error)
        return 1
    config = read_config(args.config)
    failed = 0
    for name, rule in RULES:
        try:
            faults = rule(layout, config)
        except (ValueError, KeyError, TypeError) as error:
            faults = ["cannot check: %s" % error]
        print("%-12s %s" % (name, "FAIL" if faults else "PASS"))
        for fault in faults[:10]:
            print("    " + fault)
        if len(faults) > 10:
            print("    and %d more" % (len(faults) - 10))
        failed += bool(faults)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

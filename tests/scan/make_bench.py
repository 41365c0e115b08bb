#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

KIT_MODELS = [
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
]
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MASTER = re.compile(r"^ ([A-Za-z_][A-Za-z0-9_]*) +(\\\S+|[A-Za-z_][A-Za-z0-9_$]*) +\(", re.M)
MODULE = re.compile(r"^module\s+(\w+)", re.M)
CLOCK_TO_Q_NS = 0.05
SCAN_PORTS = {"clk", "rst_n", "scan_en", "test_mode", "scan_in", "scan_out"}


# CELL MODELS
def kit_blocks(model_dir):
    modules = {}
    primitives = {}
    for name in KIT_MODELS:
        with open(os.path.join(model_dir, name)) as source:
            text = source.read()
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, flags=re.S | re.M):
            modules.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, flags=re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
    return modules, primitives


def functional(body, sequential):
    # The kit's models feed their logic from the delayed copies that the
    # timing checks drive, so without a specify block those nets float. They
    # are tied to the pins here and the specify block is dropped.
    body = re.sub(r"^\s*specify\b.*?^\s*endspecify\s*$", "", body, flags=re.S | re.M)
    pins = re.match(r"module\s+\w+\s*\(([^)]*)\)", body).group(1).replace(",", " ").split()
    delayed = [pin for pin in pins if re.search(rf"\bdelayed_{pin}\b", body)]
    ties = "".join(f"\tassign delayed_{pin} = {pin};\n" for pin in delayed)
    body = re.sub(r"^endmodule", ties + "endmodule", body, flags=re.M)

    # A flop's output is held back by a clock-to-Q delay. Flops behind clock
    # gates and clock buffers see the edge some delta cycles later than
    # others, and without the delay a shift could race through a stage.
    if sequential:
        body = re.sub(r"^(\s*buf\s*)\((Q|QN),", rf"\1#({CLOCK_TO_Q_NS}) (\2,", body, flags=re.M)
    return body


def write_cells(netlists, skip, model_dir, path):
    masters = set()
    defined = set()
    for netlist in netlists:
        with open(netlist) as source:
            text = source.read()
        masters.update(match.group(1) for match in MASTER.finditer(text))
        defined.update(MODULE.findall(text))
    masters -= defined | skip | {"input", "output", "inout", "wire", "assign"}

    modules, primitives = kit_blocks(model_dir)
    lines = ["`timescale 1ns/1ps", ""]
    missing = []
    for master in sorted(masters):
        match = re.match(r"^(\w+)_ASAP7_75t_(L|SL|R)$", master)
        if match and PHYSICAL_ONLY.match(match.group(1)):
            lines += [f"module {master};", "endmodule", ""]
            continue
        if not match or match.group(1) not in modules:
            missing.append(master)
            continue
        base, threshold = match.groups()
        sequential = re.match(r"^(S?DFF|SDF)", base) is not None
        body = functional(modules[base], sequential)
        lines += [body.replace(f"{base}_ASAP7_75t_R", f"{base}_ASAP7_75t_{threshold}"), ""]
    if missing:
        raise SystemExit("no cell model for: " + ", ".join(missing))
    for primitive in primitives.values():
        lines += [primitive, ""]
    with open(path, "w") as output:
        output.write("\n".join(lines))
    return len(masters)


# DUT AND CHAIN TABLE
def top_ports(netlist, name):
    with open(netlist) as source:
        text = source.read()
    start = re.search(rf"^module\s+{re.escape(name)}\b", text, flags=re.M)
    end = text.index("endmodule", start.end())
    ports = {}
    for kind, bounds, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", text[start.end():end], flags=re.M):
        for port in names.split(","):
            ports[port.strip()] = (kind, bounds)
    return ports


def write_bench(chains, netlist, directory, margin):
    table = chains["chains"]
    lengths = [chain["length"] for chain in table]
    inverted = [int(chain["inverted"]) for chain in table]
    module = chains["module"]
    ports = top_ports(netlist, module)
    for port in SCAN_PORTS:
        if port not in ports:
            raise SystemExit(f"{module} has no port {port}")

    with open(os.path.join(directory, "scan_chains.svh"), "w") as output:
        output.write(f"localparam int CHAINS = {len(table)};\n")
        output.write(f"localparam int LONGEST = {max(lengths)};\n")
        output.write(f"localparam int CYCLES = {max(lengths) + margin};\n")
        output.write("localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};\n")
        output.write("localparam bit CHAIN_INVERTS [CHAINS] = '{" + ", ".join(map(str, inverted)) + "};\n")

    # Functional inputs are held at 0 and functional outputs left open.
    connections = []
    for port, (kind, bounds) in ports.items():
        if port in SCAN_PORTS:
            connections.append(f".{port}({port})")
        elif kind == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    with open(os.path.join(directory, "scan_dut.svh"), "w") as output:
        output.write(f"{module} dut (\n  " + ",\n  ".join(connections) + "\n);\n")


def main():
    parser = argparse.ArgumentParser(description="Write the cell models and the DUT include of the scan shift bench.")
    parser.add_argument("chains", help="chain table from scan_chains.py")
    parser.add_argument("netlists", nargs="+", help="the DUT's netlist first, then those of its blocks")
    parser.add_argument("--out", required=True)
    parser.add_argument("--margin", type=int, default=64)
    parser.add_argument("--skip", nargs="*", default=["ICGx2_ASAP7_75t_L", "fakeram_256x128"],
                        help="masters that the project's own models define")
    arguments = parser.parse_args()

    model_dir = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "verilog", "stdcell")
    if not os.path.isdir(model_dir):
        raise SystemExit(f"no cell models in {model_dir}")
    os.makedirs(arguments.out, exist_ok=True)
    with open(arguments.chains) as source:
        chains = json.load(source)
    count = write_cells(arguments.netlists, set(arguments.skip), model_dir, os.path.join(arguments.out, "cells.v"))
    write_bench(chains, arguments.netlists[0], arguments.out, arguments.margin)
    print(f"{count} cell models and a bench for {len(chains['chains'])} chains in {arguments.out}")


if __name__ == "__main__":
    sys.exit(main())

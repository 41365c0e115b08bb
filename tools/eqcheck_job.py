#!/usr/bin/env python3
import argparse
import os
import re
import sys

# Findings of the reference after which an x of the RTL may take any value.
LOOSE_FINDINGS = ("x", "undriven", "full_case", "parallel_case")


def fail(message):
    sys.exit(f"eqcheck_job: {message}")


def remove_port(text, port):
    header = re.search(r"^module\s+\S+\s*\((.*?)\);", text, re.S | re.M)
    if header is None:
        fail("no module header in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        fail(f"the netlist has no port {port}")
    names.remove(port)
    start, end = header.span(1)
    text = text[:start] + ",\n    ".join(names) + text[end:]

    # The port becomes a wire, so the cells that drive it stay connected.
    declaration = re.compile(rf"^(\s*)output(\s+\[\d+:\d+\])?\s+{re.escape(port)};$", re.M)
    text, count = declaration.subn(lambda m: f"{m.group(1)}wire{m.group(2) or ''} {port};", text, count=1)
    if count != 1:
        fail(f"no output declaration of {port}")
    return text


def swap_cell(text, old_cell, new_cell):
    instance = re.compile(rf"^(\s*){re.escape(old_cell)}(\s+)(\S+)(\s*\()", re.M)
    match = instance.search(text)
    if match is None:
        fail(f"no instance of {old_cell}")
    print(f"eqcheck_job: {match.group(3)} changed from {old_cell} to {new_cell}")
    return text[:match.start()] + f"{match.group(1)}{new_cell}{match.group(2)}{match.group(3)}{match.group(4)}" \
        + text[match.end():]


def netlist(args):
    with open(args.source) as handle:
        text = handle.read()
    for port in args.remove_port:
        text = remove_port(text, port)
    if args.swap:
        old_cell, _, new_cell = args.swap.partition("=")
        text = swap_cell(text, old_cell, new_cell)
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as handle:
        handle.write(text)


def below(path, folder):
    path = os.path.realpath(path)
    relative = os.path.relpath(path, folder)
    if relative.startswith("..") or os.sep not in relative:
        fail(f"{path} must lie in a folder below {folder}")
    return relative


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def loose_x(findings):
    kinds = set()
    with open(findings) as handle:
        for line in handle:
            words = line.split()
            if words:
                kinds.add(words[0])
    return sorted(kinds.intersection(LOOSE_FINDINGS))


def job(args):
    folder = os.path.dirname(os.path.realpath(args.output))
    if os.path.realpath(args.output) != os.path.abspath(args.output):
        fail(f"{args.output} lies behind a symbolic link")
    boxes = args.golden + ".boxes"
    golden = [below(args.golden, folder), below(boxes, folder)]
    candidate = [below(args.candidate, folder), below(boxes, folder)]

    # An x that the RTL itself gives (an index past the end of an array, say)
    # lets the netlist hold any value there.
    loose = loose_x(args.findings)
    lines = [
        "input_paths:",
        f"  - {quoted(golden)}",
        f"  - {quoted(candidate)}",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(os.path.realpath(lib) for lib in args.lib)}",
        "mode: replace",
        f"golden_x: {'dont_care' if loose else 'free'}",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
        "constants: {" + ", ".join(f"{name}: {value}" for name, value in
                                   (item.split("=") for item in args.constant)) + "}",
        f"hints: {quoted([os.path.realpath(args.hints)])}",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        "trace_vcd: 'difference.vcd'",
    ]
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if loose:
        print(f"eqcheck_job: the reference has findings {', '.join(loose)}, so golden_x is dont_care")


def main():
    parser = argparse.ArgumentParser(description="Prepare the inputs and the job file of an equivalence check.")
    commands = parser.add_subparsers(dest="command", required=True)

    copy = commands.add_parser("netlist", help="copy a netlist for the check")
    copy.add_argument("source")
    copy.add_argument("output")
    copy.add_argument("--remove-port", action="append", default=[])
    copy.add_argument("--swap", metavar="CELL=CELL", help="change the first instance of one cell into another")
    copy.set_defaults(run=netlist)

    write = commands.add_parser("job", help="write the job file")
    write.add_argument("output")
    write.add_argument("--golden", required=True)
    write.add_argument("--candidate", required=True)
    write.add_argument("--findings", required=True)
    write.add_argument("--top", required=True)
    write.add_argument("--lib", action="append", required=True)
    write.add_argument("--clock", action="append", required=True)
    write.add_argument("--constant", action="append", default=[], metavar="PORT=VALUE")
    write.add_argument("--hints", required=True)
    write.add_argument("--threads", type=int, default=4)
    write.add_argument("--wall", type=int, required=True)
    write.set_defaults(run=job)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()

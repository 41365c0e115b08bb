#!/usr/bin/env python3
import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))

from scan_chains import SCAN_FLOP, Design, default_lefs, pick_module, read_lef_directions, read_netlist  # noqa: E402

SKIPPED = 3


def verilog_name(net):
    return net + " " if net.startswith("\\") else net


def chain_order(design, flops, first):
    """Flops of the chain that ends at the given one, from scan_in on."""
    order = [first]
    while True:
        source, _ = design.source_of(design.pin_net(order[-1], "SI"))
        if source[0] != "flop" or source[1] not in flops:
            return list(reversed(order))
        order.append(source[1])


def retie(text, instance, pin, old_net, new_net):
    start = text.index(f" {verilog_name(instance)} (")
    end = text.index(";", start)
    statement = text[start:end]
    pattern = re.compile(rf"\.{pin}\(\s*" + re.escape(verilog_name(old_net).strip()) + r"\s*\)")
    if len(pattern.findall(statement)) != 1:
        raise SystemExit(f"cannot find pin {pin} of {instance} on {old_net}")
    statement = pattern.sub(lambda _: f".{pin}({verilog_name(new_net)})", statement)
    return text[:start] + statement + text[end:]


def shortened_chain(design, flops, text, arguments):
    source, _ = design.source_of(f"scan_out[{arguments.chain}]")
    if source[0] != "flop":
        raise SystemExit(f"scan_out[{arguments.chain}] is driven by no scan flop")
    order = chain_order(design, flops, source[1])
    if len(order) < 4 * SKIPPED:
        raise SystemExit(f"chain {arguments.chain} has only {len(order)} flops")

    # A flop in the middle takes the scan input of the flop SKIPPED places
    # before it, so the flops between drop off the chain.
    position = random.Random(arguments.seed).randrange(2 * SKIPPED, len(order) - SKIPPED)
    victim = order[position]
    new_net = design.pin_net(order[position - SKIPPED], "SI")
    old_net = design.pin_net(victim, "SI")
    print(f"chain {arguments.chain}: SI of {victim} (stage {position + 1} of {len(order)}) moved from {old_net} "
          f"to {new_net}, so the chain is {SKIPPED} stages shorter and flips polarity")
    return retie(text, victim, "SI", old_net, new_net)


def tied_enable(design, flops, text, arguments):
    ties = [name for master, name, _ in design.module.instances if master.startswith("TIELO")]
    if not ties:
        raise SystemExit("the netlist has no TIELO cell")
    victim = random.Random(arguments.seed).choice(sorted(flops))
    old_net = design.pin_net(victim, "SE")
    new_net = design.pin_net(ties[0], "L")
    print(f"SE of {victim} moved from {old_net} to {new_net}, the output of {ties[0]}")
    return retie(text, victim, "SE", old_net, new_net)


FAULTS = {"shorten": shortened_chain, "enable": tied_enable}


def main():
    parser = argparse.ArgumentParser(description="Write a netlist with one scan connection broken.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--fault", choices=sorted(FAULTS), default="shorten")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    module = pick_module(read_netlist(arguments.netlist), arguments.netlist)
    design = Design(module, read_lef_directions(default_lefs()), {})
    flops = {name for master, name, _ in module.instances if SCAN_FLOP.match(master)}
    with open(arguments.netlist) as source:
        text = source.read()
    text = FAULTS[arguments.fault](design, flops, text, arguments)
    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(arguments.output, "w") as output:
        output.write(text)


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Stitch the top's parasitics and each slice's into one SPEF of the whole die.

Read with -path for each slice, a block's parasitics annotate the slice's own
half of every net that crosses its boundary, and the timer keys a net's
parasitics by the highest net that it reaches, so one of the two halves is
lost. This script writes the die as the timer times it: one net for each net
of the top, carrying the top's wires, the slices' wires behind each pin that
it reaches, and their loads, with each slice pin as an inner node; and each
slice's inner nets under the slice instance's name.

Coupling capacitance is written to ground at the net's own node. The timer
reduces a coupling capacitor to its net's own node in the same way, with its
default coupling factor of one (the identity test in tests/cases/ times the
top alone from both files).

Usage: flat_spef.py TOP.spef OUT.spef [--block BLOCK.spef [--cell zpad_slice]]
Without --block, the top is written alone, with its blocks' pins as they are.
"""
import argparse
import re
import sys
from pathlib import Path

HEADER_KEYS = ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER")
INDEX = re.compile(r"\*(\d+)")


class Failure(Exception):
    pass


class Net:
    __slots__ = ("name", "total", "conns", "caps", "ress")

    def __init__(self, name, total):
        self.name = name
        self.total = total
        self.conns = []
        self.caps = []
        self.ress = []


class Spef:
    def __init__(self, path):
        self.path = path
        self.head = []
        self.keys = {}
        self.names = {}
        self.ports = []
        self.nets = []
        self.design = None
        self.read(path)

    def read(self, path):
        section = "head"
        net = None
        part = None
        with open(path, errors="strict") as file:
            for number, line in enumerate(file, 1):
                line = line.rstrip("\n")
                text = line.strip()
                if not text or text.startswith("//"):
                    continue
                if section == "head":
                    if text == "*NAME_MAP":
                        section = "names"
                        continue
                    if text == "*PORTS":
                        section = "ports"
                        continue
                    if text.startswith("*D_NET"):
                        section = "nets"
                    else:
                        self.head.append(line)
                        key = text.split()[0]
                        if key in HEADER_KEYS:
                            self.keys[key] = " ".join(text.split()[1:])
                        if key == "*DESIGN":
                            self.design = text.split(None, 1)[1].strip('"')
                        continue
                if section == "names":
                    if text == "*PORTS":
                        section = "ports"
                        continue
                    if text.startswith("*D_NET"):
                        section = "nets"
                    else:
                        found = re.fullmatch(r"\*(\d+)\s+(\S+)", text)
                        if not found:
                            raise Failure(f"{path}:{number}: unread name map line: {text[:80]}")
                        self.names[int(found.group(1))] = found.group(2)
                        continue
                if section == "ports":
                    if text.startswith("*D_NET"):
                        section = "nets"
                    else:
                        fields = text.split()
                        if len(fields) < 2 or fields[1] not in ("I", "O", "B"):
                            raise Failure(f"{path}:{number}: unread port line: {text[:80]}")
                        self.ports.append(text)
                        continue
                # nets
                if text.startswith("*D_NET"):
                    if net is not None:
                        raise Failure(f"{path}:{number}: *D_NET inside the net {net.name}")
                    fields = text.split()
                    if len(fields) != 3:
                        raise Failure(f"{path}:{number}: unread net header: {text[:80]}")
                    net = Net(fields[1], float(fields[2]))
                    part = None
                    continue
                if net is None:
                    raise Failure(f"{path}:{number}: line outside a net: {text[:80]}")
                if text in ("*CONN", "*CAP", "*RES"):
                    part = text
                    continue
                if text == "*END":
                    if part is None:
                        raise Failure(f"{path}:{number}: the net {net.name} ends with no section")
                    self.nets.append(net)
                    net = None
                    continue
                fields = text.split()
                if part == "*CONN":
                    if fields[0] not in ("*P", "*I") or len(fields) < 3:
                        raise Failure(f"{path}:{number}: unread connection: {text[:80]}")
                    net.conns.append(fields)
                elif part == "*CAP":
                    if len(fields) not in (3, 4):
                        raise Failure(f"{path}:{number}: unread capacitance: {text[:80]}")
                    net.caps.append(fields[1:])
                elif part == "*RES":
                    if len(fields) != 4:
                        raise Failure(f"{path}:{number}: unread resistance: {text[:80]}")
                    net.ress.append(fields[1:])
                else:
                    raise Failure(f"{path}:{number}: {text[:40]} outside *CONN, *CAP and *RES")
        if net is not None:
            raise Failure(f"{path}: the file ends inside the net {net.name}")
        if section != "nets" or not self.nets:
            raise Failure(f"{path}: no net")
        for key in HEADER_KEYS[:3]:
            if key not in self.keys:
                raise Failure(f"{path}: no {key}")

    def name(self, token):
        """A name-mapped token as its name."""
        found = INDEX.fullmatch(token)
        if not found:
            return token
        index = int(found.group(1))
        if index not in self.names:
            raise Failure(f"{self.path}: {token} is not in the name map")
        return self.names[index]


def split_node(token):
    """(prefix, suffix) at the last delimiter, or (token, None) for a port."""
    head, colon, tail = token.rpartition(":")
    return (head, tail) if colon else (token, None)


def local_nodes(net):
    """The nodes of a net that its own connections and inner nodes name."""
    pins = {fields[1] for fields in net.conns}
    return pins, net.name


def is_local(token, pins, name):
    if token in pins:
        return True
    head, tail = split_node(token)
    return tail is not None and head == name


def grounded(net, what):
    """The net's capacitances as (node, value), a coupling one at its own node."""
    pins, name = local_nodes(net)
    out = []
    for fields in net.caps:
        if len(fields) == 2:
            out.append((fields[0], fields[1]))
            continue
        first, second, value = fields
        if is_local(first, pins, name):
            out.append((first, value))
        elif is_local(second, pins, name):
            out.append((second, value))
        else:
            raise Failure(f"{what}: the coupling capacitor {first} {second} in the net {net.name} touches none of its nodes")
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("top")
    parser.add_argument("out")
    parser.add_argument("--block", help="the block's SPEF, stitched in at every instance of --cell")
    parser.add_argument("--cell", default="zpad_slice")
    args = parser.parse_args()
    try:
        stats = stitch(args)
    except (Failure, OSError, UnicodeDecodeError, ValueError) as failure:
        Path(args.out).unlink(missing_ok=True)
        print(f"ERROR flat_spef: {failure}")
        return 2
    print("flat_spef: " + ", ".join(f"{key} {value}" for key, value in stats.items()))
    return 0


def stitch(args):
    top = Spef(args.top)
    block = Spef(args.block) if args.block else None
    if block is not None:
        if block.design != args.cell:
            raise Failure(f"{args.block} describes {block.design}, not {args.cell}")
        for key in HEADER_KEYS:
            if top.keys.get(key) != block.keys.get(key):
                raise Failure(f"{key} differs: top {top.keys.get(key)}, block {block.keys.get(key)}")
        if top.keys.get("*DIVIDER") != "/" or top.keys.get("*DELIMITER") != ":":
            raise Failure("the hierarchy divider must be / and the delimiter :")

    # The block's instances in the top: each connection to a pin of the cell names one.
    instances = {}
    if block is not None:
        for net in top.nets:
            for fields in net.conns:
                if fields[0] == "*I" and len(fields) >= 5 and fields[3] == "*D" and fields[4] == args.cell:
                    head, _ = split_node(fields[1])
                    instances.setdefault(head, top.name(head))
        if not instances:
            raise Failure(f"the top's parasitics reach no pin of {args.cell}")

    # The block's port nets, by port.
    port_nets = {}
    if block is not None:
        for net in block.nets:
            for fields in net.conns:
                if fields[0] == "*P":
                    if fields[1] in port_nets:
                        raise Failure(f"the block's port {fields[1]} is on two nets")
                    port_nets[fields[1]] = net
        for net in block.nets:
            ports = [fields[1] for fields in net.conns if fields[0] == "*P"]
            if len(ports) > 1:
                raise Failure(f"the block's net {block.name(net.name)} reaches the ports {' '.join(ports)}, which this script does not join")

    top_last = max(top.names) if top.names else 0
    block_last = max(block.names) if block else 0
    order = sorted(instances.items(), key=lambda item: item[1])
    base = {token: top_last + 1 + number * (block_last + 1) for number, (token, _) in enumerate(order)}

    def shift(token, offset):
        found = INDEX.fullmatch(token)
        if not found:
            raise Failure(f"the block's parasitics name {token} without the name map")
        return f"*{int(found.group(1)) + offset}"

    # Inner nodes of a joined net are renumbered in steps above every inner node of either file.
    def inner_ids(spef):
        for net in spef.nets:
            for fields in net.caps + net.ress:
                for node in fields[:-1]:
                    tail = split_node(node)[1]
                    if tail is not None and tail.isdigit():
                        yield int(tail)

    bound = max(max(inner_ids(top), default=0), max(inner_ids(block), default=0) if block else 0) + 1
    step = 10 ** len(str(bound))

    stats = {"top nets": 0, "joined nets": 0, "block pins joined": 0, "block nets": 0, "grounded couplings": 0,
             "instances": " ".join(name for _, name in order) or "none"}
    used_pins = {token: set() for token in instances}
    out_path = Path(args.out)
    out_path.parent.mkdir(parents=True, exist_ok=True)
    with open(out_path, "w") as out:
        out.write("\n".join(top.head) + "\n")
        out.write("// Written by scripts/flat_spef.py: the top's parasitics with each block's stitched in.\n\n")
        out.write("*NAME_MAP\n")
        for index in sorted(top.names):
            out.write(f"*{index} {top.names[index]}\n")
        for token, name in order:
            for index in sorted(block.names):
                out.write(f"*{index + base[token]} {name}/{block.names[index]}\n")
        out.write("\n*PORTS\n")
        for line in top.ports:
            out.write(line + "\n")
        out.write("\n")

        def write_net(name, total, conns, caps, ress):
            out.write(f"*D_NET {name} {total:g}\n*CONN\n")
            for fields in conns:
                out.write(" ".join(fields) + "\n")
            out.write("*CAP\n")
            for number, (node, value) in enumerate(caps, 1):
                out.write(f"{number} {node} {value}\n")
            out.write("*RES\n")
            for number, (first, second, value) in enumerate(ress, 1):
                out.write(f"{number} {first} {second} {value}\n")
            out.write("*END\n\n")

        for net in top.nets:
            caps = grounded(net, args.top)
            stats["grounded couplings"] += sum(1 for fields in net.caps if len(fields) == 3)
            joins = [fields for fields in net.conns
                     if fields[0] == "*I" and split_node(fields[1])[0] in instances]
            if not joins:
                write_net(net.name, net.total, net.conns, caps, net.ress)
                stats["top nets"] += 1
                continue
            # Each pin of a block becomes an inner node of the top's net; the block's wires behind it join the net
            # with their inner nodes renumbered above the top's.
            junction = {}
            total = net.total
            conns = [fields for fields in net.conns if fields not in joins]
            caps = list(caps)
            ress = list(net.ress)
            for number, fields in enumerate(joins, 1):
                instance, pin = split_node(fields[1])
                if pin not in port_nets:
                    raise Failure(f"the top's net {top.name(net.name)} reaches {top.name(instance)}:{pin}, which is no port of the block's parasitics")
                if pin in used_pins[instance]:
                    raise Failure(f"{top.name(instance)}:{pin} is on two of the top's nets")
                used_pins[instance].add(pin)
                here = f"{net.name}:{number * step}"
                junction[fields[1]] = here
                inside = port_nets[pin]
                offset = base[instance]
                renumber = (number + len(joins)) * step

                def move(token, inside=inside, pin=pin, here=here, offset=offset, renumber=renumber):
                    if token == pin:
                        return here
                    head, tail = split_node(token)
                    if tail is None:
                        raise Failure(f"the block's net {block.name(inside.name)} names the port {token} of another net")
                    if head == inside.name:
                        if not tail.isdigit():
                            raise Failure(f"unread inner node {token}")
                        return f"{net.name}:{renumber + int(tail)}"
                    return f"{shift(head, offset)}:{tail}"

                for conn in inside.conns:
                    if conn[0] == "*P":
                        continue
                    conns.append([conn[0], move(conn[1])] + conn[2:])
                for node, value in grounded(inside, args.block):
                    caps.append((move(node), value))
                stats["grounded couplings"] += sum(1 for fields in inside.caps if len(fields) == 3)
                for first, second, value in inside.ress:
                    ress.append((move(first), move(second), value))
                total += inside.total
                stats["block pins joined"] += 1
            caps = [(junction.get(node, node), value) for node, value in caps]
            ress = [(junction.get(first, first), junction.get(second, second), value) for first, second, value in ress]
            write_net(net.name, total, conns, caps, ress)
            stats["joined nets"] += 1

        # The block's own nets, at each instance; a port net that the top leaves unconnected keeps its port as an
        # inner node.
        for token, name in order:
            offset = base[token]
            for inside in block.nets:
                ports = [fields[1] for fields in inside.conns if fields[0] == "*P"]
                if ports and ports[0] in used_pins[token]:
                    continue
                new_name = shift(inside.name, offset)
                loose = f"{new_name}:{step}"

                def move(node, offset=offset, ports=ports, loose=loose):
                    if node in ports:
                        return loose
                    head, tail = split_node(node)
                    if tail is None:
                        raise Failure(f"the block's net {block.name(inside.name)} names the port {node} of another net")
                    return f"{shift(head, offset)}:{tail}"

                conns = [[fields[0], move(fields[1])] + fields[2:] for fields in inside.conns if fields[0] != "*P"]
                caps = [(move(node), value) for node, value in grounded(inside, args.block)]
                stats["grounded couplings"] += sum(1 for fields in inside.caps if len(fields) == 3)
                ress = [(move(first), move(second), value) for first, second, value in inside.ress]
                write_net(new_name, inside.total, conns, caps, ress)
                stats["block nets"] += 1
    return stats


if __name__ == "__main__":
    sys.exit(main())

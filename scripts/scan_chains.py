#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S")
SCAN_FLOP = re.compile(r"^SDFHx\d+_ASAP7_75t_")
FLOP = re.compile(r"^(DFF|SDF)")
BUFFER = re.compile(r"^(BUFx|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INVx|CKINV)")
CLOCK_GATE = re.compile(r"^ICGx")
SYNC_MODULE = "zpad_reset_sync"
SYNC_FIRST_STAGE = "first_stage"
MAX_BUFFER_DEPTH = 64


class NetlistError(Exception):
    pass


# NETLIST READER
# Reads the structural Verilog that OpenROAD's write_verilog produces: port and
# wire declarations, cell instances with named pins, and assign statements.
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.vectors = {}
        self.instances = []
        self.assigns = []


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?m)(^|\s)//.*$", " ", text)
    return TOKEN.findall(text)


def constant_bits(token):
    size, value = token.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "").lower()
    width = int(size)
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(c * 4 if c in "xz?" else format(int(c, 16), "04b") for c in digits)
    elif base == "o":
        bits = "".join(c * 3 if c in "xz?" else format(int(c, 8), "03b") for c in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(width, "0")[-width:]
    return [f"const{bit}" for bit in bits]


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.position = 0
        self.path = path

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError(f"{self.path}: unexpected end of file")
        if expected is not None and token != expected:
            raise NetlistError(f"{self.path}: expected '{expected}' but found '{token}' (token {self.position})")
        self.position += 1
        return token

    def range(self):
        self.take("[")
        msb = int(self.take())
        lsb = msb
        if self.peek() == ":":
            self.take(":")
            lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def modules(self):
        found = {}
        while self.peek() is not None:
            token = self.take()
            if token == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            depth = 0
            while True:
                token = self.take()
                depth += token == "("
                depth -= token == ")"
                if depth == 0:
                    break
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire"):
                self.declaration(module, token)
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.path}: assign of {len(right)} bits to {len(left)} in {module.name}")
                module.assigns.extend(zip(left, right))
            else:
                self.instance(module, token)

    def declaration(self, module, kind):
        bounds = None
        if self.peek() == "[":
            bounds = self.range()
        while True:
            name = self.take()
            if bounds:
                module.vectors[name] = bounds
            if kind != "wire":
                module.ports[name] = kind
            if self.take() == ";":
                return

    def reference(self, module):
        token = self.take()
        if "'" in token:
            return constant_bits(token)
        if self.peek() == "[":
            msb, lsb = self.range()
            step = -1 if msb >= lsb else 1
            return [f"{token}[{index}]" for index in range(msb, lsb + step, step)]
        if token in module.vectors:
            msb, lsb = module.vectors[token]
            step = -1 if msb >= lsb else 1
            return [f"{token}[{index}]" for index in range(msb, lsb + step, step)]
        return [token]

    def expression(self, module):
        if self.peek() != "{":
            return self.reference(module)
        self.take("{")
        bits = []
        while True:
            bits.extend(self.reference(module))
            if self.take() == "}":
                return bits

    def instance(self, module, master):
        if self.peek() == "#":
            raise NetlistError(f"{self.path}: parameterized instance of {master} in {module.name}")
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins))


def read_netlist(path):
    with open(path) as source:
        return Parser(tokens_of(source.read()), path).modules()


# PIN DIRECTIONS
def read_lef_directions(paths):
    directions = {}
    macro = pin = None
    for path in paths:
        with open(path) as source:
            for line in source:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def default_lefs():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise NetlistError("FLOW_HOME is not set, and no --lef was given")
    lef_dir = os.path.join(flow_home, "platforms", "asap7", "lef")
    paths = sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
    paths.append(os.path.join(lef_dir, "fakeram_256x128.lef"))
    for path in paths:
        if not os.path.exists(path):
            raise NetlistError(f"missing LEF {path}")
    return paths


# SYNCHRONIZERS IN THE RTL
def rtl_files(paths):
    files = []
    for path in paths:
        if path.endswith(".f"):
            with open(path) as listing:
                for line in listing:
                    line = line.split("//")[0].strip()
                    if line and not line.startswith(("+", "-")):
                        files.append(line)
        else:
            files.append(path)
    return files


def synchronizer_instances(paths, top):
    children = {}
    texts = {}
    for path in rtl_files(paths):
        with open(path) as source:
            text = re.sub(r"/\*.*?\*/", " ", source.read(), flags=re.S)
        text = re.sub(r"//.*", " ", text)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            texts[match.group(1)] = match.group(2)
    if top not in texts:
        raise NetlistError(f"module {top} is in none of the RTL files")
    pattern = re.compile(r"\b(\w+)\s*(?:#\s*\((?:[^()]|\((?:[^()]|\([^()]*\))*\))*\))?\s*(\w+)\s*(?:\[[^\]]*\])?\s*\(")
    for name, body in texts.items():
        children[name] = [(match.group(1), match.group(2)) for match in pattern.finditer(body) if match.group(1) in texts]
    found = []
    pending = [top]
    seen = set()
    while pending:
        module = pending.pop()
        if module in seen:
            continue
        seen.add(module)
        for child, instance in children.get(module, []):
            if child == SYNC_MODULE:
                found.append(instance)
            else:
                pending.append(child)
    return sorted(set(found))


# CHAIN TRACING
class Design:
    def __init__(self, module, directions, blocks):
        self.module = module
        self.directions = directions
        self.blocks = blocks
        self.alias = {}
        for left, right in module.assigns:
            self.join(left, right)
        self.driver = {}
        self.instances = {}
        for master, name, pins in module.instances:
            self.instances[name] = (master, pins)
            if master in blocks:
                pin_directions = blocks[master]["directions"]
                for pin, nets in pins.items():
                    msb, lsb = blocks[master]["vectors"].get(pin, (0, 0))
                    if nets and len(nets) != abs(msb - lsb) + 1:
                        raise NetlistError(f"{name}/{pin} has {len(nets)} bits, but {master} declares {abs(msb - lsb) + 1}")
            elif master in directions:
                pin_directions = directions[master]
            else:
                raise NetlistError(f"no pin directions for master {master} (instance {name})")
            for pin, nets in pins.items():
                if pin not in pin_directions:
                    raise NetlistError(f"master {master} has no pin {pin} (instance {name})")
                if pin_directions[pin] != "output":
                    continue
                for position, net in enumerate(nets):
                    self.set_driver(net, ("pin", name, pin, position))
        for port, kind in module.ports.items():
            if kind == "input":
                for net in self.port_bits(port):
                    self.set_driver(net, ("port", net))

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.alias[left] = right

    def set_driver(self, net, driver):
        net = self.find(net)
        if net.startswith("const"):
            return
        if net in self.driver and self.driver[net] != driver:
            raise NetlistError(f"net {net} has two drivers: {describe(self.driver[net])} and {describe(driver)}")
        self.driver[net] = driver

    def port_bits(self, port):
        if port in self.module.vectors:
            msb, lsb = self.module.vectors[port]
            step = -1 if msb >= lsb else 1
            return [f"{port}[{index}]" for index in range(msb, lsb + step, step)]
        return [port]

    def port_bit(self, port, index):
        if port not in self.module.vectors:
            return port
        msb, lsb = self.module.vectors[port]
        if min(msb, lsb) != 0:
            raise NetlistError(f"port {port}[{msb}:{lsb}] does not start at bit 0")
        return f"{port}[{index}]"

    def pin_net(self, instance, pin, position=0):
        nets = self.instances[instance][1].get(pin, [])
        return nets[position] if position < len(nets) else None

    def block_pin_position(self, master, pin, bit):
        msb, lsb = self.blocks[master]["vectors"][pin]
        return msb - bit if msb >= lsb else bit - msb

    def source_of(self, net):
        """Back from a net through buffers and inverters to what drives it."""
        inversions = 0
        for _ in range(MAX_BUFFER_DEPTH):
            net = self.find(net) if net else None
            if net is None:
                return ("open", None), inversions
            if net.startswith("const"):
                return ("constant", net[5:]), inversions
            driver = self.driver.get(net)
            if driver is None:
                return ("undriven", net), inversions
            if driver[0] == "port":
                return ("port", driver[1]), inversions
            _, instance, pin, position = driver
            master = self.instances[instance][0]
            if SCAN_FLOP.match(master) and pin == "QN":
                return ("flop", instance), inversions
            if master in self.blocks:
                return ("block", instance, pin, position), inversions
            if (BUFFER.match(master) or INVERTER.match(master)) and pin == "Y":
                inversions += bool(INVERTER.match(master))
                net = self.pin_net(instance, "A")
                continue
            return ("cell", instance, master, pin), inversions
        return ("deep", net), inversions


def describe(source):
    kind = source[0]
    if kind == "port":
        return f"port {source[1]}"
    if kind == "flop":
        return f"scan flop {source[1]}"
    if kind == "block":
        return f"block {source[1]} pin {source[2]} bit {source[3]}"
    if kind == "cell":
        return f"{source[2]} {source[1]} pin {source[3]}"
    if kind == "pin":
        return f"pin {source[2]} of {source[1]}"
    if kind == "constant":
        return f"constant {source[1]}"
    if kind == "open":
        return "an unconnected pin"
    if kind == "deep":
        return f"more than {MAX_BUFFER_DEPTH} buffers before net {source[1]}"
    return f"undriven net {source[1]}"


def trace(module, directions, blocks, synchronizers, expected_chains=None):
    design = Design(module, directions, blocks)
    errors = []
    for port in ("scan_in", "scan_out", "scan_en"):
        if port not in module.ports:
            raise NetlistError(f"module {module.name} has no port {port}")
    chain_count = len(design.port_bits("scan_in"))
    if len(design.port_bits("scan_out")) != chain_count:
        errors.append(f"scan_in has {chain_count} bits but scan_out has {len(design.port_bits('scan_out'))}")
    if expected_chains is not None and chain_count != expected_chains:
        errors.append(f"{chain_count} chains where {expected_chains} are expected")

    # SCAN ELEMENTS
    # A flop spans one stage and inverts. A block chain spans its own length.
    flops = [name for master, name, _ in module.instances if SCAN_FLOP.match(master)]
    predecessor = {}
    taken_by = {}

    def link(element, net):
        source, inversions = design.source_of(net)
        predecessor[element] = (source, inversions)
        if source[0] in ("flop", "block", "port"):
            taken_by.setdefault(source, []).append(element)

    for name in flops:
        link(("flop", name), design.pin_net(name, "SI"))
    for master, name, pins in module.instances:
        if master not in blocks:
            continue
        for chain in blocks[master]["chains"]:
            bit = chain["chain"]
            position = design.block_pin_position(master, "scan_in", bit)
            link(("block", name, bit), design.pin_net(name, "scan_in", position))
    for index in range(chain_count):
        link(("out", index), design.port_bit("scan_out", index))

    for source, elements in sorted(taken_by.items(), key=lambda item: str(item[0])):
        if len(elements) > 1:
            errors.append(f"{describe(source)} feeds {len(elements)} scan inputs: "
                          + ", ".join(element_name(element) for element in elements[:4]))

    # CHAINS FROM scan_out BACK TO scan_in
    chains = []
    membership = {}
    for index in range(chain_count):
        element = ("out", index)
        length = 0
        inverted = 0
        members = []
        problem = None
        visited = set()
        while True:
            source, inversions = predecessor[element]
            inverted ^= inversions & 1
            if source[0] == "port":
                if source[1] != design.port_bit("scan_in", index):
                    problem = f"reaches {source[1]} instead of {design.port_bit('scan_in', index)}"
                break
            if source[0] == "flop":
                element = ("flop", source[1])
                length += 1
                inverted ^= 1
            elif source[0] == "block":
                _, instance, pin, position = source
                master = design.instances[instance][0]
                msb, lsb = blocks[master]["vectors"][pin]
                bit = msb - position if msb >= lsb else msb + position
                block_chain = blocks[master]["by_index"].get(bit) if pin == "scan_out" else None
                if block_chain is None:
                    problem = f"comes from {describe(source)}, which is no scan output"
                    break
                element = ("block", instance, bit)
                length += block_chain["length"]
                inverted ^= int(block_chain["inverted"])
            else:
                problem = f"is cut: {element_name(element)} is driven by {describe(source)}"
                break
            if element in visited:
                problem = f"loops at {element_name(element)}"
                break
            visited.add(element)
            members.append(element)
            membership.setdefault(element, []).append(index)
        members.reverse()
        flop_members = [element[1] for element in members if element[0] == "flop"]
        chain = {
            "chain": index,
            "length": length,
            "inverted": bool(inverted),
            "flops": len(flop_members),
            "first": element_name(members[0]) if members else None,
            "last": element_name(members[-1]) if members else None,
        }
        if problem:
            errors.append(f"chain {index} {problem}")
            chain["broken"] = problem
        elif not members:
            errors.append(f"chain {index} holds no scan flop")
        chains.append(chain)

    # FLOPS OFF THE CHAINS
    off_chain = [name for name in flops if ("flop", name) not in membership]
    shared = [name for name in flops if len(membership.get(("flop", name), [])) > 1]
    if off_chain:
        errors.append(f"{len(off_chain)} scan flops are on no chain, such as " + ", ".join(off_chain[:5]))
    if shared:
        errors.append(f"{len(shared)} scan flops are on more than one chain, such as " + ", ".join(shared[:5]))

    # SYNCHRONIZER FIRST STAGES
    first_stages = []
    for master, name, _ in module.instances:
        if not FLOP.match(master):
            continue
        for instance in synchronizers:
            if re.search(rf"(^\\?|\.){re.escape(instance)}\.{SYNC_FIRST_STAGE}\b", name):
                first_stages.append(name)
    missing = [instance for instance in synchronizers
               if not any(f"{instance}.{SYNC_FIRST_STAGE}" in name for name in first_stages)]
    if missing:
        errors.append("no first-stage flop found in the netlist for synchronizer " + ", ".join(missing))
    for chain in chains:
        if chain["last"] in first_stages:
            errors.append(f"chain {chain['chain']} ends on synchronizer stage {chain['last']}")

    # SCAN ENABLE AND TEST MODE
    enables = [(name, "SE") for master, name, _ in module.instances if SCAN_FLOP.match(master) or CLOCK_GATE.match(master)]
    enables += [(name, "scan_en") for master, name, _ in module.instances if master in blocks]
    modes = [(name, "test_mode") for master, name, _ in module.instances if master in blocks]
    for port, pins in (("scan_en", enables), ("test_mode", modes)):
        wrong = []
        for instance, pin in pins:
            source, inversions = design.source_of(design.pin_net(instance, pin))
            if source != ("port", port) or inversions % 2:
                wrong.append(f"{instance}/{pin} ({describe(source)})")
        if wrong:
            errors.append(f"{len(wrong)} {pins[0][1]} pins are not on port {port}, such as " + ", ".join(wrong[:4]))

    return {
        "module": module.name,
        "chains": chains,
        "scan_flops": len(flops),
        "synchronizer_first_stages": first_stages,
        "errors": errors,
    }


def element_name(element):
    if element[0] == "flop":
        return element[1]
    if element[0] == "block":
        return f"{element[1]}/chain{element[2]}"
    return f"scan_out[{element[1]}]"


def block_summary(module, result):
    vectors = {port: module.vectors.get(port, (0, 0)) for port in module.ports}
    return {
        "directions": dict(module.ports),
        "vectors": vectors,
        "chains": result["chains"],
        "by_index": {chain["chain"]: chain for chain in result["chains"]},
    }


def pick_module(modules, path):
    referenced = {master for module in modules.values() for master, _, _ in module.instances}
    tops = [name for name in modules if name not in referenced]
    if len(tops) != 1:
        raise NetlistError(f"{path}: expected one top module, found {tops}")
    return modules[tops[0]]


def report(result, stream):
    print(f"module {result['module']}: {result['scan_flops']} scan flops, {len(result['chains'])} chains", file=stream)
    print(f"{'chain':>5}  {'length':>6}  {'polarity':<9} first .. last", file=stream)
    for chain in result["chains"]:
        polarity = "inverted" if chain["inverted"] else "true"
        if "broken" in chain:
            print(f"{chain['chain']:>5}  {'-':>6}  {'-':<9} broken: {chain['broken']}", file=stream)
        else:
            print(f"{chain['chain']:>5}  {chain['length']:>6}  {polarity:<9} {chain['first']} .. {chain['last']}", file=stream)
    lengths = [chain["length"] for chain in result["chains"] if "broken" not in chain]
    if lengths:
        print(f"longest chain {max(lengths)}, shortest {min(lengths)}", file=stream)
    stages = result["synchronizer_first_stages"]
    print(f"synchronizer first stages: {len(stages)}" + (" (" + ", ".join(stages) + ")" if stages else ""), file=stream)


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a gate-level netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--block", action="append", default=[], help="netlist of a hardened block the netlist instantiates")
    parser.add_argument("--block-chains", action="append", default=[], type=int, help="chain count expected of each block")
    parser.add_argument("--chains", type=int, help="chain count expected at this level")
    parser.add_argument("--lef", action="append", help="cell LEF for pin directions (default: the kit's)")
    parser.add_argument("--rtl", nargs="+", default=[], help="RTL files or file lists, to find the reset synchronizers")
    parser.add_argument("--json", help="chain table, written only when every check passes")
    arguments = parser.parse_args()

    if arguments.json and os.path.exists(arguments.json):
        os.remove(arguments.json)
    try:
        directions = read_lef_directions(arguments.lef or default_lefs())
        blocks = {}
        for position, path in enumerate(arguments.block):
            module = pick_module(read_netlist(path), path)
            synchronizers = synchronizer_instances(arguments.rtl, module.name) if arguments.rtl else []
            expected = arguments.block_chains[position] if position < len(arguments.block_chains) else None
            result = trace(module, directions, {}, synchronizers, expected)
            report(result, sys.stdout)
            if result["errors"]:
                for error in result["errors"]:
                    print(f"ERROR {module.name}: {error}")
                print(f"SCAN CHAINS FAIL: block {module.name} is broken")
                return 1
            blocks[module.name] = block_summary(module, result)

        module = pick_module(read_netlist(arguments.netlist), arguments.netlist)
        synchronizers = synchronizer_instances(arguments.rtl, module.name) if arguments.rtl else []
        result = trace(module, directions, blocks, synchronizers, arguments.chains)
    except (NetlistError, OSError, ValueError) as error:
        print(f"ERROR: {error}")
        print("SCAN CHAINS FAIL: the check could not run")
        return 1

    report(result, sys.stdout)
    for error in result["errors"]:
        print(f"ERROR {module.name}: {error}")
    if result["errors"]:
        print(f"SCAN CHAINS FAIL: {len(result['errors'])} errors")
        return 1
    if arguments.json:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.json)), exist_ok=True)
        with open(arguments.json, "w") as output:
            json.dump({key: value for key, value in result.items() if key != "errors"}, output, indent=1)
    print(f"SCAN CHAINS PASS: {len(result['chains'])} chains, {result['scan_flops']} scan flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())

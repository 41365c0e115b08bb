import re

def unescape(name):
    return name.replace("\\", "")


def statements(text, section):
    match = re.search(r"^\s*%s\b[^;]*;(.*?)^\s*END\s+%s\b" % (section, section), text, re.S | re.M)
    if not match:
        return []
    body = re.sub(r"#[^\n]*", "", match.group(1))
    return [part.split() for part in body.split(";") if part.strip().startswith("-")]


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


class Layout:
    def __init__(self, def_path, lef_paths=()):
        with open(def_path) as handle:
            text = handle.read()
        units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
        self.dbu = float(units.group(1)) if units else 1000.0
        die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if not die:
            raise ValueError("%s has no DIEAREA" % def_path)
        self.die = tuple(int(value) / self.dbu for value in die.groups())
        self.sizes = macro_sizes(lef_paths)
        self.components = {}
        for words in statements(text, "COMPONENTS"):
            name, master = unescape(words[1]), words[2]
            place = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    place = (int(words[index + 2]) / self.dbu, int(words[index + 3]) / self.dbu,
                             words[index + 5])
            self.components[name] = {"master": master, "place": place}
        self.pins = {}
        for words in statements(text, "PINS"):
            pin = {"net": None, "direction": None, "layers": [], "place": None}
            for index, word in enumerate(words):
                if word == "NET":
                    pin["net"] = unescape(words[index + 1])
                elif word == "DIRECTION":
                    pin["direction"] = words[index + 1]
                elif word == "LAYER":
                    pin["layers"].append(words[index + 1])
                elif word in ("PLACED", "FIXED", "COVER"):
                    pin["place"] = (int(words[index + 2]) / self.dbu, int(words[index + 3]) / self.dbu)
            self.pins[unescape(words[1])] = pin
        self.nets = {}
        self.net_layers = {}
        self.pin_nets = {}
        for words in statements(text, "NETS"):
            name = unescape(words[1])
            connections = []
            layers = set()
            index = 2
            while index < len(words):
                if words[index] == "(" and index + 3 < len(words) and words[index + 3] == ")":
                    connections.append((unescape(words[index + 1]), unescape(words[index + 2])))
                    index += 4
                    continue
                if words[index] in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
                    layers.add(words[index + 1])
                index += 1
            self.nets[name] = connections
            self.net_layers[name] = layers
            for connection in connections:
                self.pin_nets[connection] = name
        self.special_wires = {}
        for words in statements(text, "SPECIALNETS"):
            self.special_wires[unescape(words[1])] = special_wires(words, self.dbu)

    def box(self, name):
        """Bounding box of a placed component, from its LEF size and orientation."""
        component = self.components[name]
        width, height = self.sizes[component["master"]]
        x, y, orientation = component["place"]
        if orientation in ("W", "E", "FW", "FE"):
            width, height = height, width
        return (x, y, x + width, y + height)

    def instances_of(self, master):
        return sorted(name for name, component in self.components.items() if component["master"] == master)

    def connections_of(self, component, pin):
        return self.pin_nets.get((component, pin))


def special_wires(words, dbu):
    """Straight segments (layer, width, x1, y1, x2, y2) in microns."""
    wires = []
    index = 0
    while index < len(words):
        if words[index] in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and index + 2 < len(words):
            layer, width = words[index + 1], int(words[index + 2]) / dbu
            index += 3
            points = []
            while index < len(words) and words[index] != "NEW":
                if words[index] == "+":
                    if index + 1 < len(words) and words[index + 1] in ("SHAPE", "MASK", "STYLE"):
                        index += 3
                        continue
                    break
                if words[index] == "(":
                    x, y = words[index + 1], words[index + 2]
                    last = points[-1] if points else (0.0, 0.0)
                    points.append((last[0] if x == "*" else int(x) / dbu,
                                   last[1] if y == "*" else int(y) / dbu))
                    index += 4 if words[index + 3] == ")" else 5
                    continue
                index += 1
            for first, second in zip(points, points[1:]):
                wires.append((layer, width, first[0], first[1], second[0], second[1]))
            continue
        index += 1
    return wires

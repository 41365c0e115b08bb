#!/usr/bin/env python3
"""Where the static drop of one supply net builds up, from the drop analysis's node files."""
import argparse
import csv
import heapq
import json
import math
import os
import re
import sys
import tomllib

import numpy as np

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
DEFAULT_RC = os.path.join(FLOW_HOME, "platforms/asap7/setRC.tcl")
DEFAULT_TECH_LEF = os.path.join(FLOW_HOME, "platforms/asap7/lef/asap7_tech_1x_201209.lef")

# Used where the RC file has no value, which in the platform's file is so for
# M8, M9 and V9: M7's 0.401 ohm/sq and V8's 6.3 ohm a cut.
ASSUMED_SHEET = {"M7": 0.401, "M8": 0.401, "M9": 0.401}
ASSUMED_CUT = {"V8": 6.3, "V9": 6.3}

VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]

# Node places are compared as integers of 0.1 nm, the files' resolution.
GRID = 10000
SLACK = 2e-4
PIN_REACH = 1.0
MERGE_REACH = 1.0


class InputError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def number(text, path, line, what):
    try:
        value = float(text)
    except ValueError:
        raise InputError("%s:%d: %s %r is no number" % (path, line, what, text))
    if not math.isfinite(value):
        raise InputError("%s:%d: %s is %s" % (path, line, what, text))
    return value


# LEF

def lef_tokens(path):
    """Tokens of a LEF file; a quoted string stays one token and ';' is a token."""
    try:
        with open(path) as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError("cannot read %s: %s" % (path, error))
    tokens = []
    word = re.compile(r'[^\s;"#]+')
    index = 0
    length = len(text)
    while index < length:
        char = text[index]
        if char == "#":
            end = text.find("\n", index)
            index = length if end < 0 else end
        elif char == '"':
            end = text.find('"', index + 1)
            if end < 0:
                raise InputError("%s: unterminated string" % path)
            tokens.append(text[index:end + 1])
            index = end + 1
        elif char == ";":
            tokens.append(";")
            index += 1
        elif char.isspace():
            index += 1
        else:
            match = word.match(text, index)
            tokens.append(match.group(0))
            index = match.end()
    return tokens


NAMED_BLOCKS = ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE")
PLAIN_BLOCKS = ("PROPERTYDEFINITIONS", "UNITS", "SPACING", "BEGINEXT")


def lef_blocks(path):
    """Top-level blocks of a LEF file as (keyword, name, inner tokens)."""
    tokens = lef_tokens(path)
    blocks = []
    index = 0
    count = len(tokens)
    while index < count:
        word = tokens[index]
        if word == "END" and index + 1 < count and tokens[index + 1] == "LIBRARY":
            break
        if word in NAMED_BLOCKS or word in PLAIN_BLOCKS:
            if word in NAMED_BLOCKS:
                if index + 1 >= count:
                    raise InputError("%s: %s without a name" % (path, word))
                name = tokens[index + 1]
                start = index + 2
            else:
                name = "EXT" if word == "BEGINEXT" else word
                start = index + 1
            end = start
            while end + 1 < count and not (tokens[end] == "END" and tokens[end + 1] == name):
                end += 1
            if end + 1 >= count:
                raise InputError("%s: %s %s has no END" % (path, word, name))
            blocks.append((word, name, tokens[start:end]))
            index = end + 2
            continue
        while index < count and tokens[index] != ";":
            index += 1
        index += 1
    return blocks


def split_statements(tokens):
    statements = []
    current = []
    for token in tokens:
        if token == ";":
            if current:
                statements.append(current)
            current = []
        else:
            current.append(token)
    if current:
        statements.append(current)
    return statements


def parse_cut_classes(text):
    classes = []
    for part in text.split(";"):
        words = part.split()
        if not words or words[0] != "CUTCLASS":
            continue
        options = dict(zip(words[2::2], words[3::2]))
        if "WIDTH" not in options:
            continue
        length = float(options["LENGTH"]) if "LENGTH" in options else None
        classes.append((float(options["WIDTH"]), length, int(options.get("CUTS", 1))))
    return classes


def read_macro_lef(path):
    macros = {}
    for keyword, name, inner in lef_blocks(path):
        if keyword != "MACRO":
            continue
        macro = {"size": None, "pins": {}}
        pin = None
        shapes = None
        layer = None
        index = 0
        while index < len(inner):
            word = inner[index]
            if word == "PIN" and index + 1 < len(inner) and pin is None:
                pin = inner[index + 1]
                index += 2
            elif word == "END" and index + 1 < len(inner) and inner[index + 1] == pin and shapes is None:
                pin = None
                index += 2
            elif word == "END":
                shapes = None
                index += 1
            elif word == "PORT" and pin is not None:
                shapes = macro["pins"].setdefault(pin, [])
                index += 1
            elif word == "OBS":
                shapes = []
                index += 1
            else:
                end = index
                while end < len(inner) and inner[end] != ";":
                    end += 1
                words = inner[index:end]
                index = end + 1
                if not words:
                    continue
                if words[0] == "SIZE" and len(words) >= 4:
                    try:
                        macro["size"] = (float(words[1]), float(words[3]))
                    except ValueError:
                        raise InputError("%s: macro %s has a SIZE it cannot read" % (path, name))
                elif words[0] == "LAYER" and len(words) >= 2:
                    layer = words[1]
                elif words[0] == "RECT" and shapes is not None and len(words) >= 5:
                    values = words[3:] if words[1] == "MASK" else words[1:]
                    try:
                        shapes.append((layer, tuple(float(value) for value in values[:4])))
                    except ValueError:
                        raise InputError("%s: macro %s has a RECT it cannot read" % (path, name))
        if macro["size"] is None:
            raise InputError("%s: macro %s has no SIZE" % (path, name))
        macros[name] = macro
    if not macros:
        raise InputError("%s has no MACRO" % path)
    return macros


# TECHNOLOGY

class Technology:
    def __init__(self, lef_path, rc_path):
        self.order = []
        self.kind = {}
        self.min_width = {}
        self.cut_classes = {}
        self.lef_vias = {}
        self.read_lef(lef_path)
        self.index = {name: position for position, name in enumerate(self.order)}
        self.sheet, self.cut = self.read_rc(rc_path)

    def read_lef(self, path):
        try:
            self.read_lef_blocks(lef_blocks(path))
        except ValueError as error:
            raise InputError("%s: %s" % (path, error))
        if not self.order:
            raise InputError("%s has no routing or cut layers" % path)

    def read_lef_blocks(self, blocks):
        for keyword, name, inner in blocks:
            if keyword == "LAYER":
                for words in split_statements(inner):
                    if words[0] == "TYPE" and len(words) >= 2:
                        if words[1] in ("ROUTING", "CUT") and name not in self.kind:
                            self.order.append(name)
                            self.kind[name] = words[1]
                    elif words[0] == "WIDTH" and len(words) == 2 and name not in self.min_width:
                        self.min_width[name] = float(words[1])
                    elif words[0] == "PROPERTY" and len(words) >= 3 and words[1] == "LEF58_CUTCLASS":
                        self.cut_classes[name] = parse_cut_classes(words[2].strip('"'))
            elif keyword == "VIA":
                layers = []
                for words in split_statements(inner):
                    if words[0] == "LAYER" and len(words) >= 2:
                        layers.append([words[1], []])
                    elif words[0] == "RECT" and len(words) >= 5 and layers:
                        layers[-1][1].append(tuple(float(value) for value in words[1:5]))
                self.lef_vias[name] = layers

    def read_rc(self, path):
        values = {}
        try:
            with open(path) as handle:
                lines = handle.readlines()
        except (OSError, UnicodeDecodeError) as error:
            raise InputError("cannot read %s: %s" % (path, error))
        for line, text in enumerate(lines, 1):
            words = text.split("#", 1)[0].split()
            if not words or words[0] != "set_layer_rc":
                continue
            options = dict(zip(words[1::2], words[2::2]))
            name = options.get("-layer", options.get("-via"))
            if name is None or "-resistance" not in options:
                continue
            values[name] = number(options["-resistance"], path, line, "resistance")
        if not values:
            raise InputError("%s has no set_layer_rc resistance" % path)
        sheet = {}
        cut = {}
        for name in self.order:
            if name in values:
                if self.kind[name] == "ROUTING":
                    if name not in self.min_width:
                        raise InputError("layer %s has no minimum width in the technology LEF" % name)
                    sheet[name] = values[name] * 1000.0 * self.min_width[name]
                else:
                    cut[name] = values[name] * 1000.0
            elif name in ASSUMED_SHEET:
                sheet[name] = ASSUMED_SHEET[name]
            elif name in ASSUMED_CUT:
                cut[name] = ASSUMED_CUT[name]
        return sheet, cut

    def is_routing(self, layer):
        return self.kind.get(layer) == "ROUTING"

    def cut_between(self, lower, upper):
        low, high = sorted((self.index[lower], self.index[upper]))
        between = [name for name in self.order[low + 1:high] if self.kind[name] == "CUT"]
        return between[0] if len(between) == 1 else None

    def routing_around(self, cut_layer):
        position = self.index[cut_layer]
        below = [name for name in self.order[:position] if self.kind[name] == "ROUTING"]
        above = [name for name in self.order[position + 1:] if self.kind[name] == "ROUTING"]
        if not below or not above:
            return None, None
        return below[-1], above[0]

    def effective_cuts(self, cut_layer, width, length):
        """A bar cut counts as the cuts of its LEF58 cut class."""
        small, large = sorted((width, length))
        for class_width, class_length, cuts in self.cut_classes.get(cut_layer, []):
            if abs(small - class_width) < 1e-4 and (class_length is None or abs(large - class_length) < 1e-4):
                return cuts
        return 1

    def sheet_of(self, layer):
        if layer not in self.sheet:
            raise InputError("no resistance for layer %s in the RC file or the assumptions" % layer)
        return self.sheet[layer]

    def cut_of(self, layer):
        if layer not in self.cut:
            raise InputError("no resistance for cut layer %s in the RC file or the assumptions" % layer)
        return self.cut[layer]


# DEF

def read_def_sections(path, names):
    """The text of the named sections of a DEF file, and its distance units."""
    sections = {}
    current = None
    lines = []
    units = None
    try:
        with open(path) as handle:
            for line in handle:
                if current is not None:
                    if line.startswith("END " + current):
                        sections[current] = "".join(lines)
                        current = None
                        lines = []
                    else:
                        lines.append(line)
                    continue
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                    continue
                head = line.split(None, 1)
                if head and head[0] in names:
                    current = head[0]
    except (OSError, UnicodeDecodeError) as error:
        raise InputError("cannot read %s: %s" % (path, error))
    except (ValueError, IndexError):
        raise InputError("%s: cannot read its UNITS" % path)
    if current is not None:
        raise InputError("%s: section %s has no END" % (path, current))
    if units is None:
        raise InputError("%s has no UNITS DISTANCE MICRONS" % path)
    sections["UNITS"] = units
    return sections


def def_statements(text):
    body = re.sub(r"#[^\n]*", "", text)
    statements = []
    for part in body.split(";"):
        words = part.split()
        if words and words[0] == "-" and len(words) >= 2:
            statements.append(words)
    return statements


def plus_options(words):
    options = {}
    index = 0
    while index < len(words):
        if words[index] != "+":
            index += 1
            continue
        key = words[index + 1] if index + 1 < len(words) else ""
        end = index + 2
        while end < len(words) and words[end] != "+":
            end += 1
        values = [word for word in words[index + 2:end] if word not in ("(", ")")]
        if key in ("RECT", "POLYGON"):
            options.setdefault(key, []).append(values)
        else:
            options[key] = values
        index = end
    return options


def orient(x, y, width, height, orientation):
    turns = {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }
    if orientation not in turns:
        raise InputError("unknown orientation %s" % orientation)
    return turns[orientation]


class Layout:
    """The net's metal (wires, via enclosures, macro pins) and via cuts, in microns."""

    def __init__(self, def_path, net, technology, lef_paths):
        self.path = def_path
        self.net = net
        self.technology = technology
        self.boxes = {}
        self.cuts = {}
        self.use = None
        self.components = {}
        self.macros = {}
        sections = read_def_sections(def_path, ("VIAS", "SPECIALNETS", "COMPONENTS"))
        self.dbu = sections["UNITS"]
        if "SPECIALNETS" not in sections:
            raise InputError("%s has no SPECIALNETS section" % def_path)
        self.vias = self.read_vias(sections.get("VIAS", ""))
        self.read_special_net(sections["SPECIALNETS"])
        for path in lef_paths:
            self.macros.update(read_macro_lef(path))
        if lef_paths:
            self.read_components(sections.get("COMPONENTS", ""))

    # vias
    def read_vias(self, text):
        vias = {}
        for words in def_statements(text):
            name = words[1]
            options = plus_options(words[2:])
            if "POLYGON" in options:
                raise InputError("%s: via %s has POLYGON shapes, which are not supported" % (self.path, name))
            if "CUTSIZE" in options:
                vias[name] = self.rule_via(name, options)
            else:
                try:
                    rects = [(values[0], [tuple(float(value) for value in values[1:5])])
                             for values in options.get("RECT", [])]
                except (ValueError, IndexError):
                    raise InputError("%s: via %s has a RECT it cannot read" % (self.path, name))
                vias[name] = self.rect_via(name, rects)
        return vias

    def via(self, name):
        if name not in self.vias and name in self.technology.lef_vias:
            rects = [(layer, [tuple(value * self.dbu for value in box) for box in boxes])
                     for layer, boxes in self.technology.lef_vias[name]]
            self.vias[name] = self.rect_via(name, rects)
        if name not in self.vias:
            raise InputError("%s: net %s uses via %s, which is in neither VIAS nor the LEF"
                             % (self.path, self.net, name))
        return self.vias[name]

    def rule_via(self, name, options):
        try:
            cut_width, cut_height = (int(value) for value in options["CUTSIZE"][:2])
            bottom, cut_layer, top = options["LAYERS"][:3]
            space_x, space_y = (int(value) for value in options["CUTSPACING"][:2])
            enclosure = [int(value) for value in options["ENCLOSURE"][:4]]
            rows, columns = (int(value) for value in options.get("ROWCOL", ["1", "1"])[:2])
            origin = [int(value) for value in options.get("ORIGIN", ["0", "0"])[:2]]
            offset = [int(value) for value in options.get("OFFSET", ["0", "0", "0", "0"])[:4]]
        except (KeyError, ValueError):
            raise InputError("%s: via %s has rule parameters it cannot read" % (self.path, name))
        if "PATTERN" in options:
            raise InputError("%s: via %s has a cut PATTERN, which is not supported" % (self.path, name))
        for layer in (bottom, top):
            if not self.technology.is_routing(layer):
                raise InputError("%s: via %s: %s is no routing layer" % (self.path, name, layer))
        array_width = columns * cut_width + (columns - 1) * space_x
        array_height = rows * cut_height + (rows - 1) * space_y
        xs = -array_width / 2.0 + cut_width / 2.0 + np.arange(columns) * (cut_width + space_x) + origin[0]
        ys = -array_height / 2.0 + cut_height / 2.0 + np.arange(rows) * (cut_height + space_y) + origin[1]
        cut_x, cut_y = np.meshgrid(xs, ys)
        weight = self.technology.effective_cuts(cut_layer, cut_width / self.dbu, cut_height / self.dbu)
        metal = []
        for layer, (margin_x, margin_y), (dx, dy) in ((bottom, enclosure[0:2], offset[0:2]),
                                                      (top, enclosure[2:4], offset[2:4])):
            centre_x, centre_y = origin[0] + dx, origin[1] + dy
            metal.append((layer, (centre_x - array_width / 2.0 - margin_x, centre_y - array_height / 2.0 - margin_y,
                                  centre_x + array_width / 2.0 + margin_x, centre_y + array_height / 2.0 + margin_y)))
        return {"pair": (bottom, top), "cuts": np.column_stack([cut_x.ravel(), cut_y.ravel()]),
                "weights": np.full(rows * columns, float(weight)), "metal": metal}

    def rect_via(self, name, rects):
        cut_layers = {layer for layer, boxes in rects if self.technology.kind.get(layer) == "CUT"}
        if len(cut_layers) != 1:
            raise InputError("%s: via %s has %d cut layers" % (self.path, name, len(cut_layers)))
        cut_layer = cut_layers.pop()
        bottom, top = self.technology.routing_around(cut_layer)
        if bottom is None:
            raise InputError("%s: via %s: cut layer %s lies between no two routing layers"
                             % (self.path, name, cut_layer))
        cuts = []
        weights = []
        metal = []
        for layer, boxes in rects:
            for x1, y1, x2, y2 in boxes:
                box = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                if layer == cut_layer:
                    cuts.append(((box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0))
                    weights.append(self.technology.effective_cuts(
                        cut_layer, (box[2] - box[0]) / self.dbu, (box[3] - box[1]) / self.dbu))
                elif layer in (bottom, top):
                    metal.append((layer, box))
        return {"pair": (bottom, top), "cuts": np.array(cuts, dtype=float).reshape(-1, 2),
                "weights": np.array(weights, dtype=float), "metal": metal}

    # special wiring
    def read_special_net(self, text):
        found = False
        for words in def_statements(text):
            if unescape(words[1]) == self.net:
                found = True
                self.read_wiring(words)
        if not found:
            raise InputError("%s: net %s is not in SPECIALNETS" % (self.path, self.net))
        if not self.boxes:
            raise InputError("%s: net %s has no special wiring" % (self.path, self.net))

    def read_wiring(self, words):
        index = 2
        count = len(words)
        while index < count:
            word = words[index]
            following = words[index + 1] if index + 1 < count else ""
            if word == "+" and following == "USE":
                self.use = words[index + 2] if index + 2 < count else None
                index += 3
            elif word == "+" and following == "RECT":
                try:
                    layer = words[index + 2]
                    x1, y1, x2, y2 = (int(words[index + offset]) for offset in (4, 5, 8, 9))
                except (ValueError, IndexError):
                    raise InputError("%s: net %s has a RECT it cannot read" % (self.path, self.net))
                self.add_box(layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                index += 11
            elif word == "+" and following == "VIA":
                try:
                    via = self.via(words[index + 2])
                    if words[index + 3] != "(":
                        if words[index + 3] != "N":
                            raise InputError("%s: net %s has via %s turned %s, which is not supported"
                                             % (self.path, self.net, words[index + 2], words[index + 3]))
                        index += 1
                    self.add_via(via, int(words[index + 4]), int(words[index + 5]))
                except (ValueError, IndexError):
                    raise InputError("%s: net %s has a + VIA it cannot read" % (self.path, self.net))
                index += 7
            elif word == "+" and following == "POLYGON":
                raise InputError("%s: net %s has POLYGON wiring, which is not supported" % (self.path, self.net))
            elif word in ("ROUTED", "FIXED", "COVER", "NEW", "SHIELD"):
                index = self.read_path(words, index + (2 if word == "SHIELD" else 1))
            else:
                index += 1

    def read_path(self, words, index):
        count = len(words)
        try:
            layer = words[index]
            width = int(words[index + 1])
        except (IndexError, ValueError):
            raise InputError("%s: net %s has a wire without layer and width" % (self.path, self.net))
        if not self.technology.is_routing(layer):
            raise InputError("%s: net %s has a wire on %r, no routing layer" % (self.path, self.net, layer))
        index += 2
        points = []
        while index < count:
            word = words[index]
            if word == "+":
                if index + 1 < count and words[index + 1] in ("SHAPE", "MASK", "STYLE"):
                    index += 3
                    continue
                break
            if word == "NEW":
                break
            if word == "MASK":
                index += 2
                continue
            if word == "(":
                try:
                    last = points[-1] if points else (0, 0)
                    x = last[0] if words[index + 1] == "*" else int(words[index + 1])
                    y = last[1] if words[index + 2] == "*" else int(words[index + 2])
                    index += 4 if words[index + 3] == ")" else 5
                except (IndexError, ValueError):
                    raise InputError("%s: net %s has a point it cannot read" % (self.path, self.net))
                points.append((x, y))
                continue
            via = self.via(word)
            if not points:
                raise InputError("%s: net %s has via %s without a point" % (self.path, self.net, word))
            places = [points[-1]]
            if index + 1 < count and words[index + 1] == "DO":
                try:
                    columns, rows = int(words[index + 2]), int(words[index + 4])
                    step_x, step_y = int(words[index + 6]), int(words[index + 7])
                except (IndexError, ValueError):
                    raise InputError("%s: net %s has a via DO it cannot read" % (self.path, self.net))
                places = [(points[-1][0] + column * step_x, points[-1][1] + row * step_y)
                          for row in range(rows) for column in range(columns)]
                index += 7
            for x, y in places:
                self.add_via(via, x, y)
            index += 1
        half = width / 2.0
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            if width <= 0:
                continue
            if y1 == y2:
                self.add_box(layer, (min(x1, x2), y1 - half, max(x1, x2), y1 + half))
            elif x1 == x2:
                self.add_box(layer, (x1 - half, min(y1, y2), x1 + half, max(y1, y2)))
            else:
                raise InputError("%s: net %s has a %s wire that is neither horizontal nor vertical"
                                 % (self.path, self.net, layer))
        if len(points) == 1 and width > 0:
            x, y = points[0]
            self.add_box(layer, (x - half, y - half, x + half, y + half))
        return index

    def add_box(self, layer, box):
        self.boxes.setdefault(layer, []).append(tuple(value / self.dbu for value in box))

    def add_via(self, via, x, y):
        for layer, box in via["metal"]:
            self.add_box(layer, (box[0] + x, box[1] + y, box[2] + x, box[3] + y))
        entry = self.cuts.setdefault(via["pair"], ([], []))
        entry[0].append((via["cuts"] + (x, y)) / self.dbu)
        entry[1].append(via["weights"])

    def cut_arrays(self):
        return {pair: (np.concatenate(places), np.concatenate(weights))
                for pair, (places, weights) in self.cuts.items()}

    # macros
    def read_components(self, text):
        for words in def_statements(text):
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER") and index + 5 < len(words):
                    try:
                        self.components[unescape(words[1])] = (
                            words[2], int(words[index + 2]), int(words[index + 3]), words[index + 5])
                    except ValueError:
                        raise InputError("%s: component %s has a place it cannot read" % (self.path, words[1]))

    def is_macro(self, instance):
        return instance in self.components and self.components[instance][0] in self.macros

    def macro_pin_boxes(self, instance, pin):
        """The supply pin's shapes of a placed macro, in microns."""
        if not self.is_macro(instance):
            return []
        master, x, y, orientation = self.components[instance]
        width, height = self.macros[master]["size"]
        boxes = []
        for layer, (x1, y1, x2, y2) in self.macros[master]["pins"].get(pin, []):
            corners = [orient(px, py, width, height, orientation) for px, py in ((x1, y1), (x2, y2))]
            xs = [corner[0] + x / self.dbu for corner in corners]
            ys = [corner[1] + y / self.dbu for corner in corners]
            boxes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
        return boxes


# INDEXES

class BoxIndex:
    """Metal boxes of one layer, found by tile."""

    TILE = 2.0

    def __init__(self, boxes):
        self.boxes = boxes
        self.tiles = {}
        for serial, (x1, y1, x2, y2) in enumerate(boxes):
            for tile_x in range(int(math.floor(x1 / self.TILE)), int(math.floor(x2 / self.TILE)) + 1):
                for tile_y in range(int(math.floor(y1 / self.TILE)), int(math.floor(y2 / self.TILE)) + 1):
                    self.tiles.setdefault((tile_x, tile_y), []).append(serial)

    def near(self, x1, y1, x2, y2):
        found = set()
        for tile_x in range(int(math.floor(x1 / self.TILE)), int(math.floor(x2 / self.TILE)) + 1):
            for tile_y in range(int(math.floor(y1 / self.TILE)), int(math.floor(y2 / self.TILE)) + 1):
                found.update(self.tiles.get((tile_x, tile_y), ()))
        return [self.boxes[serial] for serial in sorted(found)]


class NodeFinder:
    """Grid nodes of each layer, found by tile."""

    TILE = 1.0

    def __init__(self, network):
        self.network = network
        self.tiles = {}
        tile_x = np.floor(network.x / self.TILE).astype(np.int64).tolist()
        tile_y = np.floor(network.y / self.TILE).astype(np.int64).tolist()
        for node, key in enumerate(zip(network.layer.tolist(), tile_x, tile_y)):
            self.tiles.setdefault(key, []).append(node)

    def within(self, layer, x1, y1, x2, y2):
        found = []
        x, y = self.network.x, self.network.y
        for tile_x in range(int(math.floor(x1 / self.TILE)), int(math.floor(x2 / self.TILE)) + 1):
            for tile_y in range(int(math.floor(y1 / self.TILE)), int(math.floor(y2 / self.TILE)) + 1):
                for node in self.tiles.get((layer, tile_x, tile_y), ()):
                    if x1 - SLACK <= x[node] <= x2 + SLACK and y1 - SLACK <= y[node] <= y2 + SLACK:
                        found.append(node)
        return found

    def nearest(self, layer, x, y, reach):
        nodes = self.within(layer, x - reach, y - reach, x + reach, y + reach)
        if not nodes:
            return None
        return min(nodes, key=lambda node: (math.hypot(self.network.x[node] - x, self.network.y[node] - y), node))

    def pin_nodes(self, layers, xs, ys, reach):
        """The nearest node of each pin, -1 for none; pins on a line of nodes are looked up together."""
        network = self.network
        result = np.full(len(xs), -1)
        distance = np.full(len(xs), np.inf)
        grid_x = np.round(xs * GRID).astype(np.int64)
        grid_y = np.round(ys * GRID).astype(np.int64)
        node_grid_x = np.round(network.x * GRID).astype(np.int64)
        node_grid_y = np.round(network.y * GRID).astype(np.int64)
        for layer in sorted(set(layers.tolist())):
            pins = np.nonzero(layers == layer)[0]
            nodes = np.nonzero(network.layer == layer)[0]
            if not len(nodes):
                continue
            for line, along, pin_line, pin_along in ((node_grid_y, node_grid_x, grid_y, grid_x),
                                                     (node_grid_x, node_grid_y, grid_x, grid_y)):
                keys = line[nodes] * (1 << 32) + along[nodes] + (1 << 31)
                order = np.argsort(keys)
                keys = keys[order]
                wanted = pin_line[pins] * (1 << 32) + pin_along[pins] + (1 << 31)
                position = np.searchsorted(keys, wanted)
                for neighbour in (position - 1, position):
                    valid = (neighbour >= 0) & (neighbour < len(keys))
                    neighbour = np.clip(neighbour, 0, len(keys) - 1)
                    same_line = valid & (keys[neighbour] >> 32 == pin_line[pins])
                    gap = np.abs(keys[neighbour] - wanted) / GRID
                    better = same_line & (gap < distance[pins])
                    distance[pins[better]] = gap[better]
                    result[pins[better]] = nodes[order[neighbour[better]]]
        for pin in np.nonzero(distance > reach)[0]:
            node = self.nearest(layers[pin], xs[pin], ys[pin], reach)
            result[pin] = -1 if node is None else node
        return result


class ViaFinder:
    """Via segments of one pair of layers, found by tile around their two ends."""

    TILE = 1.5

    def __init__(self, network, segments, low, high):
        self.segments = segments
        self.low = np.column_stack([network.x[low], network.y[low]])
        self.high = np.column_stack([network.x[high], network.y[high]])
        tiles = {}
        corners = np.floor(np.hstack([self.low, self.high]) / self.TILE).astype(np.int64).tolist()
        for serial, (low_x, low_y, high_x, high_y) in enumerate(corners):
            tiles.setdefault((low_x, low_y), set()).add(serial)
            tiles.setdefault((high_x, high_y), set()).add(serial)
        self.tiles = {tile: np.array(sorted(numbers)) for tile, numbers in tiles.items()}
        self.nearby = {}

    def candidates(self, tile_x, tile_y):
        if (tile_x, tile_y) not in self.nearby:
            self.nearby[(tile_x, tile_y)] = self.search(tile_x, tile_y)
        return self.nearby[(tile_x, tile_y)]

    def search(self, tile_x, tile_y):
        for reach in (1, 3, 8):
            found = [self.tiles[(column, row)] for column in range(tile_x - reach, tile_x + reach + 1)
                     for row in range(tile_y - reach, tile_y + reach + 1) if (column, row) in self.tiles]
            if found:
                return np.unique(np.concatenate(found))
        return None

    def groups(self, points):
        tile_x = np.floor(points[:, 0] / self.TILE).astype(np.int64)
        tile_y = np.floor(points[:, 1] / self.TILE).astype(np.int64)
        order = np.lexsort((tile_y, tile_x))
        keys = np.column_stack([tile_x[order], tile_y[order]])
        change = np.nonzero(np.any(np.diff(keys, axis=0) != 0, axis=1))[0] + 1
        for group in np.split(order, change):
            candidates = self.candidates(int(tile_x[group[0]]), int(tile_y[group[0]]))
            if candidates is None:
                continue
            chunk = points[group]
            low = self.low[candidates]
            high = self.high[candidates]
            to_low = np.maximum(np.abs(chunk[:, None, 0] - low[None, :, 0]),
                                np.abs(chunk[:, None, 1] - low[None, :, 1]))
            to_high = np.maximum(np.abs(chunk[:, None, 0] - high[None, :, 0]),
                                 np.abs(chunk[:, None, 1] - high[None, :, 1]))
            yield group, candidates, to_low, to_high

    def share(self, points, weights, cuts):
        """Spread the cuts over the via segments and return how many found none."""
        # The analysis merges both ends of a cut into nodes near it, and which
        # ones cannot be told from its files. So a cut is shared equally by
        # the segments whose two ends lie within a window around it, the
        # smallest window that gives every segment a cut.
        best = np.full(len(self.segments), np.inf)
        for group, candidates, to_low, to_high in self.groups(points):
            np.maximum(to_low, to_high, out=to_low)
            best[candidates] = np.minimum(best[candidates], to_low.min(axis=0))
        reached = best[best <= MERGE_REACH]
        if not len(reached):
            return len(points)
        window = float(reached.max()) + 1e-6
        stray = len(points)
        owners = []
        shares = []
        for group, candidates, to_low, to_high in self.groups(points):
            inside = (to_low <= window) & (to_high <= window)
            count = inside.sum(axis=1)
            rows, columns = np.nonzero(inside)
            owners.append(candidates[columns])
            shares.append((weights[group] / np.maximum(count, 1))[rows])
            alone = count == 0
            if alone.any():
                total = to_low[alone] + to_high[alone]
                owners.append(candidates[np.argmin(total, axis=1)])
                shares.append(weights[group][alone])
            stray -= len(group)
        if owners:
            cuts[self.segments] += np.bincount(np.concatenate(owners), np.concatenate(shares),
                                               minlength=len(self.segments))
        return stray


# RESISTANCE

def line_squares(index, horizontal, across, lows, highs, min_width):
    """Squares of stretches of one straight line of metal, and the length of each that no box covers."""
    start, end = float(lows.min()), float(highs.max())
    spans = []
    if index is not None:
        box_range = (start, across, end, across) if horizontal else (across, start, across, end)
        for x1, y1, x2, y2 in index.near(*box_range):
            if horizontal and y1 - SLACK <= across <= y2 + SLACK and x2 > start and x1 < end:
                spans.append((x1, x2, min(x2 - x1, y2 - y1)))
            elif not horizontal and x1 - SLACK <= across <= x2 + SLACK and y2 > start and y1 < end:
                spans.append((y1, y2, min(x2 - x1, y2 - y1)))
    marks = [start, end]
    for low, high, width in spans:
        marks.extend((min(max(low, start), end), min(max(high, start), end)))
    marks = np.unique(np.array(marks))
    lengths = np.diff(marks)
    middles = (marks[:-1] + marks[1:]) / 2.0
    if spans:
        table = np.array(spans)
        cover = (table[None, :, 0] <= middles[:, None]) & (middles[:, None] <= table[None, :, 1])
        widest = np.where(cover, table[None, :, 2], 0.0).max(axis=1)
        covered = cover.any(axis=1)
        width = np.where(covered, widest, min_width)
    else:
        covered = np.zeros(len(lengths), dtype=bool)
        width = np.full(len(lengths), min_width)
    squares = np.concatenate([[0.0], np.cumsum(lengths / width)])
    bare = np.concatenate([[0.0], np.cumsum(np.where(covered, 0.0, lengths))])
    return (np.interp(highs, marks, squares) - np.interp(lows, marks, squares),
            np.interp(highs, marks, bare) - np.interp(lows, marks, bare))


def slanted_squares(index, min_width, xa, ya, xb, yb):
    """A segment between nodes of one wide shape: its longer side against the width of the metal under it."""
    dx, dy = abs(xb - xa), abs(yb - ya)
    length = max(dx, dy)
    widths = []
    if index is not None:
        for x1, y1, x2, y2 in index.near(min(xa, xb), min(ya, yb), max(xa, xb), max(ya, yb)):
            if all(x1 - SLACK <= x <= x2 + SLACK and y1 - SLACK <= y <= y2 + SLACK for x, y in ((xa, ya), (xb, yb))):
                widths.append(min(x2 - x1, y2 - y1))
    if widths:
        return length / max(widths), 0.0
    return length / min_width, length


# GRID

class Grid:
    """The analysed resistor network: nodes and segments with their currents."""

    def __init__(self, path, technology):
        self.path = path
        layers = []
        xs = []
        ys = []
        by_text = {}
        by_place = {}
        first = []
        second = []
        current = []
        try:
            handle = open(path, newline="")
        except OSError as error:
            raise InputError("cannot read %s: %s" % (path, error))
        with handle:
            reader = csv.reader(handle)
            try:
                header = next(reader, None)
                if header is None:
                    raise InputError("%s is empty" % path)
                if [word.strip() for word in header] != CURRENT_HEADER:
                    raise InputError("%s: header %r is not %r" % (path, ",".join(header), ",".join(CURRENT_HEADER)))
                for row in reader:
                    if len(row) != 7:
                        raise InputError("%s:%d: %d fields, expected 7" % (path, reader.line_num, len(row)))
                    ends = []
                    for key in ((row[0], row[1], row[2]), (row[3], row[4], row[5])):
                        node = by_text.get(key)
                        if node is None:
                            line = reader.line_num
                            if not technology.is_routing(key[0]):
                                raise InputError("%s:%d: %r is no routing layer" % (path, line, key[0]))
                            x = number(key[1], path, line, "x")
                            y = number(key[2], path, line, "y")
                            place = (key[0], round(x * GRID), round(y * GRID))
                            node = by_place.get(place)
                            if node is None:
                                node = len(layers)
                                by_place[place] = node
                                layers.append(key[0])
                                xs.append(x)
                                ys.append(y)
                            by_text[key] = node
                        ends.append(node)
                    if ends[0] == ends[1]:
                        raise InputError("%s:%d: both ends are the same node" % (path, reader.line_num))
                    try:
                        value = float(row[6])
                    except ValueError:
                        raise InputError("%s:%d: current %r is no number" % (path, reader.line_num, row[6]))
                    if not math.isfinite(value):
                        raise InputError("%s:%d: current is %s" % (path, reader.line_num, row[6]))
                    first.append(ends[0])
                    second.append(ends[1])
                    current.append(abs(value))
            except csv.Error as error:
                raise InputError("%s:%d: %s" % (path, reader.line_num, error))
            except UnicodeDecodeError as error:
                raise InputError("%s: %s" % (path, error))
        if not first:
            raise InputError("%s has no segments" % path)
        self.first = np.array(first, dtype=np.int64)
        self.second = np.array(second, dtype=np.int64)
        self.current = np.array(current)
        self.layer = np.array(layers, dtype=object)
        self.level = np.array([technology.index[layer] for layer in layers])
        self.x = np.array(xs)
        self.y = np.array(ys)
        self.count = len(layers)
        self.resistance = np.zeros(len(first))
        self.cuts = np.zeros(len(first))
        self.bare = np.zeros(len(first))
        self.is_via = self.level[self.first] != self.level[self.second]

    # resistances
    def set_resistances(self, layout, technology):
        indexes = {layer: BoxIndex(boxes) for layer, boxes in layout.boxes.items()}
        first, second = self.first, self.second
        grid_x, grid_y = np.round(self.x * GRID).astype(np.int64), np.round(self.y * GRID).astype(np.int64)
        wires = ~self.is_via
        horizontal = wires & (grid_y[first] == grid_y[second])
        vertical = wires & (grid_x[first] == grid_x[second]) & ~horizontal
        for mask, is_horizontal in ((horizontal, True), (vertical, False)):
            members = np.nonzero(mask)[0]
            if not len(members):
                continue
            along_first = self.x[first[members]] if is_horizontal else self.y[first[members]]
            along_second = self.x[second[members]] if is_horizontal else self.y[second[members]]
            across = (grid_y if is_horizontal else grid_x)[first[members]]
            keys = np.column_stack([self.level[first[members]], across])
            order = np.lexsort((keys[:, 1], keys[:, 0]))
            change = np.nonzero(np.any(np.diff(keys[order], axis=0) != 0, axis=1))[0] + 1
            for group in np.split(order, change):
                layer = self.layer[first[members[group[0]]]]
                squares, bare = line_squares(
                    indexes.get(layer), is_horizontal, across[group[0]] / GRID,
                    np.minimum(along_first[group], along_second[group]),
                    np.maximum(along_first[group], along_second[group]),
                    technology.min_width[layer])
                self.resistance[members[group]] = squares * technology.sheet_of(layer)
                self.bare[members[group]] = bare
        for segment in np.nonzero(wires & ~horizontal & ~vertical)[0]:
            layer = self.layer[first[segment]]
            squares, bare = slanted_squares(indexes.get(layer), technology.min_width[layer],
                                            self.x[first[segment]], self.y[first[segment]],
                                            self.x[second[segment]], self.y[second[segment]])
            self.resistance[segment] = squares * technology.sheet_of(layer)
            self.bare[segment] = bare
        self.assign_cuts(layout, technology)

    def assign_cuts(self, layout, technology):
        """Cuts of the DEF vias, shared out over the via segments of their two layers."""
        vias = np.nonzero(self.is_via)[0]
        swap = self.level[self.first[vias]] > self.level[self.second[vias]]
        low = np.where(swap, self.second[vias], self.first[vias])
        high = np.where(swap, self.first[vias], self.second[vias])
        pairs = {}
        for serial, (bottom, top) in enumerate(zip(self.layer[low].tolist(), self.layer[high].tolist())):
            pairs.setdefault((bottom, top), []).append(serial)
        self.stray_cuts = 0
        cut_arrays = layout.cut_arrays()
        for pair, places in cut_arrays.items():
            if pair not in pairs:
                self.stray_cuts += len(places[0])
        for (bottom, top), numbers in pairs.items():
            cut_layer = technology.cut_between(bottom, top)
            if cut_layer is None:
                raise InputError("%s: a via segment joins %s and %s, which are not neighbours"
                                 % (self.path, bottom, top))
            numbers = np.array(numbers)
            segments = vias[numbers]
            if (bottom, top) in cut_arrays:
                places, weights = cut_arrays[(bottom, top)]
                finder = ViaFinder(self, segments, low[numbers], high[numbers])
                self.stray_cuts += finder.share(places, weights, self.cuts)
            cuts = self.cuts[segments]
            self.resistance[segments] = technology.cut_of(cut_layer) / np.where(cuts > 0, cuts, 1.0)

    # flow
    def orient(self, source_nodes):
        """Drops from the sources along |I|*R, and the order in which nodes are reached."""
        # Current flows down the drop and each segment drops its own I*R, so
        # no path from a source drops less than the node itself: the shortest
        # |I|*R distance is the node's drop, whatever the signs in the file.
        weight = (self.current * self.resistance).tolist()
        segment_count = len(self.first)
        ends = np.concatenate([self.first, self.second])
        order = np.argsort(ends, kind="stable")
        starts = np.searchsorted(ends[order], np.arange(self.count + 1)).tolist()
        neighbours = np.concatenate([self.second, self.first])[order].tolist()
        adjacent = (order % segment_count).tolist()
        drop = [math.inf] * self.count
        rank = [-1] * self.count
        for node in source_nodes:
            drop[node] = 0.0
        heap = [(0.0, node) for node in source_nodes]
        heapq.heapify(heap)
        settled = 0
        while heap:
            value, node = heapq.heappop(heap)
            if rank[node] >= 0:
                continue
            rank[node] = settled
            settled += 1
            for position in range(starts[node], starts[node + 1]):
                other = neighbours[position]
                if rank[other] < 0:
                    candidate = value + weight[adjacent[position]]
                    if candidate < drop[other]:
                        drop[other] = candidate
                        heapq.heappush(heap, (candidate, other))
        self.drop = np.array(drop)
        self.rank = np.array(rank)
        self.starts = starts
        self.neighbours = neighbours
        self.adjacent = adjacent
        self.reached = settled
        self.is_source = np.zeros(self.count, dtype=bool)
        self.is_source[list(source_nodes)] = True

    def loads(self):
        """Current that leaves the grid at each node; negative where current comes in."""
        downstream_second = self.rank[self.first] < self.rank[self.second]
        into = np.zeros(self.count)
        np.add.at(into, np.where(downstream_second, self.second, self.first), self.current)
        np.add.at(into, np.where(downstream_second, self.first, self.second), -self.current)
        return into

    def walk(self, node):
        """From a node back to a source, each step along the segment that brings the node the most current."""
        if self.rank[node] < 0:
            raise InputError("grid node %s is connected to no source" % self.describe(node))
        steps = []
        while not self.is_source[node]:
            best = None
            for position in range(self.starts[node], self.starts[node + 1]):
                other = self.neighbours[position]
                if self.rank[other] < self.rank[node]:
                    segment = self.adjacent[position]
                    if best is None or self.current[segment] > self.current[best[0]]:
                        best = (segment, other)
            if best is None:
                raise InputError("grid node %s has no feeding segment" % self.describe(node))
            steps.append((best[0], best[1], node))
            node = best[1]
        steps.reverse()
        return node, steps

    def describe(self, node):
        return "%s (%.4f, %.4f)" % (self.layer[node], self.x[node], self.y[node])

    def place(self, node):
        return {"layer": str(self.layer[node]), "x": round(float(self.x[node]), 4), "y": round(float(self.y[node]), 4)}


# OTHER INPUTS

class Pins:
    """The voltage file: one line per instance supply pin node."""

    def __init__(self, path, technology):
        self.instance = []
        self.terminal = []
        self.layer = []
        self.x = []
        self.y = []
        voltage = []
        try:
            handle = open(path, newline="")
        except OSError as error:
            raise InputError("cannot read %s: %s" % (path, error))
        with handle:
            reader = csv.reader(handle)
            try:
                header = next(reader, None)
                if header is None:
                    raise InputError("%s is empty" % path)
                if [word.strip() for word in header] != VOLTAGE_HEADER:
                    raise InputError("%s: header %r is not %r" % (path, ",".join(header), ",".join(VOLTAGE_HEADER)))
                for row in reader:
                    line = reader.line_num
                    if len(row) != 6:
                        raise InputError("%s:%d: %d fields, expected 6" % (path, line, len(row)))
                    if not row[0]:
                        raise InputError("%s:%d: no instance name" % (path, line))
                    if not technology.is_routing(row[2]):
                        raise InputError("%s:%d: %r is no routing layer" % (path, line, row[2]))
                    self.instance.append(unescape(row[0]))
                    self.terminal.append(row[1])
                    self.layer.append(row[2])
                    self.x.append(number(row[3], path, line, "x"))
                    self.y.append(number(row[4], path, line, "y"))
                    voltage.append(number(row[5], path, line, "voltage"))
            except csv.Error as error:
                raise InputError("%s:%d: %s" % (path, reader.line_num, error))
            except UnicodeDecodeError as error:
                raise InputError("%s: %s" % (path, error))
        if not voltage:
            raise InputError("%s has no pins" % path)
        self.voltage = np.array(voltage)


def read_instances(path):
    try:
        with open(path, newline="") as handle:
            lines = handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError("cannot read %s: %s" % (path, error))
    if not lines:
        raise InputError("%s is empty" % path)
    header = lines[0].split("\t")
    if "instance" not in header or "total_w" not in header:
        raise InputError("%s: the header has no instance or total_w column" % path)
    name_column = header.index("instance")
    power_column = header.index("total_w")
    power = {}
    for line, text in enumerate(lines[1:], 2):
        fields = text.split("\t")
        if len(fields) != len(header):
            raise InputError("%s:%d: %d fields, expected %d" % (path, line, len(fields), len(header)))
        power[unescape(fields[name_column])] = number(fields[power_column], path, line, "total_w")
    return power


def read_sources(path, net, layout, finder):
    """Grid nodes of the feed points: [layer, x, y] or [layer, x1, y1, x2, y2] in microns."""
    try:
        with open(path, "rb") as handle:
            data = tomllib.load(handle)
    except OSError as error:
        raise InputError("cannot read %s: %s" % (path, error))
    except (tomllib.TOMLDecodeError, UnicodeDecodeError) as error:
        raise InputError("%s: %s" % (path, error))
    points = data.get("power", {}).get("sources", {}).get(net)
    if not points:
        raise InputError("%s has no [power.sources] %s" % (path, net))
    nodes = set()
    empty = []
    indexes = {}
    for serial, point in enumerate(points, 1):
        if not (isinstance(point, list) and len(point) in (3, 5) and isinstance(point[0], str)
                and all(isinstance(value, (int, float)) for value in point[1:])):
            raise InputError("%s: source %d of %s is neither [layer, x, y] nor [layer, x1, y1, x2, y2]"
                             % (path, serial, net))
        layer = point[0]
        if len(point) == 5:
            x1, y1, x2, y2 = (float(value) for value in point[1:])
            found = finder.within(layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
            x, y = (x1 + x2) / 2.0, (y1 + y2) / 2.0
        else:
            x, y = float(point[1]), float(point[2])
            if layer not in indexes:
                indexes[layer] = BoxIndex(layout.boxes.get(layer, []))
            under = [box for box in indexes[layer].near(x, y, x, y)
                     if box[0] - SLACK <= x <= box[2] + SLACK and box[1] - SLACK <= y <= box[3] + SLACK]
            if not under:
                raise InputError("%s: source %s (%.3f, %.3f) lies on no %s metal of %s"
                                 % (path, layer, x, y, layer, net))
            # A feed point stands for a square as wide as the strap under it.
            # The analysis may have clipped or widened that square, so one
            # without a node takes the nearest node within one strap width.
            side = max(min(box[2] - box[0], box[3] - box[1]) for box in under)
            found = finder.within(layer, x - side / 2.0, y - side / 2.0, x + side / 2.0, y + side / 2.0)
            if not found:
                nearest = finder.nearest(layer, x, y, side)
                found = [] if nearest is None else [nearest]
        if found:
            nodes.update(found)
        else:
            empty.append((layer, x, y))
    if not nodes:
        raise InputError("no source of %s in %s has a grid node" % (net, path))
    return len(points), sorted(nodes), empty


# REPORT

def pin_path(label, pin, pins, drops, network, technology, supply, tolerance):
    instance = pins.instance[pin]
    layer, x, y = pins.layer[pin], pins.x[pin], pins.y[pin]
    drop_mv = float(drops[pin] * 1000.0)
    node = int(pins.nodes[pin])
    if node < 0:
        raise InputError("pin %s %s (%.4f, %.4f) has no grid node within %g um" % (instance, layer, x, y, PIN_REACH))
    source, steps = network.walk(node)
    if not steps:
        raise InputError("pin %s sits on a source node, so it has no path" % instance)
    segments = []
    levels = {}
    for segment, upstream, downstream in steps:
        via = bool(network.is_via[segment])
        level = (technology.cut_between(network.layer[upstream], network.layer[downstream]) if via
                 else str(network.layer[upstream]))
        guessed = network.cuts[segment] == 0 if via else network.bare[segment] > 0
        entry = {
            "level": level, "from": network.place(upstream), "to": network.place(downstream),
            "resistance_ohm": float(network.resistance[segment]),
            "current_a": float(network.current[segment]),
            "drop_mv": float(network.current[segment] * network.resistance[segment] * 1000.0),
            "cuts": float(network.cuts[segment]) if via else None,
            "no_def_metal_um": None if via else float(network.bare[segment]),
        }
        segments.append(entry)
        summary = levels.setdefault(level, {"level": level, "segments": 0, "drop_mv": 0.0, "guessed": 0,
                                            "current_source_side_a": entry["current_a"]})
        summary["segments"] += 1
        summary["drop_mv"] += entry["drop_mv"]
        summary["guessed"] += int(guessed)
        summary["current_pin_side_a"] = entry["current_a"]
    ordered = sorted(levels.values(), key=lambda level: -technology.index[level["level"]])
    for level in ordered:
        level["share"] = level["drop_mv"] / drop_mv if drop_mv > 0 else None
    total = sum(level["drop_mv"] for level in ordered)
    difference = drop_mv - total
    allowed = max(tolerance[1], tolerance[0] / 100.0 * drop_mv)
    return {
        "label": label, "instance": instance, "terminal": pins.terminal[pin], "layer": layer, "x": x, "y": y,
        "drop_mv": drop_mv, "percent_of_supply": float(100.0 * drops[pin] / supply),
        "node": network.place(node), "source": network.place(source),
        "path_drop_mv": total, "difference_mv": difference, "allowed_mv": allowed,
        "consistent": bool(abs(difference) <= allowed), "levels": ordered, "segments": segments,
    }


def is_macro(instance, prefix, layout):
    """With abstracts given, only their macros count; without, every instance under the prefix."""
    if not prefix or not instance.startswith(prefix):
        return False
    return layout.is_macro(instance) if layout.macros else True


def macro_entry(prefix, pins, network, finder, layout, supply, power):
    names = sorted({name for name in pins.instance if is_macro(name, prefix, layout)})
    if not names:
        raise InputError("no instance of the voltage file starts with %s%s"
                         % (prefix, " and is a macro of the given LEF" if layout.macros else ""))
    loads = network.loads()
    # The files give currents to four digits, so a node's load is known to
    # about a thousandth of the current through it.
    noise = np.zeros(network.count)
    np.add.at(noise, network.first, network.current)
    np.add.at(noise, network.second, network.current)
    noise = np.maximum(noise * 1e-3, 1e-12)
    reports = []
    for name in names:
        lines = [line for line, instance in enumerate(pins.instance) if instance == name]
        nodes = set()
        for line in lines:
            nodes.update(finder.within(pins.layer[line], pins.x[line] - 1e-3, pins.y[line] - 1e-3,
                                       pins.x[line] + 1e-3, pins.y[line] + 1e-3))
        for terminal in sorted({pins.terminal[line] for line in lines}):
            for layer, (x1, y1, x2, y2) in layout.macro_pin_boxes(name, terminal):
                nodes.update(finder.within(layer, x1, y1, x2, y2))
        if not nodes:
            places = ", ".join("%s (%.3f, %.3f)" % (pins.layer[line], pins.x[line], pins.y[line]) for line in lines)
            raise InputError("macro %s: no grid node at %s, where the voltage file has it%s"
                             % (name, places, "" if layout.macros else "; give its abstract with --lef"))
        nodes = sorted(nodes)
        values = loads[nodes]
        floors = noise[nodes]
        active = [(node, value) for node, value, floor in zip(nodes, values.tolist(), floors.tolist())
                  if abs(value) > floor]
        drawing = [(node, value) for node, value in active if value > 0]
        layers = {}
        for node, value in active:
            entry = layers.setdefault(str(network.layer[node]), {"nodes": 0, "current_a": 0.0})
            entry["nodes"] += 1
            entry["current_a"] += value
        total = float(values.sum())
        report = {"instance": name, "pin_nodes": len(nodes), "nodes_with_current": len(active),
                  "nodes_giving_current": len(active) - len(drawing), "layers": layers, "total_a": total,
                  "from_power_a": power[name] / supply if power and name in power else None}
        if drawing:
            largest_node, largest = max(drawing, key=lambda item: item[1])
            mean = sum(value for node, value in drawing) / len(drawing)
            report.update({"largest_a": largest, "largest_at": network.place(largest_node), "mean_a": mean,
                           "max_over_mean": largest / mean, "largest_share": largest / total if total > 0 else None})
        reports.append(report)
    return reports


def model_check(pins, drops, network, cells):
    """The drops built from the sources against the voltage file, over all cell pins with a grid node."""
    cells = np.array(cells)
    nodes = pins.nodes[cells]
    numbers = cells[(nodes >= 0) & (network.rank[np.maximum(nodes, 0)] >= 0)]
    if not len(numbers):
        raise InputError("no pin of the voltage file has a grid node within %g um" % PIN_REACH)
    nodes = pins.nodes[numbers]
    difference = np.abs(network.drop[nodes] - drops[numbers]) * 1000.0
    largest = int(np.argmax(difference))
    return {"pins": len(numbers), "median_mv": float(np.median(difference)),
            "p99_mv": float(np.percentile(difference, 99)), "largest_mv": float(difference[largest]),
            "largest_at": pins.instance[numbers[largest]]}


def print_pin(report, supply, tolerance):
    print()
    print("%s pin: %s %s %s (%.3f, %.3f)" % (report["label"], report["instance"], report["terminal"],
                                            report["layer"], report["x"], report["y"]))
    print("  drop %.3f mV, %.3f %% of %g V, at grid node %s (%.4f, %.4f)" % (
        report["drop_mv"], report["percent_of_supply"], supply,
        report["node"]["layer"], report["node"]["x"], report["node"]["y"]))
    print("  fed from source %s (%.4f, %.4f) over %d segments" % (
        report["source"]["layer"], report["source"]["x"], report["source"]["y"], len(report["segments"])))
    print("  %-7s %8s %24s %9s %7s" % ("level", "segments", "current uA, source..pin", "drop mV", "% drop"))
    print("  %-7s %8s %24s %9.3f %7.1f  held at the supply" % ("source", "-", "-", 0.0, 0.0))
    for level in report["levels"]:
        current = "%.2f..%.2f" % (level["current_source_side_a"] * 1e6, level["current_pin_side_a"] * 1e6)
        note = "  %d without DEF metal or cut, at minimum" % level["guessed"] if level["guessed"] else ""
        share = level["share"] * 100.0 if level["share"] is not None else 0.0
        print("  %-7s %8d %24s %9.3f %7.1f%s"
              % (level["level"], level["segments"], current, level["drop_mv"], share, note))
    share = report["path_drop_mv"] / report["drop_mv"] * 100.0 if report["drop_mv"] > 0 else 0.0
    print("  %-7s %8d %24s %9.3f %7.1f" % ("path", len(report["segments"]), "", report["path_drop_mv"], share))
    print("  %-7s %8s %24s %9.3f" % ("file", "", "", report["drop_mv"]))
    print("  %-7s %8s %24s %9.3f  %s %.3f mV (%g %% or %g mV)" % (
        "differ", "", "", report["difference_mv"], "within" if report["consistent"] else "OUTSIDE",
        report["allowed_mv"], tolerance[0], tolerance[1]))


def print_macros(reports):
    print()
    print("Macros: current leaving the grid at the nodes of their supply pins")
    for report in reports:
        layers = ", ".join("%s %d nodes %.3f mA" % (layer, entry["nodes"], entry["current_a"] * 1e3)
                           for layer, entry in sorted(report["layers"].items()))
        expected = "" if report["from_power_a"] is None else ", %.3f mA from its power" % (report["from_power_a"] * 1e3)
        print("  %s: %d pin nodes, %d with current (%s); total %.3f mA%s" % (
            report["instance"], report["pin_nodes"], report["nodes_with_current"], layers or "none",
            report["total_a"] * 1e3, expected))
        if "largest_a" in report:
            at = report["largest_at"]
            print("    largest %.3f mA at %s (%.3f, %.3f), %.0f %% of the total; mean %.4f mA, max/mean %.1f" % (
                report["largest_a"] * 1e3, at["layer"], at["x"], at["y"], (report["largest_share"] or 0.0) * 100.0,
                report["mean_a"] * 1e3, report["max_over_mean"]))
        if report["nodes_giving_current"]:
            print("    %d nodes hand current back to the grid" % report["nodes_giving_current"])


# MAIN

def analyse(args):
    # inputs
    technology = Technology(args.tech_lef, args.rc)
    net = args.net or os.path.basename(args.voltage).split(".")[0]
    layout = Layout(args.def_file, net, technology, args.lef)
    use = {"POWER": "power", "GROUND": "ground"}.get(layout.use)
    kind = args.kind or use
    if kind is None:
        raise InputError("net %s has no USE POWER or GROUND in the DEF; give --kind" % net)
    if use is not None and use != kind:
        raise InputError("--kind %s, but the DEF has net %s as %s" % (kind, net, use))
    pins = Pins(args.voltage, technology)
    power = read_instances(args.instances) if args.instances else None

    # grid and its flow
    network = Grid(args.current, technology)
    if args.macro:
        for instance, terminal in sorted(set(zip(pins.instance, pins.terminal))):
            if is_macro(instance, args.macro, layout):
                for layer, box in layout.macro_pin_boxes(instance, terminal):
                    layout.boxes.setdefault(layer, []).append(box)
    network.set_resistances(layout, technology)
    finder = NodeFinder(network)
    pins.nodes = finder.pin_nodes(np.array(pins.layer, dtype=object), np.array(pins.x), np.array(pins.y), PIN_REACH)
    source_count, source_nodes, empty_sources = read_sources(args.sources, net, layout, finder)
    network.orient(source_nodes)

    # worst and typical pins
    drops = args.supply - pins.voltage if kind == "power" else pins.voltage.copy()
    cells = [pin for pin, instance in enumerate(pins.instance) if not is_macro(instance, args.macro, layout)]
    if not cells:
        raise InputError("the voltage file has no cell pin")
    drawn = {pin: power.get(pins.instance[pin], 0.0) if power is not None else 0.0 for pin in cells}
    worst = min(cells, key=lambda pin: (-drops[pin], -drawn[pin], pins.instance[pin]))
    drawing = [pin for pin in cells if power is None or drawn[pin] > 0.0]
    if not drawing:
        raise InputError("no instance of the voltage file draws power in %s" % args.instances)
    drawing.sort(key=lambda pin: (drops[pin], pins.instance[pin]))
    typical = drawing[len(drawing) // 2]

    # paths and macros
    tolerance = (args.tolerance_percent, args.tolerance_mv)
    reports = [pin_path("Worst", worst, pins, drops, network, technology, args.supply, tolerance),
               pin_path("Typical", typical, pins, drops, network, technology, args.supply, tolerance)]
    macros = None
    if args.macro:
        macros = macro_entry(args.macro, pins, network, finder, layout, args.supply, power)
        # The voltage file gives a macro's worst node at the macro's middle, so
        # its path starts at the supply pin node that the grid drops most.
        entries = [pin for pin, instance in enumerate(pins.instance) if is_macro(instance, args.macro, layout)]
        worst_entry = min(entries, key=lambda pin: (-drops[pin], pins.instance[pin]))
        nodes = set()
        for layer, (x1, y1, x2, y2) in layout.macro_pin_boxes(pins.instance[worst_entry], pins.terminal[worst_entry]):
            nodes.update(finder.within(layer, x1, y1, x2, y2))
        if not nodes:
            raise InputError("macro %s: no grid node on its supply pins" % pins.instance[worst_entry])
        pins.nodes[worst_entry] = max(sorted(nodes), key=lambda node: network.drop[node])
        reports.append(pin_path("Worst macro", worst_entry, pins, drops, network, technology, args.supply,
                                tolerance))

    # report
    model = model_check(pins, drops, network, cells)
    summary = {
        "model_check": model,
        "net": net, "kind": kind, "supply_v": args.supply, "segments": len(network.first), "nodes": network.count,
        "sources": source_count, "source_nodes": len(source_nodes), "sources_without_node": len(empty_sources),
        "nodes_without_source": network.count - network.reached,
        "wires_without_def_metal": int(np.count_nonzero(network.bare > 0)),
        "vias_without_def_cut": int(np.count_nonzero(network.is_via & (network.cuts == 0))),
        "def_cuts_without_segment": network.stray_cuts,
        "pins": len(pins.instance), "pins_drawing_current": len(drawing),
    }
    print("%s, %s net at %g V: %d segments, %d nodes; %d sources on %d grid nodes" % (
        net, kind, args.supply, summary["segments"], summary["nodes"], source_count, len(source_nodes)))
    if empty_sources:
        print("  %d sources have no grid node, first %s (%.3f, %.3f)" % ((len(empty_sources),) + empty_sources[0]))
    if summary["nodes_without_source"]:
        print("  %d nodes are connected to no source" % summary["nodes_without_source"])
    print("  %d wire segments lie partly off DEF metal (taken at minimum width), %d via segments have no DEF cut "
          "(taken as one cut), %d DEF cuts found no segment" % (
              summary["wires_without_def_metal"], summary["vias_without_def_cut"], summary["def_cuts_without_segment"]))
    print("  median drop of the %d pins that draw current: %.3f mV" % (len(drawing), drops[typical] * 1000.0))
    print("  grid drops against the voltage file, %d pins: |difference| median %.4f mV, 99th percentile %.4f mV, "
          "largest %.4f mV at %s" % (model["pins"], model["median_mv"], model["p99_mv"], model["largest_mv"],
                                     model["largest_at"]))
    for report in reports:
        print_pin(report, args.supply, tolerance)
    if macros is not None:
        print_macros(macros)
        if model["p99_mv"] > args.tolerance_mv:
            print("  The grid drops stray from the voltage file by up to %.3f mV, so where a current changes "
                  "little along the grid its direction, and so a node's current, may be wrong." % model["p99_mv"])

    if args.json:
        try:
            with open(args.json, "w") as handle:
                json.dump({"summary": summary, "pins": reports, "macros": macros}, handle, indent=1)
                handle.write("\n")
        except OSError as error:
            raise InputError("cannot write %s: %s" % (args.json, error))
    return ["%s pin %s: its path adds up to %.3f mV, the voltage file has %.3f mV, %.3f mV apart (at most %.3f)"
            % (report["label"].lower(), report["instance"], report["path_drop_mv"], report["drop_mv"],
               abs(report["difference_mv"]), report["allowed_mv"])
            for report in reports if not report["consistent"]]


def main():
    parser = argparse.ArgumentParser(
        description="Where a supply net's static drop builds up: the worst and a typical cell pin, the path "
                    "that feeds each from its source, and that path's drop by layer and via level.",
        epilog="Wires: sheet resistance * length / width, the width that of the widest DEF wire, via metal "
               "or macro pin under the segment. Sheet resistance: the RC file's set_layer_rc value (kilohm "
               "per um at minimum width) * 1000 * the layer's minimum width in the technology LEF. Vias: cut "
               "resistance / cuts, the cuts of the DEF vias around the segment shared among the segments they "
               "may join; a bar cut counts as the cuts of its LEF58 cut class. Assumption: the RC file has no "
               "value for M8, M9 and V9, so where it has none M7 to M9 are taken at 0.401 ohm/sq and V8 and "
               "V9 at 6.3 ohm per cut. The sign of a current is not used: each segment's direction follows "
               "the drops built up from the sources along |I| * R, and a pin's path steps from each node to "
               "the neighbour that brings it the most current. Exit 0: the paths agree with the voltage file; "
               "1: a path does not; 2: an input cannot be read.")
    parser.add_argument("voltage", help="NET.voltage.csv of the drop analysis")
    parser.add_argument("current", help="NET.current.csv of the drop analysis")
    parser.add_argument("def_file", metavar="def", help="the layout DEF that was analysed")
    parser.add_argument("--supply", type=float, required=True, help="supply voltage, V")
    parser.add_argument("--sources", required=True,
                        help="TOML with the feed points: [power.sources] NET = [[layer, x, y], ...] "
                             "or [[layer, x1, y1, x2, y2], ...], um")
    parser.add_argument("--kind", choices=("power", "ground"), help="net kind; by default the DEF's USE")
    parser.add_argument("--net", help="net name; by default the voltage file's name up to its first dot")
    parser.add_argument("--instances", help="instances.tsv with columns instance, cell, ..., total_w")
    parser.add_argument("--macro", metavar="INSTANCE_PREFIX", help="report how current enters these macros")
    parser.add_argument("--lef", action="append", default=[], help="abstract with the macros' supply pins")
    parser.add_argument("--rc", default=DEFAULT_RC, help="RC file with set_layer_rc (default %(default)s)")
    parser.add_argument("--tech-lef", default=DEFAULT_TECH_LEF, help="technology LEF (default %(default)s)")
    parser.add_argument("--tolerance-percent", type=float, default=15.0,
                        help="allowed difference of path and file drop, %% of the file drop (default 15)")
    parser.add_argument("--tolerance-mv", type=float, default=0.3,
                        help="or this many mV, whichever is larger (default 0.3)")
    parser.add_argument("--json", help="write the report to this JSON file too")
    args = parser.parse_args()
    if args.supply <= 0:
        parser.error("--supply must be positive")
    try:
        faults = analyse(args)
    except InputError as error:
        print("ERROR: %s" % error, file=sys.stderr)
        return 2
    for fault in faults:
        print("FAIL: %s" % fault, file=sys.stderr)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

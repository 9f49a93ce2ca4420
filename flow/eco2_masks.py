"""Metal and via layers whose wires differ between two routed layouts.

Usage: eco2_masks.py START.def FINAL.def REPORT

Every metal and via layer is a mask of its own, so a layer has changed when a wire, via or routing patch on it is in
one layout and not in the other. Net names are left out, since a mask holds geometry only.
"""

import gc
import os
import re
import sys
from collections import defaultdict

start_def, final_def, report_file = sys.argv[1:4]
technology_lef = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef", "asap7_tech_1x_201209.lef")

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SECTIONS = {
    "PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT", "COMPONENTS",
    "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS",
}
NET_OPTIONS = {
    "SHIELDNET": 1, "XTALK": 1, "NONDEFAULTRULE": 1, "SOURCE": 1, "FIXEDBUMP": 0, "FREQUENCY": 1, "ORIGINAL": 1,
    "USE": 1, "PATTERN": 1, "ESTCAP": 1, "WEIGHT": 1,
}
SPECIAL_NET_OPTIONS = {
    "VOLTAGE": 1, "WIDTH": 2, "SOURCE": 1, "FIXEDBUMP": 0, "ORIGINAL": 1, "USE": 1, "PATTERN": 1, "ESTCAP": 1,
    "WEIGHT": 1,
}


class ReadError(Exception):
    pass


def fail(message):
    sys.exit(f"eco2_masks: {message}")


# TECHNOLOGY
def read_technology(path):
    if not os.path.isfile(path):
        fail(f"no technology LEF {path}")
    with open(path) as file:
        text = file.read()

    # Property strings hold rule text with semicolons of their own.
    text = re.sub(r'"[^"]*"', '""', text)
    text = re.sub(r"#[^\n]*", "", text)

    layers = {}
    widths = {}
    for match in re.finditer(r"^[ \t]*LAYER[ \t]+(\S+)[ \t]*\n(.*?)^[ \t]*END[ \t]+\1[ \t]*$", text, re.M | re.S):
        name, body = match.groups()
        statements = [statement.split() for statement in body.split(";")]
        types = [words[1] for words in statements if len(words) == 2 and words[0] == "TYPE"]
        if not types:
            fail(f"layer {name} of {path} has no type")
        layers[name] = types[0]
        width = [float(words[1]) for words in statements if len(words) == 2 and words[0] == "WIDTH"]
        if types[0] == "ROUTING":
            if not width:
                fail(f"routing layer {name} of {path} has no width")
            widths[name] = width[0]

    vias = {}
    via_statements = {"RECT", "POLYGON", "RESISTANCE", "VIARULE", "CUTSIZE", "CUTSPACING", "ENCLOSURE", "ROWCOL",
                      "ORIGIN", "OFFSET", "PATTERN", "PROPERTY"}
    for match in re.finditer(r"^[ \t]*VIA[ \t]+(\S+)(?:[ \t]+DEFAULT)?[ \t]*\n(.*?)^[ \t]*END[ \t]+\1[ \t]*$", text,
                             re.M | re.S | re.I):
        name, body = match.groups()
        via_layers = []
        for statement in body.split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] == "LAYER":
                via_layers.append(words[1])
            elif words[0] == "LAYERS":
                via_layers.extend(words[1:4])
            elif words[0] not in via_statements:
                fail(f"cannot read '{' '.join(words)}' in via {name} of {path}")
        vias[name] = (tuple(via_layers), " ".join(body.split()))
    if not layers or not vias:
        fail(f"{path} has no layers or no vias")
    return layers, widths, vias


layer_types, layer_widths, technology_vias = read_technology(technology_lef)


# LAYOUT
class Layout:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.vias = {}
        self.rules = {}
        self.components = {}
        self.shapes = defaultdict(set)
        self.used_vias = {}
        self.sizes = {}
        self.nets = 0
        self.special_nets = 0

    def error(self, number, message):
        raise ReadError(f"{self.path}, statement from line {number}: {message}")

    def via(self, name, number):
        definition = self.vias.get(name) or technology_vias.get(name)
        if definition is None:
            self.error(number, f"'{name}' is neither a routing keyword nor a via of the DEF or the technology LEF")
        self.used_vias[name] = definition
        return definition

    def layer(self, name, number):
        if name not in layer_types:
            self.error(number, f"layer {name} is not in the technology LEF")
        return name

    def read_via(self, tokens, number):
        name = tokens[1]
        via_layers = []
        i = 2
        while i < len(tokens) - 1:
            if tokens[i] == "+" and tokens[i + 1] == "LAYERS":
                via_layers.extend(tokens[i + 2:i + 5])
            elif tokens[i] == "+" and tokens[i + 1] in ("RECT", "POLYGON"):
                via_layers.append(tokens[i + 2])
            i += 1
        if not via_layers:
            self.error(number, f"via {name} names no layer")
        for via_layer in via_layers:
            self.layer(via_layer, number)
        self.vias[name] = (tuple(dict.fromkeys(via_layers)), " ".join(tokens[2:-1]))

    def read_rule(self, tokens, number):
        name = tokens[1]
        rule = {}
        i = 2
        while i < len(tokens) - 1:
            if tokens[i] == "+" and tokens[i + 1] == "LAYER":
                layer = self.layer(tokens[i + 2], number)
                if tokens[i + 3] != "WIDTH":
                    self.error(number, f"rule {name} gives {layer} no width")
                width = int(tokens[i + 4])
                extension = None
                j = i + 5
                while tokens[j] not in ("+", ";"):
                    if tokens[j] == "WIREEXT":
                        extension = int(tokens[j + 1])
                    j += 2
                rule[layer] = (width, extension)
                i = j
            else:
                i += 1
        self.rules[name] = rule

    def read_component(self, tokens, number):
        place = None
        for i in range(3, len(tokens) - 1):
            if tokens[i - 1] == "+" and tokens[i] in ("PLACED", "FIXED", "COVER"):
                if tokens[i + 1] != "(" or tokens[i + 4] != ")":
                    self.error(number, f"cannot read the place of {tokens[1]}")
                place = (int(tokens[i + 2]), int(tokens[i + 3]), tokens[i + 5])
        self.components[tokens[1]] = (tokens[2], place)

    # A regular wire is as wide as its rule gives for the layer, else as the LEF layer, and runs half its width past
    # each end unless the rule or the point says otherwise. Special wires give their width and have no default
    # extension.
    def wire_sizes(self, rule, special_width=None):
        key = (rule, special_width)
        if key not in self.sizes:
            sizes = {}
            for layer, default_width in layer_widths.items():
                if special_width is not None:
                    sizes[layer] = (special_width, None)
                    continue
                width, extension = self.rules[rule].get(layer, (None, None)) if rule else (None, None)
                width = round(default_width * self.units) if width is None else width
                sizes[layer] = (width, width // 2 if extension is None else extension)
            self.sizes[key] = sizes
        return self.sizes[key]

    def point(self, tokens, i, previous, number):
        if tokens[i + 3] == ")":
            extension, end = None, i + 3
        elif tokens[i + 4] == ")":
            extension, end = int(tokens[i + 3]), i + 4
        else:
            self.error(number, f"cannot read the point at '{' '.join(tokens[i:i + 5])}'")
        x, y = tokens[i + 1], tokens[i + 2]
        if "*" in (x, y) and previous is None:
            self.error(number, "a point repeats a coordinate before any point")
        x = previous[0] if x == "*" else int(x)
        y = previous[1] if y == "*" else int(y)
        return x, y, extension, end + 1

    def routing(self, tokens, i, layer, sizes, special, style, number):
        """Shapes of one wire's points, vias and patches from tokens[i]; returns the index after them."""
        width, extension = sizes[layer]
        previous = None
        mask = None
        while True:
            token = tokens[i]
            if token == "(":
                x, y, point_extension, i = self.point(tokens, i, previous, number)
                if point_extension is None:
                    point_extension = extension
                point = (x, y, point_extension)
                if previous is not None:
                    ends = (previous, point) if previous <= point else (point, previous)
                    self.shapes[layer].add(("wire", special, ends, width, style, mask))
                previous = point
                mask = None
            elif token == "MASK":
                mask = tokens[i + 1]
                i += 2
            elif token == "RECT":
                if previous is None or tokens[i + 1] != "(" or tokens[i + 6] != ")":
                    self.error(number, "cannot read a routing patch")
                x1, y1, x2, y2 = (int(value) for value in tokens[i + 2:i + 6])
                box = (previous[0] + min(x1, x2), previous[1] + min(y1, y2),
                       previous[0] + max(x1, x2), previous[1] + max(y1, y2))
                self.shapes[layer].add(("rect", box, mask))
                mask = None
                i += 7
            elif token == "VIRTUAL":
                if tokens[i + 1] != "(":
                    self.error(number, "cannot read a virtual point")
                x, y, _, i = self.point(tokens, i + 1, previous, number)
                previous = (x, y, extension)
            elif token in ("NEW", "+", ";"):
                return i
            else:
                via_layers, _ = self.via(token, number)
                if previous is None:
                    self.error(number, f"via {token} comes before any point")
                i += 1
                orientation = None
                if tokens[i] in ORIENTATIONS:
                    orientation = tokens[i]
                    i += 1
                array = None
                if special and tokens[i] == "DO":
                    if tokens[i + 2] != "BY" or tokens[i + 4] != "STEP":
                        self.error(number, f"cannot read the array of via {token}")
                    array = tuple(int(tokens[i + k]) for k in (1, 3, 5, 6))
                    i += 7
                key = ("via", token, previous[0], previous[1], orientation, mask, array)
                for via_layer in via_layers:
                    self.shapes[via_layer].add(key)
                metals = [name for name in via_layers if layer_types[name] == "ROUTING"]
                if len(metals) != 2 or layer not in metals:
                    self.error(number, f"via {token} does not join {layer} to one other metal")
                layer = metals[1] if metals[0] == layer else metals[0]
                width, extension = sizes[layer]
                mask = None

    def read_net(self, tokens, number, special):
        if tokens[0] != "-" or tokens[-1] != ";" or len(tokens) < 3:
            self.error(number, "a net statement must run from '-' to ';'")
        i = 2
        while tokens[i] not in ("+", ";"):
            if tokens[i] == "(":
                i = tokens.index(")", i) + 1
            elif tokens[i] == "MUSTJOIN":
                i += 1
            else:
                self.error(number, f"cannot read '{tokens[i]}' among the pins of {tokens[1]}")

        rule = None
        if "NONDEFAULTRULE" in tokens:
            rule = tokens[tokens.index("NONDEFAULTRULE") + 1]
            if rule not in self.rules:
                self.error(number, f"rule {rule} of {tokens[1]} is not defined")
        options = SPECIAL_NET_OPTIONS if special else NET_OPTIONS
        wiring = ("ROUTED", "FIXED", "COVER", "SHIELD") if special else ("ROUTED", "FIXED", "COVER", "NOSHIELD")

        while tokens[i] == "+":
            keyword = tokens[i + 1]
            if keyword in wiring:
                i += 3 if keyword == "SHIELD" else 2
                i = self.special_wiring(tokens, i, number) if special else self.wiring(tokens, i, rule, number)
            elif special and keyword in ("RECT", "POLYGON", "VIA"):
                i = self.special_shape(tokens, i + 1, number)
            elif keyword in options:
                i += 2 + options[keyword]
            elif keyword == "PROPERTY":
                i += 2
                while tokens[i] not in ("+", ";"):
                    i += 1
            else:
                self.error(number, f"cannot read '+ {keyword}' in {tokens[1]}")
        if i != len(tokens) - 1:
            self.error(number, f"cannot read '{tokens[i]}' in {tokens[1]}")

    def wiring(self, tokens, i, rule, number):
        while True:
            layer = self.layer(tokens[i], number)
            i += 1
            layer_rule = rule
            style = None
            if tokens[i] == "TAPER":
                layer_rule = None
                i += 1
            elif tokens[i] == "TAPERRULE":
                if tokens[i + 1] not in self.rules:
                    self.error(number, f"taper rule {tokens[i + 1]} is not defined")
                layer_rule = tokens[i + 1]
                i += 2
            if tokens[i] == "STYLE":
                style = tokens[i + 1]
                i += 2
            i = self.routing(tokens, i, layer, self.wire_sizes(layer_rule), False, style, number)
            if tokens[i] != "NEW":
                return i
            i += 1

    def special_wiring(self, tokens, i, number):
        while True:
            layer = self.layer(tokens[i], number)
            width = int(tokens[i + 1])
            i += 2
            style = None
            while tokens[i] == "+" and tokens[i + 1] in ("SHAPE", "STYLE"):
                if tokens[i + 1] == "STYLE":
                    style = tokens[i + 2]
                i += 3
            i = self.routing(tokens, i, layer, self.wire_sizes(None, width), True, style, number)
            if tokens[i] != "NEW":
                return i
            i += 1

    def special_shape(self, tokens, i, number):
        kind = tokens[i]
        name = tokens[i + 1]
        i += 2
        mask = None
        if tokens[i] == "+" and tokens[i + 1] == "MASK":
            mask = tokens[i + 2]
            i += 3
        orientation = None
        if kind == "VIA" and tokens[i] in ORIENTATIONS:
            orientation = tokens[i]
            i += 1
        points = []
        while tokens[i] == "(":
            x, y, _, i = self.point(tokens, i, points[-1] if points else None, number)
            points.append((x, y))
        if kind == "RECT":
            if len(points) != 2:
                self.error(number, "a special rectangle needs two points")
            (x1, y1), (x2, y2) = points
            box = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
            self.shapes[self.layer(name, number)].add(("rect", box, mask))
        elif kind == "POLYGON":
            if len(points) < 3:
                self.error(number, "a special polygon needs three points")
            self.shapes[self.layer(name, number)].add(("polygon", tuple(points), mask))
        else:
            via_layers, _ = self.via(name, number)
            for x, y in points:
                for via_layer in via_layers:
                    self.shapes[via_layer].add(("via", name, x, y, orientation, mask, None))
        return i


# DEF
def read_def(path):
    if not os.path.isfile(path):
        fail(f"no DEF {path}")
    layout = Layout(path)
    quoted = re.compile(r'"(?:[^"\\]|\\.)*"|\S+')
    section = None
    tokens = []
    first = 0
    ended = False
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if line.count('"') % 2:
                layout.error(number, "a quoted string runs past the end of the line")
            words = quoted.findall(line) if '"' in line else line.split()
            if "#" in line:
                for index, word in enumerate(words):
                    if word.startswith("#"):
                        del words[index:]
                        break
            if not words:
                continue
            if ended:
                layout.error(number, "text after END DESIGN")
            # Section heads and ends
            if not tokens:
                first = number
                if section and words == ["END", section]:
                    section = None
                    continue
                if not section and words[0] in SECTIONS:
                    section = words[0]
                    if section == "FILLS":
                        layout.error(number, "a FILLS section is not read, and its metal would be left out")
                    continue
                if not section and words == ["END", "DESIGN"]:
                    ended = True
                    continue
            tokens.extend(words)
            if ";" in words[:-1]:
                layout.error(number, "two statements share a line")
            if words[-1] != ";":
                continue

            # Statements that are read
            try:
                if section == "NETS":
                    layout.read_net(tokens, first, False)
                    layout.nets += 1
                elif section == "SPECIALNETS":
                    layout.read_net(tokens, first, True)
                    layout.special_nets += 1
                elif section == "COMPONENTS":
                    layout.read_component(tokens, first)
                elif section == "VIAS":
                    layout.read_via(tokens, first)
                elif section == "NONDEFAULTRULES":
                    layout.read_rule(tokens, first)
                elif section is None and tokens[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    layout.units = int(tokens[3])
            except (IndexError, KeyError, ValueError):
                layout.error(first, f"cannot read the statement '{' '.join(tokens[:12])} ...'")
            tokens = []
    if tokens or section:
        layout.error(first, f"the file ends inside {section or 'a statement'}")
    if not ended:
        fail(f"{path} has no END DESIGN")
    if layout.units is None:
        fail(f"{path} has no distance units")
    if not layout.nets:
        fail(f"{path} has no routed nets")
    return layout


# The cycle collector is switched off while the millions of shape tuples are built, since each of its passes walks
# them all and would double the read time. The tuples hold no cycles.
gc.disable()
try:
    start = read_def(start_def)
    final = read_def(final_def)
except ReadError as error:
    fail(str(error))
if start.units != final.units:
    fail(f"the two layouts have different units, {start.units} and {final.units}")

# VIA DEFINITIONS
# A via of the same name but another definition in the two layouts counts as changed wherever it stands.
redefined = sorted(name for name in set(start.used_vias) & set(final.used_vias)
                   if start.used_vias[name] != final.used_vias[name])
for layout, side in ((start, "START"), (final, "FINAL")):
    for name in redefined:
        for via_layer in layout.used_vias[name][0]:
            shapes = layout.shapes[via_layer]
            placed = {shape for shape in shapes if shape[0] == "via" and shape[1] == name}
            shapes -= placed
            shapes |= {shape[:1] + (f"{name} of {side}",) + shape[2:] for shape in placed}

# LAYERS
ordered = [name for name, kind in layer_types.items() if kind in ("ROUTING", "CUT")]
main_layers = ordered[ordered.index("M1"):ordered.index("M9") + 1]
seen = set(start.shapes) | set(final.shapes)
layers = main_layers + [name for name in ordered if name in seen and name not in main_layers]

rows = []
changed = []
for name in layers:
    before = start.shapes.get(name, set())
    after = final.shapes.get(name, set())
    added = len(after - before)
    removed = len(before - after)
    rows.append((name, len(before), len(after), added, removed, "yes" if added or removed else "no"))
    if added or removed:
        changed.append(name)

# COMPONENTS
only_start = set(start.components) - set(final.components)
only_final = set(final.components) - set(start.components)
moved = [name for name in set(start.components) & set(final.components)
         if start.components[name] != final.components[name]]
if only_start or only_final or moved:
    components = (f"components: {len(only_start) + len(only_final) + len(moved)} differ ({len(only_start)} only in "
                  f"START, {len(only_final)} only in FINAL, {len(moved)} of another cell, place or orientation)")
else:
    components = f"components: same ({len(start.components)})"

# REPORT
lines = [
    f"START {start_def}: {start.nets} nets, {start.special_nets} special nets",
    f"FINAL {final_def}: {final.nets} nets, {final.special_nets} special nets",
    "",
    f"{'layer':<8}{'START':>10}{'FINAL':>10}{'added':>9}{'removed':>9}  changed",
]
lines += [f"{name:<8}{before:>10}{after:>10}{added:>9}{removed:>9}  {flag}"
          for name, before, after, added, removed, flag in rows]
lines.append("")
if redefined:
    lines.append(f"vias defined differently: {' '.join(redefined)}")
lines.append(components)
lines.append(f"eco2_masks: {len(changed)} of {len(layers)} layers changed: {' '.join(changed) or 'none'}")
with open(report_file, "w") as file:
    file.write("\n".join(lines) + "\n")
print("\n".join(lines))

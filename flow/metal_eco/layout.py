import re

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


class Lef:
    def __init__(self, paths):
        self.layers = []
        self.width = {}
        self.via_layers = {}
        self.macros = {}
        for path in paths:
            self.read(path)

    def read(self, path):
        tokens = []
        with open(path) as lef:
            for line in lef:
                tokens.extend(line.split("#")[0].replace(";", " ; ").split())
        i = 0
        while i < len(tokens):
            word = tokens[i]
            if word == "LAYER" and tokens[i + 2] != ";":
                i = self.read_layer(tokens, i + 1)
            elif word.upper() == "VIA" and tokens[i + 2] != ";":
                i = self.read_via(tokens, i + 1)
            elif word == "MACRO":
                i = self.read_macro(tokens, i + 1)
            elif word in ("VIARULE", "SITE", "NONDEFAULTRULE", "UNITS", "PROPERTYDEFINITIONS"):
                name = word if word in ("UNITS", "PROPERTYDEFINITIONS") else tokens[i + 1]
                i += 1
                while not (tokens[i] == "END" and tokens[i + 1] == name):
                    i += 1
                i += 2
            else:
                i += 1

    def read_layer(self, tokens, i):
        name = tokens[i]
        i += 1
        while not (tokens[i] == "END" and tokens[i + 1] == name):
            if tokens[i] == "TYPE" and name not in self.layers:
                self.layers.append(name)
            elif tokens[i] == "WIDTH" and name not in self.width:
                self.width[name] = float(tokens[i + 1])
            i += 1
        return i + 2

    def read_via(self, tokens, i):
        name = tokens[i]
        layers = []
        i += 1
        while not (tokens[i] == "END" and tokens[i + 1] == name):
            if tokens[i] == "LAYER" and tokens[i + 1] not in layers:
                layers.append(tokens[i + 1])
            i += 1
        self.via_layers[name] = layers
        return i + 2

    def read_macro(self, tokens, i):
        name = tokens[i]
        macro = {"size": (0.0, 0.0), "pins": {}, "directions": {}}
        i += 1
        while not (tokens[i] == "END" and tokens[i + 1] == name):
            if tokens[i] == "SIZE":
                macro["size"] = (float(tokens[i + 1]), float(tokens[i + 3]))
                i += 4
            elif tokens[i] == "PIN":
                pin = tokens[i + 1]
                shapes = []
                i += 2
                layer = None
                while not (tokens[i] == "END" and tokens[i + 1] == pin):
                    if tokens[i] == "DIRECTION":
                        macro["directions"][pin] = tokens[i + 1]
                        i += 2
                    elif tokens[i] == "LAYER":
                        layer = tokens[i + 1]
                        i += 2
                    elif tokens[i] == "RECT":
                        shapes.append((layer, tuple(float(t) for t in tokens[i + 1:i + 5])))
                        i += 5
                    else:
                        i += 1
                macro["pins"][pin] = shapes
                i += 2
            elif tokens[i] == "OBS":
                while tokens[i] != "END":
                    i += 1
                i += 1
            else:
                i += 1
        self.macros[name] = macro
        return i + 2

    def index(self, layer):
        return self.layers.index(layer)


def transform(rect, size, orient, origin):
    x1, y1, x2, y2 = rect
    width, height = size
    corners = []
    for x, y in ((x1, y1), (x2, y2)):
        if orient == "N":
            corners.append((x, y))
        elif orient == "S":
            corners.append((width - x, height - y))
        elif orient == "FN":
            corners.append((width - x, y))
        elif orient == "FS":
            corners.append((x, height - y))
        else:
            raise ValueError(f"cells in rows only: orientation {orient}")
    (ax, ay), (bx, by) = corners
    return (origin[0] + min(ax, bx), origin[1] + min(ay, by), origin[0] + max(ax, bx), origin[1] + max(ay, by))


class Element:
    """One piece of a net's routing as the DEF writes it: a segment, a via or a patch."""

    def __init__(self, text):
        self.text = " ".join(text.split())
        words = self.text.split()
        self.layer = words[0]
        self.points = []
        self.via = None
        self.rect = None
        self.taper = "TAPER" in words
        previous = None
        for match in POINT.finditer(self.text):
            x, y = match.group(1), match.group(2)
            if previous is not None:
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
            else:
                x, y = int(x), int(y)
            previous = (x, y)
            self.points.append(previous)
        tail = self.text.rsplit(")", 1)[-1].split()
        if "RECT" in words:
            rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", self.text)
            dx1, dy1, dx2, dy2 = (int(v) for v in rect.groups())
            self.points = self.points[:1]
            x, y = self.points[0]
            self.rect = (x + dx1, y + dy1, x + dx2, y + dy2)
        elif tail:
            self.via = tail[0]

    def key(self):
        if self.via:
            return ("via", self.via, self.points[0])
        if self.rect:
            return ("rect", self.layer, self.rect, self.taper)
        ends = tuple(sorted(self.points))
        return ("wire", self.layer, ends, self.taper)


class Net:
    def __init__(self, text):
        self.text = text
        body = text.strip()
        assert body.startswith("-") and body.endswith(";")
        body = body[1:-1]
        split = re.search(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\b", body)
        header = body[:split.start()] if split else body
        wiring = body[split.start():] if split else ""
        self.name = header.split()[0]
        first_plus = header.find("+")
        connection_text = header[:first_plus] if first_plus >= 0 else header
        self.attributes = " ".join(header[first_plus:].split()) if first_plus >= 0 else ""
        self.connections = [tuple(pair.split()) for pair in re.findall(r"\(\s*([^()]+?)\s*\)", connection_text)]
        self.status = None
        self.elements = []
        if wiring:
            self.status = split.group(1)
            pieces = re.split(r"\bNEW\b", body[split.end():])
            self.elements = [Element(piece) for piece in pieces if piece.strip()]
        self.changed = False

    def render(self):
        if not self.changed:
            return self.text
        words = [f"    - {self.name}"] + [f"( {a} {b} )" for a, b in self.connections]
        line = " ".join(words)
        if self.attributes:
            line += " " + self.attributes
        lines = [line]
        for i, element in enumerate(self.elements):
            lead = f"+ {self.status or 'ROUTED'}" if i == 0 else "NEW"
            lines.append(f"      {lead} {element.text}")
        return "\n".join(lines) + " ;\n"


class Def:
    def __init__(self, path):
        with open(path) as layout:
            self.lines = layout.readlines()
        self.units = 1000
        self.components = {}
        self.vias = {}
        self.nets = []
        self.net_index = {}
        section = None
        self.nets_start = self.nets_end = None
        entry = []
        for number, line in enumerate(self.lines):
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                self.units = int(stripped.split()[3])
            if section is None:
                for name in ("VIAS", "COMPONENTS", "NETS"):
                    if stripped.startswith(name + " "):
                        section = name
                        if name == "NETS":
                            self.nets_start = number
                continue
            if stripped == f"END {section}":
                if section == "NETS":
                    self.nets_end = number
                section = None
                continue
            entry.append(line)
            if not stripped.endswith(";"):
                continue
            text = "".join(entry)
            entry = []
            if section == "VIAS":
                self.read_via(text)
            elif section == "COMPONENTS":
                self.read_component(text)
            elif section == "NETS":
                net = Net(text)
                self.net_index[net.name] = len(self.nets)
                self.nets.append(net)

    def read_via(self, text):
        words = text.replace(";", " ").split()
        name = words[1]
        if "LAYERS" in words:
            at = words.index("LAYERS")
            self.vias[name] = words[at + 1:at + 4]
        else:
            layers = []
            for i, word in enumerate(words):
                if word == "RECT" and words[i + 1] not in layers:
                    layers.append(words[i + 1])
            self.vias[name] = layers

    def read_component(self, text):
        words = text.replace(";", " ").split()
        name, master = words[1], words[2]
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", text)
        location = None
        if place:
            location = (int(place.group(2)), int(place.group(3)), place.group(4))
        self.components[name] = {"master": master, "location": location}

    def net(self, name):
        index = self.net_index.get(name)
        return None if index is None else self.nets[index]

    def add_net(self, name):
        net = Net(f"    - {name} + USE SIGNAL ;\n")
        net.changed = True
        net.attributes = "+ USE SIGNAL"
        self.net_index[name] = len(self.nets)
        self.nets.append(net)
        return net

    def pin_net(self):
        owner = {}
        for net in self.nets:
            for connection in net.connections:
                owner[connection] = net.name
        return owner

    def write(self, path, header=None):
        with open(path, "w") as out:
            first = 0
            if header:
                out.write(header)
                if self.lines and self.lines[0].startswith("#"):
                    first = 1
            out.writelines(self.lines[first:self.nets_start])
            out.write(f"NETS {len(self.nets)} ;\n")
            for net in self.nets:
                out.write(net.render())
            out.writelines(self.lines[self.nets_end:])


def via_layers(lef, layout):
    layers = dict(lef.via_layers)
    layers.update(layout.vias)
    return layers


def pin_shapes(lef, layout, instance, pin):
    component = layout.components[instance]
    macro = lef.macros[component["master"]]
    x, y, orient = component["location"]
    scale = layout.units
    size = (macro["size"][0] * scale, macro["size"][1] * scale)
    shapes = []
    for layer, rect in macro["pins"][pin]:
        scaled = tuple(v * scale for v in rect)
        shapes.append((layer, transform(scaled, size, orient, (x, y))))
    return shapes


def location(lef, layout, instance):
    """The middle of a placed cell."""
    x, y, _ = layout.components[instance]["location"]
    width, height = lef.macros[layout.components[instance]["master"]]["size"]
    return (x + width * layout.units / 2, y + height * layout.units / 2)


def held_element(element, held, via_layers_of):
    if element.via:
        return any(layer in held for layer in via_layers_of[element.via])
    return element.layer in held


def rules(design):
    """Wire widths of the non-default rules, by rule and layer."""
    widths = {}
    text = "".join(design.lines)
    section = re.search(r"^NONDEFAULTRULES.*?^END NONDEFAULTRULES", text, re.M | re.S)
    if section:
        for rule in re.finditer(r"-\s+(\S+)(.*?);", section.group(0), re.S):
            for layer, width in re.findall(r"\+\s*LAYER\s+(\S+)\s+WIDTH\s+(\d+)", rule.group(2)):
                widths.setdefault(rule.group(1), {})[layer] = int(width)
    return widths


def element_rect(element, lef, design, rule_widths):
    if element.rect:
        return element.rect
    default = round(lef.width[element.layer] * design.units)
    width = default if element.taper else rule_widths.get(element.layer, default)
    half = width // 2
    (ax, ay), (bx, by) = element.points
    return (min(ax, bx) - half, min(ay, by) - half, max(ax, bx) + half, max(ay, by) + half)


def rule_of(net, widths):
    """The wire widths of the net's non-default rule, if it has one."""
    rule = re.search(r"NONDEFAULTRULE\s+(\S+)", net.attributes)
    return widths.get(rule.group(1), {}) if rule else {}


def plain(name):
    return name.replace("\\", "")

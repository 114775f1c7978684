#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import math
import os
import pathlib
import re
import sys

KITS = {
    "asap7": {
        "signal_layers": ["M1", "M2", "M3", "M4", "M5", "M6", "M7"],
        "supply_pin_layer": "M9",
        "forbidden_layers": [],
        "plain_flop": r"^(DFF|DHL|DLL)",
        "scan_flop": r"^SDF",
        "ties": {"high": "TIEHIx1_ASAP7_75t_L", "low": "TIELOx1_ASAP7_75t_L"},
        "spares": {
            "inv": ("INVx1_ASAP7_75t_L", 2), "nand2": ("NAND2x1_ASAP7_75t_L", 2),
            "nor2": ("NOR2x1_ASAP7_75t_L", 2), "aoi22": ("AOI22x1_ASAP7_75t_L", 1),
            "xor2": ("XOR2x1_ASAP7_75t_L", 1), "buf": ("BUFx2_ASAP7_75t_L", 1),
            "delay": ("HB1xp67_ASAP7_75t_L", 1), "flop": ("SDFHx1_ASAP7_75t_L", 1),
            "tiehi": ("TIEHIx1_ASAP7_75t_L", 1), "tielo": ("TIELOx1_ASAP7_75t_L", 1),
        },
    },
    "sg13g2": {
        "signal_layers": ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"],
        "supply_pin_layer": "TopMetal1",
        "forbidden_layers": ["TopVia2", "TopMetal2"],
        "plain_flop": r"^sg13g2_(df\w+|dlh\w*|dll\w*)$",
        "scan_flop": r"^sg13g2_sdf",
        "ties": {"high": "sg13g2_tiehi", "low": "sg13g2_tielo"},
        "spares": {
            "inv": ("sg13g2_inv_1", 2), "nand2": ("sg13g2_nand2_1", 2), "nor2": ("sg13g2_nor2_1", 2),
            "aoi22": ("sg13g2_a22oi_1", 1), "xor2": ("sg13g2_xor2_1", 1), "buf": ("sg13g2_buf_2", 1),
            "delay": ("sg13g2_dlygate4sd3_1", 1), "flop": ("sg13g2_sdfrbp_1", 1),
            "tiehi": ("sg13g2_tiehi", 1), "tielo": ("sg13g2_tielo", 3), "antenna": ("sg13g2_antennanp", 2),
        },
    },
}

# sections of no interest here, skipped to their END
SKIPPED = {"PROPERTYDEFINITIONS", "REGIONS", "GROUPS", "NONDEFAULTRULES", "SCANCHAINS", "FILLS",
           "STYLES", "PINPROPERTIES"}


class Failure(Exception):
    pass


def lef_files(variables):
    paths = [variables["TECH_LEF"], variables["SC_LEF"], *variables.get("ADDITIONAL_LEFS", "").split()]
    return [pathlib.Path(path) for path in paths]


def read_lef(paths):
    layers = []
    vias = {}
    sites = {}
    macros = {}
    for path in paths:
        text = path.read_text()
        for match in re.finditer(r"^LAYER\s+(\S+)(.*?)^END\s+\1", text, flags=re.S | re.M):
            kind = re.search(r"\bTYPE\s+(\w+)", match.group(2))
            width = re.search(r"^\s*WIDTH\s+([\d.]+)", match.group(2), flags=re.M)
            layers.append((match.group(1), kind.group(1) if kind else "", float(width.group(1)) if width else 0))
        for match in re.finditer(r"^VIA\s+(\S+).*?\n(.*?)^END\s+\1", text, flags=re.S | re.M):
            vias[match.group(1)] = set(re.findall(r"^\s*LAYER\s+(\S+)", match.group(2), flags=re.M))
        for match in re.finditer(r"^SITE\s+(\S+)(.*?)^END\s+\1", text, flags=re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, flags=re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            kind = re.search(r"^\s*CLASS\s+([\w ]+?)\s*;", match.group(2), flags=re.M)
            pins = {pin.group(1): pin.group(2) for pin in re.finditer(
                r"^\s*PIN\s+(\S+)\s.*?DIRECTION\s+(\w+)", match.group(2), flags=re.S | re.M)}
            macros[match.group(1)] = {
                "size": (float(size.group(1)), float(size.group(2))),
                "class": kind.group(1) if kind else "",
                "pins": pins,
            }
    return layers, vias, sites, macros


def statements(tokens, start):
    """Return the token lists of the '- ... ;' statements of a section, and the index after its END."""
    found = []
    current = None
    index = start
    while index < len(tokens):
        token = tokens[index]
        if current is None and token == "END":
            return found, index + 2
        if current is None and token == "-":
            current = []
        elif current is not None and token == ";":
            found.append(current)
            current = None
        elif current is not None:
            current.append(token)
        else:
            raise Failure(f"DEF: unexpected token {token!r} in a section")
        index += 1
    raise Failure("DEF: a section has no END")


def parse_def(path):
    tokens = " ".join(line for line in path.read_text().splitlines() if not line.lstrip().startswith("#")).split()
    design = {"rows": [], "pins": {}, "components": {}, "blockages": [], "vias": {},
              "special": [], "nets": [], "connections": {}}
    index = 0
    while True:
        if index >= len(tokens):
            raise Failure("DEF: the file ends before END DESIGN")
        keyword = tokens[index]
        if keyword == "END" and tokens[index + 1] == "DESIGN":
            break
        end = tokens.index(";", index)
        if keyword in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TRACKS", "GCELLGRID",
                       "TECHNOLOGY", "HISTORY"):
            index = end + 1
        elif keyword == "UNITS":
            design["units"] = int(tokens[index + 3])
            index = end + 1
        elif keyword == "DIEAREA":
            design["die"] = [int(token) for token in tokens[index + 1:end] if token not in "()"]
            if len(design["die"]) != 4:
                raise Failure("DEF: the die is not a box")
            index = end + 1
        elif keyword == "ROW":
            _, name, site, x, y, orient, _, count_x, _, count_y, _, step_x, step_y = tokens[index:end]
            design["rows"].append((site, int(x), int(y), int(count_x), int(count_y), int(step_x)))
            index = end + 1
        elif keyword in SKIPPED:
            index += 1
            while not (tokens[index] == "END" and tokens[index + 1] == keyword):
                index += 1
            index += 2
        elif keyword in ("VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
            found, index = statements(tokens, end + 1)
            for statement in found:
                read_statement(design, keyword, statement)
        else:
            raise Failure(f"DEF: cannot read the statement starting with {keyword!r}")
    if "die" not in design or "units" not in design:
        raise Failure("DEF: no DIEAREA or UNITS")
    return design


def read_statement(design, section, tokens):
    name = tokens[0]
    if section == "VIAS":
        if "LAYERS" in tokens:
            at = tokens.index("LAYERS")
            design["vias"][name] = set(tokens[at + 1:at + 4])
        else:
            design["vias"][name] = {tokens[at + 1] for at, token in enumerate(tokens) if token == "RECT"}
    elif section == "COMPONENTS":
        master = tokens[1]
        status = next((token for token in tokens if token in ("PLACED", "FIXED", "COVER", "UNPLACED")), "UNPLACED")
        where = None
        if status != "UNPLACED":
            at = tokens.index(status)
            where = (int(tokens[at + 2]), int(tokens[at + 3]), tokens[at + 5])
        design["components"][name] = (master, status, where)
    elif section == "PINS":
        use = tokens[tokens.index("USE") + 1] if "USE" in tokens else "SIGNAL"
        shapes = []
        pending = []
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token == "LAYER":
                box = [int(value) for value in tokens[index + 2:index + 10] if value not in "()"]
                if "MASK" in tokens[index + 2:index + 4] or "SPACING" in tokens[index + 2:index + 4] \
                        or "DESIGNRULEWIDTH" in tokens[index + 2:index + 4]:
                    raise Failure(f"DEF: pin {name} has a layer option that this check does not read")
                pending.append((tokens[index + 1], box))
                index += 9
                continue
            if token in ("PLACED", "FIXED", "COVER"):
                x, y, orient = int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]
                for layer, box in pending:
                    shapes.append((layer, transform(box, x, y, orient)))
                pending = []
                index += 6
                continue
            if token in ("POLYGON", "VIA"):
                raise Failure(f"DEF: pin {name} has a {token} shape, which this check does not read")
            index += 1
        design["pins"][name] = (use, shapes, bool(pending))
    elif section == "BLOCKAGES":
        kind = tokens[0] if tokens[0] in ("LAYER", "PLACEMENT") else None
        if kind is None:
            raise Failure(f"DEF: cannot read the blockage {' '.join(tokens)}")
        layer = tokens[1] if kind == "LAYER" else "PLACEMENT"
        for at, token in enumerate(tokens):
            if token == "RECT":
                box = [int(value) for value in tokens[at + 1:at + 9] if value not in "()"]
                design["blockages"].append((layer, box))
            if token == "POLYGON":
                raise Failure("DEF: a blockage is a polygon, which this check does not read")
    elif section in ("SPECIALNETS", "NETS"):
        if section == "NETS":
            index = 1
            connections = []
            while index < len(tokens) and tokens[index] == "(":
                connections.append((tokens[index + 1], tokens[index + 2]))
                index += 4
            design["connections"][name] = connections
        read_wiring(design["special" if section == "SPECIALNETS" else "nets"], name, tokens,
                    special=section == "SPECIALNETS")


def read_wiring(store, name, tokens, special):
    index = 0
    while index < len(tokens):
        if tokens[index] in ("ROUTED", "FIXED", "COVER", "NOSHIELD") and index > 0 and tokens[index - 1] == "+":
            index += 1
            while True:
                layer = tokens[index]
                index += 1
                width = 0
                if special and tokens[index] not in ("(", "+"):
                    width = int(tokens[index])
                    index += 1
                while tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK", "TAPER",
                                                                    "TAPERRULE"):
                    index += 3 if tokens[index + 1] != "TAPER" else 2
                if tokens[index] == "TAPER":
                    index += 1
                elif tokens[index] in ("TAPERRULE", "STYLE"):
                    index += 2
                last = None
                while index < len(tokens) and tokens[index] not in ("NEW", "+"):
                    if tokens[index] == "(":
                        close = tokens.index(")", index)
                        values = tokens[index + 1:close]
                        x = last[0] if values[0] == "*" else int(values[0])
                        y = last[1] if values[1] == "*" else int(values[1])
                        if last is not None:
                            store.append(("wire", name, layer, width, (last[0], last[1], x, y)))
                        last = (x, y)
                        index = close + 1
                    elif tokens[index] == "RECT":
                        close = tokens.index(")", index)
                        values = [int(value) for value in tokens[index + 1:close + 1] if value not in "()"]
                        store.append(("rect", name, layer, 0, (last[0] + values[0], last[1] + values[1],
                                                              last[0] + values[2], last[1] + values[3])))
                        index = close + 1
                    elif tokens[index] in ("MASK", "VIRTUAL"):
                        raise Failure(f"DEF: net {name} has {tokens[index]} wiring, which this check does not read")
                    else:
                        store.append(("via", name, tokens[index], 0, (last[0], last[1], last[0], last[1])))
                        index += 1
                        if index < len(tokens) and tokens[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                            index += 1
                if index < len(tokens) and tokens[index] == "NEW":
                    index += 1
                    continue
                break
        elif tokens[index] == "RECT" and index > 1 and tokens[index - 1] == "+":
            values = [int(value) for value in tokens[index + 2:index + 10] if value not in "()"]
            store.append(("rect", name, tokens[index + 1], 0, tuple(values)))
            index += 10
        elif tokens[index] == "POLYGON" and tokens[index - 1] == "+":
            raise Failure(f"DEF: net {name} has a polygon, which this check does not read")
        else:
            index += 1


def transform(box, x, y, orient):
    x1, y1, x2, y2 = box
    corners = {
        "N": [(x1, y1), (x2, y2)], "S": [(-x1, -y1), (-x2, -y2)],
        "W": [(-y1, x1), (-y2, x2)], "E": [(y1, -x1), (y2, -x2)],
        "FN": [(-x1, y1), (-x2, y2)], "FS": [(x1, -y1), (x2, -y2)],
        "FW": [(y1, x1), (y2, x2)], "FE": [(-y1, -x1), (-y2, -x2)],
    }[orient]
    xs = [corner[0] + x for corner in corners]
    ys = [corner[1] + y for corner in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def read_variables(path):
    found = {}
    for line in path.read_text().splitlines():
        match = re.match(r'export (\w+)="(.*)"$', line)
        if match:
            found[match.group(1)] = match.group(2)
    return {name: value.replace("${FLOW_HOME}", os.environ["FLOW_HOME"]) for name, value in found.items()}


def unescape(name):
    return name.replace("\\", "")


def netlist_area(path, sizes, scan_map, keep):
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", re.M)
    area = 0.0
    for master, name in pattern.findall(path.read_text()):
        if master in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            continue
        for plain, scan in scan_map:
            if master.startswith(plain) and not any(fnmatch.fnmatchcase(name.lstrip("\\"), glob) for glob in keep):
                master = scan + master[len(plain):]
        if master not in sizes:
            raise Failure(f"netlist cell {master} has no LEF size")
        area += sizes[master]["size"][0] * sizes[master]["size"][1]
    return area


def overlaps(box, area):
    return box[0] < area[2] and box[2] > area[0] and box[1] < area[3] and box[3] > area[1]


def check_chains(design, macros, scan, data_pin, check):
    components = design["components"]
    net_of = {}
    loads = {}
    ports = {}
    for net, connections in design["connections"].items():
        for inst, pin in connections:
            if inst == "PIN":
                ports[pin] = net
            else:
                net_of[(inst, pin)] = net
            loads.setdefault(net, []).append((inst, pin))

    def outputs(inst):
        pins = macros[components[inst][0]]["pins"]
        return [net_of[(inst, pin)] for pin, way in pins.items() if way == "OUTPUT" and (inst, pin) in net_of]

    def next_links(net):
        # what a net reaches through cells of one input and one output
        found = []
        seen = {net}
        frontier = [net]
        while frontier:
            for inst, pin in loads.get(frontier.pop(), []):
                if inst == "PIN":
                    if pin.startswith("scan_out["):
                        found.append(pin)
                    continue
                master = components[inst][0]
                if scan.search(master):
                    if pin == data_pin:
                        found.append(inst)
                    continue
                pins = macros[master]["pins"]
                if sorted(pins.values()).count("INPUT") == 1 and len(outputs(inst)) == 1:
                    following = outputs(inst)[0]
                    if following not in seen:
                        seen.add(following)
                        frontier.append(following)
        return found

    problems = []
    lengths = []
    stitched = set()
    for chain in range(9):
        start = ports.get(f"scan_in[{chain}]")
        links = next_links(start) if start else []
        flops = []
        while len(links) == 1 and not links[0].startswith("scan_out["):
            flop = links[0]
            if flop in stitched:
                problems.append(f"chain {chain} meets {unescape(flop)} a second time")
                break
            stitched.add(flop)
            flops.append(flop)
            links = [link for net in outputs(flop) for link in next_links(net)]
        if links != [f"scan_out[{chain}]"]:
            problems.append(f"chain {chain} ends at {links[:3] or 'nothing'} after {len(flops)} flops")
        apb = [flop for flop in flops if unescape(flop).startswith("u_apb_bridge.")]
        if (chain == 8) != (len(apb) == len(flops)) or (chain < 8 and apb):
            problems.append(f"chain {chain} mixes the clk and pclk flops")
        lengths.append(len(flops))
    scan_flops = {name for name, (master, _, _) in components.items() if scan.search(master)}
    if scan_flops - stitched:
        problems.append(f"{len(scan_flops - stitched)} scan flops on no chain")
    check("nine chains, each on one clock, holding every scan flop", not problems,
          "; ".join(problems[:4]) or "lengths " + " ".join(str(length) for length in lengths))


def check_same_outline(design, other, other_path, check):
    differences = []
    if (design["units"], design["die"]) != (other["units"], other["die"]):
        differences.append(f"die {design['die']} against {other['die']}")
    if sorted(design["rows"]) != sorted(other["rows"]):
        differences.append(f"{len(set(design['rows']) ^ set(other['rows']))} rows differ")
    for name in sorted(set(design["pins"]) | set(other["pins"])):
        if name not in design["pins"] or name not in other["pins"]:
            differences.append(f"pin {name} only in {'the other' if name in other['pins'] else 'this'} layout")
        elif design["pins"][name] != other["pins"][name]:
            differences.append(f"pin {name} at {design['pins'][name][1]} against {other['pins'][name][1]}")
    for net in sorted({shape[1] for shape in design["special"] + other["special"]}):
        if sorted(shape for shape in design["special"] if shape[1] == net) \
                != sorted(shape for shape in other["special"] if shape[1] == net):
            differences.append(f"supply net {net} is laid otherwise")
    check(f"die, rows, pins and grid as in {other_path}", not differences,
          "; ".join(differences[:4]) or f"{len(design['pins'])} pins, {len(design['rows'])} rows")


# Spare groups stand on a grid of 7 by 7 points over the box, less the points in the notch,
# and every cell of a group within 0.2 of the pitch from its point.
SPARE_GRID = 7
SPARE_NEAR = 0.2
SPARE_NAME = re.compile(r"^spare_c(\d+)_r(\d+)_([a-z0-9]+)_(\d+)$")
# Each revision tie pair stands beside the read gate of its bit, within 5% of the side.
REVISION_NEAR = 0.05
REVISION_TIE = re.compile(r"^u_regs\.revision_bit\[(\d+)\]\.u_tie_pair\.\w+\.u_tie_(high|low)$")


def spare_points(side):
    pitch = side / SPARE_GRID
    half = side / 2
    points = {}
    for column in range(SPARE_GRID):
        for row in range(SPARE_GRID):
            x, y = (column + 0.5) * pitch, (row + 0.5) * pitch
            if not (x < half and y > half):
                points[(column, row)] = (x, y)
    return points


def cell_centre(macros, master, where, units):
    width, height = macros[master]["size"]
    return where[0] + width * units / 2, where[1] + height * units / 2


def farthest_site(design, sites, centres):
    """Largest distance from a row site's centre to the nearest of the centres, and that site."""
    units = design["units"]
    worst = (0.0, None)
    for site, x, y, count_x, count_y, step_x in design["rows"]:
        width, height = sites[site]
        middle = y + height * units / 2
        first = x + width * units / 2
        last = first + (count_x - 1) * step_x
        # squared distances along the row as lines in x, whose lower envelope changes only
        # where the nearest centre does
        lines = {}
        for centre_x, centre_y in centres:
            slope = -2 * centre_x
            lines[slope] = min(lines.get(slope, math.inf), centre_x ** 2 + (middle - centre_y) ** 2)
        hull = []
        for line in sorted(lines.items(), reverse=True):
            while len(hull) >= 2 and (line[1] - hull[-2][1]) * (hull[-2][0] - hull[-1][0]) \
                    <= (hull[-1][1] - hull[-2][1]) * (hull[-2][0] - line[0]):
                hull.pop()
            hull.append(line)
        candidates = [first, last]
        for (slope_a, offset_a), (slope_b, offset_b) in zip(hull, hull[1:]):
            crossing = (offset_b - offset_a) / (slope_a - slope_b)
            if first < crossing < last:
                step = (crossing - first) // step_x
                candidates += [first + step * step_x, first + (step + 1) * step_x]
        for site_x in candidates:
            distance = min(math.hypot(site_x - cx, middle - cy) for cx, cy in centres)
            if distance > worst[0]:
                worst = (distance, (site_x, middle))
    return worst


def check_spares(design, macros, sites, kit, check, channel=None):
    units = design["units"]
    side = design["die"][2] - design["die"][0]
    pitch = side / SPARE_GRID
    points = spare_points(side)
    # A group whose point falls in the corner's channel stands outside it, so its cells may be
    # as far from the point as the channel's nearest edge, and no spare cell stands inside.
    channel_box = [round(fraction * side) for fraction in channel] if channel else None

    def in_channel(x, y):
        return channel_box is not None and channel_box[0] <= x <= channel_box[2] \
            and channel_box[1] <= y <= channel_box[3]

    def exit_distance(x, y):
        if not in_channel(x, y):
            return 0.0
        cx1, cy1, cx2, cy2 = channel_box
        return min(x - cx1, cx2 - x, y - cy1, cy2 - y)
    expected = kit["spares"]
    groups = {}
    strays = []
    for name, (master, status, where) in design["components"].items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        point = (int(match.group(1)), int(match.group(2))) if match else None
        if point not in points or match.group(3) not in expected:
            strays.append(name)
            continue
        groups.setdefault(point, []).append((name, match.group(3), master, status, where))

    # cells by type
    counts = {}
    for cells in groups.values():
        for name, role, master, status, where in cells:
            counts[(role, master)] = counts.get((role, master), 0) + 1
    wanted = {(role, master): count * len(points) for role, (master, count) in expected.items()}
    wrong = [f"{role} {master}: {counts.get((role, master), 0)} of {count}"
             for (role, master), count in wanted.items() if counts.get((role, master), 0) != count]
    wrong += [f"{role} {master}: {count} not in the table" for (role, master), count in counts.items()
              if (role, master) not in wanted]
    total = sum(count for _, count in expected.values())
    check(f"spare cells by type, {total} in each of {len(points)} groups", not wrong and not strays,
          "; ".join((wrong + [f"{len(strays)} cells named spare_ outside the grid, such as {strays[0]}"]
                     if strays else wrong)[:4])
          or ", ".join(f"{count} {role}" for (role, _), count in sorted(wanted.items())))

    # one group at each point
    problems = []
    farthest = 0.0
    centres = []
    for point, (x, y) in sorted(points.items()):
        cells = groups.get(point, [])
        label = f"c{point[0]}_r{point[1]}"
        if not cells:
            problems.append(f"no group at {label}")
            continue
        loose = [name for name, role, master, status, where in cells if status != "FIXED"]
        if loose:
            problems.append(f"{label}: {len(loose)} cells not fixed, such as {loose[0]}")
        sum_x = sum_y = 0.0
        moved = exit_distance(x, y)
        for name, role, master, status, where in cells:
            if where is None or master not in macros:
                problems.append(f"{name} is not placed")
                continue
            cell_x, cell_y = cell_centre(macros, master, where, units)
            sum_x += cell_x
            sum_y += cell_y
            farthest = max(farthest, math.hypot(cell_x - x, cell_y - y) - moved)
            if channel_box is not None:
                width, height = macros[master]["size"]
                cx1, cy1, cx2, cy2 = channel_box
                if where[0] < cx2 and where[0] + width * units > cx1 and where[1] < cy2 and where[1] + height * units > cy1:
                    problems.append(f"{name} stands in the corner's channel")
        centres.append((sum_x / len(cells), sum_y / len(cells)))
        roles = sorted(role for _, role, _, _, _ in cells)
        if roles != sorted(role for role, (_, count) in expected.items() for _ in range(count)):
            problems.append(f"{label} holds {len(cells)} cells, not the group's {total}")
    if farthest > SPARE_NEAR * pitch:
        problems.append(f"a spare cell stands {farthest / units:.2f} um from its point")
    in_it = sum(1 for x, y in points.values() if in_channel(x, y))
    channel_note = f", or of the channel's edge for the {in_it} in the corner's channel" if channel_box else ""
    check(f"one fixed group at each of the {len(points)} points, within {SPARE_NEAR * pitch / units:.2f} um{channel_note}",
          not problems, "; ".join(problems[:4])
          or f"pitch {pitch / units:.2f} um, farthest cell {farthest / units:.2f} um from its point")

    # reach of the groups
    if centres and design["rows"]:
        distance, at = farthest_site(design, sites, centres)
        bound = (math.sqrt(0.5) + SPARE_NEAR) * pitch
        check(f"every row site within {bound / units:.1f} um of a group", distance <= bound,
              f"farthest site {distance / units:.2f} um from the nearest group, at "
              f"({at[0] / units:.2f}, {at[1] / units:.2f}) um")
    else:
        check("every row site near a group", False, "no group or no rows")


def check_revision_ties(design, macros, kit, check):
    units = design["units"]
    pairs = {}
    area = [math.inf, math.inf, -math.inf, -math.inf]
    for name, (master, status, where) in design["components"].items():
        plain = unescape(name)
        match = REVISION_TIE.match(plain)
        if match:
            pairs.setdefault(int(match.group(1)), {})[match.group(2)] = (plain, master, status, where)
        elif plain.startswith("u_regs.") and where is not None and master in macros:
            x, y = cell_centre(macros, master, where, units)
            area = [min(area[0], x), min(area[1], y), max(area[2], x), max(area[3], y)]
    nets_of = {}
    for net, connections in design["connections"].items():
        for inst, _ in connections:
            nets_of.setdefault(unescape(inst), []).append(net)
    side = design["die"][2] - design["die"][0]
    farthest = 0.0
    problems = []
    found = sum(len(pair) for pair in pairs.values())
    for bit in range(32):
        pair = pairs.get(bit, {})
        if set(pair) != {"high", "low"}:
            problems.append(f"bit {bit} has {' and '.join(sorted(pair)) or 'no'} tie")
            continue
        for level, (name, master, status, where) in pair.items():
            if master != kit["ties"][level]:
                problems.append(f"{name} is a {master}")
            if where is None or status != "FIXED":
                problems.append(f"{name} is not fixed")
        if any(where is None or master not in macros for _, master, _, where in pair.values()):
            continue
        (_, high_master, _, high), (_, low_master, _, low) = pair["high"], pair["low"]
        high_width = round(macros[high_master]["size"][0] * units)
        low_width = round(macros[low_master]["size"][0] * units)
        if high[1] != low[1] or (low[0] != high[0] + high_width and high[0] != low[0] + low_width):
            problems.append(f"the ties of bit {bit} are not side by side")
        x, y = cell_centre(macros, high_master, high, units)
        if not (area[0] <= x <= area[2] and area[1] <= y <= area[3]):
            problems.append(f"the ties of bit {bit} lie outside the register file's cells")
        loads = [inst for level in ("high", "low") for net in nets_of.get(pair[level][0], [])
                 for inst, _ in design["connections"][net] if unescape(inst) != pair[level][0] and inst != "PIN"]
        if not loads:
            problems.append(f"the ties of bit {bit} drive no read gate")
        for inst in loads:
            master, _, where = design["components"].get(inst, (None, None, None))
            if where is not None and master in macros:
                load_x, load_y = cell_centre(macros, master, where, units)
                farthest = max(farthest, math.hypot(load_x - x, load_y - y))
    if farthest > REVISION_NEAR * side:
        problems.append(f"a tie pair stands {farthest / units:.1f} um from its read gate")
    check(f"64 revision ties, in fixed pairs side by side within {REVISION_NEAR * side / units:.1f} um "
          "of their read gates", not problems,
          "; ".join(problems[:4]) or f"{found} ties found by name, farthest read gate {farthest / units:.2f} um, "
          f"in the register file's box ({area[0] / units:.1f}, {area[1] / units:.1f}) to "
          f"({area[2] / units:.1f}, {area[3] / units:.1f}) um")


LIBERTY_CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", re.M)
DEFAULT_MAX_FANOUT = re.compile(r"^\s*default_max_fanout\s*:\s*([\d.eE+-]+)\s*;", re.M)
MAX_FANOUT = re.compile(r"\bmax_fanout\s*:\s*([\d.eE+-]+)\s*;")
FANOUT_LOAD = re.compile(r"fanout_load\s*:\s*([\d.eE+-]+)\s*;")


def liberty_files(variables):
    """The Liberty files that the flow reads: those of each corner, or LIB_FILES without corners."""
    corners = variables.get("CORNERS", "").split()
    names = [f"{corner.upper()}_LIB_FILES" for corner in corners] or ["LIB_FILES"]
    paths = []
    for name in names:
        if not variables.get(name, "").split():
            raise Failure(f"the flow's {name} names no Liberty file")
        paths += [pathlib.Path(path) for path in variables[name].split()]
    return list(dict.fromkeys(paths))


def fanout_limits(paths, masters):
    """Each master's smallest fanout limit over the libraries, with the attributes that set it,
    and the fanout_load values that the libraries give."""
    limits = {}
    weights = set()
    found = set()
    for path in paths:
        with (gzip.open(path, "rt") if path.suffix == ".gz" else open(path)) as handle:
            text = handle.read()
        default = DEFAULT_MAX_FANOUT.search(text)
        weights |= {float(value) for value in FANOUT_LOAD.findall(text)}
        for master in masters:
            cell = re.search(rf"^\s*cell\s*\(\s*\"?{re.escape(master)}\"?\s*\)", text, flags=re.M) \
                if master in text else None
            if cell is None:
                continue
            found.add(master)
            following = LIBERTY_CELL.search(text, cell.end())
            own = MAX_FANOUT.search(text, cell.end(), following.start() if following else len(text))
            if own:
                limit, source = float(own.group(1)), (f"max_fanout of {master}", path.name)
            elif default:
                limit, source = float(default.group(1)), ("default_max_fanout", path.name)
            else:
                continue
            best = limits.get(master)
            if best is None or limit < best[0]:
                limits[master] = (limit, [source])
            elif limit == best[0]:
                best[1].append(source)
    missing = set(masters) - found
    if missing:
        raise Failure(f"no Liberty cell {', '.join(sorted(missing))} in the {len(paths)} libraries that the flow reads")
    return limits, weights


def check_tie_fanout(design, macros, variables, check):
    components = design["components"]
    ties = {master for master, _, _ in components.values() if master in macros
            and "OUTPUT" in macros[master]["pins"].values() and "INPUT" not in macros[master]["pins"].values()}
    name = "every tie net within the libraries' fanout limit"
    try:
        if not design["connections"]:
            raise Failure("the DEF has no nets")
        if not ties:
            raise Failure("the DEF has no tie cells")
        paths = liberty_files(variables)
        limits, weights = fanout_limits(paths, ties)
    except (Failure, OSError, UnicodeDecodeError) as error:
        check(name, False, f"cannot count: {error}")
        return
    if limits and weights - {1.0}:
        check(name, False, f"cannot count: the libraries weight loads by fanout_load "
              f"{', '.join(f'{weight:g}' for weight in sorted(weights - {1.0}))}, and this check counts pins")
        return

    # loads of each net that a tie cell drives, by the kind of its first tie
    problems = []
    kinds = {}
    groups = {}
    for net, connections in design["connections"].items():
        drivers = [inst for inst, pin in connections if components.get(inst, (None,))[0] in ties
                   and macros[components[inst][0]]["pins"].get(pin) == "OUTPUT"]
        if not drivers:
            continue
        loads = len(connections) - len(drivers)
        master = components[drivers[0]][0]
        driver = unescape(drivers[0])
        spare = SPARE_NAME.match(driver)
        if spare and spare.group(3) == "tielo":
            kind = "spare tie-low"
            groups.setdefault(spare.group(1, 2), []).append((unescape(net), loads))
        elif spare:
            kind = "spare tie-high"
        elif REVISION_TIE.match(driver):
            kind = "revision tie"
        else:
            kind = "other tie"
        kinds.setdefault(kind, []).append(loads)
        if master in limits and loads > limits[master][0]:
            problems.append(f"net {unescape(net)} carries {loads} loads, over the limit of {limits[master][0]:g} "
                            f"of {master}" + (f", with {len(drivers)} ties driving it" if len(drivers) > 1 else ""))

    patterns = {}
    for nets in groups.values():
        pattern = ", ".join(str(loads) for _, loads in sorted(nets, key=lambda item: (len(item[0]), item[0])))
        patterns[pattern] = patterns.get(pattern, 0) + 1
    summary = []
    sources = {}
    for master, (limit, found) in sorted(limits.items()):
        sources.setdefault((limit, tuple(found)), []).append(master)
    for (limit, found), masters in sources.items():
        files = {}
        for attribute, file in found:
            files.setdefault(attribute, []).append(file)
        read = " and the ".join(f"{attribute} of {' and '.join(names)}" for attribute, names in files.items())
        summary.append(f"limit {limit:g} for {' and '.join(masters)}, the {read}")
    unlimited = sorted(ties - set(limits))
    if unlimited:
        summary.append(f"no max_fanout or default_max_fanout for {', '.join(unlimited)} in the {len(paths)} "
                       "libraries that the flow reads, so their nets are counted without a limit")
        if not limits:
            name = "every tie net counted, without a fanout limit in the libraries"
    summary.append("spare tie-low nets of " + " and ".join(
        f"{pattern} loads in {count} groups" for pattern, count in sorted(patterns.items())))
    summary += [f"{len(loads)} {kind} nets of at most {max(loads)}" for kind, loads in sorted(kinds.items())
                if kind != "spare tie-low"]
    if problems:
        detail = "; ".join(problems[:4]) + (f"; {len(problems) - 4} more nets over" if len(problems) > 4 else "")
    elif not groups:
        detail = "no spare tie-low net found"
    else:
        detail = "; ".join(summary)
    check(name, not problems and bool(groups), detail)


def main():
    parser = argparse.ArgumentParser(
        description="Hold a placed DEF and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("--kit", choices=KITS, required=True)
    parser.add_argument("--def", dest="def_file", type=pathlib.Path, required=True)
    parser.add_argument("--vars", type=pathlib.Path, required=True, help="vars.sh of the flow")
    parser.add_argument("--netlist", type=pathlib.Path, help="synthesized netlist, for the starting utilization")
    parser.add_argument("--scan-keep", default="", help="globs of the flops that stay plain")
    parser.add_argument("--same-outline", type=pathlib.Path,
                        help="DEF of another build whose die, rows, pins and power grid this one must repeat")
    args = parser.parse_args()
    kit = KITS[args.kit]

    results = []

    def check(name, passed, detail):
        results.append((name, passed, detail))

    try:
        variables = read_variables(args.vars)
        layers, tech_vias, sites, macros = read_lef(lef_files(variables))
        design = parse_def(args.def_file)
        other = parse_def(args.same_outline) if args.same_outline else None
    except (Failure, OSError, ValueError, KeyError, IndexError) as error:
        print(f"check_floorplan: FAIL, cannot read the inputs: {error}")
        return 1

    units = design["units"]
    x1, y1, x2, y2 = design["die"]
    side = x2 - x1
    half = side // 2
    notch = (0, half, half, side)
    layer_names = [name for name, kind, _ in layers]
    via_layers = dict(tech_vias)
    via_layers.update(design["vias"])
    check("die is a square box", x1 == 0 and y1 == 0 and x2 == y2,
          f"side {side / units:.3f} um, L {0.75 * (side / units) ** 2:.1f} um2")

    # rows and utilization
    row_area = 0.0
    row_boxes = []
    for site, x, y, count_x, count_y, step_x in design["rows"]:
        width, height = sites[site]
        box = (x, y, x + count_x * step_x, y + round(height * units) * count_y)
        row_boxes.append(box)
        row_area += (box[2] - box[0]) * (box[3] - box[1]) / units / units
    in_notch = [box for box in row_boxes if overlaps(box, notch)]
    check("no rows in the notch", not in_notch and bool(row_boxes),
          f"{len(row_boxes)} rows, {len(in_notch)} in the notch")

    cell_area = 0.0
    tap_area = 0.0
    unknown = set()
    for name, (master, status, where) in design["components"].items():
        if master not in macros:
            unknown.add(master)
            continue
        width, height = macros[master]["size"]
        if macros[master]["class"].startswith("CORE WELLTAP") or macros[master]["class"].startswith("ENDCAP"):
            tap_area += width * height
        else:
            cell_area += width * height
    check("every cell has a LEF view", not unknown, ", ".join(sorted(unknown)[:5]) or "all known")
    target = float(variables["PUM_UTILIZATION"])
    placed = 100 * cell_area / row_area
    check("placed utilization reported", True,
          f"{placed:.1f}% of the L's rows ({cell_area:.1f} um2 of cells over {row_area:.1f} um2), "
          f"{100 * (cell_area + tap_area) / row_area:.1f}% with taps")
    if args.netlist:
        try:
            scan_map = [pair.split(":") for pair in variables.get("SCAN_FLOP_MAP", "").split()]
            # Spares are added in the layout, so their area comes from the DEF.
            spare_area = sum(macros[master]["size"][0] * macros[master]["size"][1]
                             for name, (master, _, _) in design["components"].items()
                             if name.startswith("spare_") and master in macros)
            start = 100 * (netlist_area(args.netlist, macros, scan_map, args.scan_keep.split()) + spare_area) / row_area
            highest = float(variables.get("PUM_UTILIZATION_MAX", target))
            check(f"starting utilization within {target - 2:g} to {highest:g}%", target - 2 <= start <= highest,
                  f"{start:.1f}% of the L's rows for the scan-inserted netlist and "
                  f"{spare_area:.1f} um2 of spare cells")
        except (Failure, OSError) as error:
            check("starting utilization", False, str(error))

    # the notch
    blocked = {layer for layer, box in design["blockages"]
               if box[0] <= notch[0] and box[1] <= notch[1] and box[2] >= notch[2] and box[3] >= notch[3]}
    # A routed layout's DEF keeps the placement blockage alone, so there the notch's wiring is
    # judged below in place of its routing blockages.
    if design["nets"]:
        check("notch blocked for cells (routed layout: wiring judged below)", "PLACEMENT" in blocked,
              "placement blockage" if "PLACEMENT" in blocked else "missing: PLACEMENT")
    else:
        wanted = {name for name, kind, _ in layers if kind in ("ROUTING", "CUT")} | {"PLACEMENT"}
        check("notch blocked for cells and on every routing and cut layer", wanted <= blocked,
              "missing: " + " ".join(sorted(wanted - blocked)) if wanted - blocked else f"{len(wanted)} blockages")

    placed_in_notch = []
    macro_cells = []
    for name, (master, status, where) in design["components"].items():
        if master in macros and macros[master]["class"].split()[0] in ("BLOCK", "PAD", "RING"):
            macro_cells.append(name)
        if where is None:
            continue
        width, height = macros.get(master, {"size": (0, 0)})["size"]
        box = transform((0, 0, round(width * units), round(height * units)), where[0], where[1], "N")
        if overlaps(box, notch):
            placed_in_notch.append(unescape(name))
    check("no cell placed in the notch", not placed_in_notch, ", ".join(placed_in_notch[:5]) or "none")
    check("no macros", not macro_cells,
          ", ".join(macro_cells[:5]) or "the block is flat, so macro orientation has nothing to judge")

    wiring_in_notch = []
    for kind, net, layer, width, box in design["special"] + design["nets"]:
        if kind == "wire":
            grow = width // 2
            box = (min(box[0], box[2]) - grow, min(box[1], box[3]) - grow,
                   max(box[0], box[2]) + grow, max(box[1], box[3]) + grow)
        if overlaps(box, notch) or (kind == "via" and box[0] < notch[2] and box[1] > notch[1]):
            wiring_in_notch.append(f"{net} {layer}")
    check("no wiring in the notch", not wiring_in_notch, ", ".join(wiring_in_notch[:5]) or "none")

    # layers
    signal = kit["signal_layers"]
    lowest, highest = variables.get("MIN_ROUTING_LAYER"), variables.get("MAX_ROUTING_LAYER")
    check(f"routing layers of the flow within {signal[0]} to {signal[-1]}",
          lowest in signal and highest in signal, f"{lowest} to {highest}")
    signal_cuts = set()
    for name in signal[1:]:
        position = layer_names.index(name)
        signal_cuts.add(layer_names[position - 1])
    stray = set()
    for kind, net, layer, width, box in design["nets"]:
        used = via_layers.get(layer, set()) if kind == "via" else {layer}
        stray |= {item for item in used if item not in signal and item not in signal_cuts
                  and layer_names.index(item) > layer_names.index(signal[0])}
    if stray:
        detail = " ".join(sorted(stray))
    elif design["nets"]:
        detail = f"{len(design['nets'])} wire pieces"
    else:
        detail = "not routed yet"
    check("signal wiring within the signal layers", not stray, detail)
    forbidden = set(kit["forbidden_layers"])
    touched = set()
    for kind, net, layer, width, box in design["special"] + design["nets"]:
        used = via_layers.get(layer, set()) if kind == "via" else {layer}
        touched |= used & forbidden
    for name, (use, shapes, unplaced) in design["pins"].items():
        touched |= {layer for layer, box in shapes} & forbidden
    if forbidden:
        check(f"nothing on {' or '.join(sorted(forbidden))}", not touched, " ".join(sorted(touched)) or "none")

    # pins
    supply_layers = set()
    sides = {}
    problems = []
    for name, (use, shapes, unplaced) in design["pins"].items():
        if unplaced or not shapes:
            problems.append(f"{name} is not placed")
            continue
        if use in ("POWER", "GROUND"):
            supply_layers |= {layer for layer, box in shapes}
            continue
        layer, box = shapes[0]
        if layer not in signal:
            problems.append(f"{name} on {layer}")
        if box[1] == 0:
            edge = "south"
        elif box[2] == side:
            edge = "east"
        elif box[3] == half and box[2] <= half:
            edge = "notch_north"
        elif box[0] == half and box[1] >= half:
            edge = "notch_west"
        else:
            edge = "elsewhere"
        sides[name] = (edge, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    check(f"supply pins on {kit['supply_pin_layer']} alone", supply_layers == {kit["supply_pin_layer"]},
          " ".join(sorted(supply_layers)) or "no supply pins")

    def bus(name):
        match = re.match(r"(\w+)\[(\d+)\]$", name)
        return (match.group(1), int(match.group(2))) if match else (name, None)

    towers = {}
    near = 0.05 * side
    for name, (edge, x, y) in sides.items():
        base, bit = bus(name)
        if base in ("tower_in_data", "tower_out_data"):
            tower = bit // 9
            if base == "tower_in_data":
                expected = "notch_north" if tower < 16 else "notch_west"
            else:
                expected = "east"
                if (y < half) != (tower < 16):
                    problems.append(f"{name} on the wrong half of the east edge")
            along = x if edge in ("south", "notch_north") else y
            towers.setdefault((base, tower < 16), {}).setdefault(tower, []).append(along)
        elif base in ("tower_in_valid", "tower_in_first", "tower_in_last"):
            expected = edge if edge in ("notch_north", "notch_west") else "notch_north"
            if math.hypot(x - half, y - half) > near:
                problems.append(f"{name} is {math.hypot(x - half, y - half) / units:.1f} um from the inner corner")
        elif base in ("tower_out_valid", "tower_out_first", "tower_out_last", "tower_out_density"):
            expected = "east"
            if abs(y - half) > near:
                problems.append(f"{name} is {abs(y - half) / units:.1f} um from the middle of the east edge")
        else:
            expected = "south"
            if name == "clk" and not 0.55 * side <= x <= 0.61 * side:
                problems.append(f"clk at {x / side:.3f} of the side")
        if edge != expected:
            problems.append(f"{name} on {edge}, not {expected}")
    for (base, low), spans in towers.items():
        order = sorted(spans)
        if len(order) != 16 or any(len(spans[tower]) != 9 for tower in order):
            problems.append(f"{base} has {len(order)} towers of pins")
            continue
        for before, after in zip(order, order[1:]):
            if max(spans[before]) >= min(spans[after]):
                problems.append(f"{base} tower {after} is not beyond tower {before}")
    check("every pin on its edge, towers in order, on a signal layer", not problems,
          "; ".join(problems[:6]) or f"{len(sides)} signal pins")

    # scan
    plain = re.compile(kit["plain_flop"])
    scan = re.compile(kit["scan_flop"])
    keep = args.scan_keep.split()
    scan_count = 0
    kept = 0
    unscanned = []
    for name, (master, status, where) in design["components"].items():
        if scan.search(master):
            scan_count += 1
        elif plain.search(master):
            if any(fnmatch.fnmatchcase(unescape(name), glob) for glob in keep):
                kept += 1
            else:
                unscanned.append(unescape(name))
    check("every flop a scan flop but the synchronizers", not unscanned and scan_count > 0,
          f"{scan_count} scan flops, {kept} synchronizer flops"
          + (f"; plain: {', '.join(unscanned[:5])}" if unscanned else ""))

    # spare groups and revision ties
    channel = [float(value) for value in variables.get("SPARE_CHANNEL", "").split()]
    if channel and len(channel) != 4:
        check("spare channel", False, f"SPARE_CHANNEL holds {len(channel)} numbers, not four fractions of the side")
        channel = None
    check_spares(design, macros, sites, kit, check, channel)
    check_revision_ties(design, macros, kit, check)
    check_tie_fanout(design, macros, variables, check)

    # chains, traced from each scan input through buffers, inverters and scan flops
    if design["connections"]:
        check_chains(design, macros, scan, variables["SCAN_DATA_PIN"], check)

    # outline shared with another build, so that either fits the same place in a chip
    if other is not None:
        check_same_outline(design, other, args.same_outline, check)

    width = max(len(name) for name, _, _ in results)
    for name, passed, detail in results:
        print(f"{'pass' if passed else 'FAIL'}  {name:<{width}}  {detail}")
    failed = [name for name, passed, _ in results if not passed]
    print(f"check_floorplan: {len(results) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

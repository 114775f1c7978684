#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import math
import os
import re
import sys

# Units of the table are those of the first Liberty file that the timer reads, per um of
# wire and per via: kOhm and fF on ASAP7, kOhm and pF on IHP.
CAPACITANCE_TO_FF = {"PF": 1e3, "FF": 1.0}
RESISTANCE_TO_KOHM = {"OHM": 1e-3, "KOHM": 1.0}


class InputError(Exception):
    pass


def fail(message):
    print(f"fit_layer_rc: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def digest(path, skip=None):
    # A SPEF's *DATE line changes with every extraction of the same layout, so it is left out.
    summer = hashlib.sha256()
    with open(path, "rb") as stream:
        for line in stream:
            if skip is None or not line.startswith(skip):
                summer.update(line)
    return summer.hexdigest()[:12]


def plain(name):
    return name.replace("\\", "")


# technology LEF: routing and cut layers in stack order, and each fixed via's cut layer
def read_lef(path):
    routing = []
    cuts = []
    via_cut = {}
    layer = None
    via = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            # IHP's LEF writes some keywords in mixed case (Via)
            keyword = words[0].upper()
            if keyword == "LAYER" and via is None and len(words) == 2:
                layer = words[1]
            elif keyword == "TYPE" and layer is not None and layer not in routing + cuts:
                if words[1] == "ROUTING":
                    routing.append(layer)
                elif words[1] == "CUT":
                    cuts.append(layer)
            elif keyword == "END" and len(words) == 2 and words[1] == layer:
                layer = None
            elif keyword == "VIA" and len(words) >= 2:
                via = words[1]
            elif keyword == "LAYER" and via is not None:
                via_cut.setdefault(via, []).append(words[1].rstrip(";"))
            elif keyword == "END" and len(words) == 2 and words[1] == via:
                via = None
    # A via of two cuts names its cut layer twice and counts as one via.
    fixed = {}
    for name, layers in via_cut.items():
        found = sorted({item for item in layers if item in cuts})
        if len(found) != 1:
            raise InputError(f"{path}: via {name} has no single cut layer")
        fixed[name] = found[0]
    if not routing or not cuts:
        raise InputError(f"{path}: no routing or cut layers")
    return routing, cuts, fixed


# units of the first Liberty file that the timer reads: their names, and their sizes in fF
# and kOhm
def read_liberty_units(path):
    opener = gzip.open if path.endswith(".gz") else open
    units = {}
    patterns = {"capacitance": (r"\s*capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*(\w+)\s*\)", CAPACITANCE_TO_FF),
                "resistance": (r'\s*pulling_resistance_unit\s*:\s*"\s*([0-9.]+)\s*(\w+)\s*"', RESISTANCE_TO_KOHM)}
    with opener(path, "rt") as stream:
        for line in stream:
            if re.match(r"\s*cell\s*\(", line):
                break
            for kind, (pattern, table) in patterns.items():
                match = re.match(pattern, line)
                if match and match.group(2).upper() in table:
                    units[kind] = (match.group(1) + match.group(2), float(match.group(1)) * table[match.group(2).upper()])
                elif match:
                    raise InputError(f"{path}: unknown unit in: {line.strip()}")
            if len(units) == 2:
                return units["capacitance"], units["resistance"]
    raise InputError(f"{path}: no capacitive_load_unit or pulling_resistance_unit before its first cell")


# DEF statements with the line of their first word
def def_statements(stream, start):
    words = []
    first = None
    for number, line in enumerate(stream, start):
        for word in line.split("#", 1)[0].split():
            if first is None:
                first = number
            if word == ";":
                yield first, words
                words = []
                first = None
            elif word.endswith(";") and not word.startswith("("):
                words.append(word[:-1])
                yield first, words
                words = []
                first = None
            else:
                words.append(word)
        if words and words[0] == "END":
            yield first, words
            words = []
            first = None
    if words:
        raise InputError(f"DEF ends inside the statement of line {first}")


def read_vias(statements, cuts, path):
    vias = {}
    for line, words in statements:
        if words[:2] == ["END", "VIAS"]:
            return vias
        if words[0] != "-" or len(words) < 2:
            raise InputError(f"{path}:{line}: unparsed via statement")
        found = set()
        for at, word in enumerate(words):
            if word == "LAYERS":
                found.add(words[at + 2])
            elif word == "RECT" and words[at + 1] in cuts:
                found.add(words[at + 1])
        if len(found) != 1:
            raise InputError(f"{path}:{line}: via {words[1]} has no single cut layer")
        vias[words[1]] = found.pop()
    raise InputError(f"{path}: no END VIAS")


def read_wiring(words, line, routing, via_cut, path):
    lengths = {}
    vias = {}
    layer = None
    last = None
    after_via = False
    at = 0
    while at < len(words):
        word = words[at]
        if word == "+":
            return lengths, vias, at
        if word in ("ROUTED", "NEW", "FIXED", "COVER"):
            layer = words[at + 1]
            if layer not in routing:
                raise InputError(f"{path}:{line}: unknown layer {layer}")
            last = None
            after_via = False
            at += 2
            continue
        if word == "TAPER":
            at += 1
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            at += 2
        elif word == "(":
            if after_via:
                raise InputError(f"{path}:{line}: wiring goes on after a via, which is not read")
            end = words.index(")", at)
            values = words[at + 1:end]
            if len(values) not in (2, 3):
                raise InputError(f"{path}:{line}: unparsed point {' '.join(values)}")
            x = last[0] if values[0] == "*" and last else int(values[0])
            y = last[1] if values[1] == "*" and last else int(values[1])
            if last is not None:
                lengths[layer] = lengths.get(layer, 0) + abs(x - last[0]) + abs(y - last[1])
            last = (x, y)
            at = end + 1
        elif word == "RECT":
            if words[at + 1] != "(" or words[at + 6] != ")":
                raise InputError(f"{path}:{line}: unparsed patch")
            at += 7
        elif word == "VIRTUAL":
            raise InputError(f"{path}:{line}: virtual wiring is not read")
        elif word in via_cut:
            cut = via_cut[word]
            vias[cut] = vias.get(cut, 0) + 1
            after_via = True
            at += 1
            if at < len(words) and words[at] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                at += 1
        else:
            raise InputError(f"{path}:{line}: unparsed word {word} in the wiring")
    return lengths, vias, at


def read_def(path, routing, cuts, fixed_vias):
    nets = {}
    scale = None
    via_cut = dict(fixed_vias)
    with open(path) as stream:
        statements = def_statements(stream, 1)
        for line, words in statements:
            if words[0] == "UNITS":
                scale = int(words[3])
            elif words[0] == "VIAS":
                via_cut.update(read_vias(statements, cuts, path))
            elif words[0] == "NETS":
                break
        else:
            raise InputError(f"{path}: no NETS section")
        if scale is None:
            raise InputError(f"{path}: no UNITS statement")
        for line, words in statements:
            if words[:2] == ["END", "NETS"]:
                break
            if words[0] != "-" or len(words) < 2:
                raise InputError(f"{path}:{line}: unparsed net statement")
            name = plain(words[1])
            net = {"use": "SIGNAL", "rule": None, "lengths": {}, "vias": {}, "line": line}
            at = 2
            while at < len(words) and words[at] != "+":
                if words[at] != "(":
                    raise InputError(f"{path}:{line}: unparsed connection of {name}")
                at = words.index(")", at) + 1
            while at < len(words):
                if words[at] != "+":
                    raise InputError(f"{path}:{line}: unparsed word {words[at]} in net {name}")
                keyword = words[at + 1]
                if keyword == "USE":
                    net["use"] = words[at + 2]
                    at += 3
                elif keyword == "NONDEFAULTRULE":
                    net["rule"] = words[at + 2]
                    at += 3
                elif keyword in ("SOURCE", "WEIGHT"):
                    at += 3
                elif keyword in ("ROUTED", "FIXED", "COVER"):
                    lengths, vias, used = read_wiring(words[at + 1:], line, routing, via_cut, path)
                    for layer, length in lengths.items():
                        net["lengths"][layer] = net["lengths"].get(layer, 0) + length
                    for cut, count in vias.items():
                        net["vias"][cut] = net["vias"].get(cut, 0) + count
                    at += 1 + used
                else:
                    raise InputError(f"{path}:{line}: unparsed keyword {keyword} in net {name}")
            net["lengths"] = {layer: length / scale for layer, length in net["lengths"].items()}
            nets[name] = net
        else:
            raise InputError(f"{path}: no END NETS")
    return nets


# sign-off's SPEF: total capacitance and the sum of the resistors of each net
def read_spef(path):
    names = {}
    nets = {}
    capacitance_unit = None
    resistance_unit = None
    section = None
    net = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            head = words[0]
            try:
                if head == "*C_UNIT":
                    capacitance_unit = float(words[1]) * CAPACITANCE_TO_FF[words[2].upper()]
                elif head == "*R_UNIT":
                    resistance_unit = float(words[1]) * RESISTANCE_TO_KOHM[words[2].upper()]
                elif head == "*NAME_MAP":
                    section = "map"
                elif head == "*PORTS":
                    section = "ports"
                elif head == "*D_NET":
                    if net is not None:
                        raise InputError(f"{path}:{number}: *D_NET inside the net of line {net['line']}")
                    name = plain(names.get(words[1], words[1]))
                    net = {"name": name, "capacitance": float(words[2]), "resistance": 0.0, "line": number}
                    section = "net"
                elif head in ("*CONN", "*CAP", "*RES"):
                    if net is None:
                        raise InputError(f"{path}:{number}: {head} outside a *D_NET")
                    section = head[1:].lower()
                elif head == "*END":
                    if net is None:
                        raise InputError(f"{path}:{number}: *END outside a *D_NET")
                    nets[net["name"]] = net
                    net = None
                    section = None
                elif head.startswith("*") and section == "map" and len(words) == 2:
                    names[head] = words[1]
                elif head in ("*P", "*I") and section == "conn":
                    pass
                elif section == "cap" and len(words) in (3, 4):
                    float(words[-1])
                elif section == "res" and len(words) == 4:
                    net["resistance"] += float(words[3])
                elif section == "ports" and len(words) >= 2:
                    pass
                elif head.startswith("*") and section is None and head[1:].isupper():
                    pass
                else:
                    raise InputError(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
            except (ValueError, IndexError, KeyError):
                raise InputError(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
    if net is not None:
        raise InputError(f"{path}: ends inside the *D_NET of line {net['line']}")
    if capacitance_unit is None or resistance_unit is None:
        raise InputError(f"{path}: no *C_UNIT or *R_UNIT")
    for net in nets.values():
        net["capacitance"] *= capacitance_unit
        net["resistance"] *= resistance_unit
    return nets


# the platform's table, which the fit starts from and keeps where it fits nothing
def read_platform(path):
    layers = {}
    vias = {}
    wires = {}
    pattern = re.compile(r"^(set_layer_rc|set_wire_rc)((?:\s+-\w+(?:\s+[^\s-][^\s]*)?)+)\s*$")
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            match = pattern.match(text)
            if not match:
                raise InputError(f"{path}:{number}: unparsed line: {text}")
            options = {}
            words = match.group(2).split()
            at = 0
            while at < len(words):
                if at + 1 < len(words) and not words[at + 1].startswith("-"):
                    options[words[at][1:]] = words[at + 1]
                    at += 2
                else:
                    options[words[at][1:]] = None
                    at += 1
            if match.group(1) == "set_layer_rc" and "layer" in options:
                layers[options["layer"]] = (float(options["resistance"]), float(options["capacitance"]))
            elif match.group(1) == "set_layer_rc" and "via" in options:
                vias[options["via"]] = float(options["resistance"])
            elif "signal" in options or "clock" in options:
                kind = "signal" if "signal" in options else "clock"
                wires[kind] = (float(options["resistance"]), float(options["capacitance"]))
            else:
                raise InputError(f"{path}:{number}: unparsed line: {text}")
    return layers, vias, wires


# non-negative least squares (Lawson and Hanson) on the normal equations
def solve(matrix, vector):
    size = len(vector)
    rows = [list(matrix[i]) + [vector[i]] for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(rows[row][column]))
        if abs(rows[pivot][column]) < 1e-300:
            raise InputError("the fit is singular")
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for row in range(size):
            if row != column:
                factor = rows[row][column] / rows[column][column]
                for k in range(column, size + 1):
                    rows[row][k] -= factor * rows[column][k]
    return [rows[i][size] / rows[i][i] for i in range(size)]


def nnls(gram, moment):
    size = len(moment)
    scale = [1.0 / math.sqrt(gram[i][i]) for i in range(size)]
    g = [[gram[i][j] * scale[i] * scale[j] for j in range(size)] for i in range(size)]
    h = [moment[i] * scale[i] for i in range(size)]
    x = [0.0] * size
    active = []
    tolerance = 1e-12 * max(abs(value) for value in h)
    for _ in range(10 * size):
        gradient = [h[i] - sum(g[i][j] * x[j] for j in range(size)) for i in range(size)]
        free = [i for i in range(size) if i not in active and gradient[i] > tolerance]
        if not free:
            break
        active.append(max(free, key=lambda i: gradient[i]))
        active.sort()
        while True:
            part = solve([[g[i][j] for j in active] for i in active], [h[i] for i in active])
            z = [0.0] * size
            for i, value in zip(active, part):
                z[i] = value
            if all(z[i] > 0 for i in active):
                x = z
                break
            step = min(x[i] / (x[i] - z[i]) for i in active if z[i] <= 0)
            x = [x[i] + step * (z[i] - x[i]) for i in range(size)]
            active = [i for i in active if x[i] > 1e-15]
    return [x[i] * scale[i] for i in range(size)]


def fit(rows, targets):
    size = len(rows[0])
    gram = [[0.0] * size for _ in range(size)]
    moment = [0.0] * size
    for row, target in zip(rows, targets):
        for i in range(size):
            if row[i]:
                moment[i] += row[i] * target
                for j in range(size):
                    gram[i][j] += row[i] * row[j]
    for i in range(size):
        if gram[i][i] <= 0:
            raise InputError(f"column {i} of the fit is empty")
    values = nnls(gram, moment)
    residuals = [target - sum(a * b for a, b in zip(row, values)) for row, target in zip(rows, targets)]
    variance = sum(r * r for r in residuals) / max(1, len(rows) - size)
    try:
        inverse = [solve(gram, [1.0 if k == i else 0.0 for k in range(size)])[i] for i in range(size)]
        errors = [math.sqrt(max(0.0, variance * value)) for value in inverse]
    except InputError:
        errors = [float("nan")] * size
    return values, errors


def determination(predicted, actual):
    if not actual:
        return float("nan")
    mean = sum(actual) / len(actual)
    total = sum((a - mean) ** 2 for a in actual)
    residual = sum((a - p) ** 2 for a, p in zip(actual, predicted))
    return 1.0 - residual / total if total > 0 else float("nan")


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))] if ordered else float("nan")


def error_line(label, predicted, actual, lengths, floor):
    relative = [p / a - 1.0 for p, a, length in zip(predicted, actual, lengths) if length >= floor and a > 0]
    magnitude = [abs(value) for value in relative]
    rms = math.sqrt(sum(value * value for value in relative) / max(1, len(relative)))
    return (f"  {label:<32} sum {sum(predicted) / sum(actual):6.3f}  median {percentile(relative, 0.5):+7.1%}"
            f"  mean |err| {sum(magnitude) / max(1, len(magnitude)):6.1%}  rms {rms:6.1%}"
            f"  p95 |err| {percentile(magnitude, 0.95):6.1%}  nets {len(relative)}")


def main():
    parser = argparse.ArgumentParser(description="fit the layer parasitics of the flow to an extraction")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--spef", required=True, help="extraction of the same layout")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--platform", required=True, help="platform's set_layer_rc table")
    parser.add_argument("--liberty", required=True, help="first Liberty file that the timer reads, for its units")
    parser.add_argument("--run", required=True, help="run that made the DEF and the SPEF")
    parser.add_argument("--compare", help="another layer parasitics file, whose estimate is reported too")
    parser.add_argument("--layers", required=True, help="routing layers to fit")
    parser.add_argument("--min-nets", type=int, default=200, help="nets that a fitted layer or via needs")
    parser.add_argument("--floor", type=float, default=5.0, help="shortest net, um, in the relative errors")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report")
    args = parser.parse_args()

    try:
        routing, cuts, fixed_vias = read_lef(args.lef)
        platform_layers, platform_vias, platform_wires = read_platform(args.platform)
        compared = read_platform(args.compare) if args.compare else None
        nets = read_def(args.def_file, routing, cuts, fixed_vias)
        extracted = read_spef(args.spef)
        capacitance_unit, resistance_unit = read_liberty_units(args.liberty)
    except (InputError, OSError) as error:
        fail(str(error))
    for net in extracted.values():
        net["capacitance"] /= capacitance_unit[1]
        net["resistance"] /= resistance_unit[1]

    # nets of the two files
    routed = [name for name, net in nets.items() if net["lengths"] or net["vias"]]
    missing = [name for name in routed if name not in extracted]
    foreign = [name for name in extracted if name not in nets]
    if missing or foreign:
        fail(f"{len(missing)} routed nets of {args.def_file} are missing from {args.spef}"
             f" and {len(foreign)} of its nets are not in the DEF (first: {(missing + foreign)[0]});"
             " the SPEF does not belong to the DEF")

    # Only nets of default width enter the fit. Clock nets with a non-default rule are wider
    # on some layers and are reported beside it.
    layers = args.layers.split()
    unknown = [layer for layer in layers if layer not in routing]
    if unknown:
        fail(f"layers {' '.join(unknown)} are not in {args.lef}")
    stack = [layer for layer in routing if layer in platform_layers or layer in layers]
    fitted = [name for name in routed if nets[name]["use"] == "SIGNAL" and nets[name]["rule"] is None]
    clocks = [name for name in routed if nets[name]["use"] == "CLOCK"]
    wired = sorted({layer for name in fitted for layer in nets[name]["lengths"]}, key=routing.index)
    unfitted = [layer for layer in wired if layer not in layers]
    if unfitted:
        fail(f"signal wiring on {' '.join(unfitted)}, which the fit leaves out")
    via_layers = sorted({cut for name in fitted for cut in nets[name]["vias"]}, key=cuts.index)
    if compared:
        used = {layer for name in routed for layer in nets[name]["lengths"]}
        used_vias = {cut for name in routed for cut in nets[name]["vias"]}
        absent = sorted(used - set(compared[0]), key=routing.index) + sorted(used_vias - set(compared[1]), key=cuts.index)
        if absent:
            fail(f"{args.compare} has no values for {' '.join(absent)}, which routed nets use")

    report = []
    counts = {}
    for layer in layers:
        counts[layer] = sum(1 for name in fitted if nets[name]["lengths"].get(layer, 0) > 0)
    for cut in via_layers:
        counts[cut] = sum(1 for name in fitted if nets[name]["vias"].get(cut, 0) > 0)
    thin = [f"{item} ({counts[item]} nets)" for item in layers + via_layers if counts[item] < args.min_nets]
    if thin:
        fail(f"too few nets for a fit on {', '.join(thin)}, at least {args.min_nets} needed")

    # capacitance by the length on each layer, resistance by length and vias
    length_rows = [[nets[name]["lengths"].get(layer, 0.0) for layer in layers] for name in fitted]
    via_rows = [[float(nets[name]["vias"].get(cut, 0)) for cut in via_layers] for name in fitted]
    capacitances = [extracted[name]["capacitance"] for name in fitted]
    resistances = [extracted[name]["resistance"] for name in fitted]
    try:
        capacitance, capacitance_error = fit(length_rows, capacitances)
        resistance, resistance_error = fit([a + b for a, b in zip(length_rows, via_rows)], resistances)
    except InputError as error:
        fail(str(error))
    layer_values = {layer: (resistance[i], capacitance[i]) for i, layer in enumerate(layers)}
    via_values = {cut: resistance[len(layers) + i] for i, cut in enumerate(via_layers)}
    bad = [f"{layer} resistance {r!r} capacitance {c!r}" for layer, (r, c) in layer_values.items()
           if not (math.isfinite(r) and math.isfinite(c) and r > 0 and c > 0)]
    bad += [f"{cut} resistance {r!r}" for cut, r in via_values.items() if not (math.isfinite(r) and r > 0)]
    if bad:
        fail("fitted values not positive and finite (a bound of the fit was reached): " + "; ".join(bad))

    # figures of a table for each net
    def estimate(name, layer_table, via_table):
        net = nets[name]
        c = sum(length * layer_table[layer][1] for layer, length in net["lengths"].items())
        r = sum(length * layer_table[layer][0] for layer, length in net["lengths"].items())
        r += sum(count * via_table.get(cut, 0.0) for cut, count in net["vias"].items())
        return r, c

    fitted_table = dict(platform_layers)
    fitted_table.update(layer_values)
    fitted_vias = dict(platform_vias)
    fitted_vias.update(via_values)

    # set_wire_rc from the layers' values weighted by the length that each class uses
    def weighted(names):
        totals = {}
        for name in names:
            for layer, length in nets[name]["lengths"].items():
                totals[layer] = totals.get(layer, 0.0) + length
        total = sum(totals.values())
        r = sum(totals[layer] * fitted_table[layer][0] for layer in totals) / total
        c = sum(totals[layer] * fitted_table[layer][1] for layer in totals) / total
        return r, c, totals, total

    signal_wire = weighted(fitted)
    clock_wire = weighted(clocks)

    report.append(f"nets: {len(nets)} in the DEF, {len(routed)} routed, {len(extracted)} in the SPEF,"
                  f" {len(fitted)} signal nets of default width fitted, {len(clocks)} clock nets"
                  f" ({sum(1 for name in clocks if nets[name]['rule'])} with a non-default rule)")
    report.append(f"units of {os.path.basename(args.liberty)}: {resistance_unit[0]} and {capacitance_unit[0]}"
                  f" per um for layers, {resistance_unit[0]} for a via")
    report.append("")
    report.append("layer  nets  dominant  r platform  r fitted (+-se)        c platform  c fitted (+-se)"
                  "        R2 c  R2 r  rms c  rms r")
    for i, layer in enumerate(layers):
        dominant = [k for k, name in enumerate(fitted)
                    if length_rows[k][i] >= 0.5 * sum(length_rows[k]) and sum(length_rows[k]) > 0]
        predicted_c = [sum(a * b for a, b in zip(length_rows[k], capacitance)) for k in dominant]
        predicted_r = [estimate(fitted[k], fitted_table, fitted_vias)[0] for k in dominant]
        actual_c = [capacitances[k] for k in dominant]
        actual_r = [resistances[k] for k in dominant]
        rms_c = math.sqrt(sum((p / a - 1) ** 2 for p, a in zip(predicted_c, actual_c) if a > 0) / max(1, len(dominant)))
        rms_r = math.sqrt(sum((p / a - 1) ** 2 for p, a in zip(predicted_r, actual_r) if a > 0) / max(1, len(dominant)))
        platform_r, platform_c = platform_layers.get(layer, (float("nan"), float("nan")))
        report.append(f"{layer:<5} {counts[layer]:5d} {len(dominant):8d}  {platform_r:.4E}  {resistance[i]:.4E}"
                      f" ({resistance_error[i]:.1E})  {platform_c:.4E}  {capacitance[i]:.4E} ({capacitance_error[i]:.1E})"
                      f"  {determination(predicted_c, actual_c):5.3f} {determination(predicted_r, actual_r):5.3f}"
                      f" {rms_c:6.1%} {rms_r:6.1%}")
    report.append("")
    report.append("via    nets  r platform  r fitted (+-se)")
    for i, cut in enumerate(via_layers):
        report.append(f"{cut:<5} {counts[cut]:5d}  {platform_vias.get(cut, float('nan')):.4E}  {via_values[cut]:.4E}"
                      f" ({resistance_error[len(layers) + i]:.1E})")
    report.append("")
    report.append("(dominant: nets with at least half their length on the layer, on which R2 and the rms"
                  " relative residuals are taken; se: standard error of the fitted value)")
    report.append("")
    for kind, wire in (("signal", signal_wire), ("clock", clock_wire)):
        r, c, totals, total = wire
        shares = " ".join(f"{layer} {totals[layer] / total:.1%}" for layer in sorted(totals, key=routing.index))
        platform_r, platform_c = platform_wires.get(kind, (float("nan"), float("nan")))
        report.append(f"set_wire_rc -{kind}: r {platform_r:.4E} -> {r:.4E}, c {platform_c:.4E} -> {c:.4E}"
                      f" ({total:.0f} um: {shares})")
    report.append("")
    report.append(f"net-level error against the SPEF (estimate / extraction; relative errors of nets of"
                  f" {args.floor:g} um or more)")
    for group, names in (("signal nets", fitted), ("clock nets", clocks)):
        actual_c = [extracted[name]["capacitance"] for name in names]
        actual_r = [extracted[name]["resistance"] for name in names]
        lengths = [sum(nets[name]["lengths"].values()) for name in names]
        tables = [("platform", platform_layers, platform_vias), ("fitted", fitted_table, fitted_vias)]
        if compared:
            tables.append((os.path.basename(args.compare), compared[0], compared[1]))
        for label, layer_table, via_table in tables:
            figures = [estimate(name, layer_table, via_table) for name in names]
            report.append(error_line(f"{group}, {label}, C", [f[1] for f in figures], actual_c, lengths, args.floor))
            report.append(error_line(f"{group}, {label}, R", [f[0] for f in figures], actual_r, lengths, args.floor))

    # the table, platform's values kept where nothing is fitted
    lines = [f"# generated by flow/fit_layer_rc.py from {os.path.basename(args.def_file)} (sha256"
             f" {digest(args.def_file)}) and {os.path.basename(args.spef)} (sha256 {digest(args.spef, b'*DATE')}"
             f" without its *DATE line),"
             f" {args.run}"]
    kept = [layer for layer in stack if layer not in layers and layer in platform_layers]
    for layer in stack:
        if layer in layers:
            r, c = layer_values[layer]
            lines.append(f"set_layer_rc -layer {layer} -resistance {r:.5E} -capacitance {c:.5E}")
    if kept:
        lines.append(f"# platform's values, no signal wiring to fit on {' '.join(kept)}")
        for layer in kept:
            r, c = platform_layers[layer]
            lines.append(f"set_layer_rc -layer {layer} -resistance {r:.5E} -capacitance {c:.5E}")
    unset = [layer for layer in routing if layer not in stack]
    if unset:
        lines.append(f"# {' '.join(unset)} left unset, as in the platform's table")
    lines.append(f"set_wire_rc -signal -resistance {signal_wire[0]:.5E} -capacitance {signal_wire[1]:.5E}")
    lines.append(f"set_wire_rc -clock -resistance {clock_wire[0]:.5E} -capacitance {clock_wire[1]:.5E}")
    lines.append("")
    for cut in via_layers:
        lines.append(f"set_layer_rc -via {cut} -resistance {via_values[cut]:.5E}")
    kept_vias = [cut for cut in cuts if cut in platform_vias and cut not in via_layers]
    if kept_vias:
        lines.append(f"# platform's values, no signal vias to fit on {' '.join(kept_vias)}")
        for cut in kept_vias:
            lines.append(f"set_layer_rc -via {cut} -resistance {platform_vias[cut]:.5E}")
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    text = "\n".join(report) + "\n"
    if args.report:
        with open(args.report, "w") as stream:
            stream.write(text)
    sys.stdout.write(text)
    print(f"fit_layer_rc: wrote {args.out}")


if __name__ == "__main__":
    main()

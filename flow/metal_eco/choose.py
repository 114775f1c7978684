import argparse
import re

import layout

SPARE = re.compile(r"^(spare_c\d+_r\d+)_([a-z0-9]+)_(\d+)$")


def pattern(glob):
    return re.compile("^" + ".*".join(re.escape(part) for part in glob.split("*")) + "$")


class Change:
    def __init__(self, path):
        self.gates = []
        self.moves = []
        with open(path) as table:
            for line in table:
                if not line.strip() or line.startswith("#"):
                    continue
                fields = line.split("#")[0].split()
                name, kind, words = fields[0], fields[1], fields[2:]
                pins = dict(word.split("=", 1) for word in words)
                if kind == "move":
                    self.moves.append((name, pins["from"], pins["loads"].split(","), pins["to"]))
                else:
                    self.gates.append((name, kind, pins))
        names = [gate[0] for gate in self.gates]
        if len(set(names)) != len(names):
            raise SystemExit(f"choose: a gate is named twice in {path}")


class Design:
    def __init__(self, lef, layout_def, held):
        self.lef = lef
        self.layout = layout_def
        self.held = held
        self.owner = layout_def.pin_net()
        self.via_order = {name: sorted(layers, key=lef.index)
                          for name, layers in layout.via_layers(lef, layout_def).items()}
        self.plain_instances = {layout.plain(name): name for name in layout_def.components}
        self.plain_nets = {layout.plain(net.name): net.name for net in layout_def.nets}

    def instance(self, glob, pin):
        match = pattern(glob)
        found = [name for text, name in self.plain_instances.items() if match.match(text)
                 and pin in self.lef.macros[self.layout.components[name]["master"]]["pins"]]
        if len(found) != 1:
            raise SystemExit(f"choose: {glob} names {len(found)} cells with a pin {pin}")
        return found[0]

    def direction(self, instance, pin):
        master = self.lef.macros[self.layout.components[instance]["master"]]
        return master["directions"].get(pin, "INPUT")

    def resolve(self, reference):
        kind, _, value = reference.partition(":")
        if kind == "net":
            if value not in self.plain_nets:
                raise SystemExit(f"choose: no net {value}")
            return self.plain_nets[value]
        if kind == "pin":
            glob, pin = value.rsplit("/", 1)
            instance = self.instance(glob, pin)
            net = self.owner.get((instance, pin))
            if net is None:
                raise SystemExit(f"choose: {instance}/{pin} is on no net")
            return net
        raise SystemExit(f"choose: unknown reference {reference}")

    def location(self, instance):
        return layout.location(self.lef, self.layout, instance)

    def low_points(self, net_name):
        """Where new wiring can join the net: its pins and its wiring below the held layers."""
        net = self.layout.net(net_name)
        points = [self.location(instance) for instance, pin in net.connections if instance != "PIN"]
        for element in net.elements:
            if not layout.held_element(element, self.held, self.via_order):
                points.extend(element.points)
        return points

    def covered(self, instances, keep_pins, grid=10000):
        """Signal pins of the given cells whose shapes another net's wiring on the layer above
        covers for more than half of their area. The router finds no access point on such a
        pin, and new wiring may not move the held wire."""
        area = {}
        overlap = {}
        buckets = {}
        for instance in instances:
            macro = self.lef.macros[self.layout.components[instance]["master"]]
            for pin, direction in macro["directions"].items():
                if pin in keep_pins or direction not in ("INPUT", "OUTPUT") or not macro["pins"].get(pin):
                    continue
                area[(instance, pin)] = 0
                overlap[(instance, pin)] = 0
                for layer, shape in layout.pin_shapes(self.lef, self.layout, instance, pin):
                    rect = tuple(round(v) for v in shape)
                    area[(instance, pin)] += (rect[2] - rect[0]) * (rect[3] - rect[1])
                    above = self.lef.layers[self.lef.index(layer) + 2]
                    for bx in range(rect[0] // grid, rect[2] // grid + 1):
                        for by in range(rect[1] // grid, rect[3] // grid + 1):
                            buckets.setdefault((above, bx, by), []).append((instance, pin, rect))
        widths = layout.rules(self.layout)
        for net in self.layout.nets:
            for element in net.elements:
                if element.via:
                    x, y = element.points[0]
                    shapes = []
                    for layer in self.via_order[element.via]:
                        half = round(self.lef.width.get(layer, 0) * self.layout.units) // 2
                        shapes.append((layer, (x - half, y - half, x + half, y + half)))
                else:
                    shapes = [(element.layer, layout.element_rect(element, self.lef, self.layout,
                                                                  layout.rule_of(net, widths)))]
                for layer, (x1, y1, x2, y2) in shapes:
                    seen = set()
                    for bx in range(x1 // grid, x2 // grid + 1):
                        for by in range(y1 // grid, y2 // grid + 1):
                            for instance, pin, rect in buckets.get((layer, bx, by), []):
                                if (instance, pin, rect) in seen or self.owner.get((instance, pin)) == net.name:
                                    continue
                                seen.add((instance, pin, rect))
                                width = min(x2, rect[2]) - max(x1, rect[0])
                                height = min(y2, rect[3]) - max(y1, rect[1])
                                if width > 0 and height > 0:
                                    overlap[(instance, pin)] += width * height
        blocked = {}
        for (instance, pin), covered in overlap.items():
            if covered * 2 > area[(instance, pin)]:
                blocked.setdefault(instance, []).append(pin)
        return blocked

    def layers(self, net_name):
        used = set()
        for element in self.layout.net(net_name).elements:
            used.update(self.via_order[element.via] if element.via else [element.layer])
        return sorted(used, key=self.lef.index)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--change", required=True)
    parser.add_argument("--held", nargs="+", required=True)
    parser.add_argument("--tie", nargs="+", required=True, help="masters of tie cells, as globs")
    parser.add_argument("--keep-pins", nargs="*", default=[], help="pins that never move: clock and scan")
    parser.add_argument("--move-weight", type=float, default=1,
                        help="weight of the wire from a gate to the pins that move onto it")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lef = layout.Lef(args.lef)
    design = Design(lef, layout.Def(args.layout), set(args.held))
    change = Change(args.change)
    components = design.layout.components

    # free spares by type
    spares = {}
    masters = {}
    for name, component in components.items():
        match = SPARE.match(name)
        if not match:
            continue
        kind = match.group(2)
        masters.setdefault(kind, set()).add(component["master"])
        macro = lef.macros[component["master"]]
        inputs = [pin for pin, direction in macro["directions"].items()
                  if direction == "INPUT" and pin in macro["pins"] and pin not in args.keep_pins
                  and (name, pin) in design.owner]
        tie = [pattern(glob) for glob in args.tie]
        tied = all(any(p.match(components[driver]["master"]) for p in tie)
                   for pin in inputs
                   for driver, driver_pin in design.layout.net(design.owner[(name, pin)]).connections
                   if driver != "PIN" and design.direction(driver, driver_pin) == "OUTPUT")
        if tied:
            spares.setdefault(kind, []).append(name)
    for kind, found in masters.items():
        if len(found) != 1:
            raise SystemExit(f"choose: spares of type {kind} have masters {' '.join(sorted(found))}")
    blocked = design.covered([name for names in spares.values() for name in names], set(args.keep_pins))
    for kind in spares:
        spares[kind] = [name for name in spares[kind] if name not in blocked]

    # existing nets of the change, with the layers that they use in the start layout
    existing = {}
    for gate, kind, pins in change.gates:
        for pin, reference in pins.items():
            if ":" in reference:
                existing[reference] = design.resolve(reference)
    for name, source, loads, target in change.moves:
        for reference in (source, target):
            if ":" in reference:
                existing[reference] = design.resolve(reference)

    def moving(name):
        source, loads = next((m[1], m[2]) for m in change.moves if m[0] == name)
        keep = [pattern(glob[1:]) for glob in loads if glob.startswith("!")]
        take = [pattern(glob) for glob in loads if not glob.startswith("!")]
        pins = []
        for instance, pin in design.layout.net(existing[source]).connections:
            if instance == "PIN" or design.direction(instance, pin) == "OUTPUT":
                continue
            text = f"{layout.plain(instance)}/{pin}"
            if any(p.match(text) for p in take) and not any(p.match(text) for p in keep):
                pins.append((instance, pin))
        if not pins:
            raise SystemExit(f"choose: {name} moves no pin")
        return pins

    # Spares are chosen to keep the new wiring short: each new net counts with the half
    # perimeter of its pins, and each join to an existing net with the distance from the
    # spare to the nearest pin or low wire of that net. Greedy starts in several orders,
    # each followed by moves of one gate at a time, and the cheapest result is kept.
    lows = {reference: design.low_points(net) for reference, net in existing.items()}
    locations = {name: design.location(name) for names in spares.values() for name in names}
    new_nets = {}
    joins = []
    for gate, kind, pins in change.gates:
        for pin, reference in pins.items():
            if ":" in reference:
                joins.append((gate, reference))
            else:
                new_nets.setdefault(reference.split(".")[0], set()).update({gate, reference.split(".")[0]})
    fixed = {}
    for name, source, loads, target in change.moves:
        points = [design.location(instance) for instance, pin in moving(name)]
        if ":" in target:
            continue
        new_nets.setdefault(target.split(".")[0], set()).add(target.split(".")[0])
        fixed.setdefault(target.split(".")[0], []).extend(points)

    def total(chosen):
        cost = 0
        for gate, reference in joins:
            if gate in chosen:
                cost += min(distance(locations[chosen[gate]], point) for point in lows[reference])
        for driver, gates in new_nets.items():
            points = [locations[chosen[gate]] for gate in gates if gate in chosen] + fixed.get(driver, [])
            if len(points) > 1:
                weight = args.move_weight if driver in fixed else 1
                cost += weight * (max(x for x, y in points) - min(x for x, y in points)
                                  + max(y for x, y in points) - min(y for x, y in points))
        return cost

    def best_spare(chosen, gate, kind):
        free = [name for name in spares.get(kind, []) if name == chosen.get(gate) or name not in chosen.values()]
        if not free:
            raise SystemExit(f"choose: no free spare of type {kind} for {gate}")
        return min(free, key=lambda name: (total({**chosen, gate: name}), name))

    results = []
    for start in range(len(change.gates)):
        order = change.gates[start:] + change.gates[:start]
        chosen = {}
        for gate, kind, pins in order:
            chosen[gate] = best_spare(chosen, gate, kind)
        for round in range(20):
            before = total(chosen)
            for gate, kind, pins in change.gates:
                chosen[gate] = best_spare(chosen, gate, kind)
            if total(chosen) >= before:
                break
        results.append((total(chosen), start, chosen))
    cost, start, chosen = min(results, key=lambda result: result[:2])
    report = [f"cost\t{cost / design.layout.units:.1f} um"]
    report += [f"blocked\t{name}\t{' '.join(sorted(pins))}" for name, pins in sorted(blocked.items())]
    for gate, kind, pins in change.gates:
        report.append(f"spare\t{gate}\t{kind}\t{chosen[gate]}")

    # connections
    new_nets = {}
    edits = []

    def output_pins(gate):
        macro = lef.macros[components[chosen[gate]]["master"]]
        return [pin for pin, direction in macro["directions"].items() if direction == "OUTPUT"]

    def output_pin(gate):
        outputs = output_pins(gate)
        if len(outputs) != 1:
            raise SystemExit(f"choose: {gate} has outputs {' '.join(outputs)}; name one as {gate}.PIN")
        return outputs[0]

    def net_of(reference):
        if ":" in reference:
            return existing[reference]
        gate, _, pin = reference.partition(".")
        if gate not in chosen:
            raise SystemExit(f"choose: no gate {gate}")
        pin = pin or output_pin(gate)
        net = design.owner.get((chosen[gate], pin))
        if net and design.direction(chosen[gate], pin) == "OUTPUT":
            return net
        return new_nets.setdefault((gate, pin), f"eco_{gate}" if output_pins(gate) == [pin] else f"eco_{gate}_{pin}")

    for gate, kind, pins in change.gates:
        instance = chosen[gate]
        macro = lef.macros[components[instance]["master"]]
        for pin, reference in pins.items():
            if pin not in macro["pins"]:
                raise SystemExit(f"choose: {components[instance]['master']} has no pin {pin}")
            net = net_of(reference)
            if design.owner.get((instance, pin)) != net:
                edits.append((instance, pin, net))
        outputs = [pin for pin, direction in macro["directions"].items() if direction == "OUTPUT"]
        referenced = [ref.split(".", 1)[1] if "." in ref else output_pin(ref)
                      for entry in change.gates for ref in entry[2].values()
                      if ":" not in ref and ref.split(".")[0] == gate]
        referenced += [target.split(".", 1)[1] if "." in target else output_pin(target)
                       for name, source, loads, target in change.moves
                       if ":" not in target and target.split(".")[0] == gate]
        for output in outputs:
            if output in pins or (len(outputs) > 1 and output not in referenced):
                continue
            net = net_of(f"{gate}.{output}")
            if design.owner.get((instance, output)) != net:
                edits.append((instance, output, net))

    for name, source, loads, target in change.moves:
        source_net = net_of(source)
        target_net = net_of(target)
        for instance, pin in moving(name):
            edits.append((instance, pin, target_net))
            report.append(f"move\t{name}\t{layout.plain(instance)}/{pin}\t{layout.plain(source_net)}\t{layout.plain(target_net)}")

    for reference, net in sorted(existing.items()):
        report.append(f"layers\t{reference}\t{layout.plain(net)}\t{' '.join(design.layers(net)) or '-'}")

    with open(args.edits, "w") as out:
        for instance, pin, net in edits:
            out.write(f"{instance}\t{pin}\t{net}\n")
    with open(args.report, "w") as out:
        out.writelines(f"{line}\n" for line in report)


if __name__ == "__main__":
    main()

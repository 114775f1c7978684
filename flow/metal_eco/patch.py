import argparse
import sys

import layout


def inside(point, rect):
    x, y = point
    return rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]


def overlaps(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def element_box(element):
    if element.rect:
        return element.rect
    xs = [x for x, y in element.points]
    ys = [y for x, y in element.points]
    return (min(xs), min(ys), max(xs), max(ys))


def ends(element, via_order):
    if element.via:
        layers = via_order[element.via]
        return [(layers[0], *element.points[0]), (layers[-1], *element.points[0])]
    return [(element.layer, x, y) for x, y in element.points]


def through(node, element):
    layer, x, y = node
    if element.via or element.rect or element.layer != layer:
        return False
    (x1, y1), (x2, y2) = element.points
    return min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2)


def cut(net, shapes, terminals, via_order, held):
    """Removes the net's branch to a pin that leaves it: the vias on the pin, then every wire
    and via that ends in the open, back to the point where the rest of the net goes on. Held
    layers and the pins that stay on the net end the cut."""
    removed = []
    for element in net.elements:
        if element.via:
            bottom = via_order[element.via][0]
            if any(layer == bottom and inside(element.points[0], rect) for layer, rect in shapes):
                removed.append(element)
        elif any(layer == element.layer and overlaps(element_box(element), rect) for layer, rect in shapes):
            removed.append(element)
    while terminals is not None:
        rest = [e for e in net.elements if e not in removed and not e.rect]
        open_ends = []
        for element in rest:
            if layout.held_element(element, held, via_order):
                continue
            for node in ends(element, via_order):
                if any(layer == node[0] and inside(node[1:], rect) for layer, rect in terminals):
                    continue
                if not any(other is not element and (node in ends(other, via_order) or through(node, other))
                           for other in rest):
                    open_ends.append(element)
                    break
        if not open_ends:
            break
        removed.extend(open_ends)
    wires = [e for e in net.elements if e not in removed and not e.rect]
    for patch in net.elements:
        if patch.rect and patch not in removed and not any(
                ends(patch, via_order)[0] in ends(e, via_order) or through(ends(patch, via_order)[0], e) for e in wires):
            removed.append(patch)
    net.elements = [e for e in net.elements if e not in removed]
    return removed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--held", nargs="+", required=True)
    args = parser.parse_args()

    lef = layout.Lef(args.lef)
    design = layout.Def(args.layout)
    via_order = {name: sorted(layers, key=lef.index) for name, layers in layout.via_layers(lef, design).items()}
    owner = design.pin_net()

    edits = []
    with open(args.edits) as table:
        for line in table:
            if line.strip():
                instance, pin, net = line.split()
                edits.append((instance, pin, None if net == "-" else net))

    gained = {}
    lost = {}
    report = []
    failed = False
    for instance, pin, new in edits:
        if instance not in design.components:
            print(f"patch: no cell {instance}", file=sys.stderr)
            failed = True
            continue
        old = owner.get((instance, pin))
        if old == new:
            continue
        if old:
            net = design.net(old)
            net.connections.remove((instance, pin))
            net.changed = True
            lost.setdefault(old, []).append(f"{instance}/{pin}")
            shapes = layout.pin_shapes(lef, design, instance, pin)
            terminals = [shape for other, other_pin in net.connections if other != "PIN"
                         for shape in layout.pin_shapes(lef, design, other, other_pin)]
            if any(other == "PIN" for other, other_pin in net.connections):
                terminals = None
            removed = cut(net, shapes, terminals, via_order, set(args.held))
            if net.elements and not removed:
                print(f"patch: no wire of {old} lands on {instance}/{pin}", file=sys.stderr)
                failed = True
            for element in removed:
                report.append(f"cut\t{old}\t{instance}/{pin}\t{element.text}")
        if new:
            net = design.net(new) or design.add_net(new)
            net.connections.append((instance, pin))
            net.changed = True
            owner[(instance, pin)] = new
            gained.setdefault(new, []).append(f"{instance}/{pin}")
        report.append(f"move\t{instance}/{pin}\t{old or '-'}\t{new or '-'}")
    if failed:
        sys.exit(1)

    design.write(args.out)
    with open(args.changed, "w") as out:
        for name in sorted(set(gained) | set(lost)):
            out.write(f"{name}\t{' '.join(gained.get(name, [])) or '-'}\t{' '.join(lost.get(name, [])) or '-'}\n")
    with open(args.report, "w") as out:
        out.writelines(f"{line}\n" for line in report)


if __name__ == "__main__":
    main()

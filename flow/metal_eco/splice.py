import argparse
import sys

import layout


def outside(element, tap, tap_rect, rect):
    """The part of a new wire that does not lie on the tapped wire, which the router returns
    as part of the new net since it drew the tap as a pin."""
    if element.via:
        return [element]
    if element.layer != tap.layer:
        return [element]
    x1, y1, x2, y2 = rect
    if tap_rect[0] <= x1 and x2 <= tap_rect[2] and tap_rect[1] <= y1 and y2 <= tap_rect[3]:
        return []
    if element.rect or tap.rect:
        return [element]
    (ax, ay), (bx, by) = element.points
    (tx1, ty1), (tx2, ty2) = tap.points
    pieces = []
    if ay == by == ty1 == ty2:
        low, high = sorted((tx1, tx2))
        for start, end in ((min(ax, bx), min(max(ax, bx), low)), (max(min(ax, bx), high), max(ax, bx))):
            if start < end:
                pieces.append(layout.Element(f"{element.layer} ( {start} {ay} ) ( {end} * )"))
        return pieces
    if ax == bx == tx1 == tx2:
        low, high = sorted((ty1, ty2))
        for start, end in ((min(ay, by), min(max(ay, by), low)), (max(min(ay, by), high), max(ay, by))):
            if start < end:
                pieces.append(layout.Element(f"{element.layer} ( {ax} {start} ) ( * {end} )"))
        return pieces
    return [element]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="the patched layout")
    parser.add_argument("--routed", required=True, help="the router's scratch layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--held", nargs="+", required=True)
    parser.add_argument("--mode", choices=["link", "repair"], required=True)
    parser.add_argument("--taps")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lef = layout.Lef(args.lef)
    design = layout.Def(args.layout)
    routed = layout.Def(args.routed)
    held = set(args.held)
    via_order = {name: sorted(layers, key=lef.index)
                 for name, layers in layout.via_layers(lef, design).items()}
    with open(args.changed) as table:
        changed = [line.split("\t")[0] for line in table if line.strip()]

    # Which routed net carries whose wiring: in link mode a net of its own for the new pins
    # of each net that had wiring, and the net itself otherwise.
    sources = {}
    taps = {}
    widths = layout.rules(design)
    if args.mode == "link":
        with open(args.taps) as table:
            for line in table:
                link, name, tap = line.rstrip("\n").split("\t")
                sources.setdefault(name, []).append(link)
                taps[link] = layout.Element(tap)
    for net in routed.nets:
        if net.name in design.net_index and net.name not in sources:
            sources[net.name] = [net.name]

    failed = False
    report = []
    added_cells = set(routed.components) - set(design.components)
    if added_cells:
        print(f"splice: the router added cells: {' '.join(sorted(added_cells))}", file=sys.stderr)
        failed = True
    for name, links in sorted(sources.items()):
        net = design.net(name)
        before = {element.key(): element for element in net.elements}
        after = {}
        for link in links:
            pieces = routed.net(link).elements
            if link in taps:
                rule = layout.rule_of(net, widths)
                tap_rect = layout.element_rect(taps[link], lef, design, rule)
                pieces = [piece for element in pieces
                          for piece in outside(element, taps[link], tap_rect,
                                               layout.element_rect(element, lef, design, rule)
                                               if not element.via else None)]
            for element in pieces:
                after.setdefault(element.key(), element)
        if args.mode == "link" and links != [name]:
            after = {**before, **after}
        old_held = {key for key, element in before.items() if layout.held_element(element, held, via_order)}
        new_held = {key for key, element in after.items() if layout.held_element(element, held, via_order)}
        if old_held != new_held:
            print(f"splice: {layout.plain(name)} would change {len(old_held ^ new_held)} shapes on held layers",
                  file=sys.stderr)
            failed = True
            continue
        added = [key for key in after if key not in before]
        dropped = [key for key in before if key not in after]
        net.elements = list(after.values())
        net.changed = True
        report.append(f"{layout.plain(name)}\tadded {len(added)}\tremoved {len(dropped)}")

    for name in sorted(set(changed) - set(sources)):
        report.append(f"{layout.plain(name)}\theld")
    if failed:
        sys.exit(1)
    design.write(args.out)
    with open(args.report, "w") as out:
        out.writelines(f"{line}\n" for line in report)


if __name__ == "__main__":
    main()

import argparse
import re

import layout


def even_rects(rect):
    """The database refuses a special rectangle whose sides are both odd, so such a patch is
    drawn as two that overlap, one unit narrower each."""
    x1, y1, x2, y2 = rect
    if (x2 - x1) % 2 == 0 or (y2 - y1) % 2 == 0:
        return [rect]
    if x2 - x1 > 1:
        return [(x1, y1, x2 - 1, y2), (x1 + 1, y1, x2, y2)]
    return [(x1, y1, x2, y2 - 1), (x1, y1 + 1, x2, y2)]


def special_entry(net, elements, lef, design, via_order, widths):
    """The net with its wiring as special wiring: each segment as the rectangle that it covers."""
    rule_widths = layout.rule_of(net, widths)
    connections = " ".join(f"( {a} {b} )" for a, b in net.connections)
    lines = [f"    - {net.name} {connections}".rstrip()]
    for element in elements:
        if element.via:
            x, y = element.points[0]
            lines.append(f"      + ROUTED {via_order[element.via][0]} 0 ( {x} {y} ) {element.via}")
        else:
            for x1, y1, x2, y2 in even_rects(layout.element_rect(element, lef, design, rule_widths)):
                lines.append(f"      + RECT {element.layer} ( {x1} {y1} ) ( {x2} {y2} )")
    use = re.search(r"\+\s*USE\s+(\S+)", net.attributes)
    lines.append(f"      + USE {use.group(1) if use else 'SIGNAL'} ;\n")
    return "\n".join(lines)


def tap_element(net, pins, lef, design, held, via_order, short):
    """The wire of the net below the held layers that lies nearest to the pins that join it.
    Wires shorter than the given length are passed over: a new via beside the vias at their
    ends breaks the cut spacing."""
    points = [layout.location(lef, design, instance) for instance, pin in pins]
    best = None
    for element in net.elements:
        if element.via or element.rect or layout.held_element(element, held, via_order):
            continue
        (ax, ay), (bx, by) = element.points
        if abs(ax - bx) + abs(ay - by) < short:
            continue
        cost = 0
        for x, y in points:
            cost += abs(min(max(x, min(ax, bx)), max(ax, bx)) - x) + abs(min(max(y, min(ay, by)), max(ay, by)) - y)
        if best is None or cost < best[0]:
            best = (cost, element)
    return best[1] if best else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--held", nargs="+", required=True)
    parser.add_argument("--mode", choices=["link", "repair"], required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--taps", help="link mode: the tap of each net that gains pins")
    parser.add_argument("--short-wire", type=float, default=0, help="length in um below which a wire is no tap")
    parser.add_argument("--faults", help="repair mode: the rule check's result, whose nets are routed again")
    args = parser.parse_args()

    lef = layout.Lef(args.lef)
    design = layout.Def(args.layout)
    held = set(args.held)
    via_order = {name: sorted(layers, key=lef.index) for name, layers in layout.via_layers(lef, design).items()}
    widths = layout.rules(design)
    changed = {}
    with open(args.changed) as table:
        for line in table:
            name, gained, lost = line.rstrip("\n").split("\t")
            gained = [] if gained == "-" else [tuple(pin.rsplit("/", 1)) for pin in gained.split()]
            changed[name] = gained
    faulted = None
    if args.faults:
        with open(args.faults) as result:
            faulted = {line.split()[1] for line in result if line.startswith("net ")}
    missing = set(changed) - set(design.net_index)
    if missing:
        raise SystemExit(f"hold: no net {' '.join(sorted(missing))}")

    # In link mode, a net that gains pins and has wiring is held with its old pins, and the
    # new pins get a net of their own that reaches the old wiring at a tap: a pin drawn over
    # one of its wires below the held layers. A net without wiring is routed whole. A net
    # that only loses pins is routed too where it has no shape on a held layer, so that the
    # router can move its old wire off a pin that a new net must reach. In repair
    # mode every changed net is routed with its wiring, so that the router can mend it,
    # unless it has wiring on a held layer: the router would route such a net anew.
    routed = []
    special = []
    pins = []
    taps = []
    for net in design.nets:
        gained = changed.get(net.name)
        if args.mode == "repair" and gained is not None and (faulted is None or net.name in faulted) and not any(
                layout.held_element(element, held, via_order) for element in net.elements):
            routed.append(net)
        elif args.mode == "link" and gained and not net.elements:
            routed.append(net)
        elif args.mode == "link" and gained is not None and not gained and not any(
                layout.held_element(element, held, via_order) for element in net.elements):
            routed.append(net)
        elif args.mode == "link" and gained:
            tap = (tap_element(net, gained, lef, design, held, via_order, args.short_wire * design.units)
                   or tap_element(net, gained, lef, design, held, via_order, 0))
            if tap is None:
                raise SystemExit(f"hold: {net.name} has no wire below the held layers to join")
            x1, y1, x2, y2 = layout.element_rect(tap, lef, design, layout.rule_of(net, widths))
            link = f"eco_link_{len(taps)}"
            cx, cy = (x1 + x2) // 2, (y1 + y2) // 2
            pins.append(f"    - {link}_tap + NET {link} + DIRECTION INPUT + USE SIGNAL\n"
                        f"      + PORT\n        + LAYER {tap.layer} ( {x1 - cx} {y1 - cy} ) ( {x2 - cx} {y2 - cy} )\n"
                        f"        + FIXED ( {cx} {cy} ) N ;\n")
            link_net = layout.Net(f"    - {link} " + " ".join(f"( {a} {b} )" for a, b in gained)
                                  + f" ( PIN {link}_tap ) + USE SIGNAL ;\n")
            routed.append(link_net)
            taps.append(f"{link}\t{net.name}\t{tap.text}")
            kept = [c for c in net.connections if c not in gained]
            held_net = layout.Net(net.text)
            held_net.connections = kept
            special.append(special_entry(held_net, [e for e in net.elements if e is not tap],
                                         lef, design, via_order, widths))
        else:
            special.append(special_entry(net, net.elements, lef, design, via_order, widths))
    design.nets = routed

    text = "".join(design.lines)
    count = re.search(r"^SPECIALNETS (\d+) ;", text, re.M)
    end = text.index("END SPECIALNETS")
    text = (text[:count.start()] + f"SPECIALNETS {int(count.group(1)) + len(special)} ;"
            + text[count.end():end] + "".join(special) + text[end:])
    if pins:
        count = re.search(r"^PINS (\d+) ;", text, re.M)
        end = text.index("END PINS")
        text = (text[:count.start()] + f"PINS {int(count.group(1)) + len(pins)} ;"
                + text[count.end():end] + "".join(pins) + text[end:])
    design.lines = text.splitlines(keepends=True)
    design.nets_start = next(i for i, line in enumerate(design.lines) if line.startswith("NETS "))
    design.nets_end = design.lines.index("END NETS\n")
    design.write(args.out)
    if args.mode == "link" and args.taps:
        with open(args.taps, "w") as out:
            out.writelines(f"{line}\n" for line in taps)


if __name__ == "__main__":
    main()

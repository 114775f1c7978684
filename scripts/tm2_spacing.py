#!/usr/bin/env python3
import argparse
import json
import pathlib
import sys

import klayout.db as db


class Failure(Exception):
    pass


def topmetal2_layer(map_path):
    """The GDS layer and datatype of drawn TopMetal2 in the kit's layer map."""
    for line in pathlib.Path(map_path).read_text().splitlines():
        fields = line.split()
        if len(fields) == 4 and fields[0] == "TopMetal2" and "NET" in fields[1].split(","):
            return int(fields[2]), int(fields[3])
    raise Failure(f"{map_path} maps no drawn TopMetal2")


def rule_values(rules_path):
    """Space, width and parallel run of the kit's rule TM2.bR, in um."""
    rules = json.loads(pathlib.Path(rules_path).read_text()).get("drc_rules", {})
    try:
        return float(rules["TM2_bR"]), float(rules["TM2_bR_w"]), float(rules["TM2_bR_cr"])
    except (KeyError, TypeError, ValueError):
        raise Failure(f"{rules_path} has no values TM2_bR, TM2_bR_w and TM2_bR_cr")


def top_cell(layout, name):
    if name:
        cell = layout.cell(name)
        if cell is None:
            raise Failure(f"the GDS has no cell {name}")
        return cell
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Failure(f"the GDS has {len(tops)} top cells; name one with --top")
    return tops[0]


def main():
    parser = argparse.ArgumentParser(description="Measure the wide-line spacing of TopMetal2 in an IHP SG13G2 GDS.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", help="top cell, if the GDS has several")
    parser.add_argument("--map", required=True, help="the kit's GDS layer map")
    parser.add_argument("--rules", required=True, help="the kit's DRC rule values (JSON)")
    arguments = parser.parse_args()

    try:
        layer, datatype = topmetal2_layer(arguments.map)
        space, width, run = rule_values(arguments.rules)
        if not pathlib.Path(arguments.gds).is_file():
            raise Failure(f"no GDS {arguments.gds}")
        layout = db.Layout()
        try:
            layout.read(arguments.gds)
        except RuntimeError as error:
            raise Failure(f"{arguments.gds} can't be read: {error}")
        top = top_cell(layout, arguments.top)
        dbu = layout.dbu

        # every TopMetal2 shape of any datatype, counted flat
        counts = {}
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer == layer:
                shapes = sum(1 for _ in top.begin_shapes_rec(index))
                if shapes:
                    counts[info.datatype] = shapes
        total = sum(counts.values())
        listed = ", ".join(f"{shapes} on {layer}/{kind}" for kind, shapes in sorted(counts.items()))
        print(f"TopMetal2 in {top.name}: {total} shapes{' (' + listed + ')' if total else ''}")

        # Parts wider than the rule's width survive an opening by half that width. A space under
        # the rule's value with a parallel run over its length is a fault where one of its two edges
        # bounds such a part, whichever shape or notch it faces.
        drawn = layout.find_layer(layer, datatype)
        metal = db.Region() if drawn is None else db.Region(top.begin_shapes_rec(drawn))
        metal.merge()
        half = round(width / 2 / dbu)
        wide = metal.sized(-half).sized(half)
        wide_edges = wide.edges()
        spaces = metal.space_check(round(space / dbu), min_projection=round(run / dbu) + 1)
        faults = [pair for pair in spaces.each()
                  if not (db.Edges(pair.first) & wide_edges).is_empty()
                  or not (db.Edges(pair.second) & wide_edges).is_empty()]
        print(f"TM2.bR: {wide.count()} parts wider than {width:g} um, "
              f"{len(faults)} places beside them closer than {space:g} um over more than {run:g} um")
        for pair in faults[:20]:
            box = pair.bbox()
            print(f"  space {pair.distance() * dbu:.3f} um at ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) "
                  f"to ({box.right * dbu:.3f}, {box.top * dbu:.3f})")
        if faults:
            raise Failure(f"{len(faults)} TopMetal2 spaces under {space:g} um beside a line wider than {width:g} um")
    except (Failure, OSError) as error:
        print(f"tm2 spacing FAIL: {error}")
        return 1
    print(f"tm2 spacing PASS: {arguments.gds}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

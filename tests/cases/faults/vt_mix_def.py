#!/usr/bin/env python3
import argparse
import pathlib
import sys

# 4 SLVT and 6 LVT logic cells beside 10 taps: SLVT is 40% of the logic cells, and only
# 20% of all cells, so counting the taps would hide the fault
CELLS = [("INVx1_ASAP7_75t_SL", "PLACED")] * 4 + [("INVx1_ASAP7_75t_L", "PLACED")] * 6 \
    + [("TAPCELL_ASAP7_75t_L", "FIXED")] * 10


def main():
    parser = argparse.ArgumentParser(description="Write a placed ASAP7 DEF whose SLVT share is over the limit.")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    lines = [
        "VERSION 5.8 ;",
        "DIVIDERCHAR \"/\" ;",
        "BUSBITCHARS \"[]\" ;",
        "DESIGN vt_mix_fault ;",
        "UNITS DISTANCE MICRONS 4000 ;",
        "DIEAREA ( 0 0 ) ( 40000 8640 ) ;",
        f"COMPONENTS {len(CELLS)} ;",
    ]
    for index, (master, status) in enumerate(CELLS):
        lines.append(f"    - cell_{index} {master} + {status} ( {index * 1728} 0 ) N ;")
    lines += ["END COMPONENTS", "END DESIGN", ""]
    pathlib.Path(arguments.out).write_text("\n".join(lines))
    print(f"{arguments.out}: 4 SLVT, 6 LVT and 10 tap cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from clock_gate_coverage import Design, NetlistError, choose_top, parse_netlist

LIMIT = 0.25
STANDARD_CELL = re.compile(r"\w+_ASAP7_75t_(R|L|SL|SRAM)$")

# Tap, fill and decap cells have no logic function, and their number follows the die area and
# the fill step rather than synthesis or timing repair. Tie cells are counted, because they are
# logic cells with a threshold voltage of their own.
PHYSICAL_ONLY = re.compile(r"(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_")


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among the standard cells of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("--top", help="top module, by default the one no other module instantiates")
    parser.add_argument("--black-box", action="append", default=[],
                        help="module counted as a macro even where the netlist defines it")
    parser.add_argument("--limit", type=float, default=LIMIT)
    arguments = parser.parse_args()

    try:
        if not Path(arguments.netlist).exists():
            raise NetlistError(f"netlist {arguments.netlist} does not exist")
        modules = parse_netlist(arguments.netlist)
        top = choose_top(modules, arguments.top)
        design = Design(modules, top, arguments.black_box)
    except NetlistError as error:
        print(f"slvt_share cannot run: {error}")
        sys.exit(2)

    # CELL CLASSES
    counts = {}
    physical = 0
    macros = {}
    for _path, cell, _pins in design.leaves:
        if PHYSICAL_ONLY.match(cell):
            physical += 1
        elif STANDARD_CELL.match(cell):
            flavour = STANDARD_CELL.match(cell).group(1)
            counts[flavour] = counts.get(flavour, 0) + 1
        else:
            macros[cell] = macros.get(cell, 0) + 1
    total = sum(counts.values())
    if total == 0:
        print(f"slvt_share cannot run: no standard cells in {top}")
        sys.exit(2)

    slvt = counts.get("SL", 0)
    share = slvt / total
    print(f"slvt_share {top} {share:.3f} ({slvt} of {total} standard cells)")
    excluded = [f"{physical} tap, fill and decap cells"] + [f"{count} {cell}" for cell, count in sorted(macros.items())]
    print("by flavour: " + ", ".join(f"{flavour} {count}" for flavour, count in sorted(counts.items()))
          + "; excluded: " + ", ".join(excluded))
    if share > arguments.limit:
        print(f"slvt_share {top} is above {arguments.limit:.2f}")
        sys.exit(1)


if __name__ == "__main__":
    main()

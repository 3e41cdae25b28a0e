#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a block's LEF without its obstruction on one layer")
    parser.add_argument("lef")
    parser.add_argument("out")
    parser.add_argument("--layer", default="M6")
    arguments = parser.parse_args()

    try:
        text = open(arguments.lef).read()
    except OSError as error:
        sys.exit(f"flow_lef: {error}")
    match = re.search(r"^  OBS\n(.*?)^  END\n", text, re.S | re.M)
    if not match:
        sys.exit(f"flow_lef: {arguments.lef} has no OBS section")

    # LAYER statement and its RECT lines
    pattern = re.compile(r"^    LAYER %s ;\n(?:^     RECT [^\n]*\n)+" % re.escape(arguments.layer), re.M)
    obstruction, removed = pattern.subn("", match.group(1))
    if removed != 1:
        sys.exit(f"flow_lef: expected one {arguments.layer} obstruction in {arguments.lef}, found {removed}")
    # An unchanged copy keeps its date, so that the flow does not redo its stages
    result = text[:match.start(1)] + obstruction + text[match.end(1):]
    try:
        if open(arguments.out).read() == result:
            return
    except OSError:
        pass
    with open(arguments.out, "w") as out:
        out.write(result)


if __name__ == "__main__":
    main()

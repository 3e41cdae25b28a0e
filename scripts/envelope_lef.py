#!/usr/bin/env python3
"""Routing envelope of a hardened block, for routing a top before the block is routed.

Default mode: copy a block's LEF with the obstruction of every routing layer (M1, M2, ...) that it
obstructs stretched to the block's whole outline (its SIZE). The block's own router stays inside
its die, so the routed block obstructs no more than this copy on those layers.

--check ROUTED ENVELOPE: the routed block's LEF must have the same SIZE and the same pins as the
envelope, obstruct no routing layer that the envelope leaves free, and have every obstruction
rectangle of a routing layer inside the envelope's rectangles of that layer. Exits 1 otherwise.
"""
import argparse
import re
import sys

ROUTING = re.compile(r"^M\d+$")


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        sys.exit(f"envelope_lef: {error}")


def size(text, path):
    match = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not match:
        sys.exit(f"envelope_lef: {path} has no SIZE")
    return float(match.group(1)), float(match.group(2))


def obstruction(text, path):
    """The OBS section's span and its rectangles by layer, in order."""
    match = re.search(r"^  OBS\n(.*?)^  END\n", text, re.S | re.M)
    if not match:
        sys.exit(f"envelope_lef: {path} has no OBS section")
    layers = {}
    layer = None
    for line in match.group(1).splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 3 and words[2] == ";":
            layer = words[1]
            layers.setdefault(layer, [])
        elif words[0] == "RECT" and len(words) == 6 and words[5] == ";" and layer is not None:
            layers[layer].append(tuple(float(word) for word in words[1:5]))
        else:
            sys.exit(f"envelope_lef: {path}: unparsed obstruction line: {line.strip()}")
    return match, layers


def pins(text):
    return re.findall(r"^  PIN .*?^  END \S+\n", text, re.S | re.M)


def write_envelope(lef, out):
    text = read(lef)
    width, height = size(text, lef)
    match, layers = obstruction(text, lef)
    lines = []
    stretched = 0
    for layer, rects in layers.items():
        lines.append(f"    LAYER {layer} ;")
        if ROUTING.match(layer):
            rects = [(0.0, 0.0, width, height)]
            stretched += 1
        for rect in rects:
            lines.append("     RECT  " + " ".join(f"{value:g}" for value in rect) + " ;")
    if stretched == 0:
        sys.exit(f"envelope_lef: {lef} obstructs no routing layer")
    result = text[:match.start(1)] + "\n".join(lines) + "\n" + text[match.end(1):]
    # An unchanged copy keeps its date, so that the flow does not redo its stages
    try:
        if open(out).read() == result:
            return
    except OSError:
        pass
    with open(out, "w") as handle:
        handle.write(result)
    print(f"envelope_lef: {out}: {stretched} routing layers obstructed over {width:g} x {height:g}")


def inside(rect, rects, tolerance=1e-6):
    return any(rect[0] >= r[0] - tolerance and rect[1] >= r[1] - tolerance
               and rect[2] <= r[2] + tolerance and rect[3] <= r[3] + tolerance for r in rects)


def check(routed, envelope):
    routed_text, envelope_text = read(routed), read(envelope)
    faults = []
    if size(routed_text, routed) != size(envelope_text, envelope):
        faults.append(f"SIZE {size(routed_text, routed)} against {size(envelope_text, envelope)}")
    if pins(routed_text) != pins(envelope_text):
        faults.append("the pins differ")
    _, routed_layers = obstruction(routed_text, routed)
    _, envelope_layers = obstruction(envelope_text, envelope)
    checked = 0
    for layer, rects in routed_layers.items():
        if not ROUTING.match(layer):
            continue
        for rect in rects:
            checked += 1
            if not inside(rect, envelope_layers.get(layer, [])):
                faults.append(f"{layer} obstruction {rect} lies outside the envelope")
    if checked == 0:
        faults.append(f"{routed} obstructs no routing layer")
    for fault in faults:
        print(f"envelope_lef: {fault}")
    if faults:
        print(f"ENVELOPE FAIL: {routed} against {envelope}, {len(faults)} faults")
        sys.exit(1)
    print(f"ENVELOPE PASS: {checked} routing-layer obstructions of {routed} lie within {envelope}, pins and SIZE equal")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--check", action="store_true", help="check a routed LEF against an envelope")
    parser.add_argument("lef", help="the block's LEF (with --check, the routed block's)")
    parser.add_argument("out", help="the envelope LEF to write (with --check, to read)")
    arguments = parser.parse_args()
    if arguments.check:
        check(arguments.lef, arguments.out)
    else:
        write_envelope(arguments.lef, arguments.out)


if __name__ == "__main__":
    main()

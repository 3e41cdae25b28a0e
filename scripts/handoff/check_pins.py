#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as kdb

SUPPLY = {"POWER", "GROUND"}
TOLERANCE = 0.0015


class InputError(Exception):
    pass


def read_text(path):
    try:
        return open(path).read()
    except OSError as error:
        raise InputError(str(error))


def plain(name):
    return name.replace("\\", "")


def read_lef(path):
    text = read_text(path)
    macro = re.search(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M)
    if not macro:
        raise InputError(f"{path} has no MACRO")
    name, body = macro.group(1), macro.group(2)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise InputError(f"{path}: {name} has no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        pin = {"use": "SIGNAL", "direction": "", "shapes": []}
        layer = None
        for line in match.group(2).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "USE":
                pin["use"] = words[1]
            elif words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if layer is None or len(words) < 5:
                    raise InputError(f"{path}: pin {match.group(1)}: unparsed line: {line.strip()}")
                pin["shapes"].append((layer, *(float(word) for word in words[1:5])))
        if not pin["shapes"]:
            raise InputError(f"{path}: pin {match.group(1)} has no shape")
        pins[plain(match.group(1))] = pin
    if not pins:
        raise InputError(f"{path}: {name} has no pins")
    return name, (float(size.group(1)), float(size.group(2))), pins


def read_placed_pins(path):
    """Placed pins as pin_order.tcl dumps them from a database"""
    design, size, pins = None, None, {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "die" and len(words) == 4:
            design, size = words[1], (float(words[2]), float(words[3]))
        elif words[0] == "pin" and len(words) == 9:
            pin = pins.setdefault(plain(words[1]), {"direction": words[2], "use": words[3], "shapes": []})
            pin["shapes"].append((words[4], *(float(word) for word in words[5:9])))
        else:
            raise InputError(f"{path}:{number}: unparsed line: {line}")
    if size is None or not pins:
        raise InputError(f"{path} holds no die or no pins")
    return design, size, pins


def read_layer_map(path):
    """GDS layer and datatype of each pin label layer, from the platform's KLayout technology"""
    text = read_text(path)
    labels = {}
    for layer, number, datatype in re.findall(r"'(\w+)\.LABEL\s*:\s*(\d+)/(\d+)'", text):
        labels[(int(number), int(datatype))] = layer
    if not labels:
        raise InputError(f"{path} maps no .LABEL layers")
    return labels


def read_labels(path, cell_name, label_layers):
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise InputError(f"{path}: {error}")
    cell = layout.cell(cell_name)
    if cell is None:
        raise InputError(f"{path} has no cell {cell_name}")
    labels = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layer = label_layers.get((info.layer, info.datatype))
        if layer is None:
            continue
        for shape in cell.shapes(index).each():
            if shape.is_text():
                labels.append((plain(shape.text_string), layer, shape.text_pos.x * layout.dbu,
                               shape.text_pos.y * layout.dbu))
    return labels


def inside(x, y, shape):
    _, x0, y0, x1, y1 = shape
    return x0 - TOLERANCE <= x <= x1 + TOLERANCE and y0 - TOLERANCE <= y <= y1 + TOLERANCE


def label_faults(pins, labels):
    faults = []
    labelled = set()
    for name, layer, x, y in labels:
        pin = pins.get(name)
        if pin is None:
            faults.append(f"GDS label {name} on {layer} at ({x:.3f}, {y:.3f}) names no LEF pin")
        elif not any(shape[0] == layer and inside(x, y, shape) for shape in pin["shapes"]):
            faults.append(f"GDS label {name} on {layer} at ({x:.3f}, {y:.3f}) lies on no LEF shape of {name}")
        else:
            labelled.add(name)
    for name in sorted(set(pins) - labelled):
        faults.append(f"LEF pin {name} has no GDS label on its shapes")
    return faults


def edge_of(shape, size):
    _, x0, y0, x1, y1 = shape
    x, y = (x0 + x1) / 2, (y0 + y1) / 2
    width, height = size
    distances = {"W": x, "E": width - x, "S": y, "N": height - y}
    edge = min(distances, key=distances.get)
    return edge, (x if edge in "NS" else y)


def edge_order(pins, size):
    """Signal pins by edge, each edge in order of position (south and north west to east, west and east south to north)"""
    edges = {}
    for name, pin in pins.items():
        if pin["use"] in SUPPLY:
            continue
        shape = max(pin["shapes"], key=lambda s: (s[3] - s[1]) * (s[4] - s[2]))
        edge, position = edge_of(shape, size)
        edges.setdefault(edge, []).append((round(position, 3), name))
    return {edge: [name for _, name in sorted(entries)] for edge, entries in edges.items()}


def database_order(placed, size):
    return edge_order(placed, size)


def pin_order_faults(pins, size, order):
    """The LEF's signal pins against the pin order: the same pins on each edge, in the same sequence"""
    faults = []
    lef_order = edge_order(pins, size)
    for edge in sorted(set(lef_order) | set(order)):
        ours, theirs = lef_order.get(edge, []), order.get(edge, [])
        if ours == theirs:
            continue
        missing = [name for name in theirs if name not in ours]
        extra = [name for name in ours if name not in theirs]
        if missing:
            faults.append(f"edge {edge}: the LEF lacks {len(missing)} pins of the order, for example {', '.join(missing[:4])}")
        if extra:
            faults.append(f"edge {edge}: the LEF has {len(extra)} pins that the order puts elsewhere or not at all, "
                          f"for example {', '.join(extra[:4])}")
        common = [name for name in ours if name in theirs]
        expected = [name for name in theirs if name in ours]
        if common != expected:
            index = next(i for i, (a, b) in enumerate(zip(common, expected)) if a != b)
            faults.append(f"edge {edge}: the LEF has {common[index]} where the order has {expected[index]} "
                          f"(position {index + 1} of {len(expected)})")
    return faults


def main():
    parser = argparse.ArgumentParser(description="LEF pins against the GDS pin labels and the pin order")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--placed", required=True, help="placed pins of the final database (pin_order.tcl)")
    parser.add_argument("--layer-map", required=True, help="the platform's KLayout technology file")
    arguments = parser.parse_args()

    try:
        macro, size, pins = read_lef(arguments.lef)
        design, die, placed = read_placed_pins(arguments.placed)
        labels = read_labels(arguments.gds, macro, read_layer_map(arguments.layer_map))
    except InputError as error:
        print(f"check_pins: ERROR: {error}")
        print("PINS INCOMPLETE")
        return 2

    faults = []
    if design != macro:
        faults.append(f"the LEF's macro is {macro} and the database's block {design}")
    if any(abs(a - b) > TOLERANCE for a, b in zip(size, die)):
        faults.append(f"LEF size {size[0]:g} x {size[1]:g} against the die's {die[0]:g} x {die[1]:g}")
    faults += label_faults(pins, labels)
    faults += pin_order_faults(pins, size, database_order(placed, die))

    # Supply pins that the database places are compared as well; a level's straps made pins
    # in the LEF alone are listed.
    for name, pin in sorted(pins.items()):
        if pin["use"] in SUPPLY and name in placed and sorted(pin["shapes"]) != sorted(placed[name]["shapes"]):
            faults.append(f"supply pin {name}: the LEF's {len(pin['shapes'])} shapes differ from the database's "
                          f"{len(placed[name]['shapes'])}")
    strap_pins = [name for name, pin in pins.items() if pin["use"] in SUPPLY and name not in placed]
    if strap_pins:
        print(f"check_pins: supply pins made of straps, in the LEF only: {', '.join(sorted(strap_pins))}")

    for fault in faults[:40]:
        print(f"check_pins: {fault}")
    if len(faults) > 40:
        print(f"check_pins: {len(faults) - 40} more faults")
    signal = sum(pin["use"] not in SUPPLY for pin in pins.values())
    if faults:
        print(f"PINS FAIL: {arguments.lef}, {len(faults)} faults")
        return 1
    print(f"PINS PASS: {macro}, {signal} signal and {len(pins) - signal} supply pins, {len(labels)} GDS labels, "
          f"edge order as placed")
    return 0


if __name__ == "__main__":
    sys.exit(main())

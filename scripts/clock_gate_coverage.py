#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import sys
from pathlib import Path

KIT_LIBS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
LIMIT = 0.90
GATE_CELL = re.compile(r"ICGx\w*_ASAP7")


class NetlistError(Exception):
    pass


# LIBERTY

KEYWORD_STARTS = set("bcdflps")


def read_liberty(directory):
    """Pin directions, clock pins and kind of every cell in the kit's typical libraries."""
    paths = sorted(path for vt in ("LVT", "RVT", "SLVT")
                   for path in Path(directory).glob(f"asap7sc7p5t_*_{vt}_TT_*.lib*"))
    if not paths:
        raise NetlistError(f"no typical Liberty files in {directory}")
    cells = {}
    for path in paths:
        cell = pin = None
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            for line in handle:
                # Table rows are most of the file and never start a wanted statement
                if line.lstrip()[:1] not in KEYWORD_STARTS:
                    continue
                found = re.match(r'\s*(cell|pin|pg_pin|bus)\s*\(\s*"?(\w+)"?\s*\)', line)
                if found:
                    kind, name = found.groups()
                    if kind == "cell":
                        cell = cells.setdefault(name, {"inputs": set(), "outputs": set(), "clocks": set(),
                                                       "sequential": False, "flop": False})
                        pin = None
                    elif kind == "pin" and cell is not None:
                        pin = name
                    else:
                        pin = None
                    continue
                if cell is None:
                    continue
                if re.match(r"\s*(ff|ff_bank)\s*\(", line):
                    cell["flop"] = cell["sequential"] = True
                elif re.match(r"\s*(latch|latch_bank|statetable)\s*\(", line):
                    cell["sequential"] = True
                elif pin is not None:
                    direction = re.match(r'\s*direction\s*:\s*"?(\w+)', line)
                    if direction:
                        if direction.group(1) in ("input", "inout"):
                            cell["inputs"].add(pin)
                        if direction.group(1) in ("output", "inout"):
                            cell["outputs"].add(pin)
                    elif re.match(r'\s*clock\s*:\s*"?true', line):
                        cell["clocks"].add(pin)
    return cells


# NETLIST

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<directive>`[^\n]*)
  | (?P<constant>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ?_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<symbol>[()\[\]{},;:.=\#])
  | (?P<space>\s+)
""", re.S | re.X)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "logic", "supply0", "supply1", "wand", "wor"}
SKIPPED = {"parameter", "localparam", "defparam", "specparam", "genvar"}


def tokenize(text):
    tokens = []
    position = 0
    line = 1
    for found in TOKEN.finditer(text):
        if found.start() != position:
            break
        position = found.end()
        kind = found.lastgroup
        value = found.group()
        if kind in ("name", "number", "constant", "symbol", "string"):
            tokens.append((kind, value, line))
        elif kind == "escaped":
            # An escaped plain name is the plain name, others keep the backslash
            name = value[1:]
            tokens.append(("name", name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else value, line))
        line += value.count("\n")
    if position != len(text):
        raise NetlistError(f"line {line}: cannot read {text[position:position + 40]!r}")
    return tokens


def split_top(tokens, separator):
    """Split a token list at separators outside brackets."""
    parts = [[]]
    depth = 0
    for token in tokens:
        if token[1] in "([{":
            depth += 1
        elif token[1] in ")]}":
            depth -= 1
        if depth == 0 and token[1] == separator:
            parts.append([])
        else:
            parts[-1].append(token)
    return parts


def parse_range(tokens, start):
    """[msb:lsb] at tokens[start], as (msb, lsb, next index), or None."""
    if start < len(tokens) and tokens[start][1] == "[":
        if (start + 4 < len(tokens) and tokens[start + 1][0] == "number" and tokens[start + 2][1] == ":"
                and tokens[start + 3][0] == "number" and tokens[start + 4][1] == "]"):
            return int(tokens[start + 1][1]), int(tokens[start + 3][1]), start + 5
        raise NetlistError(f"line {tokens[start][2]}: unsupported range")
    return None


class Module:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.widths = {}                 # name: (msb, lsb) of a bus, or None
        self.assigns = []                # (left tokens, right tokens)
        self.instances = []              # (type, name, {pin: tokens})


def parse_declaration(module, tokens):
    keyword = tokens[0][1]
    index = 1
    while index < len(tokens) and tokens[index][1] in ("wire", "reg", "logic", "signed", "tri"):
        index += 1
    bounds = parse_range(tokens, index)
    if bounds:
        index = bounds[2]
    for part in split_top(tokens[index:], ","):
        if not part or part[0][0] != "name":
            raise NetlistError(f"line {tokens[0][2]}: unreadable declaration")
        name = part[0][1]
        if name not in module.widths or bounds:
            module.widths[name] = bounds[:2] if bounds else None
        if keyword in ("input", "output", "inout"):
            module.directions[name] = keyword
        if len(part) > 1:
            if part[1][1] != "=":
                raise NetlistError(f"line {tokens[0][2]}: unreadable declaration of {name}")
            module.assigns.append((part[:1], part[2:]))


def parse_instance(module, tokens):
    cell = tokens[0][1]
    index = 1
    if index < len(tokens) and tokens[index][1] == "#":
        depth = 0
        index += 1
        while index < len(tokens):
            depth += {"(": 1, ")": -1}.get(tokens[index][1], 0)
            index += 1
            if depth == 0:
                break
    for part in split_top(tokens[index:], ","):
        if len(part) < 3 or part[0][0] != "name" or part[1][1] != "(" or part[-1][1] != ")":
            raise NetlistError(f"line {tokens[0][2]}: unreadable instance of {cell}")
        pins = {}
        for connection in split_top(part[2:-1], ","):
            if not connection:
                continue
            if (len(connection) < 4 or connection[0][1] != "." or connection[2][1] != "("
                    or connection[-1][1] != ")"):
                raise NetlistError(f"line {tokens[0][2]}: only named connections are read ({part[0][1]})")
            pins[connection[1][1]] = connection[3:-1]
        module.instances.append((cell, part[0][1], pins))


def parse_netlist(path):
    try:
        return read_modules(Path(path).read_text())
    except NetlistError as error:
        raise NetlistError(f"{path}: {error}") from None


def read_modules(text):
    tokens = tokenize(text)
    modules = {}
    index = 0
    while index < len(tokens):
        if tokens[index][1] not in ("module", "macromodule"):
            raise NetlistError(f"line {tokens[index][2]}: {tokens[index][1]} outside a module")
        end = index
        while end < len(tokens) and tokens[end][1] != "endmodule":
            end += 1
        if end == len(tokens):
            raise NetlistError(f"module {tokens[index + 1][1]} has no endmodule")
        module = Module(tokens[index + 1][1])
        modules[module.name] = module
        statements = split_top(tokens[index + 2:end], ";")

        # Header, plain port names or declarations
        header = statements.pop(0)
        if header and header[0][1] == "#":
            raise NetlistError(f"parameters of module {module.name} are not read")
        if header:
            if header[0][1] != "(" or header[-1][1] != ")":
                raise NetlistError(f"line {header[0][2]}: unreadable header of module {module.name}")
            keyword = None
            for part in split_top(header[1:-1], ","):
                if part and part[0][1] in ("input", "output", "inout"):
                    keyword = part[0][1]
                    parse_declaration(module, part)
                elif keyword and part:
                    parse_declaration(module, [(None, keyword, part[0][2])] + part)

        for statement in statements:
            if not statement:
                continue
            head = statement[0][1]
            if head in DECLARATIONS:
                parse_declaration(module, statement)
            elif head == "assign":
                for part in split_top(statement[1:], ","):
                    sides = split_top(part, "=")
                    if len(sides) != 2:
                        raise NetlistError(f"line {statement[0][2]}: unreadable assign")
                    module.assigns.append(tuple(sides))
            elif head in SKIPPED:
                continue
            elif statement[0][0] == "name":
                parse_instance(module, statement)
            else:
                raise NetlistError(f"line {statement[0][2]}: unreadable statement")
        index = end + 1
    if not modules:
        raise NetlistError("no module")
    return modules


def constant_bits(text):
    size, value = re.match(r"(\d*)\s*'[sS]?([bBoOdDhH]\s*[0-9a-fA-FxXzZ?_]+)", text).groups()
    base, digits = value[0].lower(), value[1:].strip().replace("_", "").lower()
    if base == "d":
        bits = list(bin(int(digits))[2:])
    else:
        step = {"b": 1, "o": 3, "h": 4}[base]
        bits = []
        for digit in digits:
            if digit in "xz?":
                bits += ["x"] * step
            else:
                bits += list(format(int(digit, 16), f"0{step}b"))
    width = int(size) if size else len(bits)
    bits = (["0"] * width + bits)[-width:]
    return [f"'{bit}" for bit in bits]


def expression_bits(tokens, module, scope):
    """Net bits of an expression, most significant first."""
    if not tokens:
        return []
    if tokens[0][1] == "{":
        if tokens[-1][1] != "}":
            raise NetlistError(f"line {tokens[0][2]}: unreadable concatenation")
        inner = tokens[1:-1]
        if inner and inner[0][0] == "number" and len(inner) > 1 and inner[1][1] == "{":
            return int(inner[0][1]) * expression_bits(inner[1:], module, scope)
        bits = []
        for part in split_top(inner, ","):
            bits += expression_bits(part, module, scope)
        return bits
    if len(tokens) == 1 and tokens[0][0] == "constant":
        return constant_bits(tokens[0][1])
    if tokens[0][0] != "name":
        raise NetlistError(f"line {tokens[0][2]}: unreadable expression {tokens[0][1]}")
    name = tokens[0][1]
    bounds = module.widths.get(name)
    if len(tokens) == 1:
        if bounds is None:
            return [scope + name]
        msb, lsb = bounds
        step = -1 if msb >= lsb else 1
        return [f"{scope}{name}[{bit}]" for bit in range(msb, lsb + step, step)]
    if tokens[1][1] == "[" and tokens[-1][1] == "]":
        if len(tokens) == 4 and tokens[2][0] == "number":
            return [f"{scope}{name}[{tokens[2][1]}]"]
        if len(tokens) == 6 and tokens[2][0] == "number" and tokens[3][1] == ":" and tokens[4][0] == "number":
            high, low = int(tokens[2][1]), int(tokens[4][1])
            step = -1 if high >= low else 1
            return [f"{scope}{name}[{bit}]" for bit in range(high, low + step, step)]
    raise NetlistError(f"line {tokens[0][2]}: unreadable select of {name}")


class Design:
    """The netlist flattened below its top module, with nets merged through ports and assigns."""

    def __init__(self, modules, top, black_boxes=()):
        self.modules = {name: module for name, module in modules.items() if name not in black_boxes}
        self.parent = {}
        self.leaves = []                 # (path, cell, {pin: [net bits]})
        self.pins = {}                   # path: {pin: [net bits]} of each leaf
        self.top = modules[top]
        self.expand(self.top, "", [])

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            # Constants stay the root, so a tied pin is seen as a constant
            if second.startswith("'"):
                first, second = second, first
            self.parent[second] = first

    def connect(self, left, right):
        for first, second in zip(reversed(left), reversed(right)):
            self.union(first, second)

    def expand(self, module, scope, stack):
        if module.name in stack:
            raise NetlistError(f"module {module.name} instantiates itself")
        for left, right in module.assigns:
            self.connect(expression_bits(left, module, scope), expression_bits(right, module, scope))
        for cell, name, pins in module.instances:
            path = scope + name
            bits = {pin: expression_bits(tokens, module, scope) for pin, tokens in pins.items()}
            child = self.modules.get(cell)
            if child is None:
                self.leaves.append((path, cell, bits))
                self.pins[path] = bits
                continue
            for pin, connected in bits.items():
                if pin not in child.directions:
                    raise NetlistError(f"{path}: module {cell} has no port {pin}")
                self.connect(expression_bits([("name", pin, 0)], child, path + "/"), connected)
            self.expand(child, path + "/", stack + [module.name])

    def top_inputs(self):
        inputs = {}
        for name, direction in self.top.directions.items():
            if direction in ("input", "inout"):
                for bit in expression_bits([("name", name, 0)], self.top, ""):
                    inputs[self.find(bit)] = bit
        return inputs


def choose_top(modules, wanted):
    if wanted:
        if wanted not in modules:
            raise NetlistError(f"module {wanted} is not in the netlist")
        return wanted
    used = {cell for module in modules.values() for cell, _name, _pins in module.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise NetlistError(f"cannot tell the top module among {', '.join(sorted(tops))}, give --top")
    return tops[0]


# CLOCK TRACE

def trace(design, library, drivers, inputs, net, memo):
    """Where a clock net comes from: ('gated', cell), ('port', name) or ('other', what)."""
    seen = []
    result = None
    for _ in range(256):
        net = design.find(net)
        if net in memo:
            result = memo[net]
            break
        seen.append(net)
        if net in inputs:
            result = ("port", inputs[net])
            break
        if net.startswith("'"):
            result = ("other", "constant")
            break
        if net not in drivers:
            result = ("other", "undriven or macro pin")
            break
        path, cell = drivers[net]
        if GATE_CELL.match(cell):
            result = ("gated", cell)
            break
        info = library[cell]
        if info["sequential"] or len(info["inputs"]) != 1 or len(info["outputs"]) != 1:
            result = ("other", cell)
            break
        pin = next(iter(info["inputs"]))
        bits = design.pins[path][pin]
        if len(bits) != 1:
            result = ("other", f"{cell} input {pin}")
            break
        net = bits[0]
    if result is None:
        result = ("other", "clock path deeper than 256 cells")
    for visited in seen:
        memo[visited] = result
    return result


def coverage(design, library):
    drivers = {}
    flops = []
    unknown = set()
    for path, cell, pins in design.leaves:
        info = library.get(cell)
        if info is None:
            if re.search(r"_ASAP7_75t_\w+$", cell) and not re.match(r"(TAPCELL|FILLER|DECAP)", cell):
                unknown.add(cell)
            continue
        for pin in info["outputs"]:
            for bit in pins.get(pin, []):
                drivers[design.find(bit)] = (path, cell)
        if info["flop"] and not GATE_CELL.match(cell):
            flops.append((path, cell, pins))
    if unknown:
        raise NetlistError(f"cells missing from the Liberty files: {', '.join(sorted(unknown)[:10])}")

    inputs = design.top_inputs()
    memo = {}
    sources = {}
    for path, cell, pins in flops:
        clocks = library[cell]["clocks"]
        if len(clocks) != 1:
            raise NetlistError(f"{cell} has {len(clocks)} clock pins")
        bits = pins.get(next(iter(clocks)), [])
        if len(bits) != 1:
            raise NetlistError(f"clock pin of {path} is not connected")
        kind, origin = trace(design, library, drivers, inputs, bits[0], memo)
        key = "gated" if kind == "gated" else f"{kind} {origin}"
        sources[key] = sources.get(key, 0) + 1
    return len(flops), sources


def main():
    parser = argparse.ArgumentParser(description="Share of flip-flops clocked through a clock gate cell")
    parser.add_argument("netlist")
    parser.add_argument("--top", help="top module, by default the one no other module instantiates")
    parser.add_argument("--black-box", action="append", default=[],
                        help="module counted as a macro even where the netlist defines it")
    parser.add_argument("--liberty-dir", default=str(KIT_LIBS))
    parser.add_argument("--limit", type=float, default=LIMIT)
    arguments = parser.parse_args()

    try:
        if not Path(arguments.netlist).exists():
            raise NetlistError(f"netlist {arguments.netlist} does not exist")
        library = read_liberty(arguments.liberty_dir)
        modules = parse_netlist(arguments.netlist)
        top = choose_top(modules, arguments.top)
        total, sources = coverage(Design(modules, top, arguments.black_box), library)
        if total == 0:
            raise NetlistError(f"no flip-flops in {top}")
    except NetlistError as error:
        print(f"clock_gate_coverage cannot run: {error}")
        sys.exit(2)

    gated = sources.pop("gated", 0)
    share = gated / total
    print(f"clock_gate_coverage {top} {share:.3f} ({gated} of {total} flops)")
    if sources:
        print("ungated by clock source: " + ", ".join(f"{key} {count}" for key, count in sorted(sources.items())))
    if share < arguments.limit:
        print(f"clock_gate_coverage {top} is below {arguments.limit:.2f}")
        sys.exit(1)


if __name__ == "__main__":
    main()

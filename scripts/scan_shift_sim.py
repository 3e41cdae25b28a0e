#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT_LIBS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
LIB_FILES = [
    "asap7sc7p5t_AO_{vt}_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_{vt}_TT_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_{vt}_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_SIMPLE_{vt}_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_{vt}_TT_nldm_220123.lib",
]
MACRO_MODELS = [ROOT / "rtl/models/fakeregfile_64x64.v"]
TESTBENCH = Path(__file__).resolve().with_name("scan_shift_sim_tb.sv")

# Reset synchronizers keep plain flops with an asynchronous clear, because the kit's scan flops have no reset pin
RESET_SYNCHRONIZER = re.compile(r"(^|\.)[^.]*_reset\.")

# Liberty gives the clock gate as a state table, which Yosys does not turn into a model
CLOCK_GATE_MODEL = """module {name} (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
  reg enable_latch;
  always @* if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""


def fail(message):
    print(f"SCAN SHIFT FAIL: {message}")
    sys.exit(1)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.strip()


def port_bits(name, span):
    if span is None:
        return [name]
    high, low = span
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


class Netlist:
    def __init__(self, text, top):
        self.top = top
        self.ports = {}
        self.instances = {}
        self.aliases = {}
        self.parse(text)
        self.inputs = {bit for name, (direction, span) in self.ports.items() if direction == "input"
                       for bit in port_bits(name, span)}

    def parse(self, text):
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        match = re.search(r"\bmodule\s+" + re.escape(self.top) + r"\b(.*?)\bendmodule\b", text, re.S)
        if not match:
            fail(f"module {self.top} is not in the netlist")

        for statement in match.group(1).split(";"):
            statement = statement.strip()
            if not statement or statement.startswith("("):
                continue
            head = statement.split()[0]
            if head in ("input", "output", "inout"):
                declared = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
                span = (int(declared.group(3)), int(declared.group(4))) if declared.group(2) else None
                for name in declared.group(5).split(","):
                    self.ports[net_name(name)] = (head, span)
                continue
            if head in ("wire", "reg", "supply0", "supply1"):
                continue
            if head == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                self.aliases[net_name(left)] = net_name(right)
                continue
            instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not instance:
                fail(f"unparsed netlist statement: {statement[:120]}")
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", instance.group(3), re.S):
                if net.startswith("{"):
                    pins[pin] = [net_name(part) for part in net.strip("{}").split(",")]
                elif net:
                    pins[pin] = net_name(net)
            self.instances[net_name(instance.group(2))] = (instance.group(1), pins)

    def output_bits(self):
        return {bit for name, (direction, span) in self.ports.items() if direction == "output"
                for bit in port_bits(name, span)}

    def expand_buses(self, module, ports):
        # Bus pins of a module instance become one pin a bit, named like the module's port bits
        for inst, (cell, pins) in self.instances.items():
            if cell != module:
                continue
            for pin in [pin for pin, net in pins.items() if isinstance(net, list)]:
                if pin not in ports:
                    fail(f"{inst} connects {pin}, which {module} does not have")
                bits = port_bits(pin, ports[pin][1])
                if len(bits) != len(pins[pin]):
                    fail(f"{inst} connects {len(pins[pin])} nets to the {len(bits)} bits of {pin}")
                pins.update(zip(bits, pins.pop(pin)))

    def resolve(self, net):
        for _ in range(64):
            if net not in self.aliases:
                return net
            net = self.aliases[net]
        fail(f"assignments around {net} form a loop")

    def connectivity(self, outputs):
        drivers = {}
        loads = {}
        for inst, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if not isinstance(net, str):
                    continue
                net = self.resolve(net)
                if pin in outputs[cell]:
                    drivers[net] = (inst, pin)
                else:
                    loads.setdefault(net, []).append((inst, pin))
        return drivers, loads


def build_models(work, cells):
    models = work / "cells.v"
    libraries = []
    for vt in ("LVT", "RVT", "SLVT"):
        for pattern in LIB_FILES:
            path = KIT_LIBS / pattern.format(vt=vt)
            if not path.exists():
                fail(f"missing Liberty file {path}")
            libraries.append(str(path))
    script = "; ".join([f"read_liberty -ignore_miss_func {path}" for path in libraries] +
                       [f"write_verilog -noattr {models}"])
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0 or not models.exists():
        print(result.stdout[-2000:], result.stderr[-2000:])
        fail("Yosys could not write the cell models")

    gates = work / "clock_gates.v"
    with open(gates, "w") as handle:
        for cell in sorted(cells):
            if cell.startswith("ICG"):
                handle.write(CLOCK_GATE_MODEL.format(name=cell))
    return [models, gates]


def cell_outputs(model_files):
    outputs = {}
    for path in model_files:
        text = Path(path).read_text()
        for module in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\)\s*;(.*?)\bendmodule", text, re.S):
            name, ports, body = module.groups()
            found = set(re.findall(r"\boutput\s+(?:wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)", ports + ";" + body))
            outputs[name] = found
    return outputs


def trace_clock(netlist, drivers, start, owner):
    net = start
    for _ in range(64):
        net = netlist.resolve(net)
        if net in netlist.inputs:
            return net
        if net not in drivers:
            fail(f"clock of {owner} ends at undriven net {net}")
        inst, _pin = drivers[net]
        cell, pins = netlist.instances[inst]
        if cell.startswith("ICG"):
            net = pins["CLK"]
        elif re.match(r"(BUF|HB|CKINV|INV)", cell):
            net = pins["A"]
        else:
            fail(f"clock of {owner} passes through {inst} ({cell})")
    fail(f"clock of {owner} is deeper than 64 cells")


def scan_domains(netlist, drivers, clocks):
    scan_flops = {}
    left_out = []
    for inst, (cell, pins) in netlist.instances.items():
        if re.match(r"(DFF|DHL|DLL|ASYNC)", cell):
            if cell.startswith("DFF") and RESET_SYNCHRONIZER.search(inst):
                left_out.append(inst)
                continue
            fail(f"{inst} is a plain {cell} and on no chain")
        if cell.startswith("SDF") and ("SI" not in pins or "SE" not in pins):
            fail(f"scan flop {inst} has no scan input or scan enable and is on no chain")
        if "SI" not in pins or "SE" not in pins:
            continue
        root = trace_clock(netlist, drivers, pins["CLK"], inst)
        if root not in clocks:
            fail(f"scan flop {inst} is clocked from {root}, which has no chain")
        scan_flops[inst] = root
    if left_out:
        print(f"{netlist.top}: {len(left_out)} reset synchronizer flops left out of scan "
              f"({', '.join(sorted(left_out))})")
    lengths = [sum(1 for root in scan_flops.values() if root == clock) for clock in clocks]
    return scan_flops, lengths


def partition_end(netlist, drivers, loads, outputs, port, partition):
    # A top-level scan port reaches a partition pin through buffers only, and through the
    # feedthrough lanes of the partitions that it crosses: a lane joins feed_<side>_in[k] to
    # feed_<side>_out[k] of the same partition, so the trace goes on from the lane's other end
    net = netlist.resolve(port)
    for _ in range(64):
        if port.startswith("scan_in"):
            found = loads.get(net, [])
            if len(found) != 1:
                fail(f"{port} reaches {len(found)} pins instead of one partition scan input")
            inst, pin = found[0]
        else:
            if net not in drivers:
                fail(f"{port} is undriven")
            inst, pin = drivers[net]
        cell, pins = netlist.instances[inst]
        if cell == partition:
            lane = re.fullmatch(r"feed_(north|south)_(in|out)\[(\d+)\]", pin)
            if lane is None:
                return inst, pin
            side, end, bit = lane.groups()
            if (end == "in") != port.startswith("scan_in"):
                fail(f"{port} meets {inst} pin {pin} from the wrong end of its lane")
            other = f"feed_{side}_{'out' if end == 'in' else 'in'}[{bit}]"
            if other not in pins:
                fail(f"{port} enters lane {inst}.{pin}, whose other end {other} is not connected")
            net = netlist.resolve(pins[other])
            continue
        if not re.match(r"(BUF|HB)", cell):
            fail(f"{port} passes through {inst} ({cell}) on its way to a partition")
        net = netlist.resolve(pins[next(iter(outputs[cell]))] if port.startswith("scan_in") else pins["A"])
    fail(f"{port} passes more than 64 buffers")


def break_chain(text, instances, drivers, scan_flops, domain):
    # Route one flop's scan input around its predecessor, so the chain is one flop short
    victims = sorted(name for name in scan_flops if scan_flops[name] == domain)
    victim = victims[len(victims) // 2]
    net = instances[victim][1]["SI"]
    for _ in range(64):
        inst, _pin = drivers[net]
        cell, pins = instances[inst]
        if inst in scan_flops:
            break
        if not re.match(r"(BUF|HB)", cell):
            fail(f"scan input of {victim} is driven through {cell}, which the broken case does not handle")
        net = pins["A"]
    bypass = instances[inst][1]["SI"]
    pattern = re.compile(r"(\\?" + re.escape(victim) + r"\s*\(.*?\.SI\s*\()\s*[^)]*?\s*\)", re.S)
    written = "\\" + bypass + " " if re.search(r"[^\w\[\]]", bypass) else bypass
    text, count = pattern.subn(lambda found: found.group(1) + written + ")", text, count=1)
    if count != 1:
        fail(f"could not rewire the scan input of {victim}")
    print(f"broken case: {victim} now takes its scan input from {bypass}, skipping {inst}")
    return text


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="rf_cluster")
    parser.add_argument("--partition-netlist", help="netlist of the partition that the top instantiates")
    parser.add_argument("--partition", default="rf_cluster")
    parser.add_argument("--work", required=True)
    parser.add_argument("--chains", default="clk,cfg_clk", help="clock of chain 0, chain 1")
    parser.add_argument("--break-chain", action="store_true",
                        help="shorten chain 0 by one flop and pass only if the shift test catches it")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    for tool in ("yosys", "verilator"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on PATH")
    sources = [Path(arguments.netlist)]
    if arguments.partition_netlist:
        sources.append(Path(arguments.partition_netlist))
    for source in sources:
        if not source.exists():
            fail(f"netlist {source} does not exist")
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    clocks = arguments.chains.split(",")

    text = sources[0].read_text()
    netlist = Netlist(text, arguments.top)
    partition = Netlist(sources[1].read_text(), arguments.partition) if arguments.partition_netlist else None
    levels = [netlist] + ([partition] if partition else [])
    cells = {cell for level in levels for cell, _pins in level.instances.values()}
    model_files = build_models(work, cells) + MACRO_MODELS
    outputs = cell_outputs(model_files)
    if partition:
        netlist.expand_buses(partition.top, partition.ports)
        outputs[partition.top] = partition.output_bits()

    # Taps, fill and decaps have no function, and only an empty module is needed
    physical = sorted({cell for level in levels for cell, pins in level.instances.values()
                       if not pins and cell not in outputs})
    if physical:
        stubs = work / "physical_cells.v"
        stubs.write_text("".join(f"module {cell} ();\nendmodule\n" for cell in physical))
        model_files.append(stubs)
        outputs.update({cell: set() for cell in physical})
    missing = sorted(cell for cell in cells if cell not in outputs)
    if missing:
        fail(f"no model for {', '.join(missing[:10])}")

    # FLOPS BY CLOCK
    drivers, loads = netlist.connectivity(outputs)
    scan_flops, lengths = scan_domains(netlist, drivers, clocks)
    for chain, (clock, length) in enumerate(zip(clocks, lengths)):
        print(f"chain {chain}: {length} scan flops clocked from {clock}")
        if length == 0:
            fail(f"no scan flops on clock {clock}")

    # PARTITION CHAINS
    # Each top-level chain beyond the top's own goes in and out of the same partition chain, whose
    # clock pin must come from the top clock of that chain's parity.
    if partition:
        partition_drivers, _loads = partition.connectivity(outputs)
        _flops, partition_lengths = scan_domains(partition, partition_drivers, clocks)
        for clock, length in zip(clocks, partition_lengths):
            if length == 0:
                fail(f"no scan flops of {partition.top} on clock {clock}")
        span = netlist.ports.get("scan_in", (None, None))[1]
        if span is None or netlist.ports.get("scan_out", (None, None))[1] != span:
            fail(f"{netlist.top} has no matching scan_in and scan_out buses")
        width = len(port_bits("scan_in", span))
        copies = sorted(inst for inst, (cell, _pins) in netlist.instances.items() if cell == partition.top)
        if width != len(clocks) * (1 + len(copies)):
            fail(f"{netlist.top} has {width} scan chains for {len(copies)} partitions")

        used = set()
        for chain in range(len(clocks), width):
            start = partition_end(netlist, drivers, loads, outputs, f"scan_in[{chain}]", partition.top)
            end = partition_end(netlist, drivers, loads, outputs, f"scan_out[{chain}]", partition.top)
            entry = re.fullmatch(r"scan_in\[(\d+)\]", start[1])
            if not entry:
                fail(f"scan_in[{chain}] reaches {start[0]} pin {start[1]}")
            index = int(entry.group(1))
            if start in used:
                fail(f"chain {chain} shares {start[0]}.{start[1]} with another chain")
            if end != (start[0], f"scan_out[{index}]"):
                fail(f"chain {chain} enters at {start[0]}.{start[1]} but leaves from {end[0]}.{end[1]}")
            used.add(start)
            root = trace_clock(netlist, drivers, netlist.instances[start[0]][1][clocks[index]],
                               f"{start[0]} pin {clocks[index]}")
            if root != clocks[chain % len(clocks)]:
                fail(f"chain {chain} runs through {start[0]} chain {index}, clocked from {root}")
            lengths.append(partition_lengths[index])
            print(f"chain {chain}: {partition_lengths[index]} scan flops of {start[0]} chain {index}, "
                  f"clocked from {root}")

    if arguments.break_chain:
        text = break_chain(text, netlist.instances, drivers, scan_flops, clocks[0])
    design = work / "netlist.v"
    design.write_text(text)

    # BUILD AND RUN
    build = work / "obj_dir"
    command = ["verilator", "--binary", "--timing", "-j", str(arguments.jobs), "--top-module", "scan_shift_tb",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-PINMISSING",
               "--x-assign", "unique", "--x-initial", "unique", "-Mdir", str(build), "-o", "scan_shift"]
    if partition:
        command += ["+define+SCAN_TOP", f"+define+SCAN_CHAINS={len(lengths)}"]
    command += [str(TESTBENCH), str(design)] + [str(path) for path in sources[1:] + model_files]
    started = time.monotonic()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=7200)
    except subprocess.TimeoutExpired:
        fail("Verilator did not finish building the testbench within 2 hours")
    (work / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stderr[-3000:])
        fail("Verilator could not build the testbench")
    print(f"Verilator build: {time.monotonic() - started:.0f} s")

    plusargs = [f"+chain{chain}_length={length}" for chain, length in enumerate(lengths)]
    started = time.monotonic()
    try:
        result = subprocess.run([str(build / "scan_shift"), *plusargs, "+verilator+rand+reset+2",
                                 "+verilator+seed+7"], capture_output=True, text=True, timeout=3600)
    except subprocess.TimeoutExpired:
        fail("the shift simulation did not finish within 1 hour")
    (work / "run.log").write_text(result.stdout + result.stderr)
    print(result.stdout.strip())
    print(f"simulation: {time.monotonic() - started:.0f} s")

    lines = [line.strip() for line in result.stdout.splitlines()]
    failed = {int(line.split()[-1]) for line in lines if re.fullmatch(r"SCAN SHIFT FAIL chain \d+", line)}
    reported = [line for line in lines if re.match(r"chain \d+: length \d+, \d+ bits checked", line)]
    if len(reported) != len(lengths) or any("FAIL:" in line for line in lines):
        print(result.stderr[-2000:])
        fail("the simulation did not report on every chain")
    if arguments.break_chain:
        if failed == {0}:
            print("SCAN SHIFT CHECK: the broken chain was caught")
            return
        if 0 not in failed:
            fail("the broken chain was not caught")
        fail(f"chains {sorted(failed - {0})} failed besides the broken chain 0")
    if failed or result.returncode != 0 or "SCAN SHIFT PASS" not in lines:
        print(result.stderr[-2000:])
        fail("the shifted pattern did not arrive intact")


if __name__ == "__main__":
    main()

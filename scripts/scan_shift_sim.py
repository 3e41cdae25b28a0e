#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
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


def parse_netlist(text, top):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        fail(f"module {top} is not in the netlist")
    body = match.group(1)

    inputs = set()
    instances = {}
    aliases = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith("("):
            continue
        head = statement.split()[0]
        if head in ("input", "output", "inout"):
            declared = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
            for name in declared.group(5).split(","):
                name = net_name(name)
                if declared.group(2):
                    high, low = int(declared.group(3)), int(declared.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        if head == "input":
                            inputs.add(f"{name}[{bit}]")
                elif head == "input":
                    inputs.add(name)
            continue
        if head in ("wire", "reg", "supply0", "supply1"):
            continue
        if head == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            aliases[net_name(left)] = net_name(right)
            continue
        instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not instance:
            fail(f"unparsed netlist statement: {statement[:120]}")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", instance.group(3), re.S):
            if net:
                pins[pin] = net_name(net)
        instances[net_name(instance.group(2))] = (instance.group(1), pins)
    return inputs, instances, aliases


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


def trace_clock(pins_of, drivers, inputs, aliases, start, owner):
    net = start
    for _ in range(64):
        net = aliases.get(net, net)
        if net in inputs:
            return net
        if net not in drivers:
            fail(f"clock of {owner} ends at undriven net {net}")
        inst, _pin = drivers[net]
        cell, pins = pins_of[inst]
        if cell.startswith("ICG"):
            net = pins["CLK"]
        elif re.match(r"(BUF|HB|CKINV|INV)", cell):
            net = pins["A"]
        else:
            fail(f"clock of {owner} passes through {inst} ({cell})")
    fail(f"clock of {owner} is deeper than 64 cells")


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
    parser.add_argument("--work", required=True)
    parser.add_argument("--chains", default="clk,cfg_clk", help="clock of chain 0, chain 1")
    parser.add_argument("--break-chain", action="store_true",
                        help="shorten chain 0 by one flop and pass only if the shift test catches it")
    parser.add_argument("--jobs", type=int, default=6)
    arguments = parser.parse_args()

    for tool in ("yosys", "verilator"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on PATH")
    netlist = Path(arguments.netlist)
    if not netlist.exists():
        fail(f"netlist {netlist} does not exist")
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    text = netlist.read_text()
    inputs, instances, aliases = parse_netlist(text, arguments.top)
    cells = {cell for cell, _pins in instances.values()}
    model_files = build_models(work, cells) + MACRO_MODELS
    outputs = cell_outputs(model_files)

    # Taps, fill and decaps have no function, and only an empty module is needed
    physical = sorted({cell for cell, pins in instances.values() if not pins and cell not in outputs})
    if physical:
        stubs = work / "physical_cells.v"
        stubs.write_text("".join(f"module {cell} ();\nendmodule\n" for cell in physical))
        model_files.append(stubs)
        outputs.update({cell: set() for cell in physical})
    missing = sorted(cell for cell in cells if cell not in outputs)
    if missing:
        fail(f"no model for {', '.join(missing[:10])}")

    drivers = {}
    for inst, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in outputs[cell]:
                drivers[net] = (inst, pin)

    # FLOPS BY CLOCK
    clocks = arguments.chains.split(",")
    scan_flops = {}
    for inst, (cell, pins) in instances.items():
        if re.match(r"(DFF|DHL|DLL|ASYNC)", cell):
            fail(f"{inst} is a plain {cell} and on no chain")
        if "SI" not in pins or "SE" not in pins:
            continue
        root = trace_clock(instances, drivers, inputs, aliases, pins["CLK"], inst)
        if root not in clocks:
            fail(f"scan flop {inst} is clocked from {root}, which has no chain")
        scan_flops[inst] = root
    lengths = [sum(1 for root in scan_flops.values() if root == clock) for clock in clocks]
    for chain, (clock, length) in enumerate(zip(clocks, lengths)):
        print(f"chain {chain}: {length} scan flops clocked from {clock}")
        if length == 0:
            fail(f"no scan flops on clock {clock}")

    if arguments.break_chain:
        text = break_chain(text, instances, drivers, scan_flops, clocks[0])
    design = work / "netlist.v"
    design.write_text(text)

    # BUILD AND RUN
    build = work / "obj_dir"
    command = ["verilator", "--binary", "--timing", "-j", str(arguments.jobs), "--top-module", "scan_shift_tb",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-PINMISSING",
               "--x-assign", "unique", "--x-initial", "unique", "-Mdir", str(build), "-o", "scan_shift",
               str(TESTBENCH), str(design)] + [str(path) for path in model_files]
    result = subprocess.run(command, capture_output=True, text=True)
    (work / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stderr[-3000:])
        fail("Verilator could not build the testbench")

    plusargs = [f"+chain{chain}_length={length}" for chain, length in enumerate(lengths)]
    result = subprocess.run([str(build / "scan_shift"), *plusargs, "+verilator+rand+reset+2", "+verilator+seed+7"],
                            capture_output=True, text=True, timeout=1800)
    (work / "run.log").write_text(result.stdout + result.stderr)
    print(result.stdout.strip())
    lines = [line.strip() for line in result.stdout.splitlines()]
    passed = result.returncode == 0 and "SCAN SHIFT PASS" in lines and not any("FAIL" in line for line in lines)
    if arguments.break_chain:
        if "SCAN SHIFT FAIL chain 0" in lines:
            print("SCAN SHIFT CHECK: the broken chain was caught")
            return
        fail("the broken chain was not caught")
    if not passed:
        print(result.stderr[-2000:])
        fail("the shifted pattern did not arrive intact")

if __name__ == "__main__":
    main()

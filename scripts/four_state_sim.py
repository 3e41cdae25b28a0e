#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

from scan_shift_sim import CLOCK_GATE_MODEL, KIT_LIBS, LIB_FILES

ROOT = Path(__file__).resolve().parent.parent
TESTBENCH = ROOT / "tb/four_state_tb.sv"
MACRO_MODEL = ROOT / "rtl/models/fakeregfile_64x64.v"
DESCRIPTIONS = {"pompeii_rf": ROOT / "design.json", "rf_cluster": ROOT / "designs/rf_cluster.json"}

# OUTPUT TABLE
# Control outputs must be known in every checked cycle. A data bus is checked element by element
# and only while the element's qualifier is high, because the Pompeii-RF interface (sections
# Operation flow and Partition ports) gives a meaning to these values only then.
CONTROL_OUTPUTS = {
    "pompeii_rf": ["stall", "opnd_valid", "cfg_out", "scan_out"],
    "rf_cluster": ["opnd_valid", "miss_valid", "stall_req", "idle", "bcast_out_valid", "cfg_out",
                   "scan_out"],
}

# Bus, bits per element, qualifier with one bit per element
DATA_OUTPUTS = {
    "pompeii_rf": [
        ("opnd_data",      128, "opnd_valid"),
    ],
    "rf_cluster": [
        ("opnd_data",      128, "opnd_valid"),
        ("miss_tag",         9, "miss_valid"),
        ("miss_group",       4, "miss_valid"),
        ("miss_src",         2, "miss_valid"),
        ("bcast_out_tag",    9, "bcast_out_valid"),
        ("bcast_out_data",  64, "bcast_out_valid"),
        ("slice_data",      64, "slice_expected"),  # the port was granted two cycles earlier
    ],
}

# BAD CASE
# The copy keeps the operand stages' valid bits out of reset, so opnd_valid starts unknown
DROP_RESET_MODULE = "rtl/cluster_operand_pipe.sv"
DROP_RESET_LINE = "      stage_valid_next = '0;\n"
DROP_RESET_TEXT = """`ifdef FOUR_STATE_DROP_RESET
      stage_valid_next = stage_valid_q;
`else
      stage_valid_next = '0;
`endif
"""

# Icarus widens the sensitivity of these processes to the whole vector, which changes no value
BENIGN_NOTE = re.compile(r"sorry: constant selects in always_\* processes are not fully supported")


def cannot_run(message):
    print(f"four_state cannot run: {message}")
    sys.exit(2)


def write_checks(design, path):
    lines = ["// Written by scripts/four_state_sim.py from its output table", "",
             "task automatic check_outputs();"]
    for name in CONTROL_OUTPUTS[design]:
        lines.append(f'  if ($isunknown({name})) report_unknown("{name}", $sformatf("%b", {name}));')
    for name, width, qualifier in DATA_OUTPUTS[design]:
        element = f"{name}[{width}*i +: {width}]"
        lines += [
            f"  for (int i = 0; i < $bits({name}) / {width}; i++) begin",
            f"    if ({qualifier}[i] === 1'b1 && $isunknown({element})) begin",
            f'      report_unknown($sformatf("{name}[%0d +: {width}] while {qualifier}[%0d] is high", '
            f'{width}*i, i), $sformatf("%h", {element}));',
            "    end",
            "  end",
        ]
    lines.append("endtask")
    path.write_text("\n".join(lines) + "\n")


def rtl_files(design, work, drop_reset):
    description = json.loads(DESCRIPTIONS[design].read_text())
    files = [ROOT / name for name in description["files"]]
    missing = [str(path) for path in files if not path.exists()]
    if missing:
        cannot_run(f"missing RTL {', '.join(missing)}")
    if drop_reset:
        original = ROOT / DROP_RESET_MODULE
        text = original.read_text()
        if text.count(DROP_RESET_LINE) != 1:
            cannot_run(f"the reset line of the bad case is not found exactly once in {DROP_RESET_MODULE}")
        copy = work / original.name
        copy.write_text(text.replace(DROP_RESET_LINE, DROP_RESET_TEXT))
        files = [copy if path == original else path for path in files]

    gates = work / "clock_gates.v"
    cells = set()
    for path in files:
        cells.update(re.findall(r"\b(ICG\w+_ASAP7_75t_\w+)\s+\w+\s*\(", path.read_text()))
    gates.write_text("".join(CLOCK_GATE_MODEL.format(name=cell) for cell in sorted(cells)))
    return files + [gates]


def netlist_files(netlist, work):
    if not netlist.exists():
        cannot_run(f"netlist {netlist} does not exist")
    if shutil.which("yosys") is None:
        cannot_run("yosys is not on PATH")
    text = netlist.read_text()
    cells = set(re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M))
    cells -= {"module", "macromodule"}

    # Cell models from the kit's typical Liberty, as the scan shift test builds them
    models = work / "cells.v"
    libraries = []
    for vt in ("LVT", "RVT", "SLVT"):
        for pattern in LIB_FILES:
            path = KIT_LIBS / pattern.format(vt=vt)
            if not path.exists():
                cannot_run(f"missing Liberty file {path}")
            libraries.append(path)
    script = "; ".join([f"read_liberty -ignore_miss_func {path}" for path in libraries] +
                       [f"write_verilog -noattr {models}"])
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0 or not models.exists():
        print(result.stderr[-2000:])
        cannot_run("yosys could not write the cell models")
    known = set(re.findall(r"^module\s+(\w+)", models.read_text(), re.M)) | {"fakeregfile_64x64"}

    # The kit's clock gate is a state table, and tap, fill and decap cells have no function
    extra = work / "extra_cells.v"
    lines = []
    for cell in sorted(cells - known):
        if cell.startswith("ICG"):
            lines.append(CLOCK_GATE_MODEL.format(name=cell))
        elif re.match(r"(TAPCELL|FILLER|DECAP)", cell):
            lines.append(f"module {cell} ();\nendmodule\n")
        else:
            cannot_run(f"no model for cell {cell}")
    extra.write_text("".join(lines))
    return [netlist, models, extra]


def main():
    parser = argparse.ArgumentParser(description="Reset and idle simulation with no unknown control output")
    parser.add_argument("--design", choices=sorted(DESCRIPTIONS), required=True)
    parser.add_argument("--netlist", type=Path, help="gate-level rf_cluster in place of its RTL")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--drop-reset", action="store_true",
                        help="simulate a copy of the operand stages whose valid bits take no reset")
    arguments = parser.parse_args()

    if arguments.netlist and arguments.design != "rf_cluster":
        cannot_run("a netlist is simulated for rf_cluster only")
    if arguments.netlist and arguments.drop_reset:
        cannot_run("the bad case changes the RTL, not a netlist")
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            cannot_run(f"{tool} is not on PATH")
    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)

    if arguments.netlist:
        view = "netlist"
        sources = netlist_files(arguments.netlist.resolve(), work)
    else:
        view = "rtl"
        sources = rtl_files(arguments.design, work, arguments.drop_reset)
    if arguments.drop_reset:
        view = "rtl_drop_reset"
    write_checks(arguments.design, work / "four_state_checks.svh")

    # BUILD
    command = ["iverilog", "-g2012", "-s", "four_state_tb", "-o", str(work / "four_state.vvp"),
               "-I", str(work)]
    if arguments.design == "rf_cluster":
        command.append("-DFOUR_STATE_CLUSTER")
    if arguments.drop_reset:
        command.append("-DFOUR_STATE_DROP_RESET")
    command += [str(TESTBENCH), str(MACRO_MODEL)] + [str(path) for path in sources]
    result = subprocess.run(command, capture_output=True, text=True)
    log = result.stdout + result.stderr
    (work / "build.log").write_text(" ".join(command) + "\n" + log)
    notes = [line for line in log.splitlines() if "sorry:" in line and not BENIGN_NOTE.search(line)]
    if result.returncode != 0:
        print(log[-3000:])
        cannot_run("iverilog could not build the testbench")
    if notes:
        print("\n".join(notes[:20]))
        cannot_run("iverilog does not support a construct of the design")

    # RUN
    try:
        result = subprocess.run(["vvp", "-n", str(work / "four_state.vvp")], capture_output=True,
                                text=True, timeout=1800, cwd=work)
    except subprocess.TimeoutExpired:
        cannot_run("the simulation ran out of time")
    (work / "run.log").write_text(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    for line in lines:
        if line.startswith("UNKNOWN"):
            print(line)
    verdict = [line for line in lines if line.startswith("FOUR STATE ")]
    checked = re.search(r"(\d+) checked cycles", verdict[-1]) if verdict else None
    if result.returncode != 0 or not verdict or not checked:
        print(result.stdout[-2000:], result.stderr[-2000:])
        cannot_run("the simulation ended without a verdict")

    # A run that delivered nothing has not shown the outputs in use
    activity = [line for line in lines if line.startswith("ACTIVITY ")]
    delivered = re.search(r"(\d+) deliveries", activity[-1]) if activity else None
    if not delivered or int(delivered.group(1)) == 0:
        cannot_run("the traffic delivered no operand")
    print(activity[-1].lower())

    unknown = re.search(r"(\d+) unknown outputs", verdict[-1])
    count = int(unknown.group(1)) if unknown else 0
    print(f"four_state {arguments.design} {view} {count} unknown outputs ({checked.group(1)} cycles checked)")
    sys.exit(0 if verdict[-1].startswith("FOUR STATE PASS") else 1)


if __name__ == "__main__":
    main()

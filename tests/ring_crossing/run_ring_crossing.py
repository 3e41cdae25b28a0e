#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
TESTBENCH = Path(__file__).resolve().with_name("ring_crossing_tb.sv")
KIT_CELLS = (Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
             / "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")
RUN_SECONDS = 120

# PLANTED FAULT
# The reload copy after a core reset is taken at the third edge, from fields sampled at the first
PLANT_MODULE = "rf_ring_copy.sv"
PLANT_TEXT = "      reload_q      <= 3'b100;\n"
PLANT_FAULT = "      reload_q      <= 3'b010;\n"

# Notes that change no value: the kit's timing paths, which Icarus drops with the specify blocks,
# and processes whose sensitivity Icarus widens to a whole vector
BENIGN_NOTES = [
    re.compile(r"sorry: ifnone with an edge-sensitive path is not supported"),
    re.compile(r"sorry: constant selects in always_\* processes are not fully supported"),
]


def cannot_run(message):
    print(f"ring crossing cannot run: {message}")
    sys.exit(2)


def source_files(rtl, design, work, plant):
    if not design.exists():
        cannot_run(f"missing file list {design}")
    names = [Path(name).name for name in json.loads(design.read_text())["files"]]
    files = [rtl / name for name in names]
    missing = [str(path) for path in files if not path.exists()]
    if missing:
        cannot_run(f"missing RTL {', '.join(missing)}")
    if not plant:
        return files

    original = rtl / PLANT_MODULE
    if original not in files:
        cannot_run(f"{PLANT_MODULE} is not in the file list, so the fault cannot be planted")
    text = original.read_text()
    if text.count(PLANT_TEXT) != 1:
        cannot_run(f"the reload reset line is not found exactly once in {PLANT_MODULE}")
    copy_dir = work / "rtl"
    copy_dir.mkdir(parents=True, exist_ok=True)
    for path in files:
        shutil.copy(path, copy_dir / path.name)
    (copy_dir / PLANT_MODULE).write_text(text.replace(PLANT_TEXT, PLANT_FAULT))
    return [copy_dir / name for name in names]


def main():
    parser = argparse.ArgumentParser(description="Ring fields crossing into the core clock at the end of a core reset")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl")
    parser.add_argument("--design", type=Path, default=ROOT / "design.json", help="JSON file with the RTL file list")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--plant", action="store_true", help="simulate a copy of the RTL with the reload taken too early")
    arguments = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            cannot_run(f"{tool} is not on PATH")
    if not KIT_CELLS.exists():
        cannot_run(f"missing cell models {KIT_CELLS}")
    work = arguments.work.resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    sources = source_files(arguments.rtl.resolve(), arguments.design.resolve(), work, arguments.plant)

    # BUILD
    # The testbench comes first, so that its time scale also covers the RTL, which sets none.
    image = work / "ring_crossing.vvp"
    command = ["iverilog", "-g2012", "-s", "ring_crossing_tb", "-o", str(image), str(TESTBENCH)]
    command += [str(path) for path in sources] + [str(KIT_CELLS)]
    result = subprocess.run(command, capture_output=True, text=True)
    log = result.stdout + result.stderr
    (work / "build.log").write_text(" ".join(command) + "\n" + log)
    notes = [line for line in log.splitlines()
             if "sorry:" in line and not any(note.search(line) for note in BENIGN_NOTES)]
    if result.returncode != 0 or not image.exists():
        print(log[-3000:])
        cannot_run("iverilog could not build the testbench")
    if notes:
        print("\n".join(notes[:20]))
        cannot_run("iverilog does not support a construct of the design")

    # RUN
    try:
        result = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True,
                                timeout=RUN_SECONDS, cwd=work)
    except subprocess.TimeoutExpired:
        cannot_run(f"the simulation ran longer than {RUN_SECONDS} s")
    output = result.stdout + result.stderr
    (work / "run.log").write_text(output)
    print(result.stdout, end="")
    lines = [line for line in result.stdout.splitlines() if line.startswith("RING CROSSING")]
    verdict = lines[-1] if lines else ""
    if result.returncode == 0 and verdict == "RING CROSSING PASS":
        sys.exit(0)
    if result.returncode != 0 and verdict.startswith("RING CROSSING FAIL ("):
        sys.exit(1)
    print(output[-2000:])
    cannot_run(f"the simulation ended with exit {result.returncode} and no verdict")


if __name__ == "__main__":
    main()

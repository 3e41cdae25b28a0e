#!/usr/bin/env python3
import argparse
import concurrent.futures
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

# PLANTED FAULTS
# Each is simulated on its own copy of the RTL, and each must be rejected.
PLANTS = {
    # reload after a core reset taken at the third edge, from fields sampled at the first
    "early-reload": ("rf_ring_copy.sv",
                     "      reload_q      <= 3'b100;\n",
                     "      reload_q      <= 3'b010;\n"),
    # no reload after a restart, so two updates while stopped are lost
    "no-restart-reload": ("cluster_ring.sv",
                          "    .restart       (rc_flush),\n",
                          "    .restart       (1'b0),\n"),
}

# Notes that change no value: the kit's timing paths, which Icarus drops with the specify blocks,
# and processes whose sensitivity Icarus widens to a whole vector
BENIGN_NOTES = [
    re.compile(r"sorry: ifnone with an edge-sensitive path is not supported"),
    re.compile(r"sorry: constant selects in always_\* processes are not fully supported"),
]


class CannotRun(Exception):
    pass


def cannot_run(message):
    raise CannotRun(message)


def source_files(rtl, design, work, plant):
    if not design.exists():
        cannot_run(f"missing file list {design}")
    names = [Path(name).name for name in json.loads(design.read_text())["files"]]
    files = [rtl / name for name in names]
    missing = [str(path) for path in files if not path.exists()]
    if missing:
        cannot_run(f"missing RTL {', '.join(missing)}")
    if plant is None:
        return files

    module, line, fault = PLANTS[plant]
    original = rtl / module
    if original not in files:
        cannot_run(f"{module} is not in the file list, so the fault cannot be planted")
    text = original.read_text()
    if text.count(line) != 1:
        cannot_run(f"the line {line.strip()!r} is not found exactly once in {module}")
    copy_dir = work / "rtl"
    copy_dir.mkdir(parents=True, exist_ok=True)
    for path in files:
        shutil.copy(path, copy_dir / path.name)
    (copy_dir / module).write_text(text.replace(line, fault))
    return [copy_dir / name for name in names]


# Exit status 0 for a pass and 1 for a rejection, with what the simulation printed
def simulate(rtl, design, work, plant):
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    sources = source_files(rtl, design, work, plant)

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
        cannot_run(f"iverilog could not build the testbench, see {work / 'build.log'}")
    if notes:
        cannot_run("iverilog does not support a construct of the design: " + "; ".join(notes[:5]))

    # RUN
    try:
        result = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True,
                                timeout=RUN_SECONDS, cwd=work)
    except subprocess.TimeoutExpired:
        cannot_run(f"the simulation ran longer than {RUN_SECONDS} s")
    output = result.stdout + result.stderr
    (work / "run.log").write_text(output)
    lines = [line for line in result.stdout.splitlines() if line.startswith("RING CROSSING")]
    verdict = lines[-1] if lines else ""
    if result.returncode == 0 and verdict == "RING CROSSING PASS":
        return 0, result.stdout
    if result.returncode != 0 and verdict.startswith("RING CROSSING FAIL ("):
        return 1, result.stdout
    cannot_run(f"the simulation ended with exit {result.returncode} and no verdict, see {work / 'run.log'}")


def main():
    parser = argparse.ArgumentParser(description="Ring fields crossing into the core clock at the end of a core reset "
                                                 "and at the restart of a stopped partition")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl")
    parser.add_argument("--design", type=Path, default=ROOT / "design.json", help="JSON file with the RTL file list")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--plant", action="store_true",
                        help="simulate one copy of the RTL for each planted fault; exit 0 only if every copy is rejected")
    arguments = parser.parse_args()

    try:
        for tool in ("iverilog", "vvp"):
            if shutil.which(tool) is None:
                cannot_run(f"{tool} is not on PATH")
        if not KIT_CELLS.exists():
            cannot_run(f"missing cell models {KIT_CELLS}")
        rtl = arguments.rtl.resolve()
        design = arguments.design.resolve()
        work = arguments.work.resolve()

        if not arguments.plant:
            status, output = simulate(rtl, design, work, None)
            print(output, end="")
            sys.exit(status)

        # Two planted copies at a time, each in its own folder
        if work.exists():
            shutil.rmtree(work)
        with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
            runs = {name: pool.submit(simulate, rtl, design, work / name, name) for name in PLANTS}
            outcomes = {name: run.result() for name, run in runs.items()}
    except CannotRun as error:
        print(f"ring crossing cannot run: {error}")
        sys.exit(2)

    missed = []
    for name, (status, output) in outcomes.items():
        failing = [line for line in output.splitlines() if line.startswith("RING CROSSING FAIL")]
        if status == 1:
            print(f"planted fault {name}: rejected")
            for line in failing[:2] + failing[-1:]:
                print(f"  {line}")
        else:
            print(f"planted fault {name}: NOT rejected, the testbench passes on it")
            missed.append(name)
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent

# Link messages that mean a cell or pin of the netlist was not found
LINK_FAULTS = {
    "STA-0198": "a module is missing and became a black box",
    "STA-0201": "an instance connects a pin that its cell lacks",
    "ORD-2013": "an instance has no LEF master",
}


def main():
    parser = argparse.ArgumentParser(description="The partition's hand-off views read as the top's flow and sign-off read them")
    parser.add_argument("--views", required=True)
    parser.add_argument("--netlist", required=True, help="the top's netlist to link")
    parser.add_argument("--flow-lef", required=True, help="the top flow's copy of the LEF (scripts/flow_lef.py)")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lefs", nargs="+", required=True)
    parser.add_argument("--liberty-slow", required=True)
    parser.add_argument("--liberty-typical", required=True)
    parser.add_argument("--liberty-fast", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    environment = dict(os.environ)
    environment.update({
        "HANDOFF_VIEWS": arguments.views,
        "HANDOFF_NETLIST": arguments.netlist,
        "HANDOFF_FLOW_LEF": arguments.flow_lef,
        "HANDOFF_TECH_LEF": arguments.tech_lef,
        "HANDOFF_CELL_LEFS": " ".join(arguments.cell_lefs),
        "HANDOFF_LIBERTY_SLOW": arguments.liberty_slow,
        "HANDOFF_LIBERTY_TYPICAL": arguments.liberty_typical,
        "HANDOFF_LIBERTY_FAST": arguments.liberty_fast,
    })
    command = ["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(arguments.threads),
               str(ROOT / "scripts" / "handoff" / "read_views.tcl")]
    Path(arguments.log).parent.mkdir(parents=True, exist_ok=True)
    with open(arguments.log, "w") as log:
        try:
            code = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment, cwd=ROOT,
                                  timeout=3600).returncode
        except (FileNotFoundError, subprocess.TimeoutExpired) as error:
            print(f"read_views: ERROR: {error}")
            print("READ INCOMPLETE")
            return 2
    lines = [line.rstrip("\n") for line in open(arguments.log, errors="replace")]

    faults = [line.split("FAULT: ", 1)[1] for line in lines if "read views: FAULT: " in line]
    views = str(Path(arguments.views).resolve())
    for line in lines:
        match = re.search(r"\[(WARNING|ERROR) (\w+-\d+)\]", line)
        if not match:
            continue
        if match.group(2) in LINK_FAULTS:
            faults.append(f"{LINK_FAULTS[match.group(2)]}: {line}")
        elif views in line or (match.group(1) == "ERROR" and "read views" not in line):
            faults.append(line)
    for line in lines:
        if line.startswith("read views:") and "FAULT" not in line:
            print(line)
    for fault in faults[:20]:
        print(f"read_views: {fault}")
    if len(faults) > 20:
        print(f"read_views: {len(faults) - 20} more faults")

    if code != 0 and not faults:
        print(f"read_views: ERROR: openroad exited {code}, log {arguments.log}")
        print("READ INCOMPLETE")
        return 2
    if faults:
        print(f"READ FAIL: {arguments.netlist} against {arguments.views}, {len(faults)} faults, log {arguments.log}")
        return 1
    print(f"READ PASS: LEF, its flow copy and Liberty at three corners read, {arguments.netlist} linked")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import math
import os
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
SCRIPT = ROOT / "scripts" / "handoff" / "boundary_timing.tcl"
KIT_CORNERS = {"SS": "slow", "FF": "fast"}

# flat_timing.tcl reads a SPEF into each partition. With the model there is nothing to annotate,
# but read_spef wants at least one net: this one is found nowhere, which sta only warns about.
EMPTY_SPEF = """*SPEF "ieee 1481-1999"
*DESIGN "rf_cluster"
*DATE ""
*VENDOR ""
*PROGRAM ""
*VERSION ""
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
*L_UNIT 1 HENRY

*D_NET partition_is_a_model 0
*END
"""


def parse_arguments():
    parser = argparse.ArgumentParser(
        description="Timing of pompeii_rf with the partition's hand-off Liberty against flat timing of both netlists")
    parser.add_argument("--views", required=True, help="the hand-off folder, with rf_cluster/ and pompeii_rf/")
    parser.add_argument("--margin", type=float, required=True, help="ps by which a slack may differ")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"], choices=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"], choices=["SS", "FF"])
    parser.add_argument("--model-extra", default="", help="Tcl read after the model run's constraints")
    parser.add_argument("--unannotated-limit", type=int, default=10)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds per session")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def run_session(arguments, side, mode, corner):
    views = Path(arguments.views).resolve()
    out = Path(arguments.out).resolve()
    name = f"{side}_{mode}_{corner}"
    model = side == "model"
    word = KIT_CORNERS[corner]
    environment = dict(os.environ)
    environment.update({
        "FLAT_MODE": mode,
        "FLAT_CORNER": corner,
        "FLAT_SDC": str(views / "pompeii_rf" / f"pompeii_rf_{mode}.sdc"),
        "FLAT_TOP_NETLIST": str(views / "pompeii_rf" / "pompeii_rf.v"),
        "FLAT_CLUSTER_NETLIST": str(out / "no_modules.v" if model else views / "pompeii_rf" / "rf_cluster.v"),
        "FLAT_TOP_SPEF": str(views / "pompeii_rf" / f"pompeii_rf_{word}.spef"),
        "FLAT_CLUSTER_SPEF": str(out / "no_nets.spef" if model else views / "pompeii_rf" / f"rf_cluster_{word}.spef"),
        "FLAT_TRIAL": "0",
        "FLAT_UNANNOTATED_LIMIT": str(arguments.unannotated_limit),
        "FLAT_PATHS": "1",
        "HANDOFF_MODEL_LIBERTY": str(views / "rf_cluster" / f"rf_cluster_{word}.lib") if model else "",
        "HANDOFF_TIMING_EXTRA": str(Path(arguments.model_extra).resolve()) if model and arguments.model_extra else "",
        "HANDOFF_SLACKS": str(out / f"{name}.slacks"),
    })
    log = out / f"{name}.log"
    (out / f"{name}.slacks").unlink(missing_ok=True)
    command = ["sta", "-threads", str(arguments.threads), "-no_init", "-exit", str(SCRIPT)]
    started = time.monotonic()
    problem = ""
    with open(log, "w") as output:
        try:
            code = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, env=environment, cwd=ROOT,
                                  timeout=arguments.timeout).returncode
            if code != 0:
                problem = f"sta exited {code}"
        except FileNotFoundError:
            problem = "sta is not on the PATH"
        except subprocess.TimeoutExpired:
            problem = f"timed out after {arguments.timeout} s"
    if not problem and not (out / f"{name}.slacks").exists():
        problem = "no slacks written"
    if problem:
        lines = [line.rstrip() for line in open(log, errors="replace")]
        tail = [line for line in lines if "ERROR" in line or line.startswith("Error")][-3:]
        problem += "".join(f"\n    {line}" for line in tail) + f"\n    log {log}"
    print(f"compare_timing: {name} took {time.monotonic() - started:.0f} s" + (f": {problem}" if problem else ""),
          flush=True)
    return name, problem


def read_slacks(path):
    slacks = {}
    for line in open(path):
        kind, name, setup, hold = line.split()
        slacks[(kind, name)] = (float(setup), float(hold))
    return slacks


def compare(flat, model, margin):
    """Per item and check, the model's slack less the flat one"""
    faults, notes = [], []
    differences = {"setup": [], "hold": []}
    for key in sorted(set(flat) | set(model)):
        kind, name = key
        # An item of one run alone counts only where that run times it
        for run, other, label in ((flat, model, "model"), (model, flat, "flat")):
            if key not in other and not all(map(math.isinf, run[key])):
                faults.append((math.inf, f"{kind} {name} is timed but missing from the {label} run"))
        if key not in model or key not in flat:
            continue
        for index, check in enumerate(("setup", "hold")):
            ours, theirs = model[key][index], flat[key][index]
            if math.isinf(ours) and math.isinf(theirs):
                continue
            if math.isinf(ours):
                faults.append((math.inf, f"{check} at {kind} {name}: {theirs:.1f} ps flat, untimed with the model"))
            elif math.isinf(theirs):
                notes.append(f"{check} at {kind} {name}: {ours:.1f} ps with the model, untimed flat")
            else:
                difference = ours - theirs
                differences[check].append((difference, kind, name, theirs, ours))
                if abs(difference) > margin:
                    faults.append((abs(difference), f"{check} at {kind} {name}: {theirs:.1f} ps flat, {ours:.1f} ps "
                                                    f"with the model ({difference:+.1f})"))
    return [text for _, text in sorted(faults, key=lambda fault: -fault[0])], notes, differences


def main():
    arguments = parse_arguments()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "no_modules.v").write_text("// the partition is linked as its Liberty model\n")
    (out / "no_nets.spef").write_text(EMPTY_SPEF)
    for name in ("rf_cluster/rf_cluster_slow.lib", "rf_cluster/rf_cluster_fast.lib", "pompeii_rf/pompeii_rf.v"):
        if not (Path(arguments.views) / name).exists():
            print(f"compare_timing: ERROR: {Path(arguments.views) / name} is missing")
            return 2

    sessions = [(side, mode, corner) for mode in arguments.modes for corner in arguments.corners
                for side in ("flat", "model")]
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda session: run_session(arguments, *session), sessions))
    problems = [(name, problem) for name, problem in results if problem]
    if problems:
        for name, problem in problems:
            print(f"compare_timing: ERROR: {name}: {problem}")
        print("compare_timing: INCOMPLETE")
        return 2

    print()
    print(f"{'mode':6} {'corner':6} {'items':>6} {'setup diff':>22} {'hold diff':>22} {'faults':>7} {'notes':>6}")
    failed = False
    for mode in arguments.modes:
        for corner in arguments.corners:
            flat = read_slacks(out / f"flat_{mode}_{corner}.slacks")
            model = read_slacks(out / f"model_{mode}_{corner}.slacks")
            faults, notes, differences = compare(flat, model, arguments.margin)
            spans = []
            for check in ("setup", "hold"):
                values = [entry[0] for entry in differences[check]]
                spans.append(f"{min(values):+.1f} to {max(values):+.1f}" if values else "none")
            print(f"{mode:6} {corner:6} {len(flat):6} {spans[0]:>22} {spans[1]:>22} {len(faults):7} {len(notes):6}")
            for check in ("setup", "hold"):
                if differences[check]:
                    difference, kind, name, theirs, ours = max(differences[check], key=lambda entry: abs(entry[0]))
                    print(f"    largest {check} difference: {kind} {name}, {theirs:.1f} ps flat, {ours:.1f} ps with "
                          f"the model")
            for fault in faults[:8]:
                print(f"    {fault}")
            if len(faults) > 8:
                print(f"    {len(faults) - 8} more faults")
            for note in notes[:3]:
                print(f"    note: {note}")
            if not differences["setup"] or not differences["hold"]:
                faults.append("no slack was compared")
                print("    no setup or no hold slack was compared")
            failed = failed or bool(faults)
    print(f"differences are the model's slack less the flat one, in ps; margin {arguments.margin:g} ps")
    if failed:
        print("compare_timing: FAIL")
        return 1
    print("compare_timing: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

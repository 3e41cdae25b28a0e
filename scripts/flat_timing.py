#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "flat_timing.tcl"
TRIAL = "TRIAL, no parasitics: "
EXIT_CODES = {"PASS": 0, "FAIL": 1, "INCOMPLETE": 2}


def parse_arguments():
    parser = argparse.ArgumentParser(description="Flat timing of pompeii_rf with its six rf_cluster copies")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--cluster-netlist", required=True)
    parser.add_argument("--top-spef", default="")
    parser.add_argument("--cluster-spef", default="")
    parser.add_argument("--func-sdc", default=str(ROOT / "constraints" / "pompeii_rf_func.sdc"))
    parser.add_argument("--shift-sdc", default=str(ROOT / "constraints" / "pompeii_rf_shift.sdc"))
    parser.add_argument("--modes", nargs="+", default=["func", "shift"], choices=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"], choices=["SS", "FF"])
    parser.add_argument("--trial", action="store_true",
                        help="synthesized netlists without parasitics, for development only")
    parser.add_argument("--unannotated-limit", type=int, default=10)
    parser.add_argument("--paths", type=int, default=3)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds per session")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def say(arguments, text):
    prefix = TRIAL if arguments.trial else ""
    for line in text.splitlines() or [""]:
        print(prefix + line, flush=True)


def run_session(arguments, mode, corner):
    log = Path(arguments.out) / f"{mode}_{corner}.log"
    environment = dict(os.environ)
    environment.update({
        "FLAT_MODE": mode,
        "FLAT_CORNER": corner,
        "FLAT_SDC": arguments.func_sdc if mode == "func" else arguments.shift_sdc,
        "FLAT_TOP_NETLIST": arguments.top_netlist,
        "FLAT_CLUSTER_NETLIST": arguments.cluster_netlist,
        "FLAT_TOP_SPEF": arguments.top_spef,
        "FLAT_CLUSTER_SPEF": arguments.cluster_spef,
        "FLAT_TRIAL": "1" if arguments.trial else "0",
        "FLAT_UNANNOTATED_LIMIT": str(arguments.unannotated_limit),
        "FLAT_PATHS": str(arguments.paths),
    })
    command = ["sta", "-threads", str(arguments.threads), "-no_init", "-exit", str(SCRIPT)]
    started = time.monotonic()
    problem = ""
    with open(log, "w") as output:
        try:
            process = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, env=environment,
                                     cwd=ROOT, timeout=arguments.timeout)
            code = process.returncode
        except FileNotFoundError:
            code, problem = None, "sta is not on the PATH"
        except subprocess.TimeoutExpired:
            code, problem = None, f"timed out after {arguments.timeout} s"
    seconds = time.monotonic() - started
    return mode, corner, code, problem, seconds, log


def judge(arguments, mode, corner, code, problem, seconds, log):
    tag = f"flat {mode} {corner}:"
    lines = [line.rstrip("\n") for line in open(log, errors="replace")]
    ours = [line for line in lines if tag in line]
    figures = {"setup": ("-", "-"), "hold": ("-", "-"), "unconstrained": "-"}
    result = None
    for line in ours:
        if arguments.trial and not line.startswith(TRIAL):
            problem = problem or f"a line without the trial mark: {line}"
        text = line.split(tag, 1)[1].strip()
        match = re.match(r"(setup|hold) WNS (\S+) ps TNS (\S+) ps", text)
        if match:
            figures[match.group(1)] = (match.group(2), match.group(3))
        match = re.match(r"unconstrained endpoints (\d+) of", text)
        if match:
            figures["unconstrained"] = match.group(1)
        match = re.match(r"RESULT (\S+)$", text)
        if match:
            result = match.group(1)
        say(arguments, line[len(TRIAL):] if line.startswith(TRIAL) else line)

    if problem:
        verdict = "INCOMPLETE"
    elif code is None or code < 0:
        verdict, problem = "INCOMPLETE", f"sta ended on signal {-code}" if code else "sta did not run"
    elif result not in EXIT_CODES:
        verdict, problem = "INCOMPLETE", f"sta exited {code} without a result line"
    elif EXIT_CODES[result] != code:
        verdict, problem = "INCOMPLETE", f"sta exited {code} after RESULT {result}"
    else:
        verdict = result
    warnings = {}
    for line in lines:
        match = re.match(r"Warning:? (\d+)", line)
        if match:
            warnings[match.group(1)] = warnings.get(match.group(1), 0) + 1
    if warnings:
        counted = ", ".join(f"{code} x{count}" for code, count in sorted(warnings.items()))
        say(arguments, f"{tag} sta warnings by number: {counted} (log {log})")

    if problem:
        say(arguments, f"{tag} ERROR: {problem} (log {log})")
        tail = [line for line in lines if line.startswith(("Error", "[ERROR"))][-3:]
        for line in tail:
            say(arguments, f"{tag} {line}")

    missed = []
    for check in ("setup", "hold"):
        worst = figures[check][0]
        if re.match(r"-\d", worst):
            missed.append(check)
    return {"mode": mode, "corner": corner, "verdict": verdict, "seconds": seconds,
            "figures": figures, "missed": missed}


def main():
    arguments = parse_arguments()
    Path(arguments.out).mkdir(parents=True, exist_ok=True)
    if not arguments.trial and not (arguments.top_spef and arguments.cluster_spef):
        say(arguments, "flat timing: ERROR: both SPEF files are needed outside a trial run")
        return 2

    sessions = [(mode, corner) for mode in arguments.modes for corner in arguments.corners]
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        finished = list(pool.map(lambda session: run_session(arguments, *session), sessions))
    results = [judge(arguments, *session) for session in finished]

    say(arguments, "")
    say(arguments, f"{'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>12} {'hold WNS':>10} "
                   f"{'hold TNS':>12} {'unconstr.':>10} {'time':>6}  result")
    for result in results:
        setup, hold = result["figures"]["setup"], result["figures"]["hold"]
        say(arguments, f"{result['mode']:6} {result['corner']:6} {setup[0]:>10} {setup[1]:>12} {hold[0]:>10} "
                       f"{hold[1]:>12} {result['figures']['unconstrained']:>10} {result['seconds']:>5.0f}s  "
                       f"{result['verdict']}")
    say(arguments, "slacks in ps")

    incomplete = [result for result in results if result["verdict"] == "INCOMPLETE"]
    failed = [result for result in results if result["verdict"] == "FAIL"]
    for result in failed:
        say(arguments, f"flat timing: {' and '.join(result['missed'])} missed in {result['mode']} {result['corner']}")
    if incomplete:
        names = ", ".join(f"{result['mode']} {result['corner']}" for result in incomplete)
        say(arguments, f"flat timing: INCOMPLETE ({names} could not be timed)")
        return 2
    if failed:
        say(arguments, "flat timing: FAIL")
        return 1
    say(arguments, "flat timing: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

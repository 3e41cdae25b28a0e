#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
try:
    from scan_shift_sim import CLOCK_GATE_MODEL, KIT_LIBS, LIB_FILES
except ImportError as error:
    print(f"POWER RATIOS CANNOT RUN: no cell model settings from the scan shift script ({error})")
    sys.exit(2)

HELPERS = ROOT / "scripts/power"
SS_LIB_FILES = [
    "asap7sc7p5t_AO_{vt}_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_{vt}_SS_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_{vt}_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_SIMPLE_{vt}_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib",
]
MACRO = "fakeregfile_64x64"
MACRO_LIBERTY = KIT_LIBS / f"{MACRO}.lib"
MACRO_MODEL = ROOT / f"rtl/models/{MACRO}.v"
TOP = "pompeii_rf"
CLUSTERS = 6
SCOPE = "power_activity/bench/dut/core"
MIN_ANNOTATED = 95.0

# Cases of the Pompeii-RF specification, section Clock gating and power targets
CASES = [
    ("full_load", "workload", None),
    ("idle", "idle", 0.15),
    ("two_clusters", "two_clusters", 0.45),
]


class CannotRun(Exception):
    pass


def say(text):
    print(text, flush=True)


def run_logged(command, log, timeout, env=None):
    started = time.monotonic()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, env=env)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{Path(command[0]).name} ran over {timeout} s, see {log}")
    return result.returncode, time.monotonic() - started


def tail(path, lines=20):
    text = Path(path).read_text(errors="replace").splitlines()
    return "\n".join(text[-lines:])


# NETLIST PORTS

def module_text(text, name):
    found = re.search(r"\bmodule\s+" + re.escape(name) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not found:
        raise CannotRun(f"module {name} is not in the netlist")
    return found.group(1)


def netlist_ports(text, name):
    ports = {}
    body = re.sub(r"\(\*.*?\*\)", "", module_text(text, name), flags=re.S)
    for statement in body.split(";"):
        declared = re.match(r"\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*\d+\s*:\s*\d+\s*\])?\s*(.*)$",
                            statement, re.S)
        if not declared:
            continue
        for port in declared.group(3).split(","):
            port = port.strip().lstrip("\\").strip()
            if port:
                ports[port] = (declared.group(1), (declared.group(2) or "").replace(" ", ""))
    return ports


def bench_ports(bench):
    text = bench.read_text()
    found = re.search(r"\b" + TOP + r"\s+dut\s*\((.*?)\);", text, re.S)
    if not found:
        raise CannotRun(f"the testbench has no {TOP} instance named dut")
    return re.findall(r"\.(\w+)\s*\(", found.group(1))


def write_wrapper(path, netlist_ports_found, connected):
    missing = [port for port in connected if port not in netlist_ports_found]
    if missing:
        raise CannotRun(f"the top netlist lacks the testbench ports {', '.join(missing)}")
    held = sorted(port for port, (direction, _) in netlist_ports_found.items()
                  if direction == "input" and port not in connected)
    lines = [f"module {TOP} ("]
    lines.append(",\n".join(f"  {netlist_ports_found[port][0]} wire {netlist_ports_found[port][1]} {port}".rstrip()
                            for port in connected))
    lines.append(");")
    lines.append(f"  {TOP}_netlist core (")
    pins = [f"    .{port} ({port})" for port in connected]
    pins += [f"    .{port} ('0)" for port in held]
    lines.append(",\n".join(pins))
    lines.append("  );")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")
    return held


# TRACED SIGNALS
# Power analysis needs the pins of the cells and the top-level ports, which the dump gives as the
# ports of each cell instance. Every other declaration is kept out of the trace to keep the build
# and the dump small. Instances must stay traced, because an untraced instance hides its ports too.

DECLARATIONS = ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri")


def declared_names(statement):
    statement = re.sub(r"^\s*\w+\s+(?:wire\s+|reg\s+)?(?:signed\s+)?(?:\[[^\]]*\]\s*)?", "", statement)
    return [name.strip().lstrip("\\").strip() for name in statement.split(",")]


def mark_tracing(text, traced_ports):
    pieces = []
    position = 0
    for module in re.finditer(r"\bmodule\s+(\S+?)\s*[(;].*?\bendmodule\b", text, re.S):
        pieces.append(text[position:module.start()])
        position = module.end()
        body = module.group(0)
        header = body.index(";") + 1
        pieces.append(body[:header])
        keep = traced_ports(module.group(1).lstrip("\\"))
        ports = set()
        tracing = True
        statements = body[header:].split(";")
        for statement in statements[:-1]:
            bare = re.sub(r"\(\*.*?\*\)", "", statement, flags=re.S).strip()
            head = bare.split(None, 1)[0] if bare else ""
            wanted = tracing
            if head in DECLARATIONS:
                names = declared_names(bare)
                if head in ("input", "output", "inout"):
                    ports.update(names)
                wanted = keep and all(name in ports for name in names)
            elif head and head != "assign":
                wanted = True
            if wanted != tracing:
                pieces.append("\n/* verilator tracing_on */" if wanted else "\n/* verilator tracing_off */")
                tracing = wanted
            pieces.append(statement + ";")
        if not tracing:
            pieces.append("\n/* verilator tracing_on */")
        pieces.append(statements[-1])
    pieces.append(text[position:])
    return "".join(pieces)


# CELL MODELS

def build_cell_models(work, cells):
    models = work / "cells.v"
    libraries = []
    for vt in ("LVT", "RVT", "SLVT"):
        for pattern in LIB_FILES:
            library = KIT_LIBS / pattern.format(vt=vt)
            if not library.exists():
                raise CannotRun(f"missing Liberty file {library}")
            libraries.append(library)
    script = "; ".join([f"read_liberty -ignore_miss_func {library}" for library in libraries] +
                       [f"write_verilog -noattr {models}"])
    code, _ = run_logged(["yosys", "-q", "-p", script], work / "cells.log", 600)
    if code != 0 or not models.exists():
        raise CannotRun(f"Yosys could not write the cell models, see {work / 'cells.log'}")
    models.write_text(mark_tracing(models.read_text(), lambda module: True))

    known = set(re.findall(r"^module\s+(\w+)", models.read_text(), re.M)) | {MACRO}
    extra = work / "extra_cells.v"
    with open(extra, "w") as handle:
        for cell in sorted(cells):
            if cell.startswith("ICG"):
                handle.write(mark_tracing(CLOCK_GATE_MODEL.format(name=cell), lambda module: True))
                known.add(cell)
    return [models, extra], known


def instance_cells(text):
    # Instance statements start a line with the cell name and an instance name before the pin list
    return set(re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M)) - {"module"}


def physical_stubs(work, texts, known):
    # Taps, fill and decaps have no function and no signal pins, so an empty module will do
    stubs = set()
    for text in texts:
        for cell, pins in re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(\s*(.*?)\)\s*;",
                                     text, re.M | re.S):
            if cell not in known and not pins.strip():
                stubs.add(cell)
    path = work / "physical_cells.v"
    path.write_text("".join(f"module {cell} ();\nendmodule\n" for cell in sorted(stubs)))
    return path, stubs


# SIMULATION

def build_simulation(arguments, work):
    design = json.loads((ROOT / "design.json").read_text())
    bench = design["bench"]
    bench_files = [ROOT / name for name in bench["files"]]
    packages = [ROOT / name for name in design["files"] if name.endswith("_pkg.sv")]
    bench_top = next(ROOT / name for name in bench["files"] if name.endswith(f"{bench['top']}.sv"))
    period = next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk")

    top_text = Path(arguments.top_netlist).read_text()
    cluster_text = Path(arguments.cluster_netlist).read_text()
    module_text(cluster_text, "rf_cluster")
    ports = netlist_ports(top_text, TOP)
    renamed, count = re.subn(r"\bmodule\s+" + TOP + r"\b", f"module {TOP}_netlist", top_text, count=1)
    if count != 1:
        raise CannotRun(f"module {TOP} is not in {arguments.top_netlist}")
    top_module = f"{TOP}_netlist"
    (work / "top_netlist.v").write_text(mark_tracing(renamed, lambda module: module == top_module))
    (work / "cluster_netlist.v").write_text(mark_tracing(cluster_text, lambda module: False))
    held = write_wrapper(work / "top_wrapper.v", ports, bench_ports(bench_top))
    if held:
        say(f"netlist inputs held at 0: {', '.join(held)}")

    cells = instance_cells(top_text) | instance_cells(cluster_text)
    cells -= set(re.findall(r"^\s*module\s+([^\s(]+)", top_text + cluster_text, re.M))
    model_files, known = build_cell_models(work, cells)
    stubs_file, stubs = physical_stubs(work, [top_text, cluster_text], known)
    missing = sorted(cells - known - stubs)
    if missing:
        raise CannotRun(f"no simulation model for {', '.join(missing[:8])}")

    sources = [HELPERS / "bench.vlt", *packages, *bench_files, HELPERS / "activity_window.sv",
               work / "top_wrapper.v", work / "top_netlist.v", work / "cluster_netlist.v", MACRO_MODEL,
               *model_files, stubs_file]
    build = work / "obj_dir"
    binary = build / "power_sim"
    # Yosys names most cells with a leading underscore, which tracing skips by default.
    # Unoptimized code builds in about half the time and the runs are short.
    options = ["--binary", "--timing", "--timescale", "1ns/1ps", "--trace", "--trace-underscore",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0", "-j", str(arguments.threads),
               "--top-module", "power_activity", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               "-Wno-PINMISSING", "-Wno-ZERODLY", "-Wno-TIMESCALEMOD", "--x-assign", "unique",
               "--x-initial", "unique", "-o", binary.name]
    command = ["verilator", *options, "-Mdir", str(build)] + [str(path) for path in sources]

    # The build takes most of the run, so the same options and source contents reuse the last one
    digest = hashlib.sha256(" ".join(options).encode())
    for path in sources:
        digest.update(Path(path).read_bytes())
    stamp = work / "build.sha256"
    if binary.exists() and stamp.exists() and stamp.read_text() == digest.hexdigest():
        say("simulation build reused, sources unchanged")
        return binary, period
    stamp.unlink(missing_ok=True)
    code, seconds = run_logged(command, work / "build.log", 7200)
    if code != 0 or not binary.exists():
        say(tail(work / "build.log"))
        raise CannotRun(f"Verilator could not build the gate-level bench, see {work / 'build.log'}")
    stamp.write_text(digest.hexdigest())
    say(f"simulation build {seconds:.0f} s")
    return binary, period


def cut_vcd(path, end_ps):
    # Cut the dump at the first time step at or past the window close, then mark the close itself
    pattern = re.compile(rb"\n#(\d+)\n")
    offset = 0
    cut = None
    with open(path, "rb") as handle:
        while cut is None:
            handle.seek(offset)
            chunk = handle.read(64 << 20)
            if not chunk:
                break
            for found in pattern.finditer(chunk):
                if int(found.group(1)) >= end_ps:
                    cut = offset + found.start() + 1
                    break
            if len(chunk) < 64 << 20:
                break
            offset += len(chunk) - 64
    if cut is not None:
        os.truncate(path, cut)
    with open(path, "ab") as handle:
        handle.write(f"#{end_ps}\n".encode())


def simulate(binary, period, work, case, test, seed):
    vcd = work / f"{case}.vcd"
    log = work / f"{case}.log"
    command = [str(binary), f"+test={test}", f"+period_ns={period}", f"+vcd={vcd}",
               "+verilator+rand+reset+2", f"+verilator+seed+{seed}"]
    code, seconds = run_logged(command, log, 7200)
    text = log.read_text(errors="replace")
    opened = re.search(r"^POWER WINDOW OPEN (\d+) ps", text, re.M)
    closed = re.search(r"^POWER WINDOW CLOSE (\d+) ps", text, re.M)
    if code != 0 or "BENCH PASS" not in text.splitlines():
        say(tail(log))
        raise CannotRun(f"the gate-level {test} run did not pass, see {log}")
    if not opened or not closed:
        raise CannotRun(f"the {test} run opened no activity window, see {log}")
    cut_vcd(vcd, int(closed.group(1)))
    window_ns = (int(closed.group(1)) - int(opened.group(1))) / 1000.0
    cycles = window_ns / period
    say(f"simulation {case}: +test={test}, window {int(opened.group(1)) / 1000:.1f} to "
        f"{int(closed.group(1)) / 1000:.1f} ns ({cycles:.0f} cycles), {seconds:.0f} s, "
        f"dump {vcd.stat().st_size / 1e6:.0f} MB")
    return vcd


# POWER

def json_between(text, begin, end):
    found = re.search(re.escape(begin) + r"\s*\n(.*?)\n" + re.escape(end), text, re.S)
    if not found:
        raise CannotRun(f"no report between {begin} and {end}")
    try:
        return json.loads(found.group(1))
    except json.JSONDecodeError as error:
        raise CannotRun(f"unparsed power report ({error})")


def analyse(arguments, work, case, activity, threads):
    liberty = [str(KIT_LIBS / pattern.format(vt=vt)) for vt in ("LVT", "RVT", "SLVT") for pattern in SS_LIB_FILES]
    liberty.append(str(MACRO_LIBERTY))
    for path in liberty:
        if not Path(path).exists():
            raise CannotRun(f"missing Liberty file {path}")
    env = dict(os.environ,
               POWER_LIBERTY=" ".join(liberty),
               POWER_CLUSTER_NETLIST=str(arguments.cluster_netlist),
               POWER_TOP_NETLIST=str(arguments.top_netlist),
               POWER_SDC=str(ROOT / "constraints/pompeii_rf_func.sdc"),
               POWER_TOP_SPEF="" if arguments.no_parasitics else str(arguments.top_spef),
               POWER_CLUSTER_SPEF="" if arguments.no_parasitics else str(arguments.cluster_spef),
               POWER_SCOPE=arguments.scope,
               POWER_ACTIVITY=str(activity),
               POWER_MACRO=MACRO)
    log = work / f"{case}_sta.log"
    code, seconds = run_logged(["sta", "-no_init", "-no_splash", "-threads", str(threads), "-exit",
                                str(HELPERS / "report_power.tcl")],
                               log, 7200, env=env)
    text = log.read_text(errors="replace")
    errors = [line for line in text.splitlines() if re.match(r"(Error|\[ERROR)", line)]
    if code != 0 or errors:
        say(tail(log))
        raise CannotRun(f"STA failed on the {case} case, see {log}")

    clusters = re.search(r"^POWER CLUSTERS (\d+)", text, re.M)
    macros = re.search(r"^POWER MACROS (\d+)", text, re.M)
    if not clusters or int(clusters.group(1)) != CLUSTERS:
        raise CannotRun(f"the linked design does not hold {CLUSTERS} rf_cluster instances, see {log}")
    if not macros or int(macros.group(1)) != 2 * CLUSTERS:
        raise CannotRun(f"the linked design does not hold {2 * CLUSTERS} {MACRO} instances, see {log}")

    parasitics = None
    if not arguments.no_parasitics:
        drivers = re.search(r"^POWER DRIVERS (\d+)", text, re.M)
        missing = re.search(r"^Found (\d+) unannotated drivers", text, re.M)
        partial = re.search(r"^Found (\d+) partially unannotated drivers", text, re.M)
        if not drivers or not missing or not partial:
            raise CannotRun(f"no parasitic annotation report, see {log}")
        parasitics = 100.0 * (1 - (int(missing.group(1)) + int(partial.group(1))) / int(drivers.group(1)))
        if parasitics < MIN_ANNOTATED:
            raise CannotRun(f"SPEF covers only {parasitics:.1f}% of the drivers in the {case} case, see {log}")
    annotated = re.search(r"^vcd\s+(\d+)\s*$", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)\s*$", text, re.M)
    if not annotated or not unannotated:
        raise CannotRun(f"no activity annotation report, see {log}")
    annotated, unannotated = int(annotated.group(1)), int(unannotated.group(1))
    if annotated == 0:
        raise CannotRun(f"no activity of {activity} matched the netlist under scope {arguments.scope}")

    design = json_between(text, "POWER DESIGN BEGIN", "POWER DESIGN END")
    macro = json_between(text, "POWER MACRO BEGIN", "POWER MACRO END")
    macro_watts = sum(entry["total"] for entry in macro_entries(macro))
    total = design["Total"]["total"]
    return {
        "cells_mw": (total - macro_watts) * 1e3,
        "macro_mw": macro_watts * 1e3,
        "annotated": annotated,
        "pins": annotated + unannotated,
        "parasitics": parasitics,
        "seconds": seconds,
    }


def macro_entries(report):
    # The instance report is a list of entries, or a map from instance name to entry
    if isinstance(report, dict):
        report = report.get("instances", list(report.values()))
    entries = [entry for entry in report if isinstance(entry, dict) and "total" in entry]
    if not entries:
        raise CannotRun("the macro power report has no entries")
    return entries


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power ratios of the idle and two-cluster cases")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef")
    parser.add_argument("--cluster-netlist", required=True)
    parser.add_argument("--cluster-spef")
    parser.add_argument("--no-parasitics", action="store_true",
                        help="trial without SPEF, every figure marked as such")
    parser.add_argument("--activity", action="append", default=[], metavar="CASE=VCD",
                        help="use this dump for a case instead of simulating it")
    parser.add_argument("--scope", default=SCOPE)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    arguments.threads = max(1, min(arguments.threads, 4))

    # A crash must not read as a miss, which exits with 1
    try:
        figures = check(arguments)
        status = report(arguments, figures)
    except CannotRun as error:
        say(f"POWER RATIOS CANNOT RUN: {error}")
        status = 2
    except Exception as error:
        say(f"POWER RATIOS CANNOT RUN: {type(error).__name__}: {error}")
        status = 2
    sys.exit(status)


def check(arguments):
    for tool in ("yosys", "verilator", "sta"):
        if shutil.which(tool) is None:
            raise CannotRun(f"{tool} is not on PATH")
    needed = [arguments.top_netlist, arguments.cluster_netlist]
    if not arguments.no_parasitics:
        if not arguments.top_spef or not arguments.cluster_spef:
            raise CannotRun("both SPEF files are needed unless --no-parasitics is given")
        needed += [arguments.top_spef, arguments.cluster_spef]
    for path in needed:
        if not Path(path).is_file():
            raise CannotRun(f"{path} does not exist")

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    given = {}
    for item in arguments.activity:
        case, _, path = item.partition("=")
        if case not in [name for name, _, _ in CASES] or not Path(path).is_file():
            raise CannotRun(f"bad activity {item}")
        given[case] = Path(path)

    activity = dict(given)
    wanted = [(case, test) for case, test, _ in CASES if case not in given]
    if wanted:
        binary, period = build_simulation(arguments, work)
        with ThreadPoolExecutor(max_workers=min(len(wanted), arguments.threads)) as pool:
            jobs = {case: pool.submit(simulate, binary, period, work, case, test, arguments.seed)
                    for case, test in wanted}
            for case, job in jobs.items():
                activity[case] = job.result()

    # Each case in its own STA run, so that no annotation carries over from another case. The
    # runs are mostly single-threaded and share the thread budget side by side.
    threads = max(1, arguments.threads // len(CASES))
    with ThreadPoolExecutor(max_workers=min(len(CASES), arguments.threads)) as pool:
        jobs = {case: pool.submit(analyse, arguments, work, case, activity[case], threads)
                for case, _, _ in CASES}
        return {case: job.result() for case, job in jobs.items()}


def report(arguments, figures):
    mark = " TRIAL, no parasitics" if arguments.no_parasitics else ""
    estimate = "estimate, abstract macro model"
    passed = True
    for case, _, _ in CASES:
        figure = figures[case]
        share = 100.0 * figure["annotated"] / figure["pins"]
        verdict = "pass" if share >= MIN_ANNOTATED else "FAIL"
        passed &= share >= MIN_ANNOTATED
        spef = "" if figure["parasitics"] is None else f", SPEF on {figure['parasitics']:.1f}% of drivers"
        say(f"activity_annotation_{case} {share:.2f}% (limit {MIN_ANNOTATED:.0f}%) {verdict}, "
            f"{figure['annotated']} of {figure['pins']} pins{spef}, macros {figure['macro_mw']:.2f} mW "
            f"excluded, STA {figure['seconds']:.0f} s{mark}")

    full = figures["full_load"]["cells_mw"]
    say(f"full_load_power_mw {full:.2f} (standard cells, SS, {estimate}){mark}")
    if full <= 0:
        say("POWER RATIOS CANNOT RUN: full-load standard-cell power is not positive")
        return 2
    for case, _, limit in CASES[1:]:
        ratio = figures[case]["cells_mw"] / full
        verdict = "pass" if ratio <= limit else "FAIL"
        passed &= ratio <= limit
        say(f"{case}_power_ratio {ratio:.3f} (limit {limit:.2f}) {verdict}, "
            f"{figures[case]['cells_mw']:.2f} mW, {estimate}{mark}")
    say("POWER RATIOS PASS" + mark if passed else "POWER RATIOS FAIL" + mark)
    return 0 if passed else 1


if __name__ == "__main__":
    main()

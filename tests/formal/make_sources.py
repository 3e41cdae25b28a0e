#!/usr/bin/env python3
import re
import sys
from pathlib import Path

rtl = Path(sys.argv[1])
out = Path(sys.argv[2])
here = Path(__file__).resolve().parent
out.mkdir(parents=True, exist_ok=True)

GATE = re.compile(r"rf_clock_gate\s+(\w+)\s*\(\s*\.clk\s*\(\s*(\w+)\s*\)\s*,\s*\.enable\s*\(([^;]*?)\)\s*,"
                  r"\s*\.test_enable\s*\(\s*scan_en\s*\)\s*,\s*\.gated_clk\s*\(\s*(\w+)\s*\)\s*\)\s*;", re.S)


def replace_once(text, old, new):
    count = text.count(old)
    if count != 1:
        sys.exit(f"make_sources: '{old}' found {count} times")
    return text.replace(old, new)


def rename(text, name):
    text, count = re.subn(r"^module\s+\w+", "module " + name, text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"make_sources: no module header for {name}")
    return text


# A forced_open entry maps a gated clock to a condition that holds its gate open
def gates_as_enables(text, forced_open=None):
    forced_open = dict(forced_open or {})
    gated = []

    def enable(match):
        _, clock, condition, gated_clock = match.groups()
        gated.append((clock, gated_clock))
        extra = forced_open.pop(gated_clock, None)
        condition = condition.strip() + (f" | ({extra})" if extra else "")
        return f"logic {gated_clock}_en;\n    assign {gated_clock}_en = {condition};"

    text = GATE.sub(enable, text)
    for clock, gated_clock in gated:
        text, count = re.subn(rf"always_ff\s*@\(\s*posedge\s+{gated_clock}\s*\)",
                              f"always_ff @(posedge {clock}) if ({gated_clock}_en)", text)
        if count == 0:
            sys.exit(f"make_sources: no flops on {gated_clock}")
    if forced_open or "rf_clock_gate" in text:
        sys.exit("make_sources: clock gate left in place")
    return text


def with_checks(text, checks):
    end = text.rstrip().rfind("endmodule")
    return text[:end] + checks + "\n" + text[end:]


def write(name, text):
    (out / name).write_text(text)


def source(name):
    return (rtl / name).read_text()


# MUTANT 92

sync = source("rf_sync.sv")
write("rf_sync.sv", sync)
write("rf_sync_inv.sv", rename(replace_once(sync, "sync_q <= meta_q;", "sync_q <= !meta_q;"), "rf_sync_inv"))

capture = source("rf_ring_capture.sv")
write("rf_ring_capture.sv", capture)
write("capture_mutant.sv", rename(replace_once(capture, "rf_sync u_ack_sync", "rf_sync_inv u_ack_sync"), "capture_mutant"))
write("rf_ring_copy.sv", source("rf_ring_copy.sv"))

ring = source("cluster_ring.sv")
write("ring_gold.sv", rename(gates_as_enables(ring), "ring_gold"))
write("ring_mutant.sv", rename(gates_as_enables(replace_once(ring, "rf_ring_capture u_capture", "capture_mutant u_capture")),
                               "ring_mutant"))

# MUTANT 107

buffer = source("cluster_write_buffer.sv")
mutant = replace_once(buffer, "assign accept_second = rst_n && (&res_valid)", "assign accept_second = (&res_valid)")

# Planted fault, a drain that ignores the superseded bit
planted = replace_once(mutant, "assign write_enable = drain && !superseded_q[head_q];", "assign write_enable = drain;")
write("wb_gold.sv", rename(gates_as_enables(buffer), "wb_gold"))
write("wb_mutant.sv", rename(gates_as_enables(mutant), "wb_mutant"))
write("wb_planted.sv", rename(gates_as_enables(planted), "wb_mutant"))
write("slice_read.sv", rename(gates_as_enables(source("cluster_slice_read.sv")), "slice_read"))

# MUTANT 12

cache = source("cluster_reg_cache.sv")
checks = (here / "m12_checks.svh").read_text()
proved = rename(gates_as_enables(cache), "rc_checked")
write("rc_checked.sv", with_checks(proved, checks))

# Planted faults, a check that follows copy 8's gate and an entry gate held open
write("rc_wrong_copy.sv", with_checks(proved, replace_once(checks, "bcast_used[9]", "bcast_used[8]")))
write("rc_open_entry.sv", with_checks(rename(gates_as_enables(cache, {"entry_clk": "i == 3"}), "rc_checked"), checks))

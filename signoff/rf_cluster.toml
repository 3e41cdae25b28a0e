include = "signoff/rf_cluster.limits.toml"
design = "designs/rf_cluster.json"

[vars]
# The flow variant whose layout is judged: eco, the threshold-swap ECO on the routed database
# that the views are written from, or base, the routed database before it
layout = "eco"

[files]
synth = "build/rf_cluster/results/asap7/rf_cluster/base/1_2_yosys.v"
odb = "build/rf_cluster/results/asap7/rf_cluster/$layout/6_final.odb"
gds = "build/rf_cluster/results/asap7/rf_cluster/$layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rf_cluster_func.sdc", "constraints/rf_cluster_scan_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rf_cluster_shift.sdc"]

# CLOCK CROSSINGS
# The ring and the core talk over toggles on two-flop synchronizers, and the shadow fields cross on
# synchronizers of their own.

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.update_toggle_q*", "u_ring.u_capture.capture_toggle_q*"]
reason = "update and capture toggles of the ring, each on a two-flop synchronizer of the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_capture.ack_toggle_q*"]
reason = "capture acknowledge of the core, on a two-flop synchronizer of the ring clock"

[[crossing]]
scheme = "synchroniser"
from = ["cfg_rst_n"]
to = ["u_ring.u_capture.u_ring_reset_sync.meta_q*"]
reason = "ring reset, on a two-flop synchronizer of the core clock that clears the core side of the capture handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.rc_enable_shadow_q*", "u_ring.pred_enable_shadow_q*"]
reason = "shadow fields, each bit on a two-flop synchronizer of the core clock, whose outputs the core copies take a cycle after the synchronized update toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_counters.snapshot*"]
reason = "counter snapshot, loaded into the ring once the acknowledge has passed its synchronizer"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

# PORT BUDGETS
# The partition's budgets are the project's own, derived in the specification from the top's
# budgets and wire lengths.

[[timing.port]]
name = ["sel_*"]
modes = ["func", "shift"]
input_ns = [0.08, 0.9]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.63]

[[timing.port]]
name = ["bcast_in_*"]
modes = ["func"]
input_ns = [0.0, 0.35]

[[timing.port]]
name = ["stall"]
modes = ["func"]
input_ns = [0.0, 0.75]

[[timing.port]]
name = ["grant_*", "ret_*", "rst_n", "rc_flush", "cluster_id*"]
modes = ["func"]
input_ns = [0.0, 0.35]

[[timing.port]]
name = ["cfg_rst_n"]
modes = ["func", "shift"]
input_ns = [0.0, 0.6]
# The ring reset comes straight from the top's ring reset synchronizer and also crosses into the core
# clock at the partition's own synchronizer, whose bound is one core period (1.25 ns) from that
# register; 0.6 ns of it lies outside the partition, where the other ring inputs get 40% of the
# ring period

[[timing.port]]
name = ["bcast_out_*"]
modes = ["func"]
output_ns = [0.0, 0.66]

[[timing.port]]
name = ["opnd_*", "miss_*", "slice_data*", "stall_req", "idle"]
modes = ["func"]
output_ns = [0.0, 1.01]

[[timing.port]]
name = ["*"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"

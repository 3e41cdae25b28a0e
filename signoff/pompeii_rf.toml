include = ["signoff/pompeii_rf.limits.toml", "signoff/pompeii_rf_power.toml"]
design = "design.json"
# The top reads six routed partitions flat on a 368 x 325 um die: its tools get four times the
# default time-outs
patience = 4

[vars]
# CI points this at the early views of the placed partition
views = "build/rf_cluster/views"
# The flow variant whose layout is judged: eco_repeat, the repeater ECO on the swap ECO's layout
# (flow/top.mk); eco, the swap ECO on the finished top; or base, the finished top before both
layout = "eco_repeat"

[files]
synth = "build/pompeii_rf/results/asap7/pompeii_rf/base/1_2_yosys.v"
odb = "build/pompeii_rf/results/asap7/pompeii_rf/$layout/6_final.odb"
gds = "build/pompeii_rf/results/asap7/pompeii_rf/$layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pompeii_rf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pompeii_rf_shift.sdc"]

# CLOCK CROSSINGS
# The ring and the core meet at the enable and toggle synchronizers and at the capture handshake.
# The resets enter through reset synchronizers of their own clocks.

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "core and ring resets, each through a two-flop reset synchronizer of its clock"

[[crossing]]
scheme = "other"
from = ["u_ring_reset.rst_out_n"]
to = ["u_cluster*.cfg_rst_n"]
reason = "ring reset into each partition, whose own two-flop synchronizer of the core clock (u_ring.u_capture.u_ring_reset_sync) takes it into the core clock; the partition's sign-off run checks that synchronizer under its cfg_rst_n entry"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.enable_shadow*", "u_ring.update_toggle*"]
reason = "cluster enables and the update toggle, ring to core, each bit on a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_reset.rst_out_n"]
to = ["u_ring.u_capture.u_ring_reset_sync.meta_q*"]
reason = "ring reset into the core clock, on the top segment's own two-flop synchronizer that clears the core side of its capture handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_capture.capture_toggle_q*"]
reason = "capture request toggle, ring to core, on a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_capture.ack_toggle_q*"]
reason = "capture acknowledge toggle, core to ring, on a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.snapshot_q*"]
reason = "counter snapshot, held while the acknowledge passes its synchronizer and loaded into the ring after it"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[macro]]
name = "rf_cluster"
lef = "$views/rf_cluster.lef"
gds = "$views/rf_cluster.gds"
lib = { slow = "$views/rf_cluster_slow.lib", typical = "$views/rf_cluster_typical.lib", fast = "$views/rf_cluster_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"

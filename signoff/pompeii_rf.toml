include = ["signoff/pompeii_rf.limits.toml", "signoff/pompeii_rf_power.toml"]
design = "design.json"

[vars]
# CI points this at the early views of the placed partition
views = "build/rf_cluster/views"

[files]
synth = "build/pompeii_rf/results/asap7/pompeii_rf/base/1_2_yosys.v"
odb = "build/pompeii_rf/results/asap7/pompeii_rf/base/6_final.odb"
gds = "build/pompeii_rf/results/asap7/pompeii_rf/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pompeii_rf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pompeii_rf_shift.sdc"]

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

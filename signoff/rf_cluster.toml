include = "signoff/rf_cluster.limits.toml"
design = "designs/rf_cluster.json"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

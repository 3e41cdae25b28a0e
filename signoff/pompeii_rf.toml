include = "signoff/pompeii_rf.limits.toml"
design = "design.json"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

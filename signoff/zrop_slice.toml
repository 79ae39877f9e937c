include = "signoff/zrop_slice.limits.toml"
design = "designs/zrop_slice.json"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

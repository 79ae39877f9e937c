include = "signoff/zrop_top.limits.toml"
design = "designs/zrop_top.json"

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/zrop_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zrop_top.sdc"]

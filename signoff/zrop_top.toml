include = "signoff/zrop_top.limits.toml"
design = "designs/zrop_top.json"

[files]
synth = "build/zrop_top/results/asap7/zrop_top/base/1_2_yosys.v"
odb = "build/zrop_top/results/asap7/zrop_top/base/6_final.odb"
gds = "build/zrop_top/results/asap7/zrop_top/base/6_final.gds"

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

# The hardened slice, from its own run
[[macro]]
name = "zrop_slice"
lef = "build/zrop_slice/views/zrop_slice.lef"
gds = "build/zrop_slice/results/asap7/zrop_slice/base/6_final.gds"
lib = { slow = "build/zrop_slice/views/zrop_slice_slow.lib", typical = "build/zrop_slice/views/zrop_slice_typical.lib", fast = "build/zrop_slice/views/zrop_slice_fast.lib" }

# Scan is stitched in the layout: lockup latches between chain segments, and
# every scan input and output rewired
[[allow]]
what = "latch"
names = ["*scan_lockup_*"]
reason = "lockup latches where a scan chain leaves a slice or changes clock branch"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after global placement"

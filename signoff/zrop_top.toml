include = ["signoff/zrop_top.limits.toml", "signoff/zrop_top_bumps.toml"]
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

# Clock-domain crossings between core_clk and apb_pclk, and the asynchronous
# inputs (interface specification, "Clocks and resets" and "APB registers")
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.acknowledge", "u_apb_regs.request"]
reason = "request and acknowledge of the APB handshake, each through a two-flop synchronizer into the other clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.status_core"]
reason = "flush-busy and reads-due status, registered in core_clk and read in apb_pclk through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.hold_data", "u_apb_regs.hold_select", "u_apb_regs.hold_strobe", "u_apb_regs.hold_write"]
reason = "the APB access held in apb_pclk until the core takes it, which it does only once the request synchronizer shows the request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.read_data"]
to = ["u_apb_regs.apb_prdata"]
reason = "read data held in core_clk until the access ends, taken into apb_prdata only once the acknowledge synchronizer shows it"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_presetn", "por_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2", "u_apb_reset_sync.stage1", "u_apb_reset_sync.stage2", "u_core_reset_apb_sync.stage1", "u_core_reset_apb_sync.stage2", "u_por_sync.stage1", "u_por_sync.stage2"]
modes = ["func"]
reason = "each reset asserts asynchronously and releases through a reset synchronizer in each clock"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_slice0.scan_in"]
modes = ["func"]
reason = "outside shift the scan inputs carry no functional path: scan_en = 0 deselects the slices' scan inputs, which the chains alone reach"

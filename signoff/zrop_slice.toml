include = "signoff/zrop_slice.limits.toml"
design = "designs/zrop_slice.json"

# The build folder may be given on the command line (-D build=build/other)
[vars]
build = "build"

[files]
synth = "$build/zrop_slice/results/asap7/zrop_slice/base/1_2_yosys.v"
odb = "$build/zrop_slice/results/asap7/zrop_slice/base/6_final.odb"
gds = "$build/zrop_slice/results/asap7/zrop_slice/base/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# the top's metadata SRAM, which the slice's bench simulates around it
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/zrop_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zrop_slice.sdc"]

# Slice budgets, derived in the constraints: 45% of the period outside the
# slice on every data port, so that one set serves all four placements
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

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

# Bits the interface carries but this slice does not use
[[allow]]
what = "constant_output"
names = ["md_req_data[0]"]
reason = "bit 0 of every metadata entry the slice writes is 0; the top holds it by case analysis"

[[allow]]
what = "unread_input"
names = ["md_rsp_data[116]", "md_rsp_data[117]", "md_rsp_data[118]", "md_rsp_data[119]", "md_rsp_data[120]", "md_rsp_data[121]", "md_rsp_data[122]", "md_rsp_data[123]", "md_rsp_data[124]", "md_rsp_data[125]", "md_rsp_data[126]", "md_rsp_data[127]"]
reason = "the tag bits of an answer are not read by the slice (Interface document, slice ports)"

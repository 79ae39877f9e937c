rtl/zrop_clock_gate.sv
rtl/zrop_sram_128x64.sv
rtl/zrop_row_plane.sv
rtl/zrop_slice_if.sv
rtl/zrop_intake.sv
rtl/zrop_plane_eval.sv
rtl/zrop_depth_lane.sv
rtl/zrop_depth_test.sv
rtl/zrop_tile_store.sv
rtl/zrop_tile_comp.sv
rtl/zrop_tile_decomp.sv
rtl/zrop_slice.sv

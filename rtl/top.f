rtl/zrop_sync.sv
rtl/zrop_reset_sync.sv
rtl/zrop_sram_256x128.sv
rtl/zrop_rr_arb.sv
rtl/zrop_md_bank.sv
rtl/zrop_md_cache.sv
rtl/zrop_xbar.sv
rtl/zrop_fill_unpack.sv
rtl/zrop_evict_pack.sv
rtl/zrop_l2_arb.sv
rtl/zrop_apb_regs.sv
rtl/zrop_slice_port.sv
rtl/zrop_evict_merge.sv
rtl/zrop_top.sv

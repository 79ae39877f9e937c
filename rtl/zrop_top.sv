// Mollendo-ZROP top level: four depth slices, the metadata cache behind a 4x4
// crossbar, the L2 arbiter with its fill and evict paths, and the APB
// registers. Every hop between a slice and the center band has a flop at both
// ends, so the registers of zrop_slice_port are placed under their slice.
module zrop_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         apb_pclk,
  input  logic         apb_presetn,
  input  logic         por_n,

  input  logic         north0_qp_valid,
  output logic         north0_qp_ready,
  input  logic [159:0] north0_qp_data,
  output logic         north0_res_valid,
  output logic [17:0]  north0_res_data,

  input  logic         north1_qp_valid,
  output logic         north1_qp_ready,
  input  logic [159:0] north1_qp_data,
  output logic         north1_res_valid,
  output logic [17:0]  north1_res_data,

  input  logic         north2_qp_valid,
  output logic         north2_qp_ready,
  input  logic [159:0] north2_qp_data,
  output logic         north2_res_valid,
  output logic [17:0]  north2_res_data,

  input  logic         north3_qp_valid,
  output logic         north3_qp_ready,
  input  logic [159:0] north3_qp_data,
  output logic         north3_res_valid,
  output logic [17:0]  north3_res_data,

  output logic         l2_rd_req_valid,
  input  logic         l2_rd_req_ready,
  output logic [31:0]  l2_rd_req_addr,
  input  logic         l2_rd_rsp_valid,
  output logic         l2_rd_rsp_ready,
  input  logic [255:0] l2_rd_rsp_data,

  output logic         l2_wr_valid,
  input  logic         l2_wr_ready,
  output logic [31:0]  l2_wr_addr,
  output logic [255:0] l2_wr_data,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         test_mode,
  input  logic         scan_en,
  // Chains 8 to 15 are stitched in the layout, so scan_in[15:8] has no load here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // Resets
  logic core_reset_sync_n;
  logic apb_rst_n;
  logic core_reset_seen_n;
  logic por_sync_n;
  logic center_rst_n;
  logic power_on_reset;
  logic [3:0] slice_rst_n;

  zrop_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_sync_n)
  );

  zrop_reset_sync u_apb_reset_sync (
    .clk       (apb_pclk),
    .rst_n_in  (apb_presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  // The APB side sees the core in reset through its own synchronizer
  zrop_reset_sync u_core_reset_apb_sync (
    .clk       (apb_pclk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_seen_n)
  );

  // Only the power-on reset clears the count of due L2 read beats, since L2's
  // read channel is reset with it and owes nothing afterwards
  zrop_reset_sync u_por_sync (
    .clk       (core_clk),
    .rst_n_in  (por_n),
    .test_mode (test_mode),
    .rst_n_out (por_sync_n)
  );

  // Distribution flops, kept apart so that synthesis does not merge the copies
  (* keep *)
  always_ff @(posedge core_clk) begin
    center_rst_n <= core_reset_sync_n;
  end

  always_ff @(posedge core_clk) begin
    power_on_reset <= !por_sync_n;
  end

  // Configuration
  logic        enable;
  logic        flush_start;
  logic [2:0]  zfunc;
  logic        zwrite;
  logic [23:0] clear_depth;
  logic [31:0] md_base;
  logic [31:0] raw_base;
  logic        flush_busy;
  logic        reads_due;
  logic [3:0]  slice_enable;

  // Reset and enable copies under each slice
  for (genvar s = 0; s < 4; s++) begin : gen_copy
    (* keep *)
    always_ff @(posedge core_clk) begin
      slice_rst_n[s] <= core_reset_sync_n;
    end

    (* keep *)
    always_ff @(posedge core_clk) begin
      if (!slice_rst_n[s]) begin
        slice_enable[s] <= 1'b0;
      end else begin
        slice_enable[s] <= enable;
      end
    end
  end

  // Slice connections
  logic [3:0]         qp_ready;
  logic [3:0]         md_req_valid;
  logic [3:0][151:0]  md_req_data;
  logic [3:0]         md_rsp_valid;
  logic [3:0][127:0]  md_rsp_data;
  logic [3:0]         fill_valid;
  logic [3:0][191:0]  fill_data;
  logic [3:0]         evict_valid;
  logic [3:0]         evict_ready;
  logic [3:0][191:0]  evict_data;
  logic [3:0]         evict_done;
  logic [4:0]         flush_chain;
  logic [4:0][7:0]    scan_chain;
  logic               flush_back;

  assign scan_chain[0] = scan_in[7:0];
  assign scan_out      = {8'd0, scan_chain[4]};

  assign north0_qp_ready = qp_ready[0] && slice_enable[0];

  zrop_slice u_slice0 (
    .core_clk        (core_clk),
    .core_rst_n      (slice_rst_n[0]),
    .qp_valid        (north0_qp_valid && slice_enable[0]),
    .qp_ready        (qp_ready[0]),
    .qp_data         (north0_qp_data),
    .res_valid       (north0_res_valid),
    .res_data        (north0_res_data),
    .md_req_valid    (md_req_valid[0]),
    .md_req_data     (md_req_data[0]),
    .md_rsp_valid    (md_rsp_valid[0]),
    .md_rsp_data     (md_rsp_data[0]),
    .fill_valid      (fill_valid[0]),
    .fill_data       (fill_data[0]),
    .evict_valid     (evict_valid[0]),
    .evict_ready     (evict_ready[0]),
    .evict_data      (evict_data[0]),
    .evict_done      (evict_done[0]),
    .flush_in        (flush_chain[0]),
    .flush_out       (flush_chain[1]),
    .cfg_zfunc       (zfunc),
    .cfg_zwrite      (zwrite),
    .cfg_clear_depth (clear_depth),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_chain[0]),
    .scan_out        (scan_chain[1])
  );

  assign north1_qp_ready = qp_ready[1] && slice_enable[1];

  zrop_slice u_slice1 (
    .core_clk        (core_clk),
    .core_rst_n      (slice_rst_n[1]),
    .qp_valid        (north1_qp_valid && slice_enable[1]),
    .qp_ready        (qp_ready[1]),
    .qp_data         (north1_qp_data),
    .res_valid       (north1_res_valid),
    .res_data        (north1_res_data),
    .md_req_valid    (md_req_valid[1]),
    .md_req_data     (md_req_data[1]),
    .md_rsp_valid    (md_rsp_valid[1]),
    .md_rsp_data     (md_rsp_data[1]),
    .fill_valid      (fill_valid[1]),
    .fill_data       (fill_data[1]),
    .evict_valid     (evict_valid[1]),
    .evict_ready     (evict_ready[1]),
    .evict_data      (evict_data[1]),
    .evict_done      (evict_done[1]),
    .flush_in        (flush_chain[1]),
    .flush_out       (flush_chain[2]),
    .cfg_zfunc       (zfunc),
    .cfg_zwrite      (zwrite),
    .cfg_clear_depth (clear_depth),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_chain[1]),
    .scan_out        (scan_chain[2])
  );

  assign north2_qp_ready = qp_ready[2] && slice_enable[2];

  zrop_slice u_slice2 (
    .core_clk        (core_clk),
    .core_rst_n      (slice_rst_n[2]),
    .qp_valid        (north2_qp_valid && slice_enable[2]),
    .qp_ready        (qp_ready[2]),
    .qp_data         (north2_qp_data),
    .res_valid       (north2_res_valid),
    .res_data        (north2_res_data),
    .md_req_valid    (md_req_valid[2]),
    .md_req_data     (md_req_data[2]),
    .md_rsp_valid    (md_rsp_valid[2]),
    .md_rsp_data     (md_rsp_data[2]),
    .fill_valid      (fill_valid[2]),
    .fill_data       (fill_data[2]),
    .evict_valid     (evict_valid[2]),
    .evict_ready     (evict_ready[2]),
    .evict_data      (evict_data[2]),
    .evict_done      (evict_done[2]),
    .flush_in        (flush_chain[2]),
    .flush_out       (flush_chain[3]),
    .cfg_zfunc       (zfunc),
    .cfg_zwrite      (zwrite),
    .cfg_clear_depth (clear_depth),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_chain[2]),
    .scan_out        (scan_chain[3])
  );

  assign north3_qp_ready = qp_ready[3] && slice_enable[3];

  zrop_slice u_slice3 (
    .core_clk        (core_clk),
    .core_rst_n      (slice_rst_n[3]),
    .qp_valid        (north3_qp_valid && slice_enable[3]),
    .qp_ready        (qp_ready[3]),
    .qp_data         (north3_qp_data),
    .res_valid       (north3_res_valid),
    .res_data        (north3_res_data),
    .md_req_valid    (md_req_valid[3]),
    .md_req_data     (md_req_data[3]),
    .md_rsp_valid    (md_rsp_valid[3]),
    .md_rsp_data     (md_rsp_data[3]),
    .fill_valid      (fill_valid[3]),
    .fill_data       (fill_data[3]),
    .evict_valid     (evict_valid[3]),
    .evict_ready     (evict_ready[3]),
    .evict_data      (evict_data[3]),
    .evict_done      (evict_done[3]),
    .flush_in        (flush_chain[3]),
    .flush_out       (flush_chain[4]),
    .cfg_zfunc       (zfunc),
    .cfg_zwrite      (zwrite),
    .cfg_clear_depth (clear_depth),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_chain[3]),
    .scan_out        (scan_chain[4])
  );

  // Flush status back from slice 3
  always_ff @(posedge core_clk) begin
    if (!center_rst_n) begin
      flush_back <= 1'b0;
    end else begin
      flush_back <= flush_chain[4];
    end
  end

  // Registers under the slices
  logic [3:0]         req_bank_valid;
  logic [3:0]         req_fill_valid;
  logic [3:0]         req_write;
  logic [3:0][21:0]   req_tp_addr;
  logic [3:0][115:0]  req_entry;
  logic [3:0]         rsp_valid;
  logic [3:0][127:0]  rsp_data;
  logic [3:0]         row_valid;
  logic [1:0][191:0]  row_data;
  logic [3:0]         beat_valid;
  logic [3:0][191:0]  beat_data;
  logic [3:0]         beat_pending;
  logic [3:0]         beat_credit;
  logic [3:0]         pack_done;

  for (genvar s = 0; s < 4; s++) begin : gen_port
    zrop_slice_port u_port (
      .clk          (core_clk),
      .rst_n        (slice_rst_n[s]),
      .test_enable  (scan_en),
      .md_req_valid (md_req_valid[s]),
      .md_req_data  (md_req_data[s]),
      .md_rsp_valid (md_rsp_valid[s]),
      .md_rsp_data  (md_rsp_data[s]),
      .fill_valid   (fill_valid[s]),
      .fill_data    (fill_data[s]),
      .evict_valid  (evict_valid[s]),
      .evict_ready  (evict_ready[s]),
      .evict_data   (evict_data[s]),
      .evict_done   (evict_done[s]),
      .req_bank_valid (req_bank_valid[s]),
      .req_fill_valid (req_fill_valid[s]),
      .req_write    (req_write[s]),
      .req_tp_addr  (req_tp_addr[s]),
      .req_entry    (req_entry[s]),
      .rsp_valid    (rsp_valid[s]),
      .rsp_data     (rsp_data[s]),
      .row_valid    (row_valid[s]),
      .row_data     (row_data[s/2]),
      .beat_valid   (beat_valid[s]),
      .beat_data    (beat_data[s]),
      .beat_pending (beat_pending[s]),
      .beat_credit  (beat_credit[s]),
      .done         (pack_done[s])
    );
  end

  // Evict merges under slices 1 and 2
  logic [1:0]        merged_valid;
  logic [1:0][191:0] merged_data;

  zrop_evict_merge u_evict_merge_west (
    .clk          (core_clk),
    .rst_n        (slice_rst_n[1]),
    .test_enable  (scan_en),
    .beat_valid   (beat_valid[1:0]),
    .beat_data    (beat_data[1:0]),
    .merged_valid (merged_valid[0]),
    .merged_data  (merged_data[0])
  );

  zrop_evict_merge u_evict_merge_east (
    .clk          (core_clk),
    .rst_n        (slice_rst_n[2]),
    .test_enable  (scan_en),
    .beat_valid   (beat_valid[3:2]),
    .beat_data    (beat_data[3:2]),
    .merged_valid (merged_valid[1]),
    .merged_data  (merged_data[1])
  );

  // Crossbar and metadata cache
  logic [3:0]         bank_valid;
  logic [3:0][7:0]    bank_index;
  logic [3:0]         bank_write;
  logic [3:0][11:0]   bank_tag;
  logic [3:0][115:0]  bank_entry;
  logic [3:0]         bank_ready;
  logic [3:0]         bank_rsp_valid;
  logic [3:0][127:0]  bank_rsp_data;
  logic [3:0]         md_wb_valid;
  logic [3:0]         md_wb_ready;
  logic [3:0][31:0]   md_wb_addr;
  logic [3:0][127:0]  md_wb_data;
  logic [3:0]         md_rd_valid;
  logic [3:0]         md_rd_ready;
  logic [3:0][31:0]   md_rd_addr;
  logic [3:0]         md_word_valid;
  logic [115:0]       md_word_data;
  logic               writes_idle;

  zrop_xbar u_xbar (
    .clk            (core_clk),
    .rst_n          (center_rst_n),
    .req_valid      (req_bank_valid),
    .req_write      (req_write),
    .req_tp_addr    (req_tp_addr),
    .req_entry      (req_entry),
    .rsp_valid      (rsp_valid),
    .rsp_data       (rsp_data),
    .bank_valid     (bank_valid),
    .bank_index     (bank_index),
    .bank_write     (bank_write),
    .bank_tag       (bank_tag),
    .bank_entry     (bank_entry),
    .bank_ready     (bank_ready),
    .bank_rsp_valid (bank_rsp_valid),
    .bank_rsp_data  (bank_rsp_data)
  );

  zrop_md_cache u_md_cache (
    .clk           (core_clk),
    .rst_n         (center_rst_n),
    .md_base       (md_base),
    .req_valid     (bank_valid),
    .req_index     (bank_index),
    .req_write     (bank_write),
    .req_tag       (bank_tag),
    .req_entry     (bank_entry),
    .ready         (bank_ready),
    .rsp_valid     (bank_rsp_valid),
    .rsp_data      (bank_rsp_data),
    .wb_valid      (md_wb_valid),
    .wb_ready      (md_wb_ready),
    .wb_addr       (md_wb_addr),
    .wb_data       (md_wb_data),
    .rd_valid      (md_rd_valid),
    .rd_ready      (md_rd_ready),
    .rd_addr       (md_rd_addr),
    .word_valid    (md_word_valid),
    .word_data     (md_word_data),
    .flush_start   (flush_start),
    .flush_back    (flush_back),
    .writes_idle   (writes_idle),
    .flush_request (flush_chain[0]),
    .flush_busy    (flush_busy)
  );

  // L2 arbiter
  zrop_l2_arb u_l2_arb (
    .clk              (core_clk),
    .rst_n            (center_rst_n),
    .power_on_reset   (power_on_reset),
    .test_enable      (scan_en),
    .raw_base         (raw_base),
    .l2_rd_req_valid  (l2_rd_req_valid),
    .l2_rd_req_ready  (l2_rd_req_ready),
    .l2_rd_req_addr   (l2_rd_req_addr),
    .l2_rd_rsp_valid  (l2_rd_rsp_valid),
    .l2_rd_rsp_ready  (l2_rd_rsp_ready),
    .l2_rd_rsp_data   (l2_rd_rsp_data),
    .l2_wr_valid      (l2_wr_valid),
    .l2_wr_ready      (l2_wr_ready),
    .l2_wr_addr       (l2_wr_addr),
    .l2_wr_data       (l2_wr_data),
    .md_wb_valid      (md_wb_valid),
    .md_wb_ready      (md_wb_ready),
    .md_wb_addr       (md_wb_addr),
    .md_wb_data       (md_wb_data),
    .md_rd_valid      (md_rd_valid),
    .md_rd_ready      (md_rd_ready),
    .md_rd_addr       (md_rd_addr),
    .md_word_valid    (md_word_valid),
    .md_word_data     (md_word_data),
    .fill_req_valid   (req_fill_valid),
    .fill_req_tp_addr (req_tp_addr),
    .fill_row_valid   (row_valid),
    .fill_row_data    (row_data),
    .evict_beat_valid (merged_valid),
    .evict_beat_data  (merged_data),
    .evict_pending    (beat_pending),
    .evict_credit     (beat_credit),
    .evict_done       (pack_done),
    .writes_idle      (writes_idle),
    .reads_due        (reads_due)
  );

  // APB registers
  zrop_apb_regs u_apb_regs (
    .apb_pclk          (apb_pclk),
    .apb_rst_n         (apb_rst_n),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_pstrb         (apb_pstrb),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .core_reset_seen_n (core_reset_seen_n),
    .core_clk          (core_clk),
    .core_rst_n        (center_rst_n),
    .flush_busy        (flush_busy),
    .reads_due         (reads_due),
    .enable            (enable),
    .flush_start       (flush_start),
    .zfunc             (zfunc),
    .zwrite            (zwrite),
    .clear_depth       (clear_depth),
    .md_base           (md_base),
    .raw_base          (raw_base)
  );

  // Lookup latency check. A LOOKUP that finds its bank ready and no other
  // slice waiting for that bank, and that makes no L2 access, must reach the
  // send register under its slice within 5 cycles of the receive register
  // (7 from the slice's own request register to its response register).
  logic [3:0]      waiting;
  logic [3:0][1:0] waiting_bank;

  for (genvar s = 0; s < 4; s++) begin : gen_probe
    logic       contended;
    logic       active;
    logic       clean;
    logic [2:0] age;

    always_comb begin
      contended = !bank_ready[req_tp_addr[s][1:0]];
      for (int o = 0; o < 4; o++) begin
        if (o != s && (req_bank_valid[o] || waiting[o]) && req_tp_addr[o][1:0] == req_tp_addr[s][1:0]) begin
          contended = 1'b1;
        end
      end
    end

    always_ff @(posedge core_clk) begin
      if (!center_rst_n || rsp_valid[s]) begin
        waiting[s] <= 1'b0;
        active     <= 1'b0;
      end else if (req_bank_valid[s]) begin
        waiting[s]      <= 1'b1;
        waiting_bank[s] <= req_tp_addr[s][1:0];
        active          <= !req_write[s] && !contended;
        clean           <= 1'b1;
        age             <= 3'd1;
      end else if (waiting[s]) begin
        if (md_wb_valid[waiting_bank[s]] || md_rd_valid[waiting_bank[s]]) begin
          clean <= 1'b0;
        end
        if (age != 3'd7) begin
          age <= age + 3'd1;
        end
      end
    end

    // The check starts once the synchronized reset has been seen low at a
    // clock edge: from the all-ones start of the gate-level runs it fired on
    // the first edge.
`ifndef SYNTHESIS
    logic checks_armed = 1'b0;
    always_ff @(posedge core_clk) begin
      if (!center_rst_n) begin
        checks_armed <= 1'b1;
      end
      if (checks_armed && center_rst_n && rsp_valid[s] && active && clean) begin
        lookup_latency: assert (age <= 3'd4);
      end
    end
`endif
  end

endmodule

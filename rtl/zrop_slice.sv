// Depth slice, the hardened partition placed four times. Quad-pairs run
// through I0 and I1 in the intake, P1 and P2 in the plane evaluator (the SRAM
// read is sampled at the end of P1 and registered at the end of P2), and T and
// W in the depth test. With four lanes every stage takes two cycles, and the
// pipeline advances on the second.
module zrop_slice #(
  parameter int LANES = 8
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  // north
  input  logic         qp_valid,
  output logic         qp_ready,
  input  logic [159:0] qp_data,
  output logic         res_valid,
  output logic [17:0]  res_data,

  // south
  output logic         md_req_valid,
  output logic [151:0] md_req_data,
  input  logic         md_rsp_valid,
  input  logic [127:0] md_rsp_data,
  input  logic         fill_valid,
  input  logic [191:0] fill_data,
  output logic         evict_valid,
  input  logic         evict_ready,
  output logic [191:0] evict_data,
  input  logic         evict_done,

  // flush-status chain
  input  logic         flush_in,
  output logic         flush_out,

  // configuration
  input  logic [2:0]   cfg_zfunc,
  input  logic         cfg_zwrite,
  input  logic [23:0]  cfg_clear_depth,

  // scan
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  logic clk;
  logic rst_n;
  logic test_enable;

  assign clk         = core_clk;
  assign test_enable = scan_en || test_mode;

  // Chains are stitched in the layout
  assign scan_out = '0;

  // south-edge registers
  logic         request_send;
  logic [151:0] request_word;
  logic         response_valid;
  logic [115:0] response_entry;
  logic         fill_row_valid;
  logic [191:0] fill_row;
  logic         evict_launch;
  logic [191:0] evict_beat;
  logic         evict_room;
  logic         evict_finished;
  logic         flush_request;
  logic         flush_complete;
  logic [2:0]   zfunc;
  logic         zwrite;
  logic [23:0]  clear_depth;

  zrop_slice_if u_slice_if (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .rst_n           (rst_n),
    .request_send    (request_send),
    .request_word    (request_word),
    .md_req_valid    (md_req_valid),
    .md_req_data     (md_req_data),
    .md_rsp_valid    (md_rsp_valid),
    .md_rsp_data     (md_rsp_data),
    .response_valid  (response_valid),
    .response_entry  (response_entry),
    .fill_valid      (fill_valid),
    .fill_data       (fill_data),
    .fill_row_valid  (fill_row_valid),
    .fill_row        (fill_row),
    .evict_launch    (evict_launch),
    .evict_beat      (evict_beat),
    .evict_valid     (evict_valid),
    .evict_data      (evict_data),
    .evict_ready     (evict_ready),
    .evict_room      (evict_room),
    .evict_done      (evict_done),
    .evict_finished  (evict_finished),
    .flush_in        (flush_in),
    .flush_request   (flush_request),
    .flush_complete  (flush_complete),
    .flush_out       (flush_out),
    .cfg_zfunc       (cfg_zfunc),
    .cfg_zwrite      (cfg_zwrite),
    .cfg_clear_depth (cfg_clear_depth),
    .zfunc           (zfunc),
    .zwrite          (zwrite),
    .clear_depth     (clear_depth)
  );

  // pipeline step
  logic advance;
  logic phase;

  if (LANES == 8) begin : g_full_rate
    assign advance = 1'b1;
    assign phase   = 1'b0;
  end else begin : g_half_rate
    logic phase_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        phase_q <= 1'b0;
      end else begin
        phase_q <= !phase_q;
      end
    end

    assign phase   = phase_q;
    assign advance = phase_q;
  end

  // intake
  logic         issue;
  logic [9:0]   issue_tag;
  logic [3:0]   issue_quad;
  logic [7:0]   issue_cover;
  logic [115:0] issue_planes;
  logic [3:0]   issue_slot;
  logic         pipe_busy;
  logic         depth_busy;
  logic [3:0]   service_slot;
  logic [21:0]  victim_address;
  logic         compress_start;
  logic         compress_done;
  logic         compress_busy;
  logic [127:0] compress_entry;
  logic         expand_done;
  logic         expand_start;
  logic         write_enable;
  logic [7:0]   w_row;

  zrop_intake u_intake (
    .clk            (clk),
    .rst_n          (rst_n),
    .advance        (advance),
    .qp_valid       (qp_valid),
    .qp_ready       (qp_ready),
    .qp_data        (qp_data),
    .issue          (issue),
    .issue_tag      (issue_tag),
    .issue_quad     (issue_quad),
    .issue_cover    (issue_cover),
    .issue_planes   (issue_planes),
    .issue_slot     (issue_slot),
    .pipe_busy      (pipe_busy),
    .dirty_set      (write_enable),
    .dirty_slot     (w_row[7:4]),
    .flush_request  (flush_request),
    .flush_complete (flush_complete),
    .request_send   (request_send),
    .request_word   (request_word),
    .response_valid (response_valid),
    .response_modes (response_entry[3:0]),
    .service_slot   (service_slot),
    .victim_address (victim_address),
    .compress_start (compress_start),
    .compress_done  (compress_done),
    .compress_entry (compress_entry),
    .expand_start   (expand_start),
    .expand_done    (expand_done)
  );

  // pipeline control
  logic       p1_valid;
  logic       p2_valid;
  logic       t_valid;
  logic [9:0] p1_tag;
  logic [9:0] p2_tag;
  logic [9:0] t_tag;
  logic [7:0] p1_row;
  logic [7:0] p2_row;
  logic [7:0] t_row;
  logic [7:0] p1_cover;
  logic [7:0] p2_cover;
  logic [7:0] t_cover;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
      p2_valid <= 1'b0;
      t_valid  <= 1'b0;
    end else if (advance) begin
      p1_valid <= issue;
      p2_valid <= p1_valid;
      t_valid  <= p2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      p1_tag   <= issue_tag;
      p1_row   <= {issue_slot, issue_quad};
      p1_cover <= issue_cover;
    end
    if (advance && p1_valid) begin
      p2_tag   <= p1_tag;
      p2_row   <= p1_row;
      p2_cover <= p1_cover;
    end
    if (advance && p2_valid) begin
      t_tag    <= p2_tag;
      t_row    <= p2_row;
      t_cover  <= p2_cover;
    end
  end

  assign pipe_busy = p1_valid || p2_valid || t_valid || depth_busy;

  // plane evaluation
  logic [191:0] new_row;

  zrop_plane_eval #(
    .LANES (LANES)
  ) u_plane_eval (
    .clk      (clk),
    .advance  (advance),
    .phase    (phase),
    .load     (advance),
    .quad     (issue_quad),
    .planes   (issue_planes),
    .p1_valid (p1_valid),
    .p2_valid (p2_valid),
    .depth    (new_row)
  );

  // tile store
  logic         pipe_read;
  logic [191:0] write_data;
  logic         comp_read;
  logic [7:0]   comp_read_address;
  logic         decomp_write;
  logic [1:0]   decomp_write_bank;
  logic [7:0]   decomp_write_address;
  logic [191:0] decomp_write_data;
  logic [191:0] read_data;
  logic [191:0] stored_row;

  // Drop the read when a write to the same row lands on this edge. The macro
  // output is undefined then, and the row is forwarded into the stored row.
  assign pipe_read = p1_valid && advance && !(write_enable && (w_row == p1_row));

  zrop_tile_store u_tile_store (
    .clk               (clk),
    .rst_n             (rst_n),
    .pipe_read         (pipe_read),
    .pipe_read_row     (p1_row),
    .pipe_write        (write_enable),
    .pipe_write_row    (w_row),
    .pipe_write_data   (write_data),
    .comp_read         (comp_read),
    .comp_read_row     (comp_read_address),
    .decomp_write      (decomp_write),
    .decomp_write_bank (decomp_write_bank),
    .decomp_write_row  (decomp_write_address),
    .decomp_write_data (decomp_write_data),
    .read_data         (read_data)
  );

  // depth test
  zrop_depth_test #(
    .LANES (LANES)
  ) u_depth_test (
    .clk          (clk),
    .rst_n        (rst_n),
    .advance      (advance),
    .phase        (phase),
    .zfunc        (zfunc),
    .zwrite       (zwrite),
    .p1_valid     (p1_valid),
    .p1_row       (p1_row),
    .p2_valid     (p2_valid),
    .p2_row       (p2_row),
    .read_data    (read_data),
    .capture      (compress_busy),
    .stored_row   (stored_row),
    .t_valid      (t_valid),
    .t_row        (t_row),
    .t_cover      (t_cover),
    .t_tag        (t_tag),
    .new_row      (new_row),
    .w_row        (w_row),
    .write_enable (write_enable),
    .write_data   (write_data),
    .busy         (depth_busy),
    .res_valid    (res_valid),
    .res_data     (res_data)
  );

  // miss service
  zrop_tile_comp u_tile_comp (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (test_enable),
    .start          (compress_start),
    .slot           (service_slot),
    .address        (victim_address),
    .busy           (compress_busy),
    .done           (compress_done),
    .entry          (compress_entry),
    .read           (comp_read),
    .read_address   (comp_read_address),
    .read_data      (read_data),
    .read_row       (stored_row),
    .evict_room     (evict_room),
    .evict_launch   (evict_launch),
    .evict_beat     (evict_beat),
    .evict_finished (evict_finished)
  );

  zrop_tile_decomp u_tile_decomp (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (test_enable),
    .clear_depth    (clear_depth),
    .start          (expand_start),
    .entry          (response_entry),
    .slot           (service_slot),
    .done           (expand_done),
    .fill_row_valid (fill_row_valid),
    .fill_row       (fill_row),
    .write          (decomp_write),
    .write_bank     (decomp_write_bank),
    .write_address  (decomp_write_address),
    .write_data     (decomp_write_data)
  );

endmodule

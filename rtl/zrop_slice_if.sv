// South-edge registers, configuration copies and the flush-status chain flop
module zrop_slice_if (
  input  logic         clk,

  // reset
  input  logic         core_rst_n,
  output logic         rst_n,

  // metadata request
  input  logic         request_send,
  input  logic [151:0] request_word,
  output logic         md_req_valid,
  output logic [151:0] md_req_data,

  // metadata response
  input  logic         md_rsp_valid,
  // mtag is set by the cache and never read here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] md_rsp_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         response_valid,
  output logic [115:0] response_entry,

  // fill rows
  input  logic         fill_valid,
  input  logic [191:0] fill_data,
  output logic         fill_row_valid,
  output logic [191:0] fill_row,

  // evict packet
  input  logic         evict_launch,
  input  logic [191:0] evict_beat,
  output logic         evict_valid,
  output logic [191:0] evict_data,
  input  logic         evict_ready,
  output logic         evict_room,
  input  logic         evict_done,
  output logic         evict_finished,

  // flush-status chain
  input  logic         flush_in,
  output logic         flush_request,
  input  logic         flush_complete,
  output logic         flush_out,

  // configuration
  input  logic [2:0]   cfg_zfunc,
  input  logic         cfg_zwrite,
  input  logic [23:0]  cfg_clear_depth,
  output logic [2:0]   zfunc,
  output logic         zwrite,
  output logic [23:0]  clear_depth
);

  // Reset copy
  always_ff @(posedge clk) begin
    rst_n <= core_rst_n;
  end

  // Control flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      md_req_valid   <= 1'b0;
      response_valid <= 1'b0;
      fill_row_valid <= 1'b0;
      evict_valid    <= 1'b0;
      evict_room     <= 1'b0;
      evict_finished <= 1'b0;
      flush_request  <= 1'b0;
      flush_out      <= 1'b0;
    end else begin
      md_req_valid   <= request_send;
      response_valid <= md_rsp_valid;
      fill_row_valid <= fill_valid;
      evict_valid    <= evict_launch;
      evict_room     <= evict_ready;
      evict_finished <= evict_done;
      flush_request  <= flush_in;
      flush_out      <= flush_complete;
    end
  end

  // Data flops
  always_ff @(posedge clk) begin
    if (request_send) begin
      md_req_data <= request_word;
    end
    if (md_rsp_valid) begin
      response_entry <= md_rsp_data[115:0];
    end
    if (fill_valid) begin
      fill_row <= fill_data;
    end
    if (evict_launch) begin
      evict_data <= evict_beat;
    end
  end

  // Static configuration
  always_ff @(posedge clk) begin
    zfunc       <= cfg_zfunc;
    zwrite      <= cfg_zwrite;
    clear_depth <= cfg_clear_depth;
  end

endmodule

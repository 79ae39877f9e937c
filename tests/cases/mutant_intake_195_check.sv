// Proof of sign-off's mutant at zrop_intake.sv:195, with tests/cases/mutant_equiv.sh

// The mutant loads i1_slot from service_slot on expand_done in any state, not
// only in S_EXPAND, and a load from pop takes priority in both. It can differ
// from the design only in a cycle with expand_done outside S_EXPAND, so we
// show that the intake and the decompressor, wired as in the slice, never
// reach one. The decompressor's datapath clock and fill_mode are cut, which
// lets done come at any time after the 16th row.
module intake_expand_check (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         advance,
  input  logic         qp_valid,
  input  logic [159:0] qp_data,
  input  logic         pipe_busy,
  input  logic         dirty_set,
  input  logic [3:0]   dirty_slot,
  input  logic         flush_request,
  input  logic         response_valid,
  input  logic [3:0]   response_modes,
  input  logic         compress_done,
  input  logic [127:0] compress_entry,
  input  logic [115:0] response_entry,
  input  logic [23:0]  clear_depth,
  input  logic         fill_row_valid,
  input  logic [191:0] fill_row
);

  logic [3:0] service_slot;
  logic       expand_start;
  logic       expand_done;

  zrop_intake u_intake (
    .clk, .rst_n, .advance, .qp_valid, .qp_ready(), .qp_data,
    .issue(), .issue_tag(), .issue_quad(), .issue_cover(), .issue_planes(), .issue_slot(),
    .pipe_busy, .dirty_set, .dirty_slot, .flush_request, .flush_complete(),
    .request_send(), .request_word(), .response_valid, .response_modes,
    .service_slot, .victim_address(), .compress_start(), .compress_done, .compress_entry,
    .expand_start, .expand_done
  );

  zrop_tile_decomp u_decomp (
    .clk, .rst_n, .test_enable, .clear_depth, .start(expand_start), .entry(response_entry),
    .slot(service_slot), .done(expand_done), .fill_row_valid, .fill_row,
    .write(), .write_address(), .write_data()
  );

  localparam logic [3:0] S_FILL   = 4'd6;
  localparam logic [3:0] S_EXPAND = 4'd7;

  // Any start state, with the reset asserted in the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb
    if (!started)
      assume (!rst_n);

  always_comb
    if (started)
      assert (!expand_done || u_intake.state == S_EXPAND);

`ifdef INDUCTION_INVARIANTS
  wire expanding = (u_intake.state == S_FILL) || (u_intake.state == S_EXPAND);

  always_comb begin
    if (started) begin
      assert (u_decomp.state == 2'd0 || (expanding && !expand_done));
      assert (!expanding || u_decomp.state != 2'd0 || expand_done);
      assert (!expand_done || u_decomp.state == 2'd0);
    end
  end
`endif

endmodule

// Proof of sign-off's mutant at zrop_depth_test.sv:161, with tests/cases/mutant_equiv.sh

// The design and the mutant each drive a compressor from their stored row, as
// the slice does, and both take the same inputs from a start of zeros. The
// valid bits of P1, P2 and T and the pipeline step are made as in the slice,
// from a free issue. Every output of the depth test and of the compressor is
// compared in every cycle. The clock gate is simulated with its latch, so the
// proof runs with multiclock on.
module depth_row_check #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         issue,
  input  logic [2:0]   zfunc,
  input  logic         zwrite,
  input  logic [7:0]   p1_row,
  input  logic [7:0]   p2_row,
  input  logic [7:0]   t_row,
  input  logic [7:0]   t_cover,
  input  logic [9:0]   t_tag,
  input  logic [191:0] new_row,
  input  logic [191:0] read_data,
  input  logic         start,
  input  logic [3:0]   slot,
  input  logic [21:0]  address,
  input  logic         evict_room,
  input  logic         evict_finished
);

  // pipeline step and valid bits
  logic advance;
  logic phase;
  logic p1_valid;
  logic p2_valid;
  logic t_valid;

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

  // design and mutant
  logic [191:0] stored_row [2];
  logic [7:0]   w_row [2];
  logic         write_enable [2];
  logic [191:0] write_data [2];
  logic         depth_busy [2];
  logic         res_valid [2];
  logic [17:0]  res_data [2];
  logic         compress_busy [2];
  logic         done [2];
  logic [127:0] entry [2];
  logic         read [2];
  logic [7:0]   read_address [2];
  logic         evict_launch [2];
  logic [191:0] evict_beat [2];

  zrop_depth_test #(.LANES(LANES)) gold (.clk, .rst_n, .advance, .phase, .zfunc, .zwrite,
    .p1_valid, .p1_row, .p2_valid, .p2_row, .read_data, .capture(compress_busy[0]),
    .stored_row(stored_row[0]), .t_valid, .t_row, .t_cover, .t_tag, .new_row, .w_row(w_row[0]),
    .write_enable(write_enable[0]), .write_data(write_data[0]), .busy(depth_busy[0]),
    .res_valid(res_valid[0]), .res_data(res_data[0]));

  zrop_tile_comp gold_comp (.clk, .rst_n, .test_enable, .start, .slot, .address, .busy(compress_busy[0]),
    .done(done[0]), .entry(entry[0]), .read(read[0]), .read_address(read_address[0]), .read_data,
    .read_row(stored_row[0]), .evict_room, .evict_launch(evict_launch[0]), .evict_beat(evict_beat[0]),
    .evict_finished);

  zrop_depth_test_mutant #(.LANES(LANES)) gate (.clk, .rst_n, .advance, .phase, .zfunc, .zwrite,
    .p1_valid, .p1_row, .p2_valid, .p2_row, .read_data, .capture(compress_busy[1]),
    .stored_row(stored_row[1]), .t_valid, .t_row, .t_cover, .t_tag, .new_row, .w_row(w_row[1]),
    .write_enable(write_enable[1]), .write_data(write_data[1]), .busy(depth_busy[1]),
    .res_valid(res_valid[1]), .res_data(res_data[1]));

  zrop_tile_comp gate_comp (.clk, .rst_n, .test_enable, .start, .slot, .address, .busy(compress_busy[1]),
    .done(done[1]), .entry(entry[1]), .read(read[1]), .read_address(read_address[1]), .read_data,
    .read_row(stored_row[1]), .evict_room, .evict_launch(evict_launch[1]), .evict_beat(evict_beat[1]),
    .evict_finished);

  always_comb begin
    assert (w_row[0] == w_row[1]);
    assert (write_enable[0] == write_enable[1]);
    assert (write_data[0] == write_data[1]);
    assert (depth_busy[0] == depth_busy[1]);
    assert (res_valid[0] == res_valid[1]);
    assert (res_data[0] == res_data[1]);
    assert (compress_busy[0] == compress_busy[1]);
    assert (done[0] == done[1]);
    assert (entry[0] == entry[1]);
    assert (read[0] == read[1]);
    assert (read_address[0] == read_address[1]);
    assert (evict_launch[0] == evict_launch[1]);
    assert (evict_beat[0] == evict_beat[1]);
  end

`ifdef INDUCTION_INVARIANTS
  // invariants for the induction
  localparam logic [2:0] S_IDLE = 3'd0, S_ANALYZE = 3'd1;
  wire analyze = gold_comp.state == S_ANALYZE;
  wire [4:0] step = gold_comp.step;

  always_comb begin
    assert (gold.w_valid == gate.w_valid);
    assert (gold.w_pass == gate.w_pass);
    assert (gold.w_tag == gate.w_tag);
    assert (gold.match_leaving == gate.match_leaving);
    assert (gold.match_written == gate.match_written);
    assert (gold.match_history == gate.match_history);
    assert (gold.history_valid == gate.history_valid);
    assert (gold.history_data == gate.history_data);
    assert (!t_valid || stored_row[0] == stored_row[1]);
    assert (!p2_valid || !gold.match_leaving || t_valid);

    assert (gold_comp.state == gate_comp.state);
    assert (gold_comp.step == gate_comp.step);
    assert (gold_comp.header == gate_comp.header);
    assert (gold_comp.victim_slot == gate_comp.victim_slot);
    assert (gold_comp.take_candidates == gate_comp.take_candidates);
    assert (gold_comp.take_diagonal == gate_comp.take_diagonal);
    assert (gold_comp.advance_plane == gate_comp.advance_plane);
    assert (gold_comp.check == gate_comp.check);
    assert (gold_comp.checked == gate_comp.checked);
    assert (gold_comp.decide == gate_comp.decide);
    assert (gold_comp.base == gate_comp.base);
    assert (gold_comp.gx == gate_comp.gx);
    assert (gold_comp.gy == gate_comp.gy);
    assert (gold_comp.diagonal == gate_comp.diagonal);
    assert (gold_comp.mismatch_q == gate_comp.mismatch_q);
    assert (gold_comp.fail == gate_comp.fail);
    assert (gold_comp.offset == gate_comp.offset);
    assert (gold_comp.offset_fits == gate_comp.offset_fits);
    assert (gold_comp.same_gradients == gate_comp.same_gradients);
    assert (gold_comp.g_view[0].u_plane.origin == gate_comp.g_view[0].u_plane.origin);
    assert (gold_comp.g_view[0].u_plane.line_start == gate_comp.g_view[0].u_plane.line_start);
    assert (gold_comp.g_view[0].u_plane.column == gate_comp.g_view[0].u_plane.column);
    assert (gold_comp.g_view[0].u_plane.row == gate_comp.g_view[0].u_plane.row);
    assert (gold_comp.g_view[1].u_plane.origin == gate_comp.g_view[1].u_plane.origin);
    assert (gold_comp.g_view[1].u_plane.line_start == gate_comp.g_view[1].u_plane.line_start);
    assert (gold_comp.g_view[1].u_plane.column == gate_comp.g_view[1].u_plane.column);
    assert (gold_comp.g_view[1].u_plane.row == gate_comp.g_view[1].u_plane.row);
    assert (gold_comp.u_clock_gate.u_icg.enable_latched == gate_comp.u_clock_gate.u_icg.enable_latched);
    assert (gold_comp.state <= 3'd4);
    assert (!analyze || step <= 5'd22);
    assert (gold_comp.state == S_IDLE || (analyze && step == 5'd0) || stored_row[0] == stored_row[1]);
    assert (!gold_comp.take_candidates || (analyze && step == 5'd2));
    assert (!gold_comp.check || (analyze && step >= 5'd5 && step <= 5'd20));
    assert (!gold_comp.decide || (analyze && step == 5'd22));
    assert (!(analyze && step == 5'd22) || gold_comp.decide);
  end

  if (LANES != 8) begin : g_half_invariants
    always_comb
      assert (gold.g_result_held.res_held == gate.g_result_held.res_held);
  end
`endif

endmodule

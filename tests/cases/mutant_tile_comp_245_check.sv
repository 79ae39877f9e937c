// Proof of sign-off's mutant at zrop_tile_comp.sv:245, with tests/cases/mutant_equiv.sh

// The design and the mutant take the same inputs from a start of zeros, and
// every output is compared in every cycle. The clock gate is simulated with
// its latch, so the proof runs with multiclock on.
module tile_comp_check (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         start,
  input  logic [3:0]   slot,
  input  logic [21:0]  address,
  input  logic [191:0] read_data,
  input  logic [191:0] read_row,
  input  logic         evict_room,
  input  logic         evict_finished
);
  logic         busy [2];
  logic         done [2];
  logic [127:0] entry [2];
  logic         read [2];
  logic [7:0]   read_address [2];
  logic         evict_launch [2];
  logic [191:0] evict_beat [2];

  zrop_tile_comp gold (.clk, .rst_n, .test_enable, .start, .slot, .address, .busy(busy[0]), .done(done[0]),
    .entry(entry[0]), .read(read[0]), .read_address(read_address[0]), .read_data, .read_row, .evict_room,
    .evict_launch(evict_launch[0]), .evict_beat(evict_beat[0]), .evict_finished);

  zrop_tile_comp_mutant gate (.clk, .rst_n, .test_enable, .start, .slot, .address, .busy(busy[1]), .done(done[1]),
    .entry(entry[1]), .read(read[1]), .read_address(read_address[1]), .read_data, .read_row, .evict_room,
    .evict_launch(evict_launch[1]), .evict_beat(evict_beat[1]), .evict_finished);

  always_comb begin
    assert (busy[0] == busy[1]);
    assert (done[0] == done[1]);
    assert (entry[0] == entry[1]);
    assert (read[0] == read[1]);
    assert (read_address[0] == read_address[1]);
    assert (evict_launch[0] == evict_launch[1]);
    assert (evict_beat[0] == evict_beat[1]);
  end

`ifdef INDUCTION_INVARIANTS
  localparam logic [2:0] S_ANALYZE = 3'd1;
  wire analyze = gold.state == S_ANALYZE;
  wire [4:0] step = gold.step;

  always_comb begin
    assert (gold.state == gate.state);
    assert (gold.step == gate.step);
    assert (gold.header == gate.header);
    assert (gold.victim_slot == gate.victim_slot);
    assert (gold.take_candidates == gate.take_candidates);
    assert (gold.take_diagonal == gate.take_diagonal);
    assert (gold.advance_plane == gate.advance_plane);
    assert (gold.check == gate.check);
    assert (gold.checked == gate.checked);
    assert (gold.decide == gate.decide);
    assert (gold.base == gate.base);
    assert (gold.gx == gate.gx);
    assert (gold.gy == gate.gy);
    assert (gold.diagonal == gate.diagonal);
    assert (gold.mismatch_q == gate.mismatch_q);
    assert (gold.fail == gate.fail);
    assert (gold.offset == gate.offset);
    assert (gold.offset_fits == gate.offset_fits);
    assert (gold.entry == gate.entry);
    assert (gold.g_view[0].u_plane.origin == gate.g_view[0].u_plane.origin);
    assert (gold.g_view[0].u_plane.line_start == gate.g_view[0].u_plane.line_start);
    assert (gold.g_view[0].u_plane.column == gate.g_view[0].u_plane.column);
    assert (gold.g_view[0].u_plane.row == gate.g_view[0].u_plane.row);
    assert (gold.g_view[1].u_plane.origin == gate.g_view[1].u_plane.origin);
    assert (gold.g_view[1].u_plane.line_start == gate.g_view[1].u_plane.line_start);
    assert (gold.g_view[1].u_plane.column == gate.g_view[1].u_plane.column);
    assert (gold.g_view[1].u_plane.row == gate.g_view[1].u_plane.row);
    assert (gold.u_clock_gate.u_icg.enable_latched == gate.u_clock_gate.u_icg.enable_latched);
    assert (gold.state <= 3'd4);
    assert (!analyze || step <= 5'd22);
    assert (!gold.take_candidates || (analyze && step == 5'd2));
    assert (!gold.take_diagonal || (analyze && step == 5'd3));
    assert (!gold.decide || (analyze && step == 5'd22));
    assert (!(analyze && step == 5'd2) || gold.take_candidates);
    assert (!(analyze && step == 5'd3) || gold.take_diagonal);
    assert (!(analyze && step == 5'd22) || gold.decide);
    assert (!(analyze && step >= 5'd4)
            || gold.same_gradients == ((gold.gx[1] == gold.gx[0]) && (gold.gy[1] == gold.gy[0])));
    assert (!(analyze && step >= 5'd5)
            || gate.same_gradients == ((gate.gx[1] == gate.gx[0]) && (gate.gy[1] == gate.gy[0])));
  end
`endif
endmodule

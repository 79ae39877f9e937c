// Proof of sign-off's mutant at zrop_intake.sv:264, with tests/cases/mutant_equiv.sh

// The design and the mutant take the same inputs from a start of zeros. Every
// output is compared in every cycle, except the three that the slice reads
// only at certain times: request_word is registered only with request_send
// (zrop_slice_if.sv), service_slot is taken by the compressor and the
// decompressor only on their start, and victim_address is read by the
// compressor and sent in request_word only while the intake waits in
// S_COMPRESS, where request_word carries OP_WRITE.
module intake_slot_check (
  input  logic         clk,
  input  logic         rst_n,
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
  input  logic         expand_done
);
  logic qp_ready [2];
  logic issue [2];
  logic [9:0] issue_tag [2];
  logic [3:0] issue_quad [2];
  logic [7:0] issue_cover [2];
  logic [115:0] issue_planes [2];
  logic [3:0] issue_slot [2];
  logic flush_complete [2];
  logic request_send [2];
  logic [151:0] request_word [2];
  logic [3:0] service_slot [2];
  logic [21:0] victim_address [2];
  logic compress_start [2];
  logic expand_start [2];

  zrop_intake gold (.clk, .rst_n, .advance, .qp_valid, .qp_ready(qp_ready[0]), .qp_data,
    .issue(issue[0]), .issue_tag(issue_tag[0]), .issue_quad(issue_quad[0]), .issue_cover(issue_cover[0]),
    .issue_planes(issue_planes[0]), .issue_slot(issue_slot[0]), .pipe_busy, .dirty_set, .dirty_slot,
    .flush_request, .flush_complete(flush_complete[0]), .request_send(request_send[0]),
    .request_word(request_word[0]), .response_valid, .response_modes, .service_slot(service_slot[0]),
    .victim_address(victim_address[0]), .compress_start(compress_start[0]), .compress_done, .compress_entry,
    .expand_start(expand_start[0]), .expand_done);

  zrop_intake_mutant gate (.clk, .rst_n, .advance, .qp_valid, .qp_ready(qp_ready[1]), .qp_data,
    .issue(issue[1]), .issue_tag(issue_tag[1]), .issue_quad(issue_quad[1]), .issue_cover(issue_cover[1]),
    .issue_planes(issue_planes[1]), .issue_slot(issue_slot[1]), .pipe_busy, .dirty_set, .dirty_slot,
    .flush_request, .flush_complete(flush_complete[1]), .request_send(request_send[1]),
    .request_word(request_word[1]), .response_valid, .response_modes, .service_slot(service_slot[1]),
    .victim_address(victim_address[1]), .compress_start(compress_start[1]), .compress_done, .compress_entry,
    .expand_start(expand_start[1]), .expand_done);

  always_comb begin
    assert (qp_ready[0] == qp_ready[1]);
    assert (issue[0] == issue[1]);
    assert (issue_tag[0] == issue_tag[1]);
    assert (issue_quad[0] == issue_quad[1]);
    assert (issue_cover[0] == issue_cover[1]);
    assert (issue_planes[0] == issue_planes[1]);
    assert (issue_slot[0] == issue_slot[1]);
    assert (flush_complete[0] == flush_complete[1]);
    assert (request_send[0] == request_send[1]);
    assert (compress_start[0] == compress_start[1]);
    assert (expand_start[0] == expand_start[1]);
    if (request_send[0])
      assert (request_word[0] == request_word[1]);
    if (request_word[0][151:150] == 2'd1)
      assert (victim_address[0] == victim_address[1]);
    if (compress_start[0] || expand_start[0])
      assert (service_slot[0] == service_slot[1]);
  end

`ifdef INDUCTION_INVARIANTS
  // invariants for the induction
  localparam logic [3:0] S_RUN = 4'd0, S_DRAIN = 4'd1, S_VICTIM = 4'd2, S_COMPRESS = 4'd3, S_WRITE = 4'd4,
                         S_LOOKUP = 4'd5, S_FILL = 4'd6, S_EXPAND = 4'd7, S_FLUSHED = 4'd8;
  wire [3:0] state = gold.state;
  wire serving = (state == S_DRAIN) || (state == S_LOOKUP) || (state == S_FILL) || (state == S_EXPAND);

  always_comb begin
    assert (gold.state == gate.state);
    assert (gold.sweeping == gate.sweeping);
    assert (gold.skid_entry == gate.skid_entry);
    assert (gold.write_pointer == gate.write_pointer);
    assert (gold.read_pointer == gate.read_pointer);
    assert (gold.skid_count == gate.skid_count);
    assert (gold.i1_valid == gate.i1_valid);
    assert (gold.i1_hit == gate.i1_hit);
    assert (gold.i1_slot == gate.i1_slot);
    assert (gold.i1_data == gate.i1_data);
    assert (gold.tag == gate.tag);
    assert (gold.slot_valid == gate.slot_valid);
    assert (gold.slot_dirty == gate.slot_dirty);
    assert (gold.round_robin == gate.round_robin);
    assert (gold.outstanding == gate.outstanding);
    assert (state <= S_FLUSHED);
    assert (state != S_FLUSHED || (gold.service_slot == 4'd0 && gate.service_slot == 4'd0 && gold.sweeping));
    assert (state == S_RUN || state == S_DRAIN || gold.service_slot == gate.service_slot);
    assert (state != S_RUN || gold.i1_valid || gate.service_slot == 4'd0);
    assert (!(state == S_RUN || serving) || !gold.sweeping);
    assert (!serving || gold.i1_valid);
    assert (gold.sweeping || state == S_RUN || gold.i1_valid);
    assert (state != S_COMPRESS || gold.victim_address == gate.victim_address);
  end
`endif

endmodule

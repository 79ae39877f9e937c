// Proof of sign-off's mutant at zrop_reset_sync.sv:12 in u_por_sync, with tests/cases/mutant_equiv.sh

// The mutant's stage1 is never cleared, so after por_n rises its power_on_reset
// falls one cycle before the design's. power_on_reset only clears the L2
// arbiter's count of due read beats, so the mutant can differ from the design
// only if the count is not 0, or a read is taken or answered, in that cycle.
// We show that the top never reaches one under the inputs the Interface
// allows, with the mutant's synchronizer and the flop behind it set beside the
// top. The slices, the metadata cache, the crossbar, the APB registers, the
// fill engine, the evict packers and the clock gates are cut, so their outputs
// are free.
module por_reset_check (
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
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  zrop_top dut (.*);

  // mutant's synchronizer and flop
  logic mutant_por_sync_n;
  logic mutant_power_on_reset;

  zrop_reset_sync_mutant u_mutant_sync (
    .clk       (core_clk),
    .rst_n_in  (por_n),
    .test_mode (test_mode),
    .rst_n_out (mutant_por_sync_n)
  );

  always_ff @(posedge core_clk) begin
    mutant_power_on_reset <= !mutant_por_sync_n;
  end

  // Any start state, the same in both, with por_n asserted at power-on
  logic started = 1'b0;
  logic released = 1'b0;

  always_ff @(posedge core_clk) begin
    started <= 1'b1;
    if (por_n) begin
      released <= 1'b1;
    end
  end

  // The Interface, section "Clocks and resets": por_n is asserted only at
  // power-on, and both other resets overlap it for the whole time. Section
  // "Scan and test": test_mode and scan_en are 0 in functional use.
  always_comb begin
    if (!started) begin
      assume (!por_n);
      assume (u_mutant_sync.stage1 == dut.u_por_sync.stage1);
      assume (u_mutant_sync.stage2 == dut.u_por_sync.stage2);
      assume (mutant_power_on_reset == dut.power_on_reset);
    end
    if (released) begin
      assume (por_n);
    end
    if (!por_n) begin
      assume (!core_rst_n && !apb_presetn);
    end
    assume (!test_mode && !scan_en);
  end

  always_comb
    if (dut.power_on_reset != mutant_power_on_reset)
      assert (dut.u_l2_arb.due == 5'd0 && !dut.u_l2_arb.request_taken && !dut.u_l2_arb.beat_taken);

`ifdef INDUCTION_INVARIANTS
  // invariants for the induction
  wire core_stage1 = dut.u_core_reset_sync.stage1;
  wire core_stage2 = dut.u_core_reset_sync.stage2;
  wire por_stage1  = dut.u_por_sync.stage1;
  wire por_stage2  = dut.u_por_sync.stage2;

  always_comb begin
    if (started) begin
      assert (!core_stage1 || por_stage1);
      assert (!core_stage2 || por_stage2);
      assert (!por_stage2 || por_stage1);
      assert (!dut.center_rst_n || por_stage2);
      assert (por_stage2 || dut.power_on_reset);
      assert (!por_stage1 || u_mutant_sync.stage1);
      assert (!por_stage2 || u_mutant_sync.stage2);
      assert (dut.power_on_reset || !mutant_power_on_reset);
    end
  end
`endif

endmodule

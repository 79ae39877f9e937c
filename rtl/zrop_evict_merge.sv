// Merge of the evict beats of the two slices of one half, placed under the inner slice
module zrop_evict_merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic [1:0]   beat_valid,
  input  logic [1:0][191:0] beat_data,
  output logic         merged_valid,
  output logic [191:0] merged_data
);

  logic merge_clk;

  zrop_clock_gate u_gate (
    .clk         (clk),
    .enable      (beat_valid != '0),
    .test_enable (test_enable),
    .gated_clk   (merge_clk)
  );

  // Only the slice that holds the packer's credits sends
  always_ff @(posedge merge_clk) begin
    merged_data <= beat_valid[0] ? beat_data[0] : beat_data[1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merged_valid <= 1'b0;
    end else begin
      merged_valid <= (beat_valid != '0);
    end
  end

endmodule

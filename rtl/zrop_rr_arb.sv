// Round-robin pick with a registered last-grant pointer
module zrop_rr_arb #(
  parameter int N = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  input  logic         advance,
  output logic [N-1:0] grant
);

  logic [N-1:0] last;
  logic [N-1:0] above;
  logic [N-1:0] upper;

  // Positions after the last grant come first
  always_comb begin
    above = '0;
    for (int i = 1; i < N; i++) begin
      above[i] = above[i-1] | last[i-1];
    end
  end

  assign upper = request & above;
  assign grant = (upper != '0) ? (upper & (~upper + 1'b1)) : (request & (~request + 1'b1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= N'(1) << (N - 1);
    end else if (advance && (grant != '0)) begin
      last <= grant;
    end
  end

endmodule

// Crossbar from the four slices to the four metadata banks. A request waits in
// a pending bit until its bank (tp_addr[1:0]) grants it, and the bank then
// reads the request held under the slice through its owner select. A slice has
// one request outstanding, so a bank serves one slice's requests in order.
module zrop_xbar (
  input  logic                 clk,
  input  logic                 rst_n,

  // slice side
  input  logic [3:0]           req_valid,
  input  logic [3:0]           req_write,
  input  logic [3:0][21:0]     req_tp_addr,
  input  logic [3:0][115:0]    req_entry,
  output logic [3:0]           rsp_valid,
  output logic [3:0][127:0]    rsp_data,

  // bank side
  output logic [3:0]           bank_valid,
  output logic [3:0][7:0]      bank_index,
  output logic [3:0]           bank_write,
  output logic [3:0][11:0]     bank_tag,
  output logic [3:0][115:0]    bank_entry,
  input  logic [3:0]           bank_ready,
  input  logic [3:0]           bank_rsp_valid,
  input  logic [3:0][127:0]    bank_rsp_data
);

  logic [3:0]      pending;
  logic [3:0][3:0] want;
  logic [3:0][3:0] pick;
  logic [3:0][3:0] grant;
  logic [3:0]      granted;
  logic [3:0][1:0] owner;
  logic [3:0][1:0] slice_bank;
  logic [3:0][1:0] grant_index;

  // Requests by bank
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int s = 0; s < 4; s++) begin
        want[b][s] = (req_valid[s] || pending[s]) && (req_tp_addr[s][1:0] == 2'(b));
      end
    end
  end

  // Arbiter per bank
  for (genvar b = 0; b < 4; b++) begin : gen_arb
    zrop_rr_arb #(
      .N (4)
    ) u_arb (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (want[b]),
      .advance (bank_ready[b]),
      .grant   (pick[b])
    );
    assign grant[b] = bank_ready[b] ? pick[b] : 4'd0;
  end

  always_comb begin
    granted = '0;
    for (int b = 0; b < 4; b++) begin
      granted        = granted | grant[b];
      grant_index[b] = {grant[b][3] || grant[b][2], grant[b][3] || grant[b][1]};
    end
  end

  // Owner of each bank, and the bank each slice waits for
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= (pending | req_valid) & ~granted;
    end
  end

  // The selects are reset because a slice's answer valid reads them before
  // its first grant, while other slices are being answered.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner      <= '0;
      slice_bank <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (grant[b] != '0) begin
          owner[b]                   <= grant_index[b];
          slice_bank[grant_index[b]] <= 2'(b);
        end
      end
    end
  end

  // Bank inputs: the index comes with the grant, the rest from the owner
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_valid[b] = (grant[b] != '0);
      bank_index[b] = req_tp_addr[grant_index[b]][9:2];
      bank_write[b] = req_write[owner[b]];
      bank_tag[b]   = req_tp_addr[owner[b]][21:10];
      bank_entry[b] = req_entry[owner[b]];
    end
  end

  // Answers back to the waiting slice
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      rsp_valid[s] = bank_rsp_valid[slice_bank[s]] && (owner[slice_bank[s]] == 2'(s));
      rsp_data[s]  = bank_rsp_data[slice_bank[s]];
    end
  end

endmodule

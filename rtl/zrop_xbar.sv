// Crossbar from the four slices to the four metadata banks. A request waits in
// a pending bit until its bank (tp_addr[1:0]) grants it, and the bank then
// reads the request held under the slice through its owner select. A slice has
// one request outstanding, so a bank serves one slice's requests in order.
// The grant and the line index reach the bank through a register, one cycle
// after the grant, so that the long wire from the slice's port and the
// arbitration end at a register and not at the bank's SRAM inputs.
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
  logic [3:0]      bank_free;
  logic [3:0]      valid_q;
  logic [3:0][7:0] index_q;

  // Requests by bank
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int s = 0; s < 4; s++) begin
        want[b][s] = (req_valid[s] || pending[s]) && (req_tp_addr[s][1:0] == 2'(b));
      end
    end
  end

  // Arbiter per bank
  // A bank's ready falls one cycle after it takes a request, which is two
  // cycles after the grant, so the cycle after a grant grants nothing there.
  for (genvar b = 0; b < 4; b++) begin : gen_arb
    assign bank_free[b] = bank_ready[b] && !valid_q[b];
    zrop_rr_arb #(
      .N (4)
    ) u_arb (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (want[b]),
      .advance (bank_free[b]),
      .grant   (pick[b])
    );
    assign grant[b] = bank_free[b] ? pick[b] : 4'd0;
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

  // Request register: the grant and the granted slice's line index
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        valid_q[b] <= (grant[b] != '0);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (grant[b] != '0) begin
        index_q[b] <= req_tp_addr[grant_index[b]][9:2];
      end
    end
  end

  // Bank inputs: valid and index from the request register, the rest from
  // the owner, which the slice holds until its answer
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_valid[b] = valid_q[b];
      bank_index[b] = index_q[b];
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

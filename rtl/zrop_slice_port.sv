// Top-side registers under one slice: the metadata request receive register,
// the answer, fill and evict_done send registers, and the evict receive FIFO.
// The FIFO drops evict_ready early enough to absorb every beat the slice may
// still launch, and forwards beats toward the packer only against its credits.
module zrop_slice_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // slice side
  input  logic         md_req_valid,
  // The cache sets mtag from the address, so md_req_data[127:116] is not kept
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [151:0] md_req_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         md_rsp_valid,
  output logic [127:0] md_rsp_data,
  output logic         fill_valid,
  output logic [191:0] fill_data,
  input  logic         evict_valid,
  output logic         evict_ready,
  input  logic [191:0] evict_data,
  output logic         evict_done,

  // center side
  output logic         req_bank_valid,
  output logic         req_fill_valid,
  output logic         req_write,
  output logic [21:0]  req_tp_addr,
  output logic [115:0] req_entry,
  input  logic         rsp_valid,
  input  logic [127:0] rsp_data,
  input  logic         row_valid,
  input  logic [191:0] row_data,
  output logic         beat_valid,
  output logic [191:0] beat_data,
  output logic         beat_pending,
  input  logic         beat_credit,
  input  logic         done
);

  localparam int DEPTH = 4;

  logic req_clk;
  logic rsp_clk;
  logic fill_clk;

  // Request receive register
  zrop_clock_gate u_req_gate (
    .clk         (clk),
    .enable      (md_req_valid),
    .test_enable (test_enable),
    .gated_clk   (req_clk)
  );

  always_ff @(posedge req_clk) begin
    req_write   <= md_req_data[150];
    req_tp_addr <= md_req_data[149:128];
    req_entry   <= md_req_data[115:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_bank_valid <= 1'b0;
      req_fill_valid   <= 1'b0;
    end else begin
      req_bank_valid <= md_req_valid && !md_req_data[151];
      req_fill_valid   <= md_req_valid && md_req_data[151:150] == 2'd2;
    end
  end

  // Send registers
  zrop_clock_gate u_rsp_gate (
    .clk         (clk),
    .enable      (rsp_valid),
    .test_enable (test_enable),
    .gated_clk   (rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    md_rsp_data <= rsp_data;
  end

  zrop_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (row_valid),
    .test_enable (test_enable),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_data <= row_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      md_rsp_valid <= 1'b0;
      fill_valid   <= 1'b0;
      evict_done   <= 1'b0;
    end else begin
      md_rsp_valid <= rsp_valid;
      fill_valid   <= row_valid;
      evict_done   <= done;
    end
  end

  // Evict receive FIFO
  logic [191:0] fifo [DEPTH];
  logic [DEPTH-1:0] fifo_clk;
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [1:0] send_pointer;
  logic [2:0] count;
  logic [2:0] count_next;
  logic [2:0] credits;
  logic       send;
  logic       ready_1;
  logic       ready_2;
  logic [2:0] in_flight;

  for (genvar k = 0; k < DEPTH; k++) begin : gen_fifo
    zrop_clock_gate u_gate (
      .clk         (clk),
      .enable      (evict_valid && write_pointer == 2'(k)),
      .test_enable (test_enable),
      .gated_clk   (fifo_clk[k])
    );
    logic [191:0] entry;
    always_ff @(posedge fifo_clk[k]) begin
      entry <= evict_data;
    end
    assign fifo[k] = entry;
  end

  assign send       = (count != '0) && (credits != '0);
  assign count_next = count + {2'd0, evict_valid} - {2'd0, send};

  // The slice registers evict_ready and launches a beat in the next cycle, so
  // up to two granted cycles can still be on the way. We count a third one as
  // well, which keeps the FIFO safe if the slice takes one more cycle.
  assign in_flight = {2'd0, evict_ready} + {2'd0, ready_1} + {2'd0, ready_2};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      credits       <= '0;
      evict_ready   <= 1'b0;
      ready_1       <= 1'b0;
      ready_2       <= 1'b0;
      beat_valid    <= 1'b0;
      beat_pending  <= 1'b0;
    end else begin
      if (evict_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (send) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count        <= count_next;
      credits      <= credits + {2'd0, beat_credit} - {2'd0, send};
      evict_ready  <= ({1'b0, count_next} + {1'b0, in_flight}) < 4'(DEPTH);
      ready_1      <= evict_ready;
      ready_2      <= ready_1;
      beat_valid   <= send;
      beat_pending <= (count_next != '0);
    end
  end

  // The beat leaves straight from its entry, which is not written again before
  // the merge register has taken it
  always_ff @(posedge clk) begin
    if (send) begin
      send_pointer <= read_pointer;
    end
  end

  assign beat_data = fifo[send_pointer];

  // Every beat that arrives has a free entry. The check starts once the
  // synchronized reset has been seen low at a clock edge, as in the fill
  // unpacker.
`ifndef SYNTHESIS
  logic checks_armed = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
    if (checks_armed && rst_n && evict_valid) begin
      fifo_room: assert (count != 3'(DEPTH) || send);
    end
  end
`endif

endmodule

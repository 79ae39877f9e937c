// Raw fill engine, serving one FILL at a time. It reads the twelve words of the
// tile pair's raw record and sends the 16 rows to the requesting slice, one per
// cycle as soon as the words holding a row are in. We never hold
// l2_rd_rsp_ready low, so the words land in a four-slot ring. That is enough
// because L2 returns at most one word per cycle while a row leaves every cycle.
module zrop_fill_unpack (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,
  input  logic [31:0]          raw_base,

  input  logic [3:0]           req_valid,
  input  logic [3:0][21:0]     req_tp_addr,

  output logic                 rd_valid,
  input  logic                 rd_ready,
  output logic [31:0]          rd_addr,
  input  logic                 word_valid,
  input  logic [255:0]         word_data,

  output logic [3:0]           row_valid,
  output logic [1:0][191:0]    row_data
);

  typedef enum logic [1:0] {
    IDLE,
    SETUP,
    RUN
  } state_t;

  state_t     state;
  logic [3:0] pending;
  logic [3:0] pick;
  logic [3:0] owner;
  logic [21:0] tp_addr;
  logic [31:0] address;
  logic [3:0] reads;
  logic [3:0] words;
  logic [4:0] rows;

  logic [255:0] ring [4];
  logic [3:0]   ring_clk;
  logic [1:0]   half_clk;

  logic [3:0] low_word;
  logic [3:0] high_word;
  logic       row_ready;
  logic [1:0] low_slot;
  logic [1:0] high_slot;
  logic [255:0] low_data;
  logic [127:0] high_data;
  logic [191:0] row;
  logic       emit;

  // Slice selection
  zrop_rr_arb #(
    .N (4)
  ) u_pick (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (pending),
    .advance (state == IDLE),
    .grant   (pick)
  );

  // The picked slice's tile pair address is taken here as the slice is
  // picked, so that the word-base adder in SETUP starts from a local register
  // and not from a slice port up to 600 um away.
  logic [21:0] picked_tp_addr;

  always_comb begin
    picked_tp_addr = '0;
    for (int s = 0; s < 4; s++) begin
      if (pick[s]) begin
        picked_tp_addr = picked_tp_addr | req_tp_addr[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && pick != '0) begin
      tp_addr <= picked_tp_addr;
    end
  end

  // Words holding the next row
  always_comb begin
    case (rows[1:0])
      2'd0:    low_word = 4'(3 * rows[4:2]);
      2'd1:    low_word = 4'(3 * rows[4:2]);
      2'd2:    low_word = 4'(3 * rows[4:2] + 1);
      default: low_word = 4'(3 * rows[4:2] + 2);
    endcase
    high_word = (rows[1:0] == 2'd0 || rows[1:0] == 2'd3) ? low_word : low_word + 4'd1;
  end

  assign row_ready = (state == RUN) && !rows[4] && (words > high_word);
  assign emit      = row_ready;
  assign low_slot  = low_word[1:0];
  assign high_slot = low_word[1:0] + 2'd1;
  assign low_data  = ring[low_slot];
  assign high_data = ring[high_slot][127:0];

  always_comb begin
    case (rows[1:0])
      2'd0:    row = low_data[191:0];
      2'd1:    row = {high_data[127:0], low_data[255:192]};
      2'd2:    row = {high_data[63:0], low_data[255:128]};
      default: row = low_data[255:64];
    endcase
  end

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= IDLE;
      pending   <= '0;
      owner     <= '0;
      reads     <= '0;
      words     <= '0;
      rows      <= '0;
      row_valid <= '0;
    end else begin
      pending   <= (pending | req_valid) & ~((state == IDLE) ? pick : 4'd0);
      row_valid <= emit ? owner : 4'd0;
      case (state)
        IDLE: begin
          if (pick != '0) begin
            owner <= pick;
            state <= SETUP;
          end
        end
        SETUP: begin
          state <= RUN;
        end
        default: begin
          if (rd_valid && rd_ready) begin
            reads <= reads + 4'd1;
          end
          if (word_valid) begin
            words <= words + 4'd1;
          end
          if (emit) begin
            rows <= rows + 5'd1;
            if (rows == 5'd15) begin
              state <= IDLE;
              reads <= '0;
              words <= '0;
              rows  <= '0;
            end
          end
        end
      endcase
    end
  end

  // Word address, RAW_BASE + 12*A + j
  // The next address is kept ready in a register of its own, so that the
  // read handshake, which comes late from the L2 arbiter, only selects it.
  logic [31:0] word_base;
  logic [31:0] address_next;

  assign word_base = raw_base + {7'd0, tp_addr, 3'd0} + {8'd0, tp_addr, 2'd0};

  always_ff @(posedge clk) begin
    if (state == SETUP) begin
      address      <= word_base;
      address_next <= word_base + 32'd1;
    end else if (rd_valid && rd_ready) begin
      address      <= address_next;
      address_next <= address_next + 32'd1;
    end
  end

  assign rd_valid = (state == RUN) && (reads != 4'd12);
  assign rd_addr  = address;

  // Word ring
  for (genvar k = 0; k < 4; k++) begin : gen_ring
    zrop_clock_gate u_gate (
      .clk         (clk),
      .enable      (word_valid && words[1:0] == 2'(k)),
      .test_enable (test_enable),
      .gated_clk   (ring_clk[k])
    );
    logic [255:0] slot;
    always_ff @(posedge ring_clk[k]) begin
      slot <= word_data;
    end
    assign ring[k] = slot;
  end

  // Row registers, one bus per half
  for (genvar h = 0; h < 2; h++) begin : gen_half
    zrop_clock_gate u_gate (
      .clk         (clk),
      .enable      (emit && (owner[2*h] || owner[2*h+1])),
      .test_enable (test_enable),
      .gated_clk   (half_clk[h])
    );
    logic [191:0] bus;
    always_ff @(posedge half_clk[h]) begin
      bus <= row;
    end
    assign row_data[h] = bus;
  end

  // A new word must never land on a slot that a later row still reads. The row
  // sent on this edge still reads its slot, and every row but the first of a
  // group of four moves the low word on by one.
  // The check starts once the synchronized reset has been seen low at a clock
  // edge: before that, the registers and the reset synchronizer hold their
  // power-up values, and the gate-level run from all ones stopped here at the
  // first edge.
`ifndef SYNTHESIS
  logic checks_armed = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
    if (checks_armed && rst_n && word_valid) begin
      ring_room: assert ((state == RUN) && ((words - low_word < 4'd4) || (emit && rows[1:0] != 2'd0)));
    end
  end
`endif

endmodule

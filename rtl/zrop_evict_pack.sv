// Evict packer for one half of the strip. It takes one 17-beat packet at a
// time from one of its two slices, paying out one credit per beat, and packs
// rows 0 to 15 into twelve L2 words at RAW_BASE + 12*A + j. Rows sit in a
// four-slot ring (row r in slot r mod 4), so every group of four rows gives
// three words from fixed bit fields. The slice's evict_done is pulsed once L2
// has taken word 11.
module zrop_evict_pack (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic [31:0]      raw_base,

  // slice side
  input  logic [1:0]       pending,
  output logic [1:0]       credit,
  output logic [1:0]       done,
  input  logic             beat_valid,
  input  logic [191:0]     beat_data,

  // write arbiter side
  output logic             wr_valid,
  input  logic             wr_ready,
  output logic [31:0]      wr_addr,
  output logic [255:0]     wr_data,
  input  logic             wr_taken,
  output logic             busy
);

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    LAST
  } state_t;

  state_t      state;
  logic [1:0]  pick;
  logic [1:0]  owner;
  logic        header_credited;
  logic        header_seen;
  logic [4:0]  rows_credited;
  logic [4:0]  rows;
  logic [2:0]  group;
  logic [1:0]  phase;
  logic [31:0] address;

  logic [191:0] ring [4];
  logic [3:0]   ring_clk;

  logic [4:0]  rows_needed;
  logic [4:0]  rows_freed;
  logic        give_credit;
  logic        word_ready;
  logic        word_taken;
  logic [1:0]  queued;

  // Slice selection
  zrop_rr_arb #(
    .N (2)
  ) u_pick (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (pending),
    .advance (state == IDLE),
    .grant   (pick)
  );

  // Rows a word needs, and rows whose slots are free again
  always_comb begin
    case (phase)
      2'd0:    rows_needed = {group[2:0], 2'd0} + 5'd2;
      2'd1:    rows_needed = {group[2:0], 2'd0} + 5'd3;
      default: rows_needed = {group[2:0], 2'd0} + 5'd4;
    endcase
    case (phase)
      2'd0:    rows_freed = {group[2:0], 2'd0};
      2'd1:    rows_freed = {group[2:0], 2'd0} + 5'd1;
      default: rows_freed = {group[2:0], 2'd0} + 5'd2;
    endcase
  end

  assign give_credit = (state == RUN) &&
                       (!header_credited || (rows_credited != 5'd16 && rows_credited < rows_freed + 5'd4));
  assign word_ready  = (state == RUN) && header_seen && (rows >= rows_needed);
  assign word_taken  = word_ready && wr_ready;

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state           <= IDLE;
      owner           <= '0;
      credit          <= '0;
      done            <= '0;
      header_credited <= 1'b0;
      header_seen     <= 1'b0;
      rows_credited   <= '0;
      rows            <= '0;
      group           <= '0;
      phase           <= '0;
    end else begin
      credit <= give_credit ? owner : 2'd0;
      done   <= '0;
      case (state)
        IDLE: begin
          header_credited <= 1'b0;
          header_seen     <= 1'b0;
          rows_credited   <= '0;
          rows            <= '0;
          group           <= '0;
          phase           <= '0;
          if (pick != '0) begin
            owner <= pick;
            state <= RUN;
          end
        end
        RUN: begin
          if (give_credit) begin
            if (!header_credited) begin
              header_credited <= 1'b1;
            end else begin
              rows_credited <= rows_credited + 5'd1;
            end
          end
          if (beat_valid) begin
            if (!header_seen) begin
              header_seen <= 1'b1;
            end else begin
              rows <= rows + 5'd1;
            end
          end
          if (word_taken) begin
            if (phase == 2'd2) begin
              phase <= '0;
              group <= group + 3'd1;
              if (group == 3'd3) begin
                state <= LAST;
              end
            end else begin
              phase <= phase + 2'd1;
            end
          end
        end
        default: begin
          if (wr_taken && queued == 2'd1) begin
            done  <= owner;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Words of this packer in the arbiter's write queue. Word 11 can wait
  // there behind word 10, so done waits for the last one to leave.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued <= '0;
    end else begin
      queued <= queued + 2'(word_taken) - 2'(wr_taken);
    end
  end

  // Word address, RAW_BASE + 12*A + j
  always_ff @(posedge clk) begin
    if (state == RUN && beat_valid && !header_seen) begin
      address <= raw_base + {7'd0, beat_data[21:0], 3'd0} + {8'd0, beat_data[21:0], 2'd0};
    end else if (word_taken) begin
      address <= address + 32'd1;
    end
  end

  // Row ring
  for (genvar k = 0; k < 4; k++) begin : gen_ring
    zrop_clock_gate u_gate (
      .clk         (clk),
      .enable      (beat_valid && header_seen && rows[1:0] == 2'(k)),
      .test_enable (test_enable),
      .gated_clk   (ring_clk[k])
    );
    logic [191:0] slot;
    always_ff @(posedge ring_clk[k]) begin
      slot <= beat_data;
    end
    assign ring[k] = slot;
  end

  // Words of the current group of four rows
  always_comb begin
    case (phase)
      2'd0:    wr_data = {ring[1][63:0], ring[0]};
      2'd1:    wr_data = {ring[2][127:0], ring[1][191:64]};
      default: wr_data = {ring[3], ring[2][191:128]};
    endcase
  end

  assign wr_valid = word_ready;
  assign wr_addr  = address;
  assign busy     = (state != IDLE);

  // Beats arrive only against credits, so a row never lands on a busy slot
  // As in the fill unpacker, the check starts once the synchronized reset has
  // been seen low at a clock edge.
`ifndef SYNTHESIS
  logic checks_armed = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
    if (checks_armed && rst_n && beat_valid) begin
      credited_beat: assert ((state == RUN) && (!header_seen || rows < rows_credited));
    end
  end
`endif

endmodule

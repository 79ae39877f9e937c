// One bank of the metadata cache, with the 256 entries whose tp_addr[1:0] is
// BANK. Every request starts by reading its line, and a hit is answered from
// that read. On a miss or a dirty conflict we first write the old entry back
// through the L2 arbiter and then install the new one. The flush walk writes
// back every valid dirty entry and then invalidates the whole bank.
module zrop_md_bank #(
  parameter logic [1:0] BANK = 2'd0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [31:0]  md_base,

  // request from the crossbar, held by the slice until answered
  input  logic         req_valid,
  input  logic [7:0]   req_index,
  input  logic         req_write,
  input  logic [11:0]  req_tag,
  input  logic [115:0] req_entry,
  output logic         ready,
  output logic         rsp_valid,
  output logic [127:0] rsp_data,

  // write-back and metadata read through the L2 arbiter
  output logic         wb_valid,
  input  logic         wb_ready,
  output logic [31:0]  wb_addr,
  output logic [127:0] wb_data,
  output logic         rd_valid,
  input  logic         rd_ready,
  output logic [31:0]  rd_addr,
  input  logic         word_valid,
  input  logic [115:0] word_data,

  // flush
  input  logic         flush_walk,
  output logic         flush_done
);

  typedef enum logic [3:0] {
    IDLE,
    READ_WAIT,
    READ_EVAL,
    WB_ADDR,
    WB_SEND,
    WB_DONE,
    L2_ADDR,
    L2_REQ,
    L2_WAIT,
    WRITE,
    FLUSH_LOOK,
    FLUSH_SCAN,
    FLUSH_WAIT,
    FLUSH_EVAL,
    FLUSH_DONE
  } state_t;

  state_t state;
  state_t state_next;

  logic [255:0] valid_bits;
  logic [255:0] dirty_bits;
  logic [7:0]   index;
  logic         line_valid;
  logic         line_dirty;
  logic [127:0] line;
  logic         flushing;
  logic         ready_q;
  logic         rsp_valid_q;
  logic [31:0]  l2_addr;

  logic         sram_enable;
  logic         sram_write;
  logic [7:0]   sram_address;
  logic [127:0] sram_data;

  logic         accept;
  logic         held_write;
  logic [11:0]  held_tag;
  logic [115:0] held_entry;
  logic         scan_dirty;
  logic         tag_match;
  logic         hit;
  logic         conflict;
  logic         last_index;
  logic         clear_all;

  assign accept     = ready_q && req_valid;
  assign tag_match  = (sram_data[127:116] == held_tag);
  assign hit        = line_valid && tag_match;
  assign conflict   = line_valid && line_dirty && !tag_match;
  assign last_index = (index == 8'hff);

  // SRAM port. Clock to data is 1.35 ns, so a read is a two-cycle path: the
  // data is taken two edges after the read edge and nothing starts in the
  // cycle between. The flow carries a multicycle of 2 from the macro.
  assign sram_enable  = accept || (state == FLUSH_SCAN && scan_dirty) || (state == WRITE);
  assign sram_write   = (state == WRITE);
  assign sram_address = accept ? req_index : index;

  zrop_sram_256x128 u_sram (
    .clk          (clk),
    .chip_enable  (sram_enable),
    .write_enable (sram_write),
    .address      (sram_address),
    .write_data   (line),
    .read_data    (sram_data)
  );

  // Next state
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (accept) begin
          state_next = READ_WAIT;
        end else if (flush_walk) begin
          state_next = FLUSH_LOOK;
        end
      end
      READ_WAIT: state_next = READ_EVAL;
      READ_EVAL: begin
        if (!held_write && hit) begin
          state_next = IDLE;
        end else if (conflict) begin
          state_next = WB_ADDR;
        end else if (held_write) begin
          state_next = WRITE;
        end else begin
          state_next = L2_ADDR;
        end
      end
      WB_ADDR: state_next = WB_SEND;
      WB_SEND: begin
        if (wb_ready) begin
          state_next = WB_DONE;
        end
      end
      WB_DONE: begin
        if (flushing) begin
          state_next = last_index ? FLUSH_DONE : FLUSH_LOOK;
        end else if (held_write) begin
          state_next = WRITE;
        end else begin
          state_next = L2_ADDR;
        end
      end
      L2_ADDR: state_next = L2_REQ;
      L2_REQ: begin
        if (rd_ready) begin
          state_next = L2_WAIT;
        end
      end
      L2_WAIT: begin
        if (word_valid) begin
          state_next = WRITE;
        end
      end
      WRITE: state_next = IDLE;
      FLUSH_LOOK: state_next = FLUSH_SCAN;
      FLUSH_SCAN: begin
        if (scan_dirty) begin
          state_next = FLUSH_WAIT;
        end else if (last_index) begin
          state_next = FLUSH_DONE;
        end else begin
          state_next = FLUSH_LOOK;
        end
      end
      FLUSH_WAIT: state_next = FLUSH_EVAL;
      FLUSH_EVAL: state_next = WB_ADDR;
      FLUSH_DONE: begin
        if (!flush_walk) begin
          state_next = IDLE;
        end
      end
      default: state_next = IDLE;
    endcase
  end

  // Control state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= IDLE;
      ready_q     <= 1'b0;
      rsp_valid_q <= 1'b0;
      flushing    <= 1'b0;
    end else begin
      state       <= state_next;
      ready_q     <= (state_next == IDLE);
      rsp_valid_q <= (state == READ_EVAL && !held_write && hit) || (state == WRITE);
      if (state == IDLE && !accept && flush_walk) begin
        flushing <= 1'b1;
      end else if (state == FLUSH_DONE) begin
        flushing <= 1'b0;
      end
    end
  end

  // Valid and dirty bits
  // The flush clears them while the bank sits in FLUSH_DONE, so that the
  // clear comes from the state register and not through the line lookup.
  assign clear_all = (state == FLUSH_DONE);

  always_ff @(posedge clk) begin
    if (!rst_n || clear_all) begin
      valid_bits <= '0;
      dirty_bits <= '0;
    end else if (state == WRITE) begin
      valid_bits[index] <= 1'b1;
      dirty_bits[index] <= held_write;
    end
  end

  // The request's write flag, tag and entry come from the slice's port
  // registers across half the strip. They hold until the answer, so the bank
  // takes them in READ_WAIT, while the SRAM read is under way, and uses its
  // own copy from READ_EVAL on. Used straight, they missed the clock by
  // 255 ps into the line register.
  always_ff @(posedge clk) begin
    if (state == READ_WAIT) begin
      held_write <= req_write;
      held_tag   <= req_tag;
      held_entry <= req_entry;
    end
  end

  // The flush walk looks a line's flags up in FLUSH_LOOK and acts on them in
  // FLUSH_SCAN, because the 256-to-1 lookup and the SRAM enable behind it
  // missed the clock by 248 ps in one cycle.
  always_ff @(posedge clk) begin
    if (state == FLUSH_LOOK) begin
      scan_dirty <= valid_bits[index] && dirty_bits[index];
    end
  end

  // Line index and the line's flags
  always_ff @(posedge clk) begin
    if (accept) begin
      index <= req_index;
    end else if (state == IDLE && flush_walk) begin
      index <= 8'd0;
    end else if ((state == FLUSH_SCAN && !scan_dirty) || (state == WB_DONE && flushing)) begin
      index <= index + 8'd1;
    end
    if (state == READ_WAIT) begin
      line_valid <= valid_bits[index];
      line_dirty <= dirty_bits[index];
    end
  end

  // Line register: read data, write-back data and the answer
  always_ff @(posedge clk) begin
    if (state == READ_EVAL && ((!held_write && hit) || conflict)) begin
      line <= sram_data;
    end else if (state == READ_EVAL && held_write) begin
      line <= {held_tag, held_entry};
    end else if (state == FLUSH_EVAL) begin
      line <= sram_data;
    end else if (state == WB_DONE && !flushing && held_write) begin
      line <= {held_tag, held_entry};
    end else if (state == L2_WAIT && word_valid) begin
      line <= {held_tag, word_data};
    end
  end

  // L2 address, MD_BASE + tile-pair address of the old or the new entry
  always_ff @(posedge clk) begin
    if (state == WB_ADDR || state == L2_ADDR) begin
      l2_addr <= md_base + {10'd0, (state == WB_ADDR) ? line[127:116] : held_tag, index, BANK};
    end
  end

  assign ready      = ready_q;
  assign rsp_valid  = rsp_valid_q;
  assign rsp_data   = line;
  assign wb_valid   = (state == WB_SEND);
  assign wb_addr    = l2_addr;
  assign wb_data    = line;
  assign rd_valid   = (state == L2_REQ);
  assign rd_addr    = l2_addr;
  assign flush_done = (state == FLUSH_DONE);

  // No access in the cycle after a read. The check starts once the
  // synchronized reset has been seen low at a clock edge, as in the fill
  // unpacker.
`ifndef SYNTHESIS
  logic checks_armed = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
    if (checks_armed && rst_n && (state == READ_WAIT || state == FLUSH_WAIT)) begin
      read_gap: assert (!sram_enable);
    end
    // The crossbar registers its grant, so a request arrives one cycle after
    // the bank was seen ready; it must still find the bank ready (no flush
    // walk starts while a slice waits for an answer).
    if (checks_armed && rst_n && req_valid) begin
      request_taken: assert (ready_q);
    end
  end
`endif

endmodule

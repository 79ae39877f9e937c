// Quad-pair intake of the depth slice. Quad-pairs wait in a two-entry skid
// buffer (I0), and their tile-pair address is compared with the 16 slot tags
// as they move into I1, which issues a hit to the depth pipeline. A miss holds
// the quad-pair in I1 until the pipeline has drained, and the slot state
// machine then writes back the victim and installs the new tile pair. The
// same state machine writes back and drops every slot on a flush.
module zrop_intake (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         advance,

  // north
  input  logic         qp_valid,
  output logic         qp_ready,
  input  logic [159:0] qp_data,

  // issue into P1
  output logic         issue,
  output logic [9:0]   issue_tag,
  output logic [3:0]   issue_quad,
  output logic [7:0]   issue_cover,
  output logic [115:0] issue_planes,
  output logic [3:0]   issue_slot,
  input  logic         pipe_busy,
  input  logic         dirty_set,
  input  logic [3:0]   dirty_slot,

  // flush-status chain
  input  logic         flush_request,
  output logic         flush_complete,

  // metadata requests
  output logic         request_send,
  output logic [151:0] request_word,
  input  logic         response_valid,
  input  logic [3:0]   response_modes,

  // miss service units
  output logic [3:0]   service_slot,
  output logic [21:0]  victim_address,
  output logic         compress_start,
  input  logic         compress_done,
  input  logic [127:0] compress_entry,
  output logic         expand_start,
  input  logic         expand_done
);

  localparam logic [1:0] OP_LOOKUP = 2'd0;
  localparam logic [1:0] OP_WRITE  = 2'd1;
  localparam logic [1:0] OP_FILL   = 2'd2;
  localparam logic [1:0] MODE_RAW  = 2'd2;

  typedef enum logic [3:0] {
    S_RUN,
    S_DRAIN,
    S_VICTIM,
    S_COMPRESS,
    S_WRITE,
    S_LOOKUP,
    S_FILL,
    S_EXPAND,
    S_FLUSHED
  } state_t;

  state_t state;
  logic   sweeping;

  // I0 skid buffer
  logic [159:0] skid_entry [2];
  logic         write_pointer;
  logic         read_pointer;
  logic [1:0]   skid_count;
  logic [1:0]   skid_count_next;
  logic         push;
  logic         pop;

  // I1 register
  logic         i1_valid;
  logic         i1_hit;
  logic [3:0]   i1_slot;
  logic [159:0] i1_data;
  logic [21:0]  i1_address;
  logic [159:0] head;

  // slot tags
  logic [21:0]  tag [16];
  logic [15:0]  slot_valid;
  logic [15:0]  slot_dirty;
  logic [15:0]  match [2];
  logic         hit;
  logic         miss;
  logic [3:0]   round_robin;
  logic [3:0]   victim;
  logic         any_empty;

  // Tags change only while miss service holds I1, and I1 then takes the new
  // tile pair's slot directly, so a compare in I0 never goes stale. Both
  // entries are compared to keep the head select out of the compare.
  logic [3:0] entry_slot [2];
  logic       entry_hit  [2];
  logic [3:0] head_slot;

  assign head       = skid_entry[read_pointer];
  assign i1_address = i1_data[31:10];

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      for (int s = 0; s < 16; s++) begin
        match[e][s] = slot_valid[s] && (tag[s] == skid_entry[e][31:10]);
      end
      entry_hit[e]  = |match[e];
      entry_slot[e] = '0;
      for (int s = 0; s < 16; s++) begin
        if (match[e][s]) begin
          entry_slot[e] = entry_slot[e] | 4'(s);
        end
      end
    end
  end

  assign hit       = entry_hit[read_pointer];
  assign head_slot = entry_slot[read_pointer];

  assign miss         = i1_valid && !i1_hit;
  assign issue        = (state == S_RUN) && i1_valid && i1_hit && advance;
  assign issue_slot   = i1_slot;
  assign issue_tag    = i1_data[9:0];
  assign issue_quad   = i1_data[35:32];
  assign issue_cover  = i1_data[43:36];
  assign issue_planes = i1_data[159:44];

  // skid buffer control
  assign push = qp_valid && qp_ready;
  assign pop  = (skid_count != 2'd0) && (!i1_valid || issue);

  always_comb begin
    skid_count_next = skid_count;
    if (push && !pop) begin
      skid_count_next = skid_count + 2'd1;
    end else if (pop && !push) begin
      skid_count_next = skid_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count    <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      qp_ready      <= 1'b0;
      i1_valid      <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
      // Ready is registered, so it is only raised while one more entry fits
      // after this edge.
      qp_ready <= (skid_count_next != 2'd2) && !flush_request && (state == S_RUN) && !miss;
      if (pop) begin
        i1_valid <= 1'b1;
      end else if (issue) begin
        i1_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    // The entry under the write pointer is free whenever ready is high, so
    // it is loaded without waiting for valid.
    if (qp_ready) begin
      skid_entry[write_pointer] <= qp_data;
    end
    if (pop) begin
      i1_data <= head;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      i1_hit <= 1'b0;
    end else if (pop) begin
      i1_hit <= hit;
    end else if ((state == S_EXPAND) && expand_done) begin
      i1_hit <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      i1_slot <= head_slot;
    end else if ((state == S_EXPAND) && expand_done) begin
      i1_slot <= service_slot;
    end
  end

  // victim choice
  always_comb begin
    victim    = round_robin;
    any_empty = 1'b0;
    for (int s = 15; s >= 0; s--) begin
      if (!slot_valid[s]) begin
        victim    = 4'(s);
        any_empty = 1'b1;
      end
    end
  end

  // The victim address is used many cycles after the slot is chosen, so it
  // is registered to keep the tag mux out of the request path.
  always_ff @(posedge clk) begin
    victim_address <= tag[service_slot];
  end

  // requests
  always_comb begin
    request_send = 1'b0;
    request_word = {OP_LOOKUP, i1_address, 128'd0};
    case (state)
      S_VICTIM: begin
        request_send = !(slot_valid[service_slot] && slot_dirty[service_slot]) && !sweeping;
      end
      S_COMPRESS: begin
        request_send = compress_done;
        request_word = {OP_WRITE, victim_address, compress_entry};
      end
      S_WRITE: begin
        request_send = response_valid && !sweeping;
      end
      S_FILL: begin
        request_send = 1'b1;
        request_word = {OP_FILL, i1_address, 128'd0};
      end
      default: begin
      end
    endcase
  end

  assign compress_start = (state == S_VICTIM) && slot_valid[service_slot] && slot_dirty[service_slot];
  assign expand_start   = (state == S_LOOKUP) && response_valid;
  assign flush_complete = (state == S_FLUSHED) && flush_request;

  // slot state machine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= S_RUN;
      sweeping     <= 1'b0;
      service_slot <= 4'd0;
      round_robin  <= 4'd0;
      slot_valid   <= '0;
      slot_dirty   <= '0;
    end else begin
      if (dirty_set) begin
        slot_dirty[dirty_slot] <= 1'b1;
      end

      case (state)
        S_RUN: begin
          if (miss) begin
            state <= S_DRAIN;
          // Ready is registered, so a quad-pair can still be taken on the
          // edge that would start the sweep. The sweep waits for it.
          end else if (flush_request && !push && !i1_valid && (skid_count == 2'd0) && !pipe_busy) begin
            state        <= S_VICTIM;
            sweeping     <= 1'b1;
            service_slot <= 4'd0;
          end
        end

        S_DRAIN: begin
          if (!pipe_busy) begin
            state        <= S_VICTIM;
            service_slot <= victim;
            if (!any_empty) begin
              round_robin <= round_robin + 4'd1;
            end
          end
        end

        S_VICTIM: begin
          if (compress_start) begin
            state <= S_COMPRESS;
          end else if (!sweeping) begin
            state <= S_LOOKUP;
          end else begin
            slot_valid[service_slot] <= 1'b0;
            service_slot             <= service_slot + 4'd1;
            if (service_slot == 4'd15) begin
              state <= S_FLUSHED;
            end
          end
        end

        S_COMPRESS: begin
          if (compress_done) begin
            state <= S_WRITE;
          end
        end

        S_WRITE: begin
          if (response_valid) begin
            slot_dirty[service_slot] <= 1'b0;
            if (!sweeping) begin
              state <= S_LOOKUP;
            end else begin
              slot_valid[service_slot] <= 1'b0;
              service_slot             <= service_slot + 4'd1;
              state                    <= (service_slot == 4'd15) ? S_FLUSHED : S_VICTIM;
            end
          end
        end

        S_LOOKUP: begin
          if (response_valid) begin
            slot_valid[service_slot] <= 1'b0;
            if ((response_modes[1:0] == MODE_RAW) || (response_modes[3:2] == MODE_RAW)) begin
              state <= S_FILL;
            end else begin
              state <= S_EXPAND;
            end
          end
        end

        S_FILL: begin
          state <= S_EXPAND;
        end

        S_EXPAND: begin
          if (expand_done) begin
            slot_valid[service_slot] <= 1'b1;
            slot_dirty[service_slot] <= 1'b0;
            state                    <= S_RUN;
          end
        end

        S_FLUSHED: begin
          if (!flush_request) begin
            state    <= S_RUN;
            sweeping <= 1'b0;
          end
        end

        default: begin
          state <= S_RUN;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if ((state == S_EXPAND) && expand_done) begin
      tag[service_slot] <= i1_address;
    end
  end

  // one request outstanding
  logic outstanding;

  // The check starts once the synchronized reset has been seen low at a
  // clock edge, as in the tile store.
`ifndef SYNTHESIS
  logic checks_armed = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
    if (checks_armed && rst_n && request_send) begin
      one_outstanding: assert (!outstanding || response_valid);
    end
  end
`endif

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 1'b0;
    end else begin
      if (request_send) begin
        outstanding <= 1'b1;
      end else if (response_valid || expand_done) begin
        outstanding <= 1'b0;
      end
    end
  end

endmodule

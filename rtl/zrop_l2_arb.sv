// L2 arbiter. Reads come from the four banks and the fill engine, writes from
// the banks' write-backs and the two evict packers, each side round-robin.
// Reads go into an output register with a skid register behind it, writes
// into a two-word queue whose read pointer selects the output, so that
// neither ready input reaches further than a few control registers. L2 answers reads in order, so a FIFO of destinations
// routes the beats. The due counter keeps the reads L2 still owes across a
// core reset, and beats owed to requests from before the reset are dropped.
module zrop_l2_arb (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 power_on_reset,
  input  logic                 test_enable,
  input  logic [31:0]          raw_base,

  // L2 read channel
  output logic                 l2_rd_req_valid,
  input  logic                 l2_rd_req_ready,
  output logic [31:0]          l2_rd_req_addr,
  input  logic                 l2_rd_rsp_valid,
  output logic                 l2_rd_rsp_ready,
  input  logic [255:0]         l2_rd_rsp_data,

  // L2 write channel
  output logic                 l2_wr_valid,
  input  logic                 l2_wr_ready,
  output logic [31:0]          l2_wr_addr,
  output logic [255:0]         l2_wr_data,

  // metadata banks
  input  logic [3:0]           md_wb_valid,
  output logic [3:0]           md_wb_ready,
  input  logic [3:0][31:0]     md_wb_addr,
  input  logic [3:0][127:0]    md_wb_data,
  input  logic [3:0]           md_rd_valid,
  output logic [3:0]           md_rd_ready,
  input  logic [3:0][31:0]     md_rd_addr,
  output logic [3:0]           md_word_valid,
  output logic [115:0]         md_word_data,

  // raw fill
  input  logic [3:0]           fill_req_valid,
  input  logic [3:0][21:0]     fill_req_tp_addr,
  output logic [3:0]           fill_row_valid,
  output logic [1:0][191:0]    fill_row_data,

  // raw evict, west half (slices 0, 1) and east half (slices 2, 3)
  input  logic [1:0]           evict_beat_valid,
  input  logic [1:0][191:0]    evict_beat_data,
  input  logic [3:0]           evict_pending,
  output logic [3:0]           evict_credit,
  output logic [3:0]           evict_done,

  output logic                 writes_idle,
  output logic                 reads_due
);

  // Fill engine and packers
  logic         fill_rd_valid;
  logic         fill_rd_ready;
  logic [31:0]  fill_rd_addr;
  logic         fill_word_valid;

  logic [1:0]         pack_valid;
  logic [1:0]         pack_ready;
  logic [1:0][31:0]   pack_addr;
  logic [1:0][255:0]  pack_data;
  logic [1:0]         pack_taken;
  logic [1:0]         pack_busy;

  logic [255:0] beat_data;

  zrop_fill_unpack u_fill (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .raw_base    (raw_base),
    .req_valid   (fill_req_valid),
    .req_tp_addr (fill_req_tp_addr),
    .rd_valid    (fill_rd_valid),
    .rd_ready    (fill_rd_ready),
    .rd_addr     (fill_rd_addr),
    .word_valid  (fill_word_valid),
    .word_data   (beat_data),
    .row_valid   (fill_row_valid),
    .row_data    (fill_row_data)
  );

  for (genvar h = 0; h < 2; h++) begin : gen_pack
    zrop_evict_pack u_pack (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (test_enable),
      .raw_base    (raw_base),
      .pending     (evict_pending[2*h+1:2*h]),
      .credit      (evict_credit[2*h+1:2*h]),
      .done        (evict_done[2*h+1:2*h]),
      .beat_valid  (evict_beat_valid[h]),
      .beat_data   (evict_beat_data[h]),
      .wr_valid    (pack_valid[h]),
      .wr_ready    (pack_ready[h]),
      .wr_addr     (pack_addr[h]),
      .wr_data     (pack_data[h]),
      .wr_taken    (pack_taken[h]),
      .busy        (pack_busy[h])
    );
  end

  // Writes

  logic [5:0]   write_request;
  logic [5:0]   write_pick;
  logic         write_load;
  logic [31:0]  write_addr;
  logic [255:0] write_data;
  logic [1:0]   write_owner;
  logic         write_pop;
  logic [1:0]   write_count;
  logic         write_in;
  logic         write_out;
  logic [1:0][31:0]  write_queue_addr;
  logic [1:0][255:0] write_queue_data;
  logic [1:0][1:0]   write_queue_owner;
  logic [1:0]   write_held;

  assign write_request = {pack_valid, md_wb_valid};

  zrop_rr_arb #(
    .N (6)
  ) u_write_arb (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (write_request),
    .advance (write_load),
    .grant   (write_pick)
  );

  assign write_load = (write_request != '0) && (write_count != 2'd2);
  assign write_pop  = l2_wr_valid && l2_wr_ready;

  always_comb begin
    write_addr = '0;
    write_data = '0;
    for (int b = 0; b < 4; b++) begin
      if (write_pick[b]) begin
        write_addr = write_addr | md_wb_addr[b];
        write_data = write_data | {128'd0, md_wb_data[b]};
      end
    end
    for (int h = 0; h < 2; h++) begin
      if (write_pick[4+h]) begin
        write_addr = write_addr | pack_addr[h];
        write_data = write_data | pack_data[h];
      end
    end
  end

  assign md_wb_ready = write_load ? write_pick[3:0] : 4'd0;
  assign pack_ready  = write_load ? write_pick[5:4] : 2'd0;

  // Write queue
  // Two words, loaded at the write pointer and sent from the read pointer.
  // The ready input moves only the pointers, the count and the valid
  // register; with an output register and a skid register it enabled all
  // 578 of their data and address bits, and missed setup by 148 ps from the
  // port after run T10's tree.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_count <= '0;
      write_in    <= 1'b0;
      write_out   <= 1'b0;
      l2_wr_valid <= 1'b0;
    end else begin
      write_count <= write_count + 2'(write_load) - 2'(write_pop);
      l2_wr_valid <= (write_count + 2'(write_load) - 2'(write_pop)) != 2'd0;
      if (write_load) begin
        write_in <= !write_in;
      end
      if (write_pop) begin
        write_out <= !write_out;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_load) begin
      write_queue_addr[write_in]  <= write_addr;
      write_queue_data[write_in]  <= write_data;
      write_queue_owner[write_in] <= write_pick[5:4];
    end
  end

  assign l2_wr_addr  = write_queue_addr[write_out];
  assign l2_wr_data  = write_queue_data[write_out];
  assign write_owner = write_queue_owner[write_out];

  // Queue entries that hold a word, for the read hazard
  assign write_held[0] = (write_count == 2'd2) || (write_count == 2'd1 && !write_out);
  assign write_held[1] = (write_count == 2'd2) || (write_count == 2'd1 && write_out);

  assign pack_taken  = write_pop ? write_owner : 2'd0;
  assign writes_idle = (write_count == 2'd0) && (pack_busy == '0);

  // Reads

  logic [4:0]       read_request;
  logic [4:0]       read_pick;
  logic [31:0]      read_addr;
  logic             hazard;
  logic             room;
  logic             issue;
  logic             read_pop;
  logic             read_skid_valid;
  logic [31:0]      read_skid_addr;
  logic             request_taken;
  logic             beat_taken;
  logic             stale;
  logic [4:0]       due;
  logic [4:0]       live;
  logic             beat_valid;
  logic             beat_clk;

  logic [2:0]       destination [16];
  logic [3:0]       dest_head;
  logic [3:0]       dest_tail;
  logic [2:0]       dest_code;
  logic [2:0]       dest_out;

  // A bank's read request crosses the band to the arbiter, so it is taken
  // into a slot here first, and the bank sees the slot's state as its ready.
  // A bank has one read outstanding, so one slot a bank keeps its rate.
  logic [3:0]       md_slot_valid;
  logic [3:0][31:0] md_slot_addr;

  assign md_rd_ready = ~md_slot_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      md_slot_valid <= '0;
    end else begin
      md_slot_valid <= (md_slot_valid | md_rd_valid) & ~(issue ? read_pick[3:0] : 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (!md_slot_valid[b]) begin
        md_slot_addr[b] <= md_rd_addr[b];
      end
    end
  end

  assign read_request = {fill_rd_valid, md_slot_valid};

  zrop_rr_arb #(
    .N (5)
  ) u_read_arb (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (read_request),
    .advance (issue),
    .grant   (read_pick)
  );

  always_comb begin
    read_addr = '0;
    dest_code = '0;
    for (int b = 0; b < 4; b++) begin
      if (read_pick[b]) begin
        read_addr = read_addr | md_slot_addr[b];
        dest_code = dest_code | {1'b0, 2'(b)};
      end
    end
    if (read_pick[4]) begin
      read_addr = read_addr | fill_rd_addr;
      dest_code = 3'b100;
    end
  end

  // A read waits while a write to its address is still inside the arbiter.
  // Each requester's address is compared on its own and the grant picks the
  // result, so the compares run beside the arbiter instead of after it.
  function automatic logic write_waiting(input logic [31:0] address);
    return (write_held[0] && write_queue_addr[0] == address) ||
           (write_held[1] && write_queue_addr[1] == address) ||
           (pack_valid[0] && pack_addr[0] == address) ||
           (pack_valid[1] && pack_addr[1] == address);
  endfunction

  logic [4:0] request_hazard;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      request_hazard[b] = write_waiting(md_slot_addr[b]);
    end
    request_hazard[4] = write_waiting(fill_rd_addr);
  end

  assign hazard = (read_pick & request_hazard) != '0;

  // At most 16 reads owed by L2, counting those in the output and skid registers
  assign room     = ({1'b0, due} + {5'd0, l2_rd_req_valid} + {5'd0, read_skid_valid} + {5'd0, beat_valid}) < 6'd16;
  assign issue    = (read_request != '0) && !hazard && room && !read_skid_valid;
  assign read_pop = l2_rd_req_valid && l2_rd_req_ready;

  assign fill_rd_ready = issue && read_pick[4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_rd_req_valid <= 1'b0;
      read_skid_valid <= 1'b0;
    end else if (!l2_rd_req_valid || read_pop) begin
      l2_rd_req_valid <= read_skid_valid || issue;
      read_skid_valid <= 1'b0;
    end else if (issue) begin
      read_skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!l2_rd_req_valid || read_pop) begin
      l2_rd_req_addr <= read_skid_valid ? read_skid_addr : read_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (l2_rd_req_valid && !read_pop && issue) begin
      read_skid_addr <= read_addr;
    end
  end

  // Due and live counts. Only the power-on reset clears the due count, and a
  // beat is stale while more beats are due than requests are live.
  assign request_taken = l2_rd_req_valid && l2_rd_req_ready;
  assign beat_taken    = l2_rd_rsp_valid && l2_rd_rsp_ready;
  assign stale         = (due > live);

  always_ff @(posedge clk) begin
    if (power_on_reset) begin
      due <= '0;
    end else begin
      due <= due + {4'd0, request_taken} - {4'd0, beat_taken};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live            <= '0;
      l2_rd_rsp_ready <= 1'b0;
      beat_valid      <= 1'b0;
    end else begin
      live            <= live + {4'd0, request_taken} - {4'd0, beat_taken && !stale};
      l2_rd_rsp_ready <= 1'b1;
      beat_valid      <= beat_taken && !stale;
    end
  end

  zrop_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_taken),
    .test_enable (test_enable),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= l2_rd_rsp_data;
  end

  // Destinations in request order: 0 to 3 a bank, 4 the fill engine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dest_head <= '0;
      dest_tail <= '0;
    end else begin
      if (issue) begin
        dest_tail <= dest_tail + 4'd1;
      end
      if (beat_valid) begin
        dest_head <= dest_head + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      destination[dest_tail] <= dest_code;
    end
  end

  assign dest_out        = destination[dest_head];
  assign fill_word_valid = beat_valid && dest_out[2];
  assign md_word_data    = beat_data[115:0];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      md_word_valid[b] = beat_valid && !dest_out[2] && (dest_out[1:0] == 2'(b));
    end
  end

  assign reads_due = (due != '0);

endmodule

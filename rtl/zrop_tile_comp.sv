// Compressor of a victim tile pair. We first read row 0 to take the plane
// candidates of both views (base z(0,0), gradients z(1,0)-z(0,0) and
// z(0,1)-z(0,0)), then read all 16 rows and check every sample against the
// candidate planes. View 1 takes offset form when both views are planar with
// equal gradients and the base difference fits 14 bits, which is the same as
// a constant z1-z0 over the tile. If a view stays raw, the rows are read a
// second time and sent as the evict packet behind a header beat.
module zrop_tile_comp (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // control
  input  logic         start,
  input  logic [3:0]   slot,
  input  logic [21:0]  address,
  output logic         busy,
  output logic         done,
  output logic [127:0] entry,

  // tile store read port
  output logic         read,
  output logic [7:0]   read_address,
  input  logic [191:0] read_data,
  input  logic [191:0] read_row,

  // evict packet
  input  logic         evict_room,
  output logic         evict_launch,
  output logic [191:0] evict_beat,
  input  logic         evict_finished
);

  localparam logic [1:0] MODE_PLANE  = 2'd0;
  localparam logic [1:0] MODE_OFFSET = 2'd1;
  localparam logic [1:0] MODE_RAW    = 2'd2;

  typedef enum logic [2:0] {
    S_IDLE,
    S_ANALYZE,
    S_EVICT,
    S_WAIT,
    S_FINISH
  } state_t;

  state_t       state;
  logic [4:0]   step;
  logic [3:0]   victim_slot;
  logic [3:0]   quad;
  logic         analyze;
  logic         take_candidates;
  logic         take_diagonal;
  logic         advance_plane;
  logic         check;
  logic         checked;
  logic         decide;
  logic         header;
  logic         fail [2];
  logic         use_offset;
  logic [127:0] entry_next;

  assign analyze = (state == S_ANALYZE);
  assign busy    = (state != S_IDLE);
  assign done    = (state == S_FINISH);

  // Analysis steps, decoded a cycle ahead so that every enable leaves a flop.
  // Row 0 is read at step 0 for the candidates and rows 0 to 15 at steps 3 to
  // 18, the planes are ready from step 5, and the entry is taken at step 22.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_candidates <= 1'b0;
      take_diagonal   <= 1'b0;
      advance_plane   <= 1'b0;
      check           <= 1'b0;
      checked         <= 1'b0;
      decide          <= 1'b0;
    end else begin
      take_candidates <= analyze && (step == 5'd1);
      take_diagonal   <= analyze && (step == 5'd2);
      advance_plane   <= analyze && (step >= 5'd3) && (step <= 5'd18);
      check           <= analyze && (step >= 5'd4) && (step <= 5'd19);
      checked         <= analyze && (step >= 5'd5) && (step <= 5'd20);
      decide          <= analyze && (step == 5'd21);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state  <= S_IDLE;
      step   <= 5'd0;
      header <= 1'b0;
    end else begin
      if (evict_launch) begin
        header <= 1'b0;
      end
      case (state)
        S_IDLE: begin
          if (start) begin
            state <= S_ANALYZE;
            step  <= 5'd0;
          end
        end
        S_ANALYZE: begin
          step <= step + 5'd1;
          if (decide) begin
            step <= 5'd0;
            if (fail[0] || fail[1]) begin
              state  <= S_EVICT;
              header <= 1'b1;
            end else begin
              state <= S_FINISH;
            end
          end
        end
        S_EVICT: begin
          if (evict_room) begin
            step <= step + 5'd1;
            if (step == 5'd16) begin
              state <= S_WAIT;
            end
          end
        end
        S_WAIT: begin
          if (evict_finished) begin
            state <= S_FINISH;
          end
        end
        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      victim_slot <= slot;
    end
  end

  // Evict reads run one beat ahead of the launch, since the macro holds its
  // output while the read enable is low.
  always_comb begin
    read = 1'b0;
    quad = step[3:0];
    if (analyze) begin
      read = (step == 5'd0) || ((step >= 5'd3) && (step <= 5'd18));
      quad = (step == 5'd0) ? 4'd0 : 4'(step - 5'd3);
    end else if (state == S_EVICT) begin
      read = evict_room && (step <= 5'd15);
    end
  end

  assign read_address = {victim_slot, quad};

  // evict beats
  assign evict_launch = (state == S_EVICT) && evict_room;
  assign evict_beat   = header ? {170'd0, address} : read_data;

  // datapath clock
  logic datapath_clk;

  zrop_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (start || busy),
    .test_enable (test_enable),
    .gated_clk   (datapath_clk)
  );

  // candidates
  logic [23:0] sample     [2][4];
  logic [23:0] delta_x    [2];
  logic [23:0] delta_y    [2];
  logic [23:0] base       [2];
  logic [23:0] gx         [2];
  logic [23:0] gy         [2];
  logic [23:0] diagonal   [2];
  logic [95:0] plane_row  [2];
  logic        mismatch   [2];
  logic        mismatch_q [2];

  always_comb begin
    for (int v = 0; v < 2; v++) begin
      for (int i = 0; i < 4; i++) begin
        sample[v][i] = read_row[24*(4*v+i) +: 24];
      end
      delta_x[v] = sample[v][1] - sample[v][0];
      delta_y[v] = sample[v][2] - sample[v][0];
    end
  end

  function automatic logic fits(input logic [23:0] value, input int bits);
    logic [23:0] upper;
    upper = value >> (bits - 1);
    return (upper == 24'd0) || (upper == (24'hffffff >> (bits - 1)));
  endfunction

  // sample check
  for (genvar v = 0; v < 2; v++) begin : g_view
    zrop_row_plane u_plane (
      .clk      (datapath_clk),
      .load     (take_candidates),
      .base     (sample[v][0]),
      .step     (advance_plane),
      .gx       (gx[v]),
      .gy       (gy[v]),
      .diagonal (diagonal[v]),
      .row      (plane_row[v])
    );

    assign mismatch[v] = (plane_row[v] != read_row[96*v +: 96]);
  end

  // Each row compare is registered before it is accumulated, and the
  // gradient range and offset are checked apart, to keep every step to one
  // adder.
  logic [13:0] offset;
  logic        offset_fits;
  logic        same_gradients;

  always_ff @(posedge datapath_clk) begin
    for (int v = 0; v < 2; v++) begin
      if (take_candidates) begin
        base[v] <= sample[v][0];
        gx[v]   <= delta_x[v];
        gy[v]   <= delta_y[v];
      end
      if (take_diagonal) begin
        diagonal[v] <= gx[v] + gy[v];
      end
      mismatch_q[v] <= check && mismatch[v];
      if (take_candidates) begin
        fail[v] <= 1'b0;
      end else if (checked && (mismatch_q[v] || !fits(gx[v], 16) || !fits(gy[v], 16))) begin
        fail[v] <= 1'b1;
      end
    end
  end

  logic [23:0] base_difference;

  assign base_difference = base[1] - base[0];

  always_ff @(posedge datapath_clk) begin
    if (take_diagonal) begin
      offset         <= base_difference[13:0];
      offset_fits    <= fits(base_difference, 14);
      same_gradients <= (gx[1] == gx[0]) && (gy[1] == gy[0]);
    end
  end

  // entry
  assign use_offset = !fail[0] && !fail[1] && offset_fits && same_gradients;

  always_comb begin
    entry_next          = '0;
    entry_next[127:116] = address[21:10];
    if (fail[0]) begin
      entry_next[1:0] = MODE_RAW;
    end else begin
      entry_next[1:0]   = MODE_PLANE;
      entry_next[27:4]  = base[0];
      entry_next[43:28] = gx[0][15:0];
      entry_next[59:44] = gy[0][15:0];
    end
    if (use_offset) begin
      entry_next[3:2]   = MODE_OFFSET;
      entry_next[73:60] = offset;
    end else if (!fail[1]) begin
      entry_next[3:2]     = MODE_PLANE;
      entry_next[83:60]   = base[1];
      entry_next[99:84]   = gx[1][15:0];
      entry_next[115:100] = gy[1][15:0];
    end else begin
      entry_next[3:2] = MODE_RAW;
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (decide) begin
      entry <= entry_next;
    end
  end

endmodule

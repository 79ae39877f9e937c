// Decompressor of a new tile pair. The metadata entry is taken when its
// lookup answers, with an offset view turned into a plane of its own, and the
// plane of each view is then stepped through the 16 rows. A raw view takes
// its samples from the fill row, so with a raw view a row is written only in
// a cycle that has a fill row, and otherwise one row is written every cycle.
module zrop_tile_decomp (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic [23:0]  clear_depth,

  // control
  input  logic         start,
  input  logic [115:0] entry,
  input  logic [3:0]   slot,
  output logic         done,

  // fill rows
  input  logic         fill_row_valid,
  input  logic [191:0] fill_row,

  // tile store write port, with the write strobe also given once for each
  // tile store bank (write_address[7])
  output logic         write,
  output logic [1:0]   write_bank,
  output logic [7:0]   write_address,
  output logic [191:0] write_data
);

  localparam logic [1:0] MODE_OFFSET = 2'd1;
  localparam logic [1:0] MODE_RAW    = 2'd2;
  localparam logic [1:0] MODE_CLEAR  = 2'd3;

  typedef enum logic [1:0] {
    S_IDLE,
    S_SETUP,
    S_FIRST,
    S_ROWS
  } state_t;

  state_t      state;
  logic [3:0]  quad;
  logic [3:0]  target_slot;
  logic        fill_mode;
  logic        row_event;

  assign row_event = (state == S_ROWS) && (!fill_mode || fill_row_valid);

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_IDLE;
      quad  <= 4'd0;
      write      <= 1'b0;
      write_bank <= 2'b00;
      done       <= 1'b0;
    end else begin
      write      <= row_event;
      write_bank <= {row_event && target_slot[3], row_event && !target_slot[3]};
      done  <= row_event && (quad == 4'd15);
      case (state)
        S_IDLE: begin
          if (start) begin
            state <= S_SETUP;
          end
        end
        S_SETUP: begin
          state <= S_FIRST;
        end
        S_FIRST: begin
          state <= S_ROWS;
          quad  <= 4'd0;
        end
        S_ROWS: begin
          if (row_event) begin
            quad <= quad + 4'd1;
            if (quad == 4'd15) begin
              state <= S_IDLE;
            end
          end
        end
        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (row_event) begin
      write_address <= {target_slot, quad};
    end
  end

  // datapath clock
  logic datapath_clk;

  zrop_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (start || (state != S_IDLE)),
    .test_enable (test_enable),
    .gated_clk   (datapath_clk)
  );

  // planes
  logic [1:0]  mode      [2];
  logic [23:0] base      [2];
  logic [23:0] gx        [2];
  logic [23:0] gy        [2];
  logic [23:0] diagonal  [2];
  logic [95:0] plane_row [2];
  logic [23:0] diagonal_0;
  logic [23:0] diagonal_1;
  logic [23:0] offset_base;
  logic [23:0] clear_value;

  assign offset_base = entry[27:4] + {{10{entry[73]}}, entry[73:60]};
  assign diagonal_0  = {{8{entry[43]}}, entry[43:28]} + {{8{entry[59]}}, entry[59:44]};
  assign diagonal_1  = {{8{entry[99]}}, entry[99:84]} + {{8{entry[115]}}, entry[115:100]};

  // The datapath clock runs in idle only on the start edge, so the entry is
  // taken on every idle edge.
  always_ff @(posedge datapath_clk) begin
    if (state == S_IDLE) begin
      target_slot <= slot;
      clear_value <= clear_depth;
      fill_mode   <= (entry[1:0] == MODE_RAW) || (entry[3:2] == MODE_RAW);
      mode[0]     <= entry[1:0];
      mode[1]     <= entry[3:2];
      base[0]     <= entry[27:4];
      gx[0]       <= {{8{entry[43]}}, entry[43:28]};
      gy[0]       <= {{8{entry[59]}}, entry[59:44]};
      diagonal[0] <= diagonal_0;
      if (entry[3:2] == MODE_OFFSET) begin
        base[1]     <= offset_base;
        gx[1]       <= {{8{entry[43]}}, entry[43:28]};
        gy[1]       <= {{8{entry[59]}}, entry[59:44]};
        diagonal[1] <= diagonal_0;
      end else begin
        base[1]     <= entry[83:60];
        gx[1]       <= {{8{entry[99]}}, entry[99:84]};
        gy[1]       <= {{8{entry[115]}}, entry[115:100]};
        diagonal[1] <= diagonal_1;
      end
    end
  end

  for (genvar v = 0; v < 2; v++) begin : g_view
    zrop_row_plane u_plane (
      .clk      (datapath_clk),
      .load     (state == S_SETUP),
      .base     (base[v]),
      .step     ((state == S_FIRST) || row_event),
      .gx       (gx[v]),
      .gy       (gy[v]),
      .diagonal (diagonal[v]),
      .row      (plane_row[v])
    );
  end

  // row merge
  always_ff @(posedge datapath_clk) begin
    if (row_event) begin
      for (int v = 0; v < 2; v++) begin
        case (mode[v])
          MODE_RAW:   write_data[96*v +: 96] <= fill_row[96*v +: 96];
          MODE_CLEAR: write_data[96*v +: 96] <= {4{clear_value}};
          default:    write_data[96*v +: 96] <= plane_row[v];
        endcase
      end
    end
  end

endmodule

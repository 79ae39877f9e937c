// Depth test of the T and W stages. The stored row register at the end of P2
// takes the SRAM read data, or the row of a quad-pair up to three ahead whose
// write the read could not see (the merged row leaving T, the row in W or the
// last row written), with the row compares for this choice made in P1. T then
// only compares and merges, and W writes the merged row back and returns the
// result. With four lanes, T and W handle view 0 in their first cycle and
// view 1 in their second, and the write lands at the end of the first cycle.
module zrop_depth_test #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         advance,
  input  logic         phase,
  input  logic [2:0]   zfunc,
  input  logic         zwrite,

  // P1 and P2 stages
  input  logic         p1_valid,
  input  logic [7:0]   p1_row,
  input  logic         p2_valid,
  input  logic [7:0]   p2_row,
  input  logic [191:0] read_data,
  input  logic         capture,
  output logic [191:0] stored_row,

  // T stage
  input  logic         t_valid,
  input  logic [7:0]   t_row,
  input  logic [7:0]   t_cover,
  input  logic [9:0]   t_tag,
  input  logic [191:0] new_row,

  // W stage
  output logic [7:0]   w_row,
  output logic         write_enable,
  output logic [191:0] write_data,
  output logic         busy,

  // result
  output logic         res_valid,
  output logic [17:0]  res_data
);

  logic         write_edge;
  logic         w_valid;
  logic [7:0]   w_pass;
  logic [9:0]   w_tag;
  logic [191:0] leaving_row;

  logic         history_valid;
  logic [191:0] history_data;

  // Writes land on every edge with eight lanes, and on the edge that ends
  // the first cycle of W with four.
  assign write_edge = (LANES == 8) || !phase;

  // lanes
  if (LANES == 8) begin : g_full

    logic [7:0]   pass;
    logic [191:0] merged_row;

    for (genvar i = 0; i < 8; i++) begin : g_lane
      zrop_depth_lane u_lane (
        .zfunc        (zfunc),
        .zwrite       (zwrite),
        .covered      (t_cover[i]),
        .new_depth    (new_row[24*i +: 24]),
        .stored_depth (stored_row[24*i +: 24]),
        .pass         (pass[i]),
        .merged_depth (merged_row[24*i +: 24])
      );
    end

    always_ff @(posedge clk) begin
      if (t_valid) begin
        write_data <= merged_row;
      end
      if (t_valid && rst_n) begin
        w_pass <= pass;
      end
    end

    assign leaving_row = merged_row;

  end else begin : g_half

    logic [3:0]  pass;
    logic [95:0] merged_half;
    logic [95:0] stored_half;
    logic [95:0] new_half;
    logic [3:0]  cover_half;

    assign stored_half = phase ? stored_row[191:96] : stored_row[95:0];
    assign new_half    = phase ? new_row[191:96]    : new_row[95:0];
    assign cover_half  = phase ? t_cover[7:4]       : t_cover[3:0];

    for (genvar i = 0; i < 4; i++) begin : g_lane
      zrop_depth_lane u_lane (
        .zfunc        (zfunc),
        .zwrite       (zwrite),
        .covered      (cover_half[i]),
        .new_depth    (new_half[24*i +: 24]),
        .stored_depth (stored_half[24*i +: 24]),
        .pass         (pass[i]),
        .merged_depth (merged_half[24*i +: 24])
      );
    end

    always_ff @(posedge clk) begin
      if (t_valid) begin
        if (phase) begin
          w_pass[7:4]        <= pass;
          write_data[191:96] <= merged_half;
        end else begin
          w_pass[3:0]        <= pass;
          write_data[95:0]   <= merged_half;
        end
      end
    end

    // Forwarding is taken on the second cycle, when view 0 is already in W.
    assign leaving_row = {merged_half, write_data[95:0]};

  end

  // forwarding into the stored row, youngest first
  logic         match_leaving;
  logic         match_written;
  logic         match_history;
  logic [191:0] forward_row;

  always_ff @(posedge clk) begin
    if (advance && p1_valid) begin
      match_leaving <= p2_valid && (p2_row == p1_row);
      match_written <= t_valid && (t_row == p1_row);
      match_history <= (LANES == 8) && w_valid && (w_row == p1_row);
    end
  end

  // With four lanes the quad-pair two ahead has already left W for the
  // history, and the read saw the one three ahead.
  always_comb begin
    if (match_leaving) begin
      forward_row = leaving_row;
    end else if (match_written) begin
      forward_row = (LANES == 8) ? write_data : history_data;
    end else if (match_history) begin
      forward_row = history_data;
    end else begin
      forward_row = read_data;
    end
  end

  // The compressor uses the same register for its rows.
  always_ff @(posedge clk) begin
    if (capture) begin
      stored_row <= read_data;
    end else if (advance && p2_valid) begin
      stored_row <= forward_row;
    end
  end

  // W stage and result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid   <= 1'b0;
      res_valid <= 1'b0;
    end else begin
      res_valid <= t_valid && advance;
      if (advance) begin
        w_valid <= t_valid;
      end
    end
  end

  // With eight lanes res_data shows w_tag and w_pass directly. The first
  // edge of a reset still sees T valid, so neither loads while rst_n is low.
  always_ff @(posedge clk) begin
    if (advance && t_valid) begin
      w_row <= t_row;
    end
    if (advance && t_valid && rst_n) begin
      w_tag <= t_tag;
    end
  end

  assign write_enable = w_valid && zwrite && (w_pass != 8'd0) && write_edge;

  // With four lanes, view 0 of the next quad-pair enters w_pass one cycle
  // before its result, so the last result is held for res_data in between.
  if (LANES == 8) begin : g_result_direct
    assign res_data = {w_tag, w_pass};
  end else begin : g_result_held
    logic [17:0] res_held;

    always_ff @(posedge clk) begin
      if (res_valid) begin
        res_held <= {w_tag, w_pass};
      end
    end

    assign res_data = res_valid ? {w_tag, w_pass} : res_held;
  end

  // last row written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_valid <= 1'b0;
    end else if (write_edge) begin
      history_valid <= w_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (write_edge && w_valid) begin
      history_data <= write_data;
    end
  end

  assign busy = w_valid || history_valid;

endmodule

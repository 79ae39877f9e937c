// Plane depths of one view, one registered row per step in quad order
module zrop_row_plane (
  input  logic        clk,
  input  logic        load,
  input  logic [23:0] base,
  input  logic        step,
  input  logic [23:0] gx,
  input  logic [23:0] gy,
  input  logic [23:0] diagonal,
  output logic [95:0] row
);

  logic [23:0] origin;
  logic [23:0] line_start;
  logic [23:0] next_line;
  logic [1:0]  column;

  // Each line of quads starts 2*gy after the one before
  assign next_line = line_start + {gy[22:0], 1'b0};

  always_ff @(posedge clk) begin
    if (load) begin
      origin     <= base;
      line_start <= base;
      column     <= 2'd0;
    end else if (step) begin
      row[23:0]  <= origin;
      row[47:24] <= origin + gx;
      row[71:48] <= origin + gy;
      row[95:72] <= origin + diagonal;
      column     <= column + 2'd1;
      if (column == 2'd3) begin
        origin     <= next_line;
        line_start <= next_line;
      end else begin
        origin <= origin + {gx[22:0], 1'b0};
      end
    end
  end

endmodule

// Plane evaluation of the quad-pair's sample depths, with one two-input sum
// per stage. While the quad-pair waits in I1 we form 2*qx*gx, 2*qy*gy and
// gx+gy, P1 adds the base to the x part and each sample offset to the y part,
// and P2 adds the two for LANES samples. With four lanes the P2 adders take
// view 0 in the first cycle of P2 and view 1 in the second, and each half of
// the depth register is loaded in its own cycle.
module zrop_plane_eval #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         advance,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         phase,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         load,
  input  logic [3:0]   quad,
  input  logic [115:0] planes,
  input  logic         p1_valid,
  input  logic         p2_valid,
  output logic [191:0] depth
);

  // I1 products
  logic [23:0] base     [2];
  logic [23:0] gx       [2];
  logic [23:0] gy       [2];
  logic [23:0] gx_six   [2];
  logic [23:0] gy_six   [2];
  logic [23:0] x_part   [2];
  logic [23:0] y_part   [2];
  logic [23:0] diagonal [2];

  assign base[0] = planes[23:0];
  assign gx[0]   = {{7{planes[40]}}, planes[40:24]};
  assign gy[0]   = {{7{planes[57]}}, planes[57:41]};
  assign base[1] = planes[81:58];
  assign gx[1]   = {{7{planes[98]}}, planes[98:82]};
  assign gy[1]   = {{7{planes[115]}}, planes[115:99]};

  always_comb begin
    for (int v = 0; v < 2; v++) begin
      gx_six[v]   = {gx[v][22:0], 1'b0} + {gx[v][21:0], 2'b0};
      gy_six[v]   = {gy[v][22:0], 1'b0} + {gy[v][21:0], 2'b0};
      diagonal[v] = gx[v] + gy[v];
      case (quad[1:0])
        2'd0:    x_part[v] = 24'd0;
        2'd1:    x_part[v] = {gx[v][22:0], 1'b0};
        2'd2:    x_part[v] = {gx[v][21:0], 2'b0};
        default: x_part[v] = gx_six[v];
      endcase
      case (quad[3:2])
        2'd0:    y_part[v] = 24'd0;
        2'd1:    y_part[v] = {gy[v][22:0], 1'b0};
        2'd2:    y_part[v] = {gy[v][21:0], 2'b0};
        default: y_part[v] = gy_six[v];
      endcase
    end
  end

  // P1 registers
  logic [23:0] p1_base     [2];
  logic [23:0] p1_x        [2];
  logic [23:0] p1_y        [2];
  logic [23:0] p1_gx       [2];
  logic [23:0] p1_gy       [2];
  logic [23:0] p1_diagonal [2];

  always_ff @(posedge clk) begin
    if (load) begin
      for (int v = 0; v < 2; v++) begin
        p1_base[v]     <= base[v];
        p1_x[v]        <= x_part[v];
        p1_y[v]        <= y_part[v];
        p1_gx[v]       <= gx[v];
        p1_gy[v]       <= gy[v];
        p1_diagonal[v] <= diagonal[v];
      end
    end
  end

  // P2 registers, sample i of a view is p2_x + p2_y[i]
  logic [23:0] p2_x [2];
  logic [23:0] p2_y [2][4];

  always_ff @(posedge clk) begin
    if (advance && p1_valid) begin
      for (int v = 0; v < 2; v++) begin
        p2_x[v]    <= p1_base[v] + p1_x[v];
        p2_y[v][0] <= p1_y[v];
        p2_y[v][1] <= p1_y[v] + p1_gx[v];
        p2_y[v][2] <= p1_y[v] + p1_gy[v];
        p2_y[v][3] <= p1_y[v] + p1_diagonal[v];
      end
    end
  end

  // sample sums
  if (LANES == 8) begin : g_full

    always_ff @(posedge clk) begin
      if (p2_valid) begin
        for (int v = 0; v < 2; v++) begin
          for (int i = 0; i < 4; i++) begin
            depth[24*(4*v+i) +: 24] <= p2_x[v] + p2_y[v][i];
          end
        end
      end
    end

  end else begin : g_half

    logic [23:0] x_view;
    logic [23:0] y_view [4];

    always_comb begin
      x_view = phase ? p2_x[1] : p2_x[0];
      for (int i = 0; i < 4; i++) begin
        y_view[i] = phase ? p2_y[1][i] : p2_y[0][i];
      end
    end

    always_ff @(posedge clk) begin
      if (p2_valid) begin
        for (int i = 0; i < 4; i++) begin
          depth[24*(4*phase+i) +: 24] <= x_view + y_view[i];
        end
      end
    end

  end

endmodule

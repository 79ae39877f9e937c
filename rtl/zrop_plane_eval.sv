// Plane evaluation of the quad-pair's sample depths. P1 forms the quad's
// products 2*qx*gx and 2*qy*gy for both views, and P2 adds the base and the
// sample offsets in LANES adders. With four lanes the adders take view 0 in
// the first cycle of P2 and view 1 in the second, and each half of the depth
// register is loaded in its own cycle.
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

  // P1 registers
  logic [3:0]  p1_quad;
  logic [23:0] p1_base [2];
  logic [23:0] p1_gx   [2];
  logic [23:0] p1_gy   [2];

  always_ff @(posedge clk) begin
    if (load) begin
      p1_quad    <= quad;
      p1_base[0] <= planes[23:0];
      p1_gx[0]   <= {{7{planes[40]}}, planes[40:24]};
      p1_gy[0]   <= {{7{planes[57]}}, planes[57:41]};
      p1_base[1] <= planes[81:58];
      p1_gx[1]   <= {{7{planes[98]}}, planes[98:82]};
      p1_gy[1]   <= {{7{planes[115]}}, planes[115:99]};
    end
  end

  // quad products
  logic [23:0] product_x [2];
  logic [23:0] product_y [2];

  always_comb begin
    for (int v = 0; v < 2; v++) begin
      product_x[v] = (p1_quad[0] ? {p1_gx[v][22:0], 1'b0} : 24'd0)
                   + (p1_quad[1] ? {p1_gx[v][21:0], 2'b0} : 24'd0);
      product_y[v] = (p1_quad[2] ? {p1_gy[v][22:0], 1'b0} : 24'd0)
                   + (p1_quad[3] ? {p1_gy[v][21:0], 2'b0} : 24'd0);
    end
  end

  // P2 registers
  logic [23:0] p2_base [2];
  logic [23:0] p2_gx   [2];
  logic [23:0] p2_gy   [2];
  logic [23:0] p2_px   [2];
  logic [23:0] p2_py   [2];

  always_ff @(posedge clk) begin
    if (advance && p1_valid) begin
      for (int v = 0; v < 2; v++) begin
        p2_base[v] <= p1_base[v];
        p2_gx[v]   <= p1_gx[v];
        p2_gy[v]   <= p1_gy[v];
        p2_px[v]   <= product_x[v];
        p2_py[v]   <= product_y[v];
      end
    end
  end

  // sample sums
  if (LANES == 8) begin : g_full

    always_ff @(posedge clk) begin
      if (p2_valid) begin
        for (int v = 0; v < 2; v++) begin
          for (int i = 0; i < 4; i++) begin
            depth[24*(4*v+i) +: 24] <= p2_base[v] + p2_px[v] + p2_py[v]
                                     + (i[0] ? p2_gx[v] : 24'd0)
                                     + (i[1] ? p2_gy[v] : 24'd0);
          end
        end
      end
    end

  end else begin : g_half

    logic [23:0] base_view;
    logic [23:0] gx_view;
    logic [23:0] gy_view;
    logic [23:0] px_view;
    logic [23:0] py_view;

    assign base_view = phase ? p2_base[1] : p2_base[0];
    assign gx_view   = phase ? p2_gx[1]   : p2_gx[0];
    assign gy_view   = phase ? p2_gy[1]   : p2_gy[0];
    assign px_view   = phase ? p2_px[1]   : p2_px[0];
    assign py_view   = phase ? p2_py[1]   : p2_py[0];

    always_ff @(posedge clk) begin
      if (p2_valid) begin
        for (int i = 0; i < 4; i++) begin
          depth[24*(4*phase+i) +: 24] <= base_view + px_view + py_view
                                       + (i[0] ? gx_view : 24'd0)
                                       + (i[1] ? gy_view : 24'd0);
        end
      end
    end

  end

endmodule

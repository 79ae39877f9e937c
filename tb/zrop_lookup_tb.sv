// Uncontended metadata lookup latency of slice 0 at the top level, with the L2 stub and APB master of zrop_reset_tb.sv
`timescale 1ns/1ps

module zrop_lookup_tb;
  import zrop_reset_pkg::*;

  localparam int BOUND = 7;

  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_ZCFG = 12'h004;
  localparam logic [11:0] REG_CLEAR_DEPTH = 12'h008;
  localparam logic [11:0] REG_MD_BASE = 12'h00C;
  localparam logic [11:0] REG_RAW_BASE = 12'h010;

  logic [31:0] md_base = 32'h0001_0000;
  logic [31:0] raw_base = 32'h0100_0000;

  logic core_clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_presetn = 1'b0;
  logic por_n = 1'b0;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #3.7;
    forever #(APB_PERIOD / 2.0) apb_pclk = ~apb_pclk;
  end

  // Design, with traffic on north0 only
  logic         qp_valid = 1'b0;
  wire  [3:0]   qp_ready;
  logic [159:0] qp_data = '0;
  wire  [3:0]   res_valid;
  wire  [17:0]  res_data [4];

  wire          l2_rd_req_valid;
  wire          l2_rd_req_ready;
  wire  [31:0]  l2_rd_req_addr;
  wire          l2_rd_rsp_valid;
  wire          l2_rd_rsp_ready;
  wire  [255:0] l2_rd_rsp_data;
  wire          l2_wr_valid;
  wire          l2_wr_ready;
  wire  [31:0]  l2_wr_addr;
  wire  [255:0] l2_wr_data;

  wire          apb_psel;
  wire          apb_penable;
  wire          apb_pwrite;
  wire  [11:0]  apb_paddr;
  wire  [31:0]  apb_pwdata;
  wire  [3:0]   apb_pstrb;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire  [15:0]  scan_out;

  zrop_top dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .apb_pclk         (apb_pclk),
    .apb_presetn      (apb_presetn),
    .por_n            (por_n),
    .north0_qp_valid  (qp_valid),
    .north0_qp_ready  (qp_ready[0]),
    .north0_qp_data   (qp_data),
    .north0_res_valid (res_valid[0]),
    .north0_res_data  (res_data[0]),
    .north1_qp_valid  (1'b0),
    .north1_qp_ready  (qp_ready[1]),
    .north1_qp_data   (160'd0),
    .north1_res_valid (res_valid[1]),
    .north1_res_data  (res_data[1]),
    .north2_qp_valid  (1'b0),
    .north2_qp_ready  (qp_ready[2]),
    .north2_qp_data   (160'd0),
    .north2_res_valid (res_valid[2]),
    .north2_res_data  (res_data[2]),
    .north3_qp_valid  (1'b0),
    .north3_qp_ready  (qp_ready[3]),
    .north3_qp_data   (160'd0),
    .north3_res_valid (res_valid[3]),
    .north3_res_data  (res_data[3]),
    .l2_rd_req_valid  (l2_rd_req_valid),
    .l2_rd_req_ready  (l2_rd_req_ready),
    .l2_rd_req_addr   (l2_rd_req_addr),
    .l2_rd_rsp_valid  (l2_rd_rsp_valid),
    .l2_rd_rsp_ready  (l2_rd_rsp_ready),
    .l2_rd_rsp_data   (l2_rd_rsp_data),
    .l2_wr_valid      (l2_wr_valid),
    .l2_wr_ready      (l2_wr_ready),
    .l2_wr_addr       (l2_wr_addr),
    .l2_wr_data       (l2_wr_data),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_pstrb        (apb_pstrb),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (16'h0000),
    .scan_out         (scan_out)
  );

  zrop_l2_stub #(
    .LATENCY_MIN (8),
    .LATENCY_MAX (8)
  ) u_l2 (
    .clk          (core_clk),
    .md_base      (md_base),
    .raw_base     (raw_base),
    .rd_req_valid (l2_rd_req_valid),
    .rd_req_ready (l2_rd_req_ready),
    .rd_req_addr  (l2_rd_req_addr),
    .rd_rsp_valid (l2_rd_rsp_valid),
    .rd_rsp_ready (l2_rd_rsp_ready),
    .rd_rsp_data  (l2_rd_rsp_data),
    .wr_valid     (l2_wr_valid),
    .wr_ready     (l2_wr_ready),
    .wr_addr      (l2_wr_addr),
    .wr_data      (l2_wr_data)
  );

  zrop_apb_master u_apb (
    .pclk    (apb_pclk),
    .presetn (apb_presetn),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .pstrb   (apb_pstrb),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  // Slice 0 request and response registers, and what can contend with a request
  wire        request_register = dut.\u_slice0.u_slice_if.md_req_valid ;
  wire [151:0] request_word = dut.\u_slice0.u_slice_if.md_req_data ;
  wire        response_register = dut.\u_slice0.u_slice_if.response_valid ;
  wire [3:0]  other_requests = dut.md_req_valid & 4'b1110;
  wire [3:0]  bank_l2_access = dut.md_rd_valid | dut.md_wb_valid;

  longint cycle = 0;
  int failures = 0;

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // One record per request of slice 0
  logic [1:0]  request_op [$];
  logic [21:0] request_addr [$];
  longint      request_start [$];
  int          request_cycles [$];
  bit          request_l2 [$];
  bit          request_contended [$];
  bit waiting = 1'b0;
  int last;
  logic [1:0] waiting_bank;

  always @(negedge core_clk) begin
    if (waiting) begin
      last = request_op.size() - 1;
      if (bank_l2_access[waiting_bank])
        request_l2[last] = 1'b1;
      if (other_requests != 0)
        request_contended[last] = 1'b1;
      if (response_register === 1'b1) begin
        request_cycles[last] = int'(cycle - request_start[last]);
        waiting = 1'b0;
      end
    end
    if (request_register === 1'b1) begin
      request_op.push_back(request_word[151:150]);
      request_addr.push_back(request_word[149:128]);
      request_start.push_back(cycle);
      request_cycles.push_back(-1);
      request_l2.push_back(1'b0);
      request_contended.push_back(other_requests != 0);
      waiting_bank = request_word[129:128];
      waiting = 1'b1;
    end
  end

  // One quad-pair at a time on north0, each waiting for its result
  int sent = 0;

  task automatic send(input logic [21:0] tp_addr, input logic [7:0] coverage);
    int waited = 0;
    @(negedge core_clk);
    qp_valid <= 1'b1;
    qp_data <= quad_pair(10'(sent), tp_addr, 4'd5, coverage);
    @(negedge core_clk);
    while (!qp_ready[0])
      @(negedge core_clk);
    qp_valid <= 1'b0;
    while (res_valid[0] !== 1'b1 && waited < 2000) begin
      @(negedge core_clk);
      waited++;
    end
    if (res_valid[0] !== 1'b1) begin
      $display("LOOKUP no result for tile pair 0x%0h within 2000 cycles", tp_addr);
      failures++;
    end
    sent++;
    repeat (20) @(negedge core_clk);
  endtask

  function automatic logic [21:0] tile_pair(input int k);
    return 22'(32'h200 + 8 * k + k % 4);
  endfunction

  // The last LOOKUP of a tile pair, or -1
  function automatic int last_lookup(input logic [21:0] tp_addr);
    int found = -1;
    foreach (request_op[i])
      if (request_op[i] == 2'd0 && request_addr[i] == tp_addr)
        found = i;
    return found;
  endfunction

  task automatic judge(input string name, input int index);
    if (index < 0) begin
      $display("LOOKUP %s: no LOOKUP seen", name);
      failures++;
    end else if (request_l2[index] || request_contended[index] || request_cycles[index] < 0) begin
      $display("LOOKUP %s: tile pair 0x%0h was not an answered, uncontended hit (L2 access %0d, contended %0d)",
               name, request_addr[index], request_l2[index], request_contended[index]);
      failures++;
    end else begin
      $display("LOOKUP %s: tile pair 0x%0h answered in %0d cycles (bound %0d)", name, request_addr[index],
               request_cycles[index], BOUND);
      if (request_cycles[index] > BOUND)
        failures++;
    end
  endtask

  logic [31:0] rdata;
  logic error;
  logic completed;

  task automatic write_register(input logic [11:0] addr, input logic [31:0] data);
    int tries = 0;
    do begin
      u_apb.access(1'b1, addr, data, rdata, error, completed);
      tries++;
    end while ((error || !completed) && tries < 20);
    if (error || !completed) begin
      $display("LOOKUP write of 0x%03h not taken", addr);
      failures++;
    end
  endtask

  int misses;
  int miss_cycles;

  initial begin
    #0.1;
    repeat (CORE_RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    apb_presetn = 1'b1;
    por_n = 1'b1;
    write_register(REG_MD_BASE, md_base);
    write_register(REG_RAW_BASE, raw_base);
    write_register(REG_ZCFG, 32'h17);
    write_register(REG_CLEAR_DEPTH, 32'h00AB_CDEF);
    write_register(REG_CTRL, 32'h1);

    // Sixteen uncovered tile pairs fill the slots, each from L2
    for (int k = 0; k < 16; k++)
      send(tile_pair(k), 8'h00);

    // Tile pair 16 replaces tile pair 0 (clean, dropped), whose entry stays in the cache
    send(tile_pair(16), 8'h00);
    send(tile_pair(0), 8'h00);
    judge("hit, entry installed from L2", last_lookup(tile_pair(0)));

    // Tile pair 2 is written, so replacing it sends its entry with WRITE, and looking it up again
    // hits the entry that WRITE left in the cache
    send(tile_pair(2), 8'hFF);
    send(tile_pair(17), 8'h00);
    send(tile_pair(2), 8'h00);
    judge("hit, entry installed by WRITE", last_lookup(tile_pair(2)));

    misses = 0;
    miss_cycles = 0;
    foreach (request_op[i])
      if (request_op[i] == 2'd0 && request_l2[i]) begin
        misses++;
        miss_cycles = request_cycles[i] > miss_cycles ? request_cycles[i] : miss_cycles;
      end
    foreach (request_op[i])
      if (request_op[i] == 2'd1)
        $display("LOOKUP for reference: WRITE of tile pair 0x%0h answered in %0d cycles", request_addr[i],
                 request_cycles[i]);
    $display("LOOKUP for reference: %0d LOOKUPs that read L2, the slowest answered in %0d cycles", misses,
             miss_cycles);

    if (failures == 0)
      $display("LOOKUP PASS");
    else
      $display("LOOKUP FAIL: %0d failures", failures);
    $finish;
  end

endmodule

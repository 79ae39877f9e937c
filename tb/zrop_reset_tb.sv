// Four-state reset benches of zrop_slice and zrop_top, run on the flattened Yosys netlist
`timescale 1ns/1ps

// Stored depth state and quad-pairs
package zrop_reset_pkg;

  localparam real CORE_PERIOD = 0.9433;
  localparam real APB_PERIOD = 10.0;
  localparam int CORE_RESET_CYCLES = 54;
  localparam int APB_RESET_CYCLES = 5;

  // Tile pairs with tp_addr[2:0] = 5 are raw in both views, the others are planes.
  function automatic bit is_raw(input logic [21:0] tp_addr);
    return tp_addr[2:0] == 3'd5;
  endfunction

  function automatic logic [127:0] md_entry(input logic [21:0] tp_addr);
    logic [127:0] entry;
    logic [23:0] base;
    entry = '0;
    base = {tp_addr[11:0], 12'h100};
    if (is_raw(tp_addr)) begin
      entry[1:0] = 2'd2;
      entry[3:2] = 2'd2;
    end else begin
      entry[27:4] = base;
      entry[43:28] = 16'd3;
      entry[59:44] = 16'd24;
      entry[83:60] = base + 24'h40;
      entry[99:84] = -16'sd2;
      entry[115:100] = 16'd7;
    end
    entry[127:116] = tp_addr[21:10];
    return entry;
  endfunction

  function automatic logic [191:0] raw_row(input logic [21:0] tp_addr, input int row);
    logic [191:0] value;
    for (int i = 0; i < 8; i++)
      value[24 * i +: 24] = 24'(int'(tp_addr) * 977 + row * 31 + i * 7 + 5);
    return value;
  endfunction

  function automatic logic [255:0] raw_word(input logic [21:0] tp_addr, input int word);
    logic [3071:0] record;
    for (int row = 0; row < 16; row++)
      record[192 * row +: 192] = raw_row(tp_addr, row);
    return record[256 * word +: 256];
  endfunction

  // The planes are those of the tile pair's entry, so a dirty tile pair compresses back to plane form.
  function automatic logic [159:0] quad_pair(input logic [9:0] tag, input logic [21:0] tp_addr,
                                             input logic [3:0] quad, input logic [7:0] coverage);
    logic [127:0] entry;
    logic [159:0] data;
    entry = md_entry(tp_addr);
    data[9:0] = tag;
    data[31:10] = tp_addr;
    data[35:32] = quad;
    data[43:36] = coverage;
    data[67:44] = entry[27:4];
    data[84:68] = {entry[43], entry[43:28]};
    data[101:85] = {entry[59], entry[59:44]};
    data[125:102] = entry[83:60];
    data[142:126] = {entry[99], entry[99:84]};
    data[159:143] = {entry[115], entry[115:100]};
    return data;
  endfunction

endpackage

// L2 with a random read latency. Reads owed at a core reset are still returned.
module zrop_l2_stub #(
  parameter int LATENCY_MIN = 4,
  parameter int LATENCY_MAX = 20
) (
  input  logic         clk,
  input  logic [31:0]  md_base,
  input  logic [31:0]  raw_base,
  input  logic         rd_req_valid,
  output logic         rd_req_ready,
  input  logic [31:0]  rd_req_addr,
  output logic         rd_rsp_valid,
  input  logic         rd_rsp_ready,
  output logic [255:0] rd_rsp_data,
  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [31:0]  wr_addr,
  input  logic [255:0] wr_data
);
  import zrop_reset_pkg::*;

  localparam int TILE_PAIRS = 4096;

  logic [255:0] md_written [TILE_PAIRS];
  bit md_set [TILE_PAIRS];
  logic [255:0] raw_written [12 * TILE_PAIRS];
  bit raw_set [12 * TILE_PAIRS];
  logic [255:0] beat_data [$];
  longint beat_due [$];
  longint cycle = 0;
  integer seed = 7;
  longint reads = 0;
  longint writes = 0;
  longint stray = 0;

  function automatic bit in_md(input logic [31:0] addr);
    return addr >= md_base && addr - md_base < TILE_PAIRS;
  endfunction

  function automatic bit in_raw(input logic [31:0] addr);
    return addr >= raw_base && addr - raw_base < 12 * TILE_PAIRS;
  endfunction

  function automatic logic [255:0] stored(input logic [31:0] addr);
    int offset;
    if (in_md(addr)) begin
      offset = int'(addr - md_base);
      return md_set[offset] ? md_written[offset] : {128'd0, md_entry(22'(offset))};
    end
    if (in_raw(addr)) begin
      offset = int'(addr - raw_base);
      return raw_set[offset] ? raw_written[offset] : raw_word(22'(offset / 12), offset % 12);
    end
    stray++;
    return 'x;
  endfunction

  task automatic store(input logic [31:0] addr, input logic [255:0] data);
    if (in_md(addr)) begin
      md_written[addr - md_base] = data;
      md_set[addr - md_base] = 1'b1;
    end else if (in_raw(addr)) begin
      raw_written[addr - raw_base] = data;
      raw_set[addr - raw_base] = 1'b1;
    end else begin
      stray++;
    end
  endtask

  initial begin
    rd_req_ready = 1'b1;
    wr_ready = 1'b1;
    rd_rsp_valid = 1'b0;
    rd_rsp_data = '0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (wr_valid && wr_ready) begin
      store(wr_addr, wr_data);
      writes <= writes + 1;
    end

    if (rd_req_valid && rd_req_ready) begin
      beat_data.push_back(stored(rd_req_addr));
      beat_due.push_back(cycle + LATENCY_MIN + longint'($unsigned($random(seed)) % (LATENCY_MAX - LATENCY_MIN + 1)));
      reads <= reads + 1;
    end

    if (rd_rsp_valid && rd_rsp_ready) begin
      void'(beat_data.pop_front());
      void'(beat_due.pop_front());
    end

    if (beat_data.size() != 0 && beat_due[0] <= cycle) begin
      rd_rsp_valid <= 1'b1;
      rd_rsp_data <= beat_data[0];
    end else begin
      rd_rsp_valid <= 1'b0;
      rd_rsp_data <= '0;
    end
  end

endmodule

// APB4 master, one access at a time
module zrop_apb_master (
  input  logic        pclk,
  input  logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  output logic [3:0]  pstrb,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  initial begin
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    pstrb = '0;
  end

  // The setup phase starts at the next rising edge of pclk. An APB reset ends the access.
  task automatic access(input logic write, input logic [11:0] addr, input logic [31:0] data,
                        output logic [31:0] rdata, output logic error, output logic completed);
    int waited;
    rdata = '0;
    error = 1'b0;
    completed = 1'b0;
    @(posedge pclk);
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= addr;
    pwdata <= write ? data : '0;
    pstrb <= write ? 4'hF : 4'h0;
    @(posedge pclk);
    penable <= 1'b1;
    waited = 0;
    while (presetn && waited < 400) begin
      @(posedge pclk);
      if (pready) begin
        rdata = prdata;
        error = pslverr;
        completed = 1'b1;
        break;
      end
      waited++;
    end
    psel <= 1'b0;
    penable <= 1'b0;
    pwrite <= 1'b0;
    pwdata <= '0;
    pstrb <= '0;
  endtask

endmodule

// Unknown values, kept by signal so that a long run prints each one once
module zrop_unknown_log;

  string names [$];
  int counts [$];
  longint first_cycle [$];
  string first_phase [$];
  int total = 0;

  task automatic note(input string level, input string group, input string name, input string value,
                      input string phase, input longint cycle);
    int index;
    string key;
    key = {group, " ", name};
    index = -1;
    foreach (names[i])
      if (names[i] == key)
        index = i;
    total++;
    if (index < 0) begin
      names.push_back(key);
      counts.push_back(1);
      first_cycle.push_back(cycle);
      first_phase.push_back(phase);
      $display("RESET %s %s cycle %0d: %s is %s", level, phase, cycle, key, value);
    end else begin
      counts[index]++;
    end
  endtask

  task automatic summary(input string level);
    foreach (names[i])
      $display("RESET %s unknown %s in %0d checks, first after the %s at cycle %0d", level, names[i], counts[i],
               first_phase[i], first_cycle[i]);
  endtask

endmodule

// Slice level
module zrop_reset_slice_tb;
  import zrop_reset_pkg::*;

  localparam string LEVEL = "zrop_slice";
  localparam int CHECK_CYCLES = 600;
  localparam int POWER_ON_GRACE = 4;
  localparam int POOL = 20;

  logic clk = 1'b0;
  logic rst_n;

  always #(CORE_PERIOD / 2.0) clk = ~clk;

  logic         qp_valid = 1'b0;
  wire          qp_ready;
  logic [159:0] qp_data = '0;
  wire          res_valid;
  wire  [17:0]  res_data;
  wire          md_req_valid;
  wire  [151:0] md_req_data;
  logic         md_rsp_valid = 1'b0;
  logic [127:0] md_rsp_data = '0;
  logic         fill_valid = 1'b0;
  logic [191:0] fill_data = '0;
  wire          evict_valid;
  logic         evict_ready = 1'b1;
  wire  [191:0] evict_data;
  logic         evict_done = 1'b0;
  logic         flush_in = 1'b0;
  wire          flush_out;
  wire  [7:0]   scan_out;

  zrop_slice dut (
    .core_clk        (clk),
    .core_rst_n      (rst_n),
    .qp_valid        (qp_valid),
    .qp_ready        (qp_ready),
    .qp_data         (qp_data),
    .res_valid       (res_valid),
    .res_data        (res_data),
    .md_req_valid    (md_req_valid),
    .md_req_data     (md_req_data),
    .md_rsp_valid    (md_rsp_valid),
    .md_rsp_data     (md_rsp_data),
    .fill_valid      (fill_valid),
    .fill_data       (fill_data),
    .evict_valid     (evict_valid),
    .evict_ready     (evict_ready),
    .evict_data      (evict_data),
    .evict_done      (evict_done),
    .flush_in        (flush_in),
    .flush_out       (flush_out),
    .cfg_zfunc       (3'd7),
    .cfg_zwrite      (1'b1),
    .cfg_clear_depth (24'h00ABCD),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (8'd0),
    .scan_out        (scan_out)
  );

  // Checks
  longint cycle = 0;
  int checked = 0;
  bit judging = 1'b0;
  string phase = "power-on";

  always @(posedge clk)
    cycle <= cycle + 1;

  zrop_unknown_log log ();

  // A bench that did not exercise the slice fails as well
  int stalls = 0;

  task automatic stalled(input string what);
    stalls++;
    $display("RESET zrop_slice %s cycle %0d: %s", phase, cycle, what);
  endtask

  `define CONTROL(group, name) if ($isunknown(name)) log.note(LEVEL, group, `"name`", $sformatf("%b", name), phase, cycle);
  `define DATA(valid, name) if (valid && $isunknown(name)) log.note(LEVEL, "port", `"name`", $sformatf("%h", name), phase, cycle);

  wire [3:0] intake_state = dut.\u_intake.state ;
  wire [2:0] compress_state = dut.\u_tile_comp.state ;
  wire [1:0] expand_state = dut.\u_tile_decomp.state ;

  always @(negedge clk) begin
    if (judging) begin
      checked++;
      `CONTROL("port", qp_ready)
      `CONTROL("port", res_valid)
      `CONTROL("port", md_req_valid)
      `CONTROL("port", evict_valid)
      `CONTROL("port", flush_out)
      `CONTROL("port", scan_out)
      `DATA(res_valid, res_data)
      `DATA(md_req_valid, md_req_data)
      `DATA(evict_valid, evict_data)
      `CONTROL("internal", intake_state)
      `CONTROL("internal", compress_state)
      `CONTROL("internal", expand_state)
    end
  end

  // Top side of the slice ports
  bit answer_pending = 1'b0;
  longint answer_at;
  logic [1:0] answer_op;
  logic [21:0] answer_addr;
  logic [127:0] answer_entry;
  logic [127:0] stored_entry [256];
  bit entry_set [256];
  int fill_row = -1;
  int evict_beats = 0;
  longint done_at = -1;
  int requests [4] = '{0, 0, 0, 0};
  int evictions = 0;

  always @(posedge clk) begin
    md_rsp_valid <= 1'b0;
    fill_valid <= 1'b0;
    evict_done <= 1'b0;
    if (rst_n !== 1'b1) begin
      answer_pending = 1'b0;
      fill_row = -1;
      evict_beats = 0;
      done_at = -1;
    end else begin
      if (md_req_valid) begin
        answer_pending = 1'b1;
        answer_at = cycle + 4;
        answer_op = md_req_data[151:150];
        answer_addr = md_req_data[149:128];
        answer_entry = md_req_data[127:0];
        requests[answer_op]++;
      end
      if (answer_pending && cycle >= answer_at) begin
        answer_pending = 1'b0;
        case (answer_op)
          2'd0: begin
            md_rsp_valid <= 1'b1;
            md_rsp_data <= entry_set[answer_addr[7:0]] ? stored_entry[answer_addr[7:0]] : md_entry(answer_addr);
          end
          2'd1: begin
            stored_entry[answer_addr[7:0]] = {answer_addr[21:10], answer_entry[115:0]};
            entry_set[answer_addr[7:0]] = 1'b1;
            md_rsp_valid <= 1'b1;
            md_rsp_data <= {answer_addr[21:10], answer_entry[115:0]};
          end
          default: fill_row = 0;
        endcase
      end
      if (fill_row >= 0) begin
        fill_valid <= 1'b1;
        fill_data <= raw_row(answer_addr, fill_row);
        fill_row = fill_row == 15 ? -1 : fill_row + 1;
      end
      if (evict_valid) begin
        evict_beats++;
        if (evict_beats == 17) begin
          evict_beats = 0;
          evictions++;
          done_at = cycle + 6;
        end
      end
      if (cycle == done_at)
        evict_done <= 1'b1;
    end
  end

  // Quad-pairs over a pool larger than the 16 slots, each held until taken
  bit offering = 1'b0;
  integer seed = 11;
  int gap = 0;
  int sent = 0;
  int sent_before = 0;

  initial
    void'($value$plusargs("seed=%d", seed));

  function automatic logic [159:0] next_quad_pair();
    logic [21:0] tp_addr;
    tp_addr = 22'h100 + 22'($unsigned($random(seed)) % POOL);
    return quad_pair(10'(sent), tp_addr, 4'($unsigned($random(seed))), 8'($unsigned($random(seed))));
  endfunction

  always @(negedge clk) begin
    if (!offering) begin
      qp_valid <= 1'b0;
      qp_data <= '0;
    end else if (!qp_valid || qp_ready) begin
      if (qp_valid)
        sent++;
      if (gap > 0) begin
        gap--;
        qp_valid <= 1'b0;
      end else begin
        qp_valid <= 1'b1;
        qp_data <= next_quad_pair();
        gap = $unsigned($random(seed)) % 4;
      end
    end
  end

  // Reset phases
  task automatic release_and_run(input string name);
    phase = name;
    checked = 0;
    rst_n = 1'b1;
    offering = 1'b1;
    qp_valid <= 1'b1;
    qp_data <= next_quad_pair();
    judging = 1'b1;
    repeat (CHECK_CYCLES / 2) @(negedge clk);
    flush_in = 1'b1;
    fork
      wait (flush_out === 1'b1);
      repeat (5000) @(negedge clk);
    join_any
    disable fork;
    if (flush_out !== 1'b1)
      stalled("flush_out not raised within 5000 cycles of flush_in");
    repeat (3) @(negedge clk);
    flush_in = 1'b0;
    while (checked < CHECK_CYCLES)
      @(negedge clk);
    $display("RESET zrop_slice %s: %0d cycles checked after the release, %0d quad-pairs taken so far", name,
             checked, sent);
    if (sent == sent_before)
      stalled("no quad-pair taken after the release");
    sent_before = sent;
  endtask

  initial begin
    #0.1 rst_n = 1'b0;
    repeat (POWER_ON_GRACE) @(negedge clk);
    judging = 1'b1;
    repeat (CORE_RESET_CYCLES - POWER_ON_GRACE) @(negedge clk);
    release_and_run("power-on reset");

    phase = "core reset";
    offering = 1'b0;
    flush_in = 1'b0;
    rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    release_and_run("core reset");

    $display("RESET zrop_slice: %0d LOOKUP, %0d WRITE and %0d FILL requests, %0d evict packets", requests[0],
             requests[1], requests[2], evictions);
    log.summary(LEVEL);
    if (log.total == 0 && stalls == 0)
      $display("RESET PASS zrop_slice");
    else if (log.total != 0)
      $display("RESET FAIL zrop_slice: %0d unknown values in %0d signals", log.total, log.names.size());
    else
      $display("RESET FAIL zrop_slice: the bench stalled");
    $finish;
  end

endmodule

// Top level
module zrop_reset_top_tb;
  import zrop_reset_pkg::*;

  localparam string LEVEL = "zrop_top";
  localparam int CHECK_CORE_CYCLES = 2400;
  localparam int MIN_CYCLES = 200;
  localparam int CORE_GRACE = 8;
  localparam int APB_GRACE = 3;
  localparam int POOL = 24;

  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_ZCFG = 12'h004;
  localparam logic [11:0] REG_CLEAR_DEPTH = 12'h008;
  localparam logic [11:0] REG_MD_BASE = 12'h00C;
  localparam logic [11:0] REG_RAW_BASE = 12'h010;
  localparam logic [11:0] REG_STATUS = 12'h014;

  logic [31:0] md_base = 32'h0001_0000;
  logic [31:0] raw_base = 32'h0100_0000;

  // Clocks and resets. apb_pclk starts off phase so that its edges drift against core_clk.
  logic core_clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic core_rst_n;
  logic apb_presetn;
  logic por_n;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #3.7;
    forever #(APB_PERIOD / 2.0) apb_pclk = ~apb_pclk;
  end

  // Design
  logic [3:0]   qp_valid = '0;
  wire  [3:0]   qp_ready;
  logic [159:0] qp_data [4];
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

  initial
    for (int s = 0; s < 4; s++)
      qp_data[s] = '0;

  zrop_top dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .apb_pclk         (apb_pclk),
    .apb_presetn      (apb_presetn),
    .por_n            (por_n),
    .north0_qp_valid  (qp_valid[0]),
    .north0_qp_ready  (qp_ready[0]),
    .north0_qp_data   (qp_data[0]),
    .north0_res_valid (res_valid[0]),
    .north0_res_data  (res_data[0]),
    .north1_qp_valid  (qp_valid[1]),
    .north1_qp_ready  (qp_ready[1]),
    .north1_qp_data   (qp_data[1]),
    .north1_res_valid (res_valid[1]),
    .north1_res_data  (res_data[1]),
    .north2_qp_valid  (qp_valid[2]),
    .north2_qp_ready  (qp_ready[2]),
    .north2_qp_data   (qp_data[2]),
    .north2_res_valid (res_valid[2]),
    .north2_res_data  (res_data[2]),
    .north3_qp_valid  (qp_valid[3]),
    .north3_qp_ready  (qp_ready[3]),
    .north3_qp_data   (qp_data[3]),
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

  zrop_l2_stub u_l2 (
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

  // Checks
  longint cycle = 0;
    bit judging_core = 1'b0;
  bit judging_apb = 1'b0;
  int core_checked = 0;
  int apb_checked = 0;
  string phase = "power-on reset";

  always @(posedge core_clk)
    cycle <= cycle + 1;

  zrop_unknown_log log ();

  int stalls = 0;

  task automatic stalled(input string what);
    stalls++;
    $display("RESET zrop_top %s cycle %0d: %s", phase, cycle, what);
  endtask


  // Internal state machines and status, under their names in the flattened netlist
  wire [15:0] intake_state = {dut.\u_slice3.u_intake.state , dut.\u_slice2.u_intake.state ,
                              dut.\u_slice1.u_intake.state , dut.\u_slice0.u_intake.state };
  wire [15:0] bank_state = {dut.\u_md_cache.gen_bank[3].u_bank.state , dut.\u_md_cache.gen_bank[2].u_bank.state ,
                            dut.\u_md_cache.gen_bank[1].u_bank.state , dut.\u_md_cache.gen_bank[0].u_bank.state };
  wire [2:0] flush_state = dut.\u_md_cache.flush_state ;
  wire [5:0] l2_state = {dut.\u_l2_arb.gen_pack[1].u_pack.state , dut.\u_l2_arb.gen_pack[0].u_pack.state ,
                         dut.\u_l2_arb.u_fill.state };
  wire [4:0] due_reads = dut.\u_l2_arb.due ;
  wire [5:0] flush_chain = {dut.flush_back, dut.flush_chain};

  // Slice boundary, both directions
  wire [3:0] slice_qp_ready = dut.qp_ready;
  wire [3:0] slice_md_req_valid = dut.md_req_valid;
  wire [3:0] slice_md_rsp_valid = dut.md_rsp_valid;
  wire [3:0] slice_fill_valid = dut.fill_valid;
  wire [3:0] slice_evict_valid = dut.evict_valid;
  wire [3:0] slice_evict_ready = dut.evict_ready;
  wire [3:0] slice_evict_done = dut.evict_done;
  wire [3:0] slice_enable = dut.slice_enable;
  wire [1:0] apb_state = dut.\u_apb_regs.apb_state ;

  always @(negedge core_clk) begin
    if (judging_core) begin
      core_checked++;
      `CONTROL("port", qp_ready)
      `CONTROL("port", res_valid)
      `CONTROL("port", l2_rd_req_valid)
      `CONTROL("port", l2_rd_rsp_ready)
      `CONTROL("port", l2_wr_valid)
      `CONTROL("port", scan_out)
      for (int s = 0; s < 4; s++)
        `DATA(res_valid[s], res_data[s])
      `DATA(l2_rd_req_valid, l2_rd_req_addr)
      `DATA(l2_wr_valid, l2_wr_addr)
      `DATA(l2_wr_valid, l2_wr_data)

      `CONTROL("slice port", slice_qp_ready)
      `CONTROL("slice port", slice_md_req_valid)
      `CONTROL("slice port", slice_md_rsp_valid)
      `CONTROL("slice port", slice_fill_valid)
      `CONTROL("slice port", slice_evict_valid)
      `CONTROL("slice port", slice_evict_ready)
      `CONTROL("slice port", slice_evict_done)
      `CONTROL("slice port", slice_enable)
      `CONTROL("internal", intake_state)
      `CONTROL("internal", bank_state)
      `CONTROL("internal", flush_state)
      `CONTROL("internal", l2_state)
      `CONTROL("internal", due_reads)
      `CONTROL("slice port", flush_chain)
    end
  end

  always @(negedge apb_pclk) begin
    if (judging_apb) begin
      apb_checked++;
      `CONTROL("port", apb_pready)
      `CONTROL("port", apb_pslverr)
      `CONTROL("internal", apb_state)
      // every read in this bench is of CTRL or STATUS
      `DATA(apb_psel && apb_penable && apb_pready && !apb_pwrite && !apb_pslverr, apb_prdata)
    end
  end

  // North drivers. Each slice has its own tile pairs, and an offer is held until taken.
  bit offering = 1'b0;
  integer seed = 23;
  int gap [4];
  longint taken [4];
  longint taken_before [4];

  initial
    void'($value$plusargs("seed=%d", seed));

  initial
    for (int s = 0; s < 4; s++) begin
      gap[s] = 0;
      taken[s] = 0;
      taken_before[s] = 0;
    end

  function automatic logic [159:0] next_quad_pair(input int s);
    logic [21:0] tp_addr;
    tp_addr = 22'(64 * s + 32) + 22'($unsigned($random(seed)) % POOL);
    return quad_pair(10'(taken[s]), tp_addr, 4'($unsigned($random(seed))), 8'($unsigned($random(seed))));
  endfunction

  always @(negedge core_clk) begin
    for (int s = 0; s < 4; s++) begin
      if (!offering) begin
        qp_valid[s] <= 1'b0;
      end else if (!qp_valid[s] || qp_ready[s]) begin
        if (qp_valid[s])
          taken[s]++;
        if (gap[s] > 0) begin
          gap[s]--;
          qp_valid[s] <= 1'b0;
        end else begin
          qp_valid[s] <= 1'b1;
          qp_data[s] <= next_quad_pair(s);
          gap[s] = $unsigned($random(seed)) % 6;
        end
      end
    end
  end

  // Software
  logic [31:0] rdata;
  logic error;
  logic completed;

  task automatic write_until_taken(input logic [11:0] addr, input logic [31:0] data);
    int tries = 0;
    do begin
      u_apb.access(1'b1, addr, data, rdata, error, completed);
      tries++;
    end while ((error || !completed) && tries < 20);
    if (error || !completed)
      stalled($sformatf("write of 0x%03h not taken after %0d tries", addr, tries));
  endtask

  task automatic configure();
    write_until_taken(REG_MD_BASE, md_base);
    write_until_taken(REG_RAW_BASE, raw_base);
    write_until_taken(REG_ZCFG, 32'h17);
    write_until_taken(REG_CLEAR_DEPTH, 32'h00AB_CDEF);
    write_until_taken(REG_CTRL, 32'h1);
  endtask

  task automatic flush();
    int polls = 0;
    write_until_taken(REG_CTRL, 32'h101);
    do begin
      u_apb.access(1'b0, REG_CTRL, '0, rdata, error, completed);
      polls++;
    end while (rdata[8] !== 1'b0 && polls < 200);
    if (rdata[8] !== 1'b0)
      stalled("flush not done after 200 polls of CTRL");
    else
      $display("RESET zrop_top %s: flush done after %0d polls of CTRL", phase, polls);
  endtask

  // Runs until both clocks have been checked long enough since the release
  task automatic run_checked(input string name);
    while (core_checked < CHECK_CORE_CYCLES || apb_checked < MIN_CYCLES)
      @(negedge core_clk);
    $display("RESET zrop_top %s: %0d core_clk and %0d apb_pclk cycles checked after the release", name,
             core_checked, apb_checked);
    for (int s = 0; s < 4; s++) begin
      if (taken[s] == taken_before[s])
        stalled($sformatf("north%0d took no quad-pair after the release", s));
      taken_before[s] = taken[s];
    end
  endtask

  // In the first cycle after a release every north port offers, and APB starts a ZCFG write at
  // the first apb_pclk edge.
  task automatic first_access();
    offering = 1'b1;
    for (int s = 0; s < 4; s++) begin
      qp_valid[s] <= 1'b1;
      qp_data[s] <= next_quad_pair(s);
    end
    u_apb.access(1'b1, REG_ZCFG, 32'h17, rdata, error, completed);
    if (!completed)
      stalled("first access got no apb_pready");
    else if (error)
      $display("RESET zrop_top %s: first access ended with apb_pslverr", phase);
    else
      $display("RESET zrop_top %s: first access ended without apb_pslverr", phase);
  endtask

  initial begin
    // Power-on reset
    #0.1;
    core_rst_n = 1'b0;
    apb_presetn = 1'b0;
    por_n = 1'b0;
    fork
      begin
        repeat (CORE_GRACE) @(negedge core_clk);
        judging_core = 1'b1;
      end
      begin
        repeat (APB_GRACE) @(negedge apb_pclk);
        judging_apb = 1'b1;
      end
    join_none
    repeat (CORE_RESET_CYCLES) @(negedge core_clk);
    core_checked = 0;
    apb_checked = 0;
    core_rst_n = 1'b1;
    apb_presetn = 1'b1;
    por_n = 1'b1;
    first_access();
    configure();
    run_checked("power-on reset");

    // Core reset alone, with a CLEAR_DEPTH write waiting on the APB side
    phase = "core reset";
    fork
      u_apb.access(1'b1, REG_CLEAR_DEPTH, 32'h0012_3456, rdata, error, completed);
    join_none
    @(posedge apb_penable);
    #1.3;
    core_rst_n = 1'b0;
    offering = 1'b0;
    wait fork;
    if (!completed)
      stalled("the write waiting at the core reset got no apb_pready");
    else if (error)
      $display("RESET zrop_top core reset: the waiting write ended with apb_pslverr");
    else
      $display("RESET zrop_top core reset: the waiting write ended without apb_pslverr");
    repeat (CORE_RESET_CYCLES - 1) @(negedge core_clk);
    #0.2;
    core_checked = 0;
    apb_checked = 0;
    core_rst_n = 1'b1;
    first_access();
    write_until_taken(REG_CTRL, 32'h1);
    run_checked("core reset");

    // APB reset alone, while the core keeps working
    phase = "APB reset";
    @(posedge apb_pclk);
    #2.9;
    apb_presetn = 1'b0;
    #(APB_RESET_CYCLES * APB_PERIOD);
    core_checked = 0;
    apb_checked = 0;
    apb_presetn = 1'b1;
    u_apb.access(1'b0, REG_STATUS, '0, rdata, error, completed);
    $display("RESET zrop_top APB reset: first access read STATUS 0x%08h", rdata);
    flush();
    run_checked("APB reset");

    $display("RESET zrop_top: %0d L2 reads, %0d L2 writes, quad-pairs taken %0d %0d %0d %0d", u_l2.reads,
             u_l2.writes, taken[0], taken[1], taken[2], taken[3]);
    if (u_l2.reads == 0 || u_l2.writes == 0)
      stalled("no L2 read or no L2 write in the whole run");
    if (u_l2.stray != 0)
      stalled($sformatf("%0d L2 accesses outside the metadata and raw areas", u_l2.stray));
    log.summary(LEVEL);
    if (log.total == 0 && stalls == 0)
      $display("RESET PASS zrop_top");
    else if (log.total != 0)
      $display("RESET FAIL zrop_top: %0d unknown values in %0d signals", log.total, log.names.size());
    else
      $display("RESET FAIL zrop_top: the bench stalled");
    $finish;
  end

endmodule

// Register crossing of zrop_top at a core reset that falls while a write
// waits, with the request flop missing the reset at the first apb_pclk edge.

module zrop_apb_crossing_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_ZCFG = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h014;

  localparam int CORE_GRACE = 6;
  localparam int APB_TIMEOUT = 40;
  localparam real RESET_MIN_NS = 50.0;
  localparam real APB_PERIOD_NS = 10.0;

  // Clocks

  real period_ns = 0.9433;
  logic core_clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_presetn = 1'b0;
  logic test_mode = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.9433;
    forever begin
      #(period_ns / 2.0) core_clk = 1'b1;
      #(period_ns / 2.0) core_clk = 1'b0;
    end
  end

  initial begin
    #3.7;
    forever #5.0 apb_pclk = ~apb_pclk;
  end

  // Crossing as zrop_top wires it

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  `include "zrop_apb_crossing_wiring.svh"

  assign flush_busy = 1'b0;
  assign reads_due = 1'b0;

  // Run state

  int errors = 0;
  int point = 0;
  int failed_points = 0;
  int failed_splits = 0;
  int split_points = 0;
  real point_delay = 0.0;
  real point_length = 0.0;
  bit point_split = 1'b0;

  // The first failing point is shown in full, and later ones by their first
  // error, because the rest follow from it.
  int point_errors = 0;

  function automatic void fail(input string what);
    string split_note = "";
    errors++;
    point_errors++;
    if (point_split)
      split_note = ", split capture";
    if ((failed_points == 0 || point_errors == 1) && failed_points < 30)
      $display("FAIL point %0d (core reset %0.2f ns after the write's setup edge, %0.1f ns long%s): %s", point,
               point_delay, point_length, split_note, what);
  endfunction

  // ENABLE after a core reset

  bit judged = 1'b0;
  bit await_enable = 1'b1;
  bit enable_reported = 1'b0;
  int core_low_cycles = 0;

  always @(posedge core_clk) begin
    core_low_cycles <= core_rst_n ? 0 : core_low_cycles + 1;
    if (judged && await_enable && (core_rst_n || core_low_cycles >= CORE_GRACE) && enable !== 1'b0
        && !enable_reported) begin
      fail($sformatf("enable is %b after the core reset, before software set CTRL.ENABLE", enable));
      enable_reported = 1'b1;
    end
  end

  // Split capture
  //
  // At the first apb_pclk edge after core_rst_n falls while a write waits for
  // its answer, the request flop still sees the core running and keeps its
  // value while every other flop sees the reset. The force is released after
  // that edge, and the flop keeps the forced value until its next assignment.
  bit split_armed = 1'b0;

  always @(negedge core_rst_n) begin
    if (split_armed && u_apb_regs.request && !u_apb_regs.acknowledge_apb) begin
      point_split = 1'b1;
      split_points++;
      force u_apb_regs.request = 1'b1;
      @(posedge apb_pclk);
      #1.0;
      release u_apb_regs.request;
    end
  end

  // APB master

  realtime started_at;
  realtime done_at;

  task automatic apb_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error, output logic completed);
    int waited = 0;
    rdata = '0;
    error = 1'b0;
    completed = 1'b0;
    @(posedge apb_pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= addr;
    apb_pwdata <= write ? wdata : 32'hFFFF_FFFF;
    apb_pstrb <= write ? 4'hF : 4'h0;
    @(posedge apb_pclk);
    apb_penable <= 1'b1;
    while (!completed && waited < APB_TIMEOUT) begin
      @(posedge apb_pclk);
      if (waited == 0)
        started_at = $realtime;
      if (apb_pready) begin
        rdata = apb_prdata;
        error = apb_pslverr;
        completed = 1'b1;
      end
      waited++;
    end
    done_at = $realtime;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    logic error;
    logic completed;
    apb_access(1'b1, addr, data, rdata, error, completed);
    if (!completed)
      fail($sformatf("write of 0x%08h to 0x%03h got no apb_pready in %0d apb_pclk cycles", data, addr, APB_TIMEOUT));
    else if (error)
      fail($sformatf("write of 0x%08h to 0x%03h ended with apb_pslverr while the core runs", data, addr));
  endtask

  task automatic reg_check(input logic [11:0] addr, input logic [31:0] expect_data, input string when);
    logic [31:0] rdata;
    logic error;
    logic completed;
    apb_access(1'b0, addr, '0, rdata, error, completed);
    if (!completed)
      fail($sformatf("read of 0x%03h %s got no apb_pready", addr, when));
    else if (error)
      fail($sformatf("read of 0x%03h %s ended with apb_pslverr", addr, when));
    else if (rdata !== expect_data)
      fail($sformatf("read of 0x%03h %s: expected 0x%08h, seen 0x%08h", addr, when, expect_data, rdata));
  endtask

  task automatic wait_core_running();
    logic [31:0] status;
    logic error;
    logic completed;
    for (int i = 0; i < 40; i++) begin
      apb_access(1'b0, REG_STATUS, '0, status, error, completed);
      if (completed && !error && status[0] === 1'b0)
        return;
    end
    fail("STATUS[0] still reads core in reset long after core_rst_n rose");
  endtask

  // Resets

  task automatic reset_both(input real length_ns);
    await_enable = 1'b1;
    core_rst_n = 1'b0;
    apb_presetn = 1'b0;
    #(length_ns);
    core_rst_n = 1'b1;
    apb_presetn = 1'b1;
    judged = 1'b1;
    wait_core_running();
  endtask

  // One point. Software writes CTRL.ENABLE while the core runs, and the core
  // reset falls delay_ns after the apb_pclk edge that starts the setup phase.
  // The write's outcome follows from the edge at which its access starts, the
  // first with apb_psel and apb_penable high. It completes with OKAY when that
  // edge lies two or more cycles before the fall, may end either way in the
  // last two, and ends with apb_pslverr from the first edge after the fall.
  // Afterwards ENABLE stays low until software sets it, and every write that
  // completes without an error reads back.
  task automatic sweep_point(input real delay_ns, input real length_ns);
    logic [31:0] rdata;
    logic [31:0] zcfg;
    logic error;
    logic completed;
    realtime fall_at;

    reset_both(RESET_MIN_NS);
    point_errors = 0;
    point_delay = delay_ns;
    point_length = length_ns;
    point_split = 1'b0;
    enable_reported = 1'b0;
    zcfg = 32'(point * 5) & 32'h17;

    // The branches meet at one apb_pclk edge, and the access sets apb_psel
    // on the edge after it.
    await_enable = 1'b0;
    @(posedge apb_pclk);
    fork
      apb_access(1'b1, REG_CTRL, 32'h1, rdata, error, completed);
      begin
        #(10.0 + delay_ns);
        split_armed = 1'b1;
        fall_at = $realtime;
        await_enable = 1'b1;
        core_rst_n = 1'b0;
        #(length_ns);
        core_rst_n = 1'b1;
        split_armed = 1'b0;
      end
    join

    // the write at the reset
    if (!completed)
      fail("the CTRL write got no apb_pready");
    else if (started_at > fall_at && !error)
      fail($sformatf("the CTRL write that started %0.1f ns after core_rst_n fell ended without apb_pslverr",
                     started_at - fall_at));
    else if (error && done_at - fall_at > 5 * APB_PERIOD_NS)
      fail($sformatf("the CTRL write ended with apb_pslverr %0.1f ns after core_rst_n fell, so its request stood past the fourth apb_pclk edge",
                     done_at - fall_at));
    else if (fall_at - started_at > 2 * APB_PERIOD_NS && error)
      fail($sformatf("the CTRL write that started %0.1f ns before core_rst_n fell ended with apb_pslverr",
                     fall_at - started_at));

    // ENABLE stays low, and software's writes are in force
    wait_core_running();
    repeat (20) @(posedge core_clk);
    reg_check(REG_CTRL, 32'h0, "after the core reset");
    reg_write(REG_CTRL, 32'h0);
    reg_check(REG_CTRL, 32'h0, "after writing 0x0");
    reg_write(REG_ZCFG, zcfg);
    reg_check(REG_ZCFG, zcfg, $sformatf("after writing 0x%0h", zcfg));
    await_enable = 1'b0;
    reg_write(REG_CTRL, 32'h1);
    reg_check(REG_CTRL, 32'h1, "after writing 0x1");
    if (enable !== 1'b1)
      fail("enable is low after CTRL.ENABLE was written 1");
    reg_write(REG_CTRL, 32'h0);
    reg_check(REG_CTRL, 32'h0, "after writing 0x0 again");
    if (enable !== 1'b0)
      fail("enable is high after CTRL.ENABLE was written 0");

    if (point_errors != 0) begin
      failed_points++;
      failed_splits += int'(point_split);
    end
    point++;
  endtask

  // Sweep

  real lengths [4] = '{RESET_MIN_NS, 56.3, 71.9, 113.4};

  initial begin
    #5000000.0;
    fail("watchdog: the sweep still runs after 5 ms");
    $display("CROSSING FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    reset_both(100.0);
    foreach (lengths[l])
      for (real delay = -10.0; delay < 50.0; delay += 0.61)
        sweep_point(delay, lengths[l]);

    $display("CROSSING %0d points, %0d with a split capture, %0d failed (%0d with a split capture)", point,
             split_points, failed_points, failed_splits);
    if (split_points == 0)
      fail("no core reset fell while a write waited, so no split capture was made");
    if (errors == 0)
      $display("CROSSING PASS");
    else
      $display("CROSSING FAIL %0d errors in %0d of %0d points", errors, failed_points, point);
    $finish;
  end

endmodule

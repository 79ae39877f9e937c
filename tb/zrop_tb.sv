// Self-checking top-level testbench of zrop_top, one case from tests/cases per +test.

module zrop_tb;
  timeunit 1ns;
  timeprecision 100fs;

  localparam int SLICES = 4;
  localparam int STREAM_SLOTS = 8192;
  localparam int L2_WORDS = 65536;
  localparam int RAW_WORDS = 12;
  localparam int TILE_PAIRS = 4096;
  localparam int MAX_OUTSTANDING = 16;

  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_ZCFG = 12'h004;
  localparam logic [11:0] REG_CLEAR_DEPTH = 12'h008;
  localparam logic [11:0] REG_MD_BASE = 12'h00C;
  localparam logic [11:0] REG_RAW_BASE = 12'h010;
  localparam logic [11:0] REG_STATUS = 12'h014;

  localparam int FLAG_CONFIG = 1;
  localparam int FLAG_FLUSH = 2;
  localparam int FLAG_SOFTWARE = 4;
  localparam int FLAG_READS = 8;
  localparam int FLAG_CONTEND = 16;
  localparam int FLAG_SLOW_WRITES = 32;

  localparam int CORE_GRACE = 6;
  localparam int APB_GRACE = 3;
  localparam real RESET_MIN_NS = 50.0;

  // Clocks

  real period_ns = 0.9433;
  logic core_clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_presetn = 1'b0;
  logic por_n = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.9433;
    forever begin
      #(period_ns / 2.0) core_clk = 1'b1;
      #(period_ns / 2.0) core_clk = 1'b0;
    end
  end

  // apb_pclk starts off phase so that its edges drift against core_clk
  localparam real APB_PERIOD_NS = 10.0;

  initial begin
    #3.7;
    forever #(APB_PERIOD_NS / 2.0) apb_pclk = ~apb_pclk;
  end

  // Design

  logic [SLICES-1:0] qp_valid = '0;
  wire [SLICES-1:0] qp_ready;
  logic [159:0] qp_data [SLICES];
  wire [SLICES-1:0] res_valid;
  wire [17:0] res_data [SLICES];

  wire l2_rd_req_valid;
  logic l2_rd_req_ready = 1'b0;
  wire [31:0] l2_rd_req_addr;
  logic l2_rd_rsp_valid = 1'b0;
  wire l2_rd_rsp_ready;
  logic [255:0] l2_rd_rsp_data = '0;
  wire l2_wr_valid;
  logic l2_wr_ready = 1'b0;
  wire [31:0] l2_wr_addr;
  wire [255:0] l2_wr_data;

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  wire [15:0] scan_out;

  zrop_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .por_n(por_n),
    .north0_qp_valid(qp_valid[0]),
    .north0_qp_ready(qp_ready[0]),
    .north0_qp_data(qp_data[0]),
    .north0_res_valid(res_valid[0]),
    .north0_res_data(res_data[0]),
    .north1_qp_valid(qp_valid[1]),
    .north1_qp_ready(qp_ready[1]),
    .north1_qp_data(qp_data[1]),
    .north1_res_valid(res_valid[1]),
    .north1_res_data(res_data[1]),
    .north2_qp_valid(qp_valid[2]),
    .north2_qp_ready(qp_ready[2]),
    .north2_qp_data(qp_data[2]),
    .north2_res_valid(res_valid[2]),
    .north2_res_data(res_data[2]),
    .north3_qp_valid(qp_valid[3]),
    .north3_qp_ready(qp_ready[3]),
    .north3_qp_data(qp_data[3]),
    .north3_res_valid(res_valid[3]),
    .north3_res_data(res_data[3]),
    .l2_rd_req_valid(l2_rd_req_valid),
    .l2_rd_req_ready(l2_rd_req_ready),
    .l2_rd_req_addr(l2_rd_req_addr),
    .l2_rd_rsp_valid(l2_rd_rsp_valid),
    .l2_rd_rsp_ready(l2_rd_rsp_ready),
    .l2_rd_rsp_data(l2_rd_rsp_data),
    .l2_wr_valid(l2_wr_valid),
    .l2_wr_ready(l2_wr_ready),
    .l2_wr_addr(l2_wr_addr),
    .l2_wr_data(l2_wr_data),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  // Run state and error reporting

  string test_name = "workload";
  string case_name = "workload";
  int unsigned seed = 1;
  int lanes = 8;
  longint cycle = 0;
  longint watchdog_cycles = 200000;
  int errors = 0;

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  logic [31:0] sequence_random = 32'h1234_5678;

  function automatic int unsigned pick(input int unsigned low, input int unsigned high);
    sequence_random = xorshift(sequence_random);
    return low + sequence_random % (high - low + 1);
  endfunction

  function automatic void fail(input string what);
    errors++;
    if (errors <= 40)
      $display("FAIL %s cycle %0d: %s", test_name, cycle, what);
    if (errors == 40)
      $display("FAIL %s: further errors are counted but not printed", test_name);
  endfunction

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in %s", errors, test_name);
    $finish;
  endtask

  // Reset monitors
  //
  // A reset is asserted asynchronously but acts through synchronous resets,
  // so the ports are judged only from a few cycles after it falls.

  int core_low_cycles = 0;
  int core_high_cycles = 0;
  int apb_low_cycles = 0;
  int apb_high_cycles = 0;
  bit judged = 1'b0;
  longint core_fall_cycle = -1;
  bit await_enable = 1'b1;
  bit ready_forbidden = 1'b0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (cycle == watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
      finish_run();
    end

    core_low_cycles <= core_rst_n ? 0 : core_low_cycles + 1;
    if (!core_rst_n && core_low_cycles == 0)
      core_fall_cycle <= cycle;
    core_high_cycles <= core_rst_n ? core_high_cycles + 1 : 0;
    if (!core_rst_n && core_low_cycles >= CORE_GRACE)
      judged <= 1'b1;

    if (judged && !core_rst_n && core_low_cycles >= CORE_GRACE) begin
      if (qp_ready != 0)
        fail($sformatf("north qp_ready %b while the core is in reset", qp_ready));
      if (res_valid != 0)
        fail($sformatf("north res_valid %b while the core is in reset", res_valid));
      if (l2_rd_req_valid)
        fail("l2_rd_req_valid while the core is in reset");
      if (l2_wr_valid)
        fail("l2_wr_valid while the core is in reset");
      if (l2_rd_rsp_ready)
        fail("l2_rd_rsp_ready while the core is in reset");
    end

    if (judged && core_rst_n && core_high_cycles >= 8 && !l2_rd_rsp_ready)
      fail("l2_rd_rsp_ready low while the core is out of reset");

    if (judged && await_enable && (core_rst_n ? 1'b1 : core_low_cycles >= CORE_GRACE)) begin
      if (qp_ready != 0)
        fail($sformatf("north qp_ready %b before software sets CTRL.ENABLE", qp_ready));
      if (l2_rd_req_valid || l2_wr_valid)
        fail("L2 request before software sets CTRL.ENABLE");
    end

    if (ready_forbidden && qp_ready != 0)
      fail($sformatf("north qp_ready %b after CTRL.ENABLE was cleared", qp_ready));
  end

  always @(posedge apb_pclk) begin
    apb_low_cycles <= apb_presetn ? 0 : apb_low_cycles + 1;
    apb_high_cycles <= apb_presetn ? apb_high_cycles + 1 : 0;
    if (judged && !apb_presetn && apb_low_cycles >= APB_GRACE && apb_pready)
      fail("apb_pready while the APB side is in reset");
  end

  // Case data

  logic [31:0] head [256];
  logic [191:0] stream [SLICES * STREAM_SLOTS];
  logic [255:0] l2_mem [L2_WORDS];
  logic [255:0] l2_expect [L2_WORDS];
  logic free_word [L2_WORDS];

  function automatic logic [255:0] fill_pattern(input int addr);
    logic [31:0] word;
    word = {addr[15:0], ~addr[15:0]} ^ 32'h5A3C_96E1;
    return {8{word}};
  endfunction

  function automatic string case_file(input string suffix);
    return $sformatf("tests/cases/%s_%s.hex", case_name, suffix);
  endfunction

  task automatic load_case();
    for (int a = 0; a < L2_WORDS; a++) begin
      l2_mem[a] = fill_pattern(a);
      free_word[a] = 1'b0;
    end
    for (int i = 0; i < 256; i++)
      head[i] = '0;
    for (int i = 0; i < SLICES * STREAM_SLOTS; i++)
      stream[i] = '0;
    $readmemh(case_file("head"), head);
    $readmemh(case_file("qp"), stream);
    $readmemh(case_file("l2"), l2_mem);
    for (int a = 0; a < L2_WORDS; a++)
      l2_expect[a] = l2_mem[a];
    if (head[0] == 0 || head[0] > 15)
      fail($sformatf("case %s has no phases (file %s)", case_name, case_file("head")));
  endtask

  function automatic int phase_word(input int phase, input int field);
    return int'(head[8 + 16 * phase + field]);
  endfunction

  function automatic int phase_start(input int phase, input int s);
    return phase_word(phase, 5 + s);
  endfunction

  function automatic int phase_end(input int phase, input int s);
    return phase_word(phase, 9 + s);
  endfunction

  // L2 model
  //
  // Read data is taken at the edge where L2 accepts the request, after any
  // write accepted on the same edge, which is the read-after-write rule.

  int rd_ready_percent = 100;
  int rsp_gap_percent = 0;
  int latency_min = 6;
  int latency_max = 16;
  bit rsp_hold = 1'b0;
  int rsp_allowed = 0;
  bit rd_hold = 1'b0;
  int wr_ready_percent = 100;
  bit wr_stretch = 1'b0;
  int wr_low_min = 100;
  int wr_low_max = 300;
  int wr_high_min = 10;
  int wr_high_max = 40;
  bit wr_hold = 1'b0;

  logic [31:0] md_base = 32'h1000;
  logic [31:0] md_span = TILE_PAIRS;
  logic [31:0] raw_base = 32'h2000;

  logic [255:0] beat_data [$];
  longint beat_due [$];
  longint reads_taken = 0;
  longint writes_taken = 0;
  int max_outstanding = 0;
  logic [3:0] raw_progress [TILE_PAIRS];
  logic [31:0] l2_random = 32'h0BAD_5EED;
  int watched_tile = -1;
  longint tile_write_cycle = -1;
  int wr_left = 0;
  bit wr_low = 1'b0;
  longint raw_reads = 0;
  bit raw_reads_counted = 1'b1;
  bit watch_bank = 1'b0;
  int bank_reads [$];

  // Raw eviction hold
  localparam int HOLD_IDLE = 0;
  localparam int HOLD_PRIME = 1;
  localparam int HOLD_TAKE = 2;
  localparam int HOLD_WAIT = 3;
  localparam int HOLD_RELEASE = 4;
  localparam int HOLD_PRIME_CYCLES = 12;

  int hold_budget [2] = '{0, 0};
  int hold_cycles = 300;
  int hold_stage = HOLD_IDLE;
  int hold_left = 0;
  int hold_round = 0;
  int hold_victim = 0;
  int hold_slice = 0;
  bit hold_word_seen = 1'b0;
  int hold_rounds [2] = '{0, 0};

  function automatic bit l2_chance(input int percent);
    l2_random = xorshift(l2_random);
    return (l2_random % 100) < percent;
  endfunction

  function automatic int l2_range(input int low, input int high);
    l2_random = xorshift(l2_random);
    return low + int'(l2_random % (high - low + 1));
  endfunction

  // tile pair whose raw word j lies at addr, or -1
  function automatic int raw_record(input logic [31:0] addr, input int j);
    if (addr < raw_base || addr >= raw_base + RAW_WORDS * TILE_PAIRS || (addr - raw_base) % RAW_WORDS != j)
      return -1;
    return int'((addr - raw_base) / RAW_WORDS);
  endfunction

  function automatic int owner_slice(input int tp_addr);
    for (int s = 0; s < SLICES; s++)
      for (int i = 0; i < STREAM_SLOTS; i++)
        if (int'(stream[s * STREAM_SLOTS + i][31:10]) == tp_addr)
          return s;
    return -1;
  endfunction

  function automatic string l2_place(input logic [31:0] addr);
    if (addr >= md_base && addr < md_base + md_span)
      return $sformatf("0x%0h (metadata of tile pair 0x%0h)", addr, addr - md_base);
    if (addr >= raw_base && addr < raw_base + RAW_WORDS * TILE_PAIRS)
      return $sformatf("0x%0h (raw word %0d of tile pair 0x%0h)", addr, (addr - raw_base) % RAW_WORDS,
                       (addr - raw_base) / RAW_WORDS);
    return $sformatf("0x%0h (outside the metadata and raw areas)", addr);
  endfunction

  function automatic void check_write(input logic [31:0] addr, input logic [255:0] data);
    int tp_addr;
    int word;
    if (addr >= md_base && addr < md_base + md_span) begin
      tp_addr = int'(addr - md_base);
      if (data[255:128] != 0)
        fail($sformatf("l2_wr_data to %s has bits [255:128] = %h, expected zero", l2_place(addr), data[255:128]));
      if (data[127:116] != 12'(tp_addr >> 10))
        fail($sformatf("l2_wr_data to %s has mtag 0x%0h, expected 0x%0h", l2_place(addr), data[127:116], tp_addr >> 10));
      if (data[1:0] == 2'd1 || data[1:0] == 2'd3 || data[3:2] == 2'd3)
        fail($sformatf("l2_wr_data to %s has modes %0d/%0d, which the compressor never writes", l2_place(addr),
                       data[1:0], data[3:2]));
      if (data[1:0] == 2'd2 && data[59:4] != 0)
        fail($sformatf("l2_wr_data to %s has a raw view 0 with plane fields %h", l2_place(addr), data[59:4]));
      if (data[3:2] == 2'd2 && data[115:60] != 0)
        fail($sformatf("l2_wr_data to %s has a raw view 1 with plane fields %h", l2_place(addr), data[115:60]));
      if (data[3:2] == 2'd1 && data[115:74] != 0)
        fail($sformatf("l2_wr_data to %s has an offset view 1 with bits [115:74] = %h", l2_place(addr), data[115:74]));
    end else if (addr >= raw_base && addr < raw_base + RAW_WORDS * TILE_PAIRS) begin
      tp_addr = int'((addr - raw_base) / RAW_WORDS);
      word = int'((addr - raw_base) % RAW_WORDS);
      if (word != int'(raw_progress[tp_addr]))
        fail($sformatf("raw word %0d of tile pair 0x%0h written, expected word %0d of its record", word, tp_addr,
                       raw_progress[tp_addr]));
      raw_progress[tp_addr] = word == RAW_WORDS - 1 ? 4'd0 : 4'(word + 1);
    end else begin
      fail($sformatf("l2_wr_addr %s", l2_place(addr)));
    end
  endfunction

  always @(posedge core_clk) begin
    // write channel
    if (l2_wr_valid && l2_wr_ready) begin
      writes_taken <= writes_taken + 1;
      if (watched_tile >= 0 && tile_write_cycle < 0
          && (l2_wr_addr == md_base + watched_tile
              || (l2_wr_addr >= raw_base + RAW_WORDS * watched_tile
                  && l2_wr_addr < raw_base + RAW_WORDS * (watched_tile + 1))))
        tile_write_cycle <= cycle;
      if (l2_wr_addr >= L2_WORDS) begin
        fail($sformatf("l2_wr_addr 0x%0h is beyond the L2 model", l2_wr_addr));
      end else begin
        check_write(l2_wr_addr, l2_wr_data);
        l2_mem[l2_wr_addr[15:0]] = l2_wr_data;
      end
    end

    if (judged && l2_rd_req_valid && l2_wr_valid && l2_rd_req_addr == l2_wr_addr)
      fail($sformatf("read of %s sent while the write to it waits", l2_place(l2_rd_req_addr)));

    // read requests
    if (l2_rd_req_valid && l2_rd_req_ready) begin
      reads_taken <= reads_taken + 1;
      if (l2_rd_req_addr >= L2_WORDS) begin
        fail($sformatf("l2_rd_req_addr 0x%0h is beyond the L2 model", l2_rd_req_addr));
        beat_data.push_back({8{32'hDEAD_BEEF}});
      end else begin
        if (!(l2_rd_req_addr >= md_base && l2_rd_req_addr < md_base + md_span)
            && !(l2_rd_req_addr >= raw_base && l2_rd_req_addr < raw_base + RAW_WORDS * TILE_PAIRS))
          fail($sformatf("l2_rd_req_addr %s", l2_place(l2_rd_req_addr)));
        if (l2_rd_req_addr >= raw_base && l2_rd_req_addr < raw_base + RAW_WORDS * TILE_PAIRS)
          raw_reads <= raw_reads + 1;
        if (watch_bank && l2_rd_req_addr >= md_base && l2_rd_req_addr < md_base + md_span
            && 2'(l2_rd_req_addr - md_base) == 2'd3)
          bank_reads.push_back(int'(l2_rd_req_addr - md_base));
        beat_data.push_back(l2_mem[l2_rd_req_addr[15:0]]);
      end
      beat_due.push_back(cycle + longint'(l2_range(latency_min, latency_max)));
    end

    // read responses
    if (l2_rd_rsp_valid && l2_rd_rsp_ready) begin
      void'(beat_data.pop_front());
      void'(beat_due.pop_front());
      if (rsp_hold && rsp_allowed > 0)
        rsp_allowed--;
    end
    if (beat_data.size() > MAX_OUTSTANDING)
      fail($sformatf("%0d L2 reads outstanding, at most %0d allowed", beat_data.size(), MAX_OUTSTANDING));
    if (beat_data.size() > max_outstanding)
      max_outstanding <= beat_data.size();

    if (l2_rd_rsp_valid && !l2_rd_rsp_ready) begin
      l2_rd_rsp_valid <= 1'b1;
    end else if (beat_data.size() != 0 && beat_due[0] <= cycle && (!rsp_hold || rsp_allowed > 0)
                 && !l2_chance(rsp_gap_percent)) begin
      l2_rd_rsp_valid <= 1'b1;
      l2_rd_rsp_data <= beat_data[0];
    end else begin
      l2_rd_rsp_valid <= 1'b0;
      l2_rd_rsp_data <= {8{l2_random}};
    end

    // ready patterns; L2 takes nothing while the core reset pin is low
    l2_rd_req_ready <= core_rst_n && !rd_hold && l2_chance(rd_ready_percent);
    if (wr_stretch) begin
      if (wr_left == 0) begin
        wr_low <= !wr_low;
        wr_left <= wr_low ? l2_range(wr_high_min, wr_high_max) : l2_range(wr_low_min, wr_low_max);
      end else begin
        wr_left <= wr_left - 1;
      end
      l2_wr_ready <= core_rst_n && !wr_hold && !wr_low;
    end else begin
      l2_wr_ready <= core_rst_n && !wr_hold && l2_chance(wr_ready_percent);
    end

    // Raw eviction hold. After word 9 of a record, L2 pauses long enough for
    // the packer to queue word 11 behind word 10, takes word 10 alone and then
    // holds word 11, so that an early evict_done lets the miss run on.
    begin
      automatic int stage = hold_stage;
      automatic bit wr_take = l2_wr_valid && l2_wr_ready;
      if (!core_rst_n) begin
        stage = HOLD_IDLE;
      end else begin
        case (hold_stage)
          HOLD_IDLE:
            if (wr_take && hold_budget[0] + hold_budget[1] > 0 && raw_record(l2_wr_addr, 9) >= 0) begin
              automatic int victim = raw_record(l2_wr_addr, 9);
              automatic int owner = owner_slice(victim);
              if (owner >= 0 && hold_budget[owner / 2] > 0) begin
                hold_victim <= victim;
                hold_slice <= owner;
                hold_left <= HOLD_PRIME_CYCLES;
                hold_word_seen <= 1'b0;
                stage = HOLD_PRIME;
              end
            end
          HOLD_PRIME:
            if (hold_left == 0)
              stage = HOLD_TAKE;
            else
              hold_left <= hold_left - 1;
          HOLD_TAKE:
            if (wr_take && raw_record(l2_wr_addr, 10) == hold_victim) begin
              hold_left <= hold_cycles;
              hold_round <= hold_round + 1;
              stage = HOLD_WAIT;
            end
          HOLD_WAIT: begin
            // Word 11 missed the queue behind word 10 when another write
            // took the place, so there is nothing to hold.
            if (l2_wr_valid && raw_record(l2_wr_addr, 11) == hold_victim)
              hold_word_seen <= 1'b1;
            else if (!hold_word_seen)
              stage = HOLD_RELEASE;
            if (hold_left == 0)
              stage = HOLD_RELEASE;
            else
              hold_left <= hold_left - 1;
          end
          default:
            if (wr_take && raw_record(l2_wr_addr, 11) == hold_victim) begin
              if (hold_word_seen) begin
                hold_rounds[hold_slice / 2] <= hold_rounds[hold_slice / 2] + 1;
                hold_budget[hold_slice / 2] <= hold_budget[hold_slice / 2] - 1;
              end
              stage = HOLD_IDLE;
            end
        endcase
      end
      hold_stage <= stage;
      if (stage == HOLD_PRIME || stage == HOLD_WAIT)
        l2_wr_ready <= 1'b0;
      else if (stage == HOLD_TAKE)
        l2_wr_ready <= 1'b1;
    end
  end

  task automatic l2_normal();
    rd_ready_percent = 100;
    rsp_gap_percent = 0;
    latency_min = 6;
    latency_max = 16;
    wr_ready_percent = 100;
    wr_stretch = 1'b0;
    rsp_hold = 1'b0;
    rd_hold = 1'b0;
    wr_hold = 1'b0;
  endtask

  task automatic l2_congested();
    rd_ready_percent = 50;
    rsp_gap_percent = 30;
    latency_min = 4;
    latency_max = 40;
    wr_stretch = 1'b1;
    wr_low_min = 40;
    wr_low_max = 250;
    wr_high_min = 8;
    wr_high_max = 40;
  endtask

  // North drivers and checkers

  int send_index [SLICES];
  int send_end [SLICES];
  int result_index [SLICES];
  bit offer_on [SLICES];
  int bubble_percent = 0;
  longint takes [SLICES];
  longint last_take_cycle [SLICES];
  longint last_result_cycle [SLICES];
  int stall_run [SLICES];
  int longest_stall [SLICES];
  int gap_index [SLICES];
  int gap_left [SLICES];
  logic [17:0] held_result [SLICES];
  bit result_seen [SLICES];
  logic [31:0] north_random = 32'h0C0F_FEE1;

  initial begin
    for (int s = 0; s < SLICES; s++) begin
      send_index[s] = 0;
      send_end[s] = 0;
      result_index[s] = 0;
      offer_on[s] = 1'b0;
      takes[s] = 0;
      last_take_cycle[s] = 0;
      last_result_cycle[s] = 0;
      stall_run[s] = 0;
      longest_stall[s] = 0;
      gap_index[s] = -1;
      gap_left[s] = 0;
      result_seen[s] = 1'b0;
      qp_data[s] = '0;
    end
  end

  function automatic string describe_qp(input int s, input int index);
    logic [191:0] entry;
    entry = stream[s * STREAM_SLOTS + index];
    return $sformatf("quad-pair %0d (tag 0x%0h, tile pair 0x%0h, quad %0d)", index, entry[9:0], entry[31:10],
                     entry[35:32]);
  endfunction

  always @(posedge core_clk) begin
    for (int s = 0; s < SLICES; s++) begin
      automatic bit take = qp_valid[s] && qp_ready[s];
      automatic int next = send_index[s] + (take ? 1 : 0);
      automatic logic [191:0] expect_entry;

      // results, in order and only for quad-pairs taken
      if (res_valid[s] && judged && !(core_rst_n == 1'b0 && core_low_cycles >= CORE_GRACE)) begin
        if (result_index[s] >= send_index[s]) begin
          fail($sformatf("north%0d_res_valid with data 0x%05h but no quad-pair is waiting for a result", s,
                         res_data[s]));
        end else begin
          expect_entry = stream[s * STREAM_SLOTS + result_index[s]];
          // Bit 190 of an entry allows a second outcome, its pass bits in [189:182].
          if (res_data[s] !== expect_entry[177:160]
              && !(expect_entry[190] && res_data[s] === {expect_entry[177:168], expect_entry[189:182]}))
            fail($sformatf("north%0d_res_data for %s: expected pass0 %b pass1 %b tag 0x%0h, seen pass0 %b pass1 %b tag 0x%0h",
                           s, describe_qp(s, result_index[s]), expect_entry[163:160], expect_entry[167:164],
                           expect_entry[177:168], res_data[s][3:0], res_data[s][7:4], res_data[s][17:8]));
          result_index[s] <= result_index[s] + 1;
          last_result_cycle[s] <= cycle;
        end
      end

      // res_data holds between results, also through every reset, but the
      // outputs mean nothing before the first reset has acted. A res_valid
      // deep in a core reset is an error of its own and sets no new result.
      if (judged && res_valid[s] && !(core_rst_n == 1'b0 && core_low_cycles >= CORE_GRACE)) begin
        held_result[s] <= res_data[s];
        result_seen[s] <= 1'b1;
      end else if (judged && result_seen[s] && res_data[s] !== held_result[s]) begin
        fail($sformatf("north%0d_res_data changed from 0x%05h to 0x%05h while north%0d_res_valid is low%s", s,
                       held_result[s], res_data[s], s,
                       core_fall_cycle >= 0 ? $sformatf(", %0d cycles after core_rst_n last fell",
                                                        cycle - core_fall_cycle) : ""));
        held_result[s] <= res_data[s];
      end

      // Results owed at a core reset are lost with the slice state.
      if (!core_rst_n && core_low_cycles >= CORE_GRACE)
        result_index[s] <= next;

      if (take) begin
        takes[s] <= takes[s] + 1;
        last_take_cycle[s] <= cycle;
      end
      stall_run[s] <= qp_valid[s] && !qp_ready[s] ? stall_run[s] + 1 : 0;
      if (stall_run[s] > longest_stall[s])
        longest_stall[s] <= stall_run[s];

      // offers hold until taken, with optional bubbles in between
      north_random = xorshift(north_random);
      if (!offer_on[s]) begin
        qp_valid[s] <= 1'b0;
        qp_data[s] <= {5{north_random}};
      end else if (qp_valid[s] && !qp_ready[s]) begin
        qp_valid[s] <= 1'b1;
      end else if (next < send_end[s] && (north_random % 100) >= bubble_percent) begin
        // an entry can ask for idle cycles ahead of it, in bits [181:178]
        if (gap_index[s] != next) begin
          gap_index[s] = next;
          gap_left[s] = int'(stream[s * STREAM_SLOTS + next][181:178]);
        end
        if (gap_left[s] > 0) begin
          gap_left[s]--;
          qp_valid[s] <= 1'b0;
          qp_data[s] <= {5{north_random}};
        end else begin
          qp_valid[s] <= 1'b1;
          qp_data[s] <= stream[s * STREAM_SLOTS + next][159:0];
        end
      end else begin
        qp_valid[s] <= 1'b0;
        qp_data[s] <= {5{north_random}};
      end
      send_index[s] <= next;
    end
  end

  // Miss order behind a raw eviction. While L2 holds the last word of a
  // slice's victim, the slice has drained its pipeline and waits for
  // evict_done, so its next result and the reads of the missing tile pair
  // must wait too.
  int judged_round = 0;
  int missing_tile_pair = -1;
  bit result_reported = 1'b0;
  bit read_reported = 1'b0;

  always @(posedge core_clk) begin
    if (hold_stage == HOLD_WAIT || hold_stage == HOLD_RELEASE) begin
      automatic int s = hold_slice;
      if (judged_round != hold_round) begin
        judged_round = hold_round;
        result_reported = 1'b0;
        read_reported = 1'b0;
        missing_tile_pair = -1;
        if (result_index[s] < send_index[s])
          missing_tile_pair = int'(stream[s * STREAM_SLOTS + result_index[s]][31:10]);
      end

      if (res_valid[s] && !result_reported) begin
        result_reported = 1'b1;
        fail($sformatf("north%0d_res_valid for %s while L2 still holds %s", s, describe_qp(s, result_index[s]),
                       l2_place(raw_base + RAW_WORDS * hold_victim + 11)));
      end

      if (l2_rd_req_valid && missing_tile_pair >= 0 && !read_reported
          && (l2_rd_req_addr == md_base + missing_tile_pair
              || (l2_rd_req_addr >= raw_base + RAW_WORDS * missing_tile_pair
                  && l2_rd_req_addr < raw_base + RAW_WORDS * (missing_tile_pair + 1)))) begin
        read_reported = 1'b1;
        fail($sformatf("l2_rd_req_addr %s for slice %0d's missing tile pair while L2 still holds %s",
                       l2_place(l2_rd_req_addr), s, l2_place(raw_base + RAW_WORDS * hold_victim + 11)));
      end
    end
  end

  // APB master

  // Accesses are handed to one master process, so that the many call sites
  // stay small when Verilator inlines the timed tasks.
  bit apb_request = 1'b0;
  logic apb_request_write;
  logic [11:0] apb_request_addr;
  logic [31:0] apb_request_wdata;
  logic [3:0] apb_request_strb;
  logic [31:0] apb_answer_rdata;
  logic apb_answer_error;
  logic apb_answer_completed;

  task automatic apb_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                            input logic [3:0] strb, output logic [31:0] rdata, output logic error,
                            output logic completed);
    apb_request_write = write;
    apb_request_addr = addr;
    apb_request_wdata = wdata;
    apb_request_strb = strb;
    apb_request = 1'b1;
    wait (!apb_request);
    rdata = apb_answer_rdata;
    error = apb_answer_error;
    completed = apb_answer_completed;
  endtask

  initial begin : apb_master
    int waited;
    forever begin
      wait (apb_request);
      apb_answer_rdata = '0;
      apb_answer_error = 1'b0;
      apb_answer_completed = 1'b0;
      @(posedge apb_pclk);
      apb_psel <= 1'b1;
      apb_penable <= 1'b0;
      apb_pwrite <= apb_request_write;
      apb_paddr <= apb_request_addr;
      apb_pwdata <= apb_request_write ? apb_request_wdata : 32'hFFFF_FFFF;
      apb_pstrb <= apb_request_write ? apb_request_strb : 4'h0;
      @(posedge apb_pclk);
      if (apb_presetn) begin
        apb_penable <= 1'b1;
        waited = 0;
        forever begin
          @(posedge apb_pclk);
          if (!apb_presetn)
            break;
          if (apb_pready) begin
            apb_answer_rdata = apb_prdata;
            apb_answer_error = apb_pslverr;
            apb_answer_completed = 1'b1;
            break;
          end
          waited++;
          if (waited == 400) begin
            fail($sformatf("APB %s of 0x%03h got no apb_pready in %0d apb_pclk cycles",
                           apb_request_write ? "write" : "read", apb_request_addr, waited));
            break;
          end
        end
      end
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
      apb_pwrite <= 1'b0;
      apb_request = 1'b0;
    end
  end

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    logic error;
    logic completed;
    apb_access(1'b1, addr, data, 4'hF, rdata, error, completed);
    if (completed && error)
      fail($sformatf("APB write of 0x%08h to 0x%03h ended with apb_pslverr", data, addr));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    logic error;
    logic completed;
    apb_access(1'b0, addr, '0, 4'h0, data, error, completed);
    if (completed && error)
      fail($sformatf("APB read of 0x%03h ended with apb_pslverr", addr));
  endtask

  task automatic reg_check(input logic [11:0] addr, input logic [31:0] expect_data);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expect_data)
      fail($sformatf("apb_prdata of 0x%03h: expected 0x%08h, seen 0x%08h", addr, expect_data, data));
  endtask

  task automatic strobe_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] lanes;
    logic [31:0] rdata;
    logic error;
    logic completed;
    lanes = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
    apb_access(1'b1, addr, (data & lanes) | (~data & ~lanes), strobe, rdata, error, completed);
    if (completed && error)
      fail($sformatf("APB write of 0x%08h with strobes %b to 0x%03h ended with apb_pslverr", data, strobe, addr));
  endtask

  // software view of the registers
  logic [31:0] zcfg_value = '0;
  logic [31:0] clear_value = '0;
  bit enabled = 1'b0;

  task automatic write_config_body(input int phase);
    zcfg_value = 32'(phase_word(phase, 1));
    clear_value = 32'(phase_word(phase, 2));
    md_base = 32'(phase_word(phase, 3));
    raw_base = 32'(phase_word(phase, 4));
    md_span = 32'(phase_word(phase, 15));
    // The bases go in halves, with the other lanes inverted, and CLEAR_DEPTH
    // last, so that a write that strays into another copy shows in traffic.
    reg_write(REG_ZCFG, zcfg_value);
    strobe_write(REG_MD_BASE, md_base, 4'b0011);
    strobe_write(REG_MD_BASE, md_base, 4'b1100);
    strobe_write(REG_RAW_BASE, raw_base, 4'b1001);
    strobe_write(REG_RAW_BASE, raw_base, 4'b0110);
    reg_write(REG_CLEAR_DEPTH, clear_value);
    reg_check(REG_ZCFG, zcfg_value);
    reg_check(REG_CLEAR_DEPTH, clear_value);
    reg_check(REG_MD_BASE, md_base);
    reg_check(REG_RAW_BASE, raw_base);
  endtask

  task automatic check_config_body();
    reg_check(REG_ZCFG, zcfg_value);
    reg_check(REG_CLEAR_DEPTH, clear_value);
    reg_check(REG_MD_BASE, md_base);
    reg_check(REG_RAW_BASE, raw_base);
  endtask

  task automatic enable();
    await_enable = 1'b0;
    ready_forbidden = 1'b0;
    reg_write(REG_CTRL, 32'h1);
    enabled = 1'b1;
  endtask

  task automatic disable_intake();
    reg_write(REG_CTRL, 32'h0);
    enabled = 1'b0;
    @(negedge core_clk);
    ready_forbidden = 1'b1;
  endtask

  // Resets

  task automatic wait_core_running_body();
    logic [31:0] status;
    for (int i = 0; i < 200; i++) begin
      reg_read(REG_STATUS, status);
      if (status[0] == 1'b0)
        return;
    end
    fail("STATUS[0] still reads core in reset long after core_rst_n rose");
  endtask

  task automatic assert_reset(input bit core, input bit apb);
    if (core) begin
      core_rst_n = 1'b0;
      for (int s = 0; s < SLICES; s++)
        offer_on[s] = 1'b0;
      enabled = 1'b0;
      await_enable = 1'b1;
      ready_forbidden = 1'b0;
    end
    if (apb)
      apb_presetn = 1'b0;
  endtask

  // An eviction cut short by a core reset leaves its raw record half written.
  task automatic release_reset();
    if (!core_rst_n)
      for (int t = 0; t < TILE_PAIRS; t++)
        raw_progress[t] = '0;
    core_rst_n = 1'b1;
    apb_presetn = 1'b1;
    por_n = 1'b1;
  endtask

  task automatic pulse_reset(input bit core, input bit apb, input real length_ns);
    assert_reset(core, apb);
    #(length_ns);
    release_reset();
  endtask

  task automatic power_on();
    l2_normal();
    por_n = 1'b0;
    assert_reset(1'b1, 1'b1);
    #100.0;
    release_reset();
    repeat (4) @(posedge apb_pclk);
    wait_core_running_body();
    reg_check(REG_CTRL, 32'h0);
    reg_check(REG_STATUS, 32'h0);
  endtask

  // Phases

  task automatic software_writes(input int phase);
    $readmemh(case_file($sformatf("p%0d_sw", phase)), l2_mem);
    $readmemh(case_file($sformatf("p%0d_sw", phase)), l2_expect);
  endtask

  task automatic start_streams(input int phase);
    @(negedge core_clk);
    raw_reads = 0;
    for (int s = 0; s < SLICES; s++) begin
      send_index[s] = phase_start(phase, s);
      result_index[s] = phase_start(phase, s);
      send_end[s] = phase_end(phase, s);
      longest_stall[s] = 0;
      offer_on[s] = 1'b1;
    end
  endtask

  task automatic phase_begin_body(input int phase);
    if (phase_word(phase, 0) & FLAG_CONFIG)
      write_config_body(phase);
    if (phase_word(phase, 0) & FLAG_SOFTWARE)
      software_writes(phase);
    if (!enabled)
      enable();
    start_streams(phase);
  endtask

  function automatic bit drained(input int phase);
    for (int s = 0; s < SLICES; s++)
      if (result_index[s] < phase_end(phase, s))
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic check_reads(input int phase);
    if (!(phase_word(phase, 0) & FLAG_READS) || !raw_reads_counted)
      return;
    if (raw_reads != longint'(phase_word(phase, 13)))
      fail($sformatf("phase %0d: %0d L2 reads of raw records, expected %0d", phase, raw_reads, phase_word(phase, 13)));
  endtask

  task automatic phase_wait_body(input int phase, input int limit = 60000);
    longint start = cycle;
    longint allowed = longint'(limit) * 8 / lanes;
    while (!drained(phase) && cycle - start < allowed)
      @(posedge core_clk);
    if (!drained(phase))
      for (int s = 0; s < SLICES; s++)
        if (result_index[s] < phase_end(phase, s))
          fail($sformatf("phase %0d slice %0d: %0d of %0d results after %0d cycles, %0d quad-pairs taken", phase, s,
                         result_index[s] - phase_start(phase, s), phase_end(phase, s) - phase_start(phase, s),
                         allowed, send_index[s] - phase_start(phase, s)));
    check_reads(phase);
    @(negedge core_clk);
    for (int s = 0; s < SLICES; s++)
      offer_on[s] = 1'b0;
  endtask

  task automatic flush_unit_body(input bit keep_enable = 1'b1, input bit second_write = 1'b0);
    logic [31:0] ctrl;
    logic [31:0] status;
    bit status_seen = 1'b0;
    int polls = 0;
    longint start = cycle;
    reg_write(REG_CTRL, keep_enable ? 32'h101 : 32'h100);
    if (second_write)
      reg_write(REG_CTRL, keep_enable ? 32'h101 : 32'h100);
    forever begin
      reg_read(REG_CTRL, ctrl);
      if (ctrl[8] == 1'b0)
        break;
      reg_read(REG_STATUS, status);
      status_seen |= status[1];
      polls++;
      if (cycle - start > 80000) begin
        fail("CTRL.FLUSH still reads 1 after 80000 cycles");
        break;
      end
    end
    if (ctrl !== (keep_enable ? 32'h1 : 32'h0))
      fail($sformatf("CTRL reads 0x%0h after the flush, expected 0x%0h", ctrl, keep_enable ? 1 : 0));
    if (polls >= 3 && !status_seen)
      fail("STATUS[1] never read 1 during a long flush");
    $display("flush took %0d cycles", cycle - start);
    enabled = keep_enable;
  endtask

  task automatic compare_image(input int phase);
    int shown = 0;
    int mismatches = 0;
    int free_count = 0;
    for (int a = 0; a < L2_WORDS; a++)
      free_word[a] = 1'b0;
    $readmemh(case_file($sformatf("p%0d_exp", phase)), l2_expect);
    $readmemh(case_file($sformatf("p%0d_dc", phase)), free_word);
    for (int a = 0; a < L2_WORDS; a++) begin
      if (free_word[a]) begin
        l2_expect[a] = l2_mem[a];
        free_count++;
      end else if (l2_mem[a] !== l2_expect[a]) begin
        mismatches++;
        if (shown < 12) begin
          shown++;
          fail($sformatf("L2 word %s after the flush of phase %0d: expected %h, seen %h", l2_place(a), phase,
                         l2_expect[a], l2_mem[a]));
        end
      end
    end
    if (mismatches > shown)
      fail($sformatf("%0d more L2 words differ after the flush of phase %0d", mismatches - shown, phase));
    $display("L2 image after phase %0d: %0d words differ, %0d words left free", phase, mismatches, free_count);
  endtask

  task automatic flush_and_compare_body(input int phase, input bit keep_enable = 1'b1, input bit second_write = 1'b0);
    longint writes_at_done;
    flush_unit_body(keep_enable, second_write);
    writes_at_done = writes_taken;
    repeat (60) @(posedge core_clk);
    if (writes_taken != writes_at_done)
      fail($sformatf("%0d L2 writes after CTRL.FLUSH read 0", writes_taken - writes_at_done));
    compare_image(phase);
  endtask

  task automatic phase_finish_body(input int phase);
    if (phase_word(phase, 0) & FLAG_FLUSH)
      flush_and_compare_body(phase);
  endtask

  task automatic run_phase_body(input int phase, input int limit = 60000);
    bit stretched = wr_stretch;
    int ready_percent = wr_ready_percent;
    // L2 takes a write in one cycle of ten, so that the last metadata
    // write-backs of a flush are still waiting when the walk ends.
    if (phase_word(phase, 0) & FLAG_SLOW_WRITES) begin
      wr_stretch = 1'b0;
      wr_ready_percent = 10;
    end
    phase_begin_body(phase);
    phase_wait_body(phase, limit);
    phase_finish_body(phase);
    wr_stretch = stretched;
    wr_ready_percent = ready_percent;
  endtask

  // Bank 3 contention. One slice's lookup holds the bank while L2 holds its
  // answer, the other three queue behind it, and the order of the bank's L2
  // reads then shows the order in which it served them.
  function automatic int first_tile_pair(input int phase, input int s);
    logic [191:0] entry;
    entry = stream[s * STREAM_SLOTS + phase_start(phase, s)];
    return int'(entry[31:10]);
  endfunction

  task automatic contend_body(input int phase);
    int first = phase_word(phase, 14);
    longint start;
    int s;

    if (phase_word(phase, 0) & FLAG_CONFIG)
      write_config_body(phase);
    if (phase_word(phase, 0) & FLAG_SOFTWARE)
      software_writes(phase);
    if (!enabled)
      enable();
    rsp_hold = 1'b1;
    bank_reads.delete();
    watch_bank = 1'b1;

    @(negedge core_clk);
    raw_reads = 0;
    for (s = 0; s < SLICES; s++) begin
      send_index[s] = phase_start(phase, s);
      result_index[s] = phase_start(phase, s);
      send_end[s] = s == first ? phase_end(phase, s) : phase_start(phase, s);
      longest_stall[s] = 0;
      offer_on[s] = 1'b1;
    end
    start = cycle;
    while (bank_reads.size() == 0 && cycle - start < 2000)
      @(posedge core_clk);
    if (bank_reads.size() == 0)
      fail($sformatf("phase %0d: no L2 read from bank 3 for slice %0d", phase, first));

    @(negedge core_clk);
    for (s = 0; s < SLICES; s++)
      send_end[s] = phase_end(phase, s);
    repeat (60) @(posedge core_clk);
    rsp_hold = 1'b0;
    phase_wait_body(phase);
    watch_bank = 1'b0;

    if (bank_reads.size() != SLICES)
      fail($sformatf("phase %0d: %0d L2 reads from bank 3, expected %0d", phase, bank_reads.size(), SLICES));
    for (int k = 0; k < SLICES && k < bank_reads.size(); k++) begin
      s = (first + k) % SLICES;
      if (bank_reads[k] != first_tile_pair(phase, s))
        fail($sformatf("phase %0d: bank 3 read %0d is for tile pair 0x%0h, expected slice %0d's 0x%0h after slice %0d",
                       phase, k, bank_reads[k], s, first_tile_pair(phase, s), first));
    end
    phase_finish_body(phase);
  endtask

  // Heavy steps run in one worker process, for the same reason as the APB
  // master: every call site of a timed task is a full copy after inlining.
  localparam int OP_WRITE_CONFIG = 0;
  localparam int OP_CHECK_CONFIG = 1;
  localparam int OP_WAIT_RUNNING = 2;
  localparam int OP_PHASE_BEGIN = 3;
  localparam int OP_PHASE_WAIT = 4;
  localparam int OP_FLUSH = 5;
  localparam int OP_FLUSH_COMPARE = 6;
  localparam int OP_PHASE_FINISH = 7;
  localparam int OP_RUN_PHASE = 8;
  localparam int OP_CONTEND = 9;

  bit op_busy = 1'b0;
  int op_code;
  int op_phase;
  int op_limit;
  bit op_keep_enable;
  bit op_second_write;

  task automatic operate(input int code, input int phase = 0, input int limit = 60000, input bit keep_enable = 1'b1,
                         input bit second_write = 1'b0);
    op_code = code;
    op_phase = phase;
    op_limit = limit;
    op_keep_enable = keep_enable;
    op_second_write = second_write;
    op_busy = 1'b1;
    wait (!op_busy);
  endtask

  initial begin : operations
    forever begin
      wait (op_busy);
      case (op_code)
        OP_WRITE_CONFIG: write_config_body(op_phase);
        OP_CHECK_CONFIG: check_config_body();
        OP_WAIT_RUNNING: wait_core_running_body();
        OP_PHASE_BEGIN: phase_begin_body(op_phase);
        OP_PHASE_WAIT: phase_wait_body(op_phase, op_limit);
        OP_FLUSH: flush_unit_body(op_keep_enable, op_second_write);
        OP_FLUSH_COMPARE: flush_and_compare_body(op_phase, op_keep_enable, op_second_write);
        OP_PHASE_FINISH: phase_finish_body(op_phase);
        OP_RUN_PHASE: run_phase_body(op_phase, op_limit);
        OP_CONTEND: contend_body(op_phase);
        default: fail($sformatf("unknown operation %0d", op_code));
      endcase
      op_busy = 1'b0;
    end
  end

  task automatic write_config(input int phase);
    operate(OP_WRITE_CONFIG, phase);
  endtask

  task automatic check_config();
    operate(OP_CHECK_CONFIG);
  endtask

  task automatic wait_core_running();
    operate(OP_WAIT_RUNNING);
  endtask

  task automatic phase_begin(input int phase);
    operate(OP_PHASE_BEGIN, phase);
  endtask

  task automatic phase_wait(input int phase, input int limit = 60000);
    operate(OP_PHASE_WAIT, phase, limit);
  endtask

  task automatic flush_unit(input bit keep_enable = 1'b1, input bit second_write = 1'b0);
    operate(OP_FLUSH, 0, 0, keep_enable, second_write);
  endtask

  task automatic flush_and_compare(input int phase, input bit keep_enable = 1'b1, input bit second_write = 1'b0);
    operate(OP_FLUSH_COMPARE, phase, 0, keep_enable, second_write);
  endtask

  task automatic phase_finish(input int phase);
    operate(OP_PHASE_FINISH, phase);
  endtask

  task automatic run_phase(input int phase, input int limit = 60000);
    operate(OP_RUN_PHASE, phase, limit);
  endtask

  task automatic contend(input int phase);
    operate(OP_CONTEND, phase);
  endtask

  task automatic run_all_phases();
    for (int phase = 0; phase < int'(head[0]); phase++)
      run_phase(phase);
  endtask

  // Single quad-pairs
  //
  // The flush window and clear-depth checks place their own quad-pairs in
  // the stream after the case's last phase and offer them one at a time.

  realtime core_rise = 0.0;
  real core_period = 0.9433;
  bit stop_watch = 1'b0;
  longint stop_cycle = -1;

  always @(posedge core_clk) begin
    if (core_rise > 0.0)
      core_period = $realtime - core_rise;
    core_rise = $realtime;
    if (stop_watch && stop_cycle < 0 && !qp_ready[0])
      stop_cycle = cycle;
  end

  function automatic int spare_index(input int s);
    return phase_end(int'(head[0]) - 1, s);
  endfunction

  function automatic bit case_uses(input int tp_addr);
    for (int s = 0; s < SLICES; s++)
      for (int index = 0; index < spare_index(s); index++)
        if (int'(stream[s * STREAM_SLOTS + index][31:10]) == tp_addr)
          return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic [159:0] make_qp(input logic [9:0] tag, input int tp_addr, input int quad,
                                           input logic [3:0] cover0, input logic [3:0] cover1,
                                           input logic [23:0] base0, input int gx0, input int gy0,
                                           input logic [23:0] base1, input int gx1, input int gy1);
    return {17'(gy1), 17'(gx1), base1, 17'(gy0), 17'(gx0), base0, cover1, cover0, 4'(quad), 22'(tp_addr), tag};
  endfunction

  // the row a quad-pair writes when all its samples pass
  function automatic logic [191:0] plane_row(input logic [159:0] qp);
    logic [191:0] row;
    logic [23:0] base;
    int gx;
    int gy;
    int x;
    int y;
    for (int v = 0; v < 2; v++) begin
      base = v == 0 ? qp[67:44] : qp[125:102];
      gx = v == 0 ? int'(signed'(qp[84:68])) : int'(signed'(qp[142:126]));
      gy = v == 0 ? int'(signed'(qp[101:85])) : int'(signed'(qp[159:143]));
      for (int i = 0; i < 4; i++) begin
        x = 2 * int'(qp[33:32]) + i % 2;
        y = 2 * int'(qp[35:34]) + i / 2;
        row[24 * (4 * v + i) +: 24] = 24'(int'(base) + x * gx + y * gy);
      end
    end
    return row;
  endfunction

  function automatic logic [3071:0] read_record(input int tp_addr);
    logic [3071:0] record;
    for (int j = 0; j < RAW_WORDS; j++)
      record[256 * j +: 256] = l2_mem[16'(raw_base + RAW_WORDS * tp_addr + j)];
    return record;
  endfunction

  // one stream entry offered on its own
  task automatic offer_single(input int s, input int index);
    @(negedge core_clk);
    send_index[s] = index;
    result_index[s] = index;
    send_end[s] = index + 1;
    longest_stall[s] = 0;
    offer_on[s] = 1'b1;
  endtask

  task automatic await_result(input int s, input int index, input string what);
    longint start = cycle;
    while (result_index[s] <= index && cycle - start < 20000)
      @(posedge core_clk);
    if (result_index[s] <= index)
      fail($sformatf("%s: no result for its quad-pair after %0d cycles", what, cycle - start));
    @(negedge core_clk);
    offer_on[s] = 1'b0;
  endtask

  // A register write that starts at an apb_pclk edge in the widest phase
  // interval of core_clk in which none of the next 40 apb_pclk edges meets a
  // core_clk edge reaches the core in the same number of core cycles every
  // time. The interval is found once from the measured core_clk period.
  real align_low = -1.0;
  real align_high = -1.0;

  task automatic align_to_core();
    real fraction;
    real edges [$];
    if (align_low < 0.0) begin
      edges.push_back(0.0);
      edges.push_back(1.0);
      for (int n = 1; n <= 40; n++) begin
        fraction = APB_PERIOD_NS * n / core_period;
        edges.push_back(1.0 - (fraction - $floor(fraction)));
      end
      edges.sort();
      for (int i = 1; i < edges.size(); i++)
        if (edges[i] - edges[i - 1] > align_high - align_low) begin
          align_low = edges[i - 1];
          align_high = edges[i];
        end
      align_low += 0.002;
      align_high -= 0.002;
    end
    repeat (6) @(posedge apb_pclk);
    forever begin
      @(posedge apb_pclk);
      fraction = ($realtime - core_rise) / core_period;
      if (fraction > align_low && fraction < align_high)
        break;
    end
  endtask

  // Flush window
  //
  // Slice 0 may take a quad-pair in either of the two cycles after its
  // flush_in rises, and that quad-pair must act before the slice writes its
  // slots back. The first trial offers a hit as the CTRL write starts and
  // finds the cycle in which north0 stops taking. The later trials offer one
  // quad-pair so that it is taken one to three cycles before that, first as
  // a hit and then as a miss. Each trial flushes with ENABLE kept and
  // compares the tile pair's metadata and raw record with the rows that its
  // quad-pairs wrote.

  localparam int WINDOW_TILE_PAIR = 'hB3E;

  logic [3071:0] window_record;
  int window_stop = 0;
  int window_trials = 0;

  task automatic window_trial(input bit hit, input int offset, input int target);
    int index = spare_index(0) + 2 * window_trials;
    int quad = (5 * window_trials + 3) % 16;
    logic [9:0] tag = 10'(16'h200 + 2 * window_trials);
    logic [159:0] qp;
    logic [191:0] row;
    logic [255:0] meta_expect;
    logic [3071:0] seen;
    logic [31:0] ctrl;
    longint anchor;
    longint write_cycle = -1;
    longint take;
    int position;
    int shown = 0;
    bit waited;
    string kind = "miss";
    string what;

    // a full write to another quad installs the tile pair before a hit
    if (hit) begin
      kind = "hit";
      qp = make_qp(tag, WINDOW_TILE_PAIR, (quad + 8) % 16, 4'hF, 4'hF, 24'(32'h31_0000 + 32'h1_0203 * window_trials), 5,
                   -3, 24'(32'hC2_0000 - 32'h2_0401 * window_trials), -9, 14);
      stream[index] = {14'd0, tag, 8'hFF, qp};
      offer_single(0, index);
      await_result(0, index, "flush window warm-up");
      window_record[192 * ((quad + 8) % 16) +: 192] = plane_row(qp);
    end

    qp = make_qp(tag + 10'd1, WINDOW_TILE_PAIR, quad, 4'hF, 4'hF, 24'(32'h48_0000 + 32'h1_1111 * window_trials), -7,
                 11, 24'(32'h9A_0000 - 32'h1_0101 * window_trials), 13, 6);
    stream[index + 1] = {14'd0, tag + 10'd1, 8'hFF, qp};
    row = plane_row(qp);

    // FLUSH with ENABLE kept, and the offer a set number of cycles later
    align_to_core();
    anchor = cycle;
    stop_cycle = -1;
    stop_watch = 1'b1;
    tile_write_cycle = -1;
    watched_tile = WINDOW_TILE_PAIR;
    fork
      reg_write(REG_CTRL, 32'h101);
      begin
        @(posedge apb_psel);
        write_cycle = cycle;
      end
      begin
        repeat (offset) @(posedge core_clk);
        offer_single(0, index + 1);
      end
    join
    for (int polls = 0; polls < 300; polls++) begin
      reg_read(REG_CTRL, ctrl);
      if (ctrl[8] == 1'b0)
        break;
    end
    stop_watch = 1'b0;
    if (ctrl !== 32'h1)
      fail($sformatf("flush window: CTRL reads 0x%0h long after the flush write, expected 0x1", ctrl));
    if (result_index[0] <= index + 1 && longest_stall[0] == 0)
      fail($sformatf("flush window, %s taken %0d cycles after the CTRL write started: no result when CTRL.FLUSH read 0",
                     kind, last_take_cycle[0] - write_cycle));
    await_result(0, index + 1, "flush window");
    watched_tile = -1;

    take = last_take_cycle[0];
    waited = longest_stall[0] > 0;
    if (hit && window_trials == 0)
      window_stop = int'(stop_cycle - anchor);
    if (hit && stop_cycle - anchor != longint'(window_stop))
      fail($sformatf("flush window: north0 stopped taking %0d cycles after the CTRL write, %0d in the first trial",
                     stop_cycle - write_cycle, anchor + window_stop - write_cycle));
    position = int'(take - anchor) - window_stop;
    what = $sformatf("flush window, %s taken %0d cycles after the CTRL write started (%s)", kind, take - write_cycle,
                     position == -1 ? "the last cycle before north0 stopped taking"
                                    : $sformatf("%0d cycles before north0 stopped taking", -position));
    $display("flush window: %s taken %0d cycles after the CTRL write started, north0 stopped at %0d, write-back at %0d, result at %0d",
             kind, take - write_cycle, anchor + window_stop - write_cycle,
             tile_write_cycle < 0 ? -1 : tile_write_cycle - write_cycle, last_result_cycle[0] - write_cycle);
    if (window_trials > 0 && position != target)
      fail($sformatf("%s: expected to be taken %0d cycles before, so the crossing did not repeat", what, -target));
    if (waited)
      fail($sformatf("%s: north0 held it back", what));

    // the quad-pair finishes before its tile pair is written back
    if (!waited && tile_write_cycle < 0)
      fail($sformatf("%s: the flush wrote nothing of tile pair 0x%0h back, and the result came %0d cycles after the CTRL write",
                     what, WINDOW_TILE_PAIR, last_result_cycle[0] - write_cycle));
    if (!waited && tile_write_cycle >= 0 && last_result_cycle[0] >= tile_write_cycle)
      fail($sformatf("%s: result %0d cycles after L2 took the first write-back of tile pair 0x%0h", what,
                     last_result_cycle[0] - tile_write_cycle, WINDOW_TILE_PAIR));

    // metadata and rows in L2
    if (!waited)
      window_record[192 * quad +: 192] = row;
    meta_expect = '0;
    meta_expect[127:116] = 12'(WINDOW_TILE_PAIR >> 10);
    meta_expect[3:0] = 4'b1010;
    if (l2_mem[16'(md_base + WINDOW_TILE_PAIR)] !== meta_expect)
      fail($sformatf("%s: metadata of tile pair 0x%0h after the flush: expected %h, seen %h", what, WINDOW_TILE_PAIR,
                     meta_expect[127:0], l2_mem[16'(md_base + WINDOW_TILE_PAIR)][127:0]));
    seen = read_record(WINDOW_TILE_PAIR);
    for (int r = 0; r < 16; r++) begin
      if (seen[192 * r +: 192] !== window_record[192 * r +: 192] && shown < 2) begin
        shown++;
        fail($sformatf("%s: row %0d of tile pair 0x%0h after the flush%s: expected %h, seen %h", what, r,
                       WINDOW_TILE_PAIR, r == quad ? " (this quad-pair's quad)" : "", window_record[192 * r +: 192],
                       seen[192 * r +: 192]));
      end
    end

    // Later trials start from what L2 holds, so that each reports only its own loss.
    window_record = seen;
    if (waited)
      window_record[192 * quad +: 192] = row;
    window_trials++;
  endtask

  task automatic flush_window();
    logic [255:0] meta;

    if (case_uses(WINDOW_TILE_PAIR))
      fail($sformatf("flush window: case %s uses tile pair 0x%0h", case_name, WINDOW_TILE_PAIR));

    // ZFUNC always with ZWRITE, fixed L2 latency, and the tile pair raw in L2
    disable_intake();
    zcfg_value = 32'h17;
    reg_write(REG_ZCFG, zcfg_value);
    enable();
    l2_normal();
    latency_min = 8;
    latency_max = 8;
    meta = '0;
    meta[127:116] = 12'(WINDOW_TILE_PAIR >> 10);
    meta[3:0] = 4'b1010;
    l2_mem[16'(md_base + WINDOW_TILE_PAIR)] = meta;
    l2_expect[16'(md_base + WINDOW_TILE_PAIR)] = meta;
    window_record = read_record(WINDOW_TILE_PAIR);
    window_trials = 0;

    window_trial(1'b1, 0, 0);
    for (int target = -3; target < 0; target++)
      window_trial(1'b1, window_stop + target - 1, target);
    for (int target = -3; target < 0; target++)
      window_trial(1'b0, window_stop + target - 1, target);
    l2_normal();
  endtask

  // CLEAR_DEPTH against an install
  //
  // A tile pair in clear form takes the clear depth as it is installed, so a
  // CLEAR_DEPTH write that lands during the install must leave either the old
  // or the new depth in all its samples. Each trial offers one quad-pair to a
  // tile pair in clear form and starts the write a given number of cycles
  // after slice 0 takes it. The quad-pair compares sample 0 of view 0 with the
  // old depth and of view 1 with the new one for equality, so one of them
  // passes and the tile pair turns dirty without a change. The flush after
  // every sixteen trials must write each tile pair back in plane form at the
  // depth its quad-pair found.

  localparam int RACE_TILE_PAIR = 'h420;
  localparam int RACE_SPAN = 31;

  logic [23:0] race_depth [2] = '{24'h2468AC, 24'hD97531};
  int race_lead = 0;
  int race_delay [16];
  logic [7:0] race_pass [16];
  int race_found [2] = '{0, 0};

  function automatic logic [255:0] race_entry(input int slot, input int mode, input logic [23:0] depth);
    logic [255:0] meta = '0;
    meta[127:116] = 12'((RACE_TILE_PAIR + slot) >> 10);
    meta[27:4] = depth;
    meta[3:0] = 4'(mode);
    return meta;
  endfunction

  task automatic race_trial(input int number, input int lead);
    int slot = number % 16;
    int index = spare_index(0) + number;
    logic [9:0] tag = 10'(16'h300 + number);
    logic [23:0] old_depth = race_depth[number % 2];
    logic [23:0] new_depth = race_depth[(number + 1) % 2];
    logic [159:0] qp;
    longint write_cycle = -1;

    qp = make_qp(tag, RACE_TILE_PAIR + slot, number % 16, 4'h1, 4'h1, old_depth, 0, 0, new_depth, 0, 0);
    stream[index] = {2'b01, 8'h10, 4'd0, tag, 8'h01, qp};

    // the write's setup phase starts at the fifth apb_pclk edge
    align_to_core();
    fork
      begin
        repeat (4) @(posedge apb_pclk);
        reg_write(REG_CLEAR_DEPTH, 32'(new_depth));
      end
      begin
        @(posedge apb_psel);
        write_cycle = cycle;
      end
      begin
        repeat (lead) @(posedge core_clk);
        offer_single(0, index);
      end
    join
    await_result(0, index, "clear depth race");
    clear_value = 32'(new_depth);

    race_delay[slot] = int'(write_cycle - last_take_cycle[0]);
    race_pass[slot] = held_result[0][7:0];
  endtask

  task automatic race_verify(input int number, input int count);
    logic [255:0] meta;
    logic [255:0] expect_meta;
    logic [3071:0] record;
    logic [23:0] old_depth;
    logic [23:0] new_depth;
    logic [23:0] sample;
    int view;
    string rows;
    string found;

    for (int n = number; n < number + count; n++) begin
      automatic int slot = n % 16;
      automatic int tp = RACE_TILE_PAIR + slot;
      old_depth = race_depth[n % 2];
      new_depth = race_depth[(n + 1) % 2];
      found = race_pass[slot] == 8'h01 ? "old" : "new";
      race_found[race_pass[slot] == 8'h01 ? 0 : 1]++;
      meta = l2_mem[16'(md_base + tp)];
      expect_meta = race_entry(slot, 4, race_pass[slot] == 8'h01 ? old_depth : new_depth);
      if (meta !== expect_meta) begin
        rows = "";
        if (meta[1:0] == 2'd2 || meta[3:2] == 2'd2) begin
          record = read_record(tp);
          view = meta[1:0] == 2'd2 ? 0 : 1;
          for (int r = 0; r < 16; r++) begin
            sample = record[192 * r + 96 * view +: 24];
            rows = {rows, sample == old_depth ? "O" : sample == new_depth ? "N" : "?"};
          end
          rows = $sformatf(", rows 0 to 15 of view %0d hold %s (O old, N new)", view, rows);
        end
        fail($sformatf("CLEAR_DEPTH 0x%06h to 0x%06h written %0d cycles after slice 0 took tile pair 0x%0h in clear form: metadata after the flush %h, expected %h (plane form at the %s depth that its quad-pair found)%s",
                       old_depth, new_depth, race_delay[slot], tp, meta[127:0], expect_meta[127:0], found, rows));
      end
      l2_mem[16'(md_base + tp)] = race_entry(slot, 15, 24'd0);
    end
  endtask

  task automatic clear_depth_race();
    for (int slot = 0; slot < 16; slot++)
      if (case_uses(RACE_TILE_PAIR + slot))
        fail($sformatf("clear depth race: case %s uses tile pair 0x%0h", case_name, RACE_TILE_PAIR + slot));

    // ZFUNC equal with ZWRITE, the bases of the case, and a fixed L2 latency
    disable_intake();
    zcfg_value = 32'h12;
    clear_value = 32'(race_depth[0]);
    reg_write(REG_ZCFG, zcfg_value);
    reg_write(REG_MD_BASE, md_base);
    reg_write(REG_RAW_BASE, raw_base);
    reg_write(REG_CLEAR_DEPTH, clear_value);
    enable();
    l2_normal();
    latency_min = 8;
    latency_max = 8;
    for (int slot = 0; slot < 16; slot++)
      l2_mem[16'(md_base + RACE_TILE_PAIR + slot)] = race_entry(slot, 15, 24'd0);

    // the first trial, offered at the start, sets the lead for each delay
    for (int number = 0; number <= RACE_SPAN; number++) begin
      automatic int target = RACE_SPAN - number;
      race_trial(number, number == 0 ? 0 : race_lead - target);
      if (number == 0)
        race_lead = race_delay[0];
      else if (race_delay[number % 16] != target)
        fail($sformatf("clear depth race: CLEAR_DEPTH write started %0d cycles after the take, expected %0d, so the crossing did not repeat",
                       race_delay[number % 16], target));
      if (number % 16 == 15 || number == RACE_SPAN) begin
        flush_unit();
        race_verify(number - number % 16, number % 16 + 1);
      end
    end
    $display("clear depth race: CLEAR_DEPTH written 0 to %0d and %0d cycles after the take, %0d tile pairs at the old depth, %0d at the new",
             RACE_SPAN - 1, race_lead, race_found[0], race_found[1]);

    // L2 keeps the tile pairs in clear form for the case's own image
    for (int slot = 0; slot < 16; slot++) begin
      l2_expect[16'(md_base + RACE_TILE_PAIR + slot)] = l2_mem[16'(md_base + RACE_TILE_PAIR + slot)];
      for (int j = 0; j < RAW_WORDS; j++)
        l2_expect[16'(raw_base + RAW_WORDS * (RACE_TILE_PAIR + slot) + j)]
            = l2_mem[16'(raw_base + RAW_WORDS * (RACE_TILE_PAIR + slot) + j)];
    end
    l2_normal();
  endtask

  // Tests

  task automatic test_workload();
    localparam int WINDOW = 2000;
    longint window_start;
    longint counted [SLICES];
    longint total = 0;

    run_phase(0);

    phase_begin(1);
    repeat (64) @(posedge core_clk);
    @(negedge core_clk);
    window_start = cycle;
    for (int s = 0; s < SLICES; s++)
      counted[s] = takes[s];
    $display("FIGURE window_start_ns %0d", longint'($realtime));
    repeat (WINDOW) @(posedge core_clk);
    @(negedge core_clk);
    $display("FIGURE window_end_ns %0d", longint'($realtime));
    for (int s = 0; s < SLICES; s++) begin
      counted[s] = takes[s] - counted[s];
      total += counted[s];
      if (send_index[s] >= send_end[s])
        fail($sformatf("slice %0d ran out of quad-pairs inside the window", s));
      if (counted[s] * 8 < longint'(WINDOW) * lanes * 97 / 100)
        fail($sformatf("slice %0d took %0d quad-pairs in %0d hit-only cycles, expected %0d at %0d lanes", s,
                       counted[s], WINDOW, WINDOW * lanes / 8, lanes));
      $display("slice %0d took %0d quad-pairs in the %0d-cycle window", s, counted[s], WINDOW);
    end
    phase_wait(1);
    phase_finish(1);

    // The bench cannot see LANES inside the design. +lanes states it (8
    // unless given), and the measured rate is checked against it.
    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE qp_per_kcycle %0d", total * 1000 / WINDOW);
  endtask

  task automatic test_forwarding();
    run_all_phases();
  endtask

  task automatic test_remiss();
    wr_stretch = 1'b1;
    wr_low_min = 200;
    wr_low_max = 320;
    wr_high_min = 15;
    wr_high_max = 30;
    run_phase(0, 150000);
    wr_stretch = 1'b0;
    wr_ready_percent = 50;
    phase_begin(1);
    phase_wait(1, 150000);
    l2_normal();
    phase_finish(1);
  endtask

  task automatic check_status(input logic [31:0] expect_status, input string when);
    logic [31:0] status;
    reg_read(REG_STATUS, status);
    if (status !== expect_status)
      fail($sformatf("STATUS %s: expected 0x%0h, seen 0x%0h", when, expect_status, status));
  endtask

  task automatic test_core_reset();
    logic [31:0] rdata;
    logic error;
    logic completed;
    longint reads_before;
    longint steady [SLICES];
    int owed;
    realtime reset_start;

    latency_min = 10;
    latency_max = 40;
    bubble_percent = 15;
    phase_begin(0);
    repeat (1300) @(posedge core_clk);

    // let L2 owe reads, then reset in between two edges
    rsp_hold = 1'b1;
    repeat (150) @(posedge core_clk);
    owed = beat_data.size();
    if (owed == 0)
      fail("no L2 read outstanding when the core reset starts, so the due-beat count is not tested");
    $display("core reset with %0d L2 reads owed and %0d/%0d/%0d/%0d quad-pairs taken", owed,
             send_index[0], send_index[1], send_index[2], send_index[3]);
    #0.31;
    reset_start = $realtime;
    assert_reset(1'b1, 1'b0);

    // STATUS during the reset, and an access that starts while the core is in reset
    #40.0;
    fork
      begin
        reg_read(REG_STATUS, rdata);
        if (rdata[0] !== 1'b1 || rdata[2] !== 1'b1)
          fail($sformatf("STATUS during the core reset: expected bits 0 and 2 set, seen 0x%0h", rdata));
        apb_access(1'b1, REG_ZCFG, zcfg_value ^ 32'h7, 4'hF, rdata, error, completed);
        if (!completed || !error)
          fail("ZCFG write that starts while the core is in reset did not end with apb_pslverr");
      end
      #80.0;
    join

    // The new phase is offered while the reset is still asserted, so the
    // offer stands in the first cycle after the reset ends.
    software_writes(1);
    @(negedge core_clk);
    for (int s = 0; s < SLICES; s++) begin
      send_index[s] = phase_start(1, s);
      result_index[s] = phase_start(1, s);
      send_end[s] = phase_end(1, s);
      offer_on[s] = 1'b1;
    end
    repeat (3) @(posedge core_clk);
    #0.2;
    release_reset();
    $display("core reset held for %0.1f ns", $realtime - reset_start);

    // APB access in the first apb_pclk cycle after the reset ends
    apb_access(1'b0, REG_ZCFG, '0, 4'h0, rdata, error, completed);
    if (!completed)
      fail("ZCFG read in the first cycle after the core reset did not complete");
    else if (!error && rdata !== zcfg_value)
      fail($sformatf("ZCFG read after the core reset: expected 0x%0h, seen 0x%0h", zcfg_value, rdata));

    wait_core_running();
    check_status(32'h4, "after the core reset with L2 reads owed");
    reg_check(REG_CTRL, 32'h0);
    check_config();
    repeat (200) @(posedge core_clk);

    // software sets only ENABLE, and the owed beats come after the first new request
    reads_before = reads_taken;
    enable();
    while (reads_taken == reads_before)
      @(posedge core_clk);
    repeat (30) @(posedge core_clk);
    rsp_hold = 1'b0;
    bubble_percent = 0;

    phase_wait(1);
    check_status(32'h0, "after the owed beats were taken");
    phase_finish(1);

    // A second core reset at a random point in steady hits on all four
    // ports, so that every depth pipeline is full when it comes. The last
    // result before it must stay on res_data.
    phase_begin(2);
    for (int s = 0; s < SLICES; s++)
      while (send_index[s] < phase_start(2, s) + 64)
        @(posedge core_clk);
    repeat (pick(0, 300)) @(posedge core_clk);
    for (int s = 0; s < SLICES; s++)
      steady[s] = takes[s];
    repeat (32) @(posedge core_clk);
    #(real'(pick(1, 900)) / 1000.0);
    for (int s = 0; s < SLICES; s++) begin
      steady[s] = takes[s] - steady[s];
      if (steady[s] < 32 * lanes / 8 - 1 || send_index[s] >= send_end[s])
        fail($sformatf("slice %0d took %0d quad-pairs in the 32 cycles before the second core reset, so the reset does not meet steady hits",
                       s, steady[s]));
    end
    $display("second core reset at cycle %0d with %0d/%0d/%0d/%0d quad-pairs taken", cycle,
             send_index[0] - phase_start(2, 0), send_index[1] - phase_start(2, 1),
             send_index[2] - phase_start(2, 2), send_index[3] - phase_start(2, 3));
    pulse_reset(1'b1, 1'b0, RESET_MIN_NS);
    repeat (4) @(posedge apb_pclk);
    wait_core_running();
    reg_check(REG_CTRL, 32'h0);
    repeat (100) @(posedge core_clk);
  endtask

  logic [11:0] copy_reg [4] = '{REG_ZCFG, REG_CLEAR_DEPTH, REG_MD_BASE, REG_RAW_BASE};
  logic [31:0] copy_mask [4] = '{32'h0000_0017, 32'h00FF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
  logic [31:0] copy_value [4];

  task automatic test_registers();
    logic [31:0] rdata;
    logic error;
    logic completed;
    logic [11:0] unlisted [6] = '{12'h018, 12'h01C, 12'h100, 12'hFFC, 12'h006, 12'h00D};

    // unlisted offsets end with an error and change nothing
    foreach (unlisted[i]) begin
      apb_access(1'b1, unlisted[i], 32'hFFFF_FFFF, 4'hF, rdata, error, completed);
      if (!error)
        fail($sformatf("APB write to unlisted offset 0x%03h ended without apb_pslverr", unlisted[i]));
      apb_access(1'b0, unlisted[i], '0, 4'h0, rdata, error, completed);
      if (!error)
        fail($sformatf("APB read of unlisted offset 0x%03h ended without apb_pslverr", unlisted[i]));
    end
    check_config();
    reg_check(REG_CTRL, 32'h1);

    // unused bits read as zero
    reg_write(REG_ZCFG, 32'hFFFF_FFFF);
    reg_check(REG_ZCFG, 32'h0000_0017);
    reg_write(REG_CLEAR_DEPTH, 32'hFFFF_FFFF);
    reg_check(REG_CLEAR_DEPTH, 32'h00FF_FFFF);
    reg_write(REG_CTRL, 32'hFFFF_FEFF);
    reg_check(REG_CTRL, 32'h0000_0001);
    reg_check(REG_STATUS, 32'h0);

    // every strobe pattern on every core copy, reading all four back each time
    for (int r = 0; r < 4; r++) begin
      copy_value[r] = 32'h5A5A_5A5A & copy_mask[r];
      reg_write(copy_reg[r], copy_value[r]);
    end
    for (int strobe = 0; strobe < 16; strobe++) begin
      for (int r = 0; r < 4; r++) begin
        automatic logic [31:0] data = {pick(0, 65535), pick(0, 65535)};
        apb_access(1'b1, copy_reg[r], data, 4'(strobe), rdata, error, completed);
        if (error)
          fail($sformatf("APB write to 0x%03h with strobes %b ended with apb_pslverr", copy_reg[r], 4'(strobe)));
        for (int i = 0; i < 4; i++)
          if (strobe[i])
            copy_value[r][8*i +: 8] = data[8*i +: 8];
        copy_value[r] &= copy_mask[r];
        for (int other = 0; other < 4; other++)
          reg_check(copy_reg[other], copy_value[other]);
      end
    end
  endtask

  // STATUS read with apb_psel raised just after apb_pclk edge 1 + delay,
  // counted from the call, and apb_penable just after the next edge
  task automatic status_read_placed(input int delay, output logic [31:0] rdata, output logic error,
                                    output logic completed);
    rdata = '0;
    error = 1'b0;
    completed = 1'b0;
    repeat (delay + 1) @(posedge apb_pclk);
    apb_psel <= 1'b1;
    apb_pwrite <= 1'b0;
    apb_paddr <= REG_STATUS;
    apb_pwdata <= 32'hFFFF_FFFF;
    apb_pstrb <= 4'h0;
    @(posedge apb_pclk);
    apb_penable <= 1'b1;
    for (int waited = 0; waited < 8 && !completed; waited++) begin
      @(posedge apb_pclk);
      if (apb_pready) begin
        rdata = apb_prdata;
        error = apb_pslverr;
        completed = 1'b1;
      end
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // STATUS before an APB reset alone and at the first and second access
  // after it, one reset for each
  task automatic status_across_apb_reset(input logic [31:0] expect_status, input string when);
    logic [31:0] rdata;
    logic error;
    logic completed;
    string place;

    check_status(expect_status, $sformatf("before the APB reset alone %s", when));
    for (int delay = 0; delay < 2; delay++) begin
      // The reset starts and ends 2.5 ns after an apb_pclk edge, so that
      // apb_presetn never moves on an edge and edge 1 is the next one.
      @(posedge apb_pclk);
      #2.5;
      pulse_reset(1'b0, 1'b1, RESET_MIN_NS);
      status_read_placed(delay, rdata, error, completed);
      place = delay == 0 ? "first" : "second";
      if (!completed)
        fail($sformatf("STATUS read at the %s access after the APB reset alone %s got no apb_pready", place, when));
      else if (error)
        fail($sformatf("STATUS read at the %s access after the APB reset alone %s ended with apb_pslverr", place,
                       when));
      else if (rdata !== expect_status)
        fail($sformatf("STATUS at the %s access after the APB reset alone %s: expected 0x%0h, seen 0x%0h", place,
                       when, expect_status, rdata));
    end
  endtask

  task automatic test_apb_reset();
    logic [31:0] rdata;
    logic error;
    logic completed;
    int owed;
    longint started;

    l2_normal();
    rd_ready_percent = 80;
    rsp_gap_percent = 20;
    wr_ready_percent = 60;
    phase_begin(0);
    repeat (900) @(posedge core_clk);
    #0.17;
    assert_reset(1'b0, 1'b1);
    #60.0;
    release_reset();
    apb_access(1'b0, REG_ZCFG, '0, 4'h0, rdata, error, completed);
    if (!completed || error)
      fail($sformatf("ZCFG read in the first cycle after the APB reset: completed %b, apb_pslverr %b", completed, error));
    else if (rdata !== zcfg_value)
      fail($sformatf("ZCFG read after the APB reset: expected 0x%0h, seen 0x%0h", zcfg_value, rdata));
    check_config();
    reg_check(REG_CTRL, 32'h1);
    phase_wait(0, 150000);
    l2_normal();
    phase_finish(0);

    test_registers();
    clear_depth_race();

    phase_begin(1);

    // STATUS across APB resets with L2 reads owed. L2 holds its answers once
    // a raw record is being read, since a metadata read alone stalls the
    // slices with one or two beats owed.
    started = cycle;
    while (beat_data.size() < RAW_WORDS && cycle - started < 20000)
      @(posedge core_clk);
    rsp_hold = 1'b1;
    repeat (150) @(posedge core_clk);
    owed = beat_data.size();
    if (owed == 0)
      fail("no L2 read outstanding at the APB resets, so STATUS[2] is not tested");
    $display("APB resets alone with %0d L2 reads owed", owed);
    status_across_apb_reset(32'h4, "with L2 reads owed");

    // And with a flush waiting on L2. The flush drops every tile pair and
    // keeps the victim pointer, so the raw reads of phase 1 no longer match
    // the case's count, which is left out.
    raw_reads_counted = 1'b0;
    wr_hold = 1'b1;
    reg_write(REG_CTRL, 32'h101);
    repeat (4) @(posedge apb_pclk);
    status_across_apb_reset(32'h6, "with L2 reads owed and a flush waiting");

    // L2 answers and takes writes, and the flush ends
    rsp_hold = 1'b0;
    wr_hold = 1'b0;
    started = cycle;
    do
      reg_read(REG_CTRL, rdata);
    while (rdata[8] === 1'b1 && cycle - started < 80000);
    if (rdata !== 32'h1)
      fail($sformatf("CTRL reads 0x%0h after the flush held across the APB resets, expected 0x1", rdata));
    $display("flush held across the APB resets ended %0d cycles after L2 let go", cycle - started);

    phase_wait(1);
    raw_reads_counted = 1'b1;
    phase_finish(1);
  endtask

  // One write of a core copy with a reset starting at a given delay after the
  // access starts. The copy must hold either value in full afterwards.
  task automatic sweep_point(input int kind, input logic [11:0] addr, input logic [31:0] old_value,
                             input real delay_ns, output logic [31:0] now_value);
    logic [31:0] rdata;
    logic [31:0] new_value;
    logic error;
    logic completed;
    realtime reset_at;
    realtime done_at;
    logic [31:0] mask;

    mask = addr == REG_CLEAR_DEPTH ? 32'h00FF_FFFF : addr == REG_ZCFG ? 32'h0000_0017 : 32'hFFFF_FFFF;
    new_value = ~old_value & mask;
    reset_at = 0;
    // Both branches meet at one apb_pclk edge, and the access sets
    // apb_psel on the edge after it, 10 ns later.
    @(posedge apb_pclk);
    fork
      begin
        apb_access(1'b1, addr, new_value, 4'hF, rdata, error, completed);
        done_at = $realtime;
      end
      begin
        #(10.0 + delay_ns);
        reset_at = $realtime;
        pulse_reset(kind != 1, kind != 0, RESET_MIN_NS);
      end
    join
    repeat (4) @(posedge apb_pclk);
    wait_core_running();
    reg_read(addr, now_value);

    if (now_value !== old_value && now_value !== new_value)
      fail($sformatf("reset %0d at %0.2f ns into a write of 0x%03h left 0x%08h, neither the old 0x%08h nor the new 0x%08h",
                     kind, delay_ns, addr, now_value, old_value, new_value));
    if (completed && !error && now_value !== new_value)
      fail($sformatf("write of 0x%03h completed without error before a reset %0d but did not take effect", addr, kind));
    if (kind == 0 && completed && !error && done_at > reset_at + 45.0)
      fail($sformatf("write of 0x%03h completed without error %0.1f ns after the core reset started", addr,
                     done_at - reset_at));
    if (kind == 0 && !completed)
      fail($sformatf("write of 0x%03h pending at a core reset did not end", addr));
  endtask

  task automatic test_reset_sweep();
    logic [31:0] value;
    logic [31:0] rdata;
    logic error;
    logic completed;
    realtime started;
    real duration;
    int points = 0;
    int owed;
    longint reads_before;
    longint started_cycle;
    logic [11:0] swept [3] = '{REG_MD_BASE, REG_RAW_BASE, REG_CLEAR_DEPTH};

    // APB reset alone in traffic
    l2_congested();
    wr_stretch = 1'b0;
    wr_ready_percent = 70;
    phase_begin(0);
    repeat (pick(200, 900)) @(posedge core_clk);
    #(real'(pick(1, 900)) / 1000.0);
    pulse_reset(1'b0, 1'b1, RESET_MIN_NS);
    phase_wait(0);
    l2_normal();
    phase_finish(0);

    // core reset alone in traffic
    l2_congested();
    wr_stretch = 1'b0;
    wr_ready_percent = 70;
    phase_begin(1);
    repeat (pick(200, 900)) @(posedge core_clk);
    #(real'(pick(1, 900)) / 1000.0);
    pulse_reset(1'b1, 1'b0, RESET_MIN_NS);
    repeat (4) @(posedge apb_pclk);
    wait_core_running();
    check_config();

    // core reset with L2 reads owed, then L2's read channel is reset, which
    // drops them, and the power-on reset must clear the unit's count of them
    phase_begin(2);
    repeat (pick(200, 900)) @(posedge core_clk);
    rsp_hold = 1'b1;
    repeat (100) @(posedge core_clk);
    if (beat_data.size() == 0)
      fail("no L2 read outstanding when the core reset starts");
    $display("core reset with %0d L2 reads owed, then a power-on reset", beat_data.size());
    #(real'(pick(1, 900)) / 1000.0);
    pulse_reset(1'b1, 1'b0, RESET_MIN_NS);
    repeat (4) @(posedge apb_pclk);
    wait_core_running();
    check_status(32'h4, "after the core reset with L2 reads owed");
    rd_hold = 1'b1;
    beat_data.delete();
    beat_due.delete();
    repeat (pick(1, 20)) @(posedge core_clk);
    #(real'(pick(1, 900)) / 1000.0);
    por_n = 1'b0;
    pulse_reset(1'b1, 1'b1, RESET_MIN_NS);
    l2_normal();
    repeat (4) @(posedge apb_pclk);
    wait_core_running();
    check_status(32'h0, "after the power-on reset");

    // an access whose setup and access phases both fall inside a core reset
    reg_write(REG_ZCFG, zcfg_value);
    @(posedge apb_pclk);
    #0.5;
    fork
      pulse_reset(1'b1, 1'b0, RESET_MIN_NS);
      begin
        repeat (3) @(posedge apb_pclk);
        apb_access(1'b1, REG_ZCFG, zcfg_value ^ 32'h3, 4'hF, rdata, error, completed);
        if (!completed || !error)
          fail("ZCFG write that starts 40 ns into a core reset did not end with apb_pslverr");
      end
    join
    repeat (4) @(posedge apb_pclk);
    wait_core_running();
    reg_check(REG_ZCFG, zcfg_value);

    // measure one undisturbed write, then sweep the reset start over it
    reg_write(REG_MD_BASE, 32'h5A5A_A5A5);
    started = $realtime;
    reg_write(REG_MD_BASE, 32'hA5A5_5A5A);
    duration = $realtime - started;
    $display("register write takes %0.1f ns", duration);
    value = 32'hA5A5_5A5A;
    for (int kind = 0; kind < 3; kind++) begin
      for (real delay = -10.0; delay < duration + 10.0; delay += period_ns) begin
        automatic logic [11:0] addr = swept[points % 3];
        reg_read(addr, value);
        sweep_point(kind, addr, value, delay, value);
        points++;
      end
    end
    $display("reset sweep: %0d points", points);

    // Both resets together in traffic while L2 owes reads, with por_n high.
    // L2 answers them all afterwards, some before software sets the unit up
    // again and the rest after its first new request, and the unit must drop
    // every one.
    phase_begin(3);
    repeat (pick(200, 900)) @(posedge core_clk);
    rsp_hold = 1'b1;
    repeat (100) @(posedge core_clk);
    owed = beat_data.size();
    if (owed == 0)
      fail("no L2 read outstanding when both resets start");
    $display("core and APB resets together with %0d L2 reads owed, which L2 answers after them", owed);
    #(real'(pick(1, 900)) / 1000.0);
    pulse_reset(1'b1, 1'b1, RESET_MIN_NS);
    repeat (4) @(posedge apb_pclk);
    wait_core_running();
    check_status(32'h4, "after both resets with L2 reads owed");
    repeat (pick(1, 60)) @(posedge core_clk);

    rsp_allowed = owed / 2;
    while (beat_data.size() > owed - owed / 2)
      @(posedge core_clk);
    reads_before = reads_taken;
    phase_begin(4);
    started_cycle = cycle;
    while (reads_taken == reads_before && cycle - started_cycle < 2000)
      @(posedge core_clk);
    if (reads_taken == reads_before)
      fail("no L2 read request in 2000 cycles of traffic after both resets");
    repeat (pick(1, 40)) @(posedge core_clk);
    rsp_hold = 1'b0;
    rsp_allowed = 0;
    phase_wait(4);
    check_status(32'h0, "after L2 answered the reads owed at both resets");
    phase_finish(4);
  endtask

  task automatic test_raw_miss();
    longint first_take [SLICES];
    longint counted [SLICES];

    run_phase(0);
    phase_begin(1);
    for (int s = 0; s < SLICES; s++)
      first_take[s] = takes[s];
    phase_wait(1);
    for (int s = 1; s < SLICES; s++) begin
      counted[s] = takes[s] - first_take[s];
      $display("slice %0d: %0d hits, longest stall %0d cycles", s, counted[s], longest_stall[s]);
      if (longest_stall[s] > 4)
        fail($sformatf("hit-only slice %0d stalled for %0d cycles while slice 0 took raw misses", s,
                       longest_stall[s]));
    end
    $display("slice 0: longest stall %0d cycles over its raw misses", longest_stall[0]);
    if (longest_stall[0] > 3000)
      fail($sformatf("slice 0 stalled for %0d cycles on a raw miss", longest_stall[0]));
    phase_finish(1);
  endtask

  task automatic test_backpressure();
    l2_congested();
    bubble_percent = 20;
    hold_budget = '{12, 12};
    phase_begin(0);
    phase_wait(0, 250000);
    hold_budget = '{0, 0};
    $display("word 11 of a raw victim held for %0d cycles: %0d rounds in the west half, %0d in the east",
             hold_cycles, hold_rounds[0], hold_rounds[1]);
    for (int half = 0; half < 2; half++)
      if (hold_rounds[half] < 8)
        fail($sformatf("only %0d raw evictions of slices %0d and %0d had word 11 held, expected at least 8",
                       hold_rounds[half], 2 * half, 2 * half + 1));
    wr_stretch = 1'b0;
    wr_ready_percent = 50;
    phase_finish(0);
  endtask

  task automatic test_lookup();
    longint latency;
    longint shortest = 1000000;
    longint longest = 0;
    int singles = 0;

    l2_normal();
    latency_min = 8;
    latency_max = 8;
    for (int phase = 0; phase < 2; phase++) begin
      if (phase_word(phase, 0) & FLAG_CONFIG)
        write_config(phase);
      if (!enabled)
        enable();
      @(negedge core_clk);
      raw_reads = 0;
      for (int s = 0; s < SLICES; s++) begin
        for (int index = phase_start(phase, s); index < phase_end(phase, s); index++) begin
          @(negedge core_clk);
          send_index[s] = index;
          result_index[s] = index;
          send_end[s] = index + 1;
          offer_on[s] = 1'b1;
          while (result_index[s] <= index && cycle < watchdog_cycles)
            @(posedge core_clk);
          latency = last_result_cycle[s] - last_take_cycle[s];
          shortest = latency < shortest ? latency : shortest;
          longest = latency > longest ? latency : longest;
          singles++;
          repeat (12) @(posedge core_clk);
        end
        @(negedge core_clk);
        offer_on[s] = 1'b0;
      end
      check_reads(phase);
    end
    $display("single quad-pairs: %0d, take to result %0d to %0d cycles", singles, shortest, longest);
    phase_finish(1);

    for (int phase = 2; phase < int'(head[0]); phase++) begin
      if (phase_word(phase, 0) & FLAG_CONTEND)
        contend(phase);
      else
        run_phase(phase);
    end
  endtask

  task automatic test_frame();
    run_phase(0);
    phase_begin(1);
    phase_wait(1);

    // flush with ENABLE clear, and a second FLUSH write while it runs
    flush_and_compare(1, 1'b0, 1'b1);
    run_phase(2);

    flush_window();
  endtask

  task automatic test_random();
    for (int phase = 0; phase < int'(head[0]); phase++) begin
      case (pick(0, 3))
        0: l2_normal();
        1: l2_congested();
        2: begin
          l2_normal();
          rd_ready_percent = 70;
          rsp_gap_percent = 20;
          latency_max = 30;
          wr_ready_percent = 60;
        end
        default: begin
          l2_congested();
          wr_stretch = 1'b0;
          wr_ready_percent = 30;
        end
      endcase
      bubble_percent = pick(0, 3) == 0 ? 30 : 0;
      phase_begin(phase);

      // a flush or an intake stop while the phase runs
      if (phase == 2 || phase == 5) begin
        repeat (pick(100, 600)) @(posedge core_clk);
        flush_unit();
      end
      if (phase == 3 || phase == 6) begin
        repeat (pick(100, 600)) @(posedge core_clk);
        disable_intake();
        repeat (300) @(posedge core_clk);
        enable();
      end
      phase_wait(phase, 120000);
      l2_normal();
      phase_finish(phase);
    end
  endtask

  // Main sequence

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("lanes=%d", lanes))
      lanes = 8;
    if (lanes != 4 && lanes != 8) begin
      fail($sformatf("+lanes=%0d, the slice is built with 4 or 8 lanes", lanes));
      finish_run();
    end
    sequence_random = xorshift(32'h9E37_79B9 ^ seed);
    l2_random = xorshift(32'h0BAD_5EED ^ (seed << 8));
    north_random = xorshift(32'h0C0F_FEE1 ^ (seed << 16));
    for (int t = 0; t < TILE_PAIRS; t++)
      raw_progress[t] = '0;

    case_name = test_name;
    case (test_name)
      "workload": watchdog_cycles = 60000;
      "forwarding": watchdog_cycles = 60000;
      "remiss": watchdog_cycles = 200000;
      "core_reset": watchdog_cycles = 60000;
      "apb_reset": watchdog_cycles = 200000;
      "reset_sweep": watchdog_cycles = 200000;
      "raw_miss": watchdog_cycles = 40000;
      "backpressure": watchdog_cycles = 300000;
      "lookup": watchdog_cycles = 60000;
      "frame": watchdog_cycles = 40000;
      "random": watchdog_cycles = 200000;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
    // With four lanes every hit takes two cycles, so the runs may take
    // twice as long.
    watchdog_cycles = watchdog_cycles * 8 / lanes;
    if ($value$plusargs("watchdog=%d", watchdog_cycles))
      $display("watchdog set to %0d cycles", watchdog_cycles);
    $display("test %s, seed %0d, core_clk %0.4f ns, %0d lanes", test_name, seed, period_ns, lanes);

    load_case();
    power_on();
    case (test_name)
      "workload": test_workload();
      "forwarding": test_forwarding();
      "remiss": test_remiss();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "reset_sweep": test_reset_sweep();
      "raw_miss": test_raw_miss();
      "backpressure": test_backpressure();
      "lookup": test_lookup();
      "frame": test_frame();
      "random": test_random();
      default: ;
    endcase
    $display("%0d cycles, %0d L2 reads, %0d L2 writes, at most %0d reads outstanding", cycle, reads_taken,
             writes_taken, max_outstanding);
    finish_run();
  end

endmodule

// APB4 registers. The registers live in core_clk. Every access to CTRL to
// RAW_BASE is carried to the core by a four-phase request and acknowledge
// handshake over held address and data, and the read value comes back the same
// way. STATUS is answered on the APB side from synchronized copies.
module zrop_apb_regs (
  // APB side
  input  logic        apb_pclk,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        core_reset_seen_n,

  // core side
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        flush_busy,
  input  logic        reads_due,
  output logic        enable,
  output logic        flush_start,
  output logic [2:0]  zfunc,
  output logic        zwrite,
  output logic [23:0] clear_depth,
  output logic [31:0] md_base,
  output logic [31:0] raw_base
);

  // Register offsets
  localparam logic [11:0] OFFSET_CTRL        = 12'h000;
  localparam logic [11:0] OFFSET_ZCFG        = 12'h004;
  localparam logic [11:0] OFFSET_CLEAR_DEPTH = 12'h008;
  localparam logic [11:0] OFFSET_MD_BASE     = 12'h00c;
  localparam logic [11:0] OFFSET_RAW_BASE    = 12'h010;
  localparam logic [11:0] OFFSET_STATUS      = 12'h014;

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_WAIT,
    APB_DONE,
    APB_RELEASE
  } apb_state_t;

  apb_state_t  apb_state;
  logic        request;
  logic        acknowledge_apb;
  logic [2:0]  hold_select;
  logic        hold_write;
  logic [31:0] hold_data;
  logic [3:0]  hold_strobe;
  logic [1:0]  status_core;
  logic [1:0]  status_sync;
  logic        access;
  logic        listed;
  logic        crossing;
  logic [2:0]  select;
  logic [31:0] status;
  logic        core_running;

  logic        request_core;
  logic        acknowledge;
  logic        request_seen_low;
  logic [31:0] read_data;

  // Decode
  assign access = apb_psel && apb_penable;

  always_comb begin
    select = 3'd0;
    listed = 1'b1;
    case (apb_paddr)
      OFFSET_CTRL:        select = 3'd0;
      OFFSET_ZCFG:        select = 3'd1;
      OFFSET_CLEAR_DEPTH: select = 3'd2;
      OFFSET_MD_BASE:     select = 3'd3;
      OFFSET_RAW_BASE:    select = 3'd4;
      OFFSET_STATUS:      select = 3'd5;
      default:            listed = 1'b0;
    endcase
  end

  assign crossing = listed && (select != 3'd5);
  assign status   = {29'd0, status_sync[1], status_sync[0], !core_running};

  // core_reset_seen_n is cleared asynchronously by the core reset, so it
  // passes a synchronizer before any other flop reads it. The synchronizer
  // has no reset, so that it shows the core's state in the first cycle
  // after an APB reset.
  zrop_sync #(
    .WIDTH (1)
  ) u_core_running_sync (
    .clk   (apb_pclk),
    .rst_n (1'b1),
    .d     (core_reset_seen_n),
    .q     (core_running)
  );

  // The status bits leave core_clk from a register of their own, so that each
  // synchronizer stage sees one flop and no logic of several core registers.
  // It has no reset: reads-due outlasts the core and APB resets (only the
  // power-on reset clears it), and STATUS shows it during a reset.
  always_ff @(posedge core_clk) begin
    status_core <= {reads_due, flush_busy};
  end

  // The APB side's copies of core state (the status bits and the core's
  // acknowledge) have no reset either, so that an APB reset alone leaves them
  // showing the core from the first cycle after it. The acknowledge copy
  // cannot end a new access early: the APB reset holds request low for at
  // least two apb_pclk edges, the core drops acknowledge within four core_clk
  // cycles of request falling (under 5 ns), and an access taken at the
  // first edge after the reset reads the copy one edge later, 20 ns or more
  // after request fell.
  zrop_sync #(
    .WIDTH (2)
  ) u_status_sync (
    .clk   (apb_pclk),
    .rst_n (1'b1),
    .d     (status_core),
    .q     (status_sync)
  );

  zrop_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk   (apb_pclk),
    .rst_n (1'b1),
    .d     (acknowledge),
    .q     (acknowledge_apb)
  );

  // APB transfer
  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      apb_state   <= APB_IDLE;
      request     <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      case (apb_state)
        APB_IDLE: begin
          if (access) begin
            if (crossing && core_running) begin
              request   <= 1'b1;
              apb_state <= APB_WAIT;
            end else begin
              apb_pready  <= 1'b1;
              apb_pslverr <= !listed || crossing;
              apb_state   <= APB_DONE;
            end
          end
        end
        APB_WAIT: begin
          if (!core_running) begin
            request     <= 1'b0;
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_state   <= APB_DONE;
          end else if (acknowledge_apb) begin
            request    <= 1'b0;
            apb_pready <= 1'b1;
            apb_state  <= APB_DONE;
          end
        end
        APB_DONE: begin
          apb_state <= APB_RELEASE;
        end
        default: begin
          if (!acknowledge_apb) begin
            apb_state <= APB_IDLE;
          end
        end
      endcase
    end
  end

  // Held transfer and read data, without reset so that an APB reset cannot
  // change a transfer that the core may be taking
  always_ff @(posedge apb_pclk) begin
    if (apb_state == APB_IDLE && access && crossing) begin
      hold_select <= select;
      hold_write  <= apb_pwrite;
      hold_data   <= apb_pwdata;
      hold_strobe <= apb_pstrb;
    end
    if (apb_state == APB_IDLE && access && !crossing) begin
      apb_prdata <= (listed && !apb_pwrite) ? status : 32'd0;
    end else if (apb_state == APB_WAIT && acknowledge_apb) begin
      apb_prdata <= read_data;
    end
  end

  // Core side of the handshake. After its own reset the core waits to see the
  // request low once, so a request from before the reset is never taken.
  zrop_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_core)
  );

  logic take;

  assign take = request_core && request_seen_low && !acknowledge;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      acknowledge      <= 1'b0;
      request_seen_low <= 1'b0;
      enable           <= 1'b0;
      flush_start      <= 1'b0;
    end else begin
      if (!request_core) begin
        request_seen_low <= 1'b1;
        acknowledge      <= 1'b0;
      end else if (take) begin
        acknowledge <= 1'b1;
      end
      flush_start <= take && hold_write && hold_select == 3'd0 && hold_strobe[1] && hold_data[8];
      if (take && hold_write && hold_select == 3'd0 && hold_strobe[0]) begin
        enable <= hold_data[0];
      end
    end
  end

  // Configuration copies, kept through every reset
  always_ff @(posedge core_clk) begin
    if (take && hold_write) begin
      case (hold_select)
        3'd1: begin
          if (hold_strobe[0]) begin
            zfunc  <= hold_data[2:0];
            zwrite <= hold_data[4];
          end
        end
        3'd2: begin
          for (int i = 0; i < 3; i++) begin
            if (hold_strobe[i]) begin
              clear_depth[8*i +: 8] <= hold_data[8*i +: 8];
            end
          end
        end
        3'd3: begin
          for (int i = 0; i < 4; i++) begin
            if (hold_strobe[i]) begin
              md_base[8*i +: 8] <= hold_data[8*i +: 8];
            end
          end
        end
        3'd4: begin
          for (int i = 0; i < 4; i++) begin
            if (hold_strobe[i]) begin
              raw_base[8*i +: 8] <= hold_data[8*i +: 8];
            end
          end
        end
        default: ;
      endcase
    end
  end

  // Read value
  always_ff @(posedge core_clk) begin
    if (take) begin
      case (hold_select)
        3'd0:    read_data <= {23'd0, flush_busy, 7'd0, enable};
        3'd1:    read_data <= {27'd0, zwrite, 1'b0, zfunc};
        3'd2:    read_data <= {8'd0, clear_depth};
        3'd3:    read_data <= md_base;
        default: read_data <= raw_base;
      endcase
    end
  end

endmodule

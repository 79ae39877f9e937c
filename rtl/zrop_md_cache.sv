// Metadata cache: four banks selected by tp_addr[1:0], and the flush sequence.
// A flush raises the request to slice 0, waits for slice 3 to report that every
// slice has written back its tile pairs, lets every bank write back and
// invalidate its entries, and ends once the L2 arbiter holds no write.
module zrop_md_cache (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [31:0]          md_base,

  // crossbar side
  input  logic [3:0]           req_valid,
  input  logic [3:0][7:0]      req_index,
  input  logic [3:0]           req_write,
  input  logic [3:0][11:0]     req_tag,
  input  logic [3:0][115:0]    req_entry,
  output logic [3:0]           ready,
  output logic [3:0]           rsp_valid,
  output logic [3:0][127:0]    rsp_data,

  // L2 arbiter side
  output logic [3:0]           wb_valid,
  input  logic [3:0]           wb_ready,
  output logic [3:0][31:0]     wb_addr,
  output logic [3:0][127:0]    wb_data,
  output logic [3:0]           rd_valid,
  input  logic [3:0]           rd_ready,
  output logic [3:0][31:0]     rd_addr,
  input  logic [3:0]           word_valid,
  input  logic [115:0]         word_data,

  // flush
  input  logic                 flush_start,
  input  logic                 flush_back,
  input  logic                 writes_idle,
  output logic                 flush_request,
  output logic                 flush_busy
);

  typedef enum logic [2:0] {
    FLUSH_IDLE,
    FLUSH_SLICES,
    FLUSH_WALK,
    FLUSH_DRAIN,
    FLUSH_RELEASE
  } flush_state_t;

  flush_state_t flush_state;
  logic         start_pending;
  logic [3:0]   bank_done;

  // Banks
  for (genvar b = 0; b < 4; b++) begin : gen_bank
    zrop_md_bank #(
      .BANK (2'(b))
    ) u_bank (
      .clk        (clk),
      .rst_n      (rst_n),
      .md_base    (md_base),
      .req_valid  (req_valid[b]),
      .req_index  (req_index[b]),
      .req_write  (req_write[b]),
      .req_tag    (req_tag[b]),
      .req_entry  (req_entry[b]),
      .ready      (ready[b]),
      .rsp_valid  (rsp_valid[b]),
      .rsp_data   (rsp_data[b]),
      .wb_valid   (wb_valid[b]),
      .wb_ready   (wb_ready[b]),
      .wb_addr    (wb_addr[b]),
      .wb_data    (wb_data[b]),
      .rd_valid   (rd_valid[b]),
      .rd_ready   (rd_ready[b]),
      .rd_addr    (rd_addr[b]),
      .word_valid (word_valid[b]),
      .word_data  (word_data),
      .flush_walk (flush_state == FLUSH_WALK),
      .flush_done (bank_done[b])
    );
  end

  // Flush sequence. A start that arrives while the slices still leave the
  // previous flush is kept and begins once slice 3 has dropped its status.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_state   <= FLUSH_IDLE;
      start_pending <= 1'b0;
    end else begin
      if (flush_start && (flush_state == FLUSH_IDLE || flush_state == FLUSH_RELEASE)) begin
        start_pending <= 1'b1;
      end else if (flush_state == FLUSH_IDLE && start_pending) begin
        start_pending <= 1'b0;
      end
      case (flush_state)
        FLUSH_IDLE: begin
          if (start_pending) begin
            flush_state <= FLUSH_SLICES;
          end
        end
        FLUSH_SLICES: begin
          if (flush_back) begin
            flush_state <= FLUSH_WALK;
          end
        end
        FLUSH_WALK: begin
          if (&bank_done) begin
            flush_state <= FLUSH_DRAIN;
          end
        end
        FLUSH_DRAIN: begin
          if (writes_idle) begin
            flush_state <= FLUSH_RELEASE;
          end
        end
        FLUSH_RELEASE: begin
          if (!flush_back) begin
            flush_state <= FLUSH_IDLE;
          end
        end
        default: flush_state <= FLUSH_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_request <= 1'b0;
    end else begin
      flush_request <= (flush_state == FLUSH_IDLE && start_pending) ||
                       flush_state == FLUSH_SLICES || flush_state == FLUSH_WALK ||
                       (flush_state == FLUSH_DRAIN && !writes_idle);
    end
  end

  assign flush_busy = start_pending || flush_state == FLUSH_SLICES ||
                      flush_state == FLUSH_WALK || flush_state == FLUSH_DRAIN;

endmodule

// Tile store of the slice. Two banks of three 128x64 register files hold the
// 16 slots, bank slot[3] and row {slot[2:0], quad}. The depth pipeline shares
// the read port with the compressor and the write port with the decompressor.
// Miss service runs only on a drained pipeline, so the arbitration is a
// plain select and the assertions check that the users never meet. Each bank
// selects its own write port from the decompressor's strobe for that bank,
// so that the select of 192 data bits stays beside the bank's macros.
module zrop_tile_store (
  input  logic         clk,
  input  logic         rst_n,

  // depth pipeline
  input  logic         pipe_read,
  input  logic [7:0]   pipe_read_row,
  input  logic         pipe_write,
  input  logic [7:0]   pipe_write_row,
  input  logic [191:0] pipe_write_data,

  // miss service
  input  logic         comp_read,
  input  logic [7:0]   comp_read_row,
  input  logic         decomp_write,
  input  logic [1:0]   decomp_write_bank,
  input  logic [7:0]   decomp_write_row,
  input  logic [191:0] decomp_write_data,

  // read data, held by the macros until the next read
  output logic [191:0] read_data
);

  logic         read_enable;
  logic [7:0]   read_address;
  logic         write_enable;
  logic [7:0]   write_address;

  // port select
  assign read_enable   = pipe_read || comp_read;
  assign read_address  = comp_read ? comp_read_row : pipe_read_row;
  assign write_enable  = pipe_write || decomp_write;
  assign write_address = decomp_write ? decomp_write_row : pipe_write_row;

  // banks
  logic [191:0] bank_data [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    // The 192-bit write select once for each bank: with one select for both,
    // its strobe fanned out over both macro groups, 170 um apart, and missed
    // setup by 7.6 ps into a register file's write data (run S9).
    logic         bank_write;
    logic [6:0]   bank_write_row;
    logic [191:0] bank_write_data;

    assign bank_write      = (pipe_write && pipe_write_row[7] == 1'(b)) || decomp_write_bank[b];
    assign bank_write_row  = decomp_write_bank[b] ? decomp_write_row[6:0] : pipe_write_row[6:0];
    assign bank_write_data = decomp_write_bank[b] ? decomp_write_data : pipe_write_data;

    for (genvar m = 0; m < 3; m++) begin : g_macro
      zrop_sram_128x64 u_sram (
        .clk           (clk),
        .read_enable   (read_enable && (read_address[7] == 1'(b))),
        .read_address  (read_address[6:0]),
        .read_data     (bank_data[b][64*m +: 64]),
        .write_enable  (bank_write),
        .write_address (bank_write_row),
        .write_data    (bank_write_data[64*m +: 64])
      );
    end
  end

  // read data
  logic read_bank;

  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_bank <= read_address[7];
    end
  end

  assign read_data = bank_data[read_bank];

  // port rules. The checks start once the synchronized reset has been seen
  // low at a clock edge: before that, the registers hold their power-up
  // values, and the top's gate-level runs from all ones stopped here.
`ifndef SYNTHESIS
  logic checks_armed = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
    if (checks_armed && rst_n) begin
      assert (!(pipe_read && comp_read));
      assert (!(pipe_write && decomp_write));
      assert (decomp_write_bank == (decomp_write ? (2'b01 << decomp_write_row[7]) : 2'b00));
      assert (!(read_enable && write_enable && (read_address == write_address)));
    end
  end
`endif

endmodule

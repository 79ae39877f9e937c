// Depth compare and merge of one sample
module zrop_depth_lane (
  input  logic [2:0]  zfunc,
  input  logic        zwrite,
  input  logic        covered,
  input  logic [23:0] new_depth,
  input  logic [23:0] stored_depth,
  output logic        pass,
  output logic [23:0] merged_depth
);

  logic less;
  logic equal;
  logic greater;

  assign less    = new_depth < stored_depth;
  assign equal   = new_depth == stored_depth;
  assign greater = !less && !equal;

  // The ZFUNC codes are a mask of the outcomes that pass: bit 0 less, bit 1
  // equal, bit 2 greater.
  assign pass         = covered && ((less && zfunc[0]) || (equal && zfunc[1]) || (greater && zfunc[2]));
  assign merged_depth = (pass && zwrite) ? new_depth : stored_depth;

endmodule

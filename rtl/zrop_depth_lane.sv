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
  logic compare;

  assign less  = new_depth < stored_depth;
  assign equal = new_depth == stored_depth;

  always_comb begin
    case (zfunc)
      3'd0:    compare = 1'b0;
      3'd1:    compare = less;
      3'd2:    compare = equal;
      3'd3:    compare = less || equal;
      3'd4:    compare = !(less || equal);
      3'd5:    compare = !equal;
      3'd6:    compare = !less;
      default: compare = 1'b1;
    endcase
  end

  assign pass         = covered && compare;
  assign merged_depth = (pass && zwrite) ? new_depth : stored_depth;

endmodule

// ============================================================================
// ftnd_soft_map.sv  Pass-1 LLR to soft symbol table
// ============================================================================

module ftnd_soft_map (
  input  logic [4:0] llr,
  output logic [4:0] symbol
);

  logic [3:0] magnitude;
  logic [3:0] level;

  assign magnitude = llr[4] ? 4'(-llr) : llr[3:0];

  // round(15 tanh(k/4))
  always_comb begin
    case (magnitude)
      4'd0:    level = 4'd0;
      4'd1:    level = 4'd4;
      4'd2:    level = 4'd7;
      4'd3:    level = 4'd10;
      4'd4:    level = 4'd11;
      4'd5:    level = 4'd13;
      4'd6:    level = 4'd14;
      4'd7:    level = 4'd14;
      4'd8:    level = 4'd14;
      default: level = 4'd15;
    endcase
  end

  assign symbol = llr[4] ? -{1'b0, level} : {1'b0, level};

endmodule

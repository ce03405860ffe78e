// Leading-zero count and left shift of the significand
module npe_normalizer (
  input  logic [63:0] significand,
  output logic [5:0]  leading_zeros,
  output logic [63:0] normalized
);

  logic [63:0] shifted_32;
  logic [63:0] shifted_16;
  logic [63:0] shifted_8;
  logic [63:0] shifted_4;
  logic [63:0] shifted_2;

  // Each step looks only at the top bits of the previous step, so the count and the
  // shift are produced together, most significant bit first.
  assign leading_zeros[5] = ~|significand[63:32];
  assign shifted_32 = leading_zeros[5] ? {significand[31:0], 32'b0} : significand;

  assign leading_zeros[4] = ~|shifted_32[63:48];
  assign shifted_16 = leading_zeros[4] ? {shifted_32[47:0], 16'b0} : shifted_32;

  assign leading_zeros[3] = ~|shifted_16[63:56];
  assign shifted_8 = leading_zeros[3] ? {shifted_16[55:0], 8'b0} : shifted_16;

  assign leading_zeros[2] = ~|shifted_8[63:60];
  assign shifted_4 = leading_zeros[2] ? {shifted_8[59:0], 4'b0} : shifted_8;

  assign leading_zeros[1] = ~|shifted_4[63:62];
  assign shifted_2 = leading_zeros[1] ? {shifted_4[61:0], 2'b0} : shifted_4;

  assign leading_zeros[0] = ~shifted_2[63];
  assign normalized = leading_zeros[0] ? {shifted_2[62:0], 1'b0} : shifted_2;

endmodule

// Radix-4 Booth digit from a three-bit window of the multiplier
module npe_booth_encoder (
  input logic [2:0] window,
  output logic one,
  output logic two,
  output logic negative
);

  assign one = window[1] ^ window[0];
  assign two = (window[2] & ~window[1] & ~window[0]) | (~window[2] & window[1] & window[0]);
  assign negative = window[2];

endmodule

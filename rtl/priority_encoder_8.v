// Index of the lowest set bit among eight.
module priority_encoder_8 (
  input  wire [7:0] bits,
  output wire [2:0] index
);

  wire       upper_half;
  wire [2:0] half;
  wire       upper_pair;
  wire       pair_low;

  assign upper_half = ~|bits[3:0];
  assign half = upper_half ? bits[6:4] : bits[2:0];
  assign upper_pair = ~|half[1:0];
  assign pair_low = upper_pair ? half[2] : half[0];
  assign index = {upper_half, upper_pair, ~pair_low};

endmodule

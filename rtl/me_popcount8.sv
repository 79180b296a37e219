// Eight-bit population count
module me_popcount8 (
  input  logic [7:0] bits,
  output logic [3:0] count
);

  logic sum_low;
  logic carry_low;
  logic sum_middle;
  logic carry_middle;
  logic sum_high;
  logic carry_high;
  logic ones;
  logic carry_ones;
  logic twos;
  logic carry_twos;

  // Compress the bits in three groups
  assign sum_low = bits[0] ^ bits[1] ^ bits[2];
  assign carry_low = (bits[0] & bits[1]) | (bits[2] & (bits[0] ^ bits[1]));
  assign sum_middle = bits[3] ^ bits[4] ^ bits[5];
  assign carry_middle = (bits[3] & bits[4]) | (bits[5] & (bits[3] ^ bits[4]));
  assign sum_high = bits[6] ^ bits[7];
  assign carry_high = bits[6] & bits[7];

  // Add the group sums
  assign ones = sum_low ^ sum_middle ^ sum_high;
  assign carry_ones = (sum_low & sum_middle) | (sum_high & (sum_low ^ sum_middle));

  // Add the four carries of weight two
  assign twos = carry_low ^ carry_middle ^ carry_high;
  assign carry_twos = (carry_low & carry_middle) | (carry_high & (carry_low ^ carry_middle));

  assign count[0] = ones;
  assign count[1] = twos ^ carry_ones;
  assign count[2] = carry_twos ^ (twos & carry_ones);
  assign count[3] = carry_twos & twos & carry_ones;

endmodule

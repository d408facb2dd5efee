// Radix-4 Booth digits of a signed 25-bit multiplier given as sign and magnitude
module scu_booth_encode (
  input  logic        sign,
  input  logic [23:0] magnitude,
  output logic [12:0] digit_negative,
  output logic [12:0] digit_one,
  output logic [12:0] digit_two
);

  logic [26:0] bits;

  assign bits = {2'b00, magnitude, 1'b0};

  // A negative multiplier flips the sign of every digit
  for (genvar i = 0; i < 13; i++) begin : g_digit
    logic high;
    logic middle;
    logic low;
    assign high = bits[2*i+2];
    assign middle = bits[2*i+1];
    assign low = bits[2*i];
    assign digit_one[i] = middle ^ low;
    assign digit_two[i] = (high & ~middle & ~low) | (~high & middle & low);
    assign digit_negative[i] = high ^ sign;
  end

endmodule

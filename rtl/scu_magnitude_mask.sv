// Upper bits of a stand-in for the magnitude of a floored value, with the same bit length
module scu_magnitude_mask #(
  parameter int WIDTH = 43,
  parameter int LOW_BIT = 21
) (
  input  logic [WIDTH-1:0]         value,
  input  logic                     low_zero,
  output logic [WIDTH-1-LOW_BIT:0] mask
);

  // The value stands for value * 2^L + low with 0 <= low < 2^L. A negative
  // value has the bit length of its complement, one more when low is zero and
  // the complement is all ones below its top bit (a power of two).
  logic negative;
  logic [WIDTH-1:0] complement;
  logic [WIDTH-1:0] ones_run;
  logic power_of_two;
  logic [WIDTH-1:0] stand_in;

  assign negative = value[WIDTH-1];
  assign complement = ~value;

  assign ones_run[WIDTH-1] = 1'b1;
  for (genvar i = 0; i < WIDTH - 1; i++) begin : g_run
    assign ones_run[i] = ~complement[i+1] | complement[i];
  end
  assign power_of_two = &ones_run;

  always_comb begin
    if (!negative) begin
      stand_in = value;
    end else if (low_zero && power_of_two) begin
      stand_in = {complement[WIDTH-2:0], 1'b1};
    end else begin
      stand_in = complement;
    end
  end

  assign mask = stand_in[WIDTH-1:LOW_BIT];

endmodule

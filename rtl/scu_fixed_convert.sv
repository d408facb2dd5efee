// Floor of a decoded component on the grid of the largest exponent
module scu_fixed_convert #(
  parameter int MANTISSA_WIDTH = 24,
  parameter int LEFT_SHIFT = 16,
  parameter int DISTANCE_WIDTH = 6
) (
  input  logic                                  negative,
  input  logic [MANTISSA_WIDTH-1:0]             mantissa,
  input  logic [DISTANCE_WIDTH:0]               distance,
  output logic [MANTISSA_WIDTH+LEFT_SHIFT:0]    value
);

  localparam int ALIGNED_WIDTH = MANTISSA_WIDTH + LEFT_SHIFT;

  logic [MANTISSA_WIDTH-1:0] adjusted;
  logic [ALIGNED_WIDTH-1:0] aligned;
  logic [ALIGNED_WIDTH-1:0] shifted;

  // A negative value is floored as the complement of (M - 1) shifted
  assign adjusted = negative ? mantissa - 1'b1 : mantissa;
  assign aligned = {adjusted, {LEFT_SHIFT{negative}}};
  assign shifted = distance[DISTANCE_WIDTH] ? '0 : aligned >> distance[DISTANCE_WIDTH-1:0];
  assign value = {(ALIGNED_WIDTH+1){negative}} ^ {1'b0, shifted};

endmodule

// Sign, mantissa and alignment distance of a floating-point component
module scu_fp_decode #(
  parameter int EXPONENT_WIDTH = 8,
  parameter int FRACTION_WIDTH = 23,
  parameter int DISTANCE_WIDTH = 6
) (
  input  logic                        sign,
  input  logic [EXPONENT_WIDTH-1:0]   exponent,
  input  logic [FRACTION_WIDTH-1:0]   fraction,
  input  logic [EXPONENT_WIDTH-1:0]   max_exponent,
  output logic                        negative,
  output logic [FRACTION_WIDTH:0]     mantissa,
  output logic [DISTANCE_WIDTH:0]     distance
);

  // zero and denormal components read as zero
  logic nonzero;
  logic [EXPONENT_WIDTH-1:0] exponent_distance;

  assign nonzero = |exponent;
  assign negative = sign & nonzero;
  assign mantissa = {nonzero, fraction & {FRACTION_WIDTH{nonzero}}};
  assign exponent_distance = max_exponent - exponent;

  // distances past every bit of the aligned value saturate
  if (EXPONENT_WIDTH > DISTANCE_WIDTH) begin : g_clamp
    assign distance = (|exponent_distance[EXPONENT_WIDTH-1:DISTANCE_WIDTH]) ? {1'b1, {DISTANCE_WIDTH{1'b0}}} : {1'b0, exponent_distance[DISTANCE_WIDTH-1:0]};
  end else begin : g_fit
    assign distance = (DISTANCE_WIDTH+1)'(exponent_distance);
  end

endmodule

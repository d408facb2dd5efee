// tmin or tmax to a saturated code on the context grid
module scu_t_convert (
  input  logic              sign,
  input  logic [7:0]        exponent,
  input  logic [22:0]       fraction,
  input  logic signed [10:0] shift,
  input  logic              upper,
  output logic [23:0]       code,
  output logic              open
);

  // The code is floor (tmin) or ceil (tmax) of +-M * 2^-shift
  logic infinite;
  logic zero;
  logic [23:0] mantissa;
  logic [23:0] floor_magnitude;
  logic [23:0] below_mask;
  logic sticky;
  logic round_up;
  logic increment;
  logic [23:0] signed_floor;
  logic [23:0] rounded;
  logic rounded_carry_unused;
  logic exact_minimum;

  assign infinite = &exponent;
  assign zero = ~|exponent;
  assign mantissa = {1'b1, fraction};

  always_comb begin
    if (shift >= 11'sd24) begin
      floor_magnitude = '0;
      below_mask = '1;
    end else if (shift > 11'sd0) begin
      floor_magnitude = mantissa >> shift[4:0];
      below_mask = ~({24{1'b1}} << shift[4:0]);
    end else begin
      floor_magnitude = mantissa;
      below_mask = '0;
    end
  end

  assign sticky = |(mantissa & below_mask);

  // A negative code is formed as ~floor + 1 - round, a positive one as floor + round
  assign round_up = (upper ^ sign) & sticky;
  assign signed_floor = sign ? ~floor_magnitude : floor_magnitude;
  assign increment = sign ? ~round_up : round_up;

  scu_prefix_adder #(
    .WIDTH(24)
  ) u_round (
    .a(signed_floor),
    .b(24'd0),
    .carry_in(increment),
    .sum(rounded),
    .carry_out(rounded_carry_unused)
  );

  assign exact_minimum = (shift == 11'sd0) && (fraction == '0);

  // saturation and flags
  always_comb begin
    code = rounded;
    open = 1'b0;
    if (zero) begin
      code = '0;
    end else if (infinite) begin
      code = sign ? 24'h800000 : 24'h7fffff;
      open = 1'b1;
    end else if (shift <= 11'sd0) begin
      code = sign ? 24'h800000 : 24'h7fffff;
      open = sign ? (!upper && !exact_minimum) : upper;
    end else if (!sign && rounded[23]) begin
      code = 24'h7fffff;
      open = 1'b1;
    end
  end

endmodule

// Radix-4 Booth product of a signed multiplicand and a 25-bit Booth-coded
// multiplier, left in carry-save form. The low LOW_WIDTH columns are resolved
// here into their carry into the high part and a flag that they sum to zero,
// so only the high rows need to be registered.
module scu_booth_multiplier #(
  parameter int WIDTH = 42,
  parameter int LOW_WIDTH = 23
) (
  input  logic [WIDTH-1:0]                multiplicand,
  input  logic [12:0]                     digit_negative,
  input  logic [12:0]                     digit_one,
  input  logic [12:0]                     digit_two,
  output logic [WIDTH+24-LOW_WIDTH:0]     sum_high,
  output logic [WIDTH+24-LOW_WIDTH:0]     carry_high,
  output logic                            low_carry,
  output logic                            low_zero
);

  localparam int PRODUCT_WIDTH = WIDTH + 25;
  localparam int ROW_COUNT = 15;

  // Sign extension of every row is replaced by inverting its top bit and
  // adding this constant once.
  function automatic logic [PRODUCT_WIDTH-1:0] extension_constant();
    logic [PRODUCT_WIDTH-1:0] constant;
    constant = '0;
    for (int i = 0; i < 13; i++) begin
      constant = constant - (PRODUCT_WIDTH'(1) << (WIDTH + 2 * i));
    end
    return constant;
  endfunction

  logic [ROW_COUNT-1:0][PRODUCT_WIDTH-1:0] rows;
  logic [PRODUCT_WIDTH-1:0] negative_row;
  logic [PRODUCT_WIDTH-1:0] sum;
  logic [PRODUCT_WIDTH-1:0] carry;

  // partial products
  for (genvar i = 0; i < 13; i++) begin : g_row
    logic [WIDTH:0] selected;
    logic [WIDTH:0] partial;
    assign selected = ({(WIDTH+1){digit_one[i]}} & {multiplicand[WIDTH-1], multiplicand}) | ({(WIDTH+1){digit_two[i]}} & {multiplicand, 1'b0});
    assign partial = selected ^ {~digit_negative[i], {WIDTH{digit_negative[i]}}};
    assign rows[i] = PRODUCT_WIDTH'(partial) << (2 * i);
  end

  always_comb begin
    negative_row = '0;
    for (int i = 0; i < 13; i++) begin
      negative_row[2*i] = digit_negative[i];
    end
  end

  assign rows[13] = negative_row;
  assign rows[14] = extension_constant();

  scu_csa_tree #(
    .WIDTH(PRODUCT_WIDTH),
    .ROWS_IN(ROW_COUNT)
  ) u_tree (
    .rows(rows),
    .sum(sum),
    .carry(carry)
  );

  // low columns
  logic [LOW_WIDTH-1:0] low_sum_unused;
  logic [LOW_WIDTH-1:0] zero_terms;

  scu_prefix_adder #(
    .WIDTH(LOW_WIDTH)
  ) u_low_carry (
    .a(sum[LOW_WIDTH-1:0]),
    .b(carry[LOW_WIDTH-1:0]),
    .carry_in(1'b0),
    .sum(low_sum_unused),
    .carry_out(low_carry)
  );

  // Two rows add to zero exactly when each bit's half sum equals the carry
  // that the bit below must then produce.
  assign zero_terms[0] = sum[0] ^ carry[0];
  for (genvar i = 1; i < LOW_WIDTH; i++) begin : g_zero
    assign zero_terms[i] = sum[i] ^ carry[i] ^ (sum[i-1] | carry[i-1]);
  end
  assign low_zero = ~|zero_terms;

  assign sum_high = sum[PRODUCT_WIDTH-1:LOW_WIDTH];
  assign carry_high = carry[PRODUCT_WIDTH-1:LOW_WIDTH];

endmodule

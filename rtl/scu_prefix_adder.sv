// Parallel-prefix adder with carry in and carry out
module scu_prefix_adder #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  localparam int LEVELS = (WIDTH > 1) ? $clog2(WIDTH) : 1;

  logic [WIDTH-1:0] generate_bits [LEVELS+1];
  logic [WIDTH-1:0] propagate_bits [LEVELS+1];
  logic [WIDTH:0] carry;

  assign generate_bits[0] = a & b;
  assign propagate_bits[0] = a ^ b;

  // Kogge-Stone prefix tree
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= (1 << level)) begin : g_merge
        assign generate_bits[level+1][i] = generate_bits[level][i] | (propagate_bits[level][i] & generate_bits[level][i-(1<<level)]);
        assign propagate_bits[level+1][i] = propagate_bits[level][i] & propagate_bits[level][i-(1<<level)];
      end else begin : g_pass
        assign generate_bits[level+1][i] = generate_bits[level][i];
        assign propagate_bits[level+1][i] = propagate_bits[level][i];
      end
    end
  end

  assign carry[0] = carry_in;
  for (genvar i = 0; i < WIDTH; i++) begin : g_carry
    assign carry[i+1] = generate_bits[LEVELS][i] | (propagate_bits[LEVELS][i] & carry_in);
  end

  assign sum = propagate_bits[0] ^ carry[WIDTH-1:0];
  assign carry_out = carry[WIDTH];

endmodule

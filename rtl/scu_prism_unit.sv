// Prism corners of the child under test
//
// The job's heights are taken from the operand beat and Booth-encoded one
// cycle ahead of their use, hmin for the first product cycle and hmax for the
// second. In a product cycle nine carry-save trees sum the six Booth terms of
// H * D. In the next cycle C << 11 joins the two vectors and one
// carry-propagate adder gives P = C + floor(H * D / 2048) as its upper bits.
module scu_prism_unit
  import scu_pkg::*;
#(
  localparam int C_W = VAL_W + 6,
  localparam int D_W = VAL_W + 5,
  localparam int P_W = VAL_W + 6
) (
  input  logic clk,
  input  logic scan_en,
  input  logic job_clk,
  input  logic hold_clk,
  input  logic product_clk,
  input  logic prism_clk,
  input  logic digit_load,
  input  logic first_digits,
  input  logic [1:0] child,
  input  logic [8*H_W-1:0] heights,
  input  logic [2:0][2:0][C_W-1:0] corner_c,
  input  logic [2:0][2:0][D_W-1:0] corner_d,
  output logic [2:0][2:0][P_W-1:0] prism_p
);

  localparam int DIGITS = (H_W + 2) / 2;
  localparam int W = P_W + H_W;

  typedef struct packed {
    logic neg;
    logic two;
    logic one;
  } digit_code_t;

  function automatic logic [W-1:0] booth_term(
    input logic [D_W-1:0] value,
    input digit_code_t digit,
    input int shift
  );
    logic [W-1:0] wide;
    logic [W-1:0] magnitude;
    wide = {{(W-D_W){value[D_W-1]}}, value};
    magnitude = ({W{digit.one}} & wide) | ({W{digit.two}} & (wide << 1));
    return ({W{digit.neg}} ^ magnitude) << shift;
  endfunction

  function automatic logic [W-1:0] csa_sum(input logic [W-1:0] x, input logic [W-1:0] y, input logic [W-1:0] z);
    return x ^ y ^ z;
  endfunction

  function automatic logic [W-1:0] csa_carry(input logic [W-1:0] x, input logic [W-1:0] y, input logic [W-1:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // heights of this tile's child, kept until the product cycles
  logic [H_W-1:0] height_min_q;
  logic [H_W-1:0] height_max_q;
  logic [H_W-1:0] hold_min_q;
  logic [H_W-1:0] hold_max_q;

  always_ff @(posedge job_clk) begin
    height_min_q <= heights[child*2*H_W +: H_W];
    height_max_q <= heights[child*2*H_W + H_W +: H_W];
  end

  always_ff @(posedge hold_clk) begin
    hold_min_q <= height_min_q;
    hold_max_q <= height_max_q;
  end

  // Booth digits of the height for the next product cycle
  logic [H_W-1:0] height;
  logic [H_W+1:0] height_bits;
  digit_code_t [DIGITS-1:0] digit_next;

  assign height = first_digits ? hold_min_q : hold_max_q;
  assign height_bits = {1'b0, height, 1'b0};

  for (genvar k = 0; k < DIGITS; k++) begin : g_digit
    logic [2:0] window;

    assign window = height_bits[2*k +: 3];
    assign digit_next[k].one = window[1] ^ window[0];
    assign digit_next[k].two = (window[2] & ~window[1] & ~window[0]) | (~window[2] & window[1] & window[0]);
    assign digit_next[k].neg = window[2] & ~(window[1] & window[0]);
  end

  // nine multipliers, three per corner
  for (genvar i = 0; i < 3; i++) begin : g_corner
    logic digit_clk;
    digit_code_t [DIGITS-1:0] digit_q;

    // Every corner keeps its own copy of the digits behind its own gate, which
    // splits their fanout three ways and keeps synthesis from merging them.
    scu_clock_gate digit_gate (
      .clk(clk),
      .enable(digit_load),
      .test_enable(scan_en),
      .gated_clk(digit_clk)
    );

    always_ff @(posedge digit_clk) begin
      digit_q <= digit_next;
    end

    for (genvar j = 0; j < 3; j++) begin : g_axis
      logic [DIGITS-1:0][W-1:0] term;
      logic [3:0][W-1:0] level1;
      logic [2:0][W-1:0] level2;
      logic [1:0][W-1:0] level3;
      logic [1:0][W-1:0] product_q;
      logic [W-1:0] scaled_c;
      logic [W-1:0] merged_sum;
      logic [W-1:0] merged_carry;
      logic [W-1:0] total;

      // the +1 of a complemented term sits in the free low bits of the next
      // term, and the top digit is never negative
      for (genvar k = 0; k < DIGITS; k++) begin : g_term
        logic [W-1:0] product;

        assign product = booth_term(corner_d[i][j], digit_q[k], 2*k);
        if (k == 0) begin : g_first
          assign term[k] = product;
        end else begin : g_next
          assign term[k] = product | (W'(digit_q[k-1].neg) << (2*k - 2));
        end
      end

      assign level1[0] = csa_sum(term[0], term[1], term[2]);
      assign level1[1] = csa_carry(term[0], term[1], term[2]);
      assign level1[2] = csa_sum(term[3], term[4], term[5]);
      assign level1[3] = csa_carry(term[3], term[4], term[5]);
      assign level2[0] = csa_sum(level1[0], level1[1], level1[2]);
      assign level2[1] = csa_carry(level1[0], level1[1], level1[2]);
      assign level2[2] = level1[3];
      assign level3[0] = csa_sum(level2[0], level2[1], level2[2]);
      assign level3[1] = csa_carry(level2[0], level2[1], level2[2]);

      always_ff @(posedge product_clk) begin
        product_q <= level3;
      end

      // P is the upper part of (C << 11) + H * D
      assign scaled_c = {corner_c[i][j], {H_W{1'b0}}};
      assign merged_sum = csa_sum(scaled_c, product_q[0], product_q[1]);
      assign merged_carry = csa_carry(scaled_c, product_q[0], product_q[1]);
      assign total = merged_sum + merged_carry;

      always_ff @(posedge prism_clk) begin
        prism_p[i][j] <= total[W-1:H_W];
      end
    end
  end

endmodule

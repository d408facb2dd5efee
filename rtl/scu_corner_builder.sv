// Corner and direction lower bounds of the child under test
//
// We find the child's three corners (a, b) in sixteenths and Booth-encode
// their weights. C and D share one shape, w X + a Y + b Z + K, with
// w = 16 - a - b on qD0, qD1, qD2 for D and w = 16 on qA, qE1, qE2 for C, so
// nine carry-save trees sum D in one cycle and C in the next. Nine
// carry-propagate adders resolve each sum one cycle later.
module scu_corner_builder
  import scu_pkg::*;
#(
  localparam int C_W = VAL_W + 6,
  localparam int D_W = VAL_W + 5
) (
  input  logic job_clk,
  input  logic code_clk,
  input  logic tree_clk,
  input  logic direction_clk,
  input  logic vertex_clk,
  input  logic direction_load,
  input  logic [1:0] level,
  input  logic [5:0] path,
  input  logic [1:0] child,
  input  logic [9*VAL_W-1:0] codes,
  output logic [2:0][2:0][C_W-1:0] corner_c,
  output logic [2:0][2:0][D_W-1:0] corner_d
);

  localparam int W = C_W;

  // radix-4 Booth digits of a weight 0..16, the top digit is 0 or 1
  typedef struct packed {
    logic high;
    logic neg1;
    logic two1;
    logic one1;
    logic neg0;
    logic two0;
    logic one0;
  } weight_code_t;

  function automatic weight_code_t encode_weight(input logic [4:0] w);
    weight_code_t code;
    code.one0 = w[0];
    code.two0 = w[1] & ~w[0];
    code.neg0 = w[1];
    code.one1 = w[2] ^ w[1];
    code.two1 = (w[3] & ~w[2] & ~w[1]) | (~w[3] & w[2] & w[1]);
    code.neg1 = w[3] & ~(w[2] & w[1]);
    code.high = w[4] | w[3];
    return code;
  endfunction

  // Booth term of a code, complemented when negative
  function automatic logic [W-1:0] booth_term(
    input logic [VAL_W-1:0] code,
    input logic one,
    input logic two,
    input logic neg,
    input int shift
  );
    logic [W-1:0] wide;
    logic [W-1:0] magnitude;
    wide = {{(W-VAL_W){code[VAL_W-1]}}, code};
    magnitude = ({W{one}} & wide) | ({W{two}} & (wide << 1));
    return ({W{neg}} ^ magnitude) << shift;
  endfunction

  function automatic logic [W-1:0] csa_sum(input logic [W-1:0] x, input logic [W-1:0] y, input logic [W-1:0] z);
    return x ^ y ^ z;
  endfunction

  function automatic logic [W-1:0] csa_carry(input logic [W-1:0] x, input logic [W-1:0] y, input logic [W-1:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // Child corners from the path digits. A node of level k has the corners O,
  // O + s (h, 0) and O + s (0, h) with h = 16 >> k and an orientation s that
  // child 3 flips, so O is a signed-digit sum and needs no chain of midpoints.
  logic [2:0][4:0] corner_a;
  logic [2:0][4:0] corner_b;

  always_comb begin
    logic [7:0] choices;
    logic [1:0] choice;
    logic active;
    logic flipped;
    logic [4:0] a_up;
    logic [4:0] a_down;
    logic [4:0] b_up;
    logic [4:0] b_down;
    logic [4:0] origin_a;
    logic [4:0] origin_b;
    logic [4:0] size;
    choices = {child, path};
    flipped = 1'b0;
    a_up = '0;
    a_down = '0;
    b_up = '0;
    b_down = '0;
    for (int j = 0; j < 4; j++) begin
      choice = (j == 32'(level)) ? child : choices[2*j +: 2];
      active = (j <= 32'(level));
      a_up[3-j] = active & choice[0] & ~flipped;
      a_down[3-j] = active & choice[0] & flipped;
      b_up[3-j] = active & choice[1] & ~flipped;
      b_down[3-j] = active & choice[1] & flipped;
      flipped = flipped ^ (active & (choice == 2'd3));
    end
    origin_a = a_up - a_down;
    origin_b = b_up - b_down;
    size = 5'd8 >> level;
    corner_a[0] = origin_a;
    corner_b[0] = origin_b;
    corner_a[1] = flipped ? origin_a - size : origin_a + size;
    corner_b[1] = origin_b;
    corner_a[2] = origin_a;
    corner_b[2] = flipped ? origin_b - size : origin_b + size;
  end

  // weight codes, the origin weight is 16 - a - b
  weight_code_t [2:0][1:0] weight_next;
  weight_code_t [2:0] origin_next;
  logic [2:0][4:0] origin_weight_next;

  for (genvar i = 0; i < 3; i++) begin : g_weights
    assign origin_weight_next[i] = 5'd16 - corner_a[i] - corner_b[i];
    assign origin_next[i] = encode_weight(origin_weight_next[i]);
    assign weight_next[i][0] = encode_weight(corner_a[i]);
    assign weight_next[i][1] = encode_weight(corner_b[i]);
  end

  weight_code_t [2:0][1:0] weight_q;
  weight_code_t [2:0] origin_code_q;
  logic [2:0][4:0] origin_weight_q;

  always_ff @(posedge job_clk) begin
    weight_q <= weight_next;
    origin_code_q <= origin_next;
    origin_weight_q <= origin_weight_next;
  end

  // tree operands, loaded for D and then for C
  localparam weight_code_t SIXTEEN = weight_code_t'(7'b1000000);

  logic [8:0][VAL_W-1:0] code_q;
  weight_code_t [2:0][1:0] tree_weight_q;
  weight_code_t [2:0] origin_q;
  logic [2:0][W-1:0] constant_q;

  // D takes -16 and C takes -(16 + a + b), which is the origin weight less 32
  always_ff @(posedge code_clk) begin
    code_q <= codes;
    tree_weight_q <= weight_q;
    for (int i = 0; i < 3; i++) begin
      origin_q[i] <= direction_load ? origin_code_q[i] : SIXTEEN;
      constant_q[i] <= direction_load ? -W'(16) : {{(W-5){1'b1}}, origin_weight_q[i]};
    end
  end

  // nine shared trees, D first and then C
  for (genvar i = 0; i < 3; i++) begin : g_corner
    logic [W-1:0] constant;
    weight_code_t origin_code;
    weight_code_t a_code;
    weight_code_t b_code;

    assign constant = constant_q[i];
    assign origin_code = origin_q[i];
    assign a_code = tree_weight_q[i][0];
    assign b_code = tree_weight_q[i][1];

    for (genvar j = 0; j < 3; j++) begin : g_axis
      logic [9:0][W-1:0] term;
      logic [6:0][W-1:0] level1;
      logic [4:0][W-1:0] level2;
      logic [3:0][W-1:0] level3;
      logic [2:0][W-1:0] level4;
      logic [1:0][W-1:0] level5;
      logic [1:0][W-1:0] tree_q;
      logic [W-1:0] total;

      // the +1 of a complemented term sits in the free low bits of the
      // weight's next term, and the top digit is never negative
      assign term[0] = booth_term(code_q[0 + j], origin_code.one0, origin_code.two0, origin_code.neg0, 0);
      assign term[1] = booth_term(code_q[0 + j], origin_code.one1, origin_code.two1, origin_code.neg1, 2) | W'(origin_code.neg0);
      assign term[2] = booth_term(code_q[0 + j], origin_code.high, 1'b0, 1'b0, 4) | W'({origin_code.neg1, 2'b00});
      assign term[3] = booth_term(code_q[3 + j], a_code.one0, a_code.two0, a_code.neg0, 0);
      assign term[4] = booth_term(code_q[3 + j], a_code.one1, a_code.two1, a_code.neg1, 2) | W'(a_code.neg0);
      assign term[5] = booth_term(code_q[3 + j], a_code.high, 1'b0, 1'b0, 4) | W'({a_code.neg1, 2'b00});
      assign term[6] = booth_term(code_q[6 + j], b_code.one0, b_code.two0, b_code.neg0, 0);
      assign term[7] = booth_term(code_q[6 + j], b_code.one1, b_code.two1, b_code.neg1, 2) | W'(b_code.neg0);
      assign term[8] = booth_term(code_q[6 + j], b_code.high, 1'b0, 1'b0, 4) | W'({b_code.neg1, 2'b00});
      assign term[9] = constant;

      assign level1[0] = csa_sum(term[0], term[1], term[2]);
      assign level1[1] = csa_carry(term[0], term[1], term[2]);
      assign level1[2] = csa_sum(term[3], term[4], term[5]);
      assign level1[3] = csa_carry(term[3], term[4], term[5]);
      assign level1[4] = csa_sum(term[6], term[7], term[8]);
      assign level1[5] = csa_carry(term[6], term[7], term[8]);
      assign level1[6] = term[9];
      assign level2[0] = csa_sum(level1[0], level1[1], level1[2]);
      assign level2[1] = csa_carry(level1[0], level1[1], level1[2]);
      assign level2[2] = csa_sum(level1[3], level1[4], level1[5]);
      assign level2[3] = csa_carry(level1[3], level1[4], level1[5]);
      assign level2[4] = level1[6];
      assign level3[0] = csa_sum(level2[0], level2[1], level2[2]);
      assign level3[1] = csa_carry(level2[0], level2[1], level2[2]);
      assign level3[2] = level2[3];
      assign level3[3] = level2[4];
      assign level4[0] = csa_sum(level3[0], level3[1], level3[2]);
      assign level4[1] = csa_carry(level3[0], level3[1], level3[2]);
      assign level4[2] = level3[3];
      assign level5[0] = csa_sum(level4[0], level4[1], level4[2]);
      assign level5[1] = csa_carry(level4[0], level4[1], level4[2]);

      always_ff @(posedge tree_clk) begin
        tree_q <= level5;
      end

      // carry-propagate adder, shared by D and C
      assign total = tree_q[0] + tree_q[1];

      always_ff @(posedge direction_clk) begin
        corner_d[i][j] <= total[D_W-1:0];
      end

      always_ff @(posedge vertex_clk) begin
        corner_c[i][j] <= total;
      end
    end
  end

endmodule

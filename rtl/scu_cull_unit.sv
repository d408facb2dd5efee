// Rejection test over the six prism corners of the child
//
// Each of the ten conditions is the sign of a sum of at most three terms: the
// corner's x, y or z, a second coordinate or bound, and a constant. One
// carry-save step leaves two vectors whose sum only needs its top bit. The
// three hmin corners are tested in one cycle and the three hmax corners in the
// next, and the first half is kept in a register for the verdict.
module scu_cull_unit
  import scu_pkg::*;
#(
  localparam int P_W = VAL_W + 6
) (
  input  logic clk,
  input  logic interval_clk,
  input  logic [2:0][2:0][P_W-1:0] prism_p,
  input  logic [2*VAL_W+1:0] interval,
  output logic reject
);

  localparam int S_W = 32;
  localparam logic [S_W-1:0] SLACK = S_W'(CORNER_SLACK);

  typedef enum int {
    X_POS,
    X_NEG,
    Y_POS,
    Y_NEG,
    SUM_POS,
    SUM_NEG,
    DIFF_POS,
    DIFF_NEG,
    BELOW_T,
    ABOVE_T,
    TESTS
  } test_t;

  function automatic logic [S_W-1:0] csa_sum(input logic [S_W-1:0] x, input logic [S_W-1:0] y, input logic [S_W-1:0] z);
    return x ^ y ^ z;
  endfunction

  function automatic logic [S_W-1:0] csa_carry(input logic [S_W-1:0] x, input logic [S_W-1:0] y, input logic [S_W-1:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // sign of a sum of two vectors, only the carry into the top bit is needed
  function automatic logic negative(input logic [S_W-1:0] x, input logic [S_W-1:0] y);
    logic [S_W-1:0] total;
    total = x + y;
    return total[S_W-1];
  endfunction

  // subtracted terms enter complemented, and their +1 is in the constants
  localparam logic [S_W-1:0] X_LOW = SLACK - 1;
  localparam logic [S_W-1:0] SUM_LOW = 2 * SLACK - 1;
  localparam logic [S_W-1:0] DIFF_HIGH = 1 - SLACK;
  localparam logic [S_W-1:0] DIFF_LOW = SLACK;
  localparam logic [S_W-1:0] BELOW_LOW = SLACK;
  localparam logic [S_W-1:0] ABOVE_HIGH = 1;

  // t interval in sixteenths, read one cycle ahead of the test
  logic [2*VAL_W+1:0] interval_q;
  logic [S_W-1:0] t_min;
  logic [S_W-1:0] t_max;
  logic tmin_open;
  logic tmax_open;

  always_ff @(posedge interval_clk) begin
    interval_q <= interval;
  end

  assign t_min = {{(S_W-VAL_W-4){interval_q[VAL_W-1]}}, interval_q[VAL_W-1:0], 4'd0};
  assign t_max = {{(S_W-VAL_W-4){interval_q[2*VAL_W-1]}}, interval_q[2*VAL_W-1:VAL_W], 4'd0};
  assign tmin_open = interval_q[2*VAL_W];
  assign tmax_open = interval_q[2*VAL_W+1];

  // conditions for each of the three corners
  logic [2:0][TESTS-1:0] holds;

  for (genvar i = 0; i < 3; i++) begin : g_corner
    logic [S_W-1:0] x;
    logic [S_W-1:0] y;
    logic [S_W-1:0] z;
    logic [1:0][S_W-1:0] sum_low;
    logic [1:0][S_W-1:0] diff_high;
    logic [1:0][S_W-1:0] diff_low;
    logic [1:0][S_W-1:0] below_low;
    logic [1:0][S_W-1:0] above_high;

    assign x = {{(S_W-P_W){prism_p[i][0][P_W-1]}}, prism_p[i][0]};
    assign y = {{(S_W-P_W){prism_p[i][1][P_W-1]}}, prism_p[i][1]};
    assign z = {{(S_W-P_W){prism_p[i][2][P_W-1]}}, prism_p[i][2]};

    assign sum_low[0] = csa_sum(x, y, SUM_LOW);
    assign sum_low[1] = csa_carry(x, y, SUM_LOW);
    assign diff_high[0] = csa_sum(x, ~y, DIFF_HIGH);
    assign diff_high[1] = csa_carry(x, ~y, DIFF_HIGH);
    assign diff_low[0] = csa_sum(x, ~y, DIFF_LOW);
    assign diff_low[1] = csa_carry(x, ~y, DIFF_LOW);
    assign below_low[0] = csa_sum(z, ~t_min, BELOW_LOW);
    assign below_low[1] = csa_carry(z, ~t_min, BELOW_LOW);
    assign above_high[0] = csa_sum(z, ~t_max, ABOVE_HIGH);
    assign above_high[1] = csa_carry(z, ~t_max, ABOVE_HIGH);

    assign holds[i][X_POS] = ~x[S_W-1];
    assign holds[i][X_NEG] = negative(x, X_LOW);
    assign holds[i][Y_POS] = ~y[S_W-1];
    assign holds[i][Y_NEG] = negative(y, X_LOW);
    assign holds[i][SUM_POS] = ~negative(x, y);
    assign holds[i][SUM_NEG] = negative(sum_low[0], sum_low[1]);
    assign holds[i][DIFF_POS] = ~negative(diff_high[0], diff_high[1]);
    assign holds[i][DIFF_NEG] = negative(diff_low[0], diff_low[1]);
    assign holds[i][BELOW_T] = negative(below_low[0], below_low[1]) & ~tmin_open;
    assign holds[i][ABOVE_T] = ~negative(above_high[0], above_high[1]) & ~tmax_open;
  end

  // both halves of the prism
  logic [TESTS-1:0] half_holds;
  logic [TESTS-1:0] first_half_q;

  assign half_holds = holds[0] & holds[1] & holds[2];

  always_ff @(posedge clk) begin
    first_half_q <= half_holds;
  end

  assign reject = |(first_half_q & half_holds);

endmodule

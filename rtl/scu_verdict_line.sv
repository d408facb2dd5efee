// Delay line that holds a verdict until the record of its job arrives
//
// A verdict enters at the stage that leaves it exactly 2 (COLS - 1 - child)
// cycles before it is merged, and the last column merges it at once. The line
// shifts toward the output every cycle, so verdicts keep their order.
module scu_verdict_line
  import scu_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic own_valid,
  input  logic own_survive,
  input  logic [1:0] own_child,
  output logic [VERDICT_W-1:0] own_record
);

  localparam int DEPTH = 2 * (COLS - 1);

  logic [3:0] delay;

  assign delay = 4'(2 * (COLS - 1)) - {1'b0, own_child, 1'b0};

  // stages, stage 0 is merged next
  logic [DEPTH-1:0] line_valid_q;
  logic [DEPTH-1:0] line_survive_q;
  logic [DEPTH-1:0][1:0] line_child_q;
  logic [DEPTH:0] shift_valid;
  logic [DEPTH:0] shift_survive;
  logic [DEPTH:0][1:0] shift_child;

  assign shift_valid = {1'b0, line_valid_q};
  assign shift_survive = {1'b0, line_survive_q};
  assign shift_child = {2'b00, line_child_q};

  for (genvar k = 0; k < DEPTH; k++) begin : g_stage
    logic insert;

    assign insert = own_valid & (delay == 4'(k + 1));

    always_ff @(posedge clk) begin
      if (reset) begin
        line_valid_q[k] <= 1'b0;
      end else begin
        line_valid_q[k] <= shift_valid[k+1] | insert;
      end
    end

    always_ff @(posedge clk) begin
      line_survive_q[k] <= insert ? own_survive : shift_survive[k+1];
      line_child_q[k] <= insert ? own_child : shift_child[k+1];
    end
  end

  // merged record of this tile
  logic merge_valid;
  logic merge_survive;
  logic [1:0] merge_child;
  logic direct;

  assign direct = own_valid & (delay == 4'd0);
  assign merge_valid = direct | line_valid_q[0];
  assign merge_survive = direct ? own_survive : line_survive_q[0];
  assign merge_child = direct ? own_child : line_child_q[0];

  always_comb begin
    own_record = '0;
    own_record[0] = merge_valid;
    own_record[1 + merge_child] = merge_valid & merge_survive;
  end

endmodule

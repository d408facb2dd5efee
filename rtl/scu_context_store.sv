// Per-slot ray contexts of the tile
//
// Each context is written half by half from context beats in the operand
// register. Every half has its own clock gate, so a write needs no hold
// multiplexer. One read port gives the corner builder either the three
// direction codes or the vertex and two edge codes of a context, in x, y, z
// order, and a second one gives the cull unit the t interval. Both are
// one-hot AND-OR multiplexers.
module scu_context_store
  import scu_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic write_valid,
  input  logic [SLOT_W-1:0] write_slot,
  input  logic write_half,
  input  logic [CTX_HALF_W-1:0] write_data,
  input  logic [CONTEXTS-1:0] direction_select,
  input  logic [CONTEXTS-1:0] vertex_select,
  output logic [9*VAL_W-1:0] corner_codes,
  input  logic [CONTEXTS-1:0] cull_select,
  output logic [2*VAL_W+1:0] cull_interval
);

  logic [CONTEXTS-1:0][CTX_W-1:0] context_q;

  // storage, one gate per half context
  for (genvar k = 0; k < CONTEXTS; k++) begin : g_context
    for (genvar h = 0; h < 2; h++) begin : g_half
      logic half_enable;
      logic half_clk;
      logic [CTX_HALF_W-1:0] half_q;

      assign half_enable = write_valid & (write_slot == SLOT_W'(k)) & (write_half == 1'(h));

      scu_clock_gate half_gate (
        .clk(clk),
        .enable(half_enable),
        .test_enable(scan_en),
        .gated_clk(half_clk)
      );

      always_ff @(posedge half_clk) begin
        half_q <= write_data;
      end

      assign context_q[k][h*CTX_HALF_W +: CTX_HALF_W] = half_q;
    end
  end

  // read ports: D0, D1, D2 or A, E1, E2 for the corners, the t interval for
  // the cull unit
  logic [CONTEXTS:0][9*VAL_W-1:0] corner_partial;
  logic [CONTEXTS:0][2*VAL_W+1:0] cull_partial;

  assign corner_partial[0] = '0;
  assign cull_partial[0] = '0;

  for (genvar k = 0; k < CONTEXTS; k++) begin : g_read
    logic [9*VAL_W-1:0] direction_codes;
    logic [9*VAL_W-1:0] vertex_codes;
    logic [2*VAL_W+1:0] interval;

    assign direction_codes = context_q[k][9*VAL_W +: 9*VAL_W] & {(9*VAL_W){direction_select[k]}};
    assign vertex_codes = context_q[k][0 +: 9*VAL_W] & {(9*VAL_W){vertex_select[k]}};
    assign interval = context_q[k][CTX_W-1:18*VAL_W] & {(2*VAL_W+2){cull_select[k]}};
    assign corner_partial[k+1] = corner_partial[k] | direction_codes | vertex_codes;
    assign cull_partial[k+1] = cull_partial[k] | interval;
  end

  assign corner_codes = corner_partial[CONTEXTS];
  assign cull_interval = cull_partial[CONTEXTS];

endmodule

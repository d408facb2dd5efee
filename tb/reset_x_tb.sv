// Four-state reset check of holdenite_scu: no control output unknown after reset
`timescale 1ns/1ps

module reset_x_tb;
  import scu_pkg::*;

  localparam int RESET_CYCLES = 16;
  localparam int RESET_SEEN = 5;
  localparam int IDLE_CYCLES = 400;
  localparam int ERROR_LIMIT = 20;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               req_valid;
  logic               req_ready;
  logic [REQ_W-1:0]   req_data;
  logic               fill_valid;
  logic               fill_ready;
  logic [FILL_W-1:0]  fill_data;
  logic               res_valid;
  logic               res_ready;
  logic [RES_W-1:0]   res_data;
  logic [15:0]        job_count;
  logic [HIT_W-1:0]   hit_return_in;
  logic [HIT_W-1:0]   hit_return_out;
  logic               scan_en;
  logic               scan_mode;
  logic [SCAN_W-1:0]  scan_in;
  logic [SCAN_W-1:0]  scan_out;

  holdenite_scu dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_data       (req_data),
    .fill_valid     (fill_valid),
    .fill_ready     (fill_ready),
    .fill_data      (fill_data),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .job_count      (job_count),
    .hit_return_in  (hit_return_in),
    .hit_return_out (hit_return_out),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #0.5 clk = ~clk;

  // Tile outputs that the top's control logic reads, one flat vector each,
  // because Icarus cannot select inside a loop-indexed packed element.
  localparam int TILES = ROWS * COLS;

  logic [TILES*VERDICT_W-1:0] tile_verdict;
  logic [TILES*2-1:0]         tile_operand_control;

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    for (genvar c = 0; c < COLS; c++) begin : g_col
      assign tile_verdict[(r * COLS + c) * VERDICT_W +: VERDICT_W] = dut.g_row[r].g_tile[c].u_tile.verdict_out;
      assign tile_operand_control[(r * COLS + c) * 2 +: 2] = dut.g_row[r].g_tile[c].u_tile.operand_out[OP_KIND:OP_VALID];
    end
  end

  // stimulus
  task automatic randomize_data();
    for (int k = 0; k < REQ_W; k += 32) req_data[k +: 32] = $urandom;
    for (int k = 0; k < FILL_W; k += 32) fill_data[k +: 32] = $urandom;
    for (int k = 0; k < HIT_W; k += 32) hit_return_in[k +: 32] = $urandom;
    scan_in = SCAN_W'($urandom);
    res_ready = $urandom;
  endtask

  // checks
  int errors = 0;
  int checked = 0;
  string window = "none";

  task automatic fail(string what);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("ERROR %t (%s): %s", $time, window, what);
    end
  endtask

  task automatic check_known();
    checked++;
    if ($isunknown(req_ready)) fail($sformatf("req_ready is %b", req_ready));
    if ($isunknown(fill_ready)) fail($sformatf("fill_ready is %b", fill_ready));
    if ($isunknown(res_valid)) fail($sformatf("res_valid is %b", res_valid));
    if ($isunknown(job_count)) fail($sformatf("job_count is %b", job_count));
    for (int t = 0; t < TILES; t++) begin
      if ($isunknown(tile_verdict[t * VERDICT_W +: VERDICT_W]))
        fail($sformatf("tile %0d,%0d verdict_out is %b", t / COLS, t % COLS, tile_verdict[t * VERDICT_W +: VERDICT_W]));
      if ($isunknown(tile_operand_control[t * 2 +: 2]))
        fail($sformatf("tile %0d,%0d operand_out kind, valid is %b", t / COLS, t % COLS, tile_operand_control[t * 2 +: 2]));
    end
  endtask

  task automatic check_in_reset();
    if (req_ready !== 1'b0) fail($sformatf("req_ready is %b in reset", req_ready));
    if (fill_ready !== 1'b0) fail($sformatf("fill_ready is %b in reset", fill_ready));
    if (res_valid !== 1'b0) fail($sformatf("res_valid is %b in reset", res_valid));
    if (job_count !== '0) fail($sformatf("job_count is %h in reset", job_count));
  endtask

  // Inputs change and outputs are sampled at the falling edge, half a cycle
  // from the rising edge on either side. The tiles are checked from the end of
  // the reset, because their own reset comes two edges after the top's.
  int check_from;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("check_from=%d", check_from)) check_from = RESET_SEEN;
    req_valid = 1'b0;
    fill_valid = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    randomize_data();

    // Power-up: every register is unknown and rst_n is low from time zero,
    // so only the reset can make a register known.
    for (int edge_count = 1; edge_count <= RESET_CYCLES; edge_count++) begin
      @(negedge clk);
      randomize_data();
      window = $sformatf("reset, edge %0d", edge_count);
      if (edge_count >= check_from) begin
        check_in_reset();
      end
      if (edge_count >= check_from + 2) begin
        check_known();
      end
    end
    rst_n = 1'b1;

    // idle after reset
    for (int cycle = 1; cycle <= IDLE_CYCLES; cycle++) begin
      @(negedge clk);
      randomize_data();
      window = $sformatf("idle, cycle %0d", cycle);
      check_known();
    end

    $display("RESULT reset_x_top %s: %0d samples, %0d errors, reset %0d cycles from power-up, ports checked from edge %0d",
             errors == 0 ? "PASS" : "FAIL", checked, errors, RESET_CYCLES, check_from);
    $finish;
  end

endmodule

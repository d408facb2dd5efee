// Scan shift run of the holdenite_scu netlist, tiles included, through every block chain
`timescale 1ns/1ps

module scan_shift_tb;
  import scu_pkg::*;

  logic clk = 1'b0;
  logic [SCAN_W-1:0] scan_in;
  logic [SCAN_W-1:0] scan_out;
  logic done;

  // shift clock, 100 MHz
  always #5 clk = ~clk;

  holdenite_scu dut (
    .clk            (clk),
    .rst_n          (1'b0),
    .req_valid      (1'b0),
    .req_ready      (),
    .req_data       ('0),
    .fill_valid     (1'b0),
    .fill_ready     (),
    .fill_data      ('0),
    .res_valid      (),
    .res_ready      (1'b0),
    .res_data       (),
    .job_count      (),
    .hit_return_in  ('0),
    .hit_return_out (),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  scan_shift_check #(
    .CHAINS (SCAN_W)
  ) check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .done     (done)
  );

  always @(posedge done) $finish;

endmodule

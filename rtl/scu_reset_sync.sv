// Reset synchronizer for rst_n
module scu_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_n_sync
);

  logic first;
  logic second;

  // the scan library has no asynchronous reset, so both stages sample rst_n as data
  always_ff @(posedge clk) begin
    first <= rst_n;
    second <= first;
  end

  assign rst_n_sync = second | scan_mode;

endmodule

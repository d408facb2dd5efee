// Job counter: job beats entering the first tile of every row, modulo 2^COUNT_W
module scu_job_counter
  import scu_pkg::*;
#(
  parameter int COUNT_W = 16
)
(
  input  logic                   clk,
  input  logic                   rst,
  // the valid and kind bits of each row's beat on column 0's operand bus
  input  logic [ROWS-1:0]        beat_valid,
  input  logic [ROWS-1:0]        beat_kind,
  output logic [COUNT_W-1:0]     job_count
);

  logic [ROWS-1:0]           job_beat;
  logic [$clog2(ROWS+1)-1:0] jobs_now;
  logic [COUNT_W-1:0]        count;

  assign job_beat = beat_valid & ~beat_kind;

  always_comb begin
    jobs_now = '0;
    for (int r = 0; r < ROWS; r++) begin
      jobs_now = jobs_now + ($clog2(ROWS+1))'(job_beat[r]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end
    else begin
      count <= count + COUNT_W'(jobs_now);
    end
  end

  assign job_count = count;

endmodule

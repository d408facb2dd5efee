// Verdict collector of one row. The array latency is fixed, so each job's slot and node travel in a
// shift register that steps once per job period and meets the job's verdict record as it comes back
// from column 0. A surviving non-leaf mask becomes one stack entry, a surviving leaf mask one leaves
// record, and every leaf job resolves the result entry reserved for it.
module scu_verdict_collector
  import scu_pkg::*;
#(
  parameter int ROW = 0
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          phase,

  // job on the bus, from the dispatcher's registers
  input  logic                          job_valid,
  input  logic [SLOT_W-1:0]             job_slot,
  input  logic [1:0]                    job_level,
  input  logic [5:0]                    job_path,
  input  logic                          job_leaf,

  input  logic [VERDICT_W-1:0]          verdict,

  output logic                          done_valid,
  output logic [SLOT_W-1:0]             done_slot,
  output logic                          push_valid,
  output logic [SLOT_W-1:0]             push_slot,
  output logic [ENTRY_W-1:0]            push_entry,
  output logic                          resolve,
  output logic                          record_valid,
  output logic [BANK_W-1:0]             record
);

  // an odd latency takes one more verdict register to stay on the job period
  localparam int VERDICT_STAGES = 1 + JOB_LATENCY % 2;
  localparam int DEPTH = (JOB_LATENCY + JOB_LATENCY % 2) / 2;

  logic                                 step;
  logic                                 collect;
  logic [DEPTH:1]                       flight_valid;
  logic [DEPTH:1][SLOT_W-1:0]           flight_slot;
  logic [DEPTH:1][1:0]                  flight_level;
  logic [DEPTH:1][5:0]                  flight_path;
  logic [DEPTH:1]                       flight_leaf;
  logic [VERDICT_STAGES-1:0][VERDICT_W-1:0] verdict_delay;
  logic [VERDICT_W-1:0]                 returned;
  logic [3:0]                           mask;
  logic                                 job_back;

  assign step = (phase == ROW[0]);

  // jobs in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      flight_valid <= '0;
    end
    else if (step) begin
      flight_valid <= {flight_valid[DEPTH-1:1], job_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      flight_slot <= {flight_slot[DEPTH-1:1], job_slot};
      flight_level <= {flight_level[DEPTH-1:1], job_level};
      flight_path <= {flight_path[DEPTH-1:1], job_path};
      flight_leaf <= {flight_leaf[DEPTH-1:1], job_leaf};
    end
  end

  // returning verdict records
  always_ff @(posedge clk) begin
    if (rst) begin
      verdict_delay <= '0;
    end
    else begin
      verdict_delay[0] <= verdict;
      for (int k = 1; k < VERDICT_STAGES; k++) begin
        verdict_delay[k] <= verdict_delay[k-1];
      end
    end
  end

  assign returned = verdict_delay[VERDICT_STAGES-1];
  assign mask = returned[4:1];
  assign collect = step;
  assign job_back = collect && flight_valid[DEPTH];

  // outcome
  assign done_valid = job_back;
  assign done_slot = flight_slot[DEPTH];
  assign push_valid = job_back && !flight_leaf[DEPTH] && (mask != 4'd0);
  assign push_slot = flight_slot[DEPTH];
  assign push_entry = {flight_level[DEPTH], flight_path[DEPTH], mask};
  assign resolve = job_back && flight_leaf[DEPTH];
  assign record_valid = job_back && flight_leaf[DEPTH] && (mask != 4'd0);
  assign record = {1'b0, flight_slot[DEPTH], flight_level[DEPTH], flight_path[DEPTH], mask};

  // checks
  verdict_finds_job: assert property (@(posedge clk) disable iff (rst) !returned[0] || job_back);
  job_gets_verdict: assert property (@(posedge clk) disable iff (rst) !job_back || returned[0]);

endmodule

// Jobs entering each row's first tile over a fixed window, beside scu_tb
`timescale 1ns/1ps

module array_count;
  import scu_pkg::*;

  // The window opens this many cycles after the first request beat is taken,
  // once every slot holds a pair and the walks have reached their leaves. Its
  // lengths are even, so every row gets the same number of bus cycles, and
  // each ends before its case's last request beat is taken.
  localparam int WINDOW_START = 500;
  localparam int WORKLOAD_LENGTH = 5000;
  localparam int LEAFHEAVY_LENGTH = 2500;
  // sustained runs: only the named rows count, each at a job in every bus cycle
  localparam int SUSTAINED_START = 1000;
  localparam int SUSTAINED_LENGTH = 5000;
  localparam int SUSTAINED_ROW_LENGTH = 2000;
  // one test per tile every two cycles
  localparam int TESTS_PER_1000_MIN = 500;

  string test_name;
  string figure_name;
  string jobs_name;
  bit    has_limit;
  bit    full_rate;
  int    window_start;
  int    window_length;
  logic [3:0] counted_rows;
  int    cycle;
  int    first_beat;
  int    last_beat;
  int    window_first;
  int    window_cycles;
  int    offered_cycles;
  int    taken_beats;
  int    row_jobs [ROWS];
  bit    reported;
  logic [15:0] port_start;
  logic [15:0] port_end;

  // job beats on column 0's operand port
  logic [ROWS-1:0] job_entering;

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    assign job_entering[r] = scu_tb.dut.g_row[r].g_tile[0].u_tile.operand_in[OP_VALID]
                             && !scu_tb.dut.g_row[r].g_tile[0].u_tile.operand_in[OP_KIND];
  end

  initial begin
    cycle = 0;
    first_beat = -1;
    last_beat = -1;
    window_first = -1;
    window_cycles = 0;
    offered_cycles = 0;
    taken_beats = 0;
    reported = 1'b0;
    for (int r = 0; r < ROWS; r++) row_jobs[r] = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    jobs_name = "";
    full_rate = 1'b0;
    window_start = WINDOW_START;
    counted_rows = 4'((1 << ROWS) - 1);
    case (test_name)
      "workload": begin
        figure_name = "tile_tests_per_1000_cycles";
        window_length = WORKLOAD_LENGTH;
        has_limit = 1'b1;
      end
      "leafheavy": begin
        figure_name = "leafheavy_tile_tests_per_1000_cycles";
        window_length = LEAFHEAVY_LENGTH;
        has_limit = 1'b0;
      end
      default: begin
        figure_name = "";
        window_length = 0;
        has_limit = 1'b0;
      end
    endcase

    // a sustained test's name ends in the mask of the rows that count
    if (test_name.substr(0, 9) == "sustained_") begin
      figure_name = $sformatf("rows%0d_%s_tile_tests_per_1000_cycles", ROWS, test_name);
      jobs_name = $sformatf("rows%0d_%s_jobs", ROWS, test_name);
      window_start = SUSTAINED_START;
      counted_rows = 4'(test_name.substr(test_name.len() - 4, test_name.len() - 1).atobin());
      window_length = $countones(counted_rows) == 1 ? SUSTAINED_ROW_LENGTH : SUSTAINED_LENGTH;
      has_limit = 1'b1;
      full_rate = 1'b1;
    end
  end

  // Count at every edge, as the bench does. A beat at the window's last edge
  // shows in job_count one edge later, where the port is read again.
  always @(posedge scu_tb.clk) begin
    cycle++;
    if (scu_tb.rst_n && scu_tb.req_valid && scu_tb.req_ready) begin
      if (first_beat < 0) first_beat = cycle;
      last_beat = cycle;
    end
    if (window_length > 0 && !reported && first_beat >= 0 && cycle >= first_beat + window_start) begin
      if (window_first < 0) begin
        window_first = cycle;
        port_start = scu_tb.job_count;
      end
      if (window_cycles == window_length) begin
        port_end = scu_tb.job_count;
        report();
      end else begin
        window_cycles++;
        if (scu_tb.req_valid) offered_cycles++;
        if (scu_tb.rst_n && scu_tb.req_valid && scu_tb.req_ready) taken_beats++;
        for (int r = 0; r < ROWS; r++) row_jobs[r] += int'(job_entering[r]);
      end
    end
  end

  // Rounded down, so rows that take a job in every bus cycle give 500 and never more
  task automatic report();
    int total;
    int figure;
    int rows;
    int short_cycles;
    logic [15:0] port_jobs;
    bit passed;
    bit rate_low;
    string reason;
    string note;
    reported = 1'b1;
    passed = 1'b1;
    total = 0;
    short_cycles = 0;
    rows = $countones(counted_rows);
    $display("array count: test %s, cycles %0d to %0d, %0d cycles after the first request beat at cycle %0d",
             test_name, window_first, window_first + window_length - 1, window_start, first_beat);
    for (int r = 0; r < ROWS; r++) begin
      total += row_jobs[r];
      note = counted_rows[r] ? "" : ", not counted";
      $display("  row %0d: %0d jobs in %0d bus cycles, %0d tests per tile per 1000 cycles%s", r, row_jobs[r],
               window_length / 2, 1000 * row_jobs[r] / window_length, note);
      if (row_jobs[r] > window_length / 2) begin
        $display("ERROR row %0d took more jobs than it has bus cycles", r);
        passed = 1'b0;
      end
      if (!counted_rows[r] && row_jobs[r] > 0) begin
        $display("ERROR row %0d took jobs, but the run names no pair for it", r);
        passed = 1'b0;
      end
      if (counted_rows[r]) short_cycles += window_length / 2 - row_jobs[r];
    end
    $display("  request link: a beat offered in %0d of %0d cycles, %0d beats taken", offered_cycles,
             window_length, taken_beats);

    // the rows' jobs against the job_count port
    port_jobs = port_end - port_start;
    $display("  job_count: %04x at cycle %0d and %04x at cycle %0d, %0d jobs against %0d in the rows", port_start,
             window_first, port_end, window_first + window_length, port_jobs, total);
    if (port_jobs != 16'(total)) begin
      $display("ERROR job_count grew by %0d in the window, but the rows took %0d jobs", port_jobs, total);
      passed = 1'b0;
    end
    if (offered_cycles != window_length) begin
      $display("ERROR the request link offered no beat in %0d cycles of the window", window_length - offered_cycles);
      passed = 1'b0;
    end
    figure = 1000 * total / (rows * window_length);
    if (jobs_name != "") $display("FIGURE %s %0d", jobs_name, total);
    $display("FIGURE %s %0d", figure_name, figure);
    rate_low = has_limit && figure < TESTS_PER_1000_MIN;
    if (full_rate && short_cycles > 0) begin
      note = passed ? "" : ", with the errors above";
      $display("RESULT throughput FAIL: %0d tests per tile per 1000 cycles, %0d of %0d jobs, %0d bus cycles of rows %4b without a job%s",
               figure, total, rows * window_length / 2, short_cycles, counted_rows, note);
    end else if (rate_low || !passed) begin
      reason = rate_low ? $sformatf(", at least %0d needed", TESTS_PER_1000_MIN) : "";
      if (!passed) reason = {reason, ", with the errors above"};
      $display("RESULT throughput FAIL: %0d tests per tile per 1000 cycles%s", figure, reason);
    end else if (full_rate) begin
      $display("RESULT throughput PASS: %0d tests per tile per 1000 cycles, %0d jobs, a job in every bus cycle of rows %4b",
               figure, total, counted_rows);
    end else if (has_limit) begin
      $display("RESULT throughput PASS: %0d tests per tile per 1000 cycles, at least %0d needed", figure,
               TESTS_PER_1000_MIN);
    end else begin
      $display("RESULT throughput PASS: %0d tests per tile per 1000 cycles, recorded with no limit", figure);
    end
  endtask

  final begin
    if (window_length == 0) begin
      $display("RESULT throughput FAIL: no counting window for test %s", test_name);
    end else if (!reported) begin
      $display("RESULT throughput FAIL: the run ended %0d cycles into a window of %0d (first request beat at cycle %0d)",
               window_cycles, window_length, first_beat);
    end
    $display("array count: last request beat taken at cycle %0d", last_beat);
  end

endmodule

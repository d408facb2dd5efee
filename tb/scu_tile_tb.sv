// Self-checking testbench of one scu_tile, played at each column position of a row
`timescale 1ns/1ps

module scu_tile_tb;
  import scu_pkg::*;

  localparam int JOB_MAX = 1024;
  localparam int CTX_MAX = 512;
  localparam int RING = 64;
  localparam int TILE_HIT_W = HIT_W / COLS;
  localparam int RESET_LENGTH = 16;
  localparam int IN_FLIGHT = TILE_LATENCY + 2 * COLS + 2;
  localparam int CYCLE_LIMIT = 40000;
  localparam int ERROR_LIMIT = 20;

  // ports
  logic                   clk;
  logic                   rst_n;
  logic                   scan_en;
  logic                   scan_mode;
  logic [OP_W-1:0]        operand_in;
  logic [OP_W-1:0]        operand_out;
  logic [VERDICT_W-1:0]   verdict_in;
  logic [VERDICT_W-1:0]   verdict_out;
  logic [TILE_HIT_W-1:0]  hit_in;
  logic [TILE_HIT_W-1:0]  hit_out;
  logic [1:0]             scan_east_in;
  logic [1:0]             scan_east_out;
  logic [1:0]             scan_west_in;
  logic [1:0]             scan_west_out;

  scu_tile dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .operand_in    (operand_in),
    .operand_out   (operand_out),
    .verdict_in    (verdict_in),
    .verdict_out   (verdict_out),
    .hit_in        (hit_in),
    .hit_out       (hit_out),
    .scan_east_in  (scan_east_in),
    .scan_east_out (scan_east_out),
    .scan_west_in  (scan_west_in),
    .scan_west_out (scan_west_out)
  );

  // run options
  real   period_ns;
  string test_name;
  string case_name;
  int    seed;

  // case vectors
  logic [31:0]       sizes [2];
  logic [483:0]      ctx_mem [CTX_MAX];
  logic [3:0]        ctx_slot_mem [CTX_MAX];
  logic [OP_W-1:0]   job_mem [JOB_MAX];
  logic [3:0]        verdict_mem [JOB_MAX];
  logic [15:0]       target_mem [JOB_MAX];
  int context_total;
  int job_total;
  int context_of_job [JOB_MAX];
  int column_of_job [JOB_MAX];

  // where each case context is held, -1 while a slot is half written
  int slot_content [CTX_MAX];
  int last_job_edge [CTX_MAX];

  // expectations, indexed by edge number modulo RING
  logic [VERDICT_W-1:0] own_at [RING];
  logic [VERDICT_W-1:0] east_at [RING];
  bit                   east_set [RING];

  // monitor state
  int edge_count;
  int errors;
  int reset_edges;
  bit checking;
  bit junk_verdicts;
  logic [OP_W-1:0]        operand_seen;
  bit                     operand_reset;
  logic [VERDICT_W-1:0]   verdict_expected;
  logic [VERDICT_W-1:0]   verdict_alternative;
  bit                     verdict_known;
  logic [TILE_HIT_W-1:0]  hit_seen;
  bit                     hit_known;
  int jobs_sent;
  int verdicts_seen;
  int context_beats_sent;

  task automatic fail(string message);
    $display("ERROR edge %0d: %s", edge_count, message);
    errors++;
    if (errors >= ERROR_LIMIT) finish_run();
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $error("test %s failed", test_name);
    end
    $finish;
  endtask

  // clock
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  function automatic logic [TILE_HIT_W-1:0] random_hit();
    logic [TILE_HIT_W-1:0] value;
    for (int word = 0; word < TILE_HIT_W / 32; word++) value[32*word +: 32] = $urandom;
    return value;
  endfunction

  // the beat a tile forwards: job beats leave with the child field counted up
  function automatic logic [OP_W-1:0] forwarded(logic [OP_W-1:0] beat);
    logic [OP_W-1:0] out;
    out = beat;
    if (beat[OP_VALID] && !beat[OP_KIND]) out[OP_CHILD +: 2] = beat[OP_CHILD +: 2] + 2'd1;
    return out;
  endfunction

  // monitor: operand forwarding, verdict record, pass-through bus, reset
  always @(posedge clk) begin
    int slot;
    edge_count++;
    if (edge_count >= CYCLE_LIMIT) begin
      fail($sformatf("watchdog: %0d cycles", edge_count));
      finish_run();
    end

    if (checking) begin
      // operand register
      if (operand_reset) begin
        if (operand_out[OP_VALID]) fail("operand_out valid while the tile is in reset");
      end else if (operand_seen[OP_VALID]) begin
        if (operand_out !== forwarded(operand_seen)) begin
          fail($sformatf("operand_out %062x, expected %062x", operand_out, forwarded(operand_seen)));
        end
      end else if (operand_out[OP_VALID]) begin
        fail("operand_out valid after an idle cycle");
      end

      // verdict record
      if (verdict_known && verdict_out !== verdict_expected && verdict_out !== verdict_alternative) begin
        fail($sformatf("verdict_out %05b, expected %05b", verdict_out, verdict_expected));
      end
      if (verdict_known && verdict_out[0]) verdicts_seen++;

      // pass-through bus
      if (hit_known && hit_out !== hit_seen) fail("hit_out is not hit_in of the cycle before");
    end

    // The tile registers rst_n once, so its reset acts from the second edge
    // at which rst_n is low. At that first edge either outcome is accepted.
    verdict_alternative = verdict_in | own_at[edge_count % RING];
    if (reset_edges > 0) begin
      verdict_expected = '0;
      if (reset_edges > 1) verdict_alternative = '0;
      for (int i = 0; i < RING; i++) begin
        own_at[i] = '0;
        east_set[i] = 1'b0;
      end
    end else begin
      verdict_expected = verdict_alternative;
    end
    own_at[edge_count % RING] = '0;
    east_set[edge_count % RING] = 1'b0;
    east_at[edge_count % RING] = '0;
    verdict_known = 1'b1;
    operand_seen = operand_in;
    operand_reset = reset_edges > 0;
    hit_seen = hit_in;
    hit_known = 1'b1;
    if (!rst_n && !scan_mode) reset_edges++;
    else reset_edges = 0;
  end

  // east neighbour: its records, and in random runs stray values between them
  always @(negedge clk) begin
    int next;
    next = (edge_count + 1) % RING;
    if ((!rst_n && !scan_mode) || reset_edges > 0) verdict_in = '0;
    else if (east_set[next]) verdict_in = east_at[next];
    else if (junk_verdicts && own_at[next] == '0 && $urandom_range(3) == 0) verdict_in = VERDICT_W'($urandom);
    else verdict_in = '0;
    hit_in = random_hit();
    scan_east_in = 2'($urandom);
    scan_west_in = 2'($urandom);
  end

  // case loading
  task automatic load_case(string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    $readmemh({folder, "sizes.hex"}, sizes);
    context_total = sizes[0];
    job_total = sizes[1];
    if (context_total == 0 || context_total > CTX_MAX || job_total == 0 || job_total > JOB_MAX) begin
      fail($sformatf("case %s does not fit: %0d contexts, %0d jobs", name, context_total, job_total));
      finish_run();
    end
    $readmemh({folder, "ctx.hex"}, ctx_mem, 0, context_total - 1);
    $readmemh({folder, "ctx_slot.hex"}, ctx_slot_mem, 0, context_total - 1);
    $readmemh({folder, "jobs.hex"}, job_mem, 0, job_total - 1);
    $readmemh({folder, "verdict.hex"}, verdict_mem, 0, job_total - 1);
    $readmemh({folder, "target.hex"}, target_mem, 0, job_total - 1);
    for (int j = 0; j < job_total; j++) begin
      context_of_job[j] = int'(target_mem[j][15:4]);
      column_of_job[j] = int'(target_mem[j][3:0]);
      if (context_of_job[j] >= context_total) fail($sformatf("job %0d of %s names a missing context", j, name));
    end
  endtask

  // drivers, one beat per cycle, set at falling edges

  function automatic logic [OP_W-1:0] idle_beat();
    logic [OP_W-1:0] beat;
    for (int word = 0; word < (OP_W + 31) / 32; word++) beat[32*word +: 32] = $urandom;
    beat[OP_VALID] = 1'b0;
    return beat;
  endfunction

  task automatic idle(int count);
    repeat (count) begin
      @(negedge clk);
      operand_in = idle_beat();
    end
  endtask

  function automatic logic [OP_W-1:0] context_beat(int slot, int context_index, int half);
    logic [OP_W-1:0] beat;
    beat = '0;
    beat[OP_VALID] = 1'b1;
    beat[OP_KIND] = 1'b1;
    beat[OP_SLOT +: 4] = 4'(slot);
    beat[OP_HALF] = 1'(half);
    beat[OP_CONTEXT +: CTX_HALF_W] = ctx_mem[context_index][CTX_HALF_W*half +: CTX_HALF_W];
    return beat;
  endfunction

  task automatic send_context_half(int slot, int context_index, int half);
    @(negedge clk);
    operand_in = context_beat(slot, context_index, half);
    context_beats_sent++;
    slot_content[slot] = half == 1 ? context_index : -1;
  endtask

  function automatic bit slot_busy(int slot);
    return edge_count + 1 - last_job_edge[slot] <= IN_FLIGHT;
  endfunction

  // a job of case job j, tested by the tile as child column
  task automatic send_job(int j, int slot, int column);
    logic [OP_W-1:0] beat;
    int capture;
    int tap;
    logic [3:0] east;
    @(negedge clk);
    beat = job_mem[j];
    beat[OP_SLOT +: 4] = 4'(slot);
    beat[OP_CHILD +: 2] = 2'(column - 1);
    operand_in = beat;
    capture = edge_count + 1;
    last_job_edge[slot] = capture;
    jobs_sent++;

    // the record of this job reaches column c 2 (COLS - 1 - c) cycles after the tile's own bit
    tap = capture + TILE_LATENCY + 2 * (COLS - 1 - column);
    own_at[tap % RING] = own_at[tap % RING] | VERDICT_W'(1) | (VERDICT_W'(verdict_mem[j][column]) << (1 + column));
    if (column < COLS - 1) begin
      east = 4'($urandom) & ~((4'b0010 << column) - 4'b0001);
      east_at[tap % RING] = {east, 1'b1};
      east_set[tap % RING] = 1'b1;
    end
  endtask

  task automatic load_all_contexts(bit spaced);
    for (int i = 0; i < context_total; i++) begin
      for (int half = 0; half < 2; half++) begin
        send_context_half(i, i, half);
        if (spaced) idle(1);
      end
    end
  endtask

  task automatic drain();
    idle(IN_FLIGHT + 4);
  endtask

  // every job at every column, one job every two cycles, context beats between
  task automatic run_columns();
    for (int column = 0; column < COLS; column++) begin
      for (int j = 0; j < job_total; j++) begin
        send_job(j, context_of_job[j], column);
        idle(1);
      end
      drain();
    end
  endtask

  // a context is loaded into a free slot in the cycles between jobs
  task automatic place_context(int context_index, output int slot);
    int choice;
    slot = -1;
    for (int s = 0; s < CONTEXTS; s++) if (slot_content[s] == context_index) slot = s;
    if (slot >= 0) return;
    choice = -1;
    while (choice < 0) begin
      choice = $urandom_range(CONTEXTS - 1);
      if (slot_busy(choice)) begin
        choice = -1;
        idle(1);
      end
    end
    idle(1);
    send_context_half(choice, context_index, 0);
    idle(1);
    send_context_half(choice, context_index, 1);
    slot = choice;
  endtask

  // random columns per stretch, gaps, context churn, stray verdicts, resets in traffic
  task automatic run_random(int rounds, bit with_resets);
    int next_job;
    int column;
    int count;
    int slot;
    int victim;
    next_job = 0;
    junk_verdicts = 1'b1;
    for (int round = 0; round < rounds; round++) begin
      column = $urandom_range(COLS - 1);
      count = $urandom_range(60, 10);
      for (int n = 0; n < count; n++) begin
        place_context(context_of_job[next_job], slot);
        send_job(next_job, slot, column);
        next_job = (next_job + 1) % job_total;

        // the cycle between jobs: a context beat for another slot, or nothing
        victim = $urandom_range(CONTEXTS - 1);
        if ($urandom_range(9) == 0 && !slot_busy(victim) && victim != slot) begin
          send_context_half(victim, $urandom_range(context_total - 1), 0);
        end else begin
          idle(1);
        end
        if ($urandom_range(5) == 0) idle(2 * $urandom_range(3));
      end
      if (with_resets && round % 7 == 3) begin
        reset_in_traffic($urandom_range(1) ? RESET_LENGTH + $urandom_range(8) : $urandom_range(4, 1));
      end else begin
        drain();
      end
    end
  endtask

  // A fresh context for every job, written into a free slot just before it
  // with its halves in either order. The tile's column stays fixed within a
  // stretch, as it does in a row, and each job runs at the column of the child
  // whose condition sits at its threshold.
  task automatic run_threshold();
    int slot;
    int first;
    for (int column = 0; column < COLS; column++) begin
      for (int j = 0; j < job_total; j++) begin
        if (column_of_job[j] != column) continue;
        slot = -1;
        while (slot < 0) begin
          slot = $urandom_range(CONTEXTS - 1);
          if (slot_busy(slot)) begin
            slot = -1;
            idle(1);
          end
        end
        first = $urandom_range(1);
        send_context_half(slot, context_of_job[j], first);
        send_context_half(slot, context_of_job[j], 1 - first);
        send_job(j, slot, column);
        idle(1 + 2 * ($urandom_range(3) == 0));
      end
      drain();
    end
  endtask

  task automatic apply_reset(int length);
    @(negedge clk);
    rst_n = 1'b0;
    operand_in = idle_beat();
    idle(length - 1);
    @(negedge clk);
    rst_n = 1'b1;
    operand_in = idle_beat();
  endtask

  // jobs are still in the pipeline when rst_n falls; their bits must not appear
  task automatic reset_in_traffic(int length);
    int slot;
    apply_reset(length);
    for (int s = 0; s < CONTEXTS; s++) last_job_edge[s] = -1000;
    // the first beat that the tile can take after the reset, on a context that survived it
    slot = -1;
    for (int s = 0; s < CONTEXTS; s++) if (slot_content[s] >= 0 && slot < 0) slot = s;
    if (slot >= 0) begin
      for (int j = 0; j < job_total; j++) begin
        if (context_of_job[j] == slot_content[slot]) begin
          send_job(j, slot, $urandom_range(COLS - 1));
          break;
        end
      end
    end
    drain();
  endtask

  // reset alone, in traffic, at several lengths; contexts survive every reset
  task automatic run_resets();
    int lengths [6] = '{1, 2, 3, RESET_LENGTH, RESET_LENGTH + 1, RESET_LENGTH + 5};
    apply_reset(RESET_LENGTH);
    drain();
    // A synchronous reset of one cycle must clear the pipeline too, while a long one
    // would let the delay line drain before the verdict register leaves reset.
    foreach (lengths[k]) begin
      for (int column = 0; column < COLS; column++) begin
        for (int j = 0; j < 12; j++) begin
          send_job((j * 7 + k) % job_total, context_of_job[(j * 7 + k) % job_total], column);
          idle(1);
        end
        reset_in_traffic(lengths[k] + (lengths[k] < RESET_LENGTH ? 0 : column));
      end
    end
    // with scan_mode high a pulse on rst_n resets nothing, so every verdict still appears
    for (int column = 0; column < COLS; column++) begin
      @(negedge clk);
      scan_mode = 1'b1;
      for (int j = 0; j < 12; j++) begin
        send_job(j, context_of_job[j], column);
        if (j == 3) rst_n = 1'b0;
        if (j == 5) rst_n = 1'b1;
        idle(1);
      end
      idle(2);
      scan_mode = 1'b0;
      drain();
    end

    junk_verdicts = 1'b0;
    run_columns();
  endtask

  // test selection
  initial begin
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    operand_in = '0;
    verdict_in = '0;
    hit_in = '0;
    scan_east_in = '0;
    scan_west_in = '0;
    edge_count = 0;
    errors = 0;
    reset_edges = 0;
    checking = 1'b0;
    junk_verdicts = 1'b0;
    operand_seen = '0;
    operand_reset = 1'b1;
    verdict_expected = '0;
    verdict_alternative = '0;
    verdict_known = 1'b0;
    hit_seen = '0;
    hit_known = 1'b0;
    jobs_sent = 0;
    verdicts_seen = 0;
    context_beats_sent = 0;
    for (int i = 0; i < RING; i++) begin
      own_at[i] = '0;
      east_at[i] = '0;
      east_set[i] = 1'b0;
    end
    for (int s = 0; s < CTX_MAX; s++) begin
      slot_content[s] = -1;
      last_job_edge[s] = -1000;
    end

    if (!$value$plusargs("test=%s", test_name)) test_name = "columns";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    case (test_name)
      "edge": case_name = "tile_edge";
      "threshold": case_name = "tile_threshold";
      default: case_name = "tile_random";
    endcase
    void'($value$plusargs("case=%s", case_name));
    $display("test %s on case %s, seed %0d, TILE_LATENCY %0d", test_name, case_name, seed, TILE_LATENCY);
    load_case(case_name);
    if (test_name != "threshold" && context_total > CONTEXTS) fail("the case has more contexts than the tile");

    // reset from an unknown start; outputs are judged once it has acted
    repeat (3) @(negedge clk);
    repeat (RESET_LENGTH) @(negedge clk);
    checking = 1'b1;
    rst_n = 1'b1;
    idle(2);

    case (test_name)
      "threshold": begin
        run_threshold();
      end
      "columns", "edge": begin
        load_all_contexts(1'b0);
        run_columns();
      end
      "random": begin
        load_all_contexts(1'b1);
        run_random(40, 1'b1);
      end
      "reset": begin
        load_all_contexts(1'b0);
        run_resets();
      end
      default: fail({"unknown test ", test_name});
    endcase
    drain();
    if (verdicts_seen < jobs_sent / 2) fail($sformatf("only %0d verdict records for %0d jobs", verdicts_seen, jobs_sent));
    $display("%0d jobs, %0d context beats, %0d verdict records checked", jobs_sent, context_beats_sent, verdicts_seen);
    finish_run();
  end

endmodule

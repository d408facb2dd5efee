// Self-checking testbench of holdenite_scu, driven by the reference model's vectors
`timescale 1ns/1ps

module scu_tb;
  import scu_pkg::*;

  // vector memory sizes
  localparam int FILL_MAX = 1024;
  localparam int REQ_MAX = 2048;
  localparam int RECORD_MAX = 16384;
  localparam int PAIR_MAX = 512;

  // reset timing
  localparam int RESET_MIN = 16;
  // Edges after rst_n falls by which the ports must show reset. The specification
  // gives no assertion latency, so we allow the two-flop synchronizer and the
  // registered distribution with margin.
  localparam int RESET_SEEN = 6;

  // run limits
  localparam int CYCLE_LIMIT = 60000;
  localparam int QUIET_LIMIT = 4000;
  localparam int ERROR_LIMIT = 20;
  // A fill may pass once the end records of its pairs are queued, which the bench
  // sees later. With res_ready high the queue empties within this many cycles.
  localparam int HOLD_MARGIN = 48;
  // one test per tile every two cycles
  localparam int TESTS_PER_1000_MIN = 500;
  // The counting window opens this many cycles after the first request beat is
  // taken and is fixed before the run. Both lengths are even, so every row gets
  // the same number of bus cycles, and both close before the case's last
  // request beat is taken.
  localparam int WINDOW_START = 500;
  localparam int WORKLOAD_WINDOW = 5000;
  localparam int LEAFHEAVY_WINDOW = 2500;
  // The sustained runs count only the rows that their pairs name, and pass only
  // when those rows take a job in every bus cycle of the window.
  localparam int SUSTAINED_START = 1000;
  localparam int SUSTAINED_WINDOW = 5000;
  localparam int SUSTAINED_ROW_WINDOW = 2000;
  // A pair whose beat 2 is taken at edge t sits in a shear pair record alone from
  // t + 4 and can leave the front end from t + 15. A fill taken this many cycles
  // after beat 2 has its compare made in that span.
  localparam int RECORD_FIRST = 3;
  localparam int RECORD_LAST = 13;

  // ports
  logic               clk;
  logic               rst_n;
  logic               req_valid;
  logic               req_ready;
  logic [REQ_W-1:0]   req_data;
  logic               fill_valid;
  logic               fill_ready;
  logic [FILL_W-1:0]  fill_data;
  logic               res_valid;
  logic               res_ready;
  logic [RES_W-1:0]   res_data;
  logic [HIT_W-1:0]   hit_return_in;
  logic [HIT_W-1:0]   hit_return_out;
  logic               scan_en;
  logic               scan_mode;
  logic [SCAN_W-1:0]  scan_in;
  logic [SCAN_W-1:0]  scan_out;
  logic [15:0]        job_count;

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

  // run options
  real   period_ns;
  string test_name;
  string case_name;
  int    seed;

  // case vectors
  logic [31:0]        sizes [8];
  logic [31:0]        fill2_sizes [2];
  logic [31:0]        fill2_at_mem [FILL_MAX];
  logic [31:0]        alt_sizes [3];
  logic [31:0]        alt_mem [3*PAIR_MAX];
  logic [FILL_W-1:0]  fill_mem [FILL_MAX];
  logic [FILL_W-1:0]  fill2_mem [FILL_MAX];
  logic [REQ_W-1:0]   req_mem [REQ_MAX];
  logic [31:0]        expect_mem [RECORD_MAX];
  logic [31:0]        exact_mem [RECORD_MAX];
  logic [31:0]        pair_mem [PAIR_MAX];
  int fill_total;
  int fill2_total;
  int fill2_after;
  int req_total;
  int expect_total;
  int exact_total;
  int pair_total;
  int alt_total;
  int alt_first [PAIR_MAX];
  int alt_count [PAIR_MAX];
  int exact_alt_total;

  // request stream as sent, the case's beats with the bench's own insertions
  logic [REQ_W-1:0]   stream [REQ_MAX];
  int stream_total;

  // expectations per pair, in the order of the model's results
  int          pair_tag [PAIR_MAX];
  int          pair_jobs [PAIR_MAX];
  int          pair_first [PAIR_MAX];
  int          pair_count [PAIR_MAX];
  int          pair_matched [PAIR_MAX];
  bit          pair_taken [PAIR_MAX];
  bit          pair_done [PAIR_MAX];
  bit          pair_lost [PAIR_MAX];
  bit          pair_switched [PAIR_MAX];
  int          pair_level [PAIR_MAX];
  int          pair_base [PAIR_MAX];
  logic [3:0]  pair_rows [PAIR_MAX];
  int          pair_taken_cycle [PAIR_MAX];
  bit          record_matched [RECORD_MAX];
  int          tag_pair [int];
  logic [3:0]  received_leaves [int];

  // end records in order of arrival
  int end_pair [PAIR_MAX];
  int end_cycle [PAIR_MAX];
  int end_total;
  real end_progress [PAIR_MAX];
  real progress_jobs;
  int pair_hold_cycle [PAIR_MAX];
  int pair_hold_res_low [PAIR_MAX];
  int res_low_cycles;
  logic [FILL_W-1:0] last_fill_beat;

  // sender controls, set by the test sequence at falling edges
  bit req_run;
  int req_stop;
  int req_index;
  int req_gap_pct;
  int fill_source;
  int fill_index;
  int fill_stop;
  int fill_gap_pct;
  int rewrite_next;
  bit fill2_armed;
  int fill2_index;
  int fill2_trigger_cycle;
  int window_early;
  int window_front;
  int window_record;
  int res_mode;
  int res_pct;
  int res_phase;
  int res_phase_left;

  // link state seen by the bench
  int cycle;
  int errors;
  int low_edges;
  bit checking;
  bit ports_up;
  bit expect_fill_ready;
  bit res_held;
  bit random_inputs;
  bit rewrite_once;
  int offered_source;
  logic [RES_W-1:0] res_held_data;
  int frame_expected;
  logic [REQ_W-1:0] frame_beat0;
  logic [3:0] row_enable_seen;
  int last_transfer_cycle;
  int last_req_cycle;
  int first_req_cycle;
  int records_received;
  int fill_wait_cycles;
  int fill_rate_misses;
  int pairs_lost;
  int resets_applied;
  int throughput;
  logic [HIT_W-1:0] hit_history [8];
  int hit_known;

  // end order of single-row cases
  bit end_order_checked;
  int end_order_count;
  int end_order_late;

  // jobs of the pairs ended since the last reset
  int ended_jobs;
  int job_count_compares;
  bit job_count_failed;
  bit reset_count_failed;

  // counting window on job_count
  int window_start;
  int window_length;
  logic [3:0] window_rows;
  bit window_full_rate;
  int window_first;
  int window_edges;
  int window_idle;
  bit window_closed;
  logic [15:0] window_start_count;
  logic [15:0] window_end_count;
  realtime window_start_time;
  realtime window_end_time;

  // error reporting
  task automatic fail(string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
    if (errors >= ERROR_LIMIT) begin
      finish_run();
    end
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
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  function automatic int table_words(int level);
    case (level)
      1: return 2;
      2: return 10;
      3: return 42;
      4: return 170;
      default: return 256;
    endcase
  endfunction

  function automatic logic [HIT_W-1:0] random_hit();
    logic [HIT_W-1:0] value;
    for (int word = 0; word < HIT_W / 32; word++) begin
      value[32*word +: 32] = $urandom;
    end
    return value;
  endfunction

  // case loading
  task automatic load_case(string name);
    string folder;
    int group;
    int tag;
    folder = {"tests/cases/", name, "/"};
    tag_pair.delete();
    received_leaves.delete();
    alt_total = 0;
    exact_alt_total = 0;
    fill2_total = 0;
    for (int i = 0; i < 8; i++) sizes[i] = 0;
    $readmemh({folder, "sizes.hex"}, sizes);
    fill_total = sizes[0];
    req_total = sizes[1];
    expect_total = sizes[2];
    exact_total = sizes[3];
    pair_total = sizes[7];
    if (fill_total > FILL_MAX || req_total > REQ_MAX - 8 || expect_total > RECORD_MAX
        || exact_total > RECORD_MAX || pair_total > PAIR_MAX || pair_total == 0) begin
      fail($sformatf("case %s does not fit the bench: sizes %0d %0d %0d %0d %0d", name,
                     fill_total, req_total, expect_total, exact_total, pair_total));
      finish_run();
    end
    if (fill_total > 0) $readmemh({folder, "fill.hex"}, fill_mem, 0, fill_total - 1);
    $readmemh({folder, "req.hex"}, req_mem, 0, req_total - 1);
    $readmemh({folder, "expect.hex"}, expect_mem, 0, expect_total - 1);
    if (exact_total > 0) $readmemh({folder, "exact.hex"}, exact_mem, 0, exact_total - 1);
    $readmemh({folder, "pairs.hex"}, pair_mem, 0, pair_total - 1);

    // group expected records by pair, an end record closing each group
    group = 0;
    for (int i = 0; i < PAIR_MAX; i++) begin
      pair_count[i] = 0;
      pair_matched[i] = 0;
      pair_taken[i] = 1'b0;
      pair_done[i] = 1'b0;
      pair_lost[i] = 1'b0;
      pair_switched[i] = 1'b0;
      pair_level[i] = 0;
      pair_base[i] = 0;
      pair_rows[i] = '0;
      pair_taken_cycle[i] = 0;
      pair_hold_cycle[i] = -1;
      pair_hold_res_low[i] = 0;
    end
    for (int i = 0; i < RECORD_MAX; i++) record_matched[i] = 1'b0;
    pair_first[0] = 0;
    for (int i = 0; i < expect_total; i++) begin
      if (group >= pair_total) begin
        fail($sformatf("expect.hex of %s has more groups than pairs.hex", name));
        finish_run();
      end
      pair_count[group]++;
      if (expect_mem[i][31:30] >= 2) begin
        group++;
        if (group < PAIR_MAX) pair_first[group] = i + 1;
      end
    end
    if (group != pair_total) begin
      fail($sformatf("expect.hex of %s closes %0d pairs, pairs.hex lists %0d", name, group, pair_total));
      finish_run();
    end
    for (int g = 0; g < pair_total; g++) begin
      tag = pair_mem[g][31:16];
      pair_tag[g] = tag;
      pair_jobs[g] = pair_mem[g][15:0];
      if (expect_mem[pair_first[g] + pair_count[g] - 1][29:14] != tag[15:0]) begin
        fail($sformatf("pair %0d of %s: end record and pairs.hex disagree on the tag", g, name));
      end
      if (tag_pair.exists(tag)) begin
        fail($sformatf("tag %04x repeats in %s", tag, name));
      end
      tag_pair[tag] = g;
    end
  endtask

  // Late fills, each offered a set number of cycles after a request beat is first
  // offered, and the outcomes of pairs that read a late fill's word if their last
  // beat is taken after it.
  task automatic load_late_fills(string name);
    string folder;
    int group;
    folder = {"tests/cases/", name, "/"};
    $readmemh({folder, "fill2_sizes.hex"}, fill2_sizes);
    fill2_total = fill2_sizes[0];
    fill2_after = fill2_sizes[1];
    if (fill2_total > FILL_MAX || fill2_total == 0) begin
      fail("fill2.hex does not fit the bench");
      finish_run();
    end
    $readmemh({folder, "fill2.hex"}, fill2_mem, 0, fill2_total - 1);
    $readmemh({folder, "fill2_at.hex"}, fill2_at_mem, 0, fill2_total - 1);
    $readmemh({folder, "alt_sizes.hex"}, alt_sizes);
    alt_total = alt_sizes[0];
    exact_alt_total = alt_sizes[2];
    if (alt_total > PAIR_MAX || expect_total + alt_sizes[1] > RECORD_MAX
        || exact_total + exact_alt_total > RECORD_MAX) begin
      fail("the alternative outcomes do not fit the bench");
      finish_run();
    end
    if (alt_total == 0) return;
    $readmemh({folder, "alt.hex"}, alt_mem, 0, 3 * alt_total - 1);
    $readmemh({folder, "expect_alt.hex"}, expect_mem, expect_total, expect_total + alt_sizes[1] - 1);
    if (exact_alt_total > 0) begin
      $readmemh({folder, "exact_alt.hex"}, exact_mem, exact_total, exact_total + exact_alt_total - 1);
    end
    group = 0;
    alt_first[0] = expect_total;
    alt_count[0] = 0;
    for (int i = expect_total; i < expect_total + alt_sizes[1]; i++) begin
      alt_count[group]++;
      if (expect_mem[i][31:30] >= 2) begin
        group++;
        if (group < PAIR_MAX) begin
          alt_first[group] = i + 1;
          alt_count[group] = 0;
        end
      end
    end
    if (group != alt_total) fail($sformatf("expect_alt.hex of %s closes %0d groups, alt.hex lists %0d", name, group, alt_total));
  endtask

  // a late fill taken at this edge: pairs on its table whose last beat is still to come read the new word
  task automatic late_fill_taken(int index);
    int g;
    int first_pair;
    first_pair = int'(fill2_at_mem[index][31:20]) - 1;
    for (int j = 0; j < alt_total; j++) begin
      if (alt_mem[3*j + 1] == index) begin
        g = alt_mem[3*j];
        if (!pair_taken[g]) begin
          pair_first[g] = alt_first[j];
          pair_count[g] = alt_count[j];
          pair_jobs[g] = alt_mem[3*j + 2];
          pair_switched[g] = 1'b1;
        end
      end
    end
    if (first_pair >= 0) begin
      if (!pair_taken[first_pair]) begin
        window_early++;
        $display("late fill %0d taken at cycle %0d, before the last beat of tag %04x", index, cycle, pair_tag[first_pair]);
      end else begin
        if (cycle - pair_taken_cycle[first_pair] <= 14) window_front++;
        if (cycle - pair_taken_cycle[first_pair] >= RECORD_FIRST
            && cycle - pair_taken_cycle[first_pair] <= RECORD_LAST) begin
          window_record++;
        end
        $display("late fill %0d taken at cycle %0d, %0d cycles after the last beat of tag %04x", index, cycle,
                 cycle - pair_taken_cycle[first_pair], pair_tag[first_pair]);
      end
    end
  endtask

  // request stream: the case's beats, optionally after beats of the bench's own
  task automatic build_stream(int config_first);
    stream_total = 0;
    if (config_first) begin
      stream[stream_total] = '0;
      stream[stream_total][3:2] = 2'd1;
      stream[stream_total][7:4] = 4'hF;
      stream_total++;
    end
    for (int i = 0; i < req_total; i++) begin
      stream[stream_total] = req_mem[i];
      stream_total++;
    end
  endtask

  // link bookkeeping

  task automatic pair_taken_whole(logic [REQ_W-1:0] beat0);
    int tag;
    int g;
    tag = beat0[19:4];
    if (!tag_pair.exists(tag)) begin
      fail($sformatf("pair with tag %04x taken whole, but the model has no result for it", tag));
      return;
    end
    g = tag_pair[tag];
    if (pair_taken[g]) begin
      fail($sformatf("pair with tag %04x taken twice", tag));
      return;
    end
    pair_taken[g] = 1'b1;
    pair_taken_cycle[g] = cycle;
    pair_level[g] = beat0[22:20];
    pair_rows[g] = beat0[26:23];
    pair_base[g] = beat0[34:27];
  endtask

  // the interface's framing rule, kept to know which pairs the block holds
  task automatic request_taken(logic [REQ_W-1:0] beat);
    int number;
    number = beat[1:0];
    if (number == 0) begin
      frame_expected = 0;
      if (beat[3:2] == 2'd0) begin
        frame_beat0 = beat;
        frame_expected = 1;
      end else if (beat[3:2] == 2'd1) begin
        row_enable_seen = beat[7:4];
      end
    end else if (number != frame_expected) begin
      frame_expected = 0;
    end else begin
      frame_expected++;
      if (frame_expected == 3) begin
        pair_taken_whole(frame_beat0);
        frame_expected = 0;
      end
    end
  endtask

  task automatic record_taken(logic [31:0] record);
    int tag;
    int g;
    int found;
    tag = record[29:14];
    records_received++;
    if (!tag_pair.exists(tag)) begin
      fail($sformatf("record %08x has a tag that no pair carries", record));
      return;
    end
    g = tag_pair[tag];
    if (!pair_taken[g]) begin
      fail($sformatf("record %08x of a pair that was not taken whole", record));
      return;
    end
    if (pair_lost[g]) begin
      fail($sformatf("record %08x of a pair cut by reset", record));
      return;
    end
    if (pair_done[g]) begin
      fail($sformatf("record %08x after the end record of its pair", record));
      return;
    end
    found = -1;
    for (int i = pair_first[g]; i < pair_first[g] + pair_count[g]; i++) begin
      if (found < 0 && !record_matched[i] && expect_mem[i] == record) found = i;
    end
    if (found < 0) begin
      fail($sformatf("record %08x is not expected (tag %04x, %0d of %0d records so far)",
                     record, tag, pair_matched[g], pair_count[g]));
      return;
    end
    record_matched[found] = 1'b1;
    pair_matched[g]++;
    progress_jobs += real'(pair_jobs[g]) / real'(pair_count[g]);
    if (record[31:30] == 2'd1) begin
      if (received_leaves.exists(record[29:6])) begin
        received_leaves[record[29:6]] = received_leaves[record[29:6]] | record[5:2];
      end else begin
        received_leaves[record[29:6]] = record[5:2];
      end
    end
    if (record[31:30] >= 2'd2) begin
      if (pair_matched[g] != pair_count[g]) begin
        fail($sformatf("end record of tag %04x came before %0d of its leaves records",
                       tag, pair_count[g] - pair_matched[g]));
      end
      pair_done[g] = 1'b1;
      ended_jobs += pair_jobs[g];
      if (end_order_checked) end_order(g);
      end_pair[end_total] = g;
      end_cycle[end_total] = cycle;
      end_progress[end_total] = progress_jobs;
      end_total++;
      if (pair_hold_cycle[g] >= 0 && cycle - pair_hold_cycle[g] > HOLD_MARGIN
          && res_low_cycles == pair_hold_res_low[g]) begin
        fail($sformatf("req_ready was high at cycle %0d while a fill beat waited for tag %04x, whose end record came %0d cycles later",
                       pair_hold_cycle[g], tag, cycle - pair_hold_cycle[g]));
      end
    end
  endtask

  // Walks of one shape on one row end in the order in which they started, so every
  // pair of the same shape taken before this one must have ended. In these cases
  // pairs of one shape are exactly those with the same job count. Only the first
  // miss is reported.
  task automatic end_order(int g);
    int earlier;
    earlier = -1;
    for (int h = 0; h < pair_total; h++) begin
      if (pair_taken[h] && !pair_done[h] && !pair_lost[h] && pair_jobs[h] == pair_jobs[g]
          && pair_taken_cycle[h] < pair_taken_cycle[g]
          && (earlier < 0 || pair_taken_cycle[h] < pair_taken_cycle[earlier])) begin
        earlier = h;
      end
    end
    end_order_count++;
    if (earlier >= 0) begin
      end_order_late++;
      if (end_order_late == 1) begin
        fail($sformatf("end record of tag %04x (taken at cycle %0d) came before that of tag %04x (taken at cycle %0d)",
                       pair_tag[g], pair_taken_cycle[g], pair_tag[earlier], pair_taken_cycle[earlier]));
      end
    end
  endtask

  // a fill may wait only behind a pair taken on its rows whose table holds its address
  function automatic bit fill_conflict(logic [FILL_W-1:0] beat);
    int address;
    address = beat[71:64];
    for (int g = 0; g < pair_total; g++) begin
      if (pair_taken[g] && !pair_done[g] && !pair_lost[g] && (pair_rows[g] & beat[75:72]) != 0
          && address >= pair_base[g] && address < pair_base[g] + table_words(pair_level[g])) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // pairs that a waiting fill beat names while req_ready is high; judged when their end records arrive
  task automatic mark_fill_holds(logic [FILL_W-1:0] beat);
    int address;
    address = beat[71:64];
    for (int g = 0; g < pair_total; g++) begin
      if (pair_taken[g] && !pair_done[g] && !pair_lost[g] && (pair_rows[g] & beat[75:72]) != 0
          && address >= pair_base[g] && address < pair_base[g] + table_words(pair_level[g])
          && pair_hold_cycle[g] < 0) begin
        pair_hold_cycle[g] = cycle;
        pair_hold_res_low[g] = res_low_cycles;
      end
    end
  endtask

  function automatic int pairs_open();
    int open;
    open = 0;
    for (int g = 0; g < pair_total; g++) begin
      if (pair_taken[g] && !pair_done[g] && !pair_lost[g]) open++;
    end
    return open;
  endfunction

  // pairs in the block when a reset ends are lost, with no record
  task automatic reset_released();
    for (int g = 0; g < pair_total; g++) begin
      if (pair_taken[g] && !pair_done[g] && !pair_lost[g]) begin
        pair_lost[g] = 1'b1;
        pairs_lost++;
      end
    end
    frame_expected = 0;
    row_enable_seen = 4'hF;
    ended_jobs = 0;
    job_count_failed = 1'b0;
    reset_count_failed = 1'b0;
  endtask

  // cycle-by-cycle monitor and senders
  always @(posedge clk) begin
    int next_req;
    int next_fill;
    int open_now;
    bit fill_taken;
    logic [FILL_W-1:0] fill_beat;

    cycle++;
    if (cycle >= CYCLE_LIMIT) begin
      fail($sformatf("watchdog: %0d cycles", cycle));
      finish_run();
    end
    open_now = checking ? pairs_open() : 0;
    if (checking && (open_now > 0 || req_index < req_stop || (fill2_armed && fill2_index < fill2_total)) && cycle - last_transfer_cycle > QUIET_LIMIT) begin
      fail($sformatf("watchdog: no transfer for %0d cycles, %0d pairs open, %0d of %0d beats sent",
                     QUIET_LIMIT, open_now, req_index, req_stop));
      for (int g = 0; g < pair_total; g++) begin
        if (pair_taken[g] && !pair_done[g] && !pair_lost[g]) begin
          $display("  open: tag %04x taken at cycle %0d, %0d of %0d records", pair_tag[g], pair_taken_cycle[g],
                   pair_matched[g], pair_count[g]);
        end
      end
      finish_run();
    end

    // reset window
    if (!rst_n && !scan_mode) begin
      low_edges++;
      if (low_edges >= RESET_SEEN) begin
        if (!checking) last_transfer_cycle = cycle;
        checking = 1'b1;
        if (req_ready || fill_ready || res_valid) begin
          fail($sformatf("in reset: req_ready %b fill_ready %b res_valid %b", req_ready, fill_ready, res_valid));
        end
        if (job_count !== 16'd0 && !reset_count_failed) begin
          fail($sformatf("in reset: job_count %04x, not 0", job_count));
          reset_count_failed = 1'b1;
        end
      end
      ports_up = 1'b0;
      expect_fill_ready = 1'b0;
      res_held = 1'b0;
    end else if (low_edges > 0) begin
      if (low_edges < RESET_MIN && checking) begin
        fail($sformatf("bench: reset held for %0d edges only", low_edges));
      end
      if (checking) reset_released();
      low_edges = 0;
    end

    // pass-through bus, ROWS cycles for every bit
    for (int i = 7; i > 0; i--) hit_history[i] = hit_history[i - 1];
    hit_history[0] = hit_return_in;
    if (hit_known < 8) hit_known++;
    if (hit_known > ROWS && hit_return_out !== hit_history[ROWS]) begin
      fail($sformatf("hit_return_out differs from hit_return_in %0d cycles before", ROWS));
    end

    next_req = req_index;
    next_fill = fill_index;
    fill_taken = 1'b0;
    fill_beat = fill_data;
    if (checking && (rst_n || scan_mode)) begin
      // Job counter against the ended walks. With no pair open since the last
      // edge, every job of the pairs taken since the reset has entered the array.
      if (open_now == 0) begin
        if (ended_jobs > 0) job_count_compares++;
        if (job_count !== 16'(ended_jobs) && !job_count_failed) begin
          fail($sformatf("job_count %04x, but the pairs ended since the reset have %0d jobs (%04x modulo 2^16)",
                         job_count, ended_jobs, 16'(ended_jobs)));
          job_count_failed = 1'b1;
        end
      end

      // request link
      if (req_valid && req_ready) begin
        request_taken(req_data);
        next_req = req_index + 1;
        last_transfer_cycle = cycle;
        last_req_cycle = cycle;
        if (first_req_cycle < 0) first_req_cycle = cycle;
      end

      // result link
      if (res_held && (!res_valid || res_data !== res_held_data)) begin
        fail($sformatf("result beat changed while stalled: %016x then valid %b data %016x",
                       res_held_data, res_valid, res_data));
      end
      if (res_valid && res_ready) begin
        last_transfer_cycle = cycle;
        if (res_data[31:30] == 2'd0) begin
          fail($sformatf("result beat %016x has no record in record 0", res_data));
        end else begin
          record_taken(res_data[31:0]);
        end
        if (res_data[63:62] != 2'd0) record_taken(res_data[63:32]);
      end
      res_held = res_valid && !res_ready;
      if (!res_ready) res_low_cycles++;
      res_held_data = res_data;

      // fill link
      if (ports_up && !fill_ready) begin
        fill_wait_cycles++;
        if (req_ready && !expect_fill_ready) mark_fill_holds(last_fill_beat);
        if (expect_fill_ready) begin
          fill_rate_misses++;
          if (fill_rate_misses <= 3) begin
            $display("ERROR cycle %0d: fill_ready low although no busy table holds the last fill address", cycle);
          end
        end
      end
      if (fill_ready) ports_up = 1'b1;
      if (fill_valid && fill_ready) begin
        fill_taken = 1'b1;
        last_transfer_cycle = cycle;
        if (offered_source == 1) next_fill = fill_index + 1;
        if (offered_source == 2) begin
          late_fill_taken(fill2_index);
          fill2_index++;
          fill2_trigger_cycle = -1;
        end
        expect_fill_ready = ports_up && !fill_conflict(fill_beat);
        last_fill_beat = fill_beat;
      end else if (fill_ready) begin
        expect_fill_ready = ports_up;
      end
    end

    // Counting window, the same edges as the count at the array. The value read at
    // an edge holds the beats of the edges before it, so job_count is read at the
    // window's first edge and at the edge after its last.
    if (window_length > 0 && !window_closed && first_req_cycle >= 0 && cycle >= first_req_cycle + window_start) begin
      if (window_edges == 0) begin
        window_first = cycle;
        window_start_count = job_count;
        window_start_time = $realtime;
      end
      if (window_edges == window_length) begin
        window_end_count = job_count;
        window_end_time = $realtime;
        window_closed = 1'b1;
      end else begin
        if (!req_valid || !rst_n) window_idle++;
        window_edges++;
      end
    end
    req_index <= next_req;
    fill_index <= next_fill;

    if (random_inputs) begin
      req_valid <= 1'($urandom);
      req_data <= {REQ_W/32{$urandom}};
      fill_valid <= 1'($urandom);
      fill_data <= {FILL_W/32{$urandom}};
      res_ready <= 1'($urandom);
    end else begin
      // request sender: a beat that has not moved is held
      if (req_valid && checking && !(req_ready && (rst_n || scan_mode))) begin
        req_valid <= 1'b1;
      end else if (req_run && next_req < req_stop && $urandom_range(99) >= req_gap_pct) begin
        req_valid <= 1'b1;
        req_data <= stream[next_req];
      end else begin
        req_valid <= 1'b0;
        req_data <= {REQ_W/32{$urandom}};
      end

      // fill sender: table fills, rewrites of them, and the late fills of fill_busy
      if (fill2_armed && fill_source != 2 && next_req >= fill2_after && !(fill_valid && !fill_taken)) begin
        fill_source = 2;
      end
      if (fill_valid && checking && !fill_taken) begin
        fill_valid <= 1'b1;
      end else if (rewrite_once) begin
        fill_valid <= 1'b1;
        fill_data <= fill_mem[rewrite_next];
        rewrite_next = (rewrite_next + 1) % fill_total;
        rewrite_once = 1'b0;
        offered_source = 3;
      end else if (fill_source == 2 && fill2_index < fill2_total && late_fill_due(next_req)
                   && $urandom_range(99) >= fill_gap_pct) begin
        fill_valid <= 1'b1;
        fill_data <= fill2_mem[fill2_index];
        offered_source = 2;
      end else if (fill_source == 1 && next_fill < fill_stop && $urandom_range(99) >= fill_gap_pct) begin
        fill_valid <= 1'b1;
        fill_data <= fill_mem[next_fill];
        offered_source = 1;
      end else if (fill_source == 3 && $urandom_range(99) >= fill_gap_pct) begin
        fill_valid <= 1'b1;
        fill_data <= fill_mem[rewrite_next];
        rewrite_next = (rewrite_next + 1) % fill_total;
        offered_source = 3;
      end else begin
        fill_valid <= 1'b0;
        fill_data <= {FILL_W/32{$urandom}};
      end

      // result sink
      case (res_mode)
        0: res_ready <= 1'b1;
        1: res_ready <= $urandom_range(99) < res_pct;
        default: begin
          // long stretches low, then random toggling, then high
          if (res_phase_left == 0) begin
            res_phase = (res_phase + 1) % 3;
            res_phase_left = res_phase == 0 ? $urandom_range(600, 100)
                           : res_phase == 1 ? $urandom_range(300, 50) : $urandom_range(100, 20);
          end
          res_phase_left--;
          res_ready <= res_phase == 0 ? 1'b0 : res_phase == 1 ? 1'($urandom_range(1)) : 1'b1;
        end
      endcase
    end

    hit_return_in <= random_hit();
    scan_in <= SCAN_W'($urandom);
  end

  // a late fill is due its delay after the cycle in which its request beat is first offered
  function automatic bit late_fill_due(int next_req);
    if (next_req < int'(fill2_at_mem[fill2_index][19:8])) return 1'b0;
    if (fill2_trigger_cycle < 0) fill2_trigger_cycle = cycle;
    return cycle >= fill2_trigger_cycle + int'(fill2_at_mem[fill2_index][7:0]);
  endfunction

  // test sequence tasks, all acting at falling edges

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic apply_reset(int length, bit random_phase);
    if (random_phase) #(period_ns * $urandom_range(9, 1) / 20.0);
    rst_n = 1'b0;
    resets_applied++;
    repeat (length) @(posedge clk);
    @(negedge clk);
  endtask

  task automatic release_reset();
    rst_n = 1'b1;
  endtask

  task automatic send_until(int stop);
    req_stop = stop;
    req_run = 1'b1;
    while (req_index < stop) @(negedge clk);
  endtask

  task automatic drain();
    while (pairs_open() > 0 || req_index < req_stop || req_valid) @(negedge clk);
    wait_cycles(40);
  endtask

  task automatic fill_all(int gap_pct);
    fill_gap_pct = gap_pct;
    fill_stop = fill_total;
    fill_source = 1;
    while (fill_index < fill_total) @(negedge clk);
    fill_source = 0;
    wait_cycles(4);
  endtask

  // start from a reset with the inputs idle
  task automatic first_reset();
    rst_n = 1'b0;
    wait_cycles(RESET_MIN + 4);
    release_reset();
    wait_cycles(4);
  endtask

  // figures and end-of-run checks

  task automatic final_checks(bit all_pairs);
    int missing;
    int never;
    int leaves_missing;
    int key;
    logic [3:0] got;
    missing = 0;
    never = 0;
    for (int g = 0; g < pair_total; g++) begin
      if (pair_taken[g] && !pair_lost[g] && !pair_done[g]) begin
        missing++;
        if (missing <= 5) begin
          fail($sformatf("pair %04x has no end record (%0d of %0d records)", pair_tag[g],
                         pair_matched[g], pair_count[g]));
        end
      end
      if (!pair_taken[g]) never++;
    end
    if (missing > 5) fail($sformatf("%0d pairs without an end record", missing));
    if (all_pairs && never > 0) fail($sformatf("%0d pairs of the case were never taken whole", never));
    if (res_valid) fail("res_valid high after every pair has ended");
    if (fill_rate_misses > 0) fail($sformatf("fill link below full rate in %0d cycles", fill_rate_misses));

    // leaves of the exact model missing from what arrived
    leaves_missing = 0;
    for (int i = 0; i < exact_total + exact_alt_total; i++) begin
      key = exact_mem[i][29:6];
      if (tag_pair.exists(int'(exact_mem[i][29:14])) && pair_done[tag_pair[int'(exact_mem[i][29:14])]]
          && pair_switched[tag_pair[int'(exact_mem[i][29:14])]] == (i >= exact_total)) begin
        got = received_leaves.exists(key) ? received_leaves[key] : 4'h0;
        for (int c = 0; c < 4; c++) begin
          if (exact_mem[i][2 + c] && !got[c]) leaves_missing++;
        end
      end
    end
    $display("job_count %04x, %0d jobs of the pairs ended since the reset, compared in %0d cycles", job_count,
             ended_jobs, job_count_compares);
    if (job_count_compares == 0) fail("job_count was never compared with the jobs of ended pairs");
    $display("FIGURE false_rejects %0d", leaves_missing);
    if (leaves_missing > 0) fail($sformatf("%0d leaves of the exact model were rejected", leaves_missing));
    $display("records %0d received of %0d expected, %0d pairs ended, %0d lost to reset, %0d not taken",
             records_received, expect_total, end_total, pairs_lost, never);
    $display("survival rate %0d/%0d = %0.3f", sizes[6], sizes[5], real'(sizes[6]) / real'(sizes[5]));
  endtask

  // Estimated throughput from the result link, printed beside the count. The pairs still
  // walking at either end of its window would skew a count of whole pairs, so each pair is
  // credited with its jobs in proportion to its records delivered.
  task automatic throughput_estimate(string estimate_name);
    int first;
    int last;
    int whole_jobs;
    int window;
    real jobs;
    int all_jobs;
    all_jobs = 0;
    for (int g = 0; g < pair_total; g++) all_jobs += pair_done[g] ? pair_jobs[g] : 0;
    if (end_total > 0 && first_req_cycle >= 0) begin
      $display("whole run: %0.1f tests per tile per 1000 cycles (%0d jobs, cycles %0d to %0d)",
               1000.0 * 4 * all_jobs / (ROWS * COLS * real'(end_cycle[end_total - 1] - first_req_cycle)),
               all_jobs, first_req_cycle, end_cycle[end_total - 1]);
    end
    first = 9;
    last = -1;
    for (int i = first + 1; i < end_total; i++) begin
      if (end_cycle[i] < last_req_cycle) last = i;
    end
    window = last < 0 ? 0 : end_cycle[last] - end_cycle[first];
    if (window < 500) begin
      $display("no saturated window: %0d end records, last request beat at cycle %0d", end_total, last_req_cycle);
      return;
    end
    whole_jobs = 0;
    for (int i = first + 1; i <= last; i++) whole_jobs += pair_jobs[end_pair[i]];
    jobs = end_progress[last] - end_progress[first];
    $display("saturated window: end records %0d to %0d, cycles %0d to %0d", first + 1, last + 1,
             end_cycle[first], end_cycle[last]);
    $display("  jobs credited %0.1f, %0.1f tests per tile per 1000 cycles", jobs,
             1000.0 * 4 * jobs / (ROWS * COLS * real'(window)));
    $display("  jobs of pairs ended in it %0d, %0.1f tests per tile per 1000 cycles", whole_jobs,
             1000.0 * 4 * whole_jobs / (ROWS * COLS * real'(window)));
    throughput = int'(1000.0 * 4 * jobs / (ROWS * COLS * real'(window)));
    if (estimate_name != "") begin
      $display("ESTIMATE %s %0d", estimate_name, throughput);
    end
  endtask

  // Tests per tile per 1000 cycles from job_count over the window, rounded down, so
  // rows that take a job in every bus cycle give 500 and never more
  task automatic throughput_count(string figure_name, string jobs_name, bit judged);
    logic [15:0] difference;
    int jobs;
    int figure;
    int rows;
    int full_jobs;
    rows = $countones(window_rows);
    full_jobs = rows * window_length / 2;
    if (!window_closed) begin
      fail($sformatf("the run ended %0d cycles into the counting window of %0d (first request beat at cycle %0d)",
                     window_edges, window_length, first_req_cycle));
      return;
    end
    difference = window_end_count - window_start_count;
    jobs = int'(difference);
    figure = 1000 * jobs / (rows * window_length);
    $display("counting window: cycles %0d to %0d, %0d cycles after the first request beat at cycle %0d",
             window_first, window_first + window_length - 1, window_start, first_req_cycle);
    $display("  job_count %04x to %04x, %0d jobs in %0d bus cycles of each of %0d rows (%4b)", window_start_count,
             window_end_count, jobs, window_length / 2, rows, window_rows);
    $display("  last request beat taken at cycle %0d", last_req_cycle);
    if (jobs_name != "") $display("FIGURE %s %0d", jobs_name, jobs);
    $display("FIGURE %s %0d", figure_name, figure);
    if (figure_name == "tile_tests_per_1000_cycles") begin
      $display("FIGURE window_start_ns %0.1f", window_start_time);
      $display("FIGURE window_end_ns %0.1f", window_end_time);
    end
    if (window_idle > 0) fail($sformatf("the request link offered no beat in %0d cycles of the window", window_idle));
    if (jobs > full_jobs) begin
      fail($sformatf("%0d jobs in the window, more than the %0d bus cycles of its rows", jobs, full_jobs));
    end else if (window_full_rate && jobs < full_jobs) begin
      fail($sformatf("%0d jobs in the window, %0d bus cycles of rows %4b without a job", jobs, full_jobs - jobs,
                     window_rows));
    end
    if (judged && figure < TESTS_PER_1000_MIN) begin
      fail($sformatf("%0d tests per tile per 1000 cycles, below %0d", figure, TESTS_PER_1000_MIN));
    end
  endtask

  // Window of a test, or of one case of a chained run. A sustained test's name
  // ends in the mask of the rows that count.
  task automatic open_window(string name);
    window_start = WINDOW_START;
    window_rows = 4'((1 << ROWS) - 1);
    window_full_rate = 1'b0;
    case (name)
      "workload": window_length = WORKLOAD_WINDOW;
      "leafheavy": window_length = LEAFHEAVY_WINDOW;
      default: window_length = 0;
    endcase
    if (name.substr(0, 9) == "sustained_") begin
      window_start = SUSTAINED_START;
      window_rows = 4'(name.substr(name.len() - 4, name.len() - 1).atobin());
      window_length = $countones(window_rows) == 1 ? SUSTAINED_ROW_WINDOW : SUSTAINED_WINDOW;
      window_full_rate = 1'b1;
      if (window_rows >> ROWS != 0) begin
        fail($sformatf("test %s counts rows %4b, but the block has %0d rows", name, window_rows, ROWS));
        finish_run();
      end
    end
    window_first = -1;
    window_edges = 0;
    window_idle = 0;
    window_closed = 1'b0;
    window_start_count = '0;
    window_end_count = '0;
  endtask

  task automatic end_order_summary();
    $display("end order: %0d end records checked against link order, %0d before an earlier pair's",
             end_order_count, end_order_late);
    if (end_order_count == 0) fail("no end record was checked against link order");
  endtask

  // one sustained case at a job in every bus cycle of its rows
  task automatic run_sustained(string name);
    // every pair is the same walk, so on one row they end in link order
    end_order_checked = $countones(window_rows) == 1;
    end_order_count = 0;
    end_order_late = 0;
    build_stream(0);
    run_case(0, 0, 0, 100);
    final_checks(1'b1);
    if (end_order_checked) end_order_summary();
    end_order_checked = 1'b0;
    throughput_count($sformatf("rows%0d_%s_tile_tests_per_1000_cycles", ROWS, name),
                     $sformatf("rows%0d_%s_jobs", ROWS, name), 1'b0);
  endtask

  // Row 2 with an older walk in a higher context than a younger walk of the
  // same shape. It has no counting window.
  task automatic run_walk_age();
    end_order_checked = 1'b1;
    end_order_count = 0;
    end_order_late = 0;
    build_stream(0);
    run_case(0, 0, 0, 100);
    final_checks(1'b1);
    end_order_summary();
    end_order_checked = 1'b0;
  endtask

  // a second case in the same run, after the first has drained
  task automatic next_case(string name);
    case_name = name;
    $display("case %s", case_name);
    load_case(case_name);
    req_run = 1'b0;
    req_stop = 0;
    req_index = 0;
    fill_source = 0;
    fill_index = 0;
    fill2_armed = 1'b0;
    fill2_index = 0;
    fill2_trigger_cycle = -1;
    end_total = 0;
    records_received = 0;
    progress_jobs = 0.0;
    first_req_cycle = -1;
    fill_wait_cycles = 0;
    job_count_compares = 0;
  endtask

  // one pass over a case: fill the tables, then send every request
  task automatic run_case(int req_gap, int fill_gap, int sink_mode, int sink_pct);
    first_reset();
    fill_all(fill_gap);
    req_gap_pct = req_gap;
    res_mode = sink_mode;
    res_pct = sink_pct;
    if (fill2_total > 0) begin
      fill2_armed = 1'b1;
      fill_gap_pct = fill_gap;
    end
    send_until(stream_total);
    while (fill2_armed && fill2_index < fill2_total) @(negedge clk);
    drain();
    if (fill2_armed && fill2_index < fill2_total) begin
      fail($sformatf("only %0d of %0d late fill beats were taken", fill2_index, fill2_total));
    end
  endtask

  // a request beat and a table rewrite are offered in the first cycle after the reset
  task automatic release_with_access();
    rewrite_once = 1'b1;
    @(negedge clk);
    if (!req_valid || !fill_valid) fail("bench: no access offered for the first cycle after reset");
    release_reset();
  endtask

  // resets alone, in traffic, after each beat of a pair, at the minimum length and longer
  task automatic run_resets();
    int cut_pair;
    int lost_before;

    // random start: random inputs before the first reset
    rst_n = 1'b1;
    random_inputs = 1'b1;
    wait_cycles(24);

    // first reset at the minimum length, a configuration beat first after it
    apply_reset(RESET_MIN, 1'b1);
    random_inputs = 1'b0;
    wait_cycles(2);
    req_stop = 1;
    req_run = 1'b1;
    release_with_access();
    fill_all(0);
    wait_cycles(8);

    // idle reset, then the first pairs
    apply_reset(RESET_MIN, 1'b0);
    req_stop = 1 + 3 * 8;
    release_with_access();
    drain();
    if (pairs_lost != 0) fail("pairs lost to an idle reset");

    // reset in traffic, with results stalled at random and rewrites waiting behind busy tables
    res_mode = 1;
    res_pct = 70;
    fill_gap_pct = 94;
    fill_source = 3;
    req_stop = 1 + 3 * 28;
    while (req_index < 1 + 3 * 18 + 1) @(negedge clk);
    wait_cycles($urandom_range(6));
    apply_reset(RESET_MIN + 7, 1'b1);
    release_with_access();
    send_until(1 + 3 * 28);
    fill_source = 0;
    drain();
    if (pairs_lost == 0) fail("the reset in traffic cut no pair");
    $display("reset in traffic: %0d pairs lost", pairs_lost);

    // reset after each beat of a pair; the sender then goes on with the rest of its beats
    res_mode = 0;
    for (int beat = 0; beat < 3; beat++) begin
      cut_pair = 28 + 5 * beat;
      send_until(1 + 3 * cut_pair + beat + 1);
      req_run = 1'b0;
      wait_cycles(2);
      apply_reset(beat == 0 ? RESET_MIN : beat == 1 ? RESET_MIN + 1 : 40, 1'b0);
      req_stop = 1 + 3 * (cut_pair + 5);
      req_run = 1'b1;
      release_with_access();
      drain();
      if (pair_done[cut_pair]) fail($sformatf("the pair cut after beat %0d produced an end record", beat));
      for (int g = cut_pair + 1; g < cut_pair + 5; g++) begin
        if (!pair_done[g]) fail($sformatf("pair %0d after the cut after beat %0d did not complete", g, beat));
      end
    end

    // reset while the sink stalls and the result queue is full
    res_mode = 1;
    res_pct = 0;
    req_stop = 1 + 3 * 50;
    wait_cycles(80);
    apply_reset(RESET_MIN + 4, 1'b1);
    res_mode = 0;
    req_stop = stream_total;
    release_with_access();

    // the rest of the stream must complete exactly, across a pulse on rst_n that
    // scan_mode keeps from resetting anything
    req_stop = stream_total;
    while (req_index < 1 + 3 * 56) @(negedge clk);
    lost_before = pairs_lost;
    scan_mode = 1'b1;
    wait_cycles(2);
    rst_n = 1'b0;
    wait_cycles(RESET_MIN + 4);
    rst_n = 1'b1;
    wait_cycles(6);
    scan_mode = 1'b0;
    send_until(stream_total);
    drain();
    if (pairs_lost != lost_before) fail("pairs lost to an rst_n pulse with scan_mode high");
    $display("%0d resets applied, %0d pairs lost in all", resets_applied, pairs_lost);
  endtask

  // test selection
  initial begin
    rst_n = 1'b0;
    req_valid = 1'b0;
    req_data = '0;
    fill_valid = 1'b0;
    fill_data = '0;
    res_ready = 1'b1;
    hit_return_in = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    req_run = 1'b0;
    req_stop = 0;
    req_index = 0;
    req_gap_pct = 0;
    fill_source = 0;
    fill_index = 0;
    fill_stop = 0;
    fill_gap_pct = 0;
    rewrite_next = 0;
    fill2_armed = 1'b0;
    fill2_index = 0;
    fill2_trigger_cycle = -1;
    window_early = 0;
    window_front = 0;
    window_record = 0;
    fill2_total = 0;
    fill2_after = 0;
    res_mode = 0;
    res_pct = 100;
    res_phase = 2;
    res_phase_left = 0;
    cycle = 0;
    errors = 0;
    low_edges = 0;
    checking = 1'b0;
    ports_up = 1'b0;
    expect_fill_ready = 1'b0;
    res_held = 1'b0;
    res_held_data = '0;
    frame_expected = 0;
    frame_beat0 = '0;
    row_enable_seen = 4'hF;
    last_transfer_cycle = 0;
    last_req_cycle = 0;
    first_req_cycle = -1;
    records_received = 0;
    fill_wait_cycles = 0;
    progress_jobs = 0.0;
    res_low_cycles = 0;
    last_fill_beat = '0;
    fill_rate_misses = 0;
    pairs_lost = 0;
    resets_applied = 0;
    throughput = 0;
    end_total = 0;
    hit_known = 0;
    ended_jobs = 0;
    job_count_compares = 0;
    job_count_failed = 1'b0;
    reset_count_failed = 1'b0;
    end_order_checked = 1'b0;
    end_order_count = 0;
    end_order_late = 0;
    window_first = -1;
    window_edges = 0;
    window_idle = 0;
    window_closed = 1'b0;
    window_start_count = '0;
    window_end_count = '0;
    window_start_time = 0;
    window_end_time = 0;
    random_inputs = 1'b0;
    rewrite_once = 1'b0;
    offered_source = 0;
    for (int i = 0; i < 8; i++) hit_history[i] = '0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "smoke";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    case (test_name)
      "res_stall": case_name = "rows";
      "random_stall": case_name = "leafheavy";
      "sustained": case_name = "sustained_0111";
      default: case_name = test_name;
    endcase
    void'($value$plusargs("case=%s", case_name));
    open_window(test_name);
    $display("test %s on case %s, seed %0d, period %0.3f ns", test_name, case_name, seed, period_ns);
    load_case(case_name);

    if (test_name == "fill_busy") load_late_fills(case_name);

    case (test_name)
      "reset": begin
        build_stream(1);
        run_resets();
        final_checks(1'b0);
      end
      "res_stall": begin
        build_stream(0);
        run_case(0, 0, 2, 0);
        final_checks(1'b1);
      end
      "random_stall": begin
        build_stream(0);
        run_case(35, 30, 1, 60);
        final_checks(1'b1);
      end
      "workload": begin
        build_stream(0);
        run_case(0, 0, 0, 100);
        final_checks(1'b1);
        throughput_estimate("tile_tests_per_1000_cycles");
        throughput_count("tile_tests_per_1000_cycles", "", 1'b1);
      end
      "sustained_0111", "sustained_1111", "sustained_0001", "sustained_0010", "sustained_0100", "sustained_1000",
      "sustained_leaves_0111": begin
        run_sustained(test_name);
      end
      "walk_age": begin
        run_walk_age();
      end

      // Rows 0 to 2 together, then row 2 alone, each with its own window, then
      // the walk_age case. One run keeps the sign-off bench within its twelve runs.
      "sustained": begin
        open_window("sustained_0111");
        run_sustained("sustained_0111");
        next_case("sustained_0100");
        open_window("sustained_0100");
        run_sustained("sustained_0100");
        next_case("walk_age");
        open_window("walk_age");
        run_walk_age();
      end
      "fill_busy": begin
        build_stream(0);
        run_case(0, 0, 0, 100);
        final_checks(1'b1);
        $display("fill beats waited %0d cycles in all", fill_wait_cycles);
        if (fill_wait_cycles == 0) fail("no late fill beat waited behind a busy table");

        // then fills that meet pairs still in the front end
        next_case("fill_window");
        load_late_fills(case_name);
        build_stream(0);
        run_case(0, 0, 0, 100);
        final_checks(1'b1);
        $display("late fills: %0d before the last beat of their pair, %0d within 14 cycles after it",
                 window_early, window_front);
        if (window_early == 0 || window_front < 4) fail("too few late fills met a pair in the front end");

        // then fills that meet a pair in each of the shear unit's pair records
        next_case("fill_records");
        load_late_fills(case_name);
        window_record = 0;
        build_stream(0);
        run_case(0, 0, 0, 100);
        final_checks(1'b1);
        $display("late fills: %0d of %0d taken %0d to %0d cycles after the last beat of their pair",
                 window_record, fill2_total, RECORD_FIRST, RECORD_LAST);
        if (window_record != fill2_total) fail("a late fill missed the span in which its pair waits in a pair record");
      end
      "leafheavy": begin
        build_stream(0);
        run_case(0, 0, 0, 100);
        final_checks(1'b1);
        throughput_estimate("leafheavy_tile_tests_per_1000_cycles");
        throughput_count("leafheavy_tile_tests_per_1000_cycles", "", 1'b0);
      end
      "all_survive": begin
        build_stream(0);
        run_case(0, 0, 0, 100);
        final_checks(1'b1);
        throughput_estimate("");

        // then single row-2 walks that read stack macro 0 right behind a queued write
        next_case("stack_wait");
        build_stream(0);
        run_case(0, 0, 0, 100);
        final_checks(1'b1);

        // then rows 0 and 2 reading stack macro 0 in one cycle, row 2 behind a queued write
        next_case("stack_meet");
        build_stream(0);
        run_case(0, 0, 0, 100);
        final_checks(1'b1);
      end
      "rows", "config", "invalid", "edge", "smoke": begin
        build_stream(0);
        run_case(0, 0, 0, 100);
        final_checks(1'b1);
        throughput_estimate("");
      end
      default: begin
        fail({"unknown test ", test_name});
      end
    endcase
    finish_run();
  end

endmodule

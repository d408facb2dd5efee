// Holdenite-SCU top: links, slots, stacks, row dispatch and collection, and the tile array
module holdenite_scu
  import scu_pkg::*;
#(
  // width of the job counter's port
  parameter int JOB_COUNT_W = 16
)
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                req_valid,
  output logic                req_ready,
  input  logic [REQ_W-1:0]    req_data,

  input  logic                fill_valid,
  output logic                fill_ready,
  input  logic [FILL_W-1:0]   fill_data,

  output logic                res_valid,
  input  logic                res_ready,
  output logic [RES_W-1:0]    res_data,

  output logic [JOB_COUNT_W-1:0] job_count,

  input  logic [HIT_W-1:0]    hit_return_in,
  output logic [HIT_W-1:0]    hit_return_out,

  input  logic                scan_en,
  input  logic                scan_mode,
  input  logic [SCAN_W-1:0]   scan_in,
  output logic [SCAN_W-1:0]   scan_out
);

  // reset and phase
  logic rst_n_sync;
  logic rst;
  logic tile_rst_n;
  logic phase;

  scu_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (rst_n_sync)
  );

  assign rst = !rst_n_sync;

  // one more register in the clock strip, and one inside each tile
  always_ff @(posedge clk) begin
    tile_rst_n <= rst_n_sync;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 1'b0;
    end
    else begin
      phase <= !phase;
    end
  end

  // front end
  logic                       req_hold;
  logic [3:0]                 fill_rows;
  logic                       pair_valid;
  logic                       pair_ready;
  logic [15:0]                pair_tag;
  logic [2:0]                 pair_level;
  logic [3:0]                 pair_rows;
  logic [7:0]                 pair_base;
  logic                       pair_invalid;
  logic [CTX_W-1:0]           pair_context;
  logic [PEND-1:0]            pend_valid;
  logic [PEND-1:0][3:0]       pend_rows;
  logic [PEND-1:0][7:0]       pend_base;
  logic [PEND-1:0][2:0]       pend_level;

  scu_front u_front (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_data     (req_data),
    .req_hold     (req_hold),
    .fill_rows    (fill_rows),
    .pair_valid   (pair_valid),
    .pair_ready   (pair_ready),
    .pair_tag     (pair_tag),
    .pair_level   (pair_level),
    .pair_rows    (pair_rows),
    .pair_base    (pair_base),
    .pair_invalid (pair_invalid),
    .pair_context (pair_context),
    .pend_valid   (pend_valid),
    .pend_rows    (pend_rows),
    .pend_base    (pend_base),
    .pend_level   (pend_level)
  );

  // slots
  logic [SLOTS-1:0]                 slot_busy;
  logic [SLOTS-1:0]                 slot_root;
  logic [SLOTS-1:0][1:0]            slot_level;
  logic [SLOTS-1:0][7:0]            slot_base;
  logic [SLOTS-1:0][15:0]           slot_tag;
  logic [SLOTS-1:0][3:0]            slot_inflight;
  logic [SLOTS-1:0]                 slot_start;
  logic [SLOTS-1:0]                 tos_valid;
  logic [SLOTS-1:0]                 tos_back;
  logic [SLOTS-1:0][ENTRY_W-1:0]    tos_entry;
  logic [SLOTS-1:0][4:0]            stack_stored;

  logic [ROWS-1:0]                  context_send;
  logic                             context_half;
  logic [SLOT_W-1:0]                context_slot;
  logic [ROWS-1:0]                  bus_free;
  logic [ROWS-1:0]                  end_write;
  logic [ROWS-1:0][SLOT_W-1:0]      end_slot;
  logic [ROWS-1:0]                  end_left;
  logic [ROWS-1:0][SLOT_W-1:0]      end_left_slot;
  logic                             reject_write;
  logic [15:0]                      reject_tag;
  logic [ROWS-1:0]                  end_room;
  logic                             reject_room;
  logic [ROWS-1:0]                  leaf_credit;

  // per row
  logic [ROWS-1:0]                  pop_valid;
  logic [ROWS-1:0]                  pop_root;
  logic [ROWS-1:0]                  pop_leaf;
  logic [ROWS-1:0][CONTEXTS-1:0]    pop_select;
  logic [ROWS-1:0]                  done_valid;
  logic [ROWS-1:0][SLOT_W-1:0]      done_slot;
  logic [ROWS-1:0]                  push_valid;
  logic [ROWS-1:0][SLOT_W-1:0]      push_slot;
  logic [ROWS-1:0][ENTRY_W-1:0]     push_entry;
  logic [ROWS-1:0]                  resolve;
  logic [ROWS-1:0]                  record_valid;
  logic [ROWS-1:0][BANK_W-1:0]      record;
  logic [ROWS-1:0]                  fill_soon;
  logic [ROWS-1:0]                  fill_next;
  logic [ROWS-1:0]                  fill_write;
  logic [7:0]                       fill_address;
  logic [63:0]                      fill_word;

  scu_slot_manager u_slot_manager (
    .clk            (clk),
    .rst            (rst),
    .phase          (phase),
    .pair_valid     (pair_valid),
    .pair_ready     (pair_ready),
    .pair_tag       (pair_tag),
    .pair_level     (pair_level),
    .pair_rows      (pair_rows),
    .pair_base      (pair_base),
    .pair_invalid   (pair_invalid),
    .pop_valid      (pop_valid),
    .pop_root       (pop_root),
    .pop_select     (pop_select),
    .done_valid     (done_valid),
    .done_slot      (done_slot),
    .stack_stored   (stack_stored),
    .bus_free       (bus_free),
    .end_room       (end_room),
    .reject_room    (reject_room),
    .end_left       (end_left),
    .end_left_slot  (end_left_slot),
    .slot_busy      (slot_busy),
    .slot_root      (slot_root),
    .slot_level     (slot_level),
    .slot_base      (slot_base),
    .slot_tag       (slot_tag),
    .slot_inflight  (slot_inflight),
    .slot_start     (slot_start),
    .context_send   (context_send),
    .context_half   (context_half),
    .context_slot   (context_slot),
    .end_write      (end_write),
    .end_slot       (end_slot),
    .reject_write   (reject_write),
    .reject_tag     (reject_tag)
  );

  // stack pops are child pops only; root jobs have no entry
  logic [ROWS-1:0] child_pop;

  assign child_pop = pop_valid & ~pop_root;

  scu_stack u_stack (
    .clk        (clk),
    .rst        (rst),
    .pop_valid  (child_pop),
    .pop_select (pop_select),
    .push_valid (push_valid),
    .push_slot  (push_slot),
    .push_entry (push_entry),
    .tos_valid  (tos_valid),
    .tos_back   (tos_back),
    .tos_entry  (tos_entry),
    .stored     (stack_stored)
  );

  scu_fill_unit u_fill_unit (
    .clk          (clk),
    .rst          (rst),
    .fill_valid   (fill_valid),
    .fill_ready   (fill_ready),
    .fill_data    (fill_data),
    .req_hold     (req_hold),
    .arrived_rows (fill_rows),
    .slot_busy    (slot_busy),
    .slot_level   (slot_level),
    .slot_base    (slot_base),
    .slot_start   (slot_start),
    .start_base   (pair_base),
    .start_level  (pair_level),
    .pend_valid   (pend_valid),
    .pend_rows    (pend_rows),
    .pend_base    (pend_base),
    .pend_level   (pend_level),
    .fill_soon    (fill_soon),
    .fill_next    (fill_next),
    .fill_write   (fill_write),
    .fill_address (fill_address),
    .fill_word    (fill_word)
  );

  scu_result_queue u_result_queue (
    .clk          (clk),
    .rst          (rst),
    .reserve      (pop_leaf),
    .resolve      (resolve),
    .leaf_write   (record_valid),
    .leaf_record  (record),
    .end_write    (end_write),
    .end_slot     (end_slot),
    .slot_tag     (slot_tag),
    .reject_write (reject_write),
    .reject_tag   (reject_tag),
    .leaf_credit  (leaf_credit),
    .end_room     (end_room),
    .reject_room  (reject_room),
    .end_left     (end_left),
    .end_left_slot (end_left_slot),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_data     (res_data)
  );

  // tile array wiring, row by row from west to east
  logic [ROWS-1:0][COLS:0][OP_W-1:0]        operand_bus;
  logic [ROWS-1:0][COLS:0][VERDICT_W-1:0]   verdict_bus;
  logic [ROWS:0][COLS-1:0][127:0]           hit_bus;
  logic [ROWS-1:0][COLS:0][1:0]             scan_east;
  logic [ROWS-1:0][COLS:0][1:0]             scan_west;

  for (genvar c = 0; c < COLS; c++) begin : g_hit
    assign hit_bus[0][c] = hit_return_in[128 * c +: 128];
    assign hit_return_out[128 * c +: 128] = hit_bus[ROWS][c];
  end

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    localparam int N = CONTEXTS;

    logic [N-1:0]                 row_start;
    logic [N-1:0]                 row_busy;
    logic [N-1:0]                 row_root;
    logic [N-1:0][1:0]            row_level;
    logic [N-1:0][7:0]            row_base;
    logic [N-1:0][3:0]            row_inflight;
    logic [N-1:0]                 row_tos_valid;
    logic [N-1:0]                 row_tos_back;
    logic [N-1:0][ENTRY_W-1:0]    row_tos_entry;
    logic [N-1:0][4:0]            row_stored;
    logic                         ram_enable;
    logic                         ram_write;
    logic [7:0]                   ram_address;
    logic [63:0]                  ram_data;
    logic                         job_valid;
    logic [SLOT_W-1:0]            job_slot;
    logic [1:0]                   job_level;
    logic [5:0]                   job_path;
    logic                         job_leaf;

    // slots of the row by context index; the last row of three has one slot fewer
    for (genvar j = 0; j < N; j++) begin : g_slot
      if (j * ROWS + r < SLOTS) begin : g_present
        assign row_start[j] = slot_start[j * ROWS + r];
        assign row_busy[j] = slot_busy[j * ROWS + r];
        assign row_root[j] = slot_root[j * ROWS + r];
        assign row_level[j] = slot_level[j * ROWS + r];
        assign row_base[j] = slot_base[j * ROWS + r];
        assign row_inflight[j] = slot_inflight[j * ROWS + r];
        assign row_tos_valid[j] = tos_valid[j * ROWS + r];
        assign row_tos_back[j] = tos_back[j * ROWS + r];
        assign row_tos_entry[j] = tos_entry[j * ROWS + r];
        assign row_stored[j] = stack_stored[j * ROWS + r];
      end
      else begin : g_absent
        assign row_start[j] = 1'b0;
        assign row_busy[j] = 1'b0;
        assign row_root[j] = 1'b0;
        assign row_level[j] = '0;
        assign row_base[j] = '0;
        assign row_inflight[j] = '0;
        assign row_tos_valid[j] = 1'b0;
        assign row_tos_back[j] = 1'b0;
        assign row_tos_entry[j] = '0;
        assign row_stored[j] = '0;
      end
    end

    scu_row_dispatcher #(
      .ROW (r)
    ) u_dispatcher (
      .clk           (clk),
      .rst           (rst),
      .phase         (phase),
      .slot_start    (row_start),
      .slot_busy     (row_busy),
      .slot_root     (row_root),
      .slot_level    (row_level),
      .slot_base     (row_base),
      .slot_inflight (row_inflight),
      .tos_valid     (row_tos_valid),
      .tos_back      (row_tos_back),
      .tos_entry     (row_tos_entry),
      .stack_stored  (row_stored),
      .push_valid    (push_valid[r]),
      .push_slot     (push_slot[r]),
      .push_level    (push_entry[r][ENTRY_W-1 -: 2]),
      .leaf_credit   (leaf_credit[r]),
      .fill_soon     (fill_soon[r]),
      .fill_next     (fill_next[r]),
      .fill_write    (fill_write[r]),
      .fill_address  (fill_address),
      .context_send  (context_send[r]),
      .context_half  (context_half),
      .context_slot  (context_slot),
      .context_low   (pair_context[CTX_HALF_W-1:0]),
      .context_high  (pair_context[CTX_W-1:CTX_HALF_W]),
      .pop_valid     (pop_valid[r]),
      .pop_root      (pop_root[r]),
      .pop_leaf      (pop_leaf[r]),
      .pop_select    (pop_select[r]),
      .ram_enable    (ram_enable),
      .ram_write     (ram_write),
      .ram_address   (ram_address),
      .ram_data      (ram_data),
      .bus_free      (bus_free[r]),
      .operand       (operand_bus[r][0]),
      .job_valid     (job_valid),
      .job_slot      (job_slot),
      .job_level     (job_level),
      .job_path      (job_path),
      .job_leaf      (job_leaf)
    );

    scu_hr_ram u_hr_ram (
      .clk        (clk),
      .enable     (ram_enable),
      .write      (ram_write),
      .address    (ram_address),
      .write_data (fill_word),
      .read_data  (ram_data)
    );

    scu_verdict_collector #(
      .ROW (r)
    ) u_collector (
      .clk          (clk),
      .rst          (rst),
      .phase        (phase),
      .job_valid    (job_valid),
      .job_slot     (job_slot),
      .job_level    (job_level),
      .job_path     (job_path),
      .job_leaf     (job_leaf),
      .verdict      (verdict_bus[r][0]),
      .done_valid   (done_valid[r]),
      .done_slot    (done_slot[r]),
      .push_valid   (push_valid[r]),
      .push_slot    (push_slot[r]),
      .push_entry   (push_entry[r]),
      .resolve      (resolve[r]),
      .record_valid (record_valid[r]),
      .record       (record[r])
    );

    // east end of the row: no verdict, operand left open, eastbound chains turn west
    assign verdict_bus[r][COLS] = '0;
    assign scan_west[r][COLS] = scan_east[r][COLS];
    assign scan_east[r][0] = scan_in[2 * r +: 2];
    assign scan_out[2 * r +: 2] = scan_west[r][0];

    for (genvar c = 0; c < COLS; c++) begin : g_tile
      scu_tile u_tile (
        .clk           (clk),
        .rst_n         (tile_rst_n),
        .scan_en       (scan_en),
        .scan_mode     (scan_mode),
        .operand_in    (operand_bus[r][c]),
        .operand_out   (operand_bus[r][c+1]),
        .verdict_in    (verdict_bus[r][c+1]),
        .verdict_out   (verdict_bus[r][c]),
        .hit_in        (hit_bus[r][c]),
        .hit_out       (hit_bus[r+1][c]),
        .scan_east_in  (scan_east[r][c]),
        .scan_east_out (scan_east[r][c+1]),
        .scan_west_in  (scan_west[r][c+1]),
        .scan_west_out (scan_west[r][c])
      );
    end
  end

  // jobs entering the array, for the throughput count
  logic [ROWS-1:0] first_valid;
  logic [ROWS-1:0] first_kind;

  for (genvar r = 0; r < ROWS; r++) begin : g_first
    assign first_valid[r] = operand_bus[r][0][OP_VALID];
    assign first_kind[r] = operand_bus[r][0][OP_KIND];
  end

  scu_job_counter #(
    .COUNT_W    (JOB_COUNT_W)
  ) u_job_counter (
    .clk        (clk),
    .rst        (rst),
    .beat_valid (first_valid),
    .beat_kind  (first_kind),
    .job_count  (job_count)
  );

  // the top's own chains are stitched after synthesis
  assign scan_out[SCAN_W-1 -: 2] = 2'b00;

endmodule

// Row dispatcher. In the cycle before each pop cycle of its row it chooses a slot whose next job
// is ready, with stack room and a result entry if the job may be a leaf job, taking a new walk's
// root first and otherwise the oldest walk. In the pop cycle it takes the root job or the lowest
// child of the slot's top entry and reads the first height word; the second word follows in the
// next cycle, and the job beat leaves one cycle later, in a bus cycle of the row. Context beats of
// new pairs take bus cycles without a job beat. A pick that would read in the cycle of a fill write
// is skipped.
module scu_row_dispatcher
  import scu_pkg::*;
#(
  parameter int ROW = 0
) (
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                phase,

  // slot state of the row, by context index
  input  logic [CONTEXTS-1:0]                 slot_start,
  input  logic [CONTEXTS-1:0]                 slot_busy,
  input  logic [CONTEXTS-1:0]                 slot_root,
  input  logic [CONTEXTS-1:0][1:0]            slot_level,
  input  logic [CONTEXTS-1:0][7:0]            slot_base,
  input  logic [CONTEXTS-1:0][3:0]            slot_inflight,
  input  logic [CONTEXTS-1:0]                 tos_valid,
  input  logic [CONTEXTS-1:0]                 tos_back,
  input  logic [CONTEXTS-1:0][ENTRY_W-1:0]    tos_entry,
  input  logic [CONTEXTS-1:0][4:0]            stack_stored,

  // push of this cycle from the row's collector
  input  logic                                push_valid,
  input  logic [SLOT_W-1:0]                   push_slot,
  input  logic [1:0]                          push_level,

  input  logic                                leaf_credit,
  input  logic                                fill_soon,
  input  logic                                fill_next,
  input  logic                                fill_write,
  input  logic [7:0]                          fill_address,

  // context beats
  input  logic                                context_send,
  input  logic                                context_half,
  input  logic [SLOT_W-1:0]                   context_slot,
  input  logic [CTX_HALF_W-1:0]               context_low,
  input  logic [CTX_HALF_W-1:0]               context_high,

  // pop of this cycle
  output logic                                pop_valid,
  output logic                                pop_root,
  output logic                                pop_leaf,
  output logic [CONTEXTS-1:0]                 pop_select,

  // height-range store
  output logic                                ram_enable,
  output logic                                ram_write,
  output logic [7:0]                          ram_address,
  input  logic [63:0]                         ram_data,

  // operand bus and the job that it carries
  output logic                                bus_free,
  output logic [OP_W-1:0]                     operand,
  output logic                                job_valid,
  output logic [SLOT_W-1:0]                   job_slot,
  output logic [1:0]                          job_level,
  output logic [5:0]                          job_path,
  output logic                                job_leaf
);

  localparam int N = CONTEXTS;

  logic                decide;
  logic                skip;
  logic [N-1:0]        push_hit;
  logic [N-1:0]        has_work;
  logic [N-1:0]        leaf_next;
  logic [N-1:0]        room;
  logic [N-1:0]        eligible;
  logic [N-1:0]        candidate;
  logic                root_last;
  logic [N-1:0][N-1:0] older;
  logic [N-1:0]        oldest;
  logic [SLOT_W-1:0]   choice;
  logic                pick_valid;
  logic [SLOT_W-1:0]   pick_slot;
  logic [N-1:0]        pick_select;
  logic                pick_root;
  logic [1:0]          pick_level;
  logic [7:0]          pick_base;

  logic [ENTRY_W-1:0]  entry;
  logic                pick_tos_valid;
  logic [1:0]          entry_level;
  logic [5:0]          entry_path;
  logic [3:0]          entry_mask;
  logic [1:0]          child;
  logic                take_root;
  logic                take_child;
  logic [1:0]          next_level;
  logic [5:0]          next_path;
  logic [6:0]          index;
  logic [7:0]          first_address;

  logic                stage1_valid;
  logic [SLOT_W-1:0]   stage1_slot;
  logic [1:0]          stage1_level;
  logic [5:0]          stage1_path;
  logic                stage1_leaf;
  logic [7:0]          stage1_address;
  logic                stage2_valid;
  logic [SLOT_W-1:0]   stage2_slot;
  logic [1:0]          stage2_level;
  logic [5:0]          stage2_path;
  logic                stage2_leaf;
  logic [43:0]         heights_low;

  logic [OP_W-1:0]     job_beat;
  logic [OP_W-1:0]     context_beat;
  logic [CTX_HALF_W-1:0] context_data;

  // decision cycles share the parity of the row's bus cycles
  assign decide = (phase == ROW[0]);

  // eligibility
  always_comb begin
    for (int j = 0; j < N; j++) begin
      push_hit[j] = push_valid && (push_slot == SLOT_W'(j));
      has_work[j] = slot_root[j] || tos_valid[j] || tos_back[j] || push_hit[j];
      room[j] = ({1'b0, stack_stored[j]} + {2'b0, slot_inflight[j]}) < 6'(STACK_ENTRIES);
      if (slot_root[j]) begin
        leaf_next[j] = (slot_level[j] == 2'd0);
      end
      else if (push_hit[j]) begin
        leaf_next[j] = (push_level + 2'd1 == slot_level[j]);
      end
      else if (tos_valid[j]) begin
        leaf_next[j] = (tos_entry[j][ENTRY_W-1 -: 2] + 2'd1 == slot_level[j]);
      end
      else begin
        leaf_next[j] = 1'b1;
      end
      eligible[j] = slot_busy[j] && has_work[j] && room[j]
                    && (leaf_credit || !leaf_next[j]);
    end
  end

  // Roots first, then the oldest walk. Walks of one shape served in turn would end together and
  // leave the row with only their roots to send. Serving the oldest walk spreads the ends, and
  // sending each root at once starts a new walk's first loop while the older walks fill the bus.
  // A root never wins two picks in a row over other work, so the oldest walk waits at most one
  // pick, and every walk becomes the oldest once the finite walks before it end.
  // older[i][j] marks walk i as started before walk j.
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < N; i++) begin
        for (int j = 0; j < N; j++) begin
          older[i][j] <= (i < j);
        end
      end
    end
    else begin
      for (int i = 0; i < N; i++) begin
        for (int j = 0; j < N; j++) begin
          if (slot_start[i] && !slot_start[j]) begin
            older[i][j] <= 1'b0;
          end
          else if (slot_start[j] && !slot_start[i]) begin
            older[i][j] <= (i != j);
          end
        end
      end
    end
  end

  assign candidate = (!root_last && (eligible & slot_root) != '0) ? (eligible & slot_root) : eligible;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      oldest[i] = candidate[i];
      for (int j = 0; j < N; j++) begin
        if (candidate[j] && older[j][i]) begin
          oldest[i] = 1'b0;
        end
      end
    end
    choice = '0;
    for (int j = N - 1; j >= 0; j--) begin
      if (oldest[j]) begin
        choice = SLOT_W'(j);
      end
    end
  end

  // a fill moving now writes two cycles on, one moved last cycle writes in the next
  assign skip = fill_soon || fill_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid <= 1'b0;
      root_last <= 1'b0;
    end
    else begin
      pick_valid <= decide && !skip && (eligible != '0);
      if (decide && !skip && (eligible != '0)) begin
        root_last <= slot_root[choice];
      end
    end
  end

  // The slot's root flag, level and base cannot change between the decision
  // and the pop, so they are looked up here, off the SRAM address path.
  always_ff @(posedge clk) begin
    pick_slot <= choice;
    for (int j = 0; j < N; j++) begin
      pick_select[j] <= (choice == SLOT_W'(j));
    end
    pick_root <= slot_root[choice];
    pick_level <= slot_level[choice];
    pick_base <= slot_base[choice];
  end

  // pop: root job or lowest child of the top entry
  // The picked slot is also kept one-hot, which selects its top entry and
  // names the pop to the stack and the slot manager without a decoder.
  always_comb begin
    entry = '0;
    pick_tos_valid = 1'b0;
    for (int j = 0; j < N; j++) begin
      entry = entry | (tos_entry[j] & {ENTRY_W{pick_select[j]}});
      pick_tos_valid = pick_tos_valid | (tos_valid[j] & pick_select[j]);
    end
  end
  assign entry_level = entry[ENTRY_W-1 -: 2];
  assign entry_path = entry[9:4];
  assign entry_mask = entry[3:0];
  assign take_root = pick_valid && pick_root;
  assign take_child = pick_valid && !pick_root && pick_tos_valid;

  always_comb begin
    child = 2'd3;
    for (int c = 3; c >= 0; c--) begin
      if (entry_mask[c]) begin
        child = 2'(c);
      end
    end
  end

  always_comb begin
    if (take_root) begin
      next_level = 2'd0;
      next_path = 6'd0;
    end
    else begin
      next_level = entry_level + 2'd1;
      next_path = entry_path | (6'(child) << (2 * entry_level));
    end
  end

  // breadth-first index, level-1 choice as the most significant digit
  always_comb begin
    case (next_level)
      2'd0: index = 7'd0;
      2'd1: index = 7'd1 + {5'd0, next_path[1:0]};
      2'd2: index = 7'd5 + {3'd0, next_path[1:0], next_path[3:2]};
      default: index = 7'd21 + {1'b0, next_path[1:0], next_path[3:2], next_path[5:4]};
    endcase
  end

  assign first_address = pick_base + {index, 1'b0};

  assign pop_valid = take_root || take_child;
  assign pop_root = take_root;
  assign pop_select = pick_select;
  assign pop_leaf = pop_valid && (next_level == pick_level);

  // height reads: first word in the pop cycle, second word in the next
  assign ram_enable = fill_write || pop_valid || stage1_valid;
  assign ram_write = fill_write;

  always_comb begin
    if (fill_write) begin
      ram_address = fill_address;
    end
    else if (stage1_valid) begin
      ram_address = stage1_address + 8'd1;
    end
    else begin
      ram_address = first_address;
    end
  end

  // job pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end
    else begin
      stage1_valid <= pop_valid;
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_slot <= pick_slot;
    stage1_level <= next_level;
    stage1_path <= next_path;
    stage1_leaf <= (next_level == pick_level);
    stage1_address <= first_address;
    stage2_slot <= stage1_slot;
    stage2_level <= stage1_level;
    stage2_path <= stage1_path;
    stage2_leaf <= stage1_leaf;
    heights_low <= {ram_data[53:32], ram_data[21:0]};
  end

  // operand beats
  assign bus_free = !stage2_valid;
  assign job_beat = {144'd0, ram_data[53:32], ram_data[21:0], heights_low, 2'd3, stage2_path,
                     stage2_level, stage2_slot, 1'b0, 1'b1};
  assign context_data = context_half ? context_high : context_low;
  assign context_beat = {context_data, context_half, context_slot, 1'b1, 1'b1};

  always_ff @(posedge clk) begin
    if (rst) begin
      operand[0] <= 1'b0;
      job_valid <= 1'b0;
    end
    else begin
      operand[0] <= stage2_valid || context_send;
      job_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      operand[OP_W-1:1] <= job_beat[OP_W-1:1];
    end
    else if (context_send) begin
      operand[OP_W-1:1] <= context_beat[OP_W-1:1];
    end
    else begin
      operand[OP_W-1:1] <= '0;
    end
    job_slot <= stage2_slot;
    job_level <= stage2_level;
    job_path <= stage2_path;
    job_leaf <= stage2_leaf;
  end

  // checks
  never_both_beats: assert property (@(posedge clk) disable iff (rst) !(stage2_valid && context_send));
  pick_finds_job: assert property (@(posedge clk) disable iff (rst) !pick_valid || pop_valid);
  fill_cycle_free: assert property (@(posedge clk) disable iff (rst) !fill_write || !(pop_valid || stage1_valid));

endmodule

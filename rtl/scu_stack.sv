// Traversal stacks of the 32 slots. The top entry of every slot lives in flops, so a pick pops it
// without a read; entries below it live in two register-file macros, three 21-bit entries to a word
// and eight words to a slot. A push over a valid top entry spills that entry with a one-lane write,
// and a pop that empties the top entry refills it from the macro in the next cycle. Each macro has a
// two-entry write queue and a one-entry read wait register for rows that share a phase on it.
module scu_stack
  import scu_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,

  // per row: pop of a child of the top entry, push of a new entry
  input  logic [ROWS-1:0]                     pop_valid,
  input  logic [ROWS-1:0][CONTEXTS-1:0]       pop_select,
  input  logic [ROWS-1:0]                     push_valid,
  input  logic [ROWS-1:0][SLOT_W-1:0]         push_slot,
  input  logic [ROWS-1:0][ENTRY_W-1:0]        push_entry,

  output logic [SLOTS-1:0]                    tos_valid,
  output logic [SLOTS-1:0]                    tos_back,
  output logic [SLOTS-1:0][ENTRY_W-1:0]       tos_entry,
  output logic [SLOTS-1:0][4:0]               stored
);

  localparam int MACROS = 2;
  localparam int PORTS = 2;
  localparam int QUEUE = 2;
  localparam int LANES = 3;

  // slot map: macro and position of each slot in its macro
  function automatic int macro_of(int s);
    int row;
    int context_index;
    row = s % ROWS;
    context_index = s / ROWS;
    if (ROWS == 4) begin
      return row / 2;
    end
    else if (row == 2) begin
      return context_index % 2;
    end
    else begin
      return row;
    end
  endfunction

  function automatic int position_of(int s);
    int count;
    count = 0;
    for (int t = 0; t < s; t++) begin
      if (macro_of(t) == macro_of(s)) begin
        count++;
      end
    end
    return count;
  endfunction

  // rows that can reach a macro, in order of priority
  function automatic int port_row(int m, int k);
    if (ROWS == 4) begin
      return 2 * m + k;
    end
    else if (k == 0) begin
      return m;
    end
    else begin
      return 2;
    end
  endfunction

  logic [SLOTS-1:0]                           refill;
  logic [SLOTS-1:0][2:0]                      top_word;
  logic [SLOTS-1:0][1:0]                      top_lane;

  logic [SLOTS-1:0]                           push_hit;
  logic [SLOTS-1:0]                           pop_hit;
  logic [SLOTS-1:0][ENTRY_W-1:0]              push_data;
  logic [SLOTS-1:0][3:0]                      rest_mask;
  logic [SLOTS-1:0]                           spill;
  logic [SLOTS-1:0]                           fetch;
  logic [SLOTS-1:0][2:0]                      below_word;
  logic [SLOTS-1:0][1:0]                      below_lane;
  logic [SLOTS-1:0]                           return_hit;

  // per row requests, at most one read and one write each
  logic [ROWS-1:0]                            read_request;
  logic [ROWS-1:0][6:0]                       read_address;
  logic [ROWS-1:0][1:0]                       read_lane;
  logic [ROWS-1:0][4:0]                       read_owner;
  logic [ROWS-1:0]                            read_macro;
  logic [ROWS-1:0]                            write_request;
  logic [ROWS-1:0][6:0]                       write_address;
  logic [ROWS-1:0][1:0]                       write_lane;
  logic [ROWS-1:0][ENTRY_W-1:0]               write_entry;
  logic [ROWS-1:0]                            write_macro;

  // per macro
  logic [MACROS-1:0][QUEUE-1:0]               queue_valid;
  logic [MACROS-1:0][QUEUE-1:0][6:0]          queue_address;
  logic [MACROS-1:0][QUEUE-1:0][1:0]          queue_lane;
  logic [MACROS-1:0][QUEUE-1:0][ENTRY_W-1:0]  queue_entry;
  logic [MACROS-1:0]                          wait_valid;
  logic [MACROS-1:0][6:0]                     wait_address;
  logic [MACROS-1:0][1:0]                     wait_lane;
  logic [MACROS-1:0][4:0]                     wait_owner;

  logic [MACROS-1:0]                          ram_read;
  logic [MACROS-1:0][6:0]                     ram_read_address;
  logic [MACROS-1:0][63:0]                    ram_read_data;
  logic [MACROS-1:0]                          ram_write;
  logic [MACROS-1:0][6:0]                     ram_write_address;
  logic [MACROS-1:0][63:0]                    ram_write_data;
  logic [MACROS-1:0][63:0]                    ram_write_mask;

  logic [MACROS-1:0]                          back_valid;
  logic [MACROS-1:0][1:0]                     back_lane;
  logic [MACROS-1:0][4:0]                     back_owner;
  logic [MACROS-1:0][ENTRY_W-1:0]             back_entry;

  // slot updates
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      push_hit[s] = push_valid[s % ROWS] && (push_slot[s % ROWS] == SLOT_W'(s / ROWS));
      pop_hit[s] = pop_valid[s % ROWS] && pop_select[s % ROWS][s / ROWS];
      push_data[s] = push_entry[s % ROWS];
      rest_mask[s] = tos_entry[s][3:0] & (tos_entry[s][3:0] - 4'd1);
      spill[s] = push_hit[s] && tos_valid[s];
      fetch[s] = pop_hit[s] && (rest_mask[s] == 4'd0) && (top_word[s] != 3'd0 || top_lane[s] != 2'd0);
      if (top_lane[s] == 2'd0) begin
        below_word[s] = top_word[s] - 3'd1;
        below_lane[s] = 2'd2;
      end
      else begin
        below_word[s] = top_word[s];
        below_lane[s] = top_lane[s] - 2'd1;
      end
      return_hit[s] = 1'b0;
      for (int m = 0; m < MACROS; m++) begin
        if (back_valid[m] && back_owner[m] == 5'(s) && refill[s]) begin
          return_hit[s] = 1'b1;
        end
      end
      tos_back[s] = return_hit[s];
      stored[s] = 5'({top_word[s], 1'b0}) + 5'(top_word[s]) + 5'(top_lane[s]) + 5'(tos_valid[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tos_valid <= '0;
      refill <= '0;
      top_word <= '0;
      top_lane <= '0;
    end
    else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (push_hit[s]) begin
          tos_valid[s] <= 1'b1;
          refill[s] <= 1'b0;
          if (tos_valid[s]) begin
            if (top_lane[s] == 2'd2) begin
              top_word[s] <= top_word[s] + 3'd1;
              top_lane[s] <= 2'd0;
            end
            else begin
              top_lane[s] <= top_lane[s] + 2'd1;
            end
          end
        end
        else if (pop_hit[s]) begin
          if (rest_mask[s] == 4'd0) begin
            tos_valid[s] <= 1'b0;
            refill[s] <= fetch[s];
          end
        end
        else if (return_hit[s]) begin
          tos_valid[s] <= 1'b1;
          refill[s] <= 1'b0;
          top_word[s] <= below_word[s];
          top_lane[s] <= below_lane[s];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (push_hit[s]) begin
        tos_entry[s] <= push_data[s];
      end
      else if (pop_hit[s]) begin
        tos_entry[s][3:0] <= rest_mask[s];
      end
      else if (return_hit[s]) begin
        for (int m = 0; m < MACROS; m++) begin
          if (back_valid[m] && back_owner[m] == 5'(s)) begin
            tos_entry[s] <= back_entry[m];
          end
        end
      end
    end
  end

  // row requests
  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      read_request[r] = 1'b0;
      read_address[r] = '0;
      read_lane[r] = '0;
      read_owner[r] = '0;
      read_macro[r] = 1'b0;
      write_request[r] = 1'b0;
      write_address[r] = '0;
      write_lane[r] = '0;
      write_entry[r] = '0;
      write_macro[r] = 1'b0;
      for (int s = r; s < SLOTS; s += ROWS) begin
        if (fetch[s]) begin
          read_request[r] = 1'b1;
          read_address[r] = {4'(position_of(s)), below_word[s]};
          read_lane[r] = below_lane[s];
          read_owner[r] = 5'(s);
          read_macro[r] = 1'(macro_of(s));
        end
        if (spill[s]) begin
          write_request[r] = 1'b1;
          write_address[r] = {4'(position_of(s)), top_word[s]};
          write_lane[r] = top_lane[s];
          write_entry[r] = tos_entry[s];
          write_macro[r] = 1'(macro_of(s));
        end
      end
    end
  end

  // per macro: write queue, read arbiter, macro
  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    logic [QUEUE+PORTS-1:0]                    offer_valid;
    logic [QUEUE+PORTS-1:0][6:0]               offer_address;
    logic [QUEUE+PORTS-1:0][1:0]               offer_lane;
    logic [QUEUE+PORTS-1:0][ENTRY_W-1:0]       offer_entry;
    logic [1+PORTS-1:0]                        ask_valid;
    logic [1+PORTS-1:0][6:0]                   ask_address;
    logic [1+PORTS-1:0][1:0]                   ask_lane;
    logic [1+PORTS-1:0][4:0]                   ask_owner;
    logic [1+PORTS-1:0]                        ask_blocked;
    logic                                      write_now;
    logic [6:0]                                write_now_address;
    logic [1:0]                                write_now_lane;
    logic [ENTRY_W-1:0]                        write_now_entry;
    logic [QUEUE-1:0]                          queue_next_valid;
    logic [QUEUE-1:0][6:0]                     queue_next_address;
    logic [QUEUE-1:0][1:0]                     queue_next_lane;
    logic [QUEUE-1:0][ENTRY_W-1:0]             queue_next_entry;
    logic                                      read_now;
    logic [6:0]                                read_now_address;
    logic [1:0]                                read_now_lane;
    logic [4:0]                                read_now_owner;
    logic                                      wait_next_valid;
    logic [6:0]                                wait_next_address;
    logic [1:0]                                wait_next_lane;
    logic [4:0]                                wait_next_owner;
    logic                                      wait_cancel;
    logic [QUEUE+PORTS:0]                      offer_count;
    logic [1+PORTS:0]                          ask_count;

    // writes: oldest first, the rest queue up in order
    always_comb begin
      for (int k = 0; k < QUEUE; k++) begin
        offer_valid[k] = queue_valid[m][k];
        offer_address[k] = queue_address[m][k];
        offer_lane[k] = queue_lane[m][k];
        offer_entry[k] = queue_entry[m][k];
      end
      for (int k = 0; k < PORTS; k++) begin
        offer_valid[QUEUE+k] = write_request[port_row(m, k)] && (write_macro[port_row(m, k)] == 1'(m));
        offer_address[QUEUE+k] = write_address[port_row(m, k)];
        offer_lane[QUEUE+k] = write_lane[port_row(m, k)];
        offer_entry[QUEUE+k] = write_entry[port_row(m, k)];
      end
      write_now = 1'b0;
      write_now_address = '0;
      write_now_lane = '0;
      write_now_entry = '0;
      queue_next_valid = '0;
      queue_next_address = '0;
      queue_next_lane = '0;
      queue_next_entry = '0;
      offer_count = '0;
      for (int k = 0; k < QUEUE + PORTS; k++) begin
        if (offer_valid[k]) begin
          if (offer_count == '0) begin
            write_now = 1'b1;
            write_now_address = offer_address[k];
            write_now_lane = offer_lane[k];
            write_now_entry = offer_entry[k];
          end
          for (int q = 0; q < QUEUE; q++) begin
            if (offer_count == (QUEUE + PORTS + 1)'(q + 1)) begin
              queue_next_valid[q] = 1'b1;
              queue_next_address[q] = offer_address[k];
              queue_next_lane[q] = offer_lane[k];
              queue_next_entry[q] = offer_entry[k];
            end
          end
          offer_count = offer_count + 1'b1;
        end
      end
    end

    // reads: the waiting one first, and none to a word that a queued write still has to reach
    always_comb begin
      wait_cancel = push_hit[wait_owner[m]];
      ask_valid[0] = wait_valid[m] && !wait_cancel;
      ask_address[0] = wait_address[m];
      ask_lane[0] = wait_lane[m];
      ask_owner[0] = wait_owner[m];
      for (int k = 0; k < PORTS; k++) begin
        ask_valid[1+k] = read_request[port_row(m, k)] && (read_macro[port_row(m, k)] == 1'(m));
        ask_address[1+k] = read_address[port_row(m, k)];
        ask_lane[1+k] = read_lane[port_row(m, k)];
        ask_owner[1+k] = read_owner[port_row(m, k)];
      end
      for (int k = 0; k < 1 + PORTS; k++) begin
        ask_blocked[k] = 1'b0;
        for (int q = 0; q < QUEUE; q++) begin
          if (queue_valid[m][q] && queue_address[m][q] == ask_address[k]) begin
            ask_blocked[k] = 1'b1;
          end
        end
      end
      read_now = 1'b0;
      read_now_address = '0;
      read_now_lane = '0;
      read_now_owner = '0;
      wait_next_valid = 1'b0;
      wait_next_address = '0;
      wait_next_lane = '0;
      wait_next_owner = '0;
      ask_count = '0;
      for (int k = 0; k < 1 + PORTS; k++) begin
        if (ask_valid[k]) begin
          if (!read_now && !ask_blocked[k]) begin
            read_now = 1'b1;
            read_now_address = ask_address[k];
            read_now_lane = ask_lane[k];
            read_now_owner = ask_owner[k];
          end
          else begin
            wait_next_valid = 1'b1;
            wait_next_address = ask_address[k];
            wait_next_lane = ask_lane[k];
            wait_next_owner = ask_owner[k];
            ask_count = ask_count + 1'b1;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        queue_valid[m] <= '0;
        wait_valid[m] <= 1'b0;
        back_valid[m] <= 1'b0;
      end
      else begin
        queue_valid[m] <= queue_next_valid;
        wait_valid[m] <= wait_next_valid;
        back_valid[m] <= read_now;
      end
    end

    always_ff @(posedge clk) begin
      queue_address[m] <= queue_next_address;
      queue_lane[m] <= queue_next_lane;
      queue_entry[m] <= queue_next_entry;
      wait_address[m] <= wait_next_address;
      wait_lane[m] <= wait_next_lane;
      wait_owner[m] <= wait_next_owner;
      back_lane[m] <= read_now_lane;
      back_owner[m] <= read_now_owner;
    end

    assign ram_write[m] = write_now;
    assign ram_write_address[m] = write_now_address;
    assign ram_write_data[m] = {1'b0, {LANES{9'd0, write_now_entry}}};
    assign ram_write_mask[m] = 64'((64'h1F_FFFF) << (STACK_LANE_W * write_now_lane));
    assign ram_read[m] = read_now;
    assign ram_read_address[m] = read_now_address;
    assign back_entry[m] = ram_read_data[m][STACK_LANE_W * back_lane[m] +: ENTRY_W];

    scu_stack_ram u_ram (
      .clk           (clk),
      .read_enable   (ram_read[m]),
      .read_address  (ram_read_address[m]),
      .read_data     (ram_read_data[m]),
      .write_enable  (ram_write[m]),
      .write_address (ram_write_address[m]),
      .write_data    (ram_write_data[m]),
      .write_mask    (ram_write_mask[m])
    );

    // checks
    if (ROWS == 4) begin : g_apart
      write_port_once: assert property (@(posedge clk) disable iff (rst) !(offer_valid[QUEUE] && offer_valid[QUEUE+1]));
      read_port_once: assert property (@(posedge clk) disable iff (rst) !(ask_valid[1] && ask_valid[2]));
    end
    write_queue_holds: assert property (@(posedge clk) disable iff (rst) offer_count <= (QUEUE + 1));
    read_wait_holds: assert property (@(posedge clk) disable iff (rst) ask_count <= 1);
  end

  // checks
  for (genvar s = 0; s < SLOTS; s++) begin : g_check
    push_pop_apart: assert property (@(posedge clk) disable iff (rst) !(push_hit[s] && pop_hit[s]));
    spill_fits: assert property (@(posedge clk) disable iff (rst) !spill[s] || !(top_word[s] == 3'd7 && top_lane[s] == 2'd2));
  end

endmodule

// Carry-save reduction of many rows to a sum row and a carry row
module scu_csa_tree #(
  parameter int WIDTH = 8,
  parameter int ROWS_IN = 3
) (
  input  logic [ROWS_IN-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]              sum,
  output logic [WIDTH-1:0]              carry
);

  function automatic int rows_after(int count);
    return 2 * (count / 3) + count % 3;
  endfunction

  function automatic int rows_at(int level);
    int count;
    count = ROWS_IN;
    for (int i = 0; i < level; i++) begin
      count = rows_after(count);
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS_IN;
    levels = 0;
    while (count > 2) begin
      count = rows_after(count);
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [WIDTH-1:0] stage [LEVELS+1][ROWS_IN];

  for (genvar r = 0; r < ROWS_IN; r++) begin : g_input
    assign stage[0][r] = rows[r];
  end

  // Wallace levels of 3:2 counters, leftover rows pass down
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = rows_at(level);
    for (genvar group = 0; group < COUNT / 3; group++) begin : g_group
      logic [WIDTH-1:0] first;
      logic [WIDTH-1:0] second;
      logic [WIDTH-1:0] third;
      assign first = stage[level][3*group];
      assign second = stage[level][3*group+1];
      assign third = stage[level][3*group+2];
      assign stage[level+1][2*group] = first ^ second ^ third;
      assign stage[level+1][2*group+1] = ((first & second) | (first & third) | (second & third)) << 1;
    end
    for (genvar r = 0; r < COUNT % 3; r++) begin : g_pass
      assign stage[level+1][2*(COUNT/3)+r] = stage[level][3*(COUNT/3)+r];
    end
  end

  assign sum = stage[LEVELS][0];
  if (rows_at(LEVELS) > 1) begin : g_two
    assign carry = stage[LEVELS][1];
  end else begin : g_one
    assign carry = '0;
  end

endmodule

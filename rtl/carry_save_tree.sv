// Wallace reduction of equal-width rows to one sum row and one carry row, modulo 2^WIDTH.
module carry_save_tree #(
  parameter int ROWS  = 8,
  parameter int WIDTH = 48
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > 2) begin
      count = count - count / 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  initial begin
    assert (ROWS >= 2)
      else $error("carry_save_tree needs two or more rows");
  end

  // 3:2 LEVELS
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int IN_ROWS = rows_after(level);

    logic [WIDTH-1:0] level_rows [IN_ROWS];

    if (level == 0) begin : g_input
      for (genvar row = 0; row < ROWS; row++) begin : g_row
        assign level_rows[row] = rows[row];
      end
    end else begin : g_reduce
      localparam int PREVIOUS_ROWS   = rows_after(level - 1);
      localparam int PREVIOUS_GROUPS = PREVIOUS_ROWS / 3;

      for (genvar group = 0; group < PREVIOUS_GROUPS; group++) begin : g_group
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        logic [WIDTH-2:0] majority;

        assign a = g_level[level-1].level_rows[3*group];
        assign b = g_level[level-1].level_rows[3*group+1];
        assign c = g_level[level-1].level_rows[3*group+2];
        assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);
        assign level_rows[2*group] = a ^ b ^ c;
        assign level_rows[2*group+1] = {majority, 1'b0};
      end

      for (genvar rest = 3 * PREVIOUS_GROUPS; rest < PREVIOUS_ROWS; rest++) begin : g_pass
        assign level_rows[rest-PREVIOUS_GROUPS] = g_level[level-1].level_rows[rest];
      end
    end
  end

  assign sum = g_level[LEVELS].level_rows[0];
  assign carry = g_level[LEVELS].level_rows[1];

endmodule

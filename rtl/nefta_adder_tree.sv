// ================================================================
//  nefta_adder_tree.sv  Carry-save reduction of partial products
// ================================================================

module nefta_adder_tree #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // Rows left after a level of 3:2 counters, three rows giving two
  function automatic int rows_after(int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    for (int level = 0; level < 16; level++) begin
      if (rows_after(level) > 2) begin
        levels = level + 1;
      end
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // Carries out of the top bit are dropped, so every sum is modulo
  // 2^WIDTH and WIDTH must hold the full result
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);

    logic [COUNT-1:0][WIDTH-1:0] row;

    if (level == 0) begin : g_input
      assign row = rows;
    end else begin : g_reduce
      localparam int PREVIOUS = rows_after(level - 1);
      localparam int GROUPS   = PREVIOUS / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_counter
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        logic [WIDTH-1:0] majority;

        assign a        = g_level[level-1].row[3*group];
        assign b        = g_level[level-1].row[3*group+1];
        assign c        = g_level[level-1].row[3*group+2];
        assign majority = (a & b) | (a & c) | (b & c);

        assign row[2*group]   = a ^ b ^ c;
        assign row[2*group+1] = {majority[WIDTH-2:0], 1'b0};
      end

      for (genvar index = 3 * GROUPS; index < PREVIOUS; index++) begin : g_pass
        assign row[index-GROUPS] = g_level[level-1].row[index];
      end
    end
  end

  if (rows_after(LEVELS) == 2) begin : g_two
    assign sum   = g_level[LEVELS].row[0];
    assign carry = g_level[LEVELS].row[1];
  end else begin : g_one
    assign sum   = g_level[LEVELS].row[0];
    assign carry = '0;
  end

endmodule

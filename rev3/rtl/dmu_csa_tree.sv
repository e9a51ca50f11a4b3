// Carry-save reduction of a set of rows by levels of 3:2 compressors.
module dmu_csa_tree #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8,
  parameter int LEVELS = 1
) (
  input  logic [ROWS-1:0][WIDTH-1:0]     rows,
  output logic [ROWS-1:0][WIDTH-1:0]     reduced                // rows past the count left are zero
);

  function automatic int rows_at(int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  logic [LEVELS:0][ROWS-1:0][WIDTH-1:0] tree;

  assign tree[0] = rows;

  // Each full group of three rows becomes a sum and a carry row; the rest pass on.
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = rows_at(level);
    localparam int GROUPS = COUNT / 3;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;

      assign a = tree[level][3 * group];
      assign b = tree[level][3 * group + 1];
      assign c = tree[level][3 * group + 2];
      assign tree[level + 1][2 * group] = a ^ b ^ c;
      assign tree[level + 1][2 * group + 1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar rest = 3 * GROUPS; rest < COUNT; rest++) begin : g_rest
      assign tree[level + 1][rest - GROUPS] = tree[level][rest];
    end

    for (genvar unused = rows_at(level + 1); unused < ROWS; unused++) begin : g_unused
      assign tree[level + 1][unused] = '0;
    end
  end

  assign reduced = tree[LEVELS];

endmodule

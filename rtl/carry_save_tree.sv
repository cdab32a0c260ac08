module carry_save_tree #(
  parameter int ROWS = 9,
  parameter int WIDTH = 40
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  function automatic int rows_after(input int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int tree_levels();
    int count;
    int level;
    count = ROWS;
    level = 0;
    while (count > 2) begin
      count = 2 * (count / 3) + count % 3;
      level++;
    end
    return level;
  endfunction

  if (ROWS < 2) begin : g_rows_check
    $error("carry_save_tree needs at least two rows");
  end

  localparam int LEVELS = tree_levels();

  // full adders in groups of three rows, modulo 2^WIDTH
  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    localparam int COUNT = rows_after(l);
    logic [WIDTH-1:0] row [COUNT];

    if (l == 0) begin : g_input
      for (genvar r = 0; r < COUNT; r++) begin : g_row
        assign row[r] = rows[r];
      end
    end else begin : g_compress
      localparam int PREVIOUS = rows_after(l - 1);
      localparam int GROUPS = PREVIOUS / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : g_adder
        logic [WIDTH-1:0] x;
        logic [WIDTH-1:0] y;
        logic [WIDTH-1:0] z;
        logic [WIDTH-2:0] majority;
        assign x = g_level[l - 1].row[3 * g];
        assign y = g_level[l - 1].row[3 * g + 1];
        assign z = g_level[l - 1].row[3 * g + 2];
        assign majority = (x[WIDTH-2:0] & y[WIDTH-2:0]) | (x[WIDTH-2:0] & z[WIDTH-2:0]) | (y[WIDTH-2:0] & z[WIDTH-2:0]);
        assign row[2 * g] = x ^ y ^ z;
        assign row[2 * g + 1] = {majority, 1'b0};
      end

      for (genvar r = 3 * GROUPS; r < PREVIOUS; r++) begin : g_pass
        assign row[r - GROUPS] = g_level[l - 1].row[r];
      end
    end
  end

  assign sum = g_level[LEVELS].row[0];
  assign carry = g_level[LEVELS].row[1];

endmodule

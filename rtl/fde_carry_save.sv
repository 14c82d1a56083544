// Carry-save adder tree
module fde_carry_save #(
  parameter int ROWS = 3,
  parameter int WIDTH = 30
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // Count the rows left after a level of 3:2 compressors
  function automatic int reduced(input int count);
    return 2 * (count / 3) + count % 3;
  endfunction

  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      count = reduced(count);
    end
    return count;
  endfunction

  function automatic int depth();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > 2) begin
      count = reduced(count);
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = depth();

  logic [LEVELS:0][ROWS-1:0][WIDTH-1:0] level;

  assign level[0] = rows;

  // Compress three rows into two at each level, passing the rest down
  // Sums are taken modulo 2^WIDTH, so the carry out of the top bit is dropped.
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int COUNT = rows_at(l);
    localparam int GROUPS = COUNT / 3;
    localparam int NEXT = reduced(COUNT);

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;

      assign a = level[l][3*g];
      assign b = level[l][3*g+1];
      assign c = level[l][3*g+2];
      assign level[l+1][2*g] = a ^ b ^ c;
      assign level[l+1][2*g+1] = {(a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]), 1'b0};
    end

    for (genvar r = 0; r < COUNT % 3; r++) begin : g_pass
      assign level[l+1][2*GROUPS+r] = level[l][3*GROUPS+r];
    end

    for (genvar r = NEXT; r < ROWS; r++) begin : g_unused
      assign level[l+1][r] = '0;
    end
  end

  if (ROWS == 1) begin : g_single
    assign sum = level[LEVELS][0];
    assign carry = '0;
  end else begin : g_pair
    assign sum = level[LEVELS][0];
    assign carry = level[LEVELS][1];
  end

endmodule

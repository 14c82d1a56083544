// Weight unit multiplier
module fde_weight_mul (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [1:0][16:0] a,
  input  logic [8:0]  one,
  input  logic [7:0]  two,
  input  logic [7:0]  negative,
  input  logic [15:0] addend,
  input  logic        accumulate,
  output logic [31:0] product
);

  localparam int ROWS = 9;
  localparam int ADDERS = ROWS - 2;

  logic        part_valid;
  logic        part_clk;
  logic        product_clk;
  logic [31:0] terms [ROWS + 2 * ADDERS];
  logic [31:0] sum_reg;
  logic [31:0] carry_reg;
  logic [15:0] addend_reg;
  logic        accumulate_reg;

  // Track the second stage
  always_ff @(posedge clk) begin
    if (rst) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= in_valid;
    end
  end

  fde_clock_gate u_cg_part (
    .clk        (clk),
    .enable     (in_valid || rst),
    .test_enable(scan_en),
    .gated_clk  (part_clk)
  );

  fde_clock_gate u_cg_product (
    .clk        (clk),
    .enable     (part_valid || rst),
    .test_enable(scan_en),
    .gated_clk  (product_clk)
  );

  // Form one row of -2a to 2a per Booth digit
  // Rows 0 to 7 enter with their sign bit inverted. Row 0 carries {~s, s, s}
  // and rows 1 to 6 a one above the inverted sign, which together take back the
  // 2^17 that each inverted sign adds, so no row needs sign extension. A row's
  // negation bit goes into the two free bits below the next row. The top digit
  // is 0 or 1, so row 8 is a or zero and has no sign to correct. Rows 0 to 3
  // take the first copy of a and rows 4 to 8 the second.
  for (genvar j = 0; j < ROWS - 1; j++) begin : g_row
    logic [16:0] multiplicand;
    logic [17:0] magnitude;
    logic [17:0] row;
    logic [31:0] placed;

    assign multiplicand = a[j / 4];
    assign magnitude = two[j] ? {multiplicand, 1'b0} : one[j] ? {multiplicand[16], multiplicand} : '0;
    assign row = magnitude ^ {18{negative[j]}};

    if (j == 0) begin : g_first
      assign placed = {12'd0, !row[17], row[17], row};
    end else if (j < 7) begin : g_middle
      assign placed = 32'({1'b1, !row[17], row[16:0]}) << 2 * j;
    end else begin : g_last
      assign placed = 32'({!row[17], row[16:0]}) << 2 * j;
    end

    if (j == 0) begin : g_alone
      assign terms[j] = placed;
    end else begin : g_carry_in
      assign terms[j] = placed | (32'(negative[j-1]) << 2 * (j - 1));
    end
  end

  assign terms[ROWS - 1] = {a[1][15:0] & {16{one[ROWS - 1]}}, 16'd0} | (32'(negative[ROWS - 2]) << 2 * (ROWS - 2));

  // Reduce the rows to a sum and a carry vector in four levels
  for (genvar k = 0; k < ADDERS; k++) begin : g_adder
    logic [31:0] x;
    logic [31:0] y;
    logic [31:0] z;

    assign x = terms[3*k];
    assign y = terms[3*k+1];
    assign z = terms[3*k+2];
    assign terms[ROWS + 2*k] = x ^ y ^ z;
    assign terms[ROWS + 2*k + 1] = ((x & y) | (x & z) | (y & z)) << 1;
  end

  always_ff @(posedge part_clk) begin
    sum_reg <= terms[ROWS + 2 * ADDERS - 2];
    carry_reg <= terms[ROWS + 2 * ADDERS - 1];
    addend_reg <= addend;
    accumulate_reg <= accumulate;
  end

  // Add the two vectors to the addend or to the previous product
  always_ff @(posedge product_clk) begin
    product <= sum_reg + carry_reg + (accumulate_reg ? product : 32'(addend_reg));
  end

endmodule

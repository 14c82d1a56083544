// Weight unit multiplier
module fde_weight_mul (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [16:0] a,
  input  logic [16:0] b,
  input  logic [15:0] addend,
  input  logic        accumulate,
  output logic [31:0] product
);

  localparam int ROWS = 9;
  localparam int TERMS = ROWS + 2;
  localparam int ADDERS = TERMS - 2;

  // Each row enters with its sign bit inverted, which adds 2^17 at the row's
  // place. The constant is -(2^17 + 2^19 + ... + 2^33) modulo 2^32 and takes
  // those additions back, so no row needs sign extension.
  localparam logic [31:0] SIGN_FIX = 32'h5556_0000;

  logic        part_valid;
  logic        part_clk;
  logic        product_clk;
  logic [17:0] b_wide;
  logic [31:0] negate;
  logic [31:0] terms [TERMS + 2 * ADDERS];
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

  // Recode b in radix 4, one row of -2a to 2a per digit
  assign b_wide = {b[16], b};

  for (genvar j = 0; j < ROWS; j++) begin : g_row
    logic        low;
    logic        one;
    logic        two;
    logic        negative;
    logic [17:0] magnitude;
    logic [17:0] row;

    assign low = (j == 0) ? 1'b0 : b_wide[2*j-1];
    assign one = b_wide[2*j] ^ low;
    assign two = (b_wide[2*j+1] && !b_wide[2*j] && !low) || (!b_wide[2*j+1] && b_wide[2*j] && low);
    assign negative = b_wide[2*j+1];
    assign magnitude = two ? {a, 1'b0} : one ? {a[16], a} : '0;
    assign row = magnitude ^ {18{negative}};

    assign terms[j] = 32'({!row[17], row[16:0]}) << 2 * j;
    assign negate[2*j] = negative;
    if (j < ROWS - 1) begin : g_gap
      assign negate[2*j+1] = 1'b0;
    end
  end

  assign negate[31:2*ROWS-1] = '0;
  assign terms[ROWS] = negate;
  assign terms[ROWS + 1] = SIGN_FIX;

  // Reduce the rows to a sum and a carry vector
  for (genvar k = 0; k < ADDERS; k++) begin : g_adder
    logic [31:0] x;
    logic [31:0] y;
    logic [31:0] z;

    assign x = terms[3*k];
    assign y = terms[3*k+1];
    assign z = terms[3*k+2];
    assign terms[TERMS + 2*k] = x ^ y ^ z;
    assign terms[TERMS + 2*k + 1] = ((x & y) | (x & z) | (y & z)) << 1;
  end

  always_ff @(posedge part_clk) begin
    sum_reg <= terms[TERMS + 2 * ADDERS - 2];
    carry_reg <= terms[TERMS + 2 * ADDERS - 1];
    addend_reg <= addend;
    accumulate_reg <= accumulate;
  end

  // Add the two vectors to the addend or to the previous product
  always_ff @(posedge product_clk) begin
    product <= sum_reg + carry_reg + (accumulate_reg ? product : 32'(addend_reg));
  end

endmodule

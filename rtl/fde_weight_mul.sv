// Weight unit multiplier
module fde_weight_mul #(
  parameter int PART_BITS = 6
) (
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

  localparam int PARTS = (17 + PART_BITS - 1) / PART_BITS;

  logic                     part_valid;
  logic                     part_clk;
  logic                     product_clk;
  logic [PARTS-1:0][31:0]   part_sum;
  logic [15:0]              addend_reg;
  logic                     accumulate_reg;
  logic [31:0]              total;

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

  // Form one signed partial product per slice of b
  for (genvar k = 0; k < PARTS; k++) begin : g_part
    localparam int LOW = k * PART_BITS;
    localparam int WIDTH = (17 - LOW < PART_BITS) ? 17 - LOW : PART_BITS;
    localparam bit SLICE_SIGNED = k == PARTS - 1;

    logic signed [16:0]       a_signed;
    logic signed [WIDTH:0]    slice_wide;
    logic signed [WIDTH+17:0] full;
    logic [WIDTH+16:0]        part_reg;

    assign a_signed = a;
    assign slice_wide = {SLICE_SIGNED && b[LOW+WIDTH-1], b[LOW +: WIDTH]};
    assign full = a_signed * slice_wide;

    always_ff @(posedge part_clk) begin
      part_reg <= full[WIDTH+16:0];
    end

    // Extend and place the partial product
    assign part_sum[k] = 32'({{15{part_reg[WIDTH+16]}}, part_reg} << LOW);
  end

  always_ff @(posedge part_clk) begin
    addend_reg <= addend;
    accumulate_reg <= accumulate;
  end

  // Add the partial products to the addend or to the previous product
  always_comb begin
    total = accumulate_reg ? product : 32'(addend_reg);
    for (int k = 0; k < PARTS; k++) begin
      total = total + part_sum[k];
    end
  end

  always_ff @(posedge product_clk) begin
    product <= total;
  end

endmodule

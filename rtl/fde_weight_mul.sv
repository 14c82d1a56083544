// Weight unit multiplier
module fde_weight_mul #(
  parameter int A_BITS = 16,
  parameter int B_BITS = 16,
  parameter bit A_SIGNED = 1'b0,
  parameter bit B_SIGNED = 1'b0,
  parameter int PRODUCT_BITS = A_BITS + B_BITS,
  parameter int SIDE_BITS = 1,
  parameter int PART_BITS = 6
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    in_valid,
  input  logic [A_BITS-1:0]       a,
  input  logic [B_BITS-1:0]       b,
  input  logic [PRODUCT_BITS-1:0] addend,
  input  logic [SIDE_BITS-1:0]    side_in,
  output logic                    out_valid,
  output logic [PRODUCT_BITS-1:0] product,
  output logic [SIDE_BITS-1:0]    side_out
);

  localparam int PARTS = (B_BITS + PART_BITS - 1) / PART_BITS;

  logic                              part_valid;
  logic                              part_clk;
  logic                              product_clk;
  logic [PARTS-1:0][PRODUCT_BITS-1:0] part_sum;
  logic [PRODUCT_BITS-1:0]           addend_reg;
  logic [SIDE_BITS-1:0]              side_reg;
  logic [PRODUCT_BITS-1:0]           total;

  // Track the two stages
  always_ff @(posedge clk) begin
    if (rst) begin
      part_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      part_valid <= in_valid;
      out_valid <= part_valid;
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

  // Form one partial product per slice of b
  for (genvar k = 0; k < PARTS; k++) begin : g_part
    localparam int LOW = k * PART_BITS;
    localparam int WIDTH = (B_BITS - LOW < PART_BITS) ? B_BITS - LOW : PART_BITS;
    localparam bit SLICE_SIGNED = B_SIGNED && (k == PARTS - 1);
    localparam bit PART_SIGNED = A_SIGNED || SLICE_SIGNED;

    logic signed [A_BITS:0]         a_wide;
    logic signed [WIDTH:0]          slice_wide;
    logic signed [A_BITS+WIDTH+1:0] full;
    logic [A_BITS+WIDTH-1:0]        part_reg;

    assign a_wide = {A_SIGNED && a[A_BITS-1], a};
    assign slice_wide = {SLICE_SIGNED && b[LOW+WIDTH-1], b[LOW +: WIDTH]};
    assign full = a_wide * slice_wide;

    always_ff @(posedge part_clk) begin
      part_reg <= full[A_BITS+WIDTH-1:0];
    end

    // Extend and place the partial product
    logic [PRODUCT_BITS+A_BITS+WIDTH-1:0] part_wide;

    assign part_wide = PART_SIGNED ? {{PRODUCT_BITS{part_reg[A_BITS+WIDTH-1]}}, part_reg}
                                  : {{PRODUCT_BITS{1'b0}}, part_reg};
    assign part_sum[k] = PRODUCT_BITS'(part_wide << LOW);
  end

  // Hold the addend and side data beside the partial products
  always_ff @(posedge part_clk) begin
    addend_reg <= addend;
    side_reg <= side_in;
  end

  // Add the partial products
  always_comb begin
    total = addend_reg;
    for (int k = 0; k < PARTS; k++) begin
      total = total + part_sum[k];
    end
  end

  always_ff @(posedge product_clk) begin
    product <= total;
    side_out <= side_reg;
  end

endmodule

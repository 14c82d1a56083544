// Weight rounding and saturation
module fde_weight_sat #(
  parameter int LEFT = 6
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [31:0] value,
  input  logic [5:0]  shift,
  output logic [11:0] weight
);

  localparam int PLACED_BITS = 33 + LEFT;

  logic                   mid_clk;
  logic [PLACED_BITS-1:0] placed;
  logic [PLACED_BITS-1:0] shifted;
  logic                   sign_reg;
  logic                   fits_reg;
  logic [12:0]            unrounded_reg;
  logic [13:0]            rounded;

  fde_clock_gate u_cg_mid (
    .clk        (clk),
    .enable     (in_valid || rst),
    .test_enable(scan_en),
    .gated_clk  (mid_clk)
  );

  // Shift to one bit below the result, so that round(v, h) = (v / 2^(h-1) + 1) / 2
  // with both divisions rounding down. Left shifts up to LEFT bits are right
  // shifts of a value placed LEFT + 1 bits higher.
  assign placed = PLACED_BITS'({{(PLACED_BITS - 32){value[31]}}, value} << (LEFT + 1));
  assign shifted = $signed(placed) >>> shift;

  always_ff @(posedge mid_clk) begin
    sign_reg <= shifted[PLACED_BITS-1];
    fits_reg <= shifted[PLACED_BITS-1:12] == '0 || shifted[PLACED_BITS-1:12] == '1;
    unrounded_reg <= shifted[12:0];
  end

  // Round and saturate to 12 bits
  assign rounded = {unrounded_reg[12], unrounded_reg} + 14'd1;

  always_comb begin
    if (!fits_reg) begin
      weight = {sign_reg, {11{!sign_reg}}};
    end else if (rounded[13:12] == 2'b01) begin
      weight = 12'h7ff;
    end else begin
      weight = rounded[12:1];
    end
  end

endmodule

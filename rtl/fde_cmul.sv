// Complex multiplier
module fde_cmul
  import fde_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        valid,
  input  logic        weighted,
  input  logic [33:0] y,
  input  logic [23:0] factor,
  output logic [31:0] z
);

  localparam int SPLIT = 6;

  logic               product_clk;
  logic               sum_clk;
  logic               result_clk;
  logic               sum_valid;
  logic               result_valid;
  logic               sum_weighted;
  logic               result_weighted;
  logic signed [16:0] y_re;
  logic signed [16:0] y_im;
  logic signed [6:0]  f_re_low;
  logic signed [6:0]  f_im_low;
  logic signed [5:0]  f_re_high;
  logic signed [5:0]  f_im_high;
  logic signed [21:0] rr_low;
  logic signed [21:0] rr_high;
  logic signed [21:0] ii_low;
  logic signed [21:0] ii_high;
  logic signed [21:0] ri_low;
  logic signed [21:0] ri_high;
  logic signed [21:0] ir_low;
  logic signed [21:0] ir_high;
  logic signed [22:0] rounding;
  logic signed [22:0] re_low;
  logic signed [22:0] re_high;
  logic signed [22:0] im_low;
  logic signed [22:0] im_high;
  logic signed [28:0] re_high_shifted;
  logic signed [28:0] im_high_shifted;
  logic signed [29:0] re_sum;
  logic signed [29:0] im_sum;
  logic signed [23:0] re_scaled;
  logic signed [23:0] im_scaled;

  // Clip to 16 bits
  function automatic logic [15:0] saturate(input logic signed [23:0] value);
    if (value[23:15] == {9{value[23]}}) begin
      return value[15:0];
    end
    return value[23] ? 16'h8000 : 16'h7fff;
  endfunction

  // Split operands, the factor into a signed high and an unsigned low part
  assign y_re = y[16:0];
  assign y_im = y[33:17];
  assign f_re_low = {1'b0, factor[SPLIT-1:0]};
  assign f_im_low = {1'b0, factor[12+SPLIT-1:12]};
  assign f_re_high = factor[11:SPLIT];
  assign f_im_high = factor[23:12+SPLIT];

  // Track valid and shift through the stages
  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
      result_valid <= 1'b0;
      sum_weighted <= 1'b0;
      result_weighted <= 1'b0;
    end else begin
      sum_valid <= valid;
      result_valid <= sum_valid;
      sum_weighted <= weighted;
      result_weighted <= sum_weighted;
    end
  end

  fde_clock_gate u_cg_product (
    .clk        (clk),
    .enable     (valid || rst),
    .test_enable(scan_en),
    .gated_clk  (product_clk)
  );

  // Form partial products
  always_ff @(posedge product_clk) begin
    rr_low <= y_re * f_re_low;
    rr_high <= y_re * f_re_high;
    ii_low <= y_im * f_im_low;
    ii_high <= y_im * f_im_high;
    ri_low <= y_re * f_im_low;
    ri_high <= y_re * f_im_high;
    ir_low <= y_im * f_re_low;
    ir_high <= y_im * f_re_high;
  end

  fde_clock_gate u_cg_sum (
    .clk        (clk),
    .enable     (sum_valid || rst),
    .test_enable(scan_en),
    .gated_clk  (sum_clk)
  );

  // Combine products per part, rounding half in the low sums
  assign rounding = sum_weighted ? 23'sd1 <<< (WEIGHT_SHIFT - 1) : 23'sd1 <<< (TWIDDLE_SHIFT - 1);

  always_ff @(posedge sum_clk) begin
    re_low <= rr_low - ii_low + rounding;
    re_high <= rr_high - ii_high;
    im_low <= ri_low + ir_low + rounding;
    im_high <= ri_high + ir_high;
  end

  // Add parts and scale
  assign re_high_shifted = {re_high, {SPLIT{1'b0}}};
  assign im_high_shifted = {im_high, {SPLIT{1'b0}}};
  assign re_sum = 30'(re_high_shifted) + 30'(re_low);
  assign im_sum = 30'(im_high_shifted) + 30'(im_low);
  assign re_scaled = result_weighted ? 24'(re_sum >>> WEIGHT_SHIFT) : 24'(re_sum >>> TWIDDLE_SHIFT);
  assign im_scaled = result_weighted ? 24'(im_sum >>> WEIGHT_SHIFT) : 24'(im_sum >>> TWIDDLE_SHIFT);

  fde_clock_gate u_cg_result (
    .clk        (clk),
    .enable     (result_valid || rst),
    .test_enable(scan_en),
    .gated_clk  (result_clk)
  );

  // Saturate
  always_ff @(posedge result_clk) begin
    z <= {saturate(im_scaled), saturate(re_scaled)};
  end

endmodule

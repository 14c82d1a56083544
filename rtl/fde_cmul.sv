// Complex multiplier
module fde_cmul
  import fde_pkg::*;
#(
  parameter int PRODUCTS = CMUL_PRODUCTS
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [23:0] factor,
  input  logic        valid,
  input  logic        weighted,
  input  logic [33:0] y,
  output logic [31:0] z
);

  localparam int SUM_WIDTH = 30;

  logic                 sum_clk;
  logic                 result_clk;
  logic                 output_clk;
  logic                 sum_valid;
  logic                 result_valid;
  logic                 sum_weighted;
  logic [16:0]          y_re;
  logic [16:0]          y_im;
  logic [11:0]          f_re;
  logic [11:0]          f_im;
  logic [SUM_WIDTH-1:0] rounding;
  logic [SUM_WIDTH-1:0] re_sum_next;
  logic [SUM_WIDTH-1:0] re_carry_next;
  logic [SUM_WIDTH-1:0] im_sum_next;
  logic [SUM_WIDTH-1:0] im_carry_next;
  logic [SUM_WIDTH-1:0] re_sum;
  logic [SUM_WIDTH-1:0] re_carry;
  logic [SUM_WIDTH-1:0] im_sum;
  logic [SUM_WIDTH-1:0] im_carry;
  logic [31:0]          result;

  // Shift, round and clip to 16 bits
  function automatic logic [15:0] scale(input logic [SUM_WIDTH-1:0] value, input logic by_weight);
    logic signed [SUM_WIDTH-1:0] shifted;
    shifted = by_weight ? $signed(value) >>> WEIGHT_SHIFT : $signed(value) >>> TWIDDLE_SHIFT;
    if (shifted[SUM_WIDTH-1:15] == {(SUM_WIDTH - 15){shifted[SUM_WIDTH-1]}}) begin
      return shifted[15:0];
    end
    return shifted[SUM_WIDTH-1] ? 16'h8000 : 16'h7fff;
  endfunction

  // Split the operands
  // The factor comes a cycle ahead of y, because each product registers the
  // Booth selects decoded from it.
  assign y_re = y[16:0];
  assign y_im = y[33:17];
  assign f_re = factor[11:0];
  assign f_im = factor[23:12];
  assign rounding = weighted ? SUM_WIDTH'(1) << (WEIGHT_SHIFT - 1) : SUM_WIDTH'(1) << (TWIDDLE_SHIFT - 1);

  // Track valid through the stages
  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
      result_valid <= 1'b0;
      sum_weighted <= 1'b0;
    end else begin
      sum_valid <= valid;
      result_valid <= sum_valid;
      sum_weighted <= weighted;
    end
  end

  if (PRODUCTS == 4) begin : g_four
    logic [5:0][SUM_WIDTH-1:0] rr_rows;
    logic [5:0][SUM_WIDTH-1:0] ii_rows;
    logic [5:0][SUM_WIDTH-1:0] ri_rows;
    logic [5:0][SUM_WIDTH-1:0] ir_rows;
    logic                      rr_sign;
    logic                      ii_sign;
    logic                      ri_sign;
    logic                      ir_sign;
    logic [SUM_WIDTH-1:0]      rr_bias;
    logic [SUM_WIDTH-1:0]      ii_bias;
    logic [SUM_WIDTH-1:0]      ri_bias;
    logic [SUM_WIDTH-1:0]      ir_bias;
    logic [SUM_WIDTH-1:0]      re_constant;
    logic [SUM_WIDTH-1:0]      im_constant;

    // Form Booth rows, the real part as y_re f_re - y_im f_im
    fde_booth_rows #(.DIGITS(6), .WIDTH(17), .SUM_WIDTH(SUM_WIDTH)) u_rr (
      .clk(clk), .multiplier(f_re), .negate(1'b0), .multiplicand(y_re),
      .rows(rr_rows), .last_sign(rr_sign), .bias(rr_bias)
    );
    fde_booth_rows #(.DIGITS(6), .WIDTH(17), .SUM_WIDTH(SUM_WIDTH)) u_ii (
      .clk(clk), .multiplier(f_im), .negate(1'b1), .multiplicand(y_im),
      .rows(ii_rows), .last_sign(ii_sign), .bias(ii_bias)
    );
    fde_booth_rows #(.DIGITS(6), .WIDTH(17), .SUM_WIDTH(SUM_WIDTH)) u_ri (
      .clk(clk), .multiplier(f_im), .negate(1'b0), .multiplicand(y_re),
      .rows(ri_rows), .last_sign(ri_sign), .bias(ri_bias)
    );
    fde_booth_rows #(.DIGITS(6), .WIDTH(17), .SUM_WIDTH(SUM_WIDTH)) u_ir (
      .clk(clk), .multiplier(f_re), .negate(1'b0), .multiplicand(y_im),
      .rows(ir_rows), .last_sign(ir_sign), .bias(ir_bias)
    );

    // Fold the last rows' sign bits into the constant
    // They come from the factor alone, so this small sum is ready before the
    // rows are, and the tree takes 13 rows in five levels rather than 15 in six.
    assign re_constant = rr_bias + ii_bias + rounding + ((SUM_WIDTH'(rr_sign) + SUM_WIDTH'(ii_sign)) << 10);
    assign im_constant = ri_bias + ir_bias + rounding + ((SUM_WIDTH'(ri_sign) + SUM_WIDTH'(ir_sign)) << 10);

    // Compress each part to carry-save form
    fde_carry_save #(.ROWS(13), .WIDTH(SUM_WIDTH)) u_re_tree (
      .rows ({re_constant, ii_rows, rr_rows}),
      .sum  (re_sum_next),
      .carry(re_carry_next)
    );
    fde_carry_save #(.ROWS(13), .WIDTH(SUM_WIDTH)) u_im_tree (
      .rows ({im_constant, ir_rows, ri_rows}),
      .sum  (im_sum_next),
      .carry(im_carry_next)
    );
  end else begin : g_three
    logic [17:0]               y_sum;
    logic [12:0]               f_sum;
    logic [12:0]               f_diff;
    logic [5:0][SUM_WIDTH-1:0] k1_rows;
    logic [6:0][SUM_WIDTH-1:0] k2_rows;
    logic [6:0][SUM_WIDTH-1:0] k3_rows;
    logic                      k1_sign;
    logic                      k2_sign;
    logic                      k3_sign;
    logic [SUM_WIDTH-1:0]      k1_bias;
    logic [SUM_WIDTH-1:0]      k2_bias;
    logic [SUM_WIDTH-1:0]      k3_bias;
    logic [SUM_WIDTH-1:0]      k1_sum;
    logic [SUM_WIDTH-1:0]      k1_carry;
    logic [SUM_WIDTH-1:0]      k2_sum;
    logic [SUM_WIDTH-1:0]      k2_carry;
    logic [SUM_WIDTH-1:0]      k3_sum;
    logic [SUM_WIDTH-1:0]      k3_carry;
    logic [SUM_WIDTH-1:0]      re_constant;
    logic [SUM_WIDTH-1:0]      im_constant;

    // Form the operand sums
    // A weight of -2048 - 2048j gives a factor sum of -4096, so the factor
    // sums take 13 bits and seven digits.
    assign y_sum = {y_re[16], y_re} + {y_im[16], y_im};
    assign f_sum = {f_re[11], f_re} + {f_im[11], f_im};
    assign f_diff = {f_im[11], f_im} - {f_re[11], f_re};

    // Form Booth rows of k1 = f_re (y_re + y_im), k2 = y_re (f_im - f_re), k3 = y_im (f_re + f_im)
    fde_booth_rows #(.DIGITS(6), .WIDTH(18), .SUM_WIDTH(SUM_WIDTH)) u_k1 (
      .clk(clk), .multiplier(f_re), .negate(1'b0), .multiplicand(y_sum),
      .rows(k1_rows), .last_sign(k1_sign), .bias(k1_bias)
    );
    fde_booth_rows #(.DIGITS(7), .WIDTH(17), .SUM_WIDTH(SUM_WIDTH)) u_k2 (
      .clk(clk), .multiplier({f_diff[12], f_diff}), .negate(1'b0), .multiplicand(y_re),
      .rows(k2_rows), .last_sign(k2_sign), .bias(k2_bias)
    );
    fde_booth_rows #(.DIGITS(7), .WIDTH(17), .SUM_WIDTH(SUM_WIDTH)) u_k3 (
      .clk(clk), .multiplier({f_sum[12], f_sum}), .negate(1'b1), .multiplicand(y_im),
      .rows(k3_rows), .last_sign(k3_sign), .bias(k3_bias)
    );

    // Compress k1 once for both parts, then the real part as k1 - k3 and the imaginary part as k1 + k2
    assign re_constant = k1_bias + k3_bias + rounding + (SUM_WIDTH'(k1_sign) << 10) + (SUM_WIDTH'(k3_sign) << 12);
    assign im_constant = k1_bias + k2_bias + rounding + (SUM_WIDTH'(k1_sign) << 10) + (SUM_WIDTH'(k2_sign) << 12);

    fde_carry_save #(.ROWS(6), .WIDTH(SUM_WIDTH)) u_k1_tree (
      .rows (k1_rows),
      .sum  (k1_sum),
      .carry(k1_carry)
    );
    fde_carry_save #(.ROWS(8), .WIDTH(SUM_WIDTH)) u_k3_tree (
      .rows ({re_constant, k3_rows}),
      .sum  (k3_sum),
      .carry(k3_carry)
    );
    fde_carry_save #(.ROWS(8), .WIDTH(SUM_WIDTH)) u_k2_tree (
      .rows ({im_constant, k2_rows}),
      .sum  (k2_sum),
      .carry(k2_carry)
    );
    fde_carry_save #(.ROWS(4), .WIDTH(SUM_WIDTH)) u_re_tree (
      .rows ({k3_carry, k3_sum, k1_carry, k1_sum}),
      .sum  (re_sum_next),
      .carry(re_carry_next)
    );
    fde_carry_save #(.ROWS(4), .WIDTH(SUM_WIDTH)) u_im_tree (
      .rows ({k2_carry, k2_sum, k1_carry, k1_sum}),
      .sum  (im_sum_next),
      .carry(im_carry_next)
    );
  end

  // Register each part as a sum and a carry vector
  fde_clock_gate u_cg_sum (
    .clk        (clk),
    .enable     (valid || rst),
    .test_enable(scan_en),
    .gated_clk  (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    re_sum <= re_sum_next;
    re_carry <= re_carry_next;
    im_sum <= im_sum_next;
    im_carry <= im_carry_next;
  end

  // Add, scale and saturate
  fde_clock_gate u_cg_result (
    .clk        (clk),
    .enable     (sum_valid || rst),
    .test_enable(scan_en),
    .gated_clk  (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result <= {scale(im_sum + im_carry, sum_weighted), scale(re_sum + re_carry, sum_weighted)};
  end

  // Hold the result one more cycle
  // The engine's read-to-write latency must stay even, so the multiplier keeps
  // three stages although two would do.
  fde_clock_gate u_cg_output (
    .clk        (clk),
    .enable     (result_valid || rst),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    z <= result;
  end

endmodule

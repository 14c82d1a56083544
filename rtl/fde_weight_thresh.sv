// Weight set threshold
module fde_weight_thresh
  import fde_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        clear,
  input  logic [11:0] scale,
  input  logic        bias_valid,
  input  logic [15:0] bias,
  output logic        ready,
  output logic [15:0] threshold
);

  localparam logic [36:0] ROUND = 37'(1) << (THRESHOLD_SHIFT - 1);

  logic        last_bias;
  logic [7:0]  bias_count;
  logic        multiply;
  logic [2:0]  digit_index;
  logic        round;
  logic        finish;
  logic        sum_clk;
  logic        product_clk;
  logic        rounded_clk;
  logic [23:0] bias_sum;
  logic [11:0] digits;
  logic [35:0] product;
  logic [36:0] rounded;
  logic [36:0] scaled;

  // Sequence the sum, multiply and rounding steps
  assign last_bias = bias_valid && bias_count == 8'd255;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      bias_count <= '0;
      multiply <= 1'b0;
      digit_index <= '0;
      round <= 1'b0;
      finish <= 1'b0;
      ready <= 1'b0;
    end else begin
      if (bias_valid) begin
        bias_count <= bias_count + 8'd1;
      end
      if (last_bias) begin
        multiply <= 1'b1;
      end else if (multiply && digit_index == 3'd5) begin
        multiply <= 1'b0;
      end
      if (multiply) begin
        digit_index <= digit_index + 3'd1;
      end
      round <= multiply && digit_index == 3'd5;
      finish <= round;
      if (finish) begin
        ready <= 1'b1;
      end
    end
  end

  fde_clock_gate u_cg_sum (
    .clk        (clk),
    .enable     (clear || bias_valid || rst),
    .test_enable(scan_en),
    .gated_clk  (sum_clk)
  );

  fde_clock_gate u_cg_product (
    .clk        (clk),
    .enable     (last_bias || multiply || rst),
    .test_enable(scan_en),
    .gated_clk  (product_clk)
  );

  fde_clock_gate u_cg_rounded (
    .clk        (clk),
    .enable     (round || finish || rst),
    .test_enable(scan_en),
    .gated_clk  (rounded_clk)
  );

  // Add the bias term of each bin
  always_ff @(posedge sum_clk) begin
    if (clear) begin
      bias_sum <= '0;
    end else begin
      bias_sum <= bias_sum + 24'(bias);
    end
  end

  // Multiply by the scale, two bits a cycle from the top
  always_ff @(posedge product_clk) begin
    if (last_bias) begin
      digits <= scale;
      product <= '0;
    end else begin
      digits <= digits << 2;
      product <= (product << 2) + (digits[11] ? 36'(bias_sum) << 1 : 36'd0)
                                + (digits[10] ? 36'(bias_sum) : 36'd0);
    end
  end

  // Round, then clip to 16 bits
  assign scaled = rounded >> THRESHOLD_SHIFT;

  always_ff @(posedge rounded_clk) begin
    if (round) begin
      rounded <= 37'(product) + ROUND;
    end else begin
      threshold <= scaled[36:16] == '0 ? scaled[15:0] : 16'hffff;
    end
  end

endmodule

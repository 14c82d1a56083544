// Radix-4 butterfly
module fde_butterfly (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             valid,
  input  logic             inverse,
  input  logic [3:0][31:0] x,
  output logic [3:0][33:0] y
);

  logic               first_clk;
  logic               second_clk;
  logic               second_valid;
  logic [31:0]        odd_first;
  logic [31:0]        odd_second;
  logic signed [15:0] x_re [4];
  logic signed [15:0] x_im [4];
  logic signed [15:0] odd_first_re;
  logic signed [15:0] odd_first_im;
  logic signed [15:0] odd_second_re;
  logic signed [15:0] odd_second_im;
  logic signed [17:0] even_sum_re;
  logic signed [17:0] even_sum_im;
  logic signed [17:0] even_diff_re;
  logic signed [17:0] even_diff_im;
  logic signed [16:0] odd_sum_re;
  logic signed [16:0] odd_sum_im;
  logic signed [16:0] odd_diff_re;
  logic signed [16:0] odd_diff_im;
  logic signed [18:0] sum_re [4];
  logic signed [18:0] sum_im [4];

  // Split inputs
  for (genvar m = 0; m < 4; m++) begin : g_split
    assign x_re[m] = x[m][15:0];
    assign x_im[m] = x[m][31:16];
  end

  // Swap the odd inputs for the inverse direction
  assign odd_first = inverse ? x[3] : x[1];
  assign odd_second = inverse ? x[1] : x[3];
  assign odd_first_re = odd_first[15:0];
  assign odd_first_im = odd_first[31:16];
  assign odd_second_re = odd_second[15:0];
  assign odd_second_im = odd_second[31:16];

  fde_clock_gate u_cg_first (
    .clk        (clk),
    .enable     (valid || rst),
    .test_enable(scan_en),
    .gated_clk  (first_clk)
  );

  // Add the first level, with the rounding half in the even terms
  always_ff @(posedge first_clk) begin
    even_sum_re <= 18'(x_re[0]) + 18'(x_re[2]) + 18'sd2;
    even_sum_im <= 18'(x_im[0]) + 18'(x_im[2]) + 18'sd2;
    even_diff_re <= 18'(x_re[0]) - 18'(x_re[2]) + 18'sd2;
    even_diff_im <= 18'(x_im[0]) - 18'(x_im[2]) + 18'sd2;
    odd_sum_re <= 17'(x_re[1]) + 17'(x_re[3]);
    odd_sum_im <= 17'(x_im[1]) + 17'(x_im[3]);
    odd_diff_re <= 17'(odd_first_re) - 17'(odd_second_re);
    odd_diff_im <= 17'(odd_first_im) - 17'(odd_second_im);
  end

  // Delay valid
  always_ff @(posedge clk) begin
    if (rst) begin
      second_valid <= 1'b0;
    end else begin
      second_valid <= valid;
    end
  end

  // Add the second level
  assign sum_re[0] = 19'(even_sum_re) + 19'(odd_sum_re);
  assign sum_im[0] = 19'(even_sum_im) + 19'(odd_sum_im);
  assign sum_re[1] = 19'(even_diff_re) + 19'(odd_diff_im);
  assign sum_im[1] = 19'(even_diff_im) - 19'(odd_diff_re);
  assign sum_re[2] = 19'(even_sum_re) - 19'(odd_sum_re);
  assign sum_im[2] = 19'(even_sum_im) - 19'(odd_sum_im);
  assign sum_re[3] = 19'(even_diff_re) - 19'(odd_diff_im);
  assign sum_im[3] = 19'(even_diff_im) + 19'(odd_diff_re);

  fde_clock_gate u_cg_second (
    .clk        (clk),
    .enable     (second_valid || rst),
    .test_enable(scan_en),
    .gated_clk  (second_clk)
  );

  // Divide by 4
  // The result keeps 17 bits because four extreme inputs round up to +32768.
  always_ff @(posedge second_clk) begin
    for (int q = 0; q < 4; q++) begin
      y[q] <= {sum_im[q][18:2], sum_re[q][18:2]};
    end
  end

endmodule

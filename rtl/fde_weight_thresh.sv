// Weight set threshold
module fde_weight_thresh
  import fde_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        term_valid,
  input  logic        last_term,
  input  logic [27:0] term,
  output logic        ready,
  output logic [15:0] threshold
);

  localparam logic [35:0] ROUND = 36'(1) << (THRESHOLD_SHIFT - 1);

  logic        sum_clk;
  logic [35:0] sum;
  logic [35:0] rounded;

  // Mark the set ready once its last term is in
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      ready <= 1'b0;
    end else if (last_term) begin
      ready <= 1'b1;
    end
  end

  // Add the scaled bias term of each bin
  fde_clock_gate u_cg_sum (
    .clk        (clk),
    .enable     (clear || term_valid || rst),
    .test_enable(scan_en),
    .gated_clk  (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (clear) begin
      sum <= '0;
    end else begin
      sum <= sum + 36'(term);
    end
  end

  // Round the sum, which holds until the next set clears it
  // Each term is below 2^28, so the sum of 256 is below 2^36 and the rounded
  // threshold is at most 1024, never at the 16-bit limit.
  assign rounded = (sum + ROUND) >> THRESHOLD_SHIFT;
  assign threshold = rounded[15:0];

endmodule

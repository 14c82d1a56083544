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

  localparam logic [36:0] ROUND = 37'(1) << (THRESHOLD_SHIFT - 1);

  logic        sum_clk;
  logic [35:0] sum;
  logic [36:0] rounded;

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
  // Each term is below 2^28, so the sum of 256 fits 36 bits, but the rounding
  // carries into bit 36 for a threshold of 1024, so the addition takes 37.
  // The threshold never reaches the 16-bit limit.
  assign rounded = ({1'b0, sum} + ROUND) >> THRESHOLD_SHIFT;
  assign threshold = rounded[15:0];

endmodule

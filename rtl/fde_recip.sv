// Reciprocal by restoring division
module fde_recip (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        last,
  input  logic        enable,
  input  logic [15:0] divisor,
  output logic [15:0] quotient
);

  logic        step_clk;
  logic [15:0] remainder_reg;
  logic [15:0] remainder [3];
  logic [1:0]  bits;

  // Take two quotient bits a cycle. The dividend 2^31 - 1 enters as its top
  // 15 bits and each step shifts in a one. The divisor is normalised, so its
  // top bit is always set and only bits 14:0 take part. The divisor must stay
  // on the input for the eight steps of a division, and last must be set in
  // the eighth.
  assign remainder[0] = remainder_reg;

  for (genvar j = 0; j < 2; j++) begin : g_step
    logic [17:0] trial;

    assign trial = {1'b0, remainder[j], 1'b1} - {2'b01, divisor[14:0]};
    assign remainder[j+1] = trial[17] ? {remainder[j][14:0], 1'b1} : trial[15:0];
    assign bits[1-j] = !trial[17];
  end

  fde_clock_gate u_cg_step (
    .clk        (clk),
    .enable     (enable || rst),
    .test_enable(scan_en),
    .gated_clk  (step_clk)
  );

  // Shift the two bits in, so that eight cycles replace every quotient bit
  // Reset and the last step leave the dividend in the remainder for the next
  // division, so that no multiplexer sits in front of the first step.
  always_ff @(posedge step_clk) begin
    if (rst || last) begin
      remainder_reg <= 16'h7fff;
    end else begin
      remainder_reg <= remainder[2];
    end
    quotient <= {quotient[13:0], bits};
  end

endmodule

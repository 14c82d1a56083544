// Weight unit normaliser
module fde_weight_normalise (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        load,
  input  logic        finish,
  input  logic [32:0] denominator,
  input  logic [31:0] power,
  output logic [5:0]  zeros,
  output logic [15:0] denominator_top,
  output logic [15:0] power_top
);

  logic        mid_clk;
  logic        out_clk;
  logic [1:0]  coarse;
  logic [32:0] denominator_coarse;
  logic [32:0] power_coarse;
  logic [1:0]  coarse_reg;
  logic [32:0] denominator_mid;
  logic [32:0] power_mid;
  logic [3:0]  fine;
  logic [32:0] denominator_fine;
  logic [32:0] power_fine;

  fde_clock_gate u_cg_mid (
    .clk        (clk),
    .enable     (load || rst),
    .test_enable(scan_en),
    .gated_clk  (mid_clk)
  );

  fde_clock_gate u_cg_out (
    .clk        (clk),
    .enable     (finish || rst),
    .test_enable(scan_en),
    .gated_clk  (out_clk)
  );

  // Shift by 32 and 16 where the top bits are zero
  always_comb begin
    denominator_coarse = denominator;
    power_coarse = {1'b0, power};
    coarse[1] = denominator_coarse[32:1] == '0;
    if (coarse[1]) begin
      denominator_coarse = denominator_coarse << 32;
      power_coarse = power_coarse << 32;
    end
    coarse[0] = denominator_coarse[32:17] == '0;
    if (coarse[0]) begin
      denominator_coarse = denominator_coarse << 16;
      power_coarse = power_coarse << 16;
    end
  end

  always_ff @(posedge mid_clk) begin
    coarse_reg <= coarse;
    denominator_mid <= denominator_coarse;
    power_mid <= power_coarse;
  end

  // Shift by 8, 4, 2 and 1 where the top bits are zero
  always_comb begin
    denominator_fine = denominator_mid;
    power_fine = power_mid;
    for (int i = 3; i >= 0; i--) begin
      fine[i] = (denominator_fine >> (33 - (1 << i))) == '0;
      if (fine[i]) begin
        denominator_fine = denominator_fine << (1 << i);
        power_fine = power_fine << (1 << i);
      end
    end
  end

  always_ff @(posedge out_clk) begin
    zeros <= {coarse_reg, fine};
    denominator_top <= denominator_fine[32:17];
    power_top <= power_fine[32:17];
  end

endmodule

// Second-antenna pass-through
module fde_passthru (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [127:0] pt_in_data,
  input  logic         pt_in_valid,
  output logic [127:0] pt_out_data,
  output logic         pt_out_valid
);

  logic         stage_clk;
  logic         out_clk;
  logic [127:0] stage_data;
  logic         stage_valid;

  // Gate each data stage by the valid at its input
  fde_clock_gate u_cg_stage (
    .clk        (clk),
    .enable     (pt_in_valid || rst),
    .test_enable(scan_en),
    .gated_clk  (stage_clk)
  );

  fde_clock_gate u_cg_out (
    .clk        (clk),
    .enable     (stage_valid || rst),
    .test_enable(scan_en),
    .gated_clk  (out_clk)
  );

  // Move the valid bits every cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
      pt_out_valid <= 1'b0;
    end else begin
      stage_valid <= pt_in_valid;
      pt_out_valid <= stage_valid;
    end
  end

  // Move the data only behind a valid
  always_ff @(posedge stage_clk) begin
    stage_data <= pt_in_data;
  end

  always_ff @(posedge out_clk) begin
    pt_out_data <= stage_data;
  end

endmodule

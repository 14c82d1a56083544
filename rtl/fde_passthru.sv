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

  logic         out_clk;
  logic [127:0] stage_data;
  logic         stage_valid;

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

  // Load the first data stage through a hold multiplexer
  // This stage is not clock-gated, because a gate's enable would have to come
  // straight from the pt_in_valid port to a gate whose clock arrives well ahead
  // of the registers' clock, and the port budget leaves no room for that.
  always_ff @(posedge clk) begin
    if (pt_in_valid || rst) begin
      stage_data <= pt_in_data;
    end
  end

  // Gate the second data stage by the registered valid
  fde_clock_gate u_cg_out (
    .clk        (clk),
    .enable     (stage_valid || rst),
    .test_enable(scan_en),
    .gated_clk  (out_clk)
  );

  always_ff @(posedge out_clk) begin
    pt_out_data <= stage_data;
  end

endmodule

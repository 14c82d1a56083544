// Reset synchronizer
module fde_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out
);

  logic stage1;
  logic stage2;

  // Clear both stages while the reset input is low
  always_ff @(posedge clk) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign rst_out = !stage2;

endmodule

// Reset synchronizer
module fde_reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_in_n,
  output logic [COPIES-1:0] rst_out
);

  logic stage1;

  // Clear the first stage while the reset input is low
  always_ff @(posedge clk) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
    end
  end

  // Copy the second stage per load group
  // Every copy takes the same first stage and the same clear, so all copies
  // change at the same edge. Synthesis would merge the equal copies unless kept.
  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    (* keep *) logic stage2;

    always_ff @(posedge clk) begin
      if (!rst_in_n) begin
        stage2 <= 1'b0;
      end else begin
        stage2 <= stage1;
      end
    end

    assign rst_out[c] = !stage2;
  end

endmodule

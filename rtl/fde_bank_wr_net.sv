// Bank write network
module fde_bank_wr_net (
  input  logic [3:0][31:0]      results,
  input  logic [3:0][1:0][1:0]  source,
  output logic [3:0][1:0][31:0] lane_data
);

  // Route each butterfly output to its bank word and half
  for (genvar b = 0; b < 4; b++) begin : g_bank
    for (genvar h = 0; h < 2; h++) begin : g_half
      assign lane_data[b][h] = results[source[b][h]];
    end
  end

endmodule

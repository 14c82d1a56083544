// Bank write network
module fde_bank_wr_net (
  input  logic [3:0][31:0]      results,
  input  logic                  row,
  input  logic [1:0]            rotation,
  input  logic                  butterfly,
  output logic [3:0][1:0]       lane_load,
  output logic [3:0][1:0][31:0] lane_data
);

  // Route each butterfly output to its bank word and half
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [1:0] offset;

    assign offset = 2'(b) - rotation;

    for (genvar h = 0; h < 2; h++) begin : g_half
      logic [1:0] source;

      assign source = row ? offset : {offset[1], 1'(h)};
      assign lane_load[b][h] = row ? (butterfly == 1'(h)) : (butterfly == offset[0]);
      assign lane_data[b][h] = results[source];
    end
  end

endmodule

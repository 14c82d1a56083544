// Bank read network
module fde_bank_rd_net (
  input  logic [3:0][63:0] words,
  input  logic             row,
  input  logic [1:0]       rotation,
  input  logic             butterfly,
  output logic [3:0][31:0] operands
);

  // Pick the bank word and half of each butterfly input
  for (genvar m = 0; m < 4; m++) begin : g_operand
    logic [1:0]  offset;
    logic [1:0]  bank;
    logic        half;
    logic [63:0] word;

    assign offset = row ? 2'(m) : {1'(m / 2), butterfly};
    assign bank = rotation + offset;
    assign half = row ? butterfly : 1'(m % 2);
    assign word = words[bank];
    assign operands[m] = half ? word[63:32] : word[31:0];
  end

endmodule

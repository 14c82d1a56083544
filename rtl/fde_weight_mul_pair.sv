// Weight unit shared multiplier
module fde_weight_mul_pair (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [1:0]  pair,
  input  logic        second,
  input  logic [15:0] bin_i,
  input  logic [15:0] bin_q,
  input  logic [11:0] scale,
  input  logic [15:0] reciprocal,
  input  logic [15:0] power_top,
  input  logic [15:0] channel_i,
  input  logic [15:0] channel_q,
  output logic [31:0] product,
  output logic [15:0] gain
);

  localparam logic [1:0] SQUARE = 2'd0;
  localparam logic [1:0] SCALE = 2'd1;
  localparam logic [1:0] WEIGHT = 2'd2;

  logic        hold_clk;
  logic [15:0] hold;
  logic [16:0] a;
  logic [16:0] b;
  logic [15:0] addend;
  logic        accumulate;

  // Take the gain from the scaled reciprocal as soon as it is out
  assign gain = product[27:12];

  // Hold the reciprocal, then the gain, for the second product of the pair
  fde_clock_gate u_cg_hold (
    .clk        (clk),
    .enable     ((in_valid && !second && pair != SQUARE) || rst),
    .test_enable(scan_en),
    .gated_clk  (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold <= (pair == SCALE) ? reciprocal : gain;
  end

  // Select the operands of each pair
  // The squares sum in the multiplier, and -Q*g is taken as ~Q*g + g.
  always_comb begin
    addend = '0;
    accumulate = 1'b0;
    case ({pair, second})
      {SQUARE, 1'b0}: begin
        a = {bin_i[15], bin_i};
        b = {bin_i[15], bin_i};
      end
      {SQUARE, 1'b1}: begin
        a = {bin_q[15], bin_q};
        b = {bin_q[15], bin_q};
        accumulate = 1'b1;
      end
      {SCALE, 1'b0}: begin
        a = 17'(scale);
        b = {1'b0, reciprocal};
        addend = 16'd2048;
      end
      {SCALE, 1'b1}: begin
        a = {1'b0, power_top};
        b = {1'b0, hold};
      end
      {WEIGHT, 1'b0}: begin
        a = {channel_i[15], channel_i};
        b = {1'b0, gain};
      end
      default: begin
        a = ~{channel_q[15], channel_q};
        b = {1'b0, hold};
        addend = hold;
      end
    endcase
  end

  fde_weight_mul u_mul (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .a         (a),
    .b         (b),
    .addend    (addend),
    .accumulate(accumulate),
    .product   (product)
  );

endmodule

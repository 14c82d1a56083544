// Weight unit shared multiplier
module fde_weight_mul_pair (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [2:0]  slot,
  input  logic [15:0] bin_i,
  input  logic [15:0] bin_q,
  input  logic [11:0] scale,
  input  logic [15:0] reciprocal,
  input  logic [15:0] power_top,
  input  logic [15:0] channel_i,
  input  logic [15:0] channel_q,
  output logic [31:0] product
);

  logic        hold_clk;
  logic [15:0] hold;
  logic [15:0] gain;
  logic [16:0] a;
  logic [16:0] b;
  logic [15:0] addend;
  logic        accumulate;

  // Take the gain from the scaled reciprocal as soon as it is out
  assign gain = product[27:12];

  // Hold the reciprocal, the gain or the bias for the next product
  fde_clock_gate u_cg_hold (
    .clk        (clk),
    .enable     ((in_valid && slot[2] && slot != 3'd5) || rst),
    .test_enable(scan_en),
    .gated_clk  (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    case (slot[1:0])
      2'd0: hold <= reciprocal;
      2'd2: hold <= gain;
      default: hold <= product[30:15];
    endcase
  end

  // Select the operands of each slot
  // The squares sum in the multiplier, and -Q*g is taken as ~Q*g + g.
  always_comb begin
    addend = '0;
    accumulate = 1'b0;
    case (slot)
      3'd2: begin
        a = {bin_i[15], bin_i};
        b = {bin_i[15], bin_i};
      end
      3'd3: begin
        a = {bin_q[15], bin_q};
        b = {bin_q[15], bin_q};
        accumulate = 1'b1;
      end
      3'd4: begin
        a = 17'(scale);
        b = {1'b0, reciprocal};
        addend = 16'd2048;
      end
      3'd5: begin
        a = {1'b0, power_top};
        b = {1'b0, hold};
      end
      3'd6: begin
        a = {channel_i[15], channel_i};
        b = {1'b0, gain};
      end
      3'd7: begin
        a = ~{channel_q[15], channel_q};
        b = {1'b0, hold};
        addend = hold;
      end
      default: begin
        a = 17'(scale);
        b = {1'b0, hold};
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

// Weight unit shared multiplier
module fde_weight_mul_pair (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [2:0]  next_slot,
  input  logic [15:0] bin_i,
  input  logic [15:0] bin_q,
  input  logic [11:0] scale,
  input  logic [15:0] reciprocal,
  input  logic [15:0] power_top,
  input  logic [15:0] channel_i,
  input  logic [15:0] channel_q,
  output logic [31:0] product
);

  logic [7:0]  slot;
  logic        hold_clk;
  logic [15:0] hold;
  logic [15:0] gain;
  logic [16:0] a;
  logic [16:0] b;
  logic [15:0] addend;
  logic        accumulate;

  // Decode the slot a cycle ahead
  // The operand multiplexers sit in front of the Booth rows on the unit's
  // slowest path, so their selects come straight from one-hot flops.
  always_ff @(posedge clk) begin
    if (rst) begin
      slot <= 8'd1;
    end else begin
      slot <= 8'd1 << next_slot;
    end
  end

  // Take the gain from the scaled reciprocal as soon as it is out
  assign gain = product[27:12];

  // Hold the reciprocal, the gain or the bias for the next product
  fde_clock_gate u_cg_hold (
    .clk        (clk),
    .enable     ((in_valid && (slot[4] || slot[6] || slot[7])) || rst),
    .test_enable(scan_en),
    .gated_clk  (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (slot[4]) begin
      hold <= reciprocal;
    end else if (slot[6]) begin
      hold <= gain;
    end else begin
      hold <= product[30:15];
    end
  end

  // Select the operands of each slot
  // The squares sum in the multiplier, and -Q*g is taken as ~Q*g + g.
  assign a = ({17{slot[2]}} & {bin_i[15], bin_i})
           | ({17{slot[3]}} & {bin_q[15], bin_q})
           | ({17{slot[4] || slot[0]}} & 17'(scale))
           | ({17{slot[5]}} & {1'b0, power_top})
           | ({17{slot[6]}} & {channel_i[15], channel_i})
           | ({17{slot[7]}} & ~{channel_q[15], channel_q});
  assign b = ({17{slot[2]}} & {bin_i[15], bin_i})
           | ({17{slot[3]}} & {bin_q[15], bin_q})
           | ({17{slot[4]}} & {1'b0, reciprocal})
           | ({17{slot[5] || slot[7] || slot[0]}} & {1'b0, hold})
           | ({17{slot[6]}} & {1'b0, gain});
  assign addend = ({16{slot[4]}} & 16'd2048) | ({16{slot[7]}} & hold);
  assign accumulate = slot[3];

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

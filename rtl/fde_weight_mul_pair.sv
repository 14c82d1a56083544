// Weight unit shared multiplier
module fde_weight_mul_pair (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        prepare,
  input  logic [2:0]  next_slot,
  input  logic [15:0] read_i,
  input  logic [15:0] bin_q,
  input  logic [11:0] scale,
  input  logic [15:0] reciprocal,
  input  logic [15:0] power_top,
  input  logic [15:0] channel_i,
  input  logic [15:0] channel_q,
  output logic [31:0] product
);

  logic [7:0]  slot;
  logic [15:0] gain;
  logic        hold_clk;
  logic [16:0] next_hold;
  logic [16:0] hold;
  logic        digit_clk;
  logic [16:0] next_b;
  logic [8:0]  next_one;
  logic [7:0]  next_two;
  logic [7:0]  next_negative;
  logic [8:0]  one;
  logic [7:0]  two;
  logic [7:0]  negative;
  logic [16:0] reciprocal_wide;
  logic [16:0] gain_wide;
  logic [1:0][16:0] a;
  logic [15:0] addend;
  logic        accumulate;

  // Decode the slot a cycle ahead
  always_ff @(posedge clk) begin
    if (rst) begin
      slot <= 8'd1;
    end else begin
      slot <= 8'd1 << next_slot;
    end
  end

  // Take the gain from the scaled reciprocal as soon as it is out
  assign gain = product[27:12];

  // Hold the next product's multiplicand where it is known a cycle early
  // I enters from the channel memory in the cycle that registers it. The
  // reciprocal and the gain are out only in the slot that uses them.
  assign next_hold = ({17{slot[1]}} & {read_i[15], read_i})
                   | ({17{slot[2]}} & {bin_q[15], bin_q})
                   | ({17{slot[4]}} & {1'b0, reciprocal})
                   | ({17{slot[6]}} & {1'b0, gain})
                   | ({17{slot[7]}} & {1'b0, product[30:15]});

  fde_clock_gate u_cg_hold (
    .clk        (clk),
    .enable     ((prepare && (slot[1] || slot[2] || slot[4] || slot[6] || slot[7])) || rst),
    .test_enable(scan_en),
    .gated_clk  (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold <= next_hold;
  end

  // Select the next product's multiplier
  // -Q*g is taken as ~Q*g + g.
  assign next_b = ({17{slot[1]}} & {read_i[15], read_i})
                | ({17{slot[2]}} & {bin_q[15], bin_q})
                | ({17{slot[3] || slot[7]}} & 17'(scale))
                | ({17{slot[4]}} & {1'b0, power_top})
                | ({17{slot[5]}} & {channel_i[15], channel_i})
                | ({17{slot[6]}} & ~{channel_q[15], channel_q});

  // Recode it in radix 4 a cycle ahead
  // Every multiplier lies in -2^15 to 2^16 - 1, so the top digit is 0 or 1.
  for (genvar j = 0; j < 8; j++) begin : g_digit
    logic low;

    assign low = (j == 0) ? 1'b0 : next_b[2*j-1];
    assign next_one[j] = next_b[2*j] ^ low;
    assign next_two[j] = (next_b[2*j+1] && !next_b[2*j] && !low) || (!next_b[2*j+1] && next_b[2*j] && low);
    assign next_negative[j] = next_b[2*j+1];
  end

  assign next_one[8] = next_b[15] && !next_b[16];

  fde_clock_gate u_cg_digit (
    .clk        (clk),
    .enable     (prepare || rst),
    .test_enable(scan_en),
    .gated_clk  (digit_clk)
  );

  always_ff @(posedge digit_clk) begin
    one <= next_one;
    two <= next_two;
    negative <= next_negative;
  end

  // Select the multiplicand, once for rows 0 to 3 and once for rows 4 to 8
  // The multiplexer lies in front of the rows on the unit's slowest path. Each
  // half of each copy has its own select flops, kept through synthesis, so no
  // select drives more than nine bits and no operand bit more than nine row bits.
  assign reciprocal_wide = {1'b0, reciprocal};
  assign gain_wide = {1'b0, gain};

  for (genvar r = 0; r < 2; r++) begin : g_rows
    for (genvar h = 0; h < 2; h++) begin : g_half
      localparam int LOW = 9 * h;
      localparam int WIDTH = 9 - h;

      (* keep *) logic take_reciprocal;
      (* keep *) logic take_gain;
      (* keep *) logic take_hold;

      always_ff @(posedge clk) begin
        if (rst) begin
          take_reciprocal <= 1'b0;
          take_gain <= 1'b0;
          take_hold <= 1'b1;
        end else begin
          take_reciprocal <= next_slot == 3'd4;
          take_gain <= next_slot == 3'd6;
          take_hold <= next_slot != 3'd4 && next_slot != 3'd6;
        end
      end

      assign a[r][LOW +: WIDTH] = ({WIDTH{take_reciprocal}} & reciprocal_wide[LOW +: WIDTH])
                                | ({WIDTH{take_gain}} & gain_wide[LOW +: WIDTH])
                                | ({WIDTH{take_hold}} & hold[LOW +: WIDTH]);
    end
  end

  assign addend = ({16{slot[4]}} & 16'd2048) | ({16{slot[7]}} & hold[15:0]);
  assign accumulate = slot[3];

  fde_weight_mul u_mul (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .a         (a),
    .one       (one),
    .two       (two),
    .negative  (negative),
    .addend    (addend),
    .accumulate(accumulate),
    .product   (product)
  );

endmodule

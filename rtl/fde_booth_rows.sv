// Radix-4 Booth partial-product rows
module fde_booth_rows #(
  parameter int DIGITS = 6,
  parameter int WIDTH = 17,
  parameter int SUM_WIDTH = 30
) (
  input  logic                             clk,
  input  logic [2*DIGITS-1:0]              multiplier,
  input  logic                             negate,
  input  logic [WIDTH-1:0]                 multiplicand,
  output logic [DIGITS-1:0][SUM_WIDTH-1:0] rows,
  output logic                             last_sign,
  output logic [SUM_WIDTH-1:0]             bias
);

  localparam int ROW_WIDTH = WIDTH + 1;

  // Sum of the sign corrections, -2^(ROW_WIDTH-1) at each row's weight
  // Each row is a signed value sent with its sign bit inverted, which adds
  // 2^(ROW_WIDTH-1) at the row's weight; the bias takes it off again, so no
  // row needs sign extension.
  function automatic logic [SUM_WIDTH-1:0] sign_bias();
    logic [SUM_WIDTH-1:0] total;
    total = '0;
    for (int i = 0; i < DIGITS; i++) begin
      total = total - (SUM_WIDTH'(1) << (ROW_WIDTH - 1 + 2 * i));
    end
    return total;
  endfunction

  logic [2*DIGITS:0] bits;
  logic [DIGITS-1:0] one_next;
  logic [DIGITS-1:0] two_next;
  logic [DIGITS-1:0] sign_next;
  (* keep *) logic [DIGITS-1:0] one;
  (* keep *) logic [DIGITS-1:0] two;
  (* keep *) logic [DIGITS-1:0] sign;

  assign bits = {multiplier, 1'b0};
  assign bias = sign_bias();

  // Recode each overlapping bit triple into a digit of -2 to 2
  // A negated product inverts every digit's sign.
  for (genvar i = 0; i < DIGITS; i++) begin : g_decode
    logic [2:0] group;

    assign group = bits[2*i +: 3];
    assign one_next[i] = group[1] ^ group[0];
    assign two_next[i] = (group[2] & ~group[1] & ~group[0]) | (~group[2] & group[1] & group[0]);
    assign sign_next[i] = group[2] ^ negate;
  end

  // Register the digit selects in place of the multiplier
  // The multiplier arrives a cycle ahead of the multiplicand. Each product
  // keeps its own selects, so they drive this product's rows alone, and they
  // are kept because synthesis would merge them with equal copies elsewhere.
  // They load on every cycle with no gate or enable, since the caller uses
  // the rows only in the cycle after a valid multiplier.
  always_ff @(posedge clk) begin
    one <= one_next;
    two <= two_next;
    sign <= sign_next;
  end

  // Form each row from its digit
  // A negative digit sends the inverted magnitude and adds one at the row's
  // lowest bit.
  for (genvar i = 0; i < DIGITS; i++) begin : g_digit
    logic [ROW_WIDTH-1:0] magnitude;
    logic [ROW_WIDTH-1:0] row;
    logic [SUM_WIDTH-1:0] placed;

    // Select the multiple with an AND-OR, as a digit never sets both one and two
    assign magnitude = ({ROW_WIDTH{one[i]}} & {multiplicand[WIDTH-1], multiplicand}) | ({ROW_WIDTH{two[i]}} & {multiplicand, 1'b0});
    assign row = magnitude ^ {ROW_WIDTH{sign[i]}};
    assign placed = SUM_WIDTH'({~row[ROW_WIDTH-1], row[ROW_WIDTH-2:0]}) << (2 * i);

    // Carry the previous row's sign bit in the two free bits below this row
    // The last row's sign bit is left to the caller, at weight 4^(DIGITS-1).
    if (i == 0) begin : g_first
      assign rows[i] = placed;
    end else begin : g_next
      assign rows[i] = placed | (SUM_WIDTH'(sign[i-1]) << (2 * i - 2));
    end
  end

  assign last_sign = sign[DIGITS-1];

endmodule

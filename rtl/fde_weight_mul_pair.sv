// Weight unit multiplier pair
module fde_weight_mul_pair #(
  parameter int WEIGHT_CYCLES = 4,
  parameter int A_BITS = 16,
  parameter int B_BITS = 16,
  parameter bit A_SIGNED = 1'b0,
  parameter bit B_SIGNED = 1'b0,
  parameter int PRODUCT_BITS = A_BITS + B_BITS,
  parameter int SIDE_BITS = 1
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    in_valid,
  input  logic [A_BITS-1:0]       first_a,
  input  logic [B_BITS-1:0]       first_b,
  input  logic [PRODUCT_BITS-1:0] first_addend,
  input  logic [A_BITS-1:0]       second_a,
  input  logic [B_BITS-1:0]       second_b,
  input  logic [PRODUCT_BITS-1:0] second_addend,
  input  logic [SIDE_BITS-1:0]    side_in,
  output logic                    out_valid,
  output logic [PRODUCT_BITS-1:0] first_product,
  output logic [PRODUCT_BITS-1:0] second_product,
  output logic [SIDE_BITS-1:0]    side_out
);

  if (WEIGHT_CYCLES == 1) begin : g_parallel

    // Use two multipliers at one bin a cycle
    fde_weight_mul #(
      .A_BITS      (A_BITS),
      .B_BITS      (B_BITS),
      .A_SIGNED    (A_SIGNED),
      .B_SIGNED    (B_SIGNED),
      .PRODUCT_BITS(PRODUCT_BITS),
      .SIDE_BITS   (SIDE_BITS)
    ) u_first (
      .clk      (clk),
      .rst      (rst),
      .scan_en  (scan_en),
      .in_valid (in_valid),
      .a        (first_a),
      .b        (first_b),
      .addend   (first_addend),
      .side_in  (side_in),
      .out_valid(out_valid),
      .product  (first_product),
      .side_out (side_out)
    );

    fde_weight_mul #(
      .A_BITS      (A_BITS),
      .B_BITS      (B_BITS),
      .A_SIGNED    (A_SIGNED),
      .B_SIGNED    (B_SIGNED),
      .PRODUCT_BITS(PRODUCT_BITS),
      .SIDE_BITS   (1)
    ) u_second (
      .clk      (clk),
      .rst      (rst),
      .scan_en  (scan_en),
      .in_valid (in_valid),
      .a        (second_a),
      .b        (second_b),
      .addend   (second_addend),
      .side_in  (1'b0),
      .out_valid(),
      .product  (second_product),
      .side_out ()
    );

  end else begin : g_shared

    logic [2:0]              turn;
    logic                    hold_clk;
    logic                    first_clk;
    logic [A_BITS-1:0]       hold_a;
    logic [B_BITS-1:0]       hold_b;
    logic [PRODUCT_BITS-1:0] hold_addend;
    logic [SIDE_BITS-1:0]    hold_side;

    // Track the second operand, the first product and the pair
    always_ff @(posedge clk) begin
      if (rst) begin
        turn <= '0;
      end else begin
        turn <= {turn[1:0], in_valid};
      end
    end

    assign out_valid = turn[2];

    // Hold the second operands for the next cycle
    fde_clock_gate u_cg_hold (
      .clk        (clk),
      .enable     (in_valid || rst),
      .test_enable(scan_en),
      .gated_clk  (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      hold_a <= second_a;
      hold_b <= second_b;
      hold_addend <= second_addend;
      hold_side <= side_in;
    end

    // Multiply the first operands, then the second
    fde_weight_mul #(
      .A_BITS      (A_BITS),
      .B_BITS      (B_BITS),
      .A_SIGNED    (A_SIGNED),
      .B_SIGNED    (B_SIGNED),
      .PRODUCT_BITS(PRODUCT_BITS),
      .SIDE_BITS   (1)
    ) u_shared (
      .clk      (clk),
      .rst      (rst),
      .scan_en  (scan_en),
      .in_valid (in_valid || turn[0]),
      .a        (turn[0] ? hold_a : first_a),
      .b        (turn[0] ? hold_b : first_b),
      .addend   (turn[0] ? hold_addend : first_addend),
      .side_in  (1'b0),
      .out_valid(),
      .product  (second_product),
      .side_out ()
    );

    // Keep the first product until the second is out
    fde_clock_gate u_cg_first (
      .clk        (clk),
      .enable     (turn[1] || rst),
      .test_enable(scan_en),
      .gated_clk  (first_clk)
    );

    always_ff @(posedge first_clk) begin
      first_product <= second_product;
    end

    // Delay the side data to the pair, unless the next bin comes later
    if (WEIGHT_CYCLES == 2) begin : g_side_reg
      always_ff @(posedge first_clk) begin
        side_out <= hold_side;
      end
    end else begin : g_side_hold
      assign side_out = hold_side;
    end

  end

endmodule

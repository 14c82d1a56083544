// Reciprocal by restoring division
module fde_recip #(
  parameter int WEIGHT_CYCLES = 4,
  parameter int SIDE_BITS = 1
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 in_valid,
  input  logic [15:0]          divisor,
  input  logic [SIDE_BITS-1:0] side_in,
  output logic                 out_valid,
  output logic [15:0]          quotient,
  output logic [SIDE_BITS-1:0] side_out
);

  localparam int STAGES = (16 + WEIGHT_CYCLES - 1) / WEIGHT_CYCLES;

  logic [2:0]           step_reg;
  logic [2:0]           step;
  logic                 advance;
  logic [STAGES-1:0]    stage_valid;
  logic [15:0]          stage_remainder [STAGES];
  logic [14:0]          stage_divisor [STAGES];
  logic [15:0]          stage_quotient [STAGES];
  logic [SIDE_BITS-1:0] stage_side [STAGES];

  // Count the steps of each bin, restarting on every new bin
  assign step = in_valid ? 3'd0 : step_reg;
  assign advance = step == 3'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      step_reg <= '0;
    end else if (step == 3'(WEIGHT_CYCLES - 1)) begin
      step_reg <= '0;
    end else begin
      step_reg <= step + 3'd1;
    end
  end

  // Move every bin one stage on at each advance
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else if (advance) begin
      stage_valid <= {stage_valid[STAGES-2:0], in_valid};
    end
  end

  for (genvar j = 0; j < STAGES; j++) begin : g_stage
    localparam int QUOTIENT_BITS = ((j + 1) * WEIGHT_CYCLES < 16) ? (j + 1) * WEIGHT_CYCLES : 16;

    logic                     source_valid;
    logic [15:0]              source_remainder;
    logic [14:0]              source_divisor;
    logic [15:0]              source_quotient;
    logic [SIDE_BITS-1:0]     source_side;
    logic [15:0]              remainder;
    logic [14:0]              divisor_bits;
    logic [15:0]              partial_quotient;
    logic                     active;
    logic [17:0]              trial;
    logic [15:0]              next_remainder;
    logic [15:0]              next_quotient;
    logic                     step_clk;
    logic                     load_clk;
    logic [15:0]              remainder_reg;
    logic [QUOTIENT_BITS-1:0] quotient_reg;
    logic [14:0]              divisor_reg;
    logic [SIDE_BITS-1:0]     side_reg;

    // Select the previous stage or the input. The dividend 2^31 - 1 enters as
    // its top 15 bits and each step shifts in a one. The divisor is normalised,
    // so its top bit is always set and not stored.
    if (j == 0) begin : g_first
      assign source_valid = in_valid;
      assign source_remainder = 16'h7fff;
      assign source_divisor = divisor[14:0];
      assign source_quotient = '0;
      assign source_side = side_in;
    end else begin : g_next
      assign source_valid = stage_valid[j-1];
      assign source_remainder = stage_remainder[j-1];
      assign source_divisor = stage_divisor[j-1];
      assign source_quotient = stage_quotient[j-1];
      assign source_side = stage_side[j-1];
    end

    // Take one quotient bit, skipping steps past the last bit
    assign remainder = advance ? source_remainder : remainder_reg;
    assign divisor_bits = advance ? source_divisor : divisor_reg;
    assign partial_quotient = advance ? source_quotient : stage_quotient[j];
    assign active = j * WEIGHT_CYCLES + int'(step) < 16;
    assign trial = {1'b0, remainder, 1'b1} - {2'b01, divisor_bits};
    assign next_remainder = trial[17] ? {remainder[14:0], 1'b1} : trial[15:0];
    assign next_quotient = active ? {partial_quotient[14:0], !trial[17]} : partial_quotient;

    fde_clock_gate u_cg_step (
      .clk        (clk),
      .enable     ((advance ? source_valid : stage_valid[j] && active) || rst),
      .test_enable(scan_en),
      .gated_clk  (step_clk)
    );

    always_ff @(posedge step_clk) begin
      remainder_reg <= next_remainder;
      quotient_reg <= next_quotient[QUOTIENT_BITS-1:0];
    end

    // Hold the divisor and side data while the stage steps
    if (WEIGHT_CYCLES == 1) begin : g_shared_clock
      assign load_clk = step_clk;
    end else begin : g_load_clock
      fde_clock_gate u_cg_load (
        .clk        (clk),
        .enable     ((advance && source_valid) || rst),
        .test_enable(scan_en),
        .gated_clk  (load_clk)
      );
    end

    always_ff @(posedge load_clk) begin
      divisor_reg <= source_divisor;
      side_reg <= source_side;
    end

    assign stage_remainder[j] = remainder_reg;
    assign stage_divisor[j] = divisor_reg;
    assign stage_quotient[j] = 16'(quotient_reg);
    assign stage_side[j] = side_reg;
  end

  // Present each result in the cycle before the last stage reloads
  assign out_valid = stage_valid[STAGES-1] && advance;
  assign quotient = stage_quotient[STAGES-1];
  assign side_out = stage_side[STAGES-1];

endmodule

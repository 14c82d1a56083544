// Soft demapper
module fde_demap
  import fde_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             phase,
  input  logic             start,
  input  logic [1:0]       slot,
  input  logic             mod16,
  input  logic [15:0]      threshold,
  output logic             idle,
  output logic             done,
  input  logic             p7_wr,
  output logic [3:0]       bank_rd_en,
  output logic [3:0][6:0]  bank_rd_addr,
  input  logic [3:0][63:0] bank_rd_data,
  output logic             llr_wr_en,
  output logic             llr_wr_sel,
  output logic [5:0]       llr_wr_addr,
  output logic [255:0]     llr_wr_data,
  output logic [1:0]       cur_slot,
  output logic [5:0]       words_written
);

  localparam int LEVEL_BITS = 18 - LLR_SHIFT;
  localparam logic [17:0] ROUND_HALF = 18'(1) << (LLR_SHIFT - 1);

  logic                         busy;
  (* keep *) logic              block_mod16;
  logic [17:0]                  threshold_plus;
  logic [17:0]                  threshold_minus;
  logic [5:0]                   pass7_count;
  logic [5:0]                   pass7_seen;
  logic [5:0]                   group_count;
  logic [2:0]                   group_need;
  logic                         issue;
  logic [1:0]                   issue_base;
  logic [3:0][1:0]              issue_offset;

  logic                         address_clk;
  logic                         read_request;
  logic [1:0]                   read_base;
  logic                         data_ready;
  logic                         first_half;
  logic                         second_half;
  logic                         finish_group;
  logic                         group_odd;

  logic                         symbol_clk;
  logic                         stage_clk;
  logic [7:0][31:0]             read_symbols;
  logic [3:0][31:0]             upper_symbols;
  logic [3:0][31:0]             stage_symbols;

  logic                         level_clk;
  logic [7:0][LEVEL_BITS-2:0]       value_level;
  logic [7:0][LEVEL_BITS:0]         margin_level;
  logic [7:0][LEVEL_BITS-1:0]       outer_level;
  logic [7:0][5:0]              sign_llr;
  logic [7:0][5:0]              magnitude_llr;

  logic [15:0][5:0]             qam_lanes;
  logic [3:0]                   lane_clk;
  logic [3:0]                   lane_load;
  logic [31:0][5:0]             lanes;
  logic                         last_word;

  // Take a block and fold the rounding half into its threshold
  always_ff @(posedge clk) begin
    if (start && !busy) begin
      cur_slot <= slot;
      block_mod16 <= mod16;
      threshold_plus <= {2'b00, threshold} + ROUND_HALF;
      threshold_minus <= ROUND_HALF - {2'b00, threshold};
    end
  end

  assign idle = !busy;

  // Count pass-7 writes, including one in this cycle
  assign pass7_seen = pass7_count + 6'(p7_wr);

  always_ff @(posedge clk) begin
    if (rst) begin
      pass7_count <= '0;
    end else if (start && !busy) begin
      pass7_count <= 6'(p7_wr);
    end else if (busy) begin
      pass7_count <= pass7_seen;
    end
  end

  // Issue group reads on engine cycles once pass 7 has written the group
  assign group_need = group_count[4:3] != 2'd0 ? 3'd7 : group_count[2:0];
  assign issue = busy && !phase && !group_count[5] && pass7_seen[5:2] > {1'b0, group_need};
  assign issue_base = group_count[4:3] + group_count[2:1] + {group_count[0], 1'b0};

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      group_count <= '0;
      read_request <= 1'b0;
    end else begin
      read_request <= issue;
      if (start && !busy) begin
        busy <= 1'b1;
        group_count <= '0;
      end else begin
        if (done) begin
          busy <= 1'b0;
        end
        if (issue) begin
          group_count <= group_count + 6'd1;
        end
      end
    end
  end

  assign bank_rd_en = {4{read_request}};

  // Address the four words of the group in every bank
  fde_clock_gate u_cg_address (
    .clk        (clk),
    .enable     (issue || rst),
    .test_enable(scan_en),
    .gated_clk  (address_clk)
  );

  for (genvar b = 0; b < 4; b++) begin : g_offset
    assign issue_offset[b] = 2'(b) - issue_base;
  end

  always_ff @(posedge address_clk) begin
    read_base <= issue_base;
    for (int b = 0; b < 4; b++) begin
      bank_rd_addr[b] <= {cur_slot, group_count[4:1], issue_offset[b][1]};
    end
  end

  // Step the group through capture, levels and lanes
  always_ff @(posedge clk) begin
    if (rst) begin
      data_ready <= 1'b0;
      first_half <= 1'b0;
      second_half <= 1'b0;
      finish_group <= 1'b0;
    end else begin
      data_ready <= read_request;
      first_half <= data_ready;
      second_half <= first_half;
      finish_group <= second_half;
    end
  end

  // Put the eight read symbols in natural order
  always_comb begin
    for (int r = 0; r < 8; r++) begin
      read_symbols[r] = bank_rd_data[2'(read_base + word_offset(r))][32 * (r % 2) +: 32];
    end
  end

  // Capture the group's upper four symbols
  fde_clock_gate u_cg_symbol (
    .clk        (clk),
    .enable     (data_ready || rst),
    .test_enable(scan_en),
    .gated_clk  (symbol_clk)
  );

  always_ff @(posedge symbol_clk) begin
    for (int r = 0; r < 4; r++) begin
      upper_symbols[r] <= read_symbols[r + 4];
    end
  end

  // Capture the lower four symbols, then shift the upper four down
  // The half select sits ahead of this register, where the read data has time
  // to spare, so the level arithmetic starts straight from a register. Groups
  // are read two cycles apart at least, so data_ready and first_half never meet.
  fde_clock_gate u_cg_stage (
    .clk        (clk),
    .enable     (data_ready || first_half || rst),
    .test_enable(scan_en),
    .gated_clk  (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    for (int r = 0; r < 4; r++) begin
      stage_symbols[r] <= data_ready ? read_symbols[r] : upper_symbols[r];
    end
  end

  // Work on four symbols a cycle
  fde_clock_gate u_cg_level (
    .clk        (clk),
    .enable     (first_half || second_half || rst),
    .test_enable(scan_en),
    .gated_clk  (level_clk)
  );

  for (genvar k = 0; k < 8; k++) begin : g_level
    (* keep *) logic       lane_mod16;
    logic [15:0]           value;
    logic                  negative;
    logic [17:0]           value_wide;
    logic [16:0]           value_sum;
    logic [17:0]           margin_sum;
    logic [17:0]           outer_sum;
    logic                  inner;
    logic [5:0]            value_llr;
    logic [5:0]            outer_llr;

    // Copy the modulation select for this lane
    // Each lane and each quarter of the word register has its own copy, because
    // one register drove every sign select and word multiplexer. The original
    // keeps the control loads. Synthesis would merge the copies unless kept.
    always_ff @(posedge clk) begin
      if (start && !busy) begin
        lane_mod16 <= mod16;
      end
    end

    // Form T - |v| and 2v -+ T, each with the rounding half already added
    assign value = stage_symbols[k / 2][16 * (k % 2) +: 16];
    assign negative = value[15];
    assign value_wide = {{2{value[15]}}, value};
    assign value_sum = {value[15], value} + 17'(ROUND_HALF);
    assign margin_sum = threshold_plus + (negative ? value_wide : ~value_wide) + 18'(!negative);
    assign outer_sum = {value_wide[16:0], 1'b0} + (negative ? threshold_plus : threshold_minus);

    // Keep one margin bit below the shift, because T - |v| >= 0 is the test for an inner point
    always_ff @(posedge level_clk) begin
      value_level[k] <= value_sum[16:LLR_SHIFT];
      margin_level[k] <= margin_sum[17:LLR_SHIFT-1];
      outer_level[k] <= outer_sum[17:LLR_SHIFT];
    end

    // Saturate both sign values, then pick one by the inner-point test
    assign inner = !margin_level[k][LEVEL_BITS] && |margin_level[k][LEVEL_BITS-1:0];
    assign value_llr = saturate({value_level[k][LEVEL_BITS-2], value_level[k]});
    assign outer_llr = saturate(outer_level[k]);
    assign sign_llr[k] = (!lane_mod16 || inner) ? value_llr : outer_llr;
    assign magnitude_llr[k] = saturate(margin_level[k][LEVEL_BITS:1]);
  end

  // Order the 16-QAM LLRs as I sign, I magnitude, Q sign, Q magnitude
  for (genvar r = 0; r < 4; r++) begin : g_symbol
    assign qam_lanes[4 * r] = sign_llr[2 * r];
    assign qam_lanes[4 * r + 1] = magnitude_llr[2 * r];
    assign qam_lanes[4 * r + 2] = sign_llr[2 * r + 1];
    assign qam_lanes[4 * r + 3] = magnitude_llr[2 * r + 1];
  end

  // Load a half word for 16-QAM and a quarter word for QPSK
  for (genvar q = 0; q < 4; q++) begin : g_quarter
    (* keep *) logic quarter_mod16;
    logic [7:0][5:0] quarter_lanes;

    // Copy the modulation select for this quarter's 48 multiplexers
    always_ff @(posedge clk) begin
      if (start && !busy) begin
        quarter_mod16 <= mod16;
      end
    end

    assign lane_load[q] = (second_half || finish_group) && (quarter_mod16 ? finish_group == 1'(q / 2) : {group_odd, finish_group} == 2'(q));

    fde_clock_gate u_cg_lane (
      .clk        (clk),
      .enable     (lane_load[q] || rst),
      .test_enable(scan_en),
      .gated_clk  (lane_clk[q])
    );

    always_ff @(posedge lane_clk[q]) begin
      for (int m = 0; m < 8; m++) begin
        quarter_lanes[m] <= quarter_mod16 ? qam_lanes[8 * (q % 2) + m] : sign_llr[m];
      end
    end

    assign lanes[8 * q +: 8] = quarter_lanes;
  end

  // Write a word after every 16-QAM group and every second QPSK group
  assign last_word = words_written[4:0] == (block_mod16 ? 5'd31 : 5'd15);
  assign done = llr_wr_en && last_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      group_odd <= 1'b0;
      llr_wr_en <= 1'b0;
      words_written <= '0;
    end else begin
      llr_wr_en <= finish_group && (block_mod16 || group_odd);
      if (start && !busy) begin
        group_odd <= 1'b0;
        words_written <= '0;
      end else begin
        if (finish_group) begin
          group_odd <= !group_odd;
        end
        if (llr_wr_en) begin
          words_written <= words_written + 6'd1;
        end
      end
    end
  end

  assign llr_wr_sel = cur_slot[1];
  assign llr_wr_addr = {cur_slot[0], words_written[4:0]};

  // Sign-extend each LLR into its lane
  for (genvar j = 0; j < 32; j++) begin : g_word
    assign llr_wr_data[8 * j +: 8] = {{2{lanes[j][5]}}, lanes[j]};
  end

  // Find the bank word of a symbol within its group
  function automatic logic [1:0] word_offset(input int symbol);
    return {1'(symbol >> 1), 1'(symbol >> 2)};
  endfunction

  // Clip a level to a six-bit LLR
  function automatic logic [5:0] saturate(input logic [LEVEL_BITS-1:0] level);
    if (level[LEVEL_BITS-1:5] == {(LEVEL_BITS - 5){level[LEVEL_BITS-1]}}) begin
      return level[5:0];
    end
    return level[LEVEL_BITS-1] ? 6'b100000 : 6'b011111;
  endfunction

  // Check that every bank read falls on a side cycle
  // The top level gives the banks to the engine on phase 0 and the LLR memories to
  // the output on phase 1, and drops a demapper access there without any other error.
  always_ff @(posedge clk) begin
    if (!rst && bank_rd_en != '0) begin
      assert (phase);
    end
  end

  // Check that every LLR write falls on an engine cycle
  always_ff @(posedge clk) begin
    if (!rst && llr_wr_en) begin
      assert (!phase);
    end
  end

endmodule

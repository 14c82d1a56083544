// Transform engine
module fde_engine
  import fde_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             phase,
  input  logic             start,
  input  logic [1:0]       slot,
  input  logic             wgt_half,
  input  logic             wgt_zero,
  output logic             idle,
  output logic             done,
  output logic             p7_wr,
  output logic [3:0]       bank_rd_en,
  output logic [3:0][6:0]  bank_rd_addr,
  input  logic [3:0][63:0] bank_rd_data,
  output logic [3:0]       bank_wr_en,
  output logic [3:0][6:0]  bank_wr_addr,
  output logic [3:0][63:0] bank_wr_data,
  output logic             wgt_rd_en,
  output logic [5:0]       wgt_rd_addr,
  input  logic [255:0]     wgt_rd_data
);

  typedef struct packed {
    logic       butterfly;
    logic [2:0] pass_number;
    logic [4:0] counter;
    logic [1:0] slot_number;
  } token_t;

  // Decode the fixed digits of a pair as {first digit, second digit, low bit}
  function automatic logic [4:0] pair_fixed(input logic [2:0] pass_number, input logic [4:0] counter);
    if (pass_number == 3'd0 || pass_number == 3'd1) begin
      return {counter[4], counter[2], counter[3], counter[1], counter[0]};
    end
    return counter;
  endfunction

  // Find the bank that holds varied digit 0
  function automatic logic [1:0] pair_rotation(input logic [2:0] pass_number, input logic [4:0] counter);
    logic [4:0] fixed;
    fixed = pair_fixed(pass_number, counter);
    return fixed[4:3] + fixed[2:1] + {fixed[0], 1'b0};
  endfunction

  // Address the pair in each bank
  function automatic logic [3:0][6:0] pair_words(input logic [2:0] pass_number, input logic [4:0] counter, input logic [1:0] slot_number);
    logic [4:0] fixed;
    logic [1:0] rotation;
    logic [1:0] offset;
    logic [3:0][6:0] words;
    fixed = pair_fixed(pass_number, counter);
    rotation = pair_rotation(pass_number, counter);
    for (int b = 0; b < 4; b++) begin
      offset = 2'(b) - rotation;
      case (pass_number)
        3'd0, 3'd7: words[b] = {slot_number, offset, fixed[4:3], fixed[0]};
        3'd1, 3'd6: words[b] = {slot_number, fixed[4:3], offset, fixed[0]};
        3'd2, 3'd5: words[b] = {slot_number, fixed[4:1], fixed[0]};
        default: words[b] = {slot_number, fixed[4:1], offset[1]};
      endcase
    end
    return words;
  endfunction

  // Derive the twiddle step of output 1 as {conjugate, step}
  function automatic logic [6:0] twiddle_step(input logic [2:0] pass_number, input logic [4:0] counter, input logic butterfly);
    logic [4:0] fixed;
    fixed = pair_fixed(pass_number, counter);
    case (pass_number)
      3'd0: return {1'b0, fixed[4:0], butterfly};
      3'd1: return {1'b0, fixed[2:0], butterfly, 2'b00};
      3'd2: return {1'b0, fixed[0], butterfly, 4'b0000};
      3'd4: return {1'b1, fixed[0], butterfly, fixed[2:1], fixed[4:3]};
      3'd5: return {1'b1, fixed[2:1], fixed[4:3], 2'b00};
      3'd6: return {1'b1, fixed[4:3], 4'b0000};
      default: return 7'd0;
    endcase
  endfunction

  // Schedule pairs
  logic       busy;
  logic [2:0] pass;
  logic [4:0] pair;
  logic [1:0] block_slot;
  logic       block_half;
  logic       block_zero;
  logic       accept;
  logic       issue;

  assign accept = start && !busy;
  assign issue = busy && phase;
  assign idle = !busy;

  // Step through eight passes of 32 pairs, one pair per engine cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      pass <= '0;
      pair <= '0;
    end else if (accept) begin
      busy <= 1'b1;
      pass <= '0;
      pair <= '0;
    end else if (issue) begin
      pair <= pair + 5'd1;
      if (pair == 5'd31) begin
        pass <= pass + 3'd1;
      end
      if (pair == 5'd31 && pass == 3'd7) begin
        busy <= 1'b0;
      end
    end
  end

  // Latch the block descriptor
  always_ff @(posedge clk) begin
    if (rst) begin
      block_slot <= '0;
      block_half <= 1'b0;
      block_zero <= 1'b0;
    end else if (accept) begin
      block_slot <= slot;
      block_half <= wgt_half;
      block_zero <= wgt_zero;
    end
  end

  // Issue bank reads for the engine cycle
  logic            issue_clk;
  logic            read_valid;
  logic [2:0]      read_pass;
  logic [4:0]      read_pair;
  logic [1:0]      read_slot;
  logic [3:0][6:0] read_words;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue;
    end
  end

  fde_clock_gate u_cg_issue (
    .clk        (clk),
    .enable     (issue || rst),
    .test_enable(scan_en),
    .gated_clk  (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    read_pass <= pass;
    read_pair <= pair;
    read_slot <= block_slot;
    read_words <= pair_words(pass, pair, block_slot);
  end

  assign bank_rd_en = {4{read_valid}};
  assign bank_rd_addr = read_words;

  // Follow the pair while the banks return data
  logic       fetch_valid;
  logic [2:0] fetch_pass;
  logic [4:0] fetch_pair;
  logic [1:0] fetch_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
      fetch_pass <= '0;
      fetch_pair <= '0;
      fetch_slot <= '0;
    end else begin
      fetch_valid <= read_valid;
      fetch_pass <= read_pass;
      fetch_pair <= read_pair;
      fetch_slot <= read_slot;
    end
  end

  // Capture bank words
  logic             read_data_clk;
  logic [3:0][63:0] read_data;

  fde_clock_gate u_cg_read_data (
    .clk        (clk),
    .enable     (fetch_valid || rst),
    .test_enable(scan_en),
    .gated_clk  (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    read_data <= bank_rd_data;
  end

  // Read the weight word two cycles after the banks
  // The weights are needed one cycle later than the bank words, so the read is issued in the
  // next engine cycle to save a 192-bit delay stage.
  logic wgt_return;

  always_ff @(posedge clk) begin
    if (rst) begin
      wgt_rd_en <= 1'b0;
      wgt_return <= 1'b0;
    end else begin
      wgt_rd_en <= fetch_valid && fetch_pass == 3'd3 && !block_zero;
      wgt_return <= wgt_rd_en;
    end
  end

  always_ff @(posedge clk) begin
    wgt_rd_addr <= {block_half, fetch_pair};
  end

  // Expand each pair into butterfly A then B, stage k serving cycle k after the read
  logic [8:2]   stage_valid;
  token_t [8:2] stage_token;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 2; k <= 8; k++) begin
        stage_valid[k] <= 1'b0;
        stage_token[k] <= '0;
      end
    end else begin
      stage_valid[2] <= fetch_valid || (stage_valid[2] && !stage_token[2].butterfly);
      if (fetch_valid) begin
        stage_token[2] <= {1'b0, fetch_pass, fetch_pair, fetch_slot};
      end else begin
        stage_token[2].butterfly <= 1'b1;
      end
      for (int k = 3; k <= 8; k++) begin
        stage_valid[k] <= stage_valid[k-1];
        stage_token[k] <= stage_token[k-1];
      end
    end
  end

  // Select butterfly inputs
  logic             select_row;
  logic [1:0]       select_rotation;
  logic [3:0][31:0] net_operands;
  logic             operand_clk;
  logic [3:0][31:0] operands;

  assign select_row = stage_token[2].pass_number != 3'd3 && stage_token[2].pass_number != 3'd4;
  assign select_rotation = pair_rotation(stage_token[2].pass_number, stage_token[2].counter);

  fde_bank_rd_net u_rd_net (
    .words    (read_data),
    .row      (select_row),
    .rotation (select_rotation),
    .butterfly(stage_token[2].butterfly),
    .operands (net_operands)
  );

  fde_clock_gate u_cg_operand (
    .clk        (clk),
    .enable     (stage_valid[2] || rst),
    .test_enable(scan_en),
    .gated_clk  (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operands <= net_operands;
  end

  // Compute twiddle exponents of outputs 1 to 3
  logic [6:0]      step;
  logic [7:0]      step_single;
  logic [7:0]      step_double;
  logic [7:0]      step_triple;
  logic [3:1][7:0] exponent;

  assign step = twiddle_step(stage_token[2].pass_number, stage_token[2].counter, stage_token[2].butterfly);
  assign step_single = {2'b00, step[5:0]};
  assign step_double = {1'b0, step[5:0], 1'b0};
  assign step_triple = step_single + step_double;

  always_ff @(posedge operand_clk) begin
    exponent[1] <= step[6] ? -step_single : step_single;
    exponent[2] <= step[6] ? -step_double : step_double;
    exponent[3] <= step[6] ? -step_triple : step_triple;
  end

  // Look up twiddles
  logic [3:1][23:0] twiddle;

  for (genvar q = 1; q < 4; q++) begin : g_twiddle
    fde_twiddle_rom u_twiddle_rom (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .valid   (stage_valid[3]),
      .exponent(exponent[q]),
      .twiddle (twiddle[q])
    );
  end

  // Capture weights
  logic             weight_clk;
  logic [7:0][23:0] weight;

  fde_clock_gate u_cg_weight (
    .clk        (clk),
    .enable     (wgt_return || rst),
    .test_enable(scan_en),
    .gated_clk  (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    for (int l = 0; l < 8; l++) begin
      weight[l] <= {wgt_rd_data[32*l+16 +: 12], wgt_rd_data[32*l +: 12]};
    end
  end

  // Choose weights in pass 3 and twiddles elsewhere
  // Each multiplier registers the factor's Booth selects itself, on every
  // cycle, so the factor goes to it a cycle ahead of the butterfly output.
  logic [3:0][23:0] factor;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      if (stage_token[4].pass_number == 3'd3) begin
        factor[q] = block_zero ? 24'd0 : weight[4*stage_token[4].butterfly + q];
      end else if (q == 0) begin
        factor[q] = {12'd0, 12'd1024};
      end else begin
        factor[q] = twiddle[q];
      end
    end
  end

  // Run the butterfly and multipliers
  logic             inverse;
  logic             weighted;
  logic [3:0][33:0] butterfly_out;
  logic [3:0][31:0] product;

  assign inverse = stage_token[3].pass_number[2];
  assign weighted = stage_token[5].pass_number == 3'd3;

  fde_butterfly u_butterfly (
    .clk    (clk),
    .rst    (rst),
    .scan_en(scan_en),
    .valid  (stage_valid[3]),
    .inverse(inverse),
    .x      (operands),
    .y      (butterfly_out)
  );

  for (genvar q = 0; q < 4; q++) begin : g_cmul
    fde_cmul u_cmul (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .factor  (factor[q]),
      .valid   (stage_valid[5]),
      .weighted(weighted),
      .y       (butterfly_out[q]),
      .z       (product[q])
    );
  end

  // Place results in the write words, butterfly A then B
  logic                  place_row;
  logic [1:0]            place_rotation;
  logic [3:0][1:0][1:0]  lane_source;
  logic [3:0][1:0][31:0] lane_data;

  assign place_row = stage_token[7].pass_number != 3'd3 && stage_token[7].pass_number != 3'd4;
  assign place_rotation = pair_rotation(stage_token[7].pass_number, stage_token[7].counter);

  fde_bank_wr_net u_wr_net (
    .results  (product),
    .source   (lane_source),
    .lane_data(lane_data)
  );

  for (genvar b = 0; b < 4; b++) begin : g_write_bank
    for (genvar h = 0; h < 2; h++) begin : g_write_half
      logic            lane_clk;
      logic [31:0]     lane;
      logic [1:0]      offset;
      (* keep *) logic [1:0] source;
      (* keep *) logic       load;

      // Decode this lane's selects a cycle ahead, from the stage-7 token
      // Each lane keeps its own copy, so no select drives more than one lane's
      // multiplexers. Synthesis would merge the equal copies unless kept.
      assign offset = 2'(b) - place_rotation;

      always_ff @(posedge clk) begin
        source <= place_row ? offset : {offset[1], 1'(h)};
        load <= place_row ? (stage_token[7].butterfly == 1'(h)) : (stage_token[7].butterfly == offset[0]);
      end

      assign lane_source[b][h] = source;

      fde_clock_gate u_cg_lane (
        .clk        (clk),
        .enable     ((stage_valid[8] && load) || rst),
        .test_enable(scan_en),
        .gated_clk  (lane_clk)
      );

      always_ff @(posedge lane_clk) begin
        lane <= lane_data[b][h];
      end

      assign bank_wr_data[b][32*h +: 32] = lane;
    end
  end

  // Write the pair back in place once butterfly B is placed
  logic            pair_placed;
  logic            write_clk;
  logic            write_valid;
  logic [3:0][6:0] write_words;

  assign pair_placed = stage_valid[8] && stage_token[8].butterfly;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      p7_wr <= 1'b0;
      done <= 1'b0;
    end else begin
      write_valid <= pair_placed;
      p7_wr <= pair_placed && stage_token[8].pass_number == 3'd7;
      done <= pair_placed && stage_token[8].pass_number == 3'd7 && stage_token[8].counter == 5'd31;
    end
  end

  fde_clock_gate u_cg_write (
    .clk        (clk),
    .enable     (pair_placed || rst),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_words <= pair_words(stage_token[8].pass_number, stage_token[8].counter, stage_token[8].slot_number);
  end

  assign bank_wr_en = {4{write_valid}};
  assign bank_wr_addr = write_words;

  // Check that a read never meets a word still in flight
  // Every word is read once a pass, so this holds exactly when each pass reads a word only after
  // the previous pass has written it back.
  logic [3:0][6:0] flight_words;
  logic [8:2]      flight_hit;
  logic            write_hit;

  always_comb begin
    for (int k = 2; k <= 8; k++) begin
      flight_words = pair_words(stage_token[k].pass_number, stage_token[k].counter, stage_token[k].slot_number);
      flight_hit[k] = stage_valid[k] && (flight_words[0] == read_words[0] || flight_words[1] == read_words[1] || flight_words[2] == read_words[2] || flight_words[3] == read_words[3]);
    end
    write_hit = write_valid && (write_words[0] == read_words[0] || write_words[1] == read_words[1] || write_words[2] == read_words[2] || write_words[3] == read_words[3]);
  end

  always_ff @(posedge clk) begin
    if (!rst && read_valid) begin
      assert (!write_hit && flight_hit == '0);
    end
  end

  // Check that every bank write falls on an engine cycle
  // The top level drops an engine write on a side cycle, so an odd read-to-write
  // latency would lose every write without any other error.
  always_ff @(posedge clk) begin
    if (!rst && write_valid) begin
      assert (!phase);
    end
  end

endmodule

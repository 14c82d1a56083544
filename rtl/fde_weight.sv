// Weight unit
module fde_weight #(
  parameter int WEIGHT_CYCLES = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         phase,

  input  logic [63:0]  chn_data,
  input  logic         chn_valid,
  output logic         chn_ready,
  input  logic         chn_hdr,

  output logic         chan_ce,
  output logic         chan_we,
  output logic [7:0]   chan_addr,
  output logic [31:0]  chan_wd,
  input  logic [31:0]  chan_rd,

  output logic         wgt_wr_en,
  output logic [5:0]   wgt_wr_addr,
  output logic [255:0] wgt_wr_data,

  input  logic [15:0]  next_block,
  input  logic         pend_half,
  output logic         req,
  output logic [15:0]  req_target,
  input  logic         grant,
  output logic         set_done,
  output logic [15:0]  set_target,
  output logic         set_late,
  output logic [15:0]  set_threshold,
  output logic         busy,
  output logic         waiting,
  output logic         err_rejected,
  output logic         err_orphan,
  output logic         err_cut
);

  localparam int RECIP_STAGES = (16 + WEIGHT_CYCLES - 1) / WEIGHT_CYCLES;

  // A weight is the product shifted right by h = 36 - RECIP_EXP - z, which is
  // negative down to 4 - RECIP_EXP. The shift is carried as h + LEFT, never negative.
  localparam int LEFT = (fde_pkg::RECIP_EXP > 4) ? fde_pkg::RECIP_EXP - 4 : 0;
  localparam int SHIFT_BASE = 36 - fde_pkg::RECIP_EXP + LEFT;

  // A multiplier shared by two products adds one cycle.
  localparam int PAIR_LATENCY = (WEIGHT_CYCLES == 1) ? 2 : 3;

  // A bin read from u_chan reaches its lane register at the end of cycle
  // LANE_LATENCY after the read. Reading starts on START_PHASE so that every
  // word completes on a side cycle, because at one cycle a bin the first lane
  // of the next word follows at once.
  localparam int LANE_LATENCY = 6 + 3 * PAIR_LATENCY + RECIP_STAGES * WEIGHT_CYCLES;
  localparam bit START_PHASE = 1'((7 * WEIGHT_CYCLES + LANE_LATENCY) % 2);

  logic         start;
  logic         link_wr_en;
  logic [7:0]   link_wr_addr;
  logic [31:0]  link_noise;
  logic [11:0]  link_scale;
  logic         link_late;
  logic         setup_clk;
  logic [31:0]  noise;
  logic         noise_zero;
  logic [11:0]  scale;
  logic         half;
  logic         reading;
  logic [7:0]   read_count;
  logic [2:0]   read_step;
  logic         issue;
  logic [7:0]   read_addr;
  logic         read_valid;
  logic         bin_clk;
  logic         bin_valid;
  logic [15:0]  bin_i;
  logic [15:0]  bin_q;
  logic         square_valid;
  logic [31:0]  square_i;
  logic [31:0]  square_q;
  logic [31:0]  square_side;
  logic [31:0]  power_sum;
  logic         sum_clk;
  logic         sum_valid;
  logic [31:0]  power;
  logic [32:0]  denominator;
  logic [31:0]  sum_side;
  logic         normal_valid;
  logic [5:0]   zeros;
  logic [5:0]   weight_shift;
  logic [15:0]  divisor;
  logic [15:0]  power_top;
  logic [31:0]  normal_side;
  logic         reciprocal_valid;
  logic [15:0]  reciprocal;
  logic [53:0]  reciprocal_side;
  logic         gain_valid;
  logic [31:0]  gain_product;
  logic [37:0]  gain_side;
  logic [15:0]  gain;
  logic [31:0]  bias_product;
  logic         product_valid;
  logic [31:0]  product_i;
  logic [31:0]  product_q;
  logic [5:0]   product_shift;
  logic         lane_valid;
  logic [11:0]  weight_i;
  logic [11:0]  weight_q;
  logic [2:0]   lane;
  logic         word_full;
  logic [4:0]   word_index;
  logic         words_done;
  logic         threshold_ready;

  // Receive channel sets
  fde_weight_link u_link (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .chn_data    (chn_data),
    .chn_valid   (chn_valid),
    .chn_ready   (chn_ready),
    .chn_hdr     (chn_hdr),
    .next_block  (next_block),
    .hold        (reading),
    .take        (start),
    .waiting     (waiting),
    .noise       (link_noise),
    .scale       (link_scale),
    .target      (req_target),
    .late        (link_late),
    .wr_en       (link_wr_en),
    .wr_addr     (link_wr_addr),
    .wr_data     (chan_wd),
    .err_rejected(err_rejected),
    .err_orphan  (err_orphan),
    .err_cut     (err_cut)
  );

  // Request the pending half, then start on the grant
  assign req = waiting && !busy;
  assign start = grant && req;

  fde_clock_gate u_cg_setup (
    .clk        (clk),
    .enable     (start || rst),
    .test_enable(scan_en),
    .gated_clk  (setup_clk)
  );

  // Copy the header, because the link may take the next set while this one drains
  always_ff @(posedge setup_clk) begin
    noise <= link_noise;
    noise_zero <= link_noise == '0;
    scale <= link_scale;
    set_target <= req_target;
    set_late <= link_late;
    half <= pend_half;
  end

  // Read one bin every WEIGHT_CYCLES cycles in weight order
  assign issue = reading && read_step == '0 && (read_count != '0 || phase == START_PHASE);
  assign read_addr = {read_count[1:0], read_count[3:2], read_count[5:4], read_count[7:6]};

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      reading <= 1'b0;
      read_count <= '0;
      read_step <= '0;
      read_valid <= 1'b0;
    end else begin
      if (start) begin
        busy <= 1'b1;
      end else if (set_done) begin
        busy <= 1'b0;
      end
      if (start) begin
        reading <= 1'b1;
      end else if (issue && read_count == 8'd255) begin
        reading <= 1'b0;
      end
      if (issue) begin
        read_count <= read_count + 8'd1;
      end
      if (issue || read_step != '0) begin
        read_step <= (read_step == 3'(WEIGHT_CYCLES - 1)) ? 3'd0 : read_step + 3'd1;
      end
      read_valid <= issue;
    end
  end

  // Share u_chan between link writes and weight reads
  assign chan_ce = link_wr_en || issue;
  assign chan_we = link_wr_en;
  assign chan_addr = reading ? read_addr : link_wr_addr;

  // Register the bin
  fde_clock_gate u_cg_bin (
    .clk        (clk),
    .enable     (read_valid || rst),
    .test_enable(scan_en),
    .gated_clk  (bin_clk)
  );

  always_ff @(posedge bin_clk) begin
    bin_i <= chan_rd[15:0];
    bin_q <= chan_rd[31:16];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bin_valid <= 1'b0;
    end else begin
      bin_valid <= read_valid;
    end
  end

  // Square I and Q
  fde_weight_mul_pair #(
    .WEIGHT_CYCLES(WEIGHT_CYCLES),
    .A_BITS       (16),
    .B_BITS       (16),
    .A_SIGNED     (1'b1),
    .B_SIGNED     (1'b1),
    .PRODUCT_BITS (32),
    .SIDE_BITS    (32)
  ) u_square (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .in_valid      (bin_valid),
    .first_a       (bin_i),
    .first_b       (bin_i),
    .first_addend  ('0),
    .second_a      (bin_q),
    .second_b      (bin_q),
    .second_addend ('0),
    .side_in       ({bin_q, bin_i}),
    .out_valid     (square_valid),
    .first_product (square_i),
    .second_product(square_q),
    .side_out      (square_side)
  );

  // Add the squares and the noise variance, taking a zero denominator as one
  assign power_sum = square_i + square_q;

  fde_clock_gate u_cg_sum (
    .clk        (clk),
    .enable     (square_valid || rst),
    .test_enable(scan_en),
    .gated_clk  (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    power <= power_sum;
    denominator <= 33'(power_sum) + 33'(noise) | 33'(square_side == '0 && noise_zero);
    sum_side <= square_side;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= square_valid;
    end
  end

  // Normalise the denominator and the power
  fde_weight_normalise #(
    .SIDE_BITS(32)
  ) u_normalise (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .in_valid       (sum_valid),
    .denominator    (denominator),
    .power          (power),
    .side_in        (sum_side),
    .out_valid      (normal_valid),
    .zeros          (zeros),
    .denominator_top(divisor),
    .power_top      (power_top),
    .side_out       (normal_side)
  );

  // Divide, carrying the weight shift with the bin
  assign weight_shift = 6'(SHIFT_BASE) - zeros;

  fde_recip #(
    .WEIGHT_CYCLES(WEIGHT_CYCLES),
    .SIDE_BITS    (54)
  ) u_recip (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .in_valid (normal_valid),
    .divisor  (divisor),
    .side_in  ({power_top, weight_shift, normal_side}),
    .out_valid(reciprocal_valid),
    .quotient (reciprocal),
    .side_out (reciprocal_side)
  );

  // Scale the reciprocal and form the bias term
  fde_weight_mul_pair #(
    .WEIGHT_CYCLES(WEIGHT_CYCLES),
    .A_BITS       (16),
    .B_BITS       (16),
    .PRODUCT_BITS (32),
    .SIDE_BITS    (38)
  ) u_gain (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .in_valid      (reciprocal_valid),
    .first_a       (reciprocal),
    .first_b       (16'(scale)),
    .first_addend  (32'd2048),
    .second_a      (reciprocal),
    .second_b      (reciprocal_side[53:38]),
    .second_addend ('0),
    .side_in       (reciprocal_side[37:0]),
    .out_valid     (gain_valid),
    .first_product (gain_product),
    .second_product(bias_product),
    .side_out      (gain_side)
  );

  assign gain = gain_product[27:12];

  // Multiply I and -Q by the gain, with -Q*g taken as ~Q*g + g
  fde_weight_mul_pair #(
    .WEIGHT_CYCLES(WEIGHT_CYCLES),
    .A_BITS       (16),
    .B_BITS       (16),
    .A_SIGNED     (1'b1),
    .PRODUCT_BITS (32),
    .SIDE_BITS    (6)
  ) u_product (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .in_valid      (gain_valid),
    .first_a       (gain_side[15:0]),
    .first_b       (gain),
    .first_addend  ('0),
    .second_a      (~gain_side[31:16]),
    .second_b      (gain),
    .second_addend (32'(gain)),
    .side_in       (gain_side[37:32]),
    .out_valid     (product_valid),
    .first_product (product_i),
    .second_product(product_q),
    .side_out      (product_shift)
  );

  // Round, shift and saturate to 12 bits
  fde_weight_sat #(
    .LEFT(LEFT)
  ) u_sat_i (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .in_valid (product_valid),
    .value    (product_i),
    .shift    (product_shift),
    .out_valid(lane_valid),
    .weight   (weight_i)
  );

  fde_weight_sat #(
    .LEFT(LEFT)
  ) u_sat_q (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .in_valid (product_valid),
    .value    (product_q),
    .shift    (product_shift),
    .out_valid(),
    .weight   (weight_q)
  );

  // Collect eight lanes into a word
  for (genvar l = 0; l < 8; l++) begin : g_lane
    logic        lane_clk;
    logic [11:0] lane_i;
    logic [11:0] lane_q;

    fde_clock_gate u_cg_lane (
      .clk        (clk),
      .enable     ((lane_valid && lane == 3'(l)) || rst),
      .test_enable(scan_en),
      .gated_clk  (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane_i <= weight_i;
      lane_q <= weight_q;
    end

    assign wgt_wr_data[32*l +: 32] = {4'd0, lane_q, 4'd0, lane_i};
  end

  // Write each full word on a side cycle
  assign wgt_wr_en = word_full && phase;
  assign wgt_wr_addr = {half, word_index};

  always_ff @(posedge clk) begin
    if (rst || start) begin
      lane <= '0;
      word_full <= 1'b0;
      word_index <= '0;
      words_done <= 1'b0;
    end else begin
      if (lane_valid) begin
        lane <= lane + 3'd1;
      end
      if (lane_valid && lane == 3'd7) begin
        word_full <= 1'b1;
      end else if (wgt_wr_en) begin
        word_full <= 1'b0;
      end
      if (wgt_wr_en) begin
        word_index <= word_index + 5'd1;
      end
      if (wgt_wr_en && word_index == 5'd31) begin
        words_done <= 1'b1;
      end
    end
  end

  // Sum the bias terms and form the threshold
  fde_weight_thresh u_thresh (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .clear     (start),
    .scale     (scale),
    .bias_valid(gain_valid),
    .bias      (bias_product[30:15]),
    .ready     (threshold_ready),
    .threshold (set_threshold)
  );

  // Report the set once its last word is written
  always_ff @(posedge clk) begin
    if (rst) begin
      set_done <= 1'b0;
    end else begin
      set_done <= busy && words_done && threshold_ready && !set_done;
    end
  end

endmodule

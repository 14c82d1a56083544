// Weight unit
module fde_weight #(
  parameter int WEIGHT_CYCLES = 8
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

  // A weight is the product shifted right by h = 36 - RECIP_EXP - z, which is
  // negative down to 4 - RECIP_EXP. The shift is carried as h + LEFT, never negative.
  localparam int LEFT = (fde_pkg::RECIP_EXP > 4) ? fde_pkg::RECIP_EXP - 4 : 0;
  localparam int SHIFT_BASE = 36 - fde_pkg::RECIP_EXP + LEFT;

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
  logic [2:0]   slot;
  logic [2:0]   next_slot;
  logic         issue;
  logic [7:0]   read_addr;
  logic [3:0]   frame;
  logic         read_valid;
  logic         bin_clk;
  logic [15:0]  bin_i;
  logic [15:0]  bin_q;
  logic         copy_clk;
  logic [15:0]  early_i;
  logic [15:0]  early_q;
  logic         late_clk;
  logic [15:0]  channel_i;
  logic [15:0]  channel_q;
  logic         multiply;
  logic         prepare;
  logic [31:0]  product;
  logic [32:0]  denominator;
  logic         normal_load;
  logic         normal_finish;
  logic [5:0]   zeros;
  logic [15:0]  divisor;
  logic [15:0]  power_top;
  logic         recip_last;
  logic         recip_enable;
  logic [15:0]  reciprocal;
  logic         keep_clk;
  logic [15:0]  power_kept;
  logic [5:0]   weight_shift;
  logic         sat_valid;
  logic [11:0]  weight;
  logic         weight_clk;
  logic [11:0]  weight_i;
  logic         lane_valid;
  logic [2:0]   lane;
  logic         word_full;
  logic [4:0]   word_index;
  logic         words_done;
  logic         term_valid;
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

  // Read one bin every eight cycles in weight order
  // Slot counts the cycles of each bin's frame and keeps running after the last
  // read, so that the last bins can drain through the schedule below.
  assign issue = reading && slot == '0;
  assign next_slot = start ? '0 : (issue || slot != '0 || (busy && !reading)) ? slot + 3'd1 : slot;
  assign read_addr = {read_count[1:0], read_count[3:2], read_count[5:4], read_count[7:6]};

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      reading <= 1'b0;
      read_count <= '0;
      slot <= '0;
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
      slot <= next_slot;
      read_valid <= issue;
    end
  end

  // Share u_chan between link writes and weight reads
  assign chan_ce = link_wr_en || issue;
  assign chan_we = link_wr_en;
  assign chan_addr = reading ? read_addr : link_wr_addr;

  // Tag the frames that hold a bin
  // Bit k is set while the bin read k frames ago is in the schedule, from
  // slot 1 of its frame to slot 0 of the next.
  always_ff @(posedge clk) begin
    if (rst || start) begin
      frame <= '0;
    end else if (slot == '0) begin
      frame <= {frame[2:0], issue};
    end
  end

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

  // Keep I and Q for the weight products two frames later
  fde_clock_gate u_cg_copy (
    .clk        (clk),
    .enable     ((frame[0] && slot == 3'd7) || rst),
    .test_enable(scan_en),
    .gated_clk  (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    early_i <= bin_i;
    early_q <= bin_q;
  end

  fde_clock_gate u_cg_late (
    .clk        (clk),
    .enable     ((frame[1] && slot == 3'd7) || rst),
    .test_enable(scan_en),
    .gated_clk  (late_clk)
  );

  always_ff @(posedge late_clk) begin
    channel_i <= early_i;
    channel_q <= early_q;
  end

  // Schedule the seven products of a bin on one multiplier
  // Slots 2 and 3 of the first frame take the squares, slots 4 to 7 of the
  // third frame the gain, the bias and the weights, and slot 0 after them the
  // scaled bias. The multiplier registers its operands in the cycle before
  // each product starts.
  assign multiply = (frame[0] && slot[2:1] == 2'd1) || (frame[2] && (slot[2] || slot == '0));
  assign prepare = (frame[0] && (slot == 3'd1 || slot == 3'd2)) || (frame[2] && slot >= 3'd3);

  fde_weight_mul_pair u_mul (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (multiply),
    .prepare   (prepare),
    .next_slot (next_slot),
    .read_i    (chan_rd[15:0]),
    .bin_q     (bin_q),
    .scale     (scale),
    .reciprocal(reciprocal),
    .power_top (power_kept),
    .channel_i (channel_i),
    .channel_q (channel_q),
    .product   (product)
  );

  // Add the noise variance to the squares, taking a zero denominator as one
  assign denominator = 33'(product) + 33'(noise) | 33'({bin_q, bin_i} == '0 && noise_zero);

  // Normalise the denominator and the power
  // The sum of squares is out of the multiplier at slot 5 only. The result is
  // taken at slot 3 of the second frame and held for the eight cycles of the
  // division, which starts at slot 4.
  assign normal_load = frame[0] && slot == 3'd5;
  assign normal_finish = frame[1] && slot == 3'd3;

  fde_weight_normalise u_normalise (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .load           (normal_load),
    .finish         (normal_finish),
    .denominator    (denominator),
    .power          (product),
    .zeros          (zeros),
    .denominator_top(divisor),
    .power_top      (power_top)
  );

  // Divide from slot 4 of the second frame to slot 3 of the third
  // The last step is decoded a cycle early into its own flop, because it
  // selects the remainder behind both subtract steps.
  always_ff @(posedge clk) begin
    if (rst || start) begin
      recip_last <= 1'b0;
    end else begin
      recip_last <= frame[2] && slot == 3'd2;
    end
  end

  assign recip_enable = (frame[1] && (slot[2] || slot == '0)) || (frame[2] && !slot[2] && slot != '0);

  fde_recip u_recip (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .last    (recip_last),
    .enable  (recip_enable),
    .divisor (divisor),
    .quotient(reciprocal)
  );

  // Keep the power and the weight shift past the next bin's normalisation
  fde_clock_gate u_cg_keep (
    .clk        (clk),
    .enable     ((frame[2] && slot == 3'd3) || rst),
    .test_enable(scan_en),
    .gated_clk  (keep_clk)
  );

  always_ff @(posedge keep_clk) begin
    power_kept <= power_top;
    weight_shift <= 6'(SHIFT_BASE) - zeros;
  end

  // Round, shift and saturate I, then Q, to 12 bits
  assign sat_valid = (frame[2] && slot == '0) || (frame[3] && slot == 3'd1);

  fde_weight_sat #(
    .LEFT(LEFT)
  ) u_sat (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .in_valid (sat_valid),
    .value    (product),
    .shift    (weight_shift),
    .weight   (weight)
  );

  fde_clock_gate u_cg_weight (
    .clk        (clk),
    .enable     ((frame[3] && slot == 3'd1) || rst),
    .test_enable(scan_en),
    .gated_clk  (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    weight_i <= weight;
  end

  assign lane_valid = frame[3] && slot == 3'd2;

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
      lane_q <= weight;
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

  // Sum the scaled bias terms and form the threshold
  // Bins follow each other in every frame, so the last term is the one with no
  // bin behind it.
  assign term_valid = frame[3] && slot == 3'd2;

  fde_weight_thresh u_thresh (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .clear     (start),
    .term_valid(term_valid),
    .last_term (term_valid && frame[2:0] == '0),
    .term      (product[27:0]),
    .ready     (threshold_ready),
    .threshold (set_threshold)
  );

  // Check that the frame is the unit's cycles per bin
  // The schedule above is laid out for eight cycles a bin.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (WEIGHT_CYCLES == 8);
    end
  end

  // Report the set once its last word is written
  always_ff @(posedge clk) begin
    if (rst) begin
      set_done <= 1'b0;
    end else begin
      set_done <= busy && words_done && threshold_ready && !set_done;
    end
  end

  // Check that every weight write falls on a side cycle
  // The top level gives the weight memory to the engine's reads on phase 0 and drops
  // a weight write there without any other error.
  always_ff @(posedge clk) begin
    if (!rst && wgt_wr_en) begin
      assert (phase);
    end
  end

endmodule

// Input framer
module fde_framer (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        phase,
  input  logic [63:0] smp_tdata,
  input  logic        smp_tvalid,
  output logic        smp_tready,
  input  logic        smp_tlast,
  input  logic        fill_ready,
  input  logic [1:0]  fill_slot,
  output logic        fill_done,
  output logic [15:0] block_count,
  output logic        wr_en,
  output logic [1:0]  wr_bank,
  output logic [6:0]  wr_addr,
  output logic [63:0] wr_data,
  output logic        err_tlast_early,
  output logic        err_tlast_missing
);

  localparam logic [7:0] LAST_BEAT = 8'd159;
  localparam logic [7:0] PREFIX_BEATS = 8'd32;

  logic        beat_clk;
  logic        beat_valid;
  logic        beat_last;
  logic [47:0] beat_samples;
  logic        accept;

  logic [7:0]  beat_count;
  logic        discard;
  logic        end_pending;
  logic        at_last_beat;
  logic        in_data;
  logic        early;
  logic        missing;
  logic        push;
  logic        push_final;
  logic [6:0]  data_beat;

  logic [1:0]       skid_clk;
  logic [1:0][47:0] skid_samples;
  logic [1:0][6:0]  skid_beat;
  logic [1:0]       skid_final;
  logic [1:0]       skid_count;
  logic             skid_write;
  logic             skid_read;
  logic             pop;
  logic [1:0]       skid_count_next;

  logic        word_clk;
  logic [47:0] word_samples;
  logic [6:0]  head_beat;
  logic [1:0]  head_bank;

  // Register the port beat
  assign accept = smp_tvalid && smp_tready;

  fde_clock_gate u_cg_beat (
    .clk        (clk),
    .enable     (accept || rst),
    .test_enable(scan_en),
    .gated_clk  (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_samples <= {smp_tdata[59:48], smp_tdata[43:32], smp_tdata[27:16], smp_tdata[11:0]};
    beat_last <= smp_tlast;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

  // Classify the beat against its position in the block
  assign at_last_beat = beat_count == LAST_BEAT;
  assign in_data = beat_count >= PREFIX_BEATS;
  assign early = beat_valid && !discard && beat_last && !at_last_beat;
  assign missing = beat_valid && !discard && !beat_last && at_last_beat;
  assign push = beat_valid && !discard && in_data && !early && !missing;
  assign push_final = push && at_last_beat;
  assign data_beat = 7'(beat_count - PREFIX_BEATS);

  // Count beats and resynchronise on errors
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_count <= '0;
      discard <= 1'b0;
      err_tlast_early <= 1'b0;
      err_tlast_missing <= 1'b0;
    end else begin
      err_tlast_early <= early;
      err_tlast_missing <= missing;
      if (beat_valid) begin
        if (discard) begin
          discard <= !beat_last;
          beat_count <= '0;
        end else if (early || missing || at_last_beat) begin
          discard <= missing;
          beat_count <= '0;
        end else begin
          beat_count <= beat_count + 8'd1;
        end
      end
    end
  end

  // Queue data beats in the skid buffer
  assign pop = !phase && skid_count != 2'd0;
  assign skid_count_next = skid_count + 2'(push) - 2'(pop);

  for (genvar e = 0; e < 2; e++) begin : g_skid
    fde_clock_gate u_cg_skid (
      .clk        (clk),
      .enable     ((push && skid_write == 1'(e)) || rst),
      .test_enable(scan_en),
      .gated_clk  (skid_clk[e])
    );

    logic [47:0] samples;
    logic [6:0]  beat;
    logic        final_beat;

    always_ff @(posedge skid_clk[e]) begin
      samples <= beat_samples;
      beat <= data_beat;
      final_beat <= push_final;
    end

    assign skid_samples[e] = samples;
    assign skid_beat[e] = beat;
    assign skid_final[e] = final_beat;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count <= '0;
      skid_write <= 1'b0;
      skid_read <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      skid_write <= skid_write ^ push;
      skid_read <= skid_read ^ pop;
    end
  end

  // Offer a beat only when the skid buffer is sure to have room
  always_ff @(posedge clk) begin
    if (rst) begin
      smp_tready <= 1'b0;
      end_pending <= 1'b0;
    end else begin
      smp_tready <= fill_ready && !end_pending && !push_final && !accept && skid_count_next != 2'd2;
      if (push_final) begin
        end_pending <= 1'b1;
      end else if (fill_done) begin
        end_pending <= 1'b0;
      end
    end
  end

  // Map the data beat to its bank word
  assign head_beat = skid_beat[skid_read];
  assign head_bank = head_beat[6:5] + head_beat[4:3] + head_beat[2:1] + {head_beat[0], 1'b0};

  fde_clock_gate u_cg_word (
    .clk        (clk),
    .enable     (pop || rst),
    .test_enable(scan_en),
    .gated_clk  (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_samples <= skid_samples[skid_read];
    wr_bank <= head_bank;
    wr_addr <= {fill_slot, head_beat[6:3], head_beat[0]};
  end

  // Write one bank word on the side cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_en <= 1'b0;
      fill_done <= 1'b0;
    end else begin
      wr_en <= pop;
      fill_done <= pop && skid_final[skid_read];
    end
  end

  assign wr_data = {word_samples[47:36], 4'h0, word_samples[35:24], 4'h0, word_samples[23:12], 4'h0, word_samples[11:0], 4'h0};

  // Number each complete block
  always_ff @(posedge clk) begin
    if (rst) begin
      block_count <= '0;
    end else if (fill_done) begin
      block_count <= block_count + 16'd1;
    end
  end

  // Check that every bank write falls on a side cycle
  // The top level drops a framer write on an engine cycle without any other error.
  always_ff @(posedge clk) begin
    if (!rst && wr_en) begin
      assert (phase);
    end
  end

endmodule

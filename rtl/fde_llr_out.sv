// LLR output stream
module fde_llr_out (
  input  logic              clk,
  input  logic              rst,
  input  logic              gate_rst,
  input  logic              scan_en,
  input  logic              phase,
  input  logic              blk_valid,
  input  logic [1:0]        blk_slot,
  input  logic              blk_mod16,
  output logic              blk_done,
  input  logic              dm_idle,
  input  logic [1:0]        dm_slot,
  input  logic [5:0]        dm_words,
  output logic              llr_rd_en,
  output logic              llr_rd_sel,
  output logic [5:0]        llr_rd_addr,
  input  logic [1:0][255:0] llr_rd_data,
  output logic [63:0]       llr_tdata,
  output logic              llr_tvalid,
  input  logic              llr_tready,
  output logic              llr_tlast
);

  logic [5:0]        read_word;
  logic [5:0]        word_total;
  logic              word_written;
  logic              issue;
  logic              read_last;
  logic [1:0]        words_held;

  logic              capture;
  logic [1:0]        buffer_clk;
  logic [1:0][255:0] buffer;
  logic [1:0]        buffer_full;
  logic [1:0]        buffer_last;
  logic              fill_index;
  logic              drain_index;
  logic [1:0]        beat;

  logic              send;
  logic              release_word;
  logic [63:0]       send_data;
  logic              send_last;

  logic              spare_clk;
  logic              spare_valid;
  logic [63:0]       spare_data;
  logic              spare_last;

  logic              beat_clk;
  logic [63:0]       beat_data;
  logic [63:0]       beat_symmetric;
  logic              advance;
  logic              sink_ready;
  logic              last_offered;

  // Read a word only after the demapper has written it
  assign word_total = blk_mod16 ? 6'd32 : 6'd16;
  assign word_written = dm_idle || dm_slot != blk_slot || read_word < dm_words;
  assign issue = !phase && blk_valid && read_word != word_total && words_held != 2'd2 && word_written;

  always_ff @(posedge clk) begin
    if (rst) begin
      llr_rd_en <= 1'b0;
      read_word <= '0;
    end else begin
      llr_rd_en <= issue;
      if (blk_done) begin
        read_word <= '0;
      end else if (issue) begin
        read_word <= read_word + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      llr_rd_sel <= blk_slot[1];
      llr_rd_addr <= {blk_slot[0], read_word[4:0]};
      read_last <= read_word == word_total - 6'd1;
    end
  end

  // Capture each word in the next of two buffers, so that a read can land while the last word still drains
  always_ff @(posedge clk) begin
    if (rst) begin
      capture <= 1'b0;
    end else begin
      capture <= llr_rd_en;
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_buffer
    fde_clock_gate u_cg_buffer (
      .clk        (clk),
      .enable     ((capture && fill_index == 1'(e)) || gate_rst),
      .test_enable(scan_en),
      .gated_clk  (buffer_clk[e])
    );

    logic [255:0] word;
    logic         last;

    always_ff @(posedge buffer_clk[e]) begin
      word <= llr_rd_data[llr_rd_sel];
      last <= read_last;
    end

    assign buffer[e] = word;
    assign buffer_last[e] = last;
  end

  // Send the next beat whenever the spare entry is empty
  assign send = !spare_valid && buffer_full[drain_index];
  assign release_word = send && beat == 2'd3;
  assign send_data = buffer[drain_index][64 * beat +: 64];
  assign send_last = buffer_last[drain_index] && beat == 2'd3;

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_full <= '0;
      fill_index <= 1'b0;
      drain_index <= 1'b0;
      beat <= '0;
      words_held <= '0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (release_word && drain_index == 1'(e)) begin
          buffer_full[e] <= 1'b0;
        end
        if (capture && fill_index == 1'(e)) begin
          buffer_full[e] <= 1'b1;
        end
      end
      fill_index <= fill_index ^ capture;
      drain_index <= drain_index ^ release_word;
      words_held <= words_held + 2'(issue) - 2'(release_word);
      if (send) begin
        beat <= beat + 2'd1;
      end
    end
  end

  // Park a beat sent while the output register is full
  fde_clock_gate u_cg_spare (
    .clk        (clk),
    .enable     (send || gate_rst),
    .test_enable(scan_en),
    .gated_clk  (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= send_data;
    spare_last <= send_last;
  end

  // Load the output register when it is empty or its beat is taken
  // Only this enable sees llr_tready before its register, because a stalled beat must stay and a taken one must not repeat.
  assign advance = !llr_tvalid || llr_tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      spare_valid <= 1'b0;
      llr_tvalid <= 1'b0;
    end else if (advance) begin
      spare_valid <= 1'b0;
      llr_tvalid <= spare_valid || send;
    end else begin
      spare_valid <= spare_valid || send;
    end
  end

  fde_clock_gate u_cg_beat (
    .clk        (clk),
    .enable     ((advance && (spare_valid || send)) || gate_rst),
    .test_enable(scan_en),
    .gated_clk  (beat_clk)
  );

  assign beat_data = spare_valid ? spare_data : send_data;

  // Send an LLR of -32 as -31
  // The decoder negates LLRs, and -32 has no positive counterpart. Only bit 0
  // changes, and only bits 5:0 are read, because bits 7:6 copy bit 5.
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic [7:0] value;

    assign value = beat_data[8 * lane +: 8];
    assign beat_symmetric[8 * lane + 7 -: 7] = value[7:1];
    assign beat_symmetric[8 * lane] = value[0] | (value[5] & ~(value[4] | value[3] | value[2] | value[1]));
  end

  always_ff @(posedge beat_clk) begin
    llr_tdata <= beat_symmetric;
  end

  always_ff @(posedge beat_clk) begin
    if (rst) begin
      llr_tlast <= 1'b0;
    end else begin
      llr_tlast <= spare_valid ? spare_last : send_last;
    end
  end

  // Register the sink ready and report the last beat of a block one cycle after it is taken
  always_ff @(posedge clk) begin
    if (rst) begin
      sink_ready <= 1'b0;
      last_offered <= 1'b0;
    end else begin
      sink_ready <= llr_tready;
      last_offered <= llr_tvalid && llr_tlast;
    end
  end

  assign blk_done = sink_ready && last_offered;

endmodule

// LLR output stream
module fde_llr_out (
  input  logic              clk,
  input  logic              rst,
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

  logic              beat_clk;
  logic              load;
  logic              move;
  logic              release_word;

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
      .enable     ((capture && fill_index == 1'(e)) || rst),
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

  // Send the next beat whenever the output register is empty or taken
  assign load = !llr_tvalid || llr_tready;
  assign move = load && buffer_full[drain_index];
  assign release_word = move && beat == 2'd3;

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_full <= '0;
      fill_index <= 1'b0;
      drain_index <= 1'b0;
      beat <= '0;
      words_held <= '0;
      llr_tvalid <= 1'b0;
      llr_tlast <= 1'b0;
      blk_done <= 1'b0;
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
      if (move) begin
        beat <= beat + 2'd1;
        llr_tlast <= buffer_last[drain_index] && beat == 2'd3;
      end
      if (load) begin
        llr_tvalid <= buffer_full[drain_index];
      end
      blk_done <= llr_tvalid && llr_tready && llr_tlast;
    end
  end

  // Hold the beat data while the sink stalls
  fde_clock_gate u_cg_beat (
    .clk        (clk),
    .enable     (move || rst),
    .test_enable(scan_en),
    .gated_clk  (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    llr_tdata <= buffer[drain_index][64 * beat +: 64];
  end

endmodule

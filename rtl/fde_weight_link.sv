// Channel link receiver
module fde_weight_link (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [63:0] chn_data,
  input  logic        chn_valid,
  output logic        chn_ready,
  input  logic        chn_hdr,
  input  logic [15:0] next_block,
  input  logic        hold,
  input  logic        take,
  output logic        waiting,
  output logic [31:0] noise,
  output logic [11:0] scale,
  output logic [15:0] target,
  output logic        late,
  output logic        wr_en,
  output logic [7:0]  wr_addr,
  output logic [31:0] wr_data,
  output logic        err_rejected,
  output logic        err_orphan,
  output logic        err_cut
);

  logic        accept;
  logic        beat_valid;
  logic        beat_header;
  logic        beat_clk;
  logic [63:0] beat_data;
  logic        second;
  logic        in_set;
  logic        keep;
  logic [6:0]  beat_count;
  logic        header;
  logic        first;
  logic        store;
  logic        final_beat;
  logic [15:0] ahead;
  logic        passed;
  logic        rejected;
  logic        header_clk;

  // Register the link beat
  assign accept = chn_ready && chn_valid;

  fde_clock_gate u_cg_beat (
    .clk        (clk),
    .enable     (chn_ready || rst),
    .test_enable(scan_en),
    .gated_clk  (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= chn_data;
  end

  // Decode the beat in the cycle after it arrives
  assign header = beat_valid && beat_header;
  assign first = beat_valid && !beat_header && !second;
  assign store = first && in_set && keep;
  assign final_beat = (store || second) && beat_count == 7'd127;

  // Classify the target against the next block
  assign ahead = beat_data[47:32] - next_block;
  assign passed = ahead[15];
  assign rejected = !passed && ahead > 16'd64;

  // Take one beat every two cycles, and none while a set waits or is read
  always_ff @(posedge clk) begin
    if (rst) begin
      chn_ready <= 1'b0;
      beat_valid <= 1'b0;
      beat_header <= 1'b0;
    end else begin
      chn_ready <= !accept && !final_beat && !waiting && !hold;
      beat_valid <= accept || store;
      if (chn_ready) begin
        beat_header <= chn_hdr;
      end
    end
  end

  // Follow the set and write its bins, two cycles a beat
  always_ff @(posedge clk) begin
    if (rst) begin
      second <= 1'b0;
      in_set <= 1'b0;
      keep <= 1'b0;
      beat_count <= '0;
      waiting <= 1'b0;
      err_rejected <= 1'b0;
      err_orphan <= 1'b0;
      err_cut <= 1'b0;
    end else begin
      second <= store;
      err_rejected <= header && rejected;
      err_orphan <= first && !in_set;
      err_cut <= header && in_set;
      if (header) begin
        in_set <= 1'b1;
        keep <= !rejected;
        beat_count <= '0;
      end else if ((first && in_set && !keep) || second) begin
        beat_count <= beat_count + 7'd1;
        if (beat_count == 7'd127) begin
          in_set <= 1'b0;
        end
      end
      if (second && beat_count == 7'd127) begin
        waiting <= 1'b1;
      end else if (take) begin
        waiting <= 1'b0;
      end
    end
  end

  assign wr_en = store || second;
  assign wr_addr = {beat_count, second};
  assign wr_data = second ? beat_data[63:32] : beat_data[31:0];

  // Keep the header fields
  fde_clock_gate u_cg_header (
    .clk        (clk),
    .enable     (header || rst),
    .test_enable(scan_en),
    .gated_clk  (header_clk)
  );

  always_ff @(posedge header_clk) begin
    noise <= beat_data[31:0];
    scale <= beat_data[59:48];
    target <= passed ? next_block : beat_data[47:32];
    late <= passed;
  end

endmodule

// Slot backpressure testbench
module fde_slots_tb;

  localparam int POOL_BLOCKS = 10;
  localparam int POOL_SETS = 4;
  localparam int CHOICES = POOL_SETS + 1;
  localparam int BLOCK_BEATS = 160;
  localparam int SET_BEATS = 129;
  localparam int LLR_BEATS = 128;
  localparam logic [31:0] SHAPE_MAGIC = 32'h4644_4531;
  localparam int SLOTS = 4;

  // Every block uses the first set of the pool, which is weight choice 1
  localparam int SET_INDEX = 0;
  localparam int CHOICE = SET_INDEX + 1;
  localparam int BLOCKS = 12;
  localparam int POOL_ORDER[BLOCKS] = '{0, 1, 2, 6, 7, 8, 9, 3, 4, 5, 0, 1};

  localparam int READY_CYCLES = 2100;
  localparam int STALL_CYCLES = 3000;
  localparam int PERIOD = 600;
  localparam int PACED_FROM = SLOTS + 1;
  localparam int SECOND_STALL_BLOCK = 6;
  localparam int SECOND_STALL_BEAT = 40;
  localparam int DRAIN_CYCLES = SLOTS * LLR_BEATS + LLR_BEATS;
  localparam int RESUME_CYCLES = 8;
  localparam int MIN_HELD = 500;
  localparam longint WATCHDOG = 30000;

  logic clk = 0;
  logic cfg_clk = 0;
  logic rst_n = 0;
  logic cfg_rst_n = 0;
  logic [63:0] smp_tdata = '0;
  logic smp_tvalid = 0;
  logic smp_tready;
  logic smp_tlast = 0;
  logic [63:0] chn_data = '0;
  logic chn_valid = 0;
  logic chn_ready;
  logic chn_hdr = 0;
  logic [63:0] llr_tdata;
  logic llr_tvalid;
  logic llr_tready = 0;
  logic llr_tlast;
  logic [11:0] axil_awaddr = '0;
  logic axil_awvalid = 0;
  logic axil_awready;
  logic [31:0] axil_wdata = '0;
  logic [3:0] axil_wstrb = '0;
  logic axil_wvalid = 0;
  logic axil_wready;
  logic [1:0] axil_bresp;
  logic axil_bvalid;
  logic axil_bready = 0;
  logic [11:0] axil_araddr = '0;
  logic axil_arvalid = 0;
  logic axil_arready;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;
  logic axil_rvalid;
  logic axil_rready = 0;
  logic [127:0] pt_in_data = '0;
  logic pt_in_valid = 0;
  logic [127:0] pt_out_data;
  logic pt_out_valid;
  logic scan_en = 0;
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;

  fde dut (.*);

  logic [64:0] sample_mem [POOL_BLOCKS * BLOCK_BEATS];
  logic [64:0] set_mem [POOL_SETS * SET_BEATS];
  logic [64:0] qam16_mem [POOL_BLOCKS * CHOICES * LLR_BEATS];
  logic [31:0] shape_mem [3];
  real period_ns = 1.0;
  longint cycle = 0;
  bit failed = 0;

  task automatic fail(input string reason);
    failed = 1;
    $display("BENCH FAIL slots: %s (cycle %0d)", reason, cycle);
    $finish;
  endtask

  // Drive both clocks with aligned rising edges
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever begin
      #(period_ns / 4.0);
      clk = 1;
      cfg_clk = !cfg_clk;
      #(period_ns / 2.0);
      clk = 0;
      #(period_ns / 4.0);
    end
  end

  // Count cycles and stop a hung run
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG) fail("watchdog");
  end

  // Count sample beats and note when each block begins
  int beats_taken = 0;
  bit sending = 0;
  longint first_beat [BLOCKS];
  longint offered_at [BLOCKS];
  int offered = -1;
  logic chn_taken = 0;

  always @(posedge clk) begin
    chn_taken <= chn_valid && chn_ready;
    if (smp_tvalid && smp_tready) begin
      if (beats_taken % BLOCK_BEATS == 0) first_beat[beats_taken / BLOCK_BEATS] <= cycle;
      beats_taken <= beats_taken + 1;
    end
  end

  function automatic longint not_before(input int block);
    if (block < PACED_FROM) return 0;
    return first_beat[block - 1] + PERIOD;
  endfunction

  // Offer the next beat until it is taken. The first five blocks come at the full input rate,
  // the rest one every PERIOD cycles.
  always @(negedge clk) begin
    int block;
    int beat;
    block = beats_taken / BLOCK_BEATS;
    beat = beats_taken % BLOCK_BEATS;
    if (sending && block < BLOCKS && beat == 0 && offered < block && cycle >= not_before(block)) begin
      offered = block;
      offered_at[block] = cycle;
    end
    if (sending && block < BLOCKS && (beat != 0 || offered == block)) begin
      {smp_tlast, smp_tdata} = sample_mem[POOL_ORDER[block] * BLOCK_BEATS + beat];
      smp_tvalid = 1;
    end else begin
      smp_tvalid = 0;
      smp_tlast = 0;
    end
  end

  // Check every LLR beat against the model
  int llr_count = 0;
  int blocks_out = 0;
  int mismatches = 0;
  longint last_llr [BLOCKS];
  logic llr_waiting = 0;
  logic [64:0] llr_word = '0;

  always @(posedge clk) begin
    int block;
    int beat;
    logic [64:0] expected;
    if (llr_waiting && (!llr_tvalid || {llr_tlast, llr_tdata} !== llr_word))
      fail("LLR beat changed before it was taken");
    llr_waiting <= llr_tvalid && !llr_tready;
    llr_word <= {llr_tlast, llr_tdata};

    if (llr_tvalid && llr_tready) begin
      block = llr_count / LLR_BEATS;
      beat = llr_count % LLR_BEATS;
      if (block >= BLOCKS) fail("more LLR beats than blocks sent");
      expected = qam16_mem[(POOL_ORDER[block] * CHOICES + CHOICE) * LLR_BEATS + beat];
      if ({llr_tlast, llr_tdata} !== expected) begin
        mismatches++;
        if (mismatches <= 4)
          $display("  block %0d LLR beat %0d is %h, tlast %b, expected %h", block, beat, llr_tdata,
                   llr_tlast, expected);
      end
      if (beat == LLR_BEATS - 1) begin
        last_llr[block] = cycle;
        blocks_out++;
        $display("slots: block %0d out at cycle %0d, %0d wrong beats so far", block, cycle,
                 mismatches);
      end
      llr_count++;
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Send a channel set, a beat whenever the last one was taken
  task automatic send_set(input int index);
    int beat = 0;
    @(negedge clk);
    {chn_hdr, chn_data} = set_mem[index * SET_BEATS];
    chn_valid = 1;
    while (beat < SET_BEATS) begin
      @(negedge clk);
      if (chn_taken) begin
        beat++;
        if (beat < SET_BEATS) {chn_hdr, chn_data} = set_mem[index * SET_BEATS + beat];
      end
    end
    chn_valid = 0;
    chn_hdr = 0;
  endtask

  // Hold the sink for STALL_CYCLES and check that exactly four blocks hold slots. Block
  // `first` is at the output, so blocks first + 1 to first + 3 may take the other three slots
  // and block first + 4 must wait at the sample port.
  task automatic stall(input int first, input string name);
    longint stopped;
    int expected;
    int held;
    llr_tready = 0;
    stopped = cycle;
    wait_cycles(STALL_CYCLES);
    expected = (first + SLOTS) * BLOCK_BEATS;
    held = int'(cycle - offered_at[first + SLOTS]);
    $display("slots: %s stall, %0d sample beats taken in %0d cycles, expected %0d", name,
             beats_taken, cycle - stopped, expected);
    $display("slots: block %0d held off for %0d cycles", first + SLOTS, held);
    if (!smp_tvalid || beats_taken % BLOCK_BEATS != 0 || beats_taken / BLOCK_BEATS != first + SLOTS)
      fail($sformatf("%s stall: the sample port took %0d beats, not the %0d of blocks 0 to %0d",
                     name, beats_taken, expected, first + SLOTS - 1));
    if (held < MIN_HELD)
      fail($sformatf("%s stall: block %0d was offered only %0d cycles", name, first + SLOTS, held));
    if (!llr_tvalid) fail($sformatf("%s stall: block %0d is not at the output", name, first));
    llr_tready = 1;
  endtask

  initial begin
    longint released;

    // Load the pool
    shape_mem = '{default: '0};
    $readmemh("tests/cases/link/shape.hex", shape_mem);
    if (shape_mem[0] != POOL_BLOCKS || shape_mem[1] != POOL_SETS || shape_mem[2] != SHAPE_MAGIC)
      fail("tests/cases/link does not hold the expected pool");
    $readmemh("tests/cases/link/samples.hex", sample_mem);
    $readmemh("tests/cases/link/sets.hex", set_mem);
    $readmemh("tests/cases/link/llr_qam16.hex", qam16_mem);

    // Reset both domains
    wait_cycles(24);
    rst_n = 1;
    cfg_rst_n = 1;
    wait_cycles(12);
    $display("slots: out of reset");

    // Send the set and give it time to be ready
    send_set(SET_INDEX);
    wait_cycles(READY_CYCLES);
    $display("slots: set %0d ready at cycle %0d", SET_INDEX, cycle);

    // Stall the sink from the first block on
    sending = 1;
    while (beats_taken == 0) @(negedge clk);
    stall(0, "first");
    released = cycle;

    // Blocks 1 to 3 must already be demapped, since a transform alone takes 512 cycles
    while (blocks_out < SLOTS) begin
      @(negedge clk);
      if (cycle - released > DRAIN_CYCLES)
        fail($sformatf("blocks 0 to 3 did not leave within %0d cycles of the release",
                       DRAIN_CYCLES));
    end
    $display("slots: blocks 0 to 3 left %0d cycles after the release", last_llr[SLOTS - 1] - released);

    // Block 4 takes the slot that block 0 gave up
    while (beats_taken <= SLOTS * BLOCK_BEATS) begin
      @(negedge clk);
      if (cycle - last_llr[0] > RESUME_CYCLES)
        fail($sformatf("block %0d was not taken within %0d cycles of block 0 leaving", SLOTS,
                       RESUME_CYCLES));
    end
    $display("slots: block %0d taken %0d cycles after block 0 left", SLOTS,
             first_beat[SLOTS] - last_llr[0]);

    // Stall again in mid-block, with blocks arriving one every PERIOD cycles
    while (llr_count < SECOND_STALL_BLOCK * LLR_BEATS + SECOND_STALL_BEAT) @(negedge clk);
    stall(SECOND_STALL_BLOCK, "second");

    // Drain every block and check the LLRs
    while (blocks_out < BLOCKS) @(negedge clk);
    wait_cycles(20);
    $display("slots: %0d blocks and %0d LLR beats checked, %0d wrong", blocks_out, llr_count,
             mismatches);
    if (llr_count != BLOCKS * LLR_BEATS) fail("more LLR beats than blocks sent");
    if (mismatches != 0) fail("LLRs differ from the model");
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule

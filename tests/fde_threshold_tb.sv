// Threshold rounding testbench
module fde_threshold_tb;

  localparam int BLOCK_BEATS = 160;
  localparam int SET_BEATS = 129;
  localparam int LLR_BEATS = 128;
  localparam int READY_CYCLES = 2100;
  localparam longint WATCHDOG = 20000;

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
  logic llr_tready = 1;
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

  logic [64:0] sample_mem [BLOCK_BEATS];
  logic [64:0] set_mem [SET_BEATS];
  logic [64:0] llr_mem [LLR_BEATS];
  real period_ns = 1.0;
  longint cycle = 0;
  int llr_count = 0;
  int mismatches = 0;
  bit failed = 0;
  logic chn_taken = 0;
  logic smp_taken = 0;
  string test_name = "threshold";

  task automatic fail(input string reason);
    failed = 1;
    $display("BENCH FAIL %s: %s (cycle %0d)", test_name, reason, cycle);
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

  // Note each transfer at the edge that takes it
  always @(posedge clk) begin
    chn_taken <= chn_valid && chn_ready;
    smp_taken <= smp_tvalid && smp_tready;
  end

  // Check every LLR beat against the model
  always @(posedge clk) begin
    if (llr_tvalid && llr_tready) begin
      if (llr_count >= LLR_BEATS) fail("more LLR beats than one block");
      if ({llr_tlast, llr_tdata} !== llr_mem[llr_count]) begin
        mismatches++;
        if (mismatches <= 4)
          $display("  LLR beat %0d is %h, tlast %b, expected %h", llr_count, llr_tdata, llr_tlast,
                   llr_mem[llr_count]);
      end
      llr_count++;
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Send the channel set, a beat whenever the last one was taken
  task automatic send_set();
    int beat = 0;
    @(negedge clk);
    {chn_hdr, chn_data} = set_mem[0];
    chn_valid = 1;
    while (beat < SET_BEATS) begin
      @(negedge clk);
      if (chn_taken) begin
        beat++;
        if (beat < SET_BEATS) {chn_hdr, chn_data} = set_mem[beat];
      end
    end
    chn_valid = 0;
    chn_hdr = 0;
  endtask

  task automatic send_block();
    int beat = 0;
    @(negedge clk);
    {smp_tlast, smp_tdata} = sample_mem[0];
    smp_tvalid = 1;
    while (beat < BLOCK_BEATS) begin
      @(negedge clk);
      if (smp_taken) begin
        beat++;
        if (beat < BLOCK_BEATS) {smp_tlast, smp_tdata} = sample_mem[beat];
      end
    end
    smp_tvalid = 0;
    smp_tlast = 0;
  endtask

  initial begin
    // Read the case that the test names
    if (!$value$plusargs("test=%s", test_name)) test_name = "threshold";
    $readmemh({"tests/cases/", test_name, "/samples.hex"}, sample_mem);
    $readmemh({"tests/cases/", test_name, "/set.hex"}, set_mem);
    $readmemh({"tests/cases/", test_name, "/llr.hex"}, llr_mem);
    if ($isunknown(llr_mem[LLR_BEATS - 1])) fail("case files missing or short");

    // Reset both domains
    wait_cycles(24);
    rst_n = 1;
    cfg_rst_n = 1;
    wait_cycles(12);
    $display("%s: out of reset", test_name);

    // Send the set for block 0 and give it time to be ready
    send_set();
    $display("%s: set sent at cycle %0d", test_name, cycle);
    wait_cycles(READY_CYCLES);

    // Send block 0 and wait for its LLRs
    send_block();
    $display("%s: block sent at cycle %0d", test_name, cycle);
    while (llr_count < LLR_BEATS) @(negedge clk);
    wait_cycles(20);
    $display("%s: %0d LLR beats checked, %0d wrong", test_name, llr_count, mismatches);
    if (mismatches != 0) fail("LLRs differ from the model");
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule

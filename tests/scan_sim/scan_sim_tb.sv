// Scan shift testbench
`timescale 1ns/1ps
module scan_sim_tb;

  localparam int CHAINS = 24;
  localparam int MARGIN = 64;
  localparam int MAX_CYCLES = 8192;
  localparam real PERIOD_NS = 10.0;

  // Hold the functional inputs at 0 and scan on
  logic          clk = 1'b0;
  logic          cfg_clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          cfg_rst_n = 1'b0;
  logic [63:0]   smp_tdata = '0;
  logic          smp_tvalid = 1'b0;
  logic          smp_tready;
  logic          smp_tlast = 1'b0;
  logic [63:0]   chn_data = '0;
  logic          chn_valid = 1'b0;
  logic          chn_ready;
  logic          chn_hdr = 1'b0;
  logic [63:0]   llr_tdata;
  logic          llr_tvalid;
  logic          llr_tready = 1'b0;
  logic          llr_tlast;
  logic [11:0]   axil_awaddr = '0;
  logic          axil_awvalid = 1'b0;
  logic          axil_awready;
  logic [31:0]   axil_wdata = '0;
  logic [3:0]    axil_wstrb = '0;
  logic          axil_wvalid = 1'b0;
  logic          axil_wready;
  logic [1:0]    axil_bresp;
  logic          axil_bvalid;
  logic          axil_bready = 1'b0;
  logic [11:0]   axil_araddr = '0;
  logic          axil_arvalid = 1'b0;
  logic          axil_arready;
  logic [31:0]   axil_rdata;
  logic [1:0]    axil_rresp;
  logic          axil_rvalid;
  logic          axil_rready = 1'b0;
  logic [127:0]  pt_in_data = '0;
  logic          pt_in_valid = 1'b0;
  logic [127:0]  pt_out_data;
  logic          pt_out_valid;
  logic          scan_en = 1'b1;
  logic [23:0]   scan_in = '0;
  logic [23:0]   scan_out;

  fde dut (.*);

  // Run both clocks from the tester at the shift period, rising edges aligned
  always #(PERIOD_NS / 2) clk = !clk;
  always #(PERIOD_NS / 2) cfg_clk = !cfg_clk;

  string chain_path;
  string line;
  string clock_name;
  string in_name;
  string out_name;
  int seed;
  int file;
  int index;
  int length;
  int parity;
  int chain_length[CHAINS];
  int chain_parity[CHAINS];
  string chain_clock[CHAINS];
  logic [CHAINS-1:0] stimulus[MAX_CYCLES];
  logic [CHAINS-1:0] observed[MAX_CYCLES];
  int longest;
  int cycles;
  int failures;

  // Report whether out[j] equals in[j - delay] ^ inverted for every j from delay on
  function automatic bit follows(int chain, int delay, int inverted, int first, int last);
    for (int cycle = first; cycle <= last; cycle++) begin
      if (observed[cycle + delay][chain] !== (stimulus[cycle][chain] ^ inverted[0])) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Name an inversion parity
  function automatic string inversion(int inverted);
    return inverted ? "inverted" : "not inverted";
  endfunction

  initial begin
    failures = 0;
    if (!$value$plusargs("chains=%s", chain_path)) chain_path = "build/fde/scan_chains.txt";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    for (int chain = 0; chain < CHAINS; chain++) chain_length[chain] = 0;

    // Read the chain list
    $display("scan_sim: reading %s", chain_path);
    file = $fopen(chain_path, "r");
    if (file == 0) begin
      $display("scan_sim: cannot open %s", chain_path);
      $display("SCAN FAIL");
      $finish;
    end
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "chain %d %s %s %s %d %d", index, in_name, out_name, clock_name, length, parity) == 6) begin
        if (index < 0 || index >= CHAINS || in_name != $sformatf("scan_in[%0d]", index)
            || out_name != $sformatf("scan_out[%0d]", index) || length < 1) begin
          $display("scan_sim: bad chain line: %s", line);
          failures++;
        end else begin
          chain_length[index] = length;
          chain_parity[index] = parity;
          chain_clock[index] = clock_name;
        end
      end
    end
    $fclose(file);

    // Check the list covers every scan port
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_length[chain] == 0) begin
        $display("FAIL chain %0d: missing from %s", chain, chain_path);
        failures++;
      end
      if (chain_parity[chain] != chain_length[chain] % 2) begin
        $display("FAIL chain %0d: listed inversion %0d does not follow from %0d SDFH flops", chain,
                 chain_parity[chain], chain_length[chain]);
        failures++;
      end
      if (chain_length[chain] > longest) longest = chain_length[chain];
    end

    // Size the run so that a chain of twice the longest is still measured
    cycles = 2 * longest + MARGIN + 1;
    if (cycles > MAX_CYCLES) begin
      $display("scan_sim: %0d cycles needed, bench holds %0d", cycles, MAX_CYCLES);
      $display("SCAN FAIL");
      $finish;
    end
    $display("scan_sim: %0d chains, longest %0d flops, shifting %0d cycles at %0.1f ns", CHAINS, longest,
             cycles, PERIOD_NS);

    // Draw an independent pattern for every chain
    void'($urandom(seed));
    for (int cycle = 0; cycle < cycles; cycle++) begin
      stimulus[cycle] = CHAINS'({$urandom, $urandom});
    end

    // Shift, driving scan_in and sampling scan_out at the falling edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      observed[cycle] = scan_out;
      scan_in = stimulus[cycle];
      if (cycle % 200 == 0) $display("scan_sim: cycle %0d of %0d", cycle, cycles);
    end
    $display("scan_sim: cycle %0d of %0d", cycles, cycles);

    // Check each chain at its listed length, and measure it
    for (int chain = 0; chain < CHAINS; chain++) begin
      int found_length;
      int found_parity;
      bit listed;
      found_length = -1;
      found_parity = 0;
      listed = chain_length[chain] > 0
               && follows(chain, chain_length[chain], chain_parity[chain], 0, longest + MARGIN - 1);
      for (int delay = 1; delay < cycles - MARGIN && found_length < 0; delay++) begin
        for (int inverted = 0; inverted < 2 && found_length < 0; inverted++) begin
          if (follows(chain, delay, inverted, 0, cycles - 1 - delay)) begin
            found_length = delay;
            found_parity = inverted;
          end
        end
      end
      if (listed) begin
        $display("PASS chain %2d on %-7s %0d flops, %s, %0d pattern bits out", chain, chain_clock[chain],
                 chain_length[chain], inversion(chain_parity[chain]), longest + MARGIN);
      end else begin
        failures++;
        if (found_length < 0) begin
          $display("FAIL chain %2d on %-7s listed %0d flops, %s, but scan_out follows scan_in at no length up to %0d",
                   chain, chain_clock[chain], chain_length[chain], inversion(chain_parity[chain]),
                   cycles - MARGIN - 1);
        end else begin
          $display("FAIL chain %2d on %-7s listed %0d flops, %s, but shifts through %0d, %s", chain,
                   chain_clock[chain], chain_length[chain], inversion(chain_parity[chain]),
                   found_length, inversion(found_parity));
        end
      end
    end

    $display("scan_sim: %0d failures", failures);
    if (failures == 0) $display("SCAN PASS");
    else $display("SCAN FAIL");
    $finish;
  end

endmodule

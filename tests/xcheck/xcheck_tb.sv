// Four-state reset testbench
`timescale 1ns/1ps
module xcheck_tb;

  localparam real PERIOD_NS = 1.0;
  localparam int RESET_CYCLES = 4;
  localparam int RUN_CYCLES = 400;
  localparam int CONTROLS = 13;
  localparam int HANDSHAKES = 9;
  localparam int DATA = 3;

  // Hold every input idle at 0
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
  logic          scan_en = 1'b0;
  logic [23:0]   scan_in = '0;
  logic [23:0]   scan_out;

  fde dut (.*);

  // Drive cfg_clk at half the rate of clk, rising edges aligned
  initial begin
    forever begin
      #(PERIOD_NS / 4);
      clk = 1'b1;
      cfg_clk = !cfg_clk;
      #(PERIOD_NS / 2);
      clk = 1'b0;
      #(PERIOD_NS / 4);
    end
  end

  // Name the outputs
  string control_name[CONTROLS] = '{"smp_tready", "chn_ready", "llr_tvalid", "llr_tlast", "pt_out_valid",
                                    "axil_awready", "axil_wready", "axil_bvalid", "axil_bresp",
                                    "axil_arready", "axil_rvalid", "axil_rresp", "scan_out"};
  string data_name[DATA] = '{"llr_tdata", "axil_rdata", "pt_out_data"};
  string handshake_name[HANDSHAKES] = '{"smp_tready", "chn_ready", "llr_tvalid", "pt_out_valid", "axil_awready",
                                        "axil_wready", "axil_bvalid", "axil_arready", "axil_rvalid"};
  logic [CONTROLS-1:0] control_unknown;
  logic [DATA-1:0] data_unknown;
  logic [HANDSHAKES-1:0] handshake;
  logic [HANDSHAKES-1:0] handshake_core;
  logic [CONTROLS-1:0] control_core;

  assign control_unknown = {$isunknown(scan_out), $isunknown(axil_rresp), $isunknown(axil_rvalid),
                            $isunknown(axil_arready), $isunknown(axil_bresp), $isunknown(axil_bvalid),
                            $isunknown(axil_wready), $isunknown(axil_awready), $isunknown(pt_out_valid),
                            $isunknown(llr_tlast), $isunknown(llr_tvalid), $isunknown(chn_ready),
                            $isunknown(smp_tready)};
  assign data_unknown = {$isunknown(pt_out_data), $isunknown(axil_rdata), $isunknown(llr_tdata)};

  // List the handshakes that stay low in reset, core ones first
  assign handshake = {axil_rvalid, axil_arready, axil_bvalid, axil_wready, axil_awready,
                      pt_out_valid, llr_tvalid, chn_ready, smp_tready};
  assign handshake_core = 9'b000001111;
  assign control_core = 13'b1000000011111;

  int cycle = 0;
  bit core_in_reset = 1'b0;
  bit config_in_reset = 1'b0;
  bit core_released = 1'b0;
  bit config_released = 1'b0;
  int failures = 0;
  int control_first[CONTROLS];
  int control_cycles[CONTROLS];
  int data_first[DATA];
  int data_cycles[DATA];
  int handshake_errors = 0;
  int core_checked = 0;
  int config_checked = 0;

  // Track each domain's reset
  // A domain is in reset from the first edge that samples its reset low to the
  // second edge that samples it high.
  int core_high = 0;
  int config_high = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      core_in_reset <= 1'b1;
      core_high <= 0;
    end else if (core_in_reset) begin
      core_high <= core_high + 1;
      if (core_high == 1) core_in_reset <= 1'b0;
    end
  end

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      config_in_reset <= 1'b1;
      config_high <= 0;
    end else if (config_in_reset) begin
      config_high <= config_high + 1;
      if (config_high == 1) config_in_reset <= 1'b0;
    end
  end

  // Count rising edges of clk
  always @(posedge clk) cycle++;

  // Check every cycle at the falling edge, each output from its own domain's release
  always @(negedge clk) begin
    for (int index = 0; index < HANDSHAKES; index++) begin
      if ((handshake_core[index] ? core_in_reset : config_in_reset) && handshake[index] !== 1'b0) begin
        if (handshake_errors < 10) begin
          $display("xcheck: cycle %0d: %s is %b in reset", cycle, handshake_name[index], handshake[index]);
        end
        handshake_errors++;
      end
    end
    if (core_released) core_checked++;
    if (config_released) config_checked++;
    if (core_released) begin
      for (int index = 0; index < CONTROLS; index++) begin
        if ((control_core[index] || config_released) && control_unknown[index]) begin
          if (control_cycles[index] == 0) begin
            control_first[index] = cycle;
            $display("xcheck: cycle %0d: %s is unknown", cycle, control_name[index]);
          end
          control_cycles[index]++;
        end
      end
      for (int index = 0; index < DATA; index++) begin
        if (data_unknown[index]) begin
          if (data_cycles[index] == 0) data_first[index] = cycle;
          data_cycles[index]++;
        end
      end
    end
  end

  initial begin
    for (int index = 0; index < CONTROLS; index++) control_cycles[index] = 0;
    for (int index = 0; index < DATA; index++) data_cycles[index] = 0;

    // Show that the outputs start unknown
    #(PERIOD_NS / 8);
    $display("xcheck: %0d of %0d control outputs unknown before the first edge", $countones(control_unknown),
             CONTROLS);

    // Hold both resets low for their minimum length, then release
    $display("xcheck: rst_n low for %0d clk cycles, cfg_rst_n low for %0d cfg_clk cycles", RESET_CYCLES,
             RESET_CYCLES);
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        core_released = 1'b1;
        $display("xcheck: cycle %0d: rst_n released", cycle);
      end
      begin
        repeat (RESET_CYCLES) @(posedge cfg_clk);
        @(negedge clk);
        cfg_rst_n = 1'b1;
        config_released = 1'b1;
        $display("xcheck: cycle %0d: cfg_rst_n released", cycle);
      end
    join

    // Run with idle inputs
    for (int step = 0; step < RUN_CYCLES; step += 100) begin
      repeat (100) @(posedge clk);
      $display("xcheck: %0d cycles after release", step + 100);
    end
    @(negedge clk);

    // Report each output
    for (int index = 0; index < CONTROLS; index++) begin
      if (control_cycles[index] > 0) begin
        $display("FAIL %-13s unknown in %0d of %0d cycles, first at cycle %0d", control_name[index],
                 control_cycles[index],
                 control_core[index] ? core_checked : config_checked, control_first[index]);
        failures++;
      end else begin
        $display("PASS %-13s known in all %0d cycles", control_name[index],
                 control_core[index] ? core_checked : config_checked);
      end
    end
    for (int index = 0; index < DATA; index++) begin
      if (data_cycles[index] > 0) begin
        $display("NOTE %-13s unknown in %0d of %0d cycles, first at cycle %0d (data, not judged)",
                 data_name[index], data_cycles[index], core_checked, data_first[index]);
      end else begin
        $display("NOTE %-13s known in every cycle (data, not judged)", data_name[index]);
      end
    end
    if (handshake_errors > 0) begin
      $display("FAIL handshakes    not 0 in %0d checks while their domain was in reset", handshake_errors);
      failures++;
    end else begin
      $display("PASS handshakes    0 in every cycle while their domain was in reset");
    end

    $display("xcheck: %0d failures", failures);
    if (failures == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL");
    $finish;
  end

endmodule

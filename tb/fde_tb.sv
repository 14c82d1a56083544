// Grassland-FDE top-level testbench
module fde_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // Size the vector pool
  localparam int POOL_BLOCKS = 10;
  localparam int POOL_SETS = 4;
  localparam int CHOICES = POOL_SETS + 1;
  localparam int NONE = 0;
  localparam int BLOCK_BEATS = 160;
  localparam int SET_BEATS = 129;
  localparam int QAM16_BEATS = 128;
  localparam int QPSK_BEATS = 64;
  localparam logic [31:0] SHAPE_MAGIC = 32'h4644_4531;

  // Name the pool blocks of each link, the edge and rounding blocks and the edge set
  localparam int QAM16_POOL[5] = '{0, 1, 2, 6, 7};
  localparam int QPSK_POOL[3] = '{3, 4, 5};
  localparam int EDGE_BLOCK = 8;
  localparam int ROUNDING_BLOCK = 9;
  localparam int EDGE_SET = 4;
  localparam int LINK_SETS = 3;

  // Map the registers
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_BLOCK = 12'h00C;
  localparam logic [11:0] ADDR_WEIGHTS = 12'h010;
  localparam logic [11:0] ADDR_CONFIG = 12'h014;
  localparam logic [11:0] ADDR_STARTED = 12'h018;
  localparam logic [31:0] ID_VALUE = 32'h4644_4531;

  // Number the status bits
  localparam int NO_WEIGHTS = 0;
  localparam int SET_LATE = 1;
  localparam int SET_REJECTED = 2;
  localparam int TLAST_EARLY = 3;
  localparam int TLAST_MISSING = 4;
  localparam int CHN_ORPHAN = 5;
  localparam int CHN_CUT = 6;
  localparam logic [31:0] STATUS_ALL = 32'h7f;

  // Number the WEIGHTS bits
  localparam int CURRENT_VALID = 0;
  localparam int PENDING_VALID = 1;
  localparam int UNIT_BUSY = 2;
  localparam int SET_WAITING = 3;
  localparam int CURRENT_HALF = 4;

  // Mark the ignored bits of sample beats and headers
  localparam logic [63:0] SAMPLE_SPARE = 64'hf000_f000_f000_f000;
  localparam logic [63:0] HEADER_SPARE = 64'hf000_0000_0000_0000;

  // Name the LLR sink modes
  localparam int SINK_READY = 0;
  localparam int SINK_HOLD = 1;
  localparam int SINK_RANDOM = 2;

  // Connect the block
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

  // Keep the run state
  string test_name = "";
  bit failed = 0;
  longint cycle = 0;
  longint watchdog = 200000;
  real period_ns = 1.0;
  event tick;
  event cfg_tick;

  task automatic fail(input string reason);
    failed = 1;
    $display("BENCH FAIL %s: %s (cycle %0d)", test_name, reason, cycle);
    $finish;
  endtask

  // Drive both clocks with aligned rising edges. Tests act a quarter period after each rising
  // edge and sources drive on the falling edge, so no input changes on the edge that samples it.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever begin
      #(period_ns / 4.0);
      clk = 1;
      cfg_clk = !cfg_clk;
      #(period_ns / 4.0);
      -> tick;
      if (cfg_clk) -> cfg_tick;
      #(period_ns / 4.0);
      clk = 0;
      #(period_ns / 4.0);
    end
  end

  // Load the vectors

  logic [64:0] sample_mem [POOL_BLOCKS * BLOCK_BEATS];
  logic [64:0] set_mem [POOL_SETS * SET_BEATS];
  logic [64:0] qam16_mem [POOL_BLOCKS * CHOICES * QAM16_BEATS];
  logic [64:0] qpsk_mem [POOL_BLOCKS * CHOICES * QPSK_BEATS];
  logic [31:0] shape_mem [3];

  task automatic load_vectors();
    shape_mem = '{default: '0};
    $readmemh("tests/cases/link/shape.hex", shape_mem);
    if (shape_mem[0] != POOL_BLOCKS || shape_mem[1] != POOL_SETS || shape_mem[2] != SHAPE_MAGIC)
      fail("tests/cases/link does not hold the expected pool (run tests/gen_cases.py)");
    $readmemh("tests/cases/link/samples.hex", sample_mem);
    $readmemh("tests/cases/link/sets.hex", set_mem);
    $readmemh("tests/cases/link/llr_qam16.hex", qam16_mem);
    $readmemh("tests/cases/link/llr_qpsk.hex", qpsk_mem);
  endtask

  function automatic string either(input bit condition, input string yes, input string no);
    return condition ? yes : no;
  endfunction

  function automatic logic [64:0] llr_word(input int pool, input int choice, input bit mod16,
                                           input int beat);
    if (mod16) return qam16_mem[(pool * CHOICES + choice) * QAM16_BEATS + beat];
    return qpsk_mem[(pool * CHOICES + choice) * QPSK_BEATS + beat];
  endfunction

  // Drive the sources and the sink

  typedef struct packed {
    logic [31:0] not_before;
    logic [7:0]  tag;
    logic        last;
    logic [63:0] data;
  } beat_t;

  beat_t smp_queue[$];
  beat_t chn_queue[$];
  beat_t smp_current = '0;
  beat_t chn_current = '0;
  bit smp_gapless = 0;
  bit chn_gapless = 0;

  // Note the handshakes of the last clk edge
  bit smp_taken = 0;
  bit chn_taken = 0;
  bit llr_taken = 0;

  int sink_mode = SINK_READY;
  int sink_percent = 50;
  int smp_gap_percent = 0;
  int chn_gap_percent = 0;

  // Present sample beats, holding each until it is taken
  always @(negedge clk) begin
    if (!smp_tvalid || smp_taken) begin
      smp_gapless = smp_tvalid;
      if (smp_queue.size() != 0 && cycle + 1 >= longint'(smp_queue[0].not_before)
          && $urandom_range(0, 99) >= smp_gap_percent) begin
        smp_current = smp_queue.pop_front();
        smp_tvalid = 1;
        smp_tdata = smp_current.data;
        smp_tlast = smp_current.last;
      end else begin
        smp_tvalid = 0;
        smp_tdata = {$urandom, $urandom};
        smp_tlast = 1'($urandom);
      end
    end
  end

  // Present channel beats, holding each until it is taken
  always @(negedge clk) begin
    if (!chn_valid || chn_taken) begin
      chn_gapless = chn_valid;
      if (chn_queue.size() != 0 && cycle + 1 >= longint'(chn_queue[0].not_before)
          && $urandom_range(0, 99) >= chn_gap_percent) begin
        chn_current = chn_queue.pop_front();
        chn_valid = 1;
        chn_data = chn_current.data;
        chn_hdr = chn_current.last;
      end else begin
        chn_valid = 0;
        chn_data = {$urandom, $urandom};
        chn_hdr = 1'($urandom);
      end
    end
  end

  // Drive the LLR sink, the pass-through and the scan inputs
  always @(negedge clk) begin
    case (sink_mode)
      SINK_READY: llr_tready = 1;
      SINK_HOLD: llr_tready = 0;
      default: llr_tready = $urandom_range(0, 99) < sink_percent;
    endcase
    pt_in_data = {$urandom, $urandom, $urandom, $urandom};
    pt_in_valid = 1'($urandom);
    scan_en = 0;
    scan_in = 24'($urandom);
  end

  // Queue the expected blocks. A block may name a second set that it can use, where a set
  // completes too close to the block's start to say which one applies.

  typedef struct packed {
    logic [15:0] number;
    logic [7:0]  pool;
    logic [7:0]  choice;
    logic [7:0]  other;
    logic        mod16;
  } expect_t;

  localparam logic [7:0] NO_OTHER = 8'hff;

  expect_t expect_queue[$];
  int used_choice [int];
  longint done_cycle [$];
  int blocks_done = 0;
  int blocks_checked = 0;
  int blocks_begun = 0;

  // Watch the core ports

  logic [7:0] rst_seen = 8'hff;
  bit core_held = 0;
  bit core_judged = 0;
  bit core_resetting = 0;
  bit core_held_before = 0;
  int survivor_beats = 0;
  int survivor_pool = 0;

  // Track the sample port
  int smp_index = 0;
  bit smp_dropping = 0;
  longint smp_last_cycle = 0;
  longint smp_block_last_cycle = 0;
  bit smp_taken_before = 0;
  bit smp_alternate_before = 0;
  bit smp_ready_before = 0;
  bit slot_check = 1;
  bit punctual_check = 0;
  int free_slot_wait = 0;
  int smp_beats = 0;

  // Track the channel link
  int chn_index = 0;
  longint chn_last_cycle = 0;
  longint chn_last_bin_cycle = 0;
  longint chn_header_cycle = 0;
  bit chn_taken_before = 0;
  bit chn_exact = 0;
  int chn_beats = 0;

  // Track the LLR port
  int llr_index = 0;
  bit llr_stalled = 0;
  logic [64:0] llr_held = '0;
  bit match_main = 0;
  bit match_other = 0;

  // Model the pass-through stages
  logic [127:0] pt_stage_data = '0;
  logic [127:0] pt_out_model = '0;
  bit pt_stage_valid = 0;
  bit pt_out_valid_model = 0;
  bit pt_core_reset = 0;
  int pt_reset_edges = 0;

  task automatic check_llr_beat();
    expect_t block;
    logic [64:0] want;
    logic [64:0] alternative;
    int beats;
    if (expect_queue.size() == 0)
      fail($sformatf("LLR beat %h with no block expected", llr_tdata));
    block = expect_queue[0];
    beats = block.mod16 ? QAM16_BEATS : QPSK_BEATS;
    if (llr_index == 0) begin
      match_main = 1;
      match_other = block.other != NO_OTHER;
    end
    if (llr_tlast != (llr_index == beats - 1))
      fail($sformatf("block %0d: llr_tlast %0d on beat %0d of %0d", block.number, llr_tlast,
                     llr_index, beats));
    want = llr_word(block.pool, block.choice, block.mod16, llr_index);
    if ({llr_tlast, llr_tdata} != want) match_main = 0;
    if (match_other) begin
      alternative = llr_word(block.pool, block.other, block.mod16, llr_index);
      if ({llr_tlast, llr_tdata} != alternative) match_other = 0;
    end
    if (!match_main && !match_other)
      fail($sformatf("block %0d (pool %0d, weights %0d, %s): beat %0d is %h, expected %h",
                     block.number, block.pool, block.choice, either(block.mod16, "16-QAM", "QPSK"),
                     llr_index, llr_tdata, want[63:0]));
    llr_index++;
    if (llr_index == beats) begin
      if (match_main && match_other)
        fail($sformatf("block %0d: weight choices %0d and %0d give the same LLRs", block.number,
                       block.choice, block.other));
      used_choice[block.number] = match_main ? block.choice : block.other;
      void'(expect_queue.pop_front());
      llr_index = 0;
      blocks_done++;
      blocks_checked++;
      done_cycle.push_back(cycle);
    end
  endtask

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle > watchdog) fail("watchdog expired");

    // Hold the core from the third edge that samples rst_n low, when the two-stage
    // synchronizer has put it in reset, until the synchronizer lets go
    rst_seen = {rst_seen[6:0], rst_n};
    core_held = !rst_seen[2];
    core_resetting = rst_seen[3:0] != 4'hf;

    // Judge the core ports only once rst_n has held the core. Until then every register, and so
    // every output, may start at any value.
    if (core_held) core_judged = 1;
    smp_taken = core_judged && smp_tvalid && smp_tready;
    chn_taken = core_judged && chn_valid && chn_ready;
    llr_taken = core_judged && llr_tvalid && llr_tready;

    // Check that nothing is taken or offered while rst_n holds the core
    if (core_held) begin
      if (smp_tready) fail("smp_tready high while rst_n holds the core");
      if (chn_ready) fail("chn_ready high while rst_n holds the core");
      if (llr_tvalid) fail("llr_tvalid high while rst_n holds the core");
      if (pt_out_valid) fail("pt_out_valid high while rst_n holds the core");
    end

    // Forget every block in flight once the core is held. Note here what the sample source still
    // has of its block, because a test thread that waits out a longer cfg_rst_n looks too late.
    if (core_held && !core_held_before) begin
      survivor_beats = smp_queue.size() + int'(smp_tvalid);
      survivor_pool = smp_tvalid ? smp_current.tag : survivor_beats != 0 ? smp_queue[0].tag : 0;
      expect_queue.delete();
      llr_index = 0;
      smp_index = 0;
      smp_dropping = 0;
      chn_index = 0;
      blocks_begun = 0;
      blocks_done = 0;
    end
    core_held_before = core_held;

    // Check the sample pace, the tready pattern and the slots
    if (smp_taken) begin
      if (smp_taken_before) fail("sample port took beats on consecutive cycles");
      if ((smp_index != 0 || smp_dropping) && smp_gapless && cycle - smp_last_cycle != 2)
        fail($sformatf("sample beat %0d of a block taken %0d cycles after the one before",
                       smp_index, cycle - smp_last_cycle));
      if (smp_index == 0 && !smp_dropping) begin
        if (slot_check && blocks_begun - blocks_done >= 4)
          fail("sample port took a new block while four blocks held every slot");
        if (punctual_check && cycle > longint'(smp_current.not_before) + 2)
          fail($sformatf("a block offered on time waited %0d cycles",
                         cycle - longint'(smp_current.not_before)));
        blocks_begun++;
      end
      smp_last_cycle = cycle;
      smp_beats++;

      // Follow the framing, where an early or missing tlast drops the block
      if (smp_dropping) begin
        if (smp_tlast) smp_dropping = 0;
      end else if (smp_tlast) begin
        if (smp_index != BLOCK_BEATS - 1) blocks_begun--;
        else smp_block_last_cycle = cycle;
        smp_index = 0;
      end else if (smp_index == BLOCK_BEATS - 1) begin
        blocks_begun--;
        smp_index = 0;
        smp_dropping = 1;
      end else begin
        smp_index++;
      end
    end
    if (smp_tvalid && (smp_index != 0 || smp_dropping) && !core_resetting && smp_alternate_before
        && smp_tready == smp_ready_before)
      fail("smp_tready did not alternate within a block");
    smp_alternate_before = core_judged && smp_tvalid && (smp_index != 0 || smp_dropping)
                           && !core_resetting;
    smp_ready_before = smp_tready;
    smp_taken_before = smp_taken;

    // Check that a waiting block takes a free slot
    if (core_judged && slot_check && smp_tvalid && !smp_taken && smp_index == 0 && !smp_dropping
        && rst_seen == 8'hff && blocks_begun - blocks_done < 4)
      free_slot_wait++;
    else
      free_slot_wait = 0;
    if (free_slot_wait > 8) fail("smp_tready stayed low while a slot was free");

    // Check the channel pace and follow the sets as sent
    if (chn_taken) begin
      if (chn_taken_before) fail("channel link took beats on consecutive cycles");
      if (chn_exact && chn_index != 0 && chn_gapless && cycle - chn_last_cycle != 2)
        fail($sformatf("bin beat %0d taken %0d cycles after the one before", chn_index,
                       cycle - chn_last_cycle));
      chn_last_cycle = cycle;
      chn_beats++;
      if (chn_hdr) begin
        chn_index = 1;
        chn_header_cycle = cycle;
      end else if (chn_index != 0) begin
        chn_index++;
        if (chn_index == SET_BEATS) begin
          chn_index = 0;
          chn_last_bin_cycle = cycle;
        end
      end
    end
    chn_taken_before = chn_taken;

    // Check the LLR hold rule and data
    if (llr_stalled && !core_resetting) begin
      if (!llr_tvalid) fail("llr_tvalid fell before llr_tready");
      if ({llr_tlast, llr_tdata} != llr_held) fail("LLR beat changed while llr_tready was low");
    end
    if (llr_taken) check_llr_beat();
    llr_stalled = core_judged && llr_tvalid && !llr_tready && !core_held;
    llr_held = {llr_tlast, llr_tdata};

    // Check pt_out_valid outside reset, and pt_out_data in every cycle once a reset has loaded
    // both stages
    if (core_judged && rst_seen == 8'hff && pt_out_valid != pt_out_valid_model)
      fail($sformatf("pt_out_valid %0d, expected %0d", pt_out_valid, pt_out_valid_model));
    if (pt_reset_edges >= 3 && pt_out_data !== pt_out_model)
      fail($sformatf("pt_out_data %h, expected %h%s", pt_out_data, pt_out_model,
                     either(pt_out_valid_model, "", " held")));

    // Step the stages, which load behind a valid and also on every edge inside the core reset,
    // from the second edge that samples rst_n low to the second that samples it high
    pt_core_reset = !(rst_seen[1] && rst_seen[2]);
    if (pt_core_reset && pt_reset_edges < 3) pt_reset_edges++;
    if (pt_core_reset || pt_stage_valid) pt_out_model = pt_stage_data;
    if (pt_core_reset || pt_in_valid) pt_stage_data = pt_in_data;
    pt_out_valid_model = pt_stage_valid && !pt_core_reset;
    pt_stage_valid = pt_in_valid && !pt_core_reset;
  end

  // Drive and watch AXI4-Lite

  logic [7:0] cfg_seen = 8'hff;
  bit cfg_held = 0;
  bit cfg_judged = 0;
  bit cfg_resetting = 0;
  bit aw_taken = 0;
  bit w_taken = 0;
  bit b_taken = 0;
  bit ar_taken = 0;
  bit r_taken = 0;
  bit b_offered = 0;
  bit r_offered = 0;
  logic [31:0] r_data_seen = '0;
  int aw_count = 0;
  int w_count = 0;
  int b_count = 0;
  int ar_count = 0;
  int r_count = 0;
  bit b_stalled = 0;
  bit r_stalled = 0;
  logic [1:0] b_held = '0;
  logic [33:0] r_held = '0;
  bit axil_busy = 0;

  // Hold the registers from the third cfg_clk edge that samples cfg_rst_n low
  always @(posedge cfg_clk) begin
    cfg_seen = {cfg_seen[6:0], cfg_rst_n};
    cfg_held = !cfg_seen[2];
    cfg_resetting = cfg_seen[3:0] != 4'hf;

    // Judge the slave only once cfg_rst_n has held the registers, which start at any value
    if (cfg_held) cfg_judged = 1;
    aw_taken = cfg_judged && axil_awvalid && axil_awready;
    w_taken = cfg_judged && axil_wvalid && axil_wready;
    b_taken = cfg_judged && axil_bvalid && axil_bready;
    ar_taken = cfg_judged && axil_arvalid && axil_arready;
    r_taken = cfg_judged && axil_rvalid && axil_rready;
    b_offered = cfg_judged && axil_bvalid;
    r_offered = cfg_judged && axil_rvalid;
    if (r_taken) r_data_seen = axil_rdata;

    if (cfg_held) begin
      // Check that the slave is quiet while cfg_rst_n holds it
      if (axil_awready || axil_wready || axil_arready)
        fail("AXI4-Lite ready high while cfg_rst_n holds the registers");
      if (axil_bvalid || axil_rvalid)
        fail("AXI4-Lite response offered while cfg_rst_n holds the registers");
      aw_count = 0;
      w_count = 0;
      b_count = 0;
      ar_count = 0;
      r_count = 0;
      b_stalled = 0;
      r_stalled = 0;
    end else if (cfg_judged) begin
      // Check that responses are held, OKAY, and only for requests
      if (b_stalled && !cfg_resetting && (!axil_bvalid || axil_bresp != b_held))
        fail("write response changed before axil_bready");
      if (r_stalled && !cfg_resetting && (!axil_rvalid || {axil_rresp, axil_rdata} != r_held))
        fail("read data changed before axil_rready");
      if (axil_bvalid && axil_bresp != 2'b00) fail($sformatf("bresp %0d", axil_bresp));
      if (axil_rvalid && axil_rresp != 2'b00) fail($sformatf("rresp %0d", axil_rresp));
      if (axil_bvalid && (b_count >= aw_count || b_count >= w_count))
        fail("write response with no write taken");
      if (axil_rvalid && r_count >= ar_count) fail("read data with no read taken");
      aw_count += int'(aw_taken);
      w_count += int'(w_taken);
      b_count += int'(b_taken);
      ar_count += int'(ar_taken);
      r_count += int'(r_taken);
      b_stalled = axil_bvalid && !axil_bready;
      r_stalled = axil_rvalid && !axil_rready;
      b_held = axil_bresp;
      r_held = {axil_rresp, axil_rdata};
    end
  end

  // Share the master between threads, one transfer at a time
  task automatic axil_acquire();
    while (axil_busy) @(cfg_tick);
    axil_busy = 1;
  endtask

  task automatic axil_release();
    axil_busy = 0;
  endtask

  // Write with delays counted in cfg_clk cycles, leaving done low when cfg_rst_n cuts it short
  task automatic axil_write_timed(input logic [11:0] address, input logic [31:0] data,
                                  input int aw_wait, input int w_wait, input int b_wait,
                                  output bit done);
    int step = 0;
    bit aw_done = 0;
    bit w_done = 0;
    int b_seen = -1;
    axil_acquire();
    done = 0;
    axil_awaddr = address;
    axil_wdata = data;
    axil_wstrb = 4'hf;
    forever begin
      if (!cfg_rst_n) break;
      axil_awvalid = !aw_done && step >= aw_wait;
      axil_wvalid = !w_done && step >= w_wait;
      axil_bready = b_wait == 0 || (b_seen >= 0 && step - b_seen >= b_wait);
      @(cfg_tick);
      step++;
      if (!cfg_rst_n) break;
      if (aw_taken && axil_awvalid) aw_done = 1;
      if (w_taken && axil_wvalid) w_done = 1;
      if (b_taken) begin
        done = 1;
        break;
      end
      if (b_offered && b_seen < 0) b_seen = step;
      if (step > 400) fail($sformatf("no write response for address %h", address));
    end
    axil_awvalid = 0;
    axil_wvalid = 0;
    axil_bready = 0;
    axil_release();
  endtask

  // Read with rready delayed, leaving done low when cfg_rst_n cuts it short
  task automatic axil_read_timed(input logic [11:0] address, input int r_wait,
                                 output logic [31:0] data, output bit done);
    int step = 0;
    bit ar_done = 0;
    int r_seen = -1;
    axil_acquire();
    done = 0;
    data = '0;
    axil_araddr = address;
    forever begin
      if (!cfg_rst_n) break;
      axil_arvalid = !ar_done;
      axil_rready = r_wait == 0 || (r_seen >= 0 && step - r_seen >= r_wait);
      @(cfg_tick);
      step++;
      if (!cfg_rst_n) break;
      if (ar_taken && axil_arvalid) ar_done = 1;
      if (r_taken) begin
        data = r_data_seen;
        done = 1;
        break;
      end
      if (r_offered && r_seen < 0) r_seen = step;
      if (step > 400) fail($sformatf("no read data for address %h", address));
    end
    axil_arvalid = 0;
    axil_rready = 0;
    axil_release();
  endtask

  // Write and read together, every channel valid on the same edge
  task automatic axil_write_read(input logic [11:0] write_address, input logic [31:0] data,
                                 input logic [11:0] read_address, output logic [31:0] read_data);
    bit aw_done = 0;
    bit w_done = 0;
    bit b_done = 0;
    bit ar_done = 0;
    bit r_done = 0;
    int step = 0;
    axil_acquire();
    axil_awaddr = write_address;
    axil_wdata = data;
    axil_wstrb = 4'hf;
    axil_araddr = read_address;
    axil_bready = 1;
    axil_rready = 1;
    while (!(b_done && r_done)) begin
      axil_awvalid = !aw_done;
      axil_wvalid = !w_done;
      axil_arvalid = !ar_done;
      @(cfg_tick);
      step++;
      if (aw_taken && axil_awvalid) aw_done = 1;
      if (w_taken && axil_wvalid) w_done = 1;
      if (ar_taken && axil_arvalid) ar_done = 1;
      if (b_taken) b_done = 1;
      if (r_taken) begin
        read_data = r_data_seen;
        r_done = 1;
      end
      if (step > 400) fail("no response to a write and read together");
    end
    axil_awvalid = 0;
    axil_wvalid = 0;
    axil_arvalid = 0;
    axil_bready = 0;
    axil_rready = 0;
    axil_release();
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    bit done;
    axil_write_timed(address, data, 0, 0, 0, done);
    if (!done) fail($sformatf("write to %h cut short", address));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit done;
    axil_read_timed(address, 0, data, done);
    if (!done) fail($sformatf("read of %h cut short", address));
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] mask,
                            input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data,
                     value, mask));
  endtask

  // Queue traffic

  int next_block = 0;
  int weight_cycles = 4;
  int ready_cycles = 1074;
  int lead = 4;
  bit mod_plan [int];

  task automatic wait_cycles(input int count);
    repeat (count) @(tick);
  endtask

  function automatic logic [63:0] spare_bits(input logic [63:0] mask);
    return {$urandom, $urandom} & mask;
  endfunction

  // Queue one block of the pool, numbered and expected
  task automatic send_block(input int pool, input int choice, input bit mod16,
                            input longint not_before = 0);
    for (int beat = 0; beat < BLOCK_BEATS; beat++) begin
      logic [64:0] word;
      word = sample_mem[pool * BLOCK_BEATS + beat];
      smp_queue.push_back('{not_before: beat == 0 ? 32'(not_before) : 32'd0, tag: 8'(pool),
                            last: word[64], data: word[63:0] | spare_bits(SAMPLE_SPARE)});
    end
    expect_queue.push_back('{number: 16'(next_block), pool: 8'(pool), choice: 8'(choice),
                             other: NO_OTHER, mod16: mod16});
    mod_plan[next_block] = mod16;
    next_block++;
  endtask

  // Queue a malformed block with tlast on beat last_beat, or with none when last_beat is negative
  task automatic send_malformed(input int pool, input int beats, input int last_beat,
                                input longint not_before = 0);
    for (int beat = 0; beat < beats; beat++) begin
      logic [64:0] word;
      word = sample_mem[pool * BLOCK_BEATS + beat % BLOCK_BEATS];
      smp_queue.push_back('{not_before: beat == 0 ? 32'(not_before) : 32'd0, tag: 8'(pool),
                            last: beat == last_beat, data: word[63:0]});
    end
  endtask

  // Queue a channel set of the pool with its target, cut short after bin_beats bin beats
  task automatic send_set(input int choice, input int target, input int bin_beats = 128,
                          input longint not_before = 0);
    logic [64:0] header;
    header = set_mem[(choice - 1) * SET_BEATS];
    header[47:32] = 16'(target);
    chn_queue.push_back('{not_before: 32'(not_before), tag: 8'(choice), last: 1'b1,
                          data: header[63:0] | spare_bits(HEADER_SPARE)});
    for (int beat = 1; beat <= bin_beats; beat++)
      chn_queue.push_back('{not_before: 32'd0, tag: 8'(choice), last: 1'b0,
                            data: set_mem[(choice - 1) * SET_BEATS + beat][63:0]});
  endtask

  task automatic send_orphans(input int count);
    repeat (count)
      chn_queue.push_back('{not_before: 32'd0, tag: 8'd0, last: 1'b0, data: {$urandom, $urandom}});
  endtask

  task automatic set_expected(input int number, input int choice, input int other = NO_OTHER);
    foreach (expect_queue[i])
      if (expect_queue[i].number == 16'(number)) begin
        expect_t block;
        block = expect_queue[i];
        block.choice = 8'(choice);
        block.other = 8'(other);
        expect_queue[i] = block;
        return;
      end
    fail($sformatf("block %0d is no longer waiting for its LLRs", number));
  endtask

  task automatic set_expected_mod(input int number, input bit mod16);
    foreach (expect_queue[i])
      if (expect_queue[i].number == 16'(number)) begin
        expect_t block;
        block = expect_queue[i];
        block.mod16 = mod16;
        expect_queue[i] = block;
        mod_plan[number] = mod16;
        return;
      end
    fail($sformatf("block %0d is no longer waiting for its LLRs", number));
  endtask

  task automatic wait_sent(input int limit = 50000);
    longint start = cycle;
    while (smp_queue.size() != 0 || smp_tvalid || chn_queue.size() != 0 || chn_valid) begin
      @(tick);
      if (cycle - start > limit) fail("sources did not drain");
    end
  endtask

  task automatic wait_channel_sent(input int limit = 20000);
    longint start = cycle;
    while (chn_queue.size() != 0 || chn_valid) begin
      @(tick);
      if (cycle - start > limit) fail("channel link did not take the queued beats");
    end
  endtask

  task automatic wait_idle(input int limit = 100000);
    longint start = cycle;
    wait_sent(limit);
    while (expect_queue.size() != 0) begin
      @(tick);
      if (cycle - start > limit)
        fail($sformatf("%0d blocks expected but no LLRs came", expect_queue.size()));
    end
  endtask

  task automatic wait_done(input int count, input int limit = 100000);
    longint start = cycle;
    while (blocks_done < count) begin
      @(tick);
      if (cycle - start > limit) fail($sformatf("only %0d of %0d blocks came out", blocks_done, count));
    end
  endtask

  // Poll STARTED until block number has started
  task automatic wait_started(input int number, input int limit = 60000);
    logic [31:0] data;
    longint start = cycle;
    forever begin
      reg_read(ADDR_STARTED, data);
      if (data[16]) begin
        if (data[15:0] == 16'(number)) return;
        if (16'(data[15:0] - 16'(number)) < 16'd1000)
          fail($sformatf("waiting for block %0d to start, STARTED is already %0d", number,
                         data[15:0]));
      end
      if (cycle - start > limit) fail($sformatf("block %0d never started", number));
    end
  endtask

  // Write CTRL between block starts so that every block gets its planned modulation
  task automatic follow_modulation(input int first, input int last);
    logic [31:0] data;
    for (int number = first + 1; number <= last; number++) begin
      if (mod_plan[number] != mod_plan[number - 1]) begin
        wait_started(number - 1);
        reg_write(ADDR_CTRL, {31'd0, mod_plan[number]});
        reg_read(ADDR_STARTED, data);
        if (data[15:0] != 16'(number - 1))
          fail($sformatf("CTRL write for block %0d landed after the block started", number));
      end
    end
  endtask

  // Apply resets

  // Empty the sources, as a source that is reset with the block would
  task automatic reset_sources();
    smp_queue.delete();
    chn_queue.delete();
    smp_tvalid = 0;
    chn_valid = 0;
  endtask

  // Keep only the rest of the block and set in flight, as a source that runs on would
  task automatic trim_sources();
    int keep;
    keep = 0;
    if (!(smp_tvalid && smp_current.last)) begin
      while (keep < smp_queue.size() && !smp_queue[keep].last) keep++;
      keep++;
    end
    while (smp_queue.size() > keep) void'(smp_queue.pop_back());
    if (chn_index == 0) begin
      chn_queue.delete();
      chn_valid = 0;
    end else begin
      keep = 0;
      while (keep < chn_queue.size() && !chn_queue[keep].last) keep++;
      while (chn_queue.size() > keep) void'(chn_queue.pop_back());
    end
  endtask

  // Hold rst_n low for length clk edges
  task automatic core_reset(input int length);
    rst_n = 0;
    wait_cycles(length);
    rst_n = 1;
  endtask

  // Hold cfg_rst_n low for length cfg_clk edges
  task automatic cfg_reset(input int length);
    @(cfg_tick);
    cfg_rst_n = 0;
    repeat (length) @(cfg_tick);
    cfg_rst_n = 1;
  endtask

  // Check the state that a core reset leaves
  task automatic check_core_cleared(input string what);
    expect_reg(ADDR_STATUS, STATUS_ALL, 0, {what, ": STATUS after rst_n"});
    expect_reg(ADDR_WEIGHTS, 32'h3, 0, {what, ": WEIGHTS after rst_n"});
    expect_reg(ADDR_STARTED, 32'h1_0000, 0, {what, ": STARTED after rst_n"});
  endtask

  // Start every run

  task automatic start_up();
    logic [31:0] data;
    rst_n = 0;
    cfg_rst_n = 0;
    wait_cycles(24);
    rst_n = 1;
    @(cfg_tick);
    cfg_rst_n = 1;
    wait_cycles(12);
    next_block = 0;
    expect_reg(ADDR_ID, 32'hffff_ffff, ID_VALUE, "ID");
    reg_read(ADDR_CONFIG, data);
    weight_cycles = data[3:0];
    if (weight_cycles < 1 || weight_cycles > 8) fail($sformatf("WEIGHT_CYCLES is %0d", weight_cycles));
    ready_cycles = 256 * weight_cycles + 50;

    // Give a set's target enough blocks of lead that the set is ready in time, with blocks
    // starting about every 500 cycles at full input rate
    lead = (ready_cycles + 2 * SET_BEATS + 300) / 500 + 1;
    expect_reg(ADDR_CTRL, 32'h1, 1, "CTRL after reset");
    expect_reg(ADDR_STATUS, STATUS_ALL, 0, "STATUS after reset");
    expect_reg(ADDR_BLOCK, 32'hffff, 0, "BLOCK after reset");
    expect_reg(ADDR_WEIGHTS, 32'hf, 0, "WEIGHTS after reset");
    expect_reg(ADDR_STARTED, 32'h1_ffff, 0, "STARTED after reset");
    $display("%s: out of reset, WEIGHT_CYCLES %0d, sets lead blocks by %0d", test_name,
             weight_cycles, lead);
  endtask

  function automatic int qam16_pool(input int index);
    return QAM16_POOL[index % 5];
  endfunction

  function automatic int qpsk_pool(input int index);
    return QPSK_POOL[index % 3];
  endfunction

  // Mix the edge and rounding blocks among the 16-QAM link blocks
  function automatic int edge_pool(input int index);
    if (index % 6 == 2) return ROUNDING_BLOCK;
    return index % 6 == 5 ? EDGE_BLOCK : QAM16_POOL[index % 5];
  endfunction

  // Check sets and status

  int current_choice = NONE;
  longint tlast_cycles [$];

  // Record the cycle of every accepted smp_tlast
  always @(posedge clk)
    if (core_judged && smp_tvalid && smp_tready && smp_tlast) tlast_cycles.push_back(cycle);

  task automatic expect_status(input logic [31:0] value, input string what);
    expect_reg(ADDR_STATUS, STATUS_ALL, value, what);
  endtask

  task automatic clear_status();
    reg_write(ADDR_STATUS, STATUS_ALL);
    expect_status(0, "STATUS after clearing every bit");
  endtask

  // Poll WEIGHTS until the weight unit reports busy
  task automatic wait_busy(input string what);
    logic [31:0] data;
    for (int poll = 0; poll < 4; poll++) begin
      reg_read(ADDR_WEIGHTS, data);
      if (data[UNIT_BUSY]) return;
    end
    fail($sformatf("%s: weight unit not busy (WEIGHTS %h)", what, data));
  endtask

  // Poll WEIGHTS until a complete pending set for target stands and the unit is idle
  task automatic wait_set_ready(input int target, output longint seen, output longint earlier,
                                input int limit = 20000, input int shown = -1);
    logic [31:0] data;
    longint start = cycle;
    earlier = cycle;
    forever begin
      reg_read(ADDR_WEIGHTS, data);
      if (data[PENDING_VALID] && !data[UNIT_BUSY] && !data[SET_WAITING]
          && (data[31:16] == 16'(target) || shown >= 0 && data[31:16] == 16'(shown))) begin
        seen = cycle;
        return;
      end
      earlier = cycle;
      if (cycle - start > limit)
        fail($sformatf("set for block %0d never became ready (WEIGHTS %h)", target, data));
    end
  endtask

  task automatic load_set(input int choice, input int target, input int shown = -1);
    longint seen;
    longint earlier;
    send_set(choice, target);
    wait_channel_sent();
    wait_cycles(8);
    wait_set_ready(target, seen, earlier, 20000, shown);
    $display("  set %0d for block %0d ready by %0d cycles after its last bin", choice,
             target & 32'hffff, seen - chn_last_bin_cycle);
  endtask

  // Expect the rest that a running source sends after a core reset
  task automatic expect_survivor(input bit mod16, output bit partial, output bit complete);
    if (survivor_beats > BLOCK_BEATS)
      fail($sformatf("%0d beats of one block follow the reset", survivor_beats));
    partial = survivor_beats != 0 && survivor_beats < BLOCK_BEATS;
    complete = survivor_beats == BLOCK_BEATS;
    if (partial) $display("  a partial block of %0d beats follows the reset", survivor_beats);
    if (complete) begin
      $display("  a whole block follows the reset");
      expect_queue.push_back('{number: 16'(next_block), pool: 8'(survivor_pool),
                               choice: 8'(NONE), other: NO_OTHER, mod16: mod16});
      next_block++;
    end
  endtask

  task automatic core_reset_traffic(input int length, input bit run_on);
    if (run_on) trim_sources();
    else reset_sources();
    core_reset(length);
  endtask

  // Wait until a block and a set are both half through
  task automatic wait_mid_traffic(input int limit = 5000);
    longint start = cycle;
    while (!(smp_index > 20 && smp_index < 140 && chn_index > 10 && chn_index < 110)) begin
      @(tick);
      if (cycle - start > limit) fail("traffic never reached the middle of a block and a set");
    end
  endtask

  // Run the sustained workload

  task automatic run_workload();
    localparam logic [9:0] MIXED = 10'b01_0110_1001;
    longint steady;
    longint interval;
    longint latency;
    longint start;
    int first;
    start_up();
    load_set(1, 0);

    // Send 16-QAM at full input rate
    $display("workload: 12 16-QAM blocks at full input rate");
    for (int index = 0; index < 12; index++) send_block(qam16_pool(index), 1, 1);
    wait_idle();
    steady = 0;
    for (int index = 4; index < 12; index++) begin
      interval = done_cycle[index] - done_cycle[index - 1];
      if (interval > steady) steady = interval;
    end
    $display("  16-QAM blocks leave %0d cycles apart", steady);

    // Send QPSK at full input rate
    first = next_block;
    $display("workload: set 2 and 8 QPSK blocks at full input rate");
    load_set(2, first);
    reg_write(ADDR_CTRL, 0);
    for (int index = 0; index < 8; index++) send_block(qpsk_pool(index), 2, 0);
    wait_idle();
    for (int index = first + 4; index < first + 8; index++) begin
      interval = done_cycle[index] - done_cycle[index - 1];
      if (interval > steady) steady = interval;
    end
    $display("FIGURE block_cycles %0d", steady);

    // Mix modulations at full input rate
    first = next_block;
    $display("workload: 10 blocks of mixed modulation at full input rate");
    reg_write(ADDR_CTRL, 1);
    for (int index = 0; index < 10; index++)
      send_block(MIXED[index] ? qam16_pool(index) : qpsk_pool(index), 2, MIXED[index]);
    fork
      follow_modulation(first, first + 9);
      wait_idle();
    join

    // Send one block every 600 cycles with a set change
    first = next_block;
    $display("workload: 12 blocks at one every 600 cycles, set 3 from block %0d", first + lead);
    reg_write(ADDR_CTRL, 1);
    punctual_check = 1;
    start = cycle + 40;
    send_set(3, first + lead, 128, start);
    for (int index = 0; index < 12; index++)
      send_block(MIXED[index % 10] ? qam16_pool(index) : qpsk_pool(index), index < lead ? 2 : 3,
                 MIXED[index % 10], start + 600 * index);
    fork
      follow_modulation(first, first + 11);
      wait_idle();
    join
    punctual_check = 0;

    // Time an isolated 16-QAM block
    $display("workload: one 16-QAM block alone");
    reg_write(ADDR_CTRL, 1);
    send_block(qam16_pool(0), 3, 1);
    wait_idle();
    latency = done_cycle[done_cycle.size() - 1] - smp_block_last_cycle;
    $display("FIGURE latency_cycles %0d", latency);
    expect_status(0, "STATUS after the workload");
    expect_reg(ADDR_BLOCK, 32'hffff, next_block, "BLOCK after the workload");
  endtask

  // Hold valid on both input ports

  task automatic run_backtoback();
    logic [31:0] started;
    logic [31:0] weights;
    int total;
    start_up();
    chn_exact = 1;
    $display("backtoback: set 1 with chn_valid held");
    load_set(1, 0);
    if (chn_last_bin_cycle - chn_header_cycle != 2 * (SET_BEATS - 1))
      fail($sformatf("set took %0d cycles", chn_last_bin_cycle - chn_header_cycle));

    // Send blocks and two sets with valid held throughout
    total = 3 * lead;
    $display("backtoback: %0d 16-QAM blocks with smp_tvalid held, sets 2 and 4 with chn_valid held",
             total);
    send_set(2, lead);
    send_set(EDGE_SET, 2 * lead);
    for (int index = 0; index < total; index++)
      send_block(edge_pool(index), index < lead ? 1 : index < 2 * lead ? 2 : EDGE_SET, 1);

    // Check that set 4 waits in u_chan behind set 2
    wait_channel_sent();
    wait_cycles(8);
    reg_read(ADDR_WEIGHTS, weights);
    reg_read(ADDR_STARTED, started);
    if (started[16] && started[15:0] >= 16'(lead))
      fail("block that takes set 2 started before set 4 was on the link");
    if (!weights[SET_WAITING] || !weights[PENDING_VALID] || weights[31:16] != 16'(lead))
      fail($sformatf("WEIGHTS %h while set 4 waits behind set 2", weights));
    $display("  set 4 waits in u_chan while set 2 is pending for block %0d", lead);
    wait_idle();
    if (smp_beats != total * BLOCK_BEATS) fail($sformatf("%0d sample beats taken", smp_beats));
    if (chn_beats != 3 * SET_BEATS) fail($sformatf("%0d channel beats taken", chn_beats));
    $display("backtoback: %0d sample and %0d channel beats taken one every two cycles", smp_beats,
             chn_beats);
    expect_status(0, "STATUS after the burst");
  endtask

  // Reset the core alone

  task automatic run_reset_core();
    longint start;
    int begun;
    int orphan_beats;
    int first;
    bit partial;
    bit complete;
    logic [31:0] status;
    start_up();
    load_set(1, 0);
    reg_write(ADDR_CTRL, 0);
    send_malformed(0, 5, 4);
    wait_sent();
    wait_cycles(10);
    expect_status(1 << TLAST_EARLY, "STATUS before the reset");

    // Reset with blocks, a set and LLRs in flight, the sources reset too
    $display("reset_core: rst_n with blocks, a set and LLRs in flight, sources reset along");
    sink_mode = SINK_RANDOM;
    sink_percent = 30;
    for (int index = 0; index < 8; index++) send_block(qpsk_pool(index), 1, 0);
    wait_done(2);
    send_set(2, 6);
    start = cycle;
    while (chn_index < 40) begin
      @(tick);
      if (cycle - start > 3000) fail("set 2 never went out");
    end
    $display("  rst_n at sample beat %0d, bin beat %0d, %0d blocks held, llr_tvalid %0d",
             smp_index, chn_index, blocks_begun - blocks_done, llr_tvalid);
    core_reset_traffic(6, 0);

    // Offer a block, a header and a ready sink in the first cycle after the reset
    next_block = 0;
    sink_mode = SINK_READY;
    send_block(qpsk_pool(1), NONE, 0);
    send_set(3, lead);
    wait_cycles(4);
    check_core_cleared("rst_n alone");
    expect_reg(ADDR_CTRL, 32'h1, 0, "CTRL kept through rst_n");
    start = cycle + 400;
    for (int index = 1; index <= lead + 1; index++)
      send_block(qpsk_pool(index), index < lead ? NONE : 3, 0, start + 641 * index);
    wait_idle();
    expect_status(1 << NO_WEIGHTS, "STATUS after blocks with no weights");
    expect_reg(ADDR_BLOCK, 32'hffff, next_block, "BLOCK after the reset");
    clear_status();

    // Reset with the sources running on
    $display("reset_core: rst_n with the sources running on through it");
    reg_write(ADDR_CTRL, 1);
    for (int index = 0; index < 6; index++) send_block(qam16_pool(index), 3, 1);
    send_set(1, next_block + 8);
    wait_mid_traffic();
    $display("  rst_n at sample beat %0d, bin beat %0d", smp_index, chn_index);
    core_reset_traffic(5, 1);
    next_block = 0;
    orphan_beats = chn_queue.size() + int'(chn_valid);
    expect_survivor(1, partial, complete);
    wait_idle();
    wait_cycles(20);
    status = 0;
    if (partial) status[TLAST_EARLY] = 1;
    if (complete) status[NO_WEIGHTS] = 1;
    if (orphan_beats != 0) status[CHN_ORPHAN] = 1;
    expect_status(status, "STATUS after the sources ran on through rst_n");
    clear_status();
    load_set(2, next_block);
    send_block(qam16_pool(3), 2, 1);
    wait_idle();

    // Reset while the sink holds four blocks
    $display("reset_core: rst_n while the LLR sink holds four blocks");
    sink_mode = SINK_HOLD;
    begun = blocks_begun;
    first = next_block;
    for (int index = 0; index < 6; index++) send_block(qam16_pool(index), 2, 1);
    start = cycle;
    while (blocks_begun - begun < 4) begin
      @(tick);
      if (cycle - start > 5000) fail("four blocks never went in");
    end
    wait_cycles(2500);
    expect_reg(ADDR_STARTED, 32'h1_ffff, 32'h1_0000 | 32'(first + 3),
               "STARTED with four blocks held");
    core_reset_traffic(4, 0);
    next_block = 0;
    sink_mode = SINK_READY;
    wait_cycles(4);
    check_core_cleared("rst_n with the sink held");
    wait_cycles(1500);
    load_set(3, 0);
    send_block(qam16_pool(2), 3, 1);
    wait_idle();
    expect_status(0, "STATUS at the end");
  endtask

  // Reset the registers alone

  task automatic run_reset_cfg();
    logic [31:0] data;
    logic [31:0] ctrl;
    bit done;
    longint start;
    start_up();
    load_set(2, 0);
    reg_write(ADDR_CTRL, 0);
    sink_mode = SINK_RANDOM;
    sink_percent = 60;

    // Reset between block starts with a read waiting for rready
    $display("reset_cfg: cfg_rst_n after block 2 starts, with a read held by rready");
    start = cycle + 20;
    send_block(qpsk_pool(0), 2, 0, start);
    send_block(qpsk_pool(1), 2, 0, start + 641);
    send_malformed(0, 3, 2, start + 641 + 340);
    for (int index = 2; index < 6; index++) send_block(qpsk_pool(index), 2, 0, start + 641 * index);
    wait_started(2);
    expect_status(1 << TLAST_EARLY, "STATUS before cfg_rst_n");
    fork
      begin
        axil_read_timed(ADDR_ID, 40, data, done);
        if (done) fail("a read finished through cfg_rst_n");
      end
      begin
        repeat (6) @(cfg_tick);
        cfg_rst_n = 0;
        repeat (5) @(cfg_tick);
        cfg_rst_n = 1;
        axil_write_read(ADDR_STATUS, 32'h0, ADDR_CTRL, ctrl);
        if (ctrl[0] != 1) fail("CTRL read in the first cycle after cfg_rst_n is not 1");
      end
    join
    expect_status(1 << TLAST_EARLY, "sticky STATUS through cfg_rst_n");
    expect_reg(ADDR_STARTED, 32'h1_ffff, 32'h1_0002, "STARTED after cfg_rst_n");
    expect_reg(ADDR_BLOCK, 32'hffff, 3, "BLOCK after cfg_rst_n");
    expect_reg(ADDR_WEIGHTS, 32'h1, 1, "WEIGHTS after cfg_rst_n");
    for (int number = 3; number < 6; number++) set_expected_mod(number, 1);
    wait_idle();
    $display("  blocks 0 to 2 left as QPSK and blocks 3 to 5 as 16-QAM");

    // Reset with a write response held by bready
    $display("reset_cfg: cfg_rst_n with a CTRL write held by bready");
    fork
      begin
        axil_write_timed(ADDR_CTRL, 0, 0, 0, 40, done);
        if (done) fail("a write finished through cfg_rst_n");
      end
      begin
        repeat (5) @(cfg_tick);
        cfg_rst_n = 0;
        repeat (4) @(cfg_tick);
        cfg_rst_n = 1;
      end
    join
    expect_reg(ADDR_CTRL, 32'h1, 1, "CTRL after cfg_rst_n cut its write");

    // Reset between an address and its data, then write in the first cycle
    $display("reset_cfg: cfg_rst_n between a write address and its data");
    fork
      begin
        axil_write_timed(ADDR_CTRL, 0, 0, 60, 0, done);
        if (done) fail("a write finished through cfg_rst_n");
      end
      begin
        repeat (6) @(cfg_tick);
        cfg_rst_n = 0;
        repeat (4) @(cfg_tick);
        cfg_rst_n = 1;
        axil_write_timed(12'h020, 32'h0, 0, 0, 0, done);
        if (!done) fail("write in the first cycle after cfg_rst_n failed");
      end
    join
    expect_reg(ADDR_CTRL, 32'h1, 1, "CTRL after a write address cut by cfg_rst_n");
    $display("reset_cfg: cfg_rst_n between write data and its address");
    fork
      begin
        axil_write_timed(12'h020, 0, 60, 0, 0, done);
        if (done) fail("a write finished through cfg_rst_n");
      end
      begin
        repeat (6) @(cfg_tick);
        cfg_rst_n = 0;
        repeat (4) @(cfg_tick);
        cfg_rst_n = 1;
        axil_write_timed(ADDR_CTRL, 32'h0, 0, 0, 0, done);
        if (!done) fail("write in the first cycle after cfg_rst_n failed");
      end
    join
    expect_reg(ADDR_CTRL, 32'h1, 0, "CTRL after write data cut by cfg_rst_n");
    reg_write(ADDR_CTRL, 1);

    // Apply minimum resets while blocks flow
    $display("reset_cfg: cfg_rst_n at its minimum length while blocks flow");
    for (int index = 0; index < 4; index++) send_block(qam16_pool(index), 2, 1);
    wait_cycles(700);
    cfg_reset(4);
    wait_cycles(333);
    cfg_reset(4);
    wait_idle();
    expect_reg(ADDR_ID, 32'hffff_ffff, ID_VALUE, "ID after cfg_rst_n");
    expect_reg(ADDR_CTRL, 32'h1, 1, "CTRL after cfg_rst_n");
    expect_reg(ADDR_CONFIG, 32'hf, weight_cycles, "CONFIG after cfg_rst_n");
    expect_reg(ADDR_BLOCK, 32'hffff, next_block, "BLOCK after cfg_rst_n");
    expect_status(1 << TLAST_EARLY, "sticky STATUS at the end");
  endtask

  // Apply minimum resets

  task automatic make_status();
    send_malformed(0, 1, 0);
    send_orphans(1);
    wait_sent();
    wait_cycles(10);
  endtask

  // Cut a STATUS clear (kind 0) or CTRL write (kind 1) by rst_n (which 0), cfg_rst_n (1) or both
  task automatic transfer_reset(input int kind, input int which, input int offset);
    logic [31:0] old_ctrl;
    logic [31:0] value;
    logic [31:0] data;
    logic [11:0] address;
    bit done;
    bit core;
    bit configuration;
    core = which != 1;
    configuration = which != 0;
    make_status();
    expect_status((1 << TLAST_EARLY) | (1 << CHN_ORPHAN), "STATUS before the transfer");
    reg_read(ADDR_CTRL, old_ctrl);
    address = kind == 0 ? ADDR_STATUS : ADDR_CTRL;
    value = kind == 0 ? 32'(1 << CHN_ORPHAN) : {31'd0, !old_ctrl[0]};
    @(cfg_tick);
    fork
      axil_write_timed(address, value, 0, 0, 0, done);
      begin
        wait_cycles(offset);
        case (which)
          0: core_reset_traffic(4, 0);
          1: cfg_reset(4);
          default:
            fork
              core_reset_traffic(4, 0);
              begin
                wait_cycles($urandom_range(0, 6));
                cfg_reset(4);
              end
            join
        endcase
      end
    join
    wait_cycles(16);
    if (core) next_block = 0;
    if (!configuration && !done) fail("rst_n alone cut a register write short");
    if (kind == 1)
      expect_reg(ADDR_CTRL, 32'h1, configuration ? 32'h1 : value, "CTRL after a reset in its write");
    reg_read(ADDR_STATUS, data);
    data &= STATUS_ALL;
    if (core && data != 0) fail($sformatf("STATUS %h after rst_n in a transfer", data));
    if (!core && kind == 0 && data != 32'h28 && data != 32'h08)
      fail($sformatf("STATUS %h after cfg_rst_n in its clear", data));
    if (!core && kind == 1 && data != 32'h28)
      fail($sformatf("STATUS %h after cfg_rst_n in a CTRL write", data));
    if (core) begin
      expect_reg(ADDR_BLOCK, 32'hffff, 0, "BLOCK after rst_n in a transfer");
      check_core_cleared("rst_n in a transfer");
    end
  endtask

  function automatic string reset_name(input int which);
    if (which == 0) return "rst_n";
    if (which == 1) return "cfg_rst_n";
    return "both resets";
  endfunction

  // Reset at a random moment of traffic
  task automatic random_reset(input int trial);
    int which;
    int choice;
    int count;
    bit run_on;
    bit partial;
    bit complete;
    longint start;
    which = $urandom_range(0, 2);
    run_on = $urandom_range(0, 1);
    choice = 1 + trial % POOL_SETS;
    count = lead + 1;
    sink_mode = SINK_RANDOM;
    sink_percent = $urandom_range(20, 100);
    start = cycle + 20;
    send_set(choice, next_block + lead, 128, start + $urandom_range(0, 400));
    for (int index = 0; index < count; index++)
      send_block(edge_pool(index + trial), index < lead ? current_choice : choice, 1, start);
    wait_cycles($urandom_range(50, 520 * count));
    $display("  trial %0d: %s at sample beat %0d, bin beat %0d, sources %s", trial,
             reset_name(which), smp_index, chn_index, either(run_on, "running on", "reset along"));
    case (which)
      0: core_reset_traffic(4, run_on);
      1: cfg_reset(4);
      default:
        fork
          core_reset_traffic(4, run_on);
          begin
            wait_cycles($urandom_range(0, 8));
            cfg_reset(4);
          end
        join
    endcase
    if (which != 1) begin
      next_block = 0;
      current_choice = NONE;
      expect_survivor(1, partial, complete);
    end
    wait_idle();
    if (which != 1) begin
      load_set(choice, next_block);
      send_block(qam16_pool(trial), choice, 1);
      wait_idle();
    end
    current_choice = choice;
    expect_reg(ADDR_CTRL, 32'h1, 1, "CTRL after a random reset");
    reg_write(ADDR_STATUS, STATUS_ALL);
  endtask

  task automatic run_reset_min();
    start_up();
    $display("reset_min: minimum resets in every cycle of a STATUS clear and a CTRL write");
    for (int kind = 0; kind < 2; kind++)
      for (int which = 0; which < 3; which++) begin
        for (int offset = 0; offset < 14; offset++) transfer_reset(kind, which, offset);
        $display("  %s cut by %s at 14 offsets", either(kind == 0, "STATUS clear", "CTRL write"),
                 reset_name(which));
      end

    // Reset from random states of traffic
    $display("reset_min: minimum resets at random moments of traffic");
    slot_check = 0;
    current_choice = NONE;
    reg_write(ADDR_CTRL, 1);
    for (int trial = 0; trial < 6; trial++) random_reset(trial);
  endtask

  // Send blocks with no valid weight set

  task automatic run_noweights();
    logic [31:0] data;
    longint seen;
    longint earlier;
    longint start;
    start_up();

    // Send blocks before any set
    $display("noweights: a 16-QAM and a QPSK block before any set");
    reg_write(ADDR_CTRL, 1);
    send_block(qam16_pool(0), NONE, 1);
    send_block(qpsk_pool(0), NONE, 0);
    fork
      follow_modulation(0, 1);
      wait_idle();
    join
    expect_status(1 << NO_WEIGHTS, "STATUS after blocks with no weights");
    expect_reg(ADDR_WEIGHTS, 32'h3, 0, "WEIGHTS with no set");
    expect_reg(ADDR_BLOCK, 32'hffff, 2, "BLOCK after two blocks");
    expect_reg(ADDR_STARTED, 32'h1_ffff, 32'h1_0001, "STARTED after two blocks");
    reg_write(ADDR_STATUS, 1 << NO_WEIGHTS);
    expect_status(0, "STATUS after clearing NO_WEIGHTS");
    reg_write(ADDR_CTRL, 1);
    load_set(1, next_block);
    send_block(qam16_pool(1), 1, 1);
    wait_idle();
    expect_status(0, "STATUS after a block with weights");

    // Reset in the middle of a set's bins
    $display("noweights: rst_n in the middle of set 2's bins");
    send_set(2, next_block);
    start = cycle;
    while (chn_index < 60) begin
      @(tick);
      if (cycle - start > 2000) fail("set 2 never went out");
    end
    core_reset_traffic(4, 0);
    next_block = 0;
    wait_cycles(4);
    check_core_cleared("rst_n in a set's bins");
    send_block(qam16_pool(2), NONE, 1);
    wait_idle();
    expect_status(1 << NO_WEIGHTS, "STATUS after the reset in a set");
    clear_status();
    load_set(3, next_block);
    send_block(qam16_pool(3), 3, 1);
    send_block(qam16_pool(4), 3, 1);
    wait_idle();

    // Reset while the weight unit computes, at four phases of its cycle
    for (int phase = 0; phase < 4; phase++) begin
      $display("noweights: rst_n while the weight unit computes set 2, phase %0d", phase);
      send_set(2, next_block);
      wait_channel_sent();
      wait_busy("after the last bin of set 2");
      wait_cycles(ready_cycles / 2 + phase);
      expect_reg(ADDR_WEIGHTS, 32'h1 << UNIT_BUSY, 32'h1 << UNIT_BUSY,
                 "WEIGHTS halfway through a set");
      core_reset_traffic(4, 0);
      next_block = 0;
      wait_cycles(4);
      check_core_cleared("rst_n in a weight computation");
      expect_reg(ADDR_WEIGHTS, 32'hf, 0, "WEIGHTS after rst_n in a weight computation");
      if (phase == 0) begin
        send_block(qam16_pool(0), NONE, 1);
        wait_idle();
        clear_status();
      end
      send_set(1 + phase % 2 * 2, next_block);
      wait_channel_sent();
      wait_cycles(8);
      wait_set_ready(next_block, seen, earlier);
      if (seen - chn_last_bin_cycle < 256 * weight_cycles)
        fail($sformatf("set after the reset ready %0d cycles after its last bin",
                       seen - chn_last_bin_cycle));
      send_block(qam16_pool(phase), 1 + phase % 2 * 2, 1);
      wait_idle();
    end

    // Reset while a set waits in u_chan
    $display("noweights: rst_n while a set waits in u_chan");
    load_set(2, next_block + 20);
    send_set(3, next_block + 30);
    wait_channel_sent();
    wait_cycles(10);
    expect_reg(ADDR_WEIGHTS, 32'hf, 32'hb, "WEIGHTS with a set waiting behind a pending set");
    core_reset_traffic(4, 0);
    next_block = 0;
    wait_cycles(4);
    expect_reg(ADDR_WEIGHTS, 32'hf, 0, "WEIGHTS after rst_n with a set waiting");
    load_set(3, next_block);
    send_block(qam16_pool(3), 3, 1);
    wait_idle();
    expect_status(0, "STATUS at the end");
  endtask

  // Change the modulation under LLR backpressure

  task automatic run_modchange();
    localparam int TOTAL = 14;
    longint start;
    start_up();
    load_set(1, 0);
    reg_write(ADDR_CTRL, 1);
    $display("modchange: %0d blocks alternating 16-QAM and QPSK, sink held", TOTAL);
    sink_mode = SINK_HOLD;
    for (int index = 0; index < TOTAL; index++)
      send_block(index % 2 == 0 ? edge_pool(index) : qpsk_pool(index), index < 7 ? 1 : EDGE_SET,
                 index % 2 == 0);
    send_set(EDGE_SET, 7);
    fork
      follow_modulation(0, TOTAL - 1);
      begin
        // Hold the sink until four blocks fill every slot
        start = cycle;
        while (blocks_begun < 4) begin
          @(tick);
          if (cycle - start > 5000) fail("four blocks never went in");
        end
        wait_cycles(3000);
        if (blocks_begun != 4) fail($sformatf("%0d blocks taken with the sink held", blocks_begun));
        $display("  four blocks hold every slot, sample port stalled");
        sink_mode = SINK_RANDOM;
        sink_percent = 35;
        wait_cycles(4000);
        $display("  sink held again after %0d blocks", blocks_done);
        sink_mode = SINK_HOLD;
        wait_cycles(2500);
        sink_mode = SINK_RANDOM;
        sink_percent = 80;
        wait_idle();
      end
    join
    sink_mode = SINK_READY;
    expect_status(0, "STATUS after modulation changes");
  endtask

  // Time the sets

  // Place a set's last bin offset cycles after a block's last sample beat
  task automatic late_attempt(input int offset, input int fresh, output bit late,
                              output longint actual);
    longint block_start;
    int number;
    int ends;
    logic [31:0] data;
    number = next_block;
    ends = tlast_cycles.size();
    block_start = cycle + ready_cycles + 400;
    send_set(fresh, number, 128, block_start + 2 * (BLOCK_BEATS - 1) + offset - 2 * (SET_BEATS - 1));
    send_block(qam16_pool(number), fresh, 1, block_start);
    set_expected(number, fresh, current_choice);
    send_block(qam16_pool(number + 1), fresh, 1, block_start + 641);
    wait_idle();
    actual = chn_last_bin_cycle - tlast_cycles[ends];
    late = used_choice[number] != fresh;
    reg_read(ADDR_STATUS, data);
    if (data[SET_LATE] != late)
      fail($sformatf("set %s block %0d but SET_LATE is %0d", either(late, "missed", "made"), number,
                     data[SET_LATE]));
    $display("  last bin %0d cycles before the last sample beat: %s", -actual,
             either(late, "late, used from the next block", "used from its block"));
    clear_status();
    current_choice = fresh;
  endtask

  task automatic time_sets();
    longint seen;
    longint earlier;
    longint start;
    longint actual;
    longint on_time;
    longint too_late;
    int base;
    int gap;
    int sets;
    int total;
    int choice;
    int offset;
    int low;
    int high;
    bit late;

    // Measure the ready time of a set
    $display("headers: ready time of a set");
    send_set(1, 0);
    wait_channel_sent();
    wait_busy("after the last bin of set 1");
    wait_set_ready(0, seen, earlier);
    $display("  ready between %0d and %0d cycles after the last bin, against 256 * %0d + 50 = %0d",
             earlier - chn_last_bin_cycle - 4, seen - chn_last_bin_cycle, weight_cycles,
             256 * weight_cycles + 50);
    if (seen - chn_last_bin_cycle < 256 * weight_cycles)
      fail("set ready sooner than 256 * WEIGHT_CYCLES");
    if (earlier - chn_last_bin_cycle - 4 > 256 * weight_cycles + 100)
      fail("set ready later than 256 * WEIGHT_CYCLES + 100");
    ready_cycles = int'(seen - chn_last_bin_cycle);
    send_block(qam16_pool(0), 1, 1);
    wait_idle();
    current_choice = 1;

    // Send a set every few blocks, each naming a block ahead
    gap = lead > 4 ? lead - 1 : 3;
    sets = 4;
    total = sets * gap + 2;
    base = next_block;
    $display("headers: a set every %0d blocks naming the block %0d ahead", gap, gap + 1);
    start = cycle + 20;
    for (int index = 0; index < total; index++) begin
      int number;
      number = base + index;
      if (index % gap == 0 && index / gap < sets)
        send_set(1 + (index / gap + 1) % POOL_SETS, number + gap + 1, 128, start + 641 * index);
      choice = number < base + gap + 1 ? current_choice
             : 1 + ((number - base - gap - 1) / gap + 1) % POOL_SETS;
      send_block(qam16_pool(index), choice, 1, start + 641 * index);
    end
    wait_idle();
    current_choice = 1 + sets % POOL_SETS;
    expect_status(0, "STATUS after sets every few blocks");

    // Find where a set turns late, by bisection on its last bin
    $display("headers: sets completing around the start of their block");
    low = -ready_cycles - 40;
    high = -ready_cycles + 60;
    choice = 1 + current_choice % POOL_SETS;
    late_attempt(low, choice, late, actual);
    if (late) fail("a set well ahead of its block was late");
    on_time = actual;
    choice = 1 + choice % POOL_SETS;
    late_attempt(high, choice, late, actual);
    if (!late) fail("a set well after its block started was not late");
    too_late = actual;
    while (high - low > 1) begin
      offset = (low + high) / 2;
      choice = 1 + choice % POOL_SETS;
      late_attempt(offset, choice, late, actual);
      if (late && actual <= on_time || !late && actual >= too_late)
        fail("lateness of sets is not monotonic in time");
      if (late) begin
        high = offset;
        too_late = actual;
      end else begin
        low = offset;
        on_time = actual;
      end
    end
    $display("  a set whose last bin comes %0d cycles before the block's last sample beat makes the block, %0d cycles before it is late",
             -on_time, -too_late);
  endtask

  // Apply the set rules

  function automatic int next_choice(input int choice);
    return 1 + choice % POOL_SETS;
  endfunction

  // Apply a passed set at the next block, with SET_LATE
  task automatic passed_set(input int choice, input int target);
    logic [31:0] before_set;
    logic [31:0] after_set;
    $display("  set %0d for block %0d with block %0d next", choice, target & 32'hffff, next_block);
    reg_read(ADDR_WEIGHTS, before_set);
    load_set(choice, target, next_block);
    expect_status(0, "STATUS before a passed set applies");
    send_block(qam16_pool(next_block), choice, 1);
    wait_idle();
    expect_status(1 << SET_LATE, "STATUS after a passed set applied");
    reg_read(ADDR_WEIGHTS, after_set);
    if (after_set[CURRENT_HALF] == before_set[CURRENT_HALF] || !after_set[CURRENT_VALID]
        || after_set[PENDING_VALID])
      fail($sformatf("WEIGHTS %h after a new set became current, %h before", after_set, before_set));
    clear_status();
    current_choice = choice;
  endtask

  // Take a set too far ahead at full rate, drop it and report it
  task automatic rejected_set(input int choice, input int target);
    $display("  set %0d for block %0d with block %0d next", choice, target & 32'hffff, next_block);
    chn_exact = 1;
    send_set(choice, target);
    wait_channel_sent();
    chn_exact = 0;
    if (chn_last_bin_cycle - chn_header_cycle != 2 * (SET_BEATS - 1))
      fail($sformatf("rejected set took %0d cycles on the link", chn_last_bin_cycle - chn_header_cycle));
    wait_cycles(10);
    expect_status(1 << SET_REJECTED, "STATUS after a rejected set");
    expect_reg(ADDR_WEIGHTS, 32'hf, 1, "WEIGHTS after a rejected set");
    send_block(qam16_pool(next_block), current_choice, 1);
    wait_idle();
    clear_status();
  endtask

  task automatic run_headers();
    logic [31:0] data;
    longint seen;
    longint earlier;
    longint start;
    int base;
    int gap;
    int count;
    int choice;
    int first;
    int second;
    int third;
    start_up();
    time_sets();

    // Send passed and wrapped targets
    $display("headers: passed and wrapped targets");
    passed_set(next_choice(current_choice), next_block - 1);
    passed_set(next_choice(current_choice), 16'hffff);
    passed_set(next_choice(current_choice), next_block - 32768);

    // Send targets too far ahead
    $display("headers: targets too far ahead");
    rejected_set(next_choice(current_choice), next_block + 65);
    rejected_set(next_choice(current_choice), next_block + 32767);
    rejected_set(next_choice(current_choice), next_block + 20002);

    // Hold a set 64 blocks ahead and replace it
    $display("headers: a set for 64 blocks ahead waits and an earlier header replaces it");
    first = next_choice(current_choice);
    second = next_choice(first);
    base = next_block;
    load_set(first, base + 64);
    send_block(qam16_pool(1), current_choice, 1);
    send_block(qam16_pool(2), current_choice, 1);
    wait_idle();
    expect_reg(ADDR_WEIGHTS, 32'hffff_0003, 32'h0003 | (32'(base + 64) << 16),
               "WEIGHTS with a set waiting 64 blocks ahead");
    load_set(second, next_block + 1);
    send_block(qam16_pool(3), current_choice, 1);
    send_block(qam16_pool(4), second, 1);
    wait_idle();
    current_choice = second;
    $display("headers: a header for the same block replaces a pending set");
    first = next_choice(current_choice);
    second = next_choice(first);
    base = next_block;
    load_set(first, base + 1);
    load_set(second, base + 1);
    send_block(qam16_pool(0), current_choice, 1);
    send_block(qam16_pool(1), second, 1);
    wait_idle();
    current_choice = second;
    expect_status(0, "STATUS after replaced sets");
    $display("headers: an earlier header right behind a set for a later block");
    first = next_choice(current_choice);
    second = next_choice(first);
    base = next_block;
    send_set(first, base + 5);
    send_set(second, base + 2);
    wait_channel_sent();
    wait_cycles(8);
    wait_set_ready(base + 2, seen, earlier);
    for (int index = 0; index < 6; index++)
      send_block(edge_pool(index), index < 2 ? current_choice : second, 1);
    wait_idle();
    current_choice = second;
    expect_status(0, "STATUS after a set replaced right behind");

    // Hold later sets in u_chan until the pending set is taken
    first = next_choice(current_choice);
    second = next_choice(first);
    third = next_choice(second);
    gap = lead - 1;
    base = next_block;
    $display("headers: sets for blocks %0d, %0d and %0d, the later two held back", base + 2,
             base + 2 + gap, base + 2 + 2 * gap);
    load_set(first, base + 2);
    send_set(second, base + 2 + gap);
    wait_channel_sent();
    wait_cycles(10);
    reg_read(ADDR_WEIGHTS, data);
    if (!data[SET_WAITING] || !data[PENDING_VALID] || data[31:16] != 16'(base + 2))
      fail($sformatf("WEIGHTS %h with a later set behind a pending one", data));
    send_set(third, base + 2 + 2 * gap);
    count = chn_beats;
    wait_cycles(300);
    if (chn_beats != count) fail("channel link took a header while a set waited in u_chan");
    start = cycle + 20;
    for (int index = 0; index < 2 * gap + 4; index++) begin
      int number;
      number = base + index;
      choice = number < base + 2 ? current_choice : number < base + 2 + gap ? first
             : number < base + 2 + 2 * gap ? second : third;
      send_block(qam16_pool(index), choice, 1, start + 641 * index);
    end
    wait_idle();
    current_choice = third;
    expect_status(0, "STATUS after held sets");
  endtask

  // Run QPSK alone

  task automatic run_qpsk();
    longint start;
    start_up();
    reg_write(ADDR_CTRL, 0);
    load_set(2, 0);
    $display("qpsk: 10 QPSK blocks with random gaps, sink ready half the time");
    sink_mode = SINK_RANDOM;
    sink_percent = 50;
    smp_gap_percent = 20;
    chn_gap_percent = 30;
    for (int index = 0; index < 10; index++)
      send_block(index % 4 == 3 ? EDGE_BLOCK : qpsk_pool(index), 2, 0);
    send_set(EDGE_SET, 10);
    wait_idle();
    $display("qpsk: 6 QPSK blocks at one every 600 cycles with the edge set");
    sink_mode = SINK_READY;
    smp_gap_percent = 0;
    chn_gap_percent = 0;
    punctual_check = 1;
    start = cycle + 20;
    for (int index = 0; index < 6; index++)
      send_block(index == 2 ? EDGE_BLOCK : qpsk_pool(index), EDGE_SET, 0, start + 600 * index);
    wait_idle();
    punctual_check = 0;
    expect_status(0, "STATUS after QPSK blocks");
    expect_reg(ADDR_BLOCK, 32'hffff, 16, "BLOCK after QPSK blocks");
  endtask

  // Break the framing

  task automatic run_framing();
    localparam int EARLY [5] = '{100, 0, 31, 32, 158};
    logic [31:0] data;
    longint seen;
    longint earlier;
    int count;
    int base;
    start_up();
    load_set(1, 0);
    current_choice = 1;
    smp_gap_percent = 10;
    chn_gap_percent = 30;

    // End blocks early
    $display("framing: smp_tlast early");
    foreach (EARLY[index]) begin
      send_block(qam16_pool(index), 1, 1);
      send_malformed(qam16_pool(index + 1), EARLY[index] + 1, EARLY[index]);
      send_block(edge_pool(index + 3), 1, 1);
      wait_idle();
      expect_status(1 << TLAST_EARLY, $sformatf("STATUS after tlast on beat %0d", EARLY[index]));
      expect_reg(ADDR_BLOCK, 32'hffff, next_block, "BLOCK after an early tlast");
      clear_status();
    end

    // Leave out tlast
    $display("framing: smp_tlast missing, then a short tail");
    send_malformed(qam16_pool(0), BLOCK_BEATS, -1);
    send_malformed(qam16_pool(1), 40, 39);
    send_block(qam16_pool(2), 1, 1);
    wait_idle();
    expect_status(1 << TLAST_MISSING, "STATUS after a missing tlast");
    expect_reg(ADDR_BLOCK, 32'hffff, next_block, "BLOCK after a missing tlast");
    clear_status();
    $display("framing: smp_tlast missing, then a whole block");
    send_malformed(qam16_pool(3), BLOCK_BEATS, -1);
    send_malformed(qam16_pool(4), BLOCK_BEATS, BLOCK_BEATS - 1);
    send_block(qam16_pool(0), 1, 1);
    wait_idle();
    expect_status(1 << TLAST_MISSING, "STATUS after a missing tlast and a dropped block");
    clear_status();
    $display("framing: smp_tlast missing, then 300 beats to the next tlast");
    send_malformed(qam16_pool(1), BLOCK_BEATS, -1);
    send_malformed(qam16_pool(2), 300, 299);
    send_block(qam16_pool(3), 1, 1);
    wait_idle();
    expect_status(1 << TLAST_MISSING, "STATUS after a long resynchronisation");
    clear_status();

    // Mix errors with blocks at full input rate
    $display("framing: errors between blocks at full input rate");
    smp_gap_percent = 0;
    base = next_block;
    send_block(qam16_pool(0), 1, 1);
    send_malformed(qam16_pool(1), 51, 50);
    send_block(qam16_pool(2), 1, 1);
    send_malformed(qam16_pool(3), BLOCK_BEATS, -1);
    send_malformed(qam16_pool(4), 21, 20);
    send_block(qam16_pool(0), 1, 1);
    send_block(qam16_pool(1), 1, 1);
    wait_idle();
    expect_status((1 << TLAST_EARLY) | (1 << TLAST_MISSING), "STATUS after mixed errors");
    expect_reg(ADDR_BLOCK, 32'hffff, base + 4, "BLOCK after mixed errors");
    clear_status();

    // Send bin beats with no header
    $display("framing: bin beats with no header");
    count = chn_beats;
    send_orphans(3);
    wait_channel_sent();
    if (chn_beats != count + 3) fail("orphan bin beats not taken");
    wait_cycles(10);
    expect_status(1 << CHN_ORPHAN, "STATUS after orphan bin beats");
    expect_reg(ADDR_WEIGHTS, 32'hf, 1, "WEIGHTS after orphan bin beats");
    clear_status();
    load_set(2, next_block);
    send_block(qam16_pool(2), 2, 1);
    wait_idle();
    current_choice = 2;

    // Send a header inside a set
    $display("framing: a header after 50 bins of a set");
    base = next_block;
    send_set(3, base + 1, 50);
    send_set(1, base + 1);
    wait_channel_sent();
    wait_cycles(8);
    wait_set_ready(base + 1, seen, earlier);
    expect_status(1 << CHN_CUT, "STATUS after a header inside a set");
    send_block(qam16_pool(3), current_choice, 1);
    send_block(qam16_pool(4), 1, 1);
    wait_idle();
    current_choice = 1;
    clear_status();
    $display("framing: a header straight after a header, then orphans after a set");
    base = next_block;
    send_set(2, base, 0);
    send_set(3, base);
    send_orphans(2);
    wait_channel_sent();
    wait_cycles(8);
    wait_set_ready(base, seen, earlier);
    expect_status((1 << CHN_CUT) | (1 << CHN_ORPHAN), "STATUS after a cut header and orphans");
    send_block(qam16_pool(0), 3, 1);
    wait_idle();
    clear_status();
  endtask

  // Access every register

  task automatic run_registers();
    localparam logic [11:0] UNMAPPED [11] = '{12'h01c, 12'h020, 12'h03c, 12'h100, 12'h400, 12'h404,
                                              12'h408, 12'h7fc, 12'h800, 12'h804, 12'hffc};
    localparam logic [11:0] READ_ONLY [5] = '{ADDR_ID, ADDR_BLOCK, ADDR_WEIGHTS, ADDR_CONFIG,
                                              ADDR_STARTED};
    logic [31:0] data;
    bit done;
    start_up();

    // Write the read-only registers
    $display("registers: writes to read-only registers");
    foreach (READ_ONLY[index]) reg_write(READ_ONLY[index], 32'hffff_ffff);
    expect_reg(ADDR_ID, 32'hffff_ffff, ID_VALUE, "ID after a write");
    expect_reg(ADDR_BLOCK, 32'hffff, 0, "BLOCK after a write");
    expect_reg(ADDR_WEIGHTS, 32'hf, 0, "WEIGHTS after a write");
    expect_reg(ADDR_CONFIG, 32'hf, weight_cycles, "CONFIG after a write");
    expect_reg(ADDR_STARTED, 32'h1_ffff, 0, "STARTED after a write");
    expect_reg(ADDR_CTRL, 32'h1, 1, "CTRL after writes elsewhere");
    expect_status(0, "STATUS after writes elsewhere");

    // Write CTRL
    $display("registers: CTRL");
    reg_write(ADDR_CTRL, 0);
    expect_reg(ADDR_CTRL, 32'h1, 0, "CTRL written 0");
    reg_write(ADDR_CTRL, 32'hffff_fffe);
    expect_reg(ADDR_CTRL, 32'h1, 0, "CTRL written fffffffe");
    reg_write(ADDR_CTRL, 1);
    expect_reg(ADDR_CTRL, 32'h1, 1, "CTRL written 1");

    // Access unmapped addresses
    $display("registers: unmapped addresses");
    foreach (UNMAPPED[index]) begin
      expect_reg(UNMAPPED[index], 32'hffff_ffff, 0, $sformatf("unmapped address %h", UNMAPPED[index]));
      reg_write(UNMAPPED[index], 0);
    end
    expect_reg(ADDR_CTRL, 32'h1, 1, "CTRL after writes to unmapped addresses");

    // Set every status bit
    $display("registers: every STATUS bit set and cleared one at a time");
    send_block(qam16_pool(0), NONE, 1);
    wait_idle();
    send_malformed(qam16_pool(1), 1, 0);
    send_malformed(qam16_pool(2), BLOCK_BEATS, -1);
    send_malformed(qam16_pool(3), 10, 9);
    send_orphans(1);
    send_set(1, 0, 10);
    send_set(1, 16'h4000);
    wait_sent();
    load_set(2, 0, next_block);
    send_block(qam16_pool(1), 2, 1);
    wait_idle();
    expect_status(STATUS_ALL, "STATUS with every event");
    foreach (UNMAPPED[index]) reg_write(UNMAPPED[index], 32'hffff_ffff);
    expect_status(STATUS_ALL, "STATUS after writes to unmapped addresses");

    // Clear status bits one at a time
    reg_write(ADDR_STATUS, 0);
    expect_status(STATUS_ALL, "STATUS written 0");
    reg_write(ADDR_STATUS, 1 << TLAST_EARLY);
    expect_status(STATUS_ALL & ~(32'h1 << TLAST_EARLY), "STATUS after clearing TLAST_EARLY");
    reg_write(ADDR_STATUS, 32'hffff_ff80);
    expect_status(STATUS_ALL & ~(32'h1 << TLAST_EARLY), "STATUS written ffffff80");
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      logic [31:0] left;
      left = STATUS_ALL & ~(32'h1 << TLAST_EARLY) & ~((32'h2 << bit_index) - 1);
      reg_write(ADDR_STATUS, 32'h1 << bit_index);
      expect_status(left, $sformatf("STATUS after clearing bit %0d", bit_index));
    end

    // Split address and data, and hold responses
    $display("registers: address and data apart, responses held");
    axil_write_timed(ADDR_CTRL, 0, 3, 0, 0, done);
    expect_reg(ADDR_CTRL, 32'h1, 0, "CTRL written with the address late");
    axil_write_timed(ADDR_CTRL, 1, 0, 4, 0, done);
    expect_reg(ADDR_CTRL, 32'h1, 1, "CTRL written with the data late");
    axil_write_timed(ADDR_CTRL, 0, 5, 5, 0, done);
    expect_reg(ADDR_CTRL, 32'h1, 0, "CTRL written with both late");
    axil_write_timed(ADDR_CTRL, 1, 0, 0, 7, done);
    axil_read_timed(ADDR_CTRL, 6, data, done);
    if (data[0] != 1) fail("CTRL read with rready held");
    axil_read_timed(ADDR_ID, 9, data, done);
    if (data != ID_VALUE) fail("ID read with rready held");
    for (int index = 0; index < 8; index++) reg_write(ADDR_CTRL, index % 2);
    expect_reg(ADDR_CTRL, 32'h1, 1, "CTRL after back-to-back writes");

    // Write and read together
    $display("registers: a write and a read of one register together");
    axil_write_read(ADDR_CTRL, 0, ADDR_CTRL, data);
    if (data[0] != 0 && data[0] != 1) fail("CTRL read during its write");
    $display("  CTRL read during its write returned %0d", data[0]);
    expect_reg(ADDR_CTRL, 32'h1, 0, "CTRL after a write and read together");
    send_orphans(1);
    wait_sent();
    wait_cycles(10);
    axil_write_read(ADDR_STATUS, 1 << CHN_ORPHAN, ADDR_STATUS, data);
    if ((data & STATUS_ALL) != 0 && (data & STATUS_ALL) != (1 << CHN_ORPHAN))
      fail($sformatf("STATUS %h read during its clear", data));
    expect_status(0, "STATUS after a clear and read together");
    reg_write(ADDR_CTRL, 1);
    expect_reg(ADDR_BLOCK, 32'hffff, next_block, "BLOCK at the end");
    expect_reg(ADDR_STARTED, 32'h1_ffff, 32'h1_0000 | 32'(next_block - 1), "STARTED at the end");
  endtask

  initial begin
    string name;
    int seed;
    if (!$value$plusargs("test=%s", name)) name = "workload";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    test_name = name;
    load_vectors();
    case (name)
      "workload": run_workload();
      "backtoback": run_backtoback();
      "reset_core": run_reset_core();
      "reset_cfg": run_reset_cfg();
      "reset_min": run_reset_min();
      "noweights": run_noweights();
      "modchange": run_modchange();
      "headers": run_headers();
      "qpsk": run_qpsk();
      "framing": run_framing();
      "registers": run_registers();
      default: fail($sformatf("unknown test %s", name));
    endcase
    wait_cycles(20);
    if (expect_queue.size() != 0) fail($sformatf("%0d blocks still expected", expect_queue.size()));
    if (!failed) $display("%s: %0d blocks checked in %0d cycles", name, blocks_checked, cycle);
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule

// Weight set edge testbench
module fde_set_edge_tb;

  localparam int POOL_BLOCKS = 10;
  localparam int POOL_SETS = 4;
  localparam int SET_BEATS = 129;
  localparam int BIN_BEATS = 128;
  localparam logic [31:0] SHAPE_MAGIC = 32'h4644_4531;
  localparam logic [11:0] ADDR_WEIGHTS = 12'h010;
  localparam logic [31:0] WEIGHTS_FIELDS = 32'hffff_001f;

  // Edges after the last bin beat of a set that starts at once
  localparam int WAITING_RISE = 2;
  localparam int BUSY_RISE = 4;
  localparam int DONE_EARLIER = 2074;
  localparam int CHN_READY_RISE = 2046;

  // A read samples WEIGHTS only just after a clk edge that falls between cfg_clk edges, and
  // only once every four cfg_clk cycles, so each set gives one reading near its last bin beat
  // and one at its completion. Two sets follow each release of rst_n. The first finds the
  // pending half free and the second replaces it. Across the eight sets every edge of each kind
  // of set is read once just before and once just after it.
  localparam int TRIALS = 8;
  localparam bit H1_ON_CFG [TRIALS] = '{1, 1, 1, 1, 0, 0, 0, 0};
  localparam bit LAST_ON_CFG [TRIALS] = '{0, 1, 1, 0, 1, 0, 0, 1};
  localparam int NEAR_OFFSET [TRIALS] = '{2, 3, 1, 2, 3, 4, 4, 1};
  localparam int TARGET [TRIALS] = '{9, 4, 7, 3, 12, 6, 5, 2};

  localparam int EVENTS = 5;
  localparam longint UNSEEN = 1_000_000;
  localparam int EXPECTED_EDGE [EVENTS] = '{WAITING_RISE, BUSY_RISE, BUSY_RISE, DONE_EARLIER,
                                            DONE_EARLIER + 1};

  localparam int RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 8;
  localparam int READ_LIMIT = 16;
  localparam int MIDDLE_OFFSET = 1000;
  localparam longint WATCHDOG = 25000;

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
  logic axil_rready = 1;
  logic [127:0] pt_in_data = '0;
  logic pt_in_valid = 0;
  logic [127:0] pt_out_data;
  logic pt_out_valid;
  logic scan_en = 0;
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;

  fde dut (.*);

  logic [64:0] set_mem [POOL_SETS * SET_BEATS];
  logic [31:0] shape_mem [3];
  real period_ns = 1.0;
  longint edge_count = 0;
  bit failed = 0;

  task automatic fail(input string reason);
    failed = 1;
    $display("BENCH FAIL set_edge: %s (edge %0d)", reason, edge_count);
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

  // Watch the ports at every clk edge
  longint h1 = 0;
  bit cfg_next = 1;
  int chn_beats = 0;
  int bins_taken = 0;
  longint last_beat = 0;
  bit last_on_cfg = 0;
  longint ready_rise = 0;
  longint address_edge = 0;
  longint rvalid_edge = 0;
  longint data_edge = 0;
  logic [31:0] read_data = '0;

  always @(negedge clk) cfg_next = !cfg_clk;

  always @(posedge clk) begin
    edge_count++;
    if (edge_count > WATCHDOG) fail("watchdog");

    // Find H1, the first edge that samples rst_n high
    if (!rst_n) h1 = 0;
    else if (h1 == 0) h1 = edge_count;

    // Count the set's beats and note the last bin beat
    if (chn_valid && chn_ready) begin
      chn_beats++;
      bins_taken = chn_hdr ? 0 : bins_taken + 1;
      if (!chn_hdr && bins_taken == BIN_BEATS) begin
        last_beat = edge_count;
        last_on_cfg = cfg_next;
        ready_rise = 0;
      end
    end

    // Find the edge from which chn_ready is high again
    if (last_beat != 0 && ready_rise == 0 && edge_count > last_beat && chn_ready)
      ready_rise = edge_count - 1;

    // Note the read handshakes, which happen on cfg_clk edges only
    if (cfg_next && axil_arvalid && axil_arready) begin
      address_edge = edge_count;
      rvalid_edge = 0;
    end else if (address_edge != 0 && rvalid_edge == 0 && axil_rvalid) begin
      rvalid_edge = edge_count - 1;
    end
    if (cfg_next && axil_rvalid && axil_rready) begin
      data_edge = edge_count;
      read_data = axil_rdata;
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_edge(input longint number);
    while (edge_count < number) @(negedge clk);
  endtask

  function automatic bit next_on_cfg();
    return !cfg_clk;
  endfunction

  function automatic bit on_cfg(input longint number);
    return last_on_cfg == ((number - last_beat) % 2 == 0);
  endfunction

  // Offer a read of WEIGHTS for the next edge, which must be a cfg_clk edge
  task automatic start_read();
    if (!next_on_cfg()) fail("read address planned between cfg_clk edges");
    if (!axil_arready) fail("axil_arready low when a read was due");
    axil_araddr = ADDR_WEIGHTS;
    axil_arvalid = 1;
  endtask

  // Take the read data, one negedge after the address was offered, holding axil_rready low for
  // `hold` cfg_clk cycles
  task automatic finish_read(input int hold, output logic [31:0] data);
    axil_arvalid = 0;
    if (address_edge != edge_count) fail("read address not taken at the planned edge");
    if (hold > 0) begin
      axil_rready = 0;
      wait_edge(address_edge + 3 + 2 * hold);
      axil_rready = 1;
    end
    while (data_edge <= address_edge) begin
      @(negedge clk);
      if (edge_count > address_edge + READ_LIMIT) fail("no read data");
    end
    if (rvalid_edge != address_edge + 2)
      fail($sformatf("axil_rvalid rose %0d edges after the read address, not 2",
                     rvalid_edge - address_edge));
    data = read_data;
  endtask

  // Read WEIGHTS as it stands just after edge `after`
  task automatic read_weights(input longint after, output logic [31:0] data);
    if (edge_count > after - 2) fail($sformatf("read after edge %0d planned too late", after));
    wait_edge(after - 2);
    start_read();
    @(negedge clk);
    finish_read(0, data);
  endtask

  // Hold rst_n low and release it so that H1 falls on or between cfg_clk edges
  task automatic reset_core(input bit h1_on_cfg);
    rst_n = 0;
    wait_cycles(RESET_CYCLES);
    while (next_on_cfg() != h1_on_cfg) @(negedge clk);
    rst_n = 1;
    @(negedge clk);
    $display("set_edge: rst_n released, H1 at edge %0d, %s", h1, edge_kind(h1_on_cfg));
    wait_cycles(SETTLE_CYCLES);
  endtask

  // Send a set, holding its last bin beat for an edge of the planned kind. axil_arready is high
  // on alternate cfg_clk edges while no read is under way, so the beat also waits for the phase
  // that lets the read near it be taken. When that read samples just after the beat, its address
  // goes with the beat.
  task automatic send_set(input int trial);
    logic [64:0] word;
    int taken;
    bit last;
    bit with_read;
    for (int beat = 0; beat < SET_BEATS; beat++) begin
      last = beat == SET_BEATS - 1;
      with_read = last && NEAR_OFFSET[trial] == 1;
      word = set_mem[beat];
      if (beat == 0) word[47:32] = 16'(TARGET[trial]);
      while (!chn_ready ||
             (last && (next_on_cfg() != LAST_ON_CFG[trial] ||
                       axil_arready != (NEAR_OFFSET[trial] <= 2))))
        @(negedge clk);
      taken = chn_beats;
      {chn_hdr, chn_data} = word;
      chn_valid = 1;
      if (with_read) start_read();
      @(negedge clk);
      chn_valid = 0;
      chn_hdr = 0;
      if (chn_beats != taken + 1) fail($sformatf("beat %0d not taken with chn_ready high", beat));
    end
  endtask

  // Bound each edge from both sides
  bit previous_valid = 0;
  logic [15:0] previous_target = '0;
  longint old_after [2][EVENTS] = '{default: '{default: -1}};
  longint new_after [2][EVENTS] = '{default: '{default: UNSEEN}};
  int old_trial [2][EVENTS];
  int new_trial [2][EVENTS];

  function automatic string event_name(input int number);
    case (number)
      0: return "SET_WAITING rises";
      1: return "UNIT_BUSY rises and SET_WAITING falls";
      2: return "PENDING_VALID falls";
      3: return "set completes after a last bin beat even from H1";
      default: return "set completes after a last bin beat odd from H1";
    endcase
  endfunction

  function automatic string kind_name(input bit replacing);
    return replacing ? "replacing set" : "set into a free half";
  endfunction

  function automatic string edge_kind(input bit on_cfg_edge);
    return on_cfg_edge ? "a cfg_clk edge" : "between cfg_clk edges";
  endfunction

  task automatic note(input int number, input longint offset, input bit happened, input int trial);
    if (happened && offset < new_after[previous_valid][number]) begin
      new_after[previous_valid][number] = offset;
      new_trial[previous_valid][number] = trial;
    end
    if (!happened && offset > old_after[previous_valid][number]) begin
      old_after[previous_valid][number] = offset;
      old_trial[previous_valid][number] = trial;
    end
  endtask

  // Compare one reading with the register timing table
  task automatic judge(input int trial, input longint offset, input int done,
                       input logic [31:0] data);
    logic [31:0] expected;
    bit waiting;
    bit busy;
    bit pending;
    waiting = offset >= WAITING_RISE && offset < BUSY_RISE;
    busy = offset >= BUSY_RISE && offset < done;
    pending = offset < BUSY_RISE ? previous_valid : offset >= done;
    expected = {offset < done ? previous_target : 16'(TARGET[trial]), 11'b0, 1'b0, waiting, busy,
                pending, 1'b0};
    data &= WEIGHTS_FIELDS;
    $display("set_edge: set %0d: WEIGHTS after +%0d: %h, target %0d, waiting %b, busy %b, pending %b",
             trial + 1, offset, data, data[31:16], data[3], data[2], data[1]);
    if (data != expected)
      fail($sformatf("set %0d: WEIGHTS after +%0d is %h, expected %h", trial + 1,
                     offset, data, expected));

    if (offset < done - 100) begin
      note(0, offset, data[3] || data[2], trial);
      note(1, offset, data[2], trial);
      if (previous_valid) note(2, offset, !data[1], trial);
    end else begin
      note(done == DONE_EARLIER ? 3 : 4, offset,
           !data[2] && data[1] && data[31:16] == 16'(TARGET[trial]), trial);
    end
  endtask

  // Send one set and read WEIGHTS near both ends of its computation
  task automatic run_trial(input int trial);
    longint last;
    longint from_h1;
    int done;
    longint far;
    int hold;
    logic [31:0] data;
    send_set(trial);
    last = last_beat;
    from_h1 = last - h1 + 1;
    done = from_h1 % 2 == 0 ? DONE_EARLIER : DONE_EARLIER + 1;
    $display("set_edge: set %0d: %s, target %0d, last bin beat at edge %0d (H%0d, %s)",
             trial + 1, kind_name(previous_valid), TARGET[trial], last, from_h1,
             edge_kind(last_on_cfg));
    $display("set_edge: set %0d: due to complete at edge +%0d", trial + 1, done);
    if (last_on_cfg != LAST_ON_CFG[trial]) fail("last bin beat on the wrong kind of edge");

    // Read near the last bin beat
    if (NEAR_OFFSET[trial] == 1) finish_read(0, data);
    else read_weights(last + NEAR_OFFSET[trial], data);
    if (address_edge + 1 - last != NEAR_OFFSET[trial])
      fail("read near the last bin beat misplaced");
    judge(trial, address_edge + 1 - last, done, data);

    // Read mid-computation, with axil_rready held a cycle if the completion read needs the other
    // phase of axil_arready
    far = on_cfg(last + done) ? done - 1 : done;
    wait_edge(last + MIDDLE_OFFSET);
    while (!next_on_cfg() || !axil_arready) @(negedge clk);
    start_read();
    @(negedge clk);
    hold = (last + far - 1 - address_edge) % 4 == 0 ? 0 : 1;
    finish_read(hold, data);
    judge(trial, address_edge + 1 - last, done, data);

    // Check chn_ready on the port
    while (ready_rise == 0) begin
      @(negedge clk);
      if (edge_count > last + CHN_READY_RISE + 100) fail("chn_ready did not rise");
    end
    $display("set_edge: set %0d: chn_ready rose at edge +%0d", trial + 1, ready_rise - last);
    if (ready_rise - last != CHN_READY_RISE)
      fail($sformatf("set %0d: chn_ready rose at edge +%0d, expected +%0d", trial + 1,
                     ready_rise - last, CHN_READY_RISE));

    // Read just before the completion on a cfg_clk edge, else just after it
    read_weights(last + far, data);
    judge(trial, address_edge + 1 - last, done, data);

    previous_valid = 1;
    previous_target = 16'(TARGET[trial]);
  endtask

  initial begin
    // Load the pool's sets
    shape_mem = '{default: '0};
    $readmemh("tests/cases/link/shape.hex", shape_mem);
    if (shape_mem[0] != POOL_BLOCKS || shape_mem[1] != POOL_SETS || shape_mem[2] != SHAPE_MAGIC)
      fail("tests/cases/link does not hold the expected pool");
    $readmemh("tests/cases/link/sets.hex", set_mem);
    if ($isunknown(set_mem[SET_BEATS - 1]) || !set_mem[0][64])
      fail("set 0 of the pool unreadable");

    // Reset both domains
    wait_cycles(24);
    cfg_rst_n = 1;

    // Send two sets after each release of rst_n
    for (int trial = 0; trial < TRIALS; trial++) begin
      if (trial % 2 == 0) begin
        reset_core(H1_ON_CFG[trial]);
        previous_valid = 0;
        previous_target = '0;
      end
      run_trial(trial);
    end

    // Report each edge as the readings bound it
    for (int replacing = 0; replacing < 2; replacing++) begin
      for (int number = 0; number < EVENTS; number++) begin
        string what;
        if (!replacing && number == 2) continue;
        what = $sformatf("%s, %s", kind_name(replacing), event_name(number));
        if (new_after[replacing][number] == UNSEEN)
          fail($sformatf("%s: no reading shows it", what));
        if (new_after[replacing][number] != old_after[replacing][number] + 1)
          fail($sformatf("%s: readings leave it between edges +%0d and +%0d", what,
                         old_after[replacing][number] + 1, new_after[replacing][number]));
        $display("set_edge: %s at edge +%0d, not after +%0d (set %0d) but after +%0d (set %0d)",
                 what, new_after[replacing][number], old_after[replacing][number],
                 old_trial[replacing][number] + 1, new_after[replacing][number],
                 new_trial[replacing][number] + 1);
        if (new_after[replacing][number] != EXPECTED_EDGE[number])
          fail($sformatf("%s at edge +%0d, expected +%0d", what, new_after[replacing][number],
                         EXPECTED_EDGE[number]));
      end
    end
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule

// Block and weight-set control
module fde_ctrl
  import fde_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  output logic                   phase,
  output logic                   fill_ready,
  output logic [1:0]             fill_slot,
  input  logic                   fill_done,
  input  logic [15:0]            block_count,
  output logic                   eng_start,
  output logic [1:0]             eng_slot,
  output logic                   eng_wgt_half,
  output logic                   eng_wgt_zero,
  input  logic                   eng_idle,
  input  logic                   eng_done,
  output logic                   dm_start,
  output logic [1:0]             dm_slot,
  output logic                   dm_mod16,
  output logic [15:0]            dm_threshold,
  input  logic                   dm_idle,
  input  logic                   dm_done,
  output logic                   out_valid,
  output logic [1:0]             out_slot,
  output logic                   out_mod16,
  input  logic                   out_done,
  output logic [15:0]            next_block,
  output logic                   pend_half,
  input  logic                   wgt_req,
  input  logic [15:0]            wgt_req_target,
  output logic                   wgt_grant,
  input  logic                   set_done,
  input  logic [15:0]            set_target,
  input  logic                   set_late,
  input  logic [15:0]            set_threshold,
  input  logic                   wu_busy,
  input  logic                   wu_waiting,
  input  logic                   err_tlast_early,
  input  logic                   err_tlast_missing,
  input  logic                   err_rejected,
  input  logic                   err_orphan,
  input  logic                   err_cut,
  input  logic                   cfg_mod16,
  input  logic [STATUS_BITS-1:0] status_clear,
  output logic [STATUS_BITS-1:0] status,
  output logic [31:0]            weight_state,
  output logic [16:0]            last_started
);

  typedef enum logic [2:0] {
    SLOT_FREE,
    SLOT_FILLING,
    SLOT_READY,
    SLOT_TRANSFORMING,
    SLOT_DRAINING
  } slot_state_t;

  slot_state_t [3:0] slot_state;
  logic [3:0]        slot_free;
  logic              any_free;
  logic [1:0]        lowest_free;
  logic              take_slot;

  logic [3:0][1:0]   order;
  logic [2:0]        fill_pointer;
  logic [2:0]        start_pointer;
  logic [2:0]        demap_pointer;
  logic [2:0]        output_pointer;
  logic [2:0]        start_next;
  logic [1:0]        head_slot_next;
  logic              ready_waiting;
  logic              demap_waiting;

  logic [3:0][15:0]  slot_number;
  logic [3:0][15:0]  slot_threshold;
  logic [3:0]        slot_mod16;
  logic [15:0]       head_number;
  logic [15:0]       head_number_next;
  logic [15:0]       head_distance;

  logic              cur_valid;
  logic              cur_half;
  logic              pend_valid;
  logic [15:0]       pend_target;
  logic              pend_late;
  logic [1:0][15:0]  half_threshold;
  logic              plan_switch;
  logic              plan_late;
  logic              start_hold;
  logic [15:0]       start_threshold;
  logic [15:0]       request_distance;
  logic              request_fits;

  logic [STATUS_BITS-1:0] status_set;

  // Toggle the port phase
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  // Find the lowest free slot
  for (genvar s = 0; s < 4; s++) begin : g_free
    assign slot_free[s] = slot_state[s] == SLOT_FREE;
  end

  assign any_free = |slot_free;

  always_comb begin
    lowest_free = 2'd3;
    for (int s = 2; s >= 0; s--) begin
      if (slot_free[s]) begin
        lowest_free = 2'(s);
      end
    end
  end

  assign take_slot = !fill_ready && any_free;

  // Give the framer a slot to fill
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_ready <= 1'b0;
      fill_slot <= '0;
    end else if (take_slot) begin
      fill_ready <= 1'b1;
      fill_slot <= lowest_free;
    end else if (fill_done) begin
      fill_ready <= 1'b0;
    end
  end

  // Pick the oldest slot for each unit from the fill order
  assign demap_waiting = demap_pointer != start_pointer;
  assign dm_slot = order[demap_pointer[1:0]];
  assign out_slot = order[output_pointer[1:0]];
  assign out_valid = output_pointer != demap_pointer;
  assign next_block = ready_waiting ? head_number : block_count;

  // Look up the head slot and its block number a cycle ahead
  // The lookup takes the next start pointer and bypasses a fill that completes
  // in this cycle, so the registers always equal a lookup from start_pointer.
  // That lookup, read in the same cycle, left too little time for the weight
  // link's target compare on next_block.
  assign start_next = rst ? 3'd0 : start_pointer + 3'(eng_start);
  assign head_slot_next = (fill_done && fill_pointer[1:0] == start_next[1:0]) ? fill_slot : order[start_next[1:0]];
  assign head_number_next = (fill_done && fill_slot == head_slot_next) ? block_count : slot_number[head_slot_next];

  always_ff @(posedge clk) begin
    eng_slot <= head_slot_next;
    head_number <= head_number_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_waiting <= 1'b0;
    end else begin
      ready_waiting <= start_next != fill_pointer + 3'(fill_done);
    end
  end

  // Start the engine on a settled plan only
  assign eng_start = eng_idle && ready_waiting && !start_hold && !wgt_grant;
  assign dm_start = dm_idle && demap_waiting;

  // Move slots through their states
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_state <= {4{SLOT_FREE}};
      fill_pointer <= '0;
      start_pointer <= '0;
      demap_pointer <= '0;
      output_pointer <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (take_slot && lowest_free == 2'(s)) begin
          slot_state[s] <= SLOT_FILLING;
        end
        if (fill_done && fill_slot == 2'(s)) begin
          slot_state[s] <= SLOT_READY;
        end
        if (eng_start && eng_slot == 2'(s)) begin
          slot_state[s] <= SLOT_TRANSFORMING;
        end
        if (dm_start && dm_slot == 2'(s)) begin
          slot_state[s] <= SLOT_DRAINING;
        end
        if (out_done && out_slot == 2'(s)) begin
          slot_state[s] <= SLOT_FREE;
        end
      end
      if (fill_done) begin
        fill_pointer <= fill_pointer + 3'd1;
      end
      if (eng_start) begin
        start_pointer <= start_pointer + 3'd1;
      end
      if (dm_start) begin
        demap_pointer <= demap_pointer + 3'd1;
      end
      if (out_done) begin
        output_pointer <= output_pointer + 3'd1;
      end
    end
  end

  // Record the fill order and block number
  always_ff @(posedge clk) begin
    if (fill_done) begin
      order[fill_pointer[1:0]] <= fill_slot;
      slot_number[fill_slot] <= block_count;
    end
  end

  // Decide the weight switch a cycle ahead of the start
  assign head_distance = head_number - pend_target;

  always_ff @(posedge clk) begin
    plan_switch <= pend_valid && !head_distance[15];
    plan_late <= pend_late || head_distance != 16'd0;
  end

  // Hold starts for a cycle after any change to the head slot or the pending set.
  // The switch decision is registered, so it lags such a change by one cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      start_hold <= 1'b1;
    end else begin
      start_hold <= fill_done || eng_start || set_done || wgt_grant;
    end
  end

  // Describe the starting block
  assign eng_wgt_half = cur_half ^ plan_switch;
  assign eng_wgt_zero = !cur_valid && !plan_switch;
  assign start_threshold = eng_wgt_zero ? 16'd0 : half_threshold[eng_wgt_half];

  always_ff @(posedge clk) begin
    if (eng_start) begin
      slot_threshold[eng_slot] <= start_threshold;
      slot_mod16[eng_slot] <= cfg_mod16;
    end
  end

  assign dm_mod16 = slot_mod16[dm_slot];
  assign dm_threshold = slot_threshold[dm_slot];
  assign out_mod16 = slot_mod16[out_slot];

  always_ff @(posedge clk) begin
    if (rst) begin
      last_started <= '0;
    end else if (eng_start) begin
      last_started <= {1'b1, head_number};
    end
  end

  // Grant a waiting set when the pending half is free or holds a later target
  assign request_distance = wgt_req_target - pend_target;
  assign request_fits = !pend_valid || request_distance[15] || request_distance == 16'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      wgt_grant <= 1'b0;
    end else begin
      wgt_grant <= wgt_req && !wgt_grant && !set_done && request_fits;
    end
  end

  // Track the current and pending weight halves
  always_ff @(posedge clk) begin
    if (rst) begin
      cur_valid <= 1'b0;
      cur_half <= 1'b0;
      pend_valid <= 1'b0;
      pend_target <= '0;
      pend_late <= 1'b0;
    end else begin
      if (eng_start && plan_switch) begin
        cur_valid <= 1'b1;
        cur_half <= !cur_half;
        pend_valid <= 1'b0;
      end
      if (wgt_grant) begin
        pend_valid <= 1'b0;
      end
      if (set_done) begin
        pend_valid <= 1'b1;
        pend_target <= set_target;
        pend_late <= set_late;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (set_done) begin
      half_threshold[pend_half] <= set_threshold;
    end
  end

  assign pend_half = !cur_half;

  logic [STATUS_BITS-1:0] clear_seen;
  logic [STATUS_BITS-1:0] clear_now;

  // Keep the sticky status bits, letting a new event win over a clear
  always_comb begin
    status_set = '0;
    status_set[ST_NO_WEIGHTS] = eng_start && eng_wgt_zero;
    status_set[ST_SET_LATE] = eng_start && plan_switch && plan_late;
    status_set[ST_SET_REJECTED] = err_rejected;
    status_set[ST_TLAST_EARLY] = err_tlast_early;
    status_set[ST_TLAST_MISSING] = err_tlast_missing;
    status_set[ST_CHN_ORPHAN] = err_orphan;
    status_set[ST_CHN_CUT] = err_cut;
  end

  // Clear on the first clk edge of a clear pulse only
  // The pulse lasts one cfg_clk cycle, which is two clk edges, so clearing on
  // both would lose an event that lands on the first.
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_seen <= '0;
    end else begin
      clear_seen <= status_clear;
    end
  end

  assign clear_now = status_clear & ~clear_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      status <= '0;
    end else begin
      status <= (status & ~clear_now) | status_set;
    end
  end

  assign weight_state = {pend_target, 11'd0, cur_half, wu_waiting, wu_busy, pend_valid, cur_valid};

endmodule

// Grassland-FDE top level
module fde
  import fde_pkg::*;
(
  input  logic          clk,
  input  logic          cfg_clk,
  input  logic          rst_n,
  input  logic          cfg_rst_n,

  input  logic [63:0]   smp_tdata,
  input  logic          smp_tvalid,
  output logic          smp_tready,
  input  logic          smp_tlast,

  input  logic [63:0]   chn_data,
  input  logic          chn_valid,
  output logic          chn_ready,
  input  logic          chn_hdr,

  output logic [63:0]   llr_tdata,
  output logic          llr_tvalid,
  input  logic          llr_tready,
  output logic          llr_tlast,

  input  logic [11:0]   axil_awaddr,
  input  logic          axil_awvalid,
  output logic          axil_awready,
  input  logic [31:0]   axil_wdata,
  input  logic [3:0]    axil_wstrb,
  input  logic          axil_wvalid,
  output logic          axil_wready,
  output logic [1:0]    axil_bresp,
  output logic          axil_bvalid,
  input  logic          axil_bready,
  input  logic [11:0]   axil_araddr,
  input  logic          axil_arvalid,
  output logic          axil_arready,
  output logic [31:0]   axil_rdata,
  output logic [1:0]    axil_rresp,
  output logic          axil_rvalid,
  input  logic          axil_rready,

  input  logic [127:0]  pt_in_data,
  input  logic          pt_in_valid,
  output logic [127:0]  pt_out_data,
  output logic          pt_out_valid,

  input  logic          scan_en,
  input  logic [23:0]   scan_in,
  output logic [23:0]   scan_out
);

  logic [5:0] core_resets;
  logic [1:0] config_resets;
  logic       rst;
  logic       rst_west;
  logic       rst_north;
  logic       rst_east;
  logic       rst_llr_gates;
  logic       rst_passthru;
  logic       cfg_rst;
  logic       cfg_rst_axil;

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Resets, one synchronizer second stage per load group
  // Copy 0 resets the units. Each other copy serves a few nearby loads (the
  // handshake gating at one pin side, the LLR output's clock gates, the
  // pass-through), so that these paths do not wait at the end of the units'
  // reset tree. Every copy is cleared from the port exactly as copy 0.
  fde_reset_sync #(
    .COPIES(6)
  ) u_rst_sync (
    .clk     (clk),
    .rst_in_n(rst_n),
    .rst_out (core_resets)
  );

  assign rst = core_resets[0];
  assign rst_west = core_resets[1];
  assign rst_north = core_resets[2];
  assign rst_east = core_resets[3];
  assign rst_llr_gates = core_resets[4];
  assign rst_passthru = core_resets[5];

  fde_reset_sync #(
    .COPIES(2)
  ) u_cfg_rst_sync (
    .clk     (cfg_clk),
    .rst_in_n(cfg_rst_n),
    .rst_out (config_resets)
  );

  assign cfg_rst = config_resets[0];
  assign cfg_rst_axil = config_resets[1];

  // Handshakes, held inactive while their domain is in reset
  logic          smp_tready_unit;
  logic          chn_ready_unit;
  logic          llr_tvalid_unit;
  logic          pt_out_valid_unit;
  logic          axil_awready_unit;
  logic          axil_wready_unit;
  logic          axil_bvalid_unit;
  logic          axil_arready_unit;
  logic          axil_rvalid_unit;

  assign smp_tready = smp_tready_unit && !rst_west;
  assign chn_ready = chn_ready_unit && !rst_north;
  assign llr_tvalid = llr_tvalid_unit && !rst_east;
  assign pt_out_valid = pt_out_valid_unit && !rst_east;
  assign axil_awready = axil_awready_unit && !cfg_rst_axil;
  assign axil_wready = axil_wready_unit && !cfg_rst_axil;
  assign axil_bvalid = axil_bvalid_unit && !cfg_rst_axil;
  assign axil_arready = axil_arready_unit && !cfg_rst_axil;
  assign axil_rvalid = axil_rvalid_unit && !cfg_rst_axil;

  // Control to units
  logic                phase;
  logic                fill_ready;
  logic [1:0]          fill_slot;
  logic                fill_done;
  logic [15:0]         block_count;
  logic                eng_start;
  logic [1:0]          eng_slot;
  logic                eng_wgt_half;
  logic                eng_wgt_zero;
  logic                eng_idle;
  logic                eng_done;
  logic                eng_p7_wr;
  logic                dm_start;
  logic [1:0]          dm_slot;
  logic                dm_mod16;
  logic [15:0]         dm_threshold;
  logic                dm_idle;
  logic                dm_done;
  logic [1:0]          dm_cur_slot;
  logic [5:0]          dm_words;
  logic                out_valid;
  logic [1:0]          out_slot;
  logic                out_mod16;
  logic                out_done;
  logic [15:0]         next_block;
  logic                pend_half;
  logic                wgt_req;
  logic [15:0]         wgt_req_target;
  logic                wgt_grant;
  logic                set_done;
  logic [15:0]         set_target;
  logic                set_late;
  logic [15:0]         set_threshold;
  logic                wu_busy;
  logic                wu_waiting;
  logic                err_tlast_early;
  logic                err_tlast_missing;
  logic                err_rejected;
  logic                err_orphan;
  logic                err_cut;
  logic                cfg_mod16;
  logic [STATUS_BITS-1:0] status_clear;
  logic [STATUS_BITS-1:0] status;
  logic [31:0]         weight_state;
  logic [16:0]         last_started;

  // Bank ports, engine and side units
  logic [3:0]          eng_rd_en;
  logic [3:0][6:0]     eng_rd_addr;
  logic [3:0]          eng_wr_en;
  logic [3:0][6:0]     eng_wr_addr;
  logic [3:0][63:0]    eng_wr_data;
  logic                fr_wr_en;
  logic [1:0]          fr_wr_bank;
  logic [6:0]          fr_wr_addr;
  logic [63:0]         fr_wr_data;
  logic [3:0]          dm_rd_en;
  logic [3:0][6:0]     dm_rd_addr;
  logic [3:0]          bank_rd_en;
  logic [3:0][6:0]     bank_rd_addr;
  logic [3:0][63:0]    bank_rd_data;
  logic [3:0]          bank_wr_en;
  logic [3:0][6:0]     bank_wr_addr;
  logic [3:0][63:0]    bank_wr_data;

  // Weight memory ports
  logic                eng_wgt_rd_en;
  logic [5:0]          eng_wgt_rd_addr;
  logic                wu_wgt_wr_en;
  logic [5:0]          wu_wgt_wr_addr;
  logic [255:0]        wu_wgt_wr_data;
  logic                wgt_ce;
  logic                wgt_we;
  logic [5:0]          wgt_addr;
  logic [255:0]        wgt_rd_data;

  // Channel memory port
  logic                chan_ce;
  logic                chan_we;
  logic [7:0]          chan_addr;
  logic [31:0]         chan_wd;
  logic [31:0]         chan_rd;

  // LLR memory ports
  logic                dm_llr_wr_en;
  logic                dm_llr_wr_sel;
  logic [5:0]          dm_llr_wr_addr;
  logic [255:0]        dm_llr_wr_data;
  logic                out_llr_rd_en;
  logic                out_llr_rd_sel;
  logic [5:0]          out_llr_rd_addr;
  logic [1:0]          llr_ce;
  logic [1:0]          llr_we;
  logic [1:0][5:0]     llr_addr;
  logic [1:0][255:0]   llr_rd_data;

  fde_ctrl u_ctrl (
    .clk              (clk),
    .rst              (rst),
    .phase            (phase),
    .fill_ready       (fill_ready),
    .fill_slot        (fill_slot),
    .fill_done        (fill_done),
    .block_count      (block_count),
    .eng_start        (eng_start),
    .eng_slot         (eng_slot),
    .eng_wgt_half     (eng_wgt_half),
    .eng_wgt_zero     (eng_wgt_zero),
    .eng_idle         (eng_idle),
    .eng_done         (eng_done),
    .dm_start         (dm_start),
    .dm_slot          (dm_slot),
    .dm_mod16         (dm_mod16),
    .dm_threshold     (dm_threshold),
    .dm_idle          (dm_idle),
    .dm_done          (dm_done),
    .out_valid        (out_valid),
    .out_slot         (out_slot),
    .out_mod16        (out_mod16),
    .out_done         (out_done),
    .next_block       (next_block),
    .pend_half        (pend_half),
    .wgt_req          (wgt_req),
    .wgt_req_target   (wgt_req_target),
    .wgt_grant        (wgt_grant),
    .set_done         (set_done),
    .set_target       (set_target),
    .set_late         (set_late),
    .set_threshold    (set_threshold),
    .wu_busy          (wu_busy),
    .wu_waiting       (wu_waiting),
    .err_tlast_early  (err_tlast_early),
    .err_tlast_missing(err_tlast_missing),
    .err_rejected     (err_rejected),
    .err_orphan       (err_orphan),
    .err_cut          (err_cut),
    .cfg_mod16        (cfg_mod16),
    .status_clear     (status_clear),
    .status           (status),
    .weight_state     (weight_state),
    .last_started     (last_started)
  );

  fde_framer u_framer (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .phase            (phase),
    .smp_tdata        (smp_tdata),
    .smp_tvalid       (smp_tvalid),
    .smp_tready       (smp_tready_unit),
    .smp_tlast        (smp_tlast),
    .fill_ready       (fill_ready),
    .fill_slot        (fill_slot),
    .fill_done        (fill_done),
    .block_count      (block_count),
    .wr_en            (fr_wr_en),
    .wr_bank          (fr_wr_bank),
    .wr_addr          (fr_wr_addr),
    .wr_data          (fr_wr_data),
    .err_tlast_early  (err_tlast_early),
    .err_tlast_missing(err_tlast_missing)
  );

  fde_engine u_engine (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .phase       (phase),
    .start       (eng_start),
    .slot        (eng_slot),
    .wgt_half    (eng_wgt_half),
    .wgt_zero    (eng_wgt_zero),
    .idle        (eng_idle),
    .done        (eng_done),
    .p7_wr       (eng_p7_wr),
    .bank_rd_en  (eng_rd_en),
    .bank_rd_addr(eng_rd_addr),
    .bank_rd_data(bank_rd_data),
    .bank_wr_en  (eng_wr_en),
    .bank_wr_addr(eng_wr_addr),
    .bank_wr_data(eng_wr_data),
    .wgt_rd_en   (eng_wgt_rd_en),
    .wgt_rd_addr (eng_wgt_rd_addr),
    .wgt_rd_data (wgt_rd_data)
  );

  fde_weight #(
    .WEIGHT_CYCLES(WEIGHT_CYCLES)
  ) u_weight (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .phase         (phase),
    .chn_data      (chn_data),
    .chn_valid     (chn_valid),
    .chn_ready     (chn_ready_unit),
    .chn_hdr       (chn_hdr),
    .chan_ce       (chan_ce),
    .chan_we       (chan_we),
    .chan_addr     (chan_addr),
    .chan_wd       (chan_wd),
    .chan_rd       (chan_rd),
    .wgt_wr_en     (wu_wgt_wr_en),
    .wgt_wr_addr   (wu_wgt_wr_addr),
    .wgt_wr_data   (wu_wgt_wr_data),
    .next_block    (next_block),
    .pend_half     (pend_half),
    .req           (wgt_req),
    .req_target    (wgt_req_target),
    .grant         (wgt_grant),
    .set_done      (set_done),
    .set_target    (set_target),
    .set_late      (set_late),
    .set_threshold (set_threshold),
    .busy          (wu_busy),
    .waiting       (wu_waiting),
    .err_rejected  (err_rejected),
    .err_orphan    (err_orphan),
    .err_cut       (err_cut)
  );

  fde_demap u_demap (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .phase        (phase),
    .start        (dm_start),
    .slot         (dm_slot),
    .mod16        (dm_mod16),
    .threshold    (dm_threshold),
    .idle         (dm_idle),
    .done         (dm_done),
    .p7_wr        (eng_p7_wr),
    .bank_rd_en   (dm_rd_en),
    .bank_rd_addr (dm_rd_addr),
    .bank_rd_data (bank_rd_data),
    .llr_wr_en    (dm_llr_wr_en),
    .llr_wr_sel   (dm_llr_wr_sel),
    .llr_wr_addr  (dm_llr_wr_addr),
    .llr_wr_data  (dm_llr_wr_data),
    .cur_slot     (dm_cur_slot),
    .words_written(dm_words)
  );

  fde_llr_out u_llr_out (
    .clk        (clk),
    .rst        (rst),
    .gate_rst   (rst_llr_gates),
    .scan_en    (scan_en),
    .phase      (phase),
    .blk_valid  (out_valid),
    .blk_slot   (out_slot),
    .blk_mod16  (out_mod16),
    .blk_done   (out_done),
    .dm_idle    (dm_idle),
    .dm_slot    (dm_cur_slot),
    .dm_words   (dm_words),
    .llr_rd_en  (out_llr_rd_en),
    .llr_rd_sel (out_llr_rd_sel),
    .llr_rd_addr(out_llr_rd_addr),
    .llr_rd_data(llr_rd_data),
    .llr_tdata  (llr_tdata),
    .llr_tvalid (llr_tvalid_unit),
    .llr_tready (llr_tready),
    .llr_tlast  (llr_tlast)
  );

  fde_regs u_regs (
    .cfg_clk     (cfg_clk),
    .cfg_rst     (cfg_rst),
    .axil_awaddr (axil_awaddr),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready_unit),
    .axil_wdata  (axil_wdata),
    .axil_wstrb  (axil_wstrb),
    .axil_wvalid (axil_wvalid),
    .axil_wready (axil_wready_unit),
    .axil_bresp  (axil_bresp),
    .axil_bvalid (axil_bvalid_unit),
    .axil_bready (axil_bready),
    .axil_araddr (axil_araddr),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready_unit),
    .axil_rdata  (axil_rdata),
    .axil_rresp  (axil_rresp),
    .axil_rvalid (axil_rvalid_unit),
    .axil_rready (axil_rready),
    .cfg_mod16   (cfg_mod16),
    .status_clear(status_clear),
    .status      (status),
    .block_count (block_count),
    .weight_state(weight_state),
    .last_started(last_started)
  );

  fde_passthru u_passthru (
    .clk         (clk),
    .rst         (rst_passthru),
    .scan_en     (scan_en),
    .pt_in_data  (pt_in_data),
    .pt_in_valid (pt_in_valid),
    .pt_out_data (pt_out_data),
    .pt_out_valid(pt_out_valid_unit)
  );

  // Bank ports: engine on phase 0, framer and demapper on phase 1
  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign bank_rd_en[b] = phase ? dm_rd_en[b] : eng_rd_en[b];
    assign bank_rd_addr[b] = phase ? dm_rd_addr[b] : eng_rd_addr[b];
    assign bank_wr_en[b] = phase ? (fr_wr_en && fr_wr_bank == 2'(b)) : eng_wr_en[b];
    assign bank_wr_addr[b] = phase ? fr_wr_addr : eng_wr_addr[b];
    assign bank_wr_data[b] = phase ? fr_wr_data : eng_wr_data[b];
  end

  fde_bank_ram u_bank0 (
    .clk    (clk),
    .rd_en  (bank_rd_en[0]),
    .rd_addr(bank_rd_addr[0]),
    .rd_data(bank_rd_data[0]),
    .wr_en  (bank_wr_en[0]),
    .wr_addr(bank_wr_addr[0]),
    .wr_data(bank_wr_data[0])
  );

  fde_bank_ram u_bank1 (
    .clk    (clk),
    .rd_en  (bank_rd_en[1]),
    .rd_addr(bank_rd_addr[1]),
    .rd_data(bank_rd_data[1]),
    .wr_en  (bank_wr_en[1]),
    .wr_addr(bank_wr_addr[1]),
    .wr_data(bank_wr_data[1])
  );

  fde_bank_ram u_bank2 (
    .clk    (clk),
    .rd_en  (bank_rd_en[2]),
    .rd_addr(bank_rd_addr[2]),
    .rd_data(bank_rd_data[2]),
    .wr_en  (bank_wr_en[2]),
    .wr_addr(bank_wr_addr[2]),
    .wr_data(bank_wr_data[2])
  );

  fde_bank_ram u_bank3 (
    .clk    (clk),
    .rd_en  (bank_rd_en[3]),
    .rd_addr(bank_rd_addr[3]),
    .rd_data(bank_rd_data[3]),
    .wr_en  (bank_wr_en[3]),
    .wr_addr(bank_wr_addr[3]),
    .wr_data(bank_wr_data[3])
  );

  // Weight memory: engine reads on phase 0, weight unit writes on phase 1
  assign wgt_ce = phase ? wu_wgt_wr_en : eng_wgt_rd_en;
  assign wgt_we = phase && wu_wgt_wr_en;
  assign wgt_addr = phase ? wu_wgt_wr_addr : eng_wgt_rd_addr;

  fde_sp_ram #(
    .WORDS(64),
    .BITS (256)
  ) u_wgt (
    .clk (clk),
    .ce  (wgt_ce),
    .we  (wgt_we),
    .addr(wgt_addr),
    .wd  (wu_wgt_wr_data),
    .rd  (wgt_rd_data)
  );

  fde_sp_ram #(
    .WORDS(256),
    .BITS (32)
  ) u_chan (
    .clk (clk),
    .ce  (chan_ce),
    .we  (chan_we),
    .addr(chan_addr),
    .wd  (chan_wd),
    .rd  (chan_rd)
  );

  // LLR memories: demapper writes on phase 0, output reads on phase 1
  for (genvar m = 0; m < 2; m++) begin : g_llr
    assign llr_ce[m] = phase ? (out_llr_rd_en && out_llr_rd_sel == 1'(m)) : (dm_llr_wr_en && dm_llr_wr_sel == 1'(m));
    assign llr_we[m] = !phase && dm_llr_wr_en && dm_llr_wr_sel == 1'(m);
    assign llr_addr[m] = phase ? out_llr_rd_addr : dm_llr_wr_addr;
  end

  fde_sp_ram #(
    .WORDS(64),
    .BITS (256)
  ) u_llr0 (
    .clk (clk),
    .ce  (llr_ce[0]),
    .we  (llr_we[0]),
    .addr(llr_addr[0]),
    .wd  (dm_llr_wr_data),
    .rd  (llr_rd_data[0])
  );

  fde_sp_ram #(
    .WORDS(64),
    .BITS (256)
  ) u_llr1 (
    .clk (clk),
    .ce  (llr_ce[1]),
    .we  (llr_we[1]),
    .addr(llr_addr[1]),
    .wd  (dm_llr_wr_data),
    .rd  (llr_rd_data[1])
  );

endmodule

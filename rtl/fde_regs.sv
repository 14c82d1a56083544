// Configuration registers
module fde_regs
  import fde_pkg::*;
(
  input  logic                   cfg_clk,
  input  logic                   cfg_rst,
  input  logic [11:0]            axil_awaddr,
  input  logic                   axil_awvalid,
  output logic                   axil_awready,
  input  logic [31:0]            axil_wdata,
  input  logic [3:0]             axil_wstrb,
  input  logic                   axil_wvalid,
  output logic                   axil_wready,
  output logic [1:0]             axil_bresp,
  output logic                   axil_bvalid,
  input  logic                   axil_bready,
  input  logic [11:0]            axil_araddr,
  input  logic                   axil_arvalid,
  output logic                   axil_arready,
  output logic [31:0]            axil_rdata,
  output logic [1:0]             axil_rresp,
  output logic                   axil_rvalid,
  input  logic                   axil_rready,
  output logic                   cfg_mod16,
  output logic [STATUS_BITS-1:0] status_clear,
  input  logic [STATUS_BITS-1:0] status,
  input  logic [15:0]            block_count,
  input  logic [31:0]            weight_state,
  input  logic [16:0]            last_started
);

  localparam logic [9:0] WORD_ID = 10'd0;
  localparam logic [9:0] WORD_CTRL = 10'd1;
  localparam logic [9:0] WORD_STATUS = 10'd2;
  localparam logic [9:0] WORD_BLOCK = 10'd3;
  localparam logic [9:0] WORD_WEIGHTS = 10'd4;
  localparam logic [9:0] WORD_CONFIG = 10'd5;
  localparam logic [9:0] WORD_STARTED = 10'd6;

  logic                   address_held;
  logic                   data_held;
  logic [9:0]             write_word;
  logic [STATUS_BITS-1:0] write_bits;
  logic                   write_lane;
  logic                   address_accept;
  logic                   data_accept;
  logic                   write_now;
  logic                   address_held_next;
  logic                   data_held_next;

  logic [9:0]             read_word;
  logic                   read_pending;
  logic                   read_accept;
  logic                   read_now;
  logic                   read_pending_next;
  logic                   rvalid_next;
  logic [31:0]            read_value;

  // Answer every transfer with OKAY
  assign axil_bresp = 2'b00;
  assign axil_rresp = 2'b00;

  // Hold the write address and data until both are in
  assign address_accept = axil_awvalid && axil_awready;
  assign data_accept = axil_wvalid && axil_wready;
  assign write_now = address_held && data_held && (!axil_bvalid || axil_bready);
  assign address_held_next = address_accept || (address_held && !write_now);
  assign data_held_next = data_accept || (data_held && !write_now);

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      axil_awready <= 1'b0;
      axil_wready <= 1'b0;
      axil_bvalid <= 1'b0;
    end else begin
      address_held <= address_held_next;
      data_held <= data_held_next;
      axil_awready <= !address_held_next;
      axil_wready <= !data_held_next;
      axil_bvalid <= write_now || (axil_bvalid && !axil_bready);
    end
  end

  // Capture the write fields
  always_ff @(posedge cfg_clk) begin
    if (address_accept) begin
      write_word <= axil_awaddr[11:2];
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (data_accept) begin
      write_bits <= axil_wdata[STATUS_BITS-1:0];
      write_lane <= axil_wstrb[0];
    end
  end

  // Write CTRL and pulse the status clears
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      cfg_mod16 <= 1'b1;
      status_clear <= '0;
    end else begin
      if (write_now && write_word == WORD_CTRL && write_lane) begin
        cfg_mod16 <= write_bits[0];
      end
      if (write_now && write_word == WORD_STATUS && write_lane) begin
        status_clear <= write_bits;
      end else begin
        status_clear <= '0;
      end
    end
  end

  // Hold one read address until its data has been taken
  assign read_accept = axil_arvalid && axil_arready;
  assign read_now = read_pending && (!axil_rvalid || axil_rready);
  assign read_pending_next = read_accept || (read_pending && !read_now);
  assign rvalid_next = read_now || (axil_rvalid && !axil_rready);

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      read_pending <= 1'b0;
      axil_arready <= 1'b0;
      axil_rvalid <= 1'b0;
    end else begin
      read_pending <= read_pending_next;
      axil_arready <= !read_pending_next && !rvalid_next;
      axil_rvalid <= rvalid_next;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (read_accept) begin
      read_word <= axil_araddr[11:2];
    end
  end

  // Select the read value
  always_comb begin
    case (read_word)
      WORD_ID: read_value = ID_VALUE;
      WORD_CTRL: read_value = 32'(cfg_mod16);
      WORD_STATUS: read_value = 32'(status);
      WORD_BLOCK: read_value = 32'(block_count);
      WORD_WEIGHTS: read_value = weight_state;
      WORD_CONFIG: read_value = 32'(WEIGHT_CYCLES);
      WORD_STARTED: read_value = 32'(last_started);
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      axil_rdata <= '0;
    end else if (read_now) begin
      axil_rdata <= read_value;
    end
  end

endmodule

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

  logic                   address_valid;
  logic                   address_open;
  logic                   address_taken;
  logic                   address_held;
  logic                   address_held_next;
  logic [9:0]             write_word;

  logic                   data_valid;
  logic                   data_open;
  logic                   data_taken;
  logic                   data_held;
  logic                   data_held_next;
  logic [STATUS_BITS-1:0] write_bits;
  logic                   write_lane;

  logic                   write_now;

  logic                   read_valid;
  logic                   read_open;
  logic                   read_taken;
  logic [9:0]             read_word;
  logic [31:0]            read_value;

  // Answer every transfer with OKAY
  assign axil_bresp = 2'b00;
  assign axil_rresp = 2'b00;

  // Register the request valids and remember which edges had ready high
  // A ready output is never high in two cycles running, so the registered valid and the ready of the edge before tell whether a transfer happened.
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      address_valid <= 1'b0;
      address_open <= 1'b0;
      data_valid <= 1'b0;
      data_open <= 1'b0;
      read_valid <= 1'b0;
      read_open <= 1'b0;
    end else begin
      address_valid <= axil_awvalid;
      address_open <= axil_awready;
      data_valid <= axil_wvalid;
      data_open <= axil_wready;
      read_valid <= axil_arvalid;
      read_open <= axil_arready;
    end
  end

  assign address_taken = address_valid && address_open;
  assign data_taken = data_valid && data_open;
  assign read_taken = read_valid && read_open;

  // Register the write address and data on every edge that may take them
  always_ff @(posedge cfg_clk) begin
    if (axil_awready) begin
      write_word <= axil_awaddr[11:2];
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (axil_wready) begin
      write_bits <= axil_wdata[STATUS_BITS-1:0];
      write_lane <= axil_wstrb[0];
    end
  end

  // Hold the write address and data until both are in and no response waits
  assign write_now = (address_taken || address_held) && (data_taken || data_held) && !axil_bvalid;
  assign address_held_next = (address_taken || address_held) && !write_now;
  assign data_held_next = (data_taken || data_held) && !write_now;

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
      axil_awready <= !axil_awready && !address_held_next;
      axil_wready <= !axil_wready && !data_held_next;
      axil_bvalid <= write_now || (axil_bvalid && !axil_bready);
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

  // Register the read address on every edge that may take it
  always_ff @(posedge cfg_clk) begin
    if (axil_arready) begin
      read_word <= axil_araddr[11:2];
    end
  end

  // Answer a read in the cycle after its address is taken
  // Reopen the address channel only once the data has gone, so that one read is held at a time.
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      axil_arready <= 1'b0;
      axil_rvalid <= 1'b0;
    end else begin
      axil_arready <= !axil_arready && !read_taken && !axil_rvalid;
      axil_rvalid <= read_taken || (axil_rvalid && !axil_rready);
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
    end else if (read_taken) begin
      axil_rdata <= read_value;
    end
  end

endmodule

// Single-port RAM
module fde_sp_ram #(
  parameter int WORDS = 64,
  parameter int BITS = 256
) (
  input  logic                     clk,
  input  logic                     ce,
  input  logic                     we,
  input  logic [$clog2(WORDS)-1:0] addr,
  input  logic [BITS-1:0]          wd,
  output logic [BITS-1:0]          rd
);

  // Pick the macro by size
  if (WORDS == 256 && BITS == 32) begin : g_256x32
    fakeram7_256x32 u_macro (
      .clk    (clk),
      .ce_in  (ce),
      .we_in  (we),
      .addr_in(addr),
      .wd_in  (wd),
      .rd_out (rd)
    );
  end else if (WORDS == 64 && BITS == 256) begin : g_64x256
    fakeram7_64x256 u_macro (
      .clk    (clk),
      .ce_in  (ce),
      .we_in  (we),
      .addr_in(addr),
      .wd_in  (wd),
      .rd_out (rd)
    );
  end

endmodule

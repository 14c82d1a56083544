// Grassland-FDE constants
package fde_pkg;

  // Weight unit cycles per bin
  localparam int WEIGHT_CYCLES = 8;

  // Real products per complex multiplier, four or three
  localparam int CMUL_PRODUCTS = 4;

  // Arithmetic shifts
  localparam int TWIDDLE_SHIFT = 10;
  localparam int WEIGHT_SHIFT = 4;
  localparam int RECIP_EXP = 9;
  localparam int THRESHOLD_SHIFT = 26;
  localparam int LLR_SHIFT = 4;

  // Register map
  localparam logic [31:0] ID_VALUE = 32'h46444531;
  localparam int STATUS_BITS = 7;
  localparam int ST_NO_WEIGHTS = 0;
  localparam int ST_SET_LATE = 1;
  localparam int ST_SET_REJECTED = 2;
  localparam int ST_TLAST_EARLY = 3;
  localparam int ST_TLAST_MISSING = 4;
  localparam int ST_CHN_ORPHAN = 5;
  localparam int ST_CHN_CUT = 6;

endpackage

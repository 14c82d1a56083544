// Twiddle table
module fde_twiddle_rom (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        valid,
  input  logic [7:0]  exponent,
  output logic [23:0] twiddle
);

  // Tabulate 1024 cos(2 pi r / 256) over a quarter wave
  function automatic logic [10:0] cosine(input logic [6:0] index);
    case (index)
      7'd0: return 11'd1024;
      7'd1: return 11'd1024;
      7'd2: return 11'd1023;
      7'd3: return 11'd1021;
      7'd4: return 11'd1019;
      7'd5: return 11'd1016;
      7'd6: return 11'd1013;
      7'd7: return 11'd1009;
      7'd8: return 11'd1004;
      7'd9: return 11'd999;
      7'd10: return 11'd993;
      7'd11: return 11'd987;
      7'd12: return 11'd980;
      7'd13: return 11'd972;
      7'd14: return 11'd964;
      7'd15: return 11'd955;
      7'd16: return 11'd946;
      7'd17: return 11'd936;
      7'd18: return 11'd926;
      7'd19: return 11'd915;
      7'd20: return 11'd903;
      7'd21: return 11'd891;
      7'd22: return 11'd878;
      7'd23: return 11'd865;
      7'd24: return 11'd851;
      7'd25: return 11'd837;
      7'd26: return 11'd822;
      7'd27: return 11'd807;
      7'd28: return 11'd792;
      7'd29: return 11'd775;
      7'd30: return 11'd759;
      7'd31: return 11'd742;
      7'd32: return 11'd724;
      7'd33: return 11'd706;
      7'd34: return 11'd688;
      7'd35: return 11'd669;
      7'd36: return 11'd650;
      7'd37: return 11'd630;
      7'd38: return 11'd610;
      7'd39: return 11'd590;
      7'd40: return 11'd569;
      7'd41: return 11'd548;
      7'd42: return 11'd526;
      7'd43: return 11'd505;
      7'd44: return 11'd483;
      7'd45: return 11'd460;
      7'd46: return 11'd438;
      7'd47: return 11'd415;
      7'd48: return 11'd392;
      7'd49: return 11'd369;
      7'd50: return 11'd345;
      7'd51: return 11'd321;
      7'd52: return 11'd297;
      7'd53: return 11'd273;
      7'd54: return 11'd249;
      7'd55: return 11'd224;
      7'd56: return 11'd200;
      7'd57: return 11'd175;
      7'd58: return 11'd150;
      7'd59: return 11'd125;
      7'd60: return 11'd100;
      7'd61: return 11'd75;
      7'd62: return 11'd50;
      7'd63: return 11'd25;
      7'd64: return 11'd0;
      default: return 11'd0;
    endcase
  endfunction

  logic        lookup_clk;
  logic [5:0]  angle;
  logic [1:0]  quadrant;
  logic [6:0]  cosine_index;
  logic [6:0]  sine_index;
  logic [6:0]  re_index;
  logic [6:0]  im_index;
  logic [10:0] re_magnitude;
  logic [10:0] im_magnitude;
  logic        re_negative;
  logic        im_negative;
  logic [11:0] re_value;
  logic [11:0] im_value;

  assign angle = exponent[5:0];
  assign quadrant = exponent[7:6];

  // Swap the table indexes by quadrant
  // The swap stays ahead of the table on purpose. A table read straight from
  // the exponent register lets synthesis move that register past the table,
  // which puts the exponent arithmetic and the table in one cycle.
  assign cosine_index = {1'b0, angle};
  assign sine_index = 7'd64 - {1'b0, angle};
  assign re_index = quadrant[0] ? sine_index : cosine_index;
  assign im_index = quadrant[0] ? cosine_index : sine_index;

  fde_clock_gate u_cg_lookup (
    .clk        (clk),
    .enable     (valid || rst),
    .test_enable(scan_en),
    .gated_clk  (lookup_clk)
  );

  // Look up both magnitudes and keep the signs
  always_ff @(posedge lookup_clk) begin
    re_magnitude <= cosine(re_index);
    im_magnitude <= cosine(im_index);
    re_negative <= quadrant[0] ^ quadrant[1];
    im_negative <= !quadrant[1];
  end

  // Apply signs
  assign re_value = re_negative ? -{1'b0, re_magnitude} : {1'b0, re_magnitude};
  assign im_value = im_negative ? -{1'b0, im_magnitude} : {1'b0, im_magnitude};
  assign twiddle = {im_value, re_value};

endmodule

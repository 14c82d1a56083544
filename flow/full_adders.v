// Full adders to FAx1
(* techmap_celltype = "$fa" *)
module _fa_to_fax1 (A, B, C, X, Y);
  parameter WIDTH = 1;
  (* force_downto *)
  input [WIDTH-1:0] A, B, C;
  (* force_downto *)
  output [WIDTH-1:0] X, Y;

  genvar i;
  generate for (i = 0; i < WIDTH; i = i + 1) begin : g_bit
    wire carry_n;
    wire sum_n;

    FAx1_ASAP7_75t_L u_fa (.A(A[i]), .B(B[i]), .CI(C[i]), .CON(carry_n), .SN(sum_n));
    assign X[i] = ~carry_n;
    assign Y[i] = ~sum_n;
  end endgenerate
endmodule

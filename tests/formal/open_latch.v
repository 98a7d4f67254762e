// Clock gate latch for single-clock proofs, left transparent once its flops take the enable.
(* techmap_celltype = "$dlatch" *)
module open_latch (EN, D, Q);
  parameter WIDTH = 1;
  parameter EN_POLARITY = 1'b1;

  input              EN;
  input  [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  assign Q = D;
endmodule

(* techmap_celltype = "$ff" *)
module seed_ff (D, Q);
  parameter WIDTH = 1;
  parameter _TECHMAP_WIREINIT_Q_ = 0;

  input  [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  wire [WIDTH-1:0] seed;
  wire [WIDTH-1:0] held;
  wire             started;

  generate
    if (_TECHMAP_WIREINIT_Q_ === {WIDTH{1'bx}}) begin : g_seeded
      \$ff #(.WIDTH(WIDTH)) u_held (.D(D), .Q(held));
      \$ff #(.WIDTH(1)) u_started (.D(1'b1), .Q(started));
      assign Q = started ? held : seed;
    end else begin : g_kept
      wire _TECHMAP_FAIL_ = 1'b1;
    end
  endgenerate

endmodule

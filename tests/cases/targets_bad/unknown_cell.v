// deliberate test fault: a cell of no known library, which the count must not skip
module small (input a, output y);
  wire n1;
  INVx1_ASAP7_75t_R u1 (.A(a), .Y(n1));
  inv_other u2 (.A(n1), .Y(y));
endmodule

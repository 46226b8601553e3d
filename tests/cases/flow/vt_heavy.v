// Deliberate failing input for check_vt: two of three cells are SLVT.
module vt_heavy (
  input  a,
  input  b,
  output y,
  output z
);

  wire inverted;

  INVx1_ASAP7_75t_SL u_first (.A(a), .Y(inverted));
  INVx1_ASAP7_75t_SL u_second (.A(inverted), .Y(y));
  INVx1_ASAP7_75t_R u_third (.A(b), .Y(z));

endmodule

module slvt_heavy (
  input a,
  input b,
  output y
);

  wire first;
  wire second;
  wire third;

  NAND2x1_ASAP7_75t_SL u_first (.A(a), .B(b), .Y(first));
  INVx2_ASAP7_75t_SL u_second (.A(first), .Y(second));
  BUFx4_ASAP7_75t_SL u_third (.A(second), .Y(third));
  INVx1_ASAP7_75t_R u_output (.A(third), .Y(y));

endmodule

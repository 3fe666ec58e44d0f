module handoff_sdc_bad (
  input  clk,
  input  d_in,
  output q_out,
  output spare_out
);

  wire q_n;
  wire spare_n;

  DFFHQNx1_ASAP7_75t_R first (.CLK(clk), .D(d_in), .QN(q_n));
  DFFHQNx1_ASAP7_75t_R second (.CLK(clk), .D(q_n), .QN(spare_n));
  INVx1_ASAP7_75t_R drive_q (.A(q_n), .Y(q_out));
  INVx1_ASAP7_75t_R drive_spare (.A(spare_n), .Y(spare_out));

endmodule

module flat_bad_lane (
  input core_clk,
  input data_in,
  output data_out
);

  wire leaf;
  wire received;
  wire captured_n;

  BUFx4_ASAP7_75t_R u_root (.A(core_clk), .Y(leaf));
  BUFx2_ASAP7_75t_R u_input (.A(data_in), .Y(received));
  DFFHQNx1_ASAP7_75t_R u_capture (.CLK(leaf), .D(received), .QN(captured_n));
  INVx1_ASAP7_75t_R u_output (.A(captured_n), .Y(data_out));

endmodule

module flat_bad (
  input core_clk,
  input d,
  output q
);

  wire leaf;
  wire launched_n;
  wire launched;

  BUFx4_ASAP7_75t_R u_root (.A(core_clk), .Y(leaf));
  DFFHQNx1_ASAP7_75t_R u_launch (.CLK(leaf), .D(d), .QN(launched_n));
  INVx1_ASAP7_75t_R u_drive (.A(launched_n), .Y(launched));
  flat_bad_lane u_lane0 (.core_clk(core_clk), .data_in(launched), .data_out(q));

endmodule

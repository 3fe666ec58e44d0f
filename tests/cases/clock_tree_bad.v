module lane_clock_bad (
  input core_clk,
  input d,
  output q
);

  wire root;
  wire near_leaf;
  wire far_leaf;
  wire first;
  wire first_n;
  wire second_n;

  BUFx4_ASAP7_75t_R u_root (.A(core_clk), .Y(root));
  BUFx4_ASAP7_75t_R u_near (.A(root), .Y(near_leaf));
  BUFx4_ASAP7_75t_R u_far (.A(root), .Y(far_leaf));

  DFFHQNx1_ASAP7_75t_R u_first (.CLK(near_leaf), .D(d), .QN(first_n));
  INVx1_ASAP7_75t_R u_invert (.A(first_n), .Y(first));
  DFFHQNx1_ASAP7_75t_R u_second (.CLK(far_leaf), .D(first), .QN(second_n));
  INVx1_ASAP7_75t_R u_output (.A(second_n), .Y(q));

endmodule

module gray_bus_bad (
  input rx_rclk,
  input core_clk,
  input tx_clk
);

  wire rx_tree;
  wire core_tree;
  wire tx_tree;
  wire elastic_write_0;
  wire elastic_write_0_sync;
  wire elastic_write_1;
  wire elastic_write_1_sync;
  wire elastic_write_2;
  wire elastic_write_2_sync;
  wire transmit_read_0;
  wire transmit_read_0_sync;
  wire transmit_read_1;
  wire transmit_read_1_sync;
  wire transmit_read_2;
  wire transmit_read_2_sync;

  // clock trees
  BUFx4_ASAP7_75t_R rx_root (.A(rx_rclk), .Y(rx_tree));
  BUFx4_ASAP7_75t_R core_root (.A(core_clk), .Y(core_tree));
  BUFx4_ASAP7_75t_R tx_root (.A(tx_clk), .Y(tx_tree));

  // elastic buffer write pointer, rx_rclk to core_clk
  DFFHQNx1_ASAP7_75t_R \u_lane.u_elastic_buffer.u_write_pointer.gray[0]  (.CLK(rx_tree), .D(elastic_write_0), .QN(elastic_write_0));
  DFFHQNx1_ASAP7_75t_R \u_lane.u_elastic_buffer.u_write_pointer_sync.stage1_q[0]  (.CLK(core_tree), .D(elastic_write_0), .QN(elastic_write_0_sync));
  DFFHQNx1_ASAP7_75t_R \u_lane.u_elastic_buffer.u_write_pointer.gray[1]  (.CLK(rx_tree), .D(elastic_write_1), .QN(elastic_write_1));
  DFFHQNx1_ASAP7_75t_R \u_lane.u_elastic_buffer.u_write_pointer_sync.stage1_q[1]  (.CLK(core_tree), .D(elastic_write_1), .QN(elastic_write_1_sync));
  DFFHQNx1_ASAP7_75t_R \u_lane.u_elastic_buffer.u_write_pointer.gray[2]  (.CLK(rx_tree), .D(elastic_write_2), .QN(elastic_write_2));
  DFFHQNx1_ASAP7_75t_R \u_lane.u_elastic_buffer.u_write_pointer_sync.stage1_q[2]  (.CLK(core_tree), .D(elastic_write_2), .QN(elastic_write_2_sync));

  // transmit FIFO read pointer, tx_clk to core_clk
  DFFHQNx1_ASAP7_75t_R \u_lane.u_tx_fifo.u_read_pointer.gray[0]  (.CLK(tx_tree), .D(transmit_read_0), .QN(transmit_read_0));
  DFFHQNx1_ASAP7_75t_R \u_lane.u_tx_fifo.u_read_pointer_sync.stage1_q[0]  (.CLK(core_tree), .D(transmit_read_0), .QN(transmit_read_0_sync));
  DFFHQNx1_ASAP7_75t_R \u_lane.u_tx_fifo.u_read_pointer.gray[1]  (.CLK(tx_tree), .D(transmit_read_1), .QN(transmit_read_1));
  DFFHQNx1_ASAP7_75t_R \u_lane.u_tx_fifo.u_read_pointer_sync.stage1_q[1]  (.CLK(core_tree), .D(transmit_read_1), .QN(transmit_read_1_sync));
  DFFHQNx1_ASAP7_75t_R \u_lane.u_tx_fifo.u_read_pointer.gray[2]  (.CLK(tx_tree), .D(transmit_read_2), .QN(transmit_read_2));
  DFFHQNx1_ASAP7_75t_R \u_lane.u_tx_fifo.u_read_pointer_sync.stage1_q[2]  (.CLK(core_tree), .D(transmit_read_2), .QN(transmit_read_2_sync));

endmodule

module gray_report_bad (
  input rx_rclk,
  input core_clk,
  input tx_clk
);

  gray_bus_bad u_lane0 (
    .rx_rclk  (rx_rclk),
    .core_clk (core_clk),
    .tx_clk   (tx_clk)
  );

endmodule

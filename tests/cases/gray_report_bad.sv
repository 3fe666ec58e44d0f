module gray_report_bad (
  input  logic clk,
  input  logic srst_n,
  input  logic advance
);

  gray_report_bad_lane u_lane0 (
    .clk     (clk),
    .srst_n  (srst_n),
    .advance (advance)
  );

endmodule

module gray_report_bad_lane (
  input  logic clk,
  input  logic srst_n,
  input  logic advance
);

  gray_report_bad_buffers u_lane (
    .clk     (clk),
    .srst_n  (srst_n),
    .advance (advance)
  );

endmodule

module gray_report_bad_buffers (
  input  logic clk,
  input  logic srst_n,
  input  logic advance
);

  gray_report_bad_elastic u_elastic_buffer (
    .clk     (clk),
    .srst_n  (srst_n),
    .advance (advance)
  );

  gray_report_bad_transmit u_tx_fifo (
    .clk     (clk),
    .srst_n  (srst_n),
    .advance (advance)
  );

endmodule

module gray_report_bad_elastic (
  input  logic clk,
  input  logic srst_n,
  input  logic advance
);

  gray_pointer #(
    .DEPTH (4)
  ) u_write_pointer (
    .clk     (clk),
    .srst_n  (srst_n),
    .advance (advance),
    .gray    (),
    .index   (),
    .address ()
  );

endmodule

// the netlist of this case has lost the write pointer's synchronizer
module gray_report_bad_transmit (
  input  logic clk,
  input  logic srst_n,
  input  logic advance
);

  gray_pointer #(
    .DEPTH (4)
  ) u_write_pointer (
    .clk     (clk),
    .srst_n  (srst_n),
    .advance (advance),
    .gray    (),
    .index   (),
    .address ()
  );

  gray_pointer #(
    .DEPTH (4)
  ) u_read_pointer (
    .clk     (clk),
    .srst_n  (srst_n),
    .advance (advance),
    .gray    (),
    .index   (),
    .address ()
  );

endmodule

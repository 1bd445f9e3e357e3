// Shift bench of the flat top: the top netlist with the partitions' netlists
`timescale 1ns / 1ps

// The derivative's top under its own module name
`ifdef RSD_DEEP
`define TOP_UNDER_TEST rsd_top_deep
`define TOP_NAME "rsd_top_deep"
`else
`define TOP_UNDER_TEST rsd_top
`define TOP_NAME "rsd_top"
`endif

module scan_shift_top;

  logic        clk;
  logic [18:0] scan_in;
  logic [18:0] scan_out;

  scan_shift_check #(.NAME({`TOP_NAME, " flat"}), .WIDTH(19)) u_check (
    .clk     (clk),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

  // Both clocks shift on the same edges. Both resets stay asserted, because test mode must hold
  // them inactive at every register.
  `TOP_UNDER_TEST u_top (
    .clk        (clk),
    .rst_n      (1'b0),
    .adc0_data  ('0),
    .adc1_data  ('0),
    .adc2_data  ('0),
    .adc3_data  ('0),
    .adc4_data  ('0),
    .adc5_data  ('0),
    .adc6_data  ('0),
    .adc7_data  ('0),
    .trig_strobe(1'b0),
    .trig_tag   ('0),
    .trig_class ('0),
    .evt_valid  (),
    .evt_ready  (1'b0),
    .evt_data   (),
    .evt_last   (),
    .pclk       (clk),
    .presetn    (1'b0),
    .psel       (1'b0),
    .penable    (1'b0),
    .pwrite     (1'b0),
    .paddr      ('0),
    .pwdata     ('0),
    .prdata     (),
    .pready     (),
    .pslverr    (),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

endmodule

// Shift bench of one partition netlist
`timescale 1ns / 1ps

// The derivative's partition under its own module name
`ifdef RSD_DEEP
`define PART_UNDER_TEST rsd_part_deep
`define PART_NAME "rsd_part_deep"
`else
`define PART_UNDER_TEST rsd_part
`define PART_NAME "rsd_part"
`endif

module scan_shift_part;

  logic       clk;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  scan_shift_check #(.NAME(`PART_NAME), .WIDTH(4)) u_check (
    .clk     (clk),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

  // The core reset stays asserted, because test mode must hold it inactive at every register
  `PART_UNDER_TEST u_part (
    .clk        (clk),
    .rst_n      (1'b0),
    .adc0_data  ('0),
    .adc1_data  ('0),
    .desc_valid (1'b0),
    .desc_ready (),
    .desc_start ('0),
    .desc_len   ('0),
    .desc_zs    (1'b0),
    .desc_event ('0),
    .stat_valid (),
    .stat_ready (1'b0),
    .stat_mask  (),
    .stat_overrun(),
    .stat_len   (),
    .stat_event (),
    .frag_valid (),
    .frag_ready (1'b0),
    .frag_data  (),
    .frag_last  (),
    .cfg_req    (1'b0),
    .cfg_write  (1'b0),
    .cfg_addr   ('0),
    .cfg_wdata  ('0),
    .cfg_rdata  (),
    .cfg_ack    (),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

endmodule

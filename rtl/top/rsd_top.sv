// Bankura-RSD top level: shared trigger, dispatch, event and register logic around four partitions
//
// RING_ADDR_BITS is the partitions' ring SRAM address width: 8, or 9 for the deep ring, which the
// derivative's wrapper rsd_top_deep sets. The partitions' module is picked by the define RSD_DEEP
// instead (rsd_part_deep, which sets the depth itself), because a parameter can pick a module only
// through a generate block, which would rename the main design's instances.
`ifdef RSD_DEEP
`define RSD_PART rsd_part_deep
`define RSD_PART_RING_ADDR_BITS 9
`else
`define RSD_PART rsd_part
`define RSD_PART_RING_ADDR_BITS 8
`endif
module rsd_top #(
  parameter int RING_ADDR_BITS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [95:0] adc0_data,
  input  logic [95:0] adc1_data,
  input  logic [95:0] adc2_data,
  input  logic [95:0] adc3_data,
  input  logic [95:0] adc4_data,
  input  logic [95:0] adc5_data,
  input  logic [95:0] adc6_data,
  input  logic [95:0] adc7_data,
  input  logic        trig_strobe,
  input  logic [15:0] trig_tag,
  input  logic [1:0]  trig_class,
  output logic        evt_valid,
  input  logic        evt_ready,
  output logic [31:0] evt_data,
  output logic        evt_last,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [15:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [18:0] scan_in,
  output logic [18:0] scan_out
);

  // The define and the parameter must give the same depth
  if (RING_ADDR_BITS != `RSD_PART_RING_ADDR_BITS) begin : g_depth_mismatch
    $fatal(1, "rsd_top: RING_ADDR_BITS = %0d, but RSD_DEEP selects partitions of %0d", RING_ADDR_BITS, `RSD_PART_RING_ADDR_BITS);
  end

  logic         core_rst_n;
  logic [3:0]   part_rst_n;
  logic         apb_rst_n;

  logic         trig_enable;
  logic         zs_enable;
  logic [15:0]  class_len;
  logic [4*(RING_ADDR_BITS+1)-1:0] class_lookback;
  logic [47:0]  cycle_count;
  logic [65:0]  queue_head;
  logic         queue_empty;
  logic         queue_pop;
  logic [4:0]   queue_count;
  logic         drop_full;
  logic         drop_stale;
  logic         loss;
  logic         loss_taken;
  logic [4:0]   in_flight;
  logic         event_done;
  logic         header_sent;
  logic         overrun_sent;
  logic [64:0]  header_head;
  logic         header_empty;
  logic         header_pop;
  logic         dispatch_hold;
  logic         dispatch_quiet;

  logic         access_start;
  logic         access_write;
  logic [15:0]  access_addr;
  logic [31:0]  access_wdata;
  logic         access_done;
  logic [31:0]  access_rdata;
  logic         access_error;

  logic         desc_valid;
  logic [23:0]  desc_start;
  logic [3:0]   desc_len;
  logic         desc_zs;
  logic [3:0]   desc_event;
  logic [3:0]   desc_ready;
  logic [3:0]   stat_valid;
  logic [3:0]   stat_ready;
  logic [7:0]   stat_mask;
  logic [3:0]   stat_overrun;
  logic [27:0]  stat_len;
  logic [15:0]  stat_event;
  logic [3:0]   frag_valid;
  logic [3:0]   frag_ready;
  logic [255:0] frag_data;
  logic [3:0]   cfg_req;
  logic         cfg_write;
  logic [5:0]   cfg_addr;
  logic [15:0]  cfg_wdata;
  logic [63:0]  cfg_rdata;
  logic [3:0]   cfg_ack;

  // Resets
  rsd_reset_ctrl u_reset_ctrl (
    .clk       (clk),
    .rst_n     (rst_n),
    .pclk      (pclk),
    .presetn   (presetn),
    .test_mode (test_mode),
    .core_rst_n(core_rst_n),
    .part_rst_n(part_rst_n),
    .apb_rst_n (apb_rst_n)
  );

  // Triggers
  rsd_trigger u_trigger (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .trig_strobe(trig_strobe),
    .trig_tag   (trig_tag),
    .trig_class (trig_class),
    .trig_enable(trig_enable),
    .queue_pop  (queue_pop),
    .queue_head (queue_head),
    .queue_empty(queue_empty),
    .queue_count(queue_count),
    .cycle_count(cycle_count),
    .drop_full  (drop_full)
  );

  rsd_dispatch #(
    .RING_ADDR_BITS(RING_ADDR_BITS)
  ) u_dispatch (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .cycle_count   (cycle_count),
    .queue_head    (queue_head),
    .queue_empty   (queue_empty),
    .queue_pop     (queue_pop),
    .class_len     (class_len),
    .class_lookback(class_lookback),
    .zs_enable     (zs_enable),
    .drop_full     (drop_full),
    .drop_stale    (drop_stale),
    .loss          (loss),
    .loss_taken    (loss_taken),
    .in_flight     (in_flight),
    .event_done    (event_done),
    .desc_ready    (desc_ready),
    .hold          (dispatch_hold),
    .quiet         (dispatch_quiet),
    .desc_valid    (desc_valid),
    .desc_start    (desc_start),
    .desc_len      (desc_len),
    .desc_zs       (desc_zs),
    .desc_event    (desc_event),
    .header_pop    (header_pop),
    .header_head   (header_head),
    .header_empty  (header_empty)
  );

  // Event stream
  rsd_event_builder u_event_builder (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .header_head (header_head),
    .header_empty(header_empty),
    .header_pop  (header_pop),
    .loss        (loss),
    .loss_taken  (loss_taken),
    .header_sent (header_sent),
    .overrun_sent(overrun_sent),
    .event_done  (event_done),
    .stat_valid  (stat_valid),
    .stat_ready  (stat_ready),
    .stat_mask   (stat_mask),
    .stat_overrun(stat_overrun),
    .stat_len    (stat_len),
    .stat_event  (stat_event),
    .frag_valid  (frag_valid),
    .frag_ready  (frag_ready),
    .frag_data   (frag_data),
    .evt_valid   (evt_valid),
    .evt_ready   (evt_ready),
    .evt_data    (evt_data),
    .evt_last    (evt_last)
  );

  // Registers
  rsd_apb_bridge #(
    .RING_ADDR_BITS(RING_ADDR_BITS)
  ) u_apb_bridge (
    .pclk        (pclk),
    .apb_rst_n   (apb_rst_n),
    .test_mode   (test_mode),
    .psel        (psel),
    .penable     (penable),
    .pwrite      (pwrite),
    .paddr       (paddr),
    .pwdata      (pwdata),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr),
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .access_start(access_start),
    .access_write(access_write),
    .access_addr (access_addr),
    .access_wdata(access_wdata),
    .access_done (access_done),
    .access_rdata(access_rdata),
    .access_error(access_error)
  );

  rsd_regs #(
    .RING_ADDR_BITS(RING_ADDR_BITS)
  ) u_regs (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .access_start  (access_start),
    .access_write  (access_write),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .access_done   (access_done),
    .access_rdata  (access_rdata),
    .access_error  (access_error),
    .trig_enable   (trig_enable),
    .zs_enable     (zs_enable),
    .class_len     (class_len),
    .class_lookback(class_lookback),
    .queue_count   (queue_count),
    .in_flight     (in_flight),
    .drop_full     (drop_full),
    .drop_stale    (drop_stale),
    .header_sent   (header_sent),
    .overrun_sent  (overrun_sent),
    .dispatch_hold (dispatch_hold),
    .dispatch_quiet(dispatch_quiet),
    .cfg_req       (cfg_req),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rdata     (cfg_rdata),
    .cfg_ack       (cfg_ack)
  );

  // Partitions
  `RSD_PART u_part0 (
    .clk         (clk),
    .rst_n       (part_rst_n[0]),
    .adc0_data   (adc0_data),
    .adc1_data   (adc1_data),
    .desc_valid  (desc_valid),
    .desc_ready  (desc_ready[0]),
    .desc_start  (desc_start),
    .desc_len    (desc_len),
    .desc_zs     (desc_zs),
    .desc_event  (desc_event),
    .stat_valid  (stat_valid[0]),
    .stat_ready  (stat_ready[0]),
    .stat_mask   (stat_mask[1:0]),
    .stat_overrun(stat_overrun[0]),
    .stat_len    (stat_len[6:0]),
    .stat_event  (stat_event[3:0]),
    .frag_valid  (frag_valid[0]),
    .frag_ready  (frag_ready[0]),
    .frag_data   (frag_data[63:0]),
    .frag_last   (),
    .cfg_req     (cfg_req[0]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (cfg_rdata[15:0]),
    .cfg_ack     (cfg_ack[0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0])
  );

  `RSD_PART u_part1 (
    .clk         (clk),
    .rst_n       (part_rst_n[1]),
    .adc0_data   (adc2_data),
    .adc1_data   (adc3_data),
    .desc_valid  (desc_valid),
    .desc_ready  (desc_ready[1]),
    .desc_start  (desc_start),
    .desc_len    (desc_len),
    .desc_zs     (desc_zs),
    .desc_event  (desc_event),
    .stat_valid  (stat_valid[1]),
    .stat_ready  (stat_ready[1]),
    .stat_mask   (stat_mask[3:2]),
    .stat_overrun(stat_overrun[1]),
    .stat_len    (stat_len[13:7]),
    .stat_event  (stat_event[7:4]),
    .frag_valid  (frag_valid[1]),
    .frag_ready  (frag_ready[1]),
    .frag_data   (frag_data[127:64]),
    .frag_last   (),
    .cfg_req     (cfg_req[1]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (cfg_rdata[31:16]),
    .cfg_ack     (cfg_ack[1]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4])
  );

  `RSD_PART u_part2 (
    .clk         (clk),
    .rst_n       (part_rst_n[2]),
    .adc0_data   (adc4_data),
    .adc1_data   (adc5_data),
    .desc_valid  (desc_valid),
    .desc_ready  (desc_ready[2]),
    .desc_start  (desc_start),
    .desc_len    (desc_len),
    .desc_zs     (desc_zs),
    .desc_event  (desc_event),
    .stat_valid  (stat_valid[2]),
    .stat_ready  (stat_ready[2]),
    .stat_mask   (stat_mask[5:4]),
    .stat_overrun(stat_overrun[2]),
    .stat_len    (stat_len[20:14]),
    .stat_event  (stat_event[11:8]),
    .frag_valid  (frag_valid[2]),
    .frag_ready  (frag_ready[2]),
    .frag_data   (frag_data[191:128]),
    .frag_last   (),
    .cfg_req     (cfg_req[2]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (cfg_rdata[47:32]),
    .cfg_ack     (cfg_ack[2]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8])
  );

  `RSD_PART u_part3 (
    .clk         (clk),
    .rst_n       (part_rst_n[3]),
    .adc0_data   (adc6_data),
    .adc1_data   (adc7_data),
    .desc_valid  (desc_valid),
    .desc_ready  (desc_ready[3]),
    .desc_start  (desc_start),
    .desc_len    (desc_len),
    .desc_zs     (desc_zs),
    .desc_event  (desc_event),
    .stat_valid  (stat_valid[3]),
    .stat_ready  (stat_ready[3]),
    .stat_mask   (stat_mask[7:6]),
    .stat_overrun(stat_overrun[3]),
    .stat_len    (stat_len[27:21]),
    .stat_event  (stat_event[15:12]),
    .frag_valid  (frag_valid[3]),
    .frag_ready  (frag_ready[3]),
    .frag_data   (frag_data[255:192]),
    .frag_last   (),
    .cfg_req     (cfg_req[3]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (cfg_rdata[63:48]),
    .cfg_ack     (cfg_ack[3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12])
  );

  // The top's own chains are stitched in the layout
  assign scan_out[18:16] = 3'b000;

endmodule

`undef RSD_PART
`undef RSD_PART_RING_ADDR_BITS

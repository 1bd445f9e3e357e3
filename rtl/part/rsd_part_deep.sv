// Deep-ring derivative of the partition: rsd_part with 512-word ring SRAMs (8,192 samples a
// channel), under a module name of its own so that every view of the hardened partition is unique
// when a chip loads both products. Elaborate with the define RSD_DEEP, which picks the 512x64 ring
// SRAMs inside rsd_part.
module rsd_part_deep #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [95:0] adc0_data,
  input  logic [95:0] adc1_data,
  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic [23:0] desc_start,
  input  logic [3:0]  desc_len,
  input  logic        desc_zs,
  input  logic [3:0]  desc_event,
  output logic        stat_valid,
  input  logic        stat_ready,
  output logic [1:0]  stat_mask,
  output logic        stat_overrun,
  output logic [6:0]  stat_len,
  output logic [3:0]  stat_event,
  output logic        frag_valid,
  input  logic        frag_ready,
  output logic [63:0] frag_data,
  output logic        frag_last,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [5:0]  cfg_addr,
  input  logic [15:0] cfg_wdata,
  output logic [15:0] cfg_rdata,
  output logic        cfg_ack,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  rsd_part #(
    .LANES         (LANES),
    .RING_ADDR_BITS(9)
  ) u_part (
    .clk         (clk),
    .rst_n       (rst_n),
    .adc0_data   (adc0_data),
    .adc1_data   (adc1_data),
    .desc_valid  (desc_valid),
    .desc_ready  (desc_ready),
    .desc_start  (desc_start),
    .desc_len    (desc_len),
    .desc_zs     (desc_zs),
    .desc_event  (desc_event),
    .stat_valid  (stat_valid),
    .stat_ready  (stat_ready),
    .stat_mask   (stat_mask),
    .stat_overrun(stat_overrun),
    .stat_len    (stat_len),
    .stat_event  (stat_event),
    .frag_valid  (frag_valid),
    .frag_ready  (frag_ready),
    .frag_data   (frag_data),
    .frag_last   (frag_last),
    .cfg_req     (cfg_req),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (cfg_rdata),
    .cfg_ack     (cfg_ack),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

endmodule

// Deep-ring derivative of the top: rsd_top with 512-word ring SRAMs in its partitions, which are
// the hardened rsd_part_deep. Elaborate with the define RSD_DEEP, which makes rsd_top instantiate
// rsd_part_deep and checks that it agrees with the depth set here.
module rsd_top_deep (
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

  rsd_top #(
    .RING_ADDR_BITS(9)
  ) u_top (
    .clk        (clk),
    .rst_n      (rst_n),
    .adc0_data  (adc0_data),
    .adc1_data  (adc1_data),
    .adc2_data  (adc2_data),
    .adc3_data  (adc3_data),
    .adc4_data  (adc4_data),
    .adc5_data  (adc5_data),
    .adc6_data  (adc6_data),
    .adc7_data  (adc7_data),
    .trig_strobe(trig_strobe),
    .trig_tag   (trig_tag),
    .trig_class (trig_class),
    .evt_valid  (evt_valid),
    .evt_ready  (evt_ready),
    .evt_data   (evt_data),
    .evt_last   (evt_last),
    .pclk       (pclk),
    .presetn    (presetn),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .paddr      (paddr),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

endmodule

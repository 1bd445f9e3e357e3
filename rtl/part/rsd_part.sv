// Hardened partition: ring, extraction and event buffer of two ADC channels
//
// RING_ADDR_BITS sets the ring depth: 8 for 256-word ring SRAMs (4,096 samples a channel), 9 for
// the deep ring's 512-word SRAMs (8,192 samples), which the derivative's wrapper rsd_part_deep
// sets. The SRAM module is picked by the define RSD_DEEP instead, because a parameter can pick a
// module only through a generate block, which would rename the main design's instances.
`ifdef RSD_DEEP
`define RSD_RING_SRAM rsd_sram_512x64
`define RSD_RING_ADDR_BITS 9
`else
`define RSD_RING_SRAM rsd_sram_256x64
`define RSD_RING_ADDR_BITS 8
`endif
module rsd_part #(
  parameter int LANES          = 8,
  parameter int RING_ADDR_BITS = 8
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
  // Scan chains are stitched in the layout, so the RTL leaves them open
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  // The define and the parameter must give the same depth
  if (RING_ADDR_BITS != `RSD_RING_ADDR_BITS) begin : g_depth_mismatch
    $fatal(1, "rsd_part: RING_ADDR_BITS = %0d, but RSD_DEEP selects %0d-bit ring SRAMs", RING_ADDR_BITS, `RSD_RING_ADDR_BITS);
  end

  // Self-test step counter: a ring bank's address is its upper RING_ADDR_BITS bits
  localparam int STEP_BITS = RING_ADDR_BITS + 1;

  // Reset register; test mode holds the internal reset inactive during shift
  logic reset_edge;
  logic reset_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_edge <= 1'b0;
    end else begin
      reset_edge <= 1'b1;
    end
  end

  assign reset_n  = reset_edge || test_mode;
  assign scan_out = '0;

  // Memory self-test
  logic        mbist_start;
  logic        mbist_holding;
  logic [6:0]  mbist_flag;
  logic [9:0]  mbist_status;
  logic [15:0] mbist_first_fail;
  logic        mbist_ready_hold;
  logic        mbist_active;
  logic        mbist_block;
  logic        mbist_select;
  logic [2:0]  mbist_bist_access;
  logic [2:0]  mbist_func_access;
  logic        mbist_write;
  logic        mbist_read;
  // With the deep ring no memory takes the step's low bit as an address bit
  /* verilator lint_off UNUSEDSIGNAL */
  logic [STEP_BITS-1:0] mbist_addr;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]  mbist_data;
  logic [1:0]  mbist_mask;
  logic        mbist_load;
  logic [2:0]  mbist_check;
  logic [1:0]  mbist_pattern;
  logic [5:0]  ring_fail;
  logic        event_fail;

  rsd_mbist #(
    .RING_ADDR_BITS(RING_ADDR_BITS)
  ) u_mbist (
    .clk         (clk),
    .reset_n     (reset_n),
    .start       (mbist_start),
    .holding     (mbist_holding),
    .fail_flag   (mbist_flag),
    .status      (mbist_status),
    .first_fail  (mbist_first_fail),
    .ready_hold  (mbist_ready_hold),
    .active      (mbist_active),
    .block       (mbist_block),
    .bist_select (mbist_select),
    .bist_access (mbist_bist_access),
    .func_access (mbist_func_access),
    .access_write(mbist_write),
    .access_read (mbist_read),
    .access_addr (mbist_addr),
    .access_data (mbist_data),
    .access_mask (mbist_mask),
    .data_load   (mbist_load),
    .check       (mbist_check),
    .check_data  (mbist_pattern)
  );

  // Memories 0 to 5 are the ring SRAMs in bank order, 6 the event buffer
  assign mbist_flag = {event_fail, ring_fail};

  // Ring writer
  logic [20:0]           cycle;
  logic                  write_next;
  logic [RING_ADDR_BITS-1:0] write_addr;
  logic [1:0][2:0][63:0] pin_wdata;

  rsd_ring_writer #(
    .RING_ADDR_BITS(RING_ADDR_BITS)
  ) u_ring_writer (
    .clk       (clk),
    .reset_n   (reset_n),
    .test_mode (test_mode),
    .adc0_data (adc0_data),
    .adc1_data (adc1_data),
    .mbist_load(mbist_load),
    .mbist_data(mbist_data),
    .cycle     (cycle),
    .write_next(write_next),
    .write_addr(write_addr),
    .pin_wdata (pin_wdata)
  );

  // Bank arbiter
  logic                 read_req;
  logic [19:0]          read_word;
  logic                 read_channel;
  logic                 read_grant;
  logic                 read_overrun;
  logic [1:0][2:0]      pin_enable;
  logic [1:0][2:0]      pin_write;
  logic [1:0][2:0]      pin_read;
  logic [1:0][2:0][RING_ADDR_BITS-1:0] pin_addr;
  logic [1:0]           capture_enable;

  rsd_bank_arbiter #(
    .RING_ADDR_BITS(RING_ADDR_BITS)
  ) u_bank_arbiter (
    .clk           (clk),
    .reset_n       (reset_n),
    .cycle         (cycle),
    .write_next    (write_next),
    .write_addr    (write_addr),
    .read_req      (read_req),
    .read_word     (read_word),
    .read_channel  (read_channel),
    .mbist_block   (mbist_block),
    .mbist_access  (mbist_func_access[1:0]),
    .mbist_write   (mbist_write),
    .mbist_read    (mbist_read),
    .mbist_addr    (mbist_addr[STEP_BITS-1:1]),
    .read_grant    (read_grant),
    .read_overrun  (read_overrun),
    .pin_enable    (pin_enable),
    .pin_write     (pin_write),
    .pin_read      (pin_read),
    .pin_addr      (pin_addr),
    .capture_enable(capture_enable)
  );

  // Ring SRAMs: bank 0 holds even-cycle writes, bank 1 odd-cycle writes
  logic [1:0][2:0][63:0] ring_rdata;

  `RSD_RING_SRAM u_bank0_sram0 (
    .clk         (clk),
    .reset_n     (reset_n),
    .test_mode   (test_mode),
    .enable      (pin_enable[0][0]),
    .write       (pin_write[0][0]),
    .read        (pin_read[0][0]),
    .addr        (pin_addr[0][0]),
    .wdata       (pin_wdata[0][0]),
    .wmask       ({64{1'b1}}),
    .rdata       (ring_rdata[0][0]),
    .mbist_select(mbist_select),
    .mbist_enable(mbist_bist_access[0]),
    .mbist_write (mbist_write),
    .mbist_read  (mbist_read),
    .mbist_addr  (mbist_addr[STEP_BITS-1:1]),
    .mbist_data  (mbist_data),
    .mbist_mask  (mbist_mask)
  );

  `RSD_RING_SRAM u_bank0_sram1 (
    .clk         (clk),
    .reset_n     (reset_n),
    .test_mode   (test_mode),
    .enable      (pin_enable[0][1]),
    .write       (pin_write[0][1]),
    .read        (pin_read[0][1]),
    .addr        (pin_addr[0][1]),
    .wdata       (pin_wdata[0][1]),
    .wmask       ({64{1'b1}}),
    .rdata       (ring_rdata[0][1]),
    .mbist_select(mbist_select),
    .mbist_enable(mbist_bist_access[0]),
    .mbist_write (mbist_write),
    .mbist_read  (mbist_read),
    .mbist_addr  (mbist_addr[STEP_BITS-1:1]),
    .mbist_data  (mbist_data),
    .mbist_mask  (mbist_mask)
  );

  `RSD_RING_SRAM u_bank0_sram2 (
    .clk         (clk),
    .reset_n     (reset_n),
    .test_mode   (test_mode),
    .enable      (pin_enable[0][2]),
    .write       (pin_write[0][2]),
    .read        (pin_read[0][2]),
    .addr        (pin_addr[0][2]),
    .wdata       (pin_wdata[0][2]),
    .wmask       ({64{1'b1}}),
    .rdata       (ring_rdata[0][2]),
    .mbist_select(mbist_select),
    .mbist_enable(mbist_bist_access[0]),
    .mbist_write (mbist_write),
    .mbist_read  (mbist_read),
    .mbist_addr  (mbist_addr[STEP_BITS-1:1]),
    .mbist_data  (mbist_data),
    .mbist_mask  (mbist_mask)
  );

  `RSD_RING_SRAM u_bank1_sram0 (
    .clk         (clk),
    .reset_n     (reset_n),
    .test_mode   (test_mode),
    .enable      (pin_enable[1][0]),
    .write       (pin_write[1][0]),
    .read        (pin_read[1][0]),
    .addr        (pin_addr[1][0]),
    .wdata       (pin_wdata[1][0]),
    .wmask       ({64{1'b1}}),
    .rdata       (ring_rdata[1][0]),
    .mbist_select(mbist_select),
    .mbist_enable(mbist_bist_access[1]),
    .mbist_write (mbist_write),
    .mbist_read  (mbist_read),
    .mbist_addr  (mbist_addr[STEP_BITS-1:1]),
    .mbist_data  (mbist_data),
    .mbist_mask  (mbist_mask)
  );

  `RSD_RING_SRAM u_bank1_sram1 (
    .clk         (clk),
    .reset_n     (reset_n),
    .test_mode   (test_mode),
    .enable      (pin_enable[1][1]),
    .write       (pin_write[1][1]),
    .read        (pin_read[1][1]),
    .addr        (pin_addr[1][1]),
    .wdata       (pin_wdata[1][1]),
    .wmask       ({64{1'b1}}),
    .rdata       (ring_rdata[1][1]),
    .mbist_select(mbist_select),
    .mbist_enable(mbist_bist_access[1]),
    .mbist_write (mbist_write),
    .mbist_read  (mbist_read),
    .mbist_addr  (mbist_addr[STEP_BITS-1:1]),
    .mbist_data  (mbist_data),
    .mbist_mask  (mbist_mask)
  );

  `RSD_RING_SRAM u_bank1_sram2 (
    .clk         (clk),
    .reset_n     (reset_n),
    .test_mode   (test_mode),
    .enable      (pin_enable[1][2]),
    .write       (pin_write[1][2]),
    .read        (pin_read[1][2]),
    .addr        (pin_addr[1][2]),
    .wdata       (pin_wdata[1][2]),
    .wmask       ({64{1'b1}}),
    .rdata       (ring_rdata[1][2]),
    .mbist_select(mbist_select),
    .mbist_enable(mbist_bist_access[1]),
    .mbist_write (mbist_write),
    .mbist_read  (mbist_read),
    .mbist_addr  (mbist_addr[STEP_BITS-1:1]),
    .mbist_data  (mbist_data),
    .mbist_mask  (mbist_mask)
  );

  // Trim registers
  logic [1:0][7:0][11:0] ped;
  logic [1:0][7:0][9:0]  gain;
  logic [1:0][11:0]      offset;
  logic [1:0][11:0]      thresh;

  rsd_trim_regs u_trim_regs (
    .clk         (clk),
    .reset_n     (reset_n),
    .test_mode   (test_mode),
    .cfg_req     (cfg_req),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (cfg_rdata),
    .cfg_ack     (cfg_ack),
    .ped         (ped),
    .gain        (gain),
    .offset      (offset),
    .thresh      (thresh),
    .mbist_start (mbist_start),
    .mbist_status(mbist_status),
    .mbist_fail  (mbist_first_fail)
  );

  // Extraction engine
  logic        desc_accept;
  logic [3:0]  desc_accept_len;
  logic        desc_room;
  logic        buf_write;
  logic [8:0]  buf_addr;
  logic [63:0] buf_wdata;
  logic        frag_done;
  logic [1:0]  frag_mask;
  logic        frag_overrun;
  logic [6:0]  frag_len;
  logic [3:0]  frag_event;
  logic [3:0]  frag_dlen;

  rsd_extract #(
    .LANES(LANES)
  ) u_extract (
    .clk            (clk),
    .reset_n        (reset_n),
    .test_mode      (test_mode),
    .desc_valid     (desc_valid),
    .desc_start     (desc_start),
    .desc_len       (desc_len),
    .desc_zs        (desc_zs),
    .desc_event     (desc_event),
    .desc_accept    (desc_accept),
    .desc_accept_len(desc_accept_len),
    .desc_room      (desc_room),
    .read_req       (read_req),
    .read_word      (read_word),
    .read_channel   (read_channel),
    .read_grant     (read_grant),
    .read_overrun   (read_overrun),
    .capture_enable (capture_enable),
    .ring_rdata     (ring_rdata),
    .mbist_active   (mbist_active),
    .mbist_check    (mbist_check[1:0]),
    .mbist_pattern  (mbist_pattern),
    .mbist_fail     (ring_fail),
    .ped            (ped),
    .gain           (gain),
    .offset         (offset),
    .thresh         (thresh),
    .buf_write      (buf_write),
    .buf_addr       (buf_addr),
    .buf_wdata      (buf_wdata),
    .frag_done      (frag_done),
    .frag_mask      (frag_mask),
    .frag_overrun   (frag_overrun),
    .frag_len       (frag_len),
    .frag_event     (frag_event),
    .frag_dlen      (frag_dlen)
  );

  // Event buffer
  rsd_event_buffer u_event_buffer (
    .clk              (clk),
    .reset_n          (reset_n),
    .test_mode        (test_mode),
    .buf_write        (buf_write),
    .buf_addr         (buf_addr),
    .buf_wdata        (buf_wdata),
    .frag_done        (frag_done),
    .frag_mask        (frag_mask),
    .frag_overrun     (frag_overrun),
    .frag_len         (frag_len),
    .frag_event       (frag_event),
    .frag_dlen        (frag_dlen),
    .desc_accept      (desc_accept),
    .desc_accept_len  (desc_accept_len),
    .desc_room        (desc_room),
    .mbist_hold       (mbist_ready_hold),
    .holding          (mbist_holding),
    .desc_ready       (desc_ready),
    .stat_valid       (stat_valid),
    .stat_ready       (stat_ready),
    .stat_mask        (stat_mask),
    .stat_overrun     (stat_overrun),
    .stat_len         (stat_len),
    .stat_event       (stat_event),
    .frag_valid       (frag_valid),
    .frag_ready       (frag_ready),
    .frag_data        (frag_data),
    .frag_last        (frag_last),
    .mbist_active     (mbist_active),
    .mbist_block      (mbist_block),
    .mbist_select     (mbist_select),
    .mbist_bist_access(mbist_bist_access[2]),
    .mbist_func_access(mbist_func_access[2]),
    .mbist_write      (mbist_write),
    .mbist_read       (mbist_read),
    .mbist_addr       (mbist_addr[STEP_BITS-1 -: 9]),
    .mbist_data       (mbist_data),
    .mbist_mask       (mbist_mask),
    .mbist_load       (mbist_load),
    .mbist_check      (mbist_check[2]),
    .mbist_pattern    (mbist_pattern),
    .mbist_fail       (event_fail)
  );

endmodule

`undef RSD_RING_SRAM
`undef RSD_RING_ADDR_BITS

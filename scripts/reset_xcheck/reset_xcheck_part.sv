// Four-state reset bench of rsd_part: minimum core reset from an unknown start, then one fragment
`timescale 1ns / 1ps

// The derivative's partition under its own module name
`ifdef RSD_DEEP
`define PART_UNDER_TEST rsd_part_deep
`define PART_NAME "rsd_part_deep"
`else
`define PART_UNDER_TEST rsd_part
`define PART_NAME "rsd_part"
`endif

module reset_xcheck_part;

  localparam real CLK_PERIOD = 7.8125;
  localparam int RUN_CYCLES = 600;

  logic        clk;
  logic        rst_n;
  logic [95:0] adc_data [2];
  logic        desc_valid;
  logic        desc_ready;
  logic [23:0] desc_start;
  logic        stat_valid;
  logic [1:0]  stat_mask;
  logic        stat_overrun;
  logic [6:0]  stat_len;
  logic [3:0]  stat_event;
  logic        frag_valid;
  logic [63:0] frag_data;
  logic        frag_last;
  logic        cfg_req;
  logic [15:0] cfg_rdata;
  logic        cfg_ack;

  `PART_UNDER_TEST u_part (
    .clk         (clk),
    .rst_n       (rst_n),
    .adc0_data   (adc_data[0]),
    .adc1_data   (adc_data[1]),
    .desc_valid  (desc_valid),
    .desc_ready  (desc_ready),
    .desc_start  (desc_start),
    .desc_len    (4'd7),
    .desc_zs     (1'b0),
    .desc_event  (4'd3),
    .stat_valid  (stat_valid),
    .stat_ready  (1'b1),
    .stat_mask   (stat_mask),
    .stat_overrun(stat_overrun),
    .stat_len    (stat_len),
    .stat_event  (stat_event),
    .frag_valid  (frag_valid),
    .frag_ready  (1'b1),
    .frag_data   (frag_data),
    .frag_last   (frag_last),
    .cfg_req     (cfg_req),
    .cfg_write   (1'b0),
    .cfg_addr    (6'd17),
    .cfg_wdata   ('0),
    .cfg_rdata   (cfg_rdata),
    .cfg_ack     (cfg_ack),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     ('0),
    .scan_out    ()
  );

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  // ADC samples
  int cycle;
  initial begin
    cycle = 0;
    forever begin
      foreach (adc_data[channel]) begin
        for (int sample = 0; sample < 8; sample++) begin
          adc_data[channel][12 * sample +: 12] = 12'((cycle * 8 + sample) * 5 + channel * 211);
        end
      end
      @(negedge clk);
      cycle++;
    end
  end

  // Unknown outputs
  int checks;
  int unknowns;
  int fragment_words;
  bit checked;

  task automatic unknown(string name, logic [63:0] value);
    if (unknowns < 8) begin
      $display("reset xcheck: %s is %0h at %0t", name, value, $time);
    end
    unknowns++;
  endtask

  always @(posedge clk) begin
    if (checked) begin
      checks++;
      if ($isunknown(desc_ready)) unknown("desc_ready", 64'(desc_ready));
      if ($isunknown(stat_valid)) unknown("stat_valid", 64'(stat_valid));
      if ($isunknown(frag_valid)) unknown("frag_valid", 64'(frag_valid));
      if ($isunknown(cfg_ack)) unknown("cfg_ack", 64'(cfg_ack));
      if (cfg_ack === 1'b1 && $isunknown(cfg_rdata)) unknown("cfg_rdata", 64'(cfg_rdata));
      if (stat_valid === 1'b1 && $isunknown({stat_mask, stat_overrun, stat_len, stat_event})) begin
        unknown("stat", 64'({stat_mask, stat_overrun, stat_len, stat_event}));
      end
      if (frag_valid === 1'b1) begin
        fragment_words++;
        if ($isunknown({frag_last, frag_data})) unknown("frag_data", frag_data);
      end
    end
  end

  // Reset
  // Asserted at time 0, which is a falling edge from the unknown start, for 16 cycles. Checks
  // start at its second edge.
  initial begin
    rst_n = 1'bx;
    checks = 0;
    unknowns = 0;
    fragment_words = 0;
    checked = 1'b0;
    #0 rst_n = 1'b0;
    repeat (2) @(posedge clk);
    checked = 1'b1;
    repeat (14) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  end

  // Traffic
  // A register read, then one 64-sample window that starts 100 cycles after the reset.
  initial begin
    string view;
    desc_valid = 1'b0;
    desc_start = '0;
    cfg_req = 1'b0;
    wait (rst_n === 1'b1);
    repeat (20) @(negedge clk);
    cfg_req = 1'b1;
    do @(posedge clk); while (cfg_ack !== 1'b1);
    @(negedge clk);
    cfg_req = 1'b0;

    repeat (200) @(negedge clk);
    desc_valid = 1'b1;
    desc_start = 24'd800;
    @(negedge clk);
    desc_valid = 1'b0;

    repeat (RUN_CYCLES) @(posedge clk);
    if (!$value$plusargs("view=%s", view)) begin
      view = "RTL";
    end
    $display("reset xcheck: %s %s, %0d clk edges, %0d fragment words, %0d unknown, %s",
             `PART_NAME, view, checks, fragment_words, unknowns,
             unknowns == 0 && fragment_words > 0 ? "PASS" : "FAIL");
    if (unknowns != 0 || fragment_words == 0) begin
      $error("reset xcheck failed");
    end
    $finish;
  end

endmodule

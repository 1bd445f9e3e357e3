// Four-state reset bench of rsd_top: minimum resets from an unknown start, then one event
`timescale 1ns / 1ps

// The derivative's top under its own module name
`ifdef RSD_DEEP
`define TOP_UNDER_TEST rsd_top_deep
`define TOP_NAME "rsd_top_deep"
`else
`define TOP_UNDER_TEST rsd_top
`define TOP_NAME "rsd_top"
`endif

module reset_xcheck_top;

  localparam real CLK_PERIOD = 7.8125;
  localparam real PCLK_PERIOD = 20.0;
  localparam int RUN_CYCLES = 1200;

  logic        clk;
  logic        pclk;
  logic        rst_n;
  logic        presetn;
  logic [95:0] adc_data [8];
  logic        trig_strobe;
  logic        evt_valid;
  logic [31:0] evt_data;
  logic        evt_last;
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [15:0] paddr;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  `TOP_UNDER_TEST u_top (
    .clk        (clk),
    .rst_n      (rst_n),
    .adc0_data  (adc_data[0]),
    .adc1_data  (adc_data[1]),
    .adc2_data  (adc_data[2]),
    .adc3_data  (adc_data[3]),
    .adc4_data  (adc_data[4]),
    .adc5_data  (adc_data[5]),
    .adc6_data  (adc_data[6]),
    .adc7_data  (adc_data[7]),
    .trig_strobe(trig_strobe),
    .trig_tag   (16'h5a01),
    .trig_class (2'd0),
    .evt_valid  (evt_valid),
    .evt_ready  (1'b1),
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
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    ('0),
    .scan_out   ()
  );

  // Clocks
  // pclk is offset so that the two clocks never share an edge.
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #3.0;
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  // ADC samples
  // Every sample is known, so that the data of the event is too.
  int cycle;
  initial begin
    cycle = 0;
    forever begin
      foreach (adc_data[channel]) begin
        for (int sample = 0; sample < 8; sample++) begin
          adc_data[channel][12 * sample +: 12] = 12'((cycle * 8 + sample) * 7 + channel * 301);
        end
      end
      @(negedge clk);
      cycle++;
    end
  end

  // Unknown outputs
  int clk_checks;
  int pclk_checks;
  int unknowns;
  int event_words;
  bit core_checked;
  bit apb_checked;

  task automatic unknown(string name, logic [31:0] value);
    if (unknowns < 8) begin
      $display("reset xcheck: %s is %0h at %0t", name, value, $time);
    end
    unknowns++;
  endtask

  always @(posedge clk) begin
    if (core_checked) begin
      clk_checks++;
      if ($isunknown(evt_valid)) unknown("evt_valid", 32'(evt_valid));
      if ($isunknown(evt_last)) unknown("evt_last", 32'(evt_last));
      if (evt_valid === 1'b1) begin
        event_words++;
        if ($isunknown(evt_data)) unknown("evt_data", evt_data);
      end
    end
  end

  always @(posedge pclk) begin
    if (apb_checked) begin
      pclk_checks++;
      if ($isunknown(pready)) unknown("pready", 32'(pready));
      if ($isunknown(pslverr)) unknown("pslverr", 32'(pslverr));
      if (pready === 1'b1 && $isunknown(prdata)) unknown("prdata", prdata);
    end
  end

  // Resets
  // Both are asserted at time 0, which is a falling edge from the unknown start, and held for the
  // interface's minimum lengths. Checks start at the second edge of each reset.
  initial begin
    rst_n = 1'bx;
    clk_checks = 0;
    core_checked = 1'b0;
    unknowns = 0;
    event_words = 0;
    #0 rst_n = 1'b0;
    repeat (2) @(posedge clk);
    core_checked = 1'b1;
    repeat (14) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    presetn = 1'bx;
    pclk_checks = 0;
    apb_checked = 1'b0;
    #0 presetn = 1'b0;
    repeat (2) @(posedge pclk);
    apb_checked = 1'b1;
    repeat (2) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
  end

  // APB master
  task automatic apb_read(input logic [15:0] address, output logic [31:0] data);
    @(negedge pclk);
    psel = 1'b1;
    pwrite = 1'b0;
    paddr = address;
    @(negedge pclk);
    penable = 1'b1;
    do @(posedge pclk); while (pready !== 1'b1);
    data = prdata;
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  // Traffic
  // The trigger comes late enough that its window (64 samples, 256 back) holds only samples
  // written after the reset.
  initial begin
    logic [31:0] data;
    string view;
    trig_strobe = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    wait (presetn === 1'b1);
    apb_read(16'h0000, data);
    do apb_read(16'h0004, data); while (data[0] !== 1'b1);
    apb_read(16'h0100, data);

    wait (rst_n === 1'b1);
    repeat (120) @(negedge clk);
    trig_strobe = 1'b1;
    @(negedge clk);
    trig_strobe = 1'b0;

    repeat (RUN_CYCLES) @(posedge clk);
    if (!$value$plusargs("view=%s", view)) begin
      view = "RTL";
    end
    $display("reset xcheck: %s %s, %0d clk and %0d pclk edges, %0d event words, %0d unknown, %s",
             `TOP_NAME, view, clk_checks, pclk_checks, event_words, unknowns,
             unknowns == 0 && event_words > 0 ? "PASS" : "FAIL");
    if (unknowns != 0 || event_words == 0) begin
      $error("reset xcheck failed");
    end
    $finish;
  end

endmodule

// Ring writer: ADC capture, time base and the write data of both banks.
// Each channel's two 96-bit halves are kept in half-word buffers until the
// bank that stores their ring word is due. Bank 0 takes its word two cycles
// ahead, straight from the ADC register and the first half, and bank 1 takes
// it from both buffers, so the data sit in the pin registers before the write.
// The self-test's functional pass loads its pattern into the same pin registers.
// RING_ADDR_BITS is the SRAM address width: 8 (256 words) or 9 (512 words, the deep ring).
module rsd_ring_writer #(
  parameter int RING_ADDR_BITS = 8
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  test_mode,
  input  logic [95:0]           adc0_data,
  input  logic [95:0]           adc1_data,
  input  logic                  mbist_load,
  input  logic [1:0]            mbist_data,
  output logic [20:0]           cycle,
  output logic                  write_next,
  output logic [RING_ADDR_BITS-1:0] write_addr,
  output logic [1:0][2:0][63:0] pin_wdata
);

  logic [1:0][95:0]  adc_in;
  logic [1:0][95:0]  first_half;
  logic [1:0][95:0]  second_half;
  logic              ring_live;
  logic [RING_ADDR_BITS:0] slot;
  logic              bank0_channel;
  logic              bank1_channel;
  logic [1:0][191:0] bank_word;

  // ADC registers
  always_ff @(posedge clk) begin
    adc_in[0] <= adc0_data;
    adc_in[1] <= adc1_data;
  end

  // Time base: the reset value makes the first cycle after release cycle 0
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      cycle     <= '1;
      ring_live <= 1'b0;
    end else begin
      cycle <= cycle + 1'b1;
      if (cycle == 21'd3) begin
        ring_live <= 1'b1;
      end
    end
  end

  // Write of the next cycle: word 0 of channel 0 goes to bank 0 in cycle 4
  assign write_next = ring_live || cycle == 21'd3;
  assign slot       = cycle[RING_ADDR_BITS:0] - (RING_ADDR_BITS + 1)'(3);
  assign write_addr = {slot[0] ^ slot[1], slot[RING_ADDR_BITS:2]};

  // Half-word buffers
  for (genvar channel = 0; channel < 2; channel++) begin : g_channel
    logic        first_clk;
    logic        second_clk;
    logic [95:0] first;
    logic [95:0] second;

    rsd_clock_gate u_first_gate (
      .clk      (clk),
      .enable   (cycle[0]),
      .test_mode(test_mode),
      .gclk     (first_clk)
    );

    rsd_clock_gate u_second_gate (
      .clk      (clk),
      .enable   (!cycle[0]),
      .test_mode(test_mode),
      .gclk     (second_clk)
    );

    always_ff @(posedge first_clk) begin
      first <= adc_in[channel];
    end

    always_ff @(posedge second_clk) begin
      second <= adc_in[channel];
    end

    assign first_half[channel]  = first;
    assign second_half[channel] = second;
  end

  // Bank words, two cycles ahead of their write
  assign bank0_channel = !cycle[1];
  assign bank1_channel = cycle[1];
  assign bank_word[0]  = {adc_in[bank0_channel], first_half[bank0_channel]};
  assign bank_word[1]  = {second_half[bank1_channel], first_half[bank1_channel]};

  // Data pin registers, one bank per cycle, or the self-test's pattern ahead of its write
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar slice = 0; slice < 3; slice++) begin : g_slice
      logic        data_clk;
      logic [63:0] data;

      rsd_clock_gate u_data_gate (
        .clk      (clk),
        .enable   (cycle[0] == 1'(bank) || mbist_load),
        .test_mode(test_mode),
        .gclk     (data_clk)
      );

      always_ff @(posedge data_clk) begin
        data <= mbist_load ? {32{mbist_data}} : bank_word[bank][64 * slice +: 64];
      end

      assign pin_wdata[bank][slice] = data;
    end
  end

endmodule

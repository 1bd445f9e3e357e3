// Capture registers of both ring banks and the aligned word ahead of the lanes.
// Consecutive words of a channel lie in alternate banks, so a window that starts
// in mid-word is rebuilt from the high half of the other bank's capture and the
// low half of the current one, with no extra buffer. The aligned word is
// registered at mid height, between the SRAM columns and the lanes. During a self-test every
// capture register compares its SRAM's read with the expected pattern, which follows the read
// through the pin and data stages beside it.
module rsd_aligner (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  test_mode,
  input  logic [1:0]            capture_enable,
  input  logic [1:0][2:0][63:0] ring_rdata,
  input  logic                  mbist_active,
  input  logic [1:0]            mbist_check,
  input  logic [1:0]            mbist_pattern,
  output logic [1:0][2:0]       mbist_fail,
  input  logic                  load,
  input  logic                  bank,
  input  logic                  shifted,
  output logic [191:0]          word
);

  logic [1:0][191:0] captured;
  logic [191:0]      current;
  logic [95:0]       previous_high;
  logic              word_clk;

  // Capture registers, straight from the SRAM outputs
  for (genvar source = 0; source < 2; source++) begin : g_bank
    for (genvar slice = 0; slice < 3; slice++) begin : g_slice
      logic        capture_clk;
      logic [63:0] data;

      rsd_clock_gate u_capture_gate (
        .clk      (clk),
        .enable   (capture_enable[source] || mbist_active),
        .test_mode(test_mode),
        .gclk     (capture_clk)
      );

      always_ff @(posedge capture_clk) begin
        data <= ring_rdata[source][slice];
      end

      assign captured[source][64 * slice +: 64] = data;

      // Self-test compare
      logic [2:0]      check_stage;
      logic [2:0][1:0] pattern_stage;
      logic            fail;

      always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
          check_stage <= '0;
          fail        <= 1'b0;
        end else begin
          check_stage <= {check_stage[1:0], mbist_check[source]};
          fail        <= check_stage[2] && data != {32{pattern_stage[2]}};
        end
      end

      always_ff @(posedge clk) begin
        pattern_stage <= {pattern_stage[1:0], mbist_pattern};
      end

      assign mbist_fail[source][slice] = fail;
    end
  end

  // Bank select and half-word shift
  assign current  = captured[bank];
  assign previous_high = captured[!bank][191:96];

  rsd_clock_gate u_word_gate (
    .clk      (clk),
    .enable   (load),
    .test_mode(test_mode),
    .gclk     (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word[95:0]   <= shifted ? previous_high : current[95:0];
    word[191:96] <= shifted ? current[95:0] : current[191:96];
  end

endmodule

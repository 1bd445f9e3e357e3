// Trim lane: pedestal, gain, rounding, offset, clamp and threshold over four stages.
// The 13 x 10 multiply is split by the gain's halves into two 13 x 5 products,
// which are summed with the rounding constant in the next stage. A lane that
// serves two samples of a ring word keeps one result slot for each.
module rsd_lane #(
  parameter int SLOTS = 1
) (
  input  logic                   clk,
  input  logic                   test_mode,
  input  logic                   load_difference,
  input  logic                   load_products,
  input  logic                   load_rounded,
  input  logic [SLOTS-1:0]       load_result,
  input  logic [11:0]            sample,
  input  logic [11:0]            pedestal,
  input  logic [9:0]             gain,
  input  logic [11:0]            offset,
  input  logic [11:0]            threshold,
  output logic [SLOTS-1:0][11:0] result,
  output logic                   over
);

  logic               difference_clk;
  logic               products_clk;
  logic               rounded_clk;
  logic signed [12:0] difference;
  logic signed [17:0] product_low;
  logic signed [17:0] product_high;
  logic signed [13:0] rounded;
  logic signed [14:0] level;
  logic [11:0]        clamped;

  // Pedestal
  rsd_clock_gate u_difference_gate (
    .clk      (clk),
    .enable   (load_difference),
    .test_mode(test_mode),
    .gclk     (difference_clk)
  );

  always_ff @(posedge difference_clk) begin
    difference <= $signed({1'b0, sample}) - $signed({1'b0, pedestal});
  end

  // Gain, as two partial products
  rsd_clock_gate u_products_gate (
    .clk      (clk),
    .enable   (load_products),
    .test_mode(test_mode),
    .gclk     (products_clk)
  );

  always_ff @(posedge products_clk) begin
    product_low  <= 18'(difference) * $signed({13'd0, gain[4:0]});
    product_high <= 18'(difference) * $signed({13'd0, gain[9:5]});
  end

  // Sum and round half up
  rsd_clock_gate u_rounded_gate (
    .clk      (clk),
    .enable   (load_rounded),
    .test_mode(test_mode),
    .gclk     (rounded_clk)
  );

  always_ff @(posedge rounded_clk) begin
    rounded <= 14'((23'(product_low) + (23'(product_high) <<< 5) + 23'sd256) >>> 9);
  end

  // Offset and clamp
  assign level   = 15'(rounded) + $signed({3'd0, offset});
  assign clamped = level[14] ? 12'd0 : level[13:12] != 2'd0 ? 12'hFFF : level[11:0];

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic        result_clk;
    logic [11:0] value;

    rsd_clock_gate u_result_gate (
      .clk      (clk),
      .enable   (load_result[slot]),
      .test_mode(test_mode),
      .gclk     (result_clk)
    );

    always_ff @(posedge result_clk) begin
      value <= clamped;
    end

    assign result[slot] = value;
  end

  // The flag is read only in the cycle after a result load
  always_ff @(posedge clk) begin
    over <= clamped > threshold;
  end

endmodule

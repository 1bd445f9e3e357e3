// CRC-32 of the event stream, one 32-bit word per cycle
module rsd_crc32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        update,
  input  logic        restart,
  input  logic [31:0] data,
  output logic [31:0] result
);

  localparam logic [31:0] POLYNOMIAL = 32'h04C11DB7;
  localparam logic [31:0] SEED       = 32'hFFFFFFFF;

  logic [31:0] state;
  logic [31:0] next_state;

  // Word step, most significant bit first
  always_comb begin
    next_state = state;
    for (int i = 31; i >= 0; i--) begin
      if (next_state[31] ^ data[i]) begin
        next_state = {next_state[30:0], 1'b0} ^ POLYNOMIAL;
      end else begin
        next_state = {next_state[30:0], 1'b0};
      end
    end
  end

  // The result covers the word on data as well as those before it
  assign result = ~next_state;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SEED;
    end else if (restart) begin
      state <= SEED;
    end else if (update) begin
      state <= next_state;
    end
  end

endmodule

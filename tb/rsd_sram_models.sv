// Behavioural models of the two IHP SG13G2 SRAM macros, with the fault hooks of the self-test runs

// One macro of either size. A_BIST_EN selects the BIST pins and clock, every access acts on
// the rising edge, a write through a bit mask keeps the masked bits, a write with A_REN also
// reads, and A_DOUT holds between reads. The faults of rsd_sram_fault_pkg act on the array
// or on the functional pins as the macro sees them.
module rsd_sram_fault_model #(
  parameter int ADDR_BITS = 8,
  parameter bit MAY_BE_BUFFER = 1'b0
) (
  input  wire                 A_CLK,
  input  wire                 A_MEN,
  input  wire                 A_WEN,
  input  wire                 A_REN,
  input  wire [ADDR_BITS-1:0] A_ADDR,
  input  wire [63:0]          A_DIN,
  input  wire [63:0]          A_BM,
  output wire [63:0]          A_DOUT,
  input  wire                 A_BIST_CLK,
  input  wire                 A_BIST_EN,
  input  wire                 A_BIST_MEN,
  input  wire                 A_BIST_WEN,
  input  wire                 A_BIST_REN,
  input  wire [ADDR_BITS-1:0] A_BIST_ADDR,
  input  wire [63:0]          A_BIST_DIN,
  input  wire [63:0]          A_BIST_BM
);
  import rsd_sram_fault_pkg::*;

  localparam int WORDS = 1 << ADDR_BITS;

  logic [63:0] memory[WORDS];
  logic [63:0] read_data;
  int part = -1;
  int number = -1;

  initial place($sformatf("%m"), MAY_BE_BUFFER, part, number);

  assign A_DOUT = read_data;

  wire clock = A_BIST_EN ? A_BIST_CLK : A_CLK;

  function automatic sram_fault_t own_fault();
    if (part < 0) return '{FAULT_NONE, 0, 0, 0, 1'b0};
    return faults[part][number];
  endfunction

  function automatic bit hits(sram_fault_t active, int address);
    return active.word < 0 || active.word == address;
  endfunction

  always @(posedge clock) begin : access
    sram_fault_t active;
    logic enable;
    logic write;
    logic read;
    logic [ADDR_BITS-1:0] address;
    logic [63:0] data;
    logic [63:0] mask;
    logic [63:0] word;

    active = own_fault();
    if (A_BIST_EN) begin
      enable = A_BIST_MEN;
      write = A_BIST_WEN;
      read = A_BIST_REN;
      address = A_BIST_ADDR;
      data = A_BIST_DIN;
      mask = A_BIST_BM;
    end else begin
      enable = A_MEN;
      write = A_WEN;
      read = A_REN;
      address = A_ADDR;
      data = A_DIN;
      mask = A_BM;
      if (active.kind == FAULT_PIN) begin
        case (active.pin)
          PIN_DIN: data[active.bit_index] = active.value;
          PIN_DIN_SHORT: begin
            data[active.bit_index] = A_DIN[active.bit_index] & A_DIN[active.bit_index + 1];
            data[active.bit_index + 1] = data[active.bit_index];
          end
          PIN_BM: mask[active.bit_index] = active.value;
          PIN_ADDR: address[active.bit_index] = active.value;
          PIN_MEN: enable = active.value;
          PIN_WEN: write = active.value;
          default: read = active.value;
        endcase
        if (part >= 0 && (A_MEN === 1'b1 || enable === 1'b1)
            && (enable !== A_MEN || write !== A_WEN || read !== A_REN || address !== A_ADDR || data !== A_DIN || mask !== A_BM)) begin
          pin_effects[part][number]++;
        end
      end
    end

    if (enable === 1'b1 && write === 1'b1) begin
      if (active.kind == FAULT_MASK && hits(active, int'(address))) mask[active.bit_index] = 1'b1;
      word = (memory[address] & ~mask) | (data & mask);
      if (active.kind == FAULT_NO_FALL && hits(active, int'(address)) && memory[address][active.bit_index] === 1'b1) begin
        word[active.bit_index] = 1'b1;
      end
      if (active.kind == FAULT_STUCK && hits(active, int'(address))) word[active.bit_index] = active.value;
      memory[address] <= word;
      if (read === 1'b1) read_data <= word;
    end else if (enable === 1'b1 && read === 1'b1) begin
      word = memory[address];
      if (active.kind == FAULT_STUCK && hits(active, int'(address))) word[active.bit_index] = active.value;
      read_data <= word;
    end
  end

  // Idle rule: with A_BIST_EN changing between cycles c - 1 and c, neither port is enabled in
  // either cycle. The bench lifts the check across a core reset.
  logic last_select;
  logic last_busy;
  bit   have_last = 1'b0;

  always @(posedge A_CLK) begin : idle_rule
    logic busy;

    busy = A_MEN !== 1'b0 || A_BIST_MEN !== 1'b0;
    if (reset_guard) begin
      have_last = 1'b0;
    end else begin
      if (have_last && A_BIST_EN !== last_select && (busy || last_busy)) begin
        idle_violations++;
        if (idle_violations <= 10) begin
          $display("ERROR at %0.1f ns: %m: A_BIST_EN went from %b to %b with A_MEN or A_BIST_MEN high in the cycle before or after (%b, then %b)",
                   $realtime, last_select, A_BIST_EN, last_busy, busy);
        end
      end
      have_last = 1'b1;
    end
    last_select = A_BIST_EN;
    last_busy = busy;
  end

endmodule

module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);
  // A_DLY trims the macro's internal timing and has no function here
  rsd_sram_fault_model #(.ADDR_BITS(8), .MAY_BE_BUFFER(1'b0)) u_model (
    .A_CLK, .A_MEN, .A_WEN, .A_REN, .A_ADDR, .A_DIN, .A_BM, .A_DOUT,
    .A_BIST_CLK, .A_BIST_EN, .A_BIST_MEN, .A_BIST_WEN, .A_BIST_REN, .A_BIST_ADDR, .A_BIST_DIN, .A_BIST_BM
  );
endmodule

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);
  rsd_sram_fault_model #(.ADDR_BITS(9), .MAY_BE_BUFFER(1'b1)) u_model (
    .A_CLK, .A_MEN, .A_WEN, .A_REN, .A_ADDR, .A_DIN, .A_BM, .A_DOUT,
    .A_BIST_CLK, .A_BIST_EN, .A_BIST_MEN, .A_BIST_WEN, .A_BIST_REN, .A_BIST_ADDR, .A_BIST_DIN, .A_BIST_BM
  );
endmodule

// Bank arbiter: address and control pin registers of the six ring SRAMs.
// Every cycle the bank due for the ring write takes it, and the other bank
// may take one extraction read. A read is granted only when its word lies in
// that idle bank and has already been written; the age of the word against
// the write schedule gives its overrun flag. While the self-test holds the pins, a registered
// select puts its accesses in front of the pin registers instead, as the last gate of the path.
// RING_ADDR_BITS is the SRAM address width: 8 (256 words) or 9 (512 words, the deep ring), so a
// word stays in the ring for RING_CYCLES = 2^(RING_ADDR_BITS + 1) cycles (512 or 1,024), and the
// ring holds as many words of both channels together.
module rsd_bank_arbiter #(
  parameter int RING_ADDR_BITS = 8
) (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic [20:0]          cycle,
  input  logic                 write_next,
  input  logic [RING_ADDR_BITS-1:0] write_addr,
  input  logic                 read_req,
  input  logic [19:0]          read_word,
  input  logic                 read_channel,
  input  logic                 mbist_block,
  input  logic [1:0]           mbist_access,
  input  logic                 mbist_write,
  input  logic                 mbist_read,
  input  logic [RING_ADDR_BITS-1:0] mbist_addr,
  output logic                 read_grant,
  output logic                 read_overrun,
  output logic [1:0][2:0]      pin_enable,
  output logic [1:0][2:0]      pin_write,
  output logic [1:0][2:0]      pin_read,
  output logic [1:0][2:0][RING_ADDR_BITS-1:0] pin_addr,
  output logic [1:0]           capture_enable
);

  // Width of a ring age in cycles, and of the write count and the word codes, which span
  // two rings
  localparam int AGE_BITS  = RING_ADDR_BITS + 1;
  localparam int CODE_BITS = RING_ADDR_BITS + 2;

  logic        read_bank;
  logic [20:0] write_cycle;
  logic [20:0] age;
  logic        written;
  logic        too_old;
  logic [CODE_BITS-1:0] ring_writes;
  logic [CODE_BITS-1:0] first_code;
  logic [CODE_BITS-1:0] word_code;
  logic signed [CODE_BITS-1:0] from_first;
  logic        before_restart;
  logic [RING_ADDR_BITS-1:0] read_addr;

  // The next cycle writes bank (cycle + 1) mod 2, so reads go to bank cycle mod 2
  assign read_bank = read_word[0] ^ read_channel;

  // Age of the word in the cycle of its read, against W(k, q) = 2k + 4 + ((k + q) mod 2)
  assign write_cycle = {read_word, read_bank} + 21'd4;
  assign age         = cycle - write_cycle;
  assign written     = !age[20];
  assign too_old     = age[19:AGE_BITS] != '0 || age[AGE_BITS-1:0] == '1;

  // Ring writes since the reset or the end of a self-test, saturating once all words of the ring
  // (512, or 1,024 in the deep ring) are new, and the code {k, bank} = W - 4 of the first of them
  // (issued now, so W = cycle + 1). Within one ring of writes a word's code lies less than one
  // ring from it, so the sign of the CODE_BITS-bit difference flags a word written before it,
  // without waiting for the age.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      ring_writes <= '0;
      first_code  <= '0;
    end else if (mbist_block) begin
      ring_writes <= '0;
    end else if (write_next) begin
      if (ring_writes == '0) begin
        first_code <= cycle[CODE_BITS-1:0] - CODE_BITS'(3);
      end
      if (!ring_writes[CODE_BITS-1]) begin
        ring_writes <= ring_writes + 1'b1;
      end
    end
  end

  assign word_code      = {read_word[AGE_BITS-1:0], read_bank};
  assign from_first     = word_code - first_code;
  assign before_restart = ring_writes == '0 || (!ring_writes[CODE_BITS-1] && from_first < 0);

  assign read_grant   = read_req && read_bank == cycle[0] && written;
  assign read_overrun = too_old || before_restart;
  assign read_addr    = {read_channel, read_word[RING_ADDR_BITS-1:1]};

  // Pin registers, one set per SRAM
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar slice = 0; slice < 3; slice++) begin : g_slice
      logic write_here;
      logic read_here;

      assign write_here = write_next && cycle[0] != 1'(bank);
      assign read_here  = read_grant && cycle[0] == 1'(bank);

      always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
          pin_enable[bank][slice] <= 1'b0;
          pin_write[bank][slice]  <= 1'b0;
          pin_read[bank][slice]   <= 1'b0;
        end else begin
          pin_enable[bank][slice] <= mbist_block ? mbist_access[bank] : write_here || read_here;
          pin_write[bank][slice]  <= mbist_block ? mbist_access[bank] && mbist_write : write_here;
          pin_read[bank][slice]   <= mbist_block ? mbist_access[bank] && mbist_read : read_here;
        end
      end

      always_ff @(posedge clk) begin
        pin_addr[bank][slice] <= mbist_block ? mbist_addr : write_here ? write_addr : read_addr;
      end
    end

    // Read data reach the capture registers one cycle after the read
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        capture_enable[bank] <= 1'b0;
      end else begin
        capture_enable[bank] <= pin_read[bank][0];
      end
    end
  end

endmodule

// Bank arbiter: address and control pin registers of the six ring SRAMs.
// Every cycle the bank due for the ring write takes it, and the other bank
// may take one extraction read. A read is granted only when its word lies in
// that idle bank and has already been written; the age of the word against
// the write schedule gives its overrun flag.
module rsd_bank_arbiter (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic [20:0]          cycle,
  input  logic                 write_next,
  input  logic [7:0]           write_addr,
  input  logic                 read_req,
  input  logic [19:0]          read_word,
  input  logic                 read_channel,
  output logic                 read_grant,
  output logic                 read_overrun,
  output logic [1:0][2:0]      pin_enable,
  output logic [1:0][2:0]      pin_write,
  output logic [1:0][2:0]      pin_read,
  output logic [1:0][2:0][7:0] pin_addr,
  output logic [1:0]           capture_enable
);

  logic        read_bank;
  logic [20:0] write_cycle;
  logic [20:0] age;
  logic        written;
  logic        too_old;
  logic [8:0]  bank0_writes;
  logic        ring_full;
  logic [7:0]  read_addr;

  // The next cycle writes bank (cycle + 1) mod 2, so reads go to bank cycle mod 2
  assign read_bank = read_word[0] ^ read_channel;

  // Age of the word in the cycle of its read, against W(k, q) = 2k + 4 + ((k + q) mod 2)
  assign write_cycle = {read_word, read_bank} + 21'd4;
  assign age         = cycle - write_cycle;
  assign written     = !age[20];
  assign too_old     = age[19:9] != '0 || age[8:0] == 9'h1FF;

  // Words of bank 0 written since reset, saturating when every address has been written
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bank0_writes <= '0;
    end else if (write_next && cycle[0] && !bank0_writes[8]) begin
      bank0_writes <= bank0_writes + 1'b1;
    end
  end

  // Before the ring is full the count is small, so the sign of k is exact
  assign ring_full = bank0_writes[8];

  assign read_grant   = read_req && read_bank == cycle[0] && written;
  assign read_overrun = too_old || (read_word[19] && !ring_full);
  assign read_addr    = {read_channel, read_word[7:1]};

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
          pin_enable[bank][slice] <= write_here || read_here;
          pin_write[bank][slice]  <= write_here;
          pin_read[bank][slice]   <= read_here;
        end
      end

      always_ff @(posedge clk) begin
        pin_addr[bank][slice] <= write_here ? write_addr : read_addr;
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

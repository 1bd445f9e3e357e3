// Packer: turns trimmed window words into 64-bit event-buffer writes.
// A window word of 16 samples is six 32-bit units, or three for the trailing
// half word, and they are written over the three cycles after the lanes give
// them, behind a one-unit carry. A channel that zero suppression drops is rolled
// back to its first write, and a fragment ending on half a word is closed with
// its upper half zero.
module rsd_packer (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         test_mode,
  input  logic [191:0] trimmed,
  input  logic         emit_first,
  input  logic         emit_second,
  input  logic         emit_third,
  input  logic         half_second,
  input  logic         half_third,
  input  logic         channel_first,
  input  logic         channel_last,
  input  logic         channel,
  input  logic         keep,
  input  logic         finish,
  input  logic [3:0]   finish_event,
  input  logic [3:0]   finish_dlen,
  input  logic         finish_overrun,
  output logic         buf_write,
  output logic [8:0]   buf_addr,
  output logic [63:0]  buf_wdata,
  output logic         frag_done,
  output logic [1:0]   frag_mask,
  output logic         frag_overrun,
  output logic [6:0]   frag_len,
  output logic [3:0]   frag_event,
  output logic [3:0]   frag_dlen
);

  logic [5:0][31:0] unit;
  logic [8:0]       write_ptr;
  logic [8:0]       start_ptr;
  logic [31:0]      carry;
  logic [31:0]      start_carry;
  logic             carry_valid;
  logic             start_carry_valid;
  logic [1:0]       mask;
  logic             rollback;
  logic             carry_clk;
  logic             start_clk;
  logic [5:0]       channel_units;

  assign unit = trimmed;

  // Write of this cycle
  always_comb begin
    buf_write = 1'b0;
    buf_wdata = {unit[1], unit[0]};
    if (emit_first) begin
      buf_write = 1'b1;
      buf_wdata = carry_valid ? {unit[0], carry} : {unit[1], unit[0]};
    end else if (emit_second && (!half_second || carry_valid)) begin
      buf_write = 1'b1;
      buf_wdata = carry_valid ? {unit[2], unit[1]} : {unit[3], unit[2]};
    end else if (emit_third && !half_third) begin
      buf_write = 1'b1;
      buf_wdata = carry_valid ? {unit[4], unit[3]} : {unit[5], unit[4]};
    end else if (finish && carry_valid) begin
      buf_write = 1'b1;
      buf_wdata = {32'd0, carry};
    end
  end

  assign buf_addr = write_ptr;
  assign rollback = channel_last && !keep;

  // Pointer, carry state and channel mask
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_ptr         <= '0;
      start_ptr         <= '0;
      carry_valid       <= 1'b0;
      start_carry_valid <= 1'b0;
      mask              <= '0;
    end else begin
      if (buf_write) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (emit_third) begin
        carry_valid <= carry_valid ^ half_third;
      end
      if (rollback) begin
        write_ptr   <= start_ptr;
        carry_valid <= start_carry_valid;
      end
      if (finish && carry_valid) begin
        carry_valid <= 1'b0;
      end
      if (channel_first) begin
        start_ptr         <= write_ptr;
        start_carry_valid <= carry_valid;
      end
      if (channel_last && keep) begin
        mask[channel] <= 1'b1;
      end
      if (finish) begin
        mask <= '0;
      end
    end
  end

  // Carry data
  rsd_clock_gate u_carry_gate (
    .clk      (clk),
    .enable   (emit_third),
    .test_mode(test_mode),
    .gclk     (carry_clk)
  );

  rsd_clock_gate u_start_gate (
    .clk      (clk),
    .enable   (channel_first),
    .test_mode(test_mode),
    .gclk     (start_clk)
  );

  always_ff @(posedge carry_clk) begin
    if (rollback) begin
      carry <= start_carry;
    end else begin
      carry <= half_third ? unit[2] : unit[5];
    end
  end

  always_ff @(posedge start_clk) begin
    start_carry <= carry;
  end

  // Fragment status
  assign channel_units = 6'(finish_dlen) * 6'd3 + 6'd3;

  always_comb begin
    case (mask)
      2'b00:   frag_len = '0;
      2'b11:   frag_len = {channel_units, 1'b0};
      default: frag_len = {1'b0, channel_units};
    endcase
  end

  assign frag_done    = finish;
  assign frag_mask    = mask;
  assign frag_overrun = finish_overrun;
  assign frag_event   = finish_event;
  assign frag_dlen    = finish_dlen;

endmodule

// Event buffer: the 512x64 fragment SRAM, its port, the status queue and the
// fragment read path. Copy writes always take the port, and reads of finished
// fragments run up to one word per cycle into a four-word skid ahead of the frag
// output register. Space is reserved per descriptor at its largest fragment and
// returned when the top has taken the fragment's last word, or its status for
// an empty fragment. The self-test may start only while nothing is reserved.
module rsd_event_buffer (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_mode,
  input  logic        buf_write,
  input  logic [8:0]  buf_addr,
  input  logic [63:0] buf_wdata,
  input  logic        frag_done,
  input  logic [1:0]  frag_mask,
  input  logic        frag_overrun,
  input  logic [6:0]  frag_len,
  input  logic [3:0]  frag_event,
  input  logic [3:0]  frag_dlen,
  input  logic        desc_accept,
  input  logic [3:0]  desc_accept_len,
  input  logic        desc_room,
  input  logic        mbist_hold,
  output logic        holding,
  output logic        desc_ready,
  output logic        stat_valid,
  input  logic        stat_ready,
  output logic [1:0]  stat_mask,
  output logic        stat_overrun,
  output logic [6:0]  stat_len,
  output logic [3:0]  stat_event,
  output logic        frag_valid,
  input  logic        frag_ready,
  output logic [63:0] frag_data,
  output logic        frag_last,
  input  logic        mbist_active,
  input  logic        mbist_block,
  input  logic        mbist_select,
  input  logic        mbist_bist_access,
  input  logic        mbist_func_access,
  input  logic        mbist_write,
  input  logic        mbist_read,
  input  logic [8:0]  mbist_addr,
  input  logic [1:0]  mbist_data,
  input  logic [1:0]  mbist_mask,
  input  logic        mbist_load,
  input  logic        mbist_check,
  input  logic [1:0]  mbist_pattern,
  output logic        mbist_fail
);

  // Status queue and output register
  logic [17:0] status_head;
  logic        status_empty;
  logic        status_taken;
  logic        status_load;
  logic        status_pop;
  logic [3:0]  stat_dlen;

  rsd_fifo #(
    .WIDTH(18),
    .DEPTH(16)
  ) u_status_queue (
    .clk      (clk),
    .rst_n    (reset_n),
    .test_mode(test_mode),
    .push     (frag_done),
    .push_data({frag_mask, frag_overrun, frag_len, frag_event, frag_dlen}),
    .pop      (status_pop),
    .head     (status_head),
    .empty    (status_empty),
    /* verilator lint_off PINCONNECTEMPTY */
    .full     (),
    .count    ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // stat_ready comes straight from the pin into the load enable
  assign status_taken = stat_valid && stat_ready;
  assign status_load  = !stat_valid || stat_ready;
  assign status_pop   = status_load && !status_empty;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stat_valid <= 1'b0;
    end else if (status_load) begin
      stat_valid <= !status_empty;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stat_mask    <= '0;
      stat_overrun <= 1'b0;
      stat_len     <= '0;
      stat_event   <= '0;
      stat_dlen    <= '0;
    end else if (status_pop) begin
      {stat_mask, stat_overrun, stat_len, stat_event, stat_dlen} <= status_head;
    end
  end

  // Fragments waiting to be read, with their word count and reservation
  logic [9:0] read_head;
  logic       read_empty;
  logic       read_pop;
  logic [5:0] read_left;
  logic [3:0] read_dlen;
  logic [8:0] read_ptr;
  logic       read_issue;
  logic [3:0] pending;

  rsd_fifo #(
    .WIDTH(10),
    .DEPTH(16)
  ) u_read_queue (
    .clk      (clk),
    .rst_n    (reset_n),
    .test_mode(test_mode),
    .push     (frag_done && frag_len != '0),
    .push_data({6'((frag_len + 7'd1) >> 1), frag_dlen}),
    .pop      (read_pop),
    .head     (read_head),
    .empty    (read_empty),
    /* verilator lint_off PINCONNECTEMPTY */
    .full     (),
    .count    ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  assign read_pop   = read_left == '0 && !read_empty;
  assign read_issue = read_left != '0 && pending < 4'd4 && !buf_write;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_left <= '0;
      read_dlen <= '0;
      read_ptr  <= '0;
    end else begin
      if (read_pop) begin
        read_left <= read_head[9:4];
        read_dlen <= read_head[3:0];
      end else if (read_issue) begin
        read_left <= read_left - 1'b1;
      end
      if (read_issue) begin
        read_ptr <= read_ptr + 1'b1;
      end
    end
  end

  // SRAM pin registers; a copy write takes the port before any read. The self-test's
  // functional accesses come only while nothing is reserved, so the port is otherwise idle.
  logic        sram_enable;
  logic        sram_write;
  logic        sram_read;
  logic [8:0]  sram_addr;
  logic [63:0] sram_wdata;
  logic [63:0] sram_rdata;
  logic        wdata_clk;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sram_enable <= 1'b0;
      sram_write  <= 1'b0;
      sram_read   <= 1'b0;
    end else begin
      sram_enable <= buf_write || read_issue || mbist_func_access;
      sram_write  <= buf_write || mbist_func_access && mbist_write;
      sram_read   <= read_issue || mbist_func_access && mbist_read;
    end
  end

  always_ff @(posedge clk) begin
    sram_addr <= mbist_block ? mbist_addr : buf_write ? buf_addr : read_ptr;
  end

  rsd_clock_gate u_wdata_gate (
    .clk      (clk),
    .enable   (buf_write || mbist_load),
    .test_mode(test_mode),
    .gclk     (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    sram_wdata <= mbist_load ? {32{mbist_data}} : buf_wdata;
  end

  rsd_sram_512x64 u_event_sram (
    .clk         (clk),
    .reset_n     (reset_n),
    .test_mode   (test_mode),
    .enable      (sram_enable),
    .write       (sram_write),
    .read        (sram_read),
    .addr        (sram_addr),
    .wdata       (sram_wdata),
    .wmask       ({64{1'b1}}),
    .rdata       (sram_rdata),
    .mbist_select(mbist_select),
    .mbist_enable(mbist_bist_access),
    .mbist_write (mbist_write),
    .mbist_read  (mbist_read),
    .mbist_addr  (mbist_addr),
    .mbist_data  (mbist_data),
    .mbist_mask  (mbist_mask)
  );

  // Read tags, beside the SRAM and its capture register. Self-test reads carry none.
  logic        access_read;
  logic        access_last;
  logic [3:0]  access_dlen;
  logic        rdata_due;
  logic        rdata_last;
  logic [3:0]  rdata_dlen;
  logic        capture_valid;
  logic        capture_last;
  logic [3:0]  capture_dlen;
  logic [63:0] captured;
  logic        capture_clk;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      access_read   <= 1'b0;
      access_last   <= 1'b0;
      access_dlen   <= '0;
      rdata_due     <= 1'b0;
      rdata_last    <= 1'b0;
      rdata_dlen    <= '0;
      capture_valid <= 1'b0;
      capture_last  <= 1'b0;
      capture_dlen  <= '0;
    end else begin
      access_read   <= read_issue;
      access_last   <= read_left == 6'd1;
      access_dlen   <= read_dlen;
      rdata_due     <= access_read;
      rdata_last    <= access_last;
      rdata_dlen    <= access_dlen;
      capture_valid <= rdata_due;
      capture_last  <= rdata_last;
      capture_dlen  <= rdata_dlen;
    end
  end

  // Capture register with no logic in front, for the SRAM's long access
  rsd_clock_gate u_capture_gate (
    .clk      (clk),
    .enable   (rdata_due || mbist_active),
    .test_mode(test_mode),
    .gclk     (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    captured <= sram_rdata;
  end

  // Self-test compare, with the expected pattern carried through the pin and data stages
  logic [2:0]      check_stage;
  logic [2:0][1:0] pattern_stage;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      check_stage <= '0;
      mbist_fail  <= 1'b0;
    end else begin
      check_stage <= {check_stage[1:0], mbist_check};
      mbist_fail  <= check_stage[2] && captured != {32{pattern_stage[2]}};
    end
  end

  always_ff @(posedge clk) begin
    pattern_stage <= {pattern_stage[1:0], mbist_pattern};
  end

  // Skid and frag output register
  logic [68:0] skid_head;
  logic        skid_empty;
  logic [2:0]  skid_count;
  logic        frag_taken;
  logic        frag_free;
  logic        from_skid;
  logic        from_capture;
  logic        frag_clk;
  logic [3:0]  frag_dlen_out;

  // frag_ready comes straight from the pin into the load enable
  assign frag_taken   = frag_valid && frag_ready;
  assign frag_free    = !frag_valid || frag_ready;
  assign from_skid    = frag_free && !skid_empty;
  assign from_capture = frag_free && skid_empty && capture_valid;

  rsd_fifo #(
    .WIDTH(69),
    .DEPTH(4)
  ) u_skid (
    .clk      (clk),
    .rst_n    (reset_n),
    .test_mode(test_mode),
    .push     (capture_valid && !from_capture),
    .push_data({capture_last, capture_dlen, captured}),
    .pop      (from_skid),
    .head     (skid_head),
    .empty    (skid_empty),
    /* verilator lint_off PINCONNECTEMPTY */
    .full     (),
    /* verilator lint_on PINCONNECTEMPTY */
    .count    (skid_count)
  );

  // At most four words are on their way or in the skid, so the skid never
  // overflows, and three in flight keep the output register fed every cycle
  assign pending = 4'(access_read) + 4'(rdata_due) + 4'(capture_valid) + 4'(skid_count);

  // Open during reset for a reset with no falling edge
  rsd_clock_gate u_frag_gate (
    .clk      (clk),
    .enable   (from_skid || from_capture || !reset_n),
    .test_mode(test_mode),
    .gclk     (frag_clk)
  );

  always_ff @(posedge frag_clk or negedge reset_n) begin
    if (!reset_n) begin
      frag_last     <= 1'b0;
      frag_dlen_out <= '0;
      frag_data     <= '0;
    end else if (!skid_empty) begin
      {frag_last, frag_dlen_out, frag_data} <= skid_head;
    end else begin
      {frag_last, frag_dlen_out, frag_data} <= {capture_last, capture_dlen, captured};
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      frag_valid <= 1'b0;
    end else if (from_skid || from_capture) begin
      frag_valid <= 1'b1;
    end else if (frag_taken) begin
      frag_valid <= 1'b0;
    end
  end

  // Returns are registered first to keep the ready pins off the reservation sum
  logic       frag_returned;
  logic [3:0] frag_returned_dlen;
  logic       empty_returned;
  logic [3:0] empty_returned_dlen;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      frag_returned       <= 1'b0;
      frag_returned_dlen  <= '0;
      empty_returned      <= 1'b0;
      empty_returned_dlen <= '0;
    end else begin
      frag_returned       <= frag_taken && frag_last;
      frag_returned_dlen  <= frag_dlen_out;
      empty_returned      <= status_taken && stat_len == '0;
      empty_returned_dlen <= stat_dlen;
    end
  end

  // Reservations
  logic [9:0] reserved;
  logic [9:0] reserved_next;
  logic [9:0] claim;
  logic [9:0] return_frag;
  logic [9:0] return_empty;

  assign claim        = desc_accept ? 10'(desc_accept_len) * 10'd3 + 10'd3 : '0;
  assign return_frag  = frag_returned ? 10'(frag_returned_dlen) * 10'd3 + 10'd3 : '0;
  assign return_empty = empty_returned ? 10'(empty_returned_dlen) * 10'd3 + 10'd3 : '0;
  assign reserved_next = reserved + claim - return_frag - return_empty;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      reserved   <= '0;
      desc_ready <= 1'b0;
    end else begin
      reserved   <= reserved_next;
      desc_ready <= reserved_next <= 10'd464 && desc_room && !mbist_hold;
    end
  end

  assign holding = reserved != '0 || desc_accept;

endmodule

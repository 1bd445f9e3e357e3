// Event builder: gathers the partitions' fragments and sends each event with header and CRC
//
// The fetch side takes the status entries of all four partitions at once, queues the event's
// summary and reads the fragments in partition order into the read-ahead FIFO, moving on to the
// next event as soon as the last word of this one is in. The stream side sends the three header
// words, the payload from the FIFO and the CRC word, and starts the next header straight after.
// Every partition port is registered on our side as well as on the partition's.
module rsd_event_builder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic [64:0]  header_head,
  input  logic         header_empty,
  output logic         header_pop,
  input  logic         loss,
  output logic         loss_taken,
  output logic         header_sent,
  output logic         overrun_sent,
  output logic         event_done,
  input  logic [3:0]   stat_valid,
  output logic [3:0]   stat_ready,
  input  logic [7:0]   stat_mask,
  input  logic [3:0]   stat_overrun,
  input  logic [27:0]  stat_len,
  input  logic [15:0]  stat_event,
  input  logic [3:0]   frag_valid,
  output logic [3:0]   frag_ready,
  input  logic [255:0] frag_data,
  output logic         evt_valid,
  input  logic         evt_ready,
  output logic [31:0]  evt_data,
  output logic         evt_last
);

  typedef enum logic [2:0] {
    SEND_HEAD0,
    SEND_HEAD1,
    SEND_HEAD2,
    SEND_PAYLOAD,
    SEND_CRC
  } phase_t;

  logic [3:0]  stat_valid_port;
  logic [7:0]  stat_mask_port;
  logic [3:0]  stat_overrun_port;
  logic [27:0] stat_len_port;
  logic [15:0] stat_event_port;
  logic [3:0]  frag_valid_port;
  logic [255:0] frag_data_port;

  logic        take;
  logic        take_clk;
  logic [5:0]  words_next [4];
  logic [5:0]  part_words [4];
  logic [3:0]  part_odd;
  logic [3:0]  event_mismatch;
  logic [8:0]  total_len;
  logic [3:0]  fetch_event;
  logic        fetch_busy;
  logic [1:0]  fetch_part;
  logic [5:0]  words_left;
  logic [5:0]  confirmed_left;
  logic        ready_now;
  logic        ready_seen;
  logic        arrive;
  logic        part_done;
  logic        want;
  logic        room;

  logic [18:0] info_head;
  logic        info_pop;
  logic        info_empty;
  logic        info_full;

  logic [64:0] buffer_head;
  logic        buffer_pop;
  logic        buffer_empty;
  logic [4:0]  buffer_count;

  phase_t      phase;
  logic [8:0]  payload_left;
  logic        upper_half;
  logic        out_head0;
  logic        load_free;
  logic        transfer;
  logic        next_available;
  logic [31:0] next_word;
  logic        advance;
  logic [31:0] crc_result;
  logic [31:0] head0_word;

  // Partition ports
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_valid_port <= '0;
      frag_valid_port <= '0;
    end else begin
      stat_valid_port <= stat_valid;
      frag_valid_port <= frag_valid;
    end
  end

  always_ff @(posedge clk) begin
    stat_mask_port    <= stat_mask;
    stat_overrun_port <= stat_overrun;
    stat_len_port     <= stat_len;
    stat_event_port   <= stat_event;
  end

  for (genvar p = 0; p < 4; p++) begin : g_frag_port
    logic        data_clk;
    logic [63:0] data;

    rsd_clock_gate u_gate (
      .clk      (clk),
      .enable   (frag_ready[p]),
      .test_mode(test_mode),
      .gclk     (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data <= frag_data[64*p +: 64];
    end

    assign frag_data_port[64*p +: 64] = data;
  end

  // Status of one event. A take is followed by at least one cycle per partition before the
  // next, so stat_valid_port has seen the effect of the last stat_ready pulse by then.
  assign take = !fetch_busy && &stat_valid_port && !info_full;

  for (genvar p = 0; p < 4; p++) begin : g_status
    assign words_next[p]     = 6'((stat_len_port[7*p +: 7] + 7'd1) >> 1);
    assign event_mismatch[p] = stat_event_port[4*p +: 4] != fetch_event;
  end

  assign total_len = 9'(stat_len_port[6:0]) + 9'(stat_len_port[13:7]) + 9'(stat_len_port[20:14]) + 9'(stat_len_port[27:21]);

  rsd_clock_gate u_take_gate (
    .clk      (clk),
    .enable   (take),
    .test_mode(test_mode),
    .gclk     (take_clk)
  );

  always_ff @(posedge take_clk) begin
    part_words <= words_next;
    part_odd   <= {stat_len_port[21], stat_len_port[14], stat_len_port[7], stat_len_port[0]};
  end

  rsd_fifo #(
    .WIDTH(19),
    .DEPTH(2)
  ) u_info_fifo (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .push     (take),
    .push_data({|event_mismatch, |stat_overrun_port, stat_mask_port, total_len}),
    .pop      (info_pop),
    .head     (info_head),
    .empty    (info_empty),
    .full     (info_full),
    .count    ()
  );

  // Fragment reads. frag_ready is decided a cycle ahead and its word shows a cycle late, so a
  // request is made only while the words left exceed the request already out, and only while
  // the FIFO holds room for both.
  assign ready_now      = |frag_ready;
  assign arrive         = ready_seen && frag_valid_port[fetch_part];
  assign confirmed_left = words_left - {5'd0, arrive};
  assign part_done      = fetch_busy && confirmed_left == 6'd0;
  assign want           = fetch_busy && confirmed_left > {5'd0, ready_now};
  assign room           = buffer_count + {4'd0, arrive} + {4'd0, ready_now} <= 5'd15;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_ready  <= '0;
      frag_ready  <= '0;
      ready_seen  <= 1'b0;
      fetch_busy  <= 1'b0;
      fetch_part  <= 2'd0;
      words_left  <= 6'd0;
      fetch_event <= 4'd0;
    end else begin
      stat_ready <= {4{take}};
      frag_ready <= want && room ? 4'b0001 << fetch_part : 4'b0000;
      ready_seen <= ready_now;
      if (take) begin
        fetch_busy  <= 1'b1;
        fetch_part  <= 2'd0;
        words_left  <= words_next[0];
        fetch_event <= fetch_event + 4'd1;
      end else if (part_done) begin
        fetch_busy <= fetch_part != 2'd3;
        fetch_part <= fetch_part + 2'd1;
        words_left <= part_words[fetch_part + 2'd1];
      end else begin
        words_left <= confirmed_left;
      end
    end
  end

  // Read-ahead FIFO, with a flag on the half-used last word of an odd fragment
  rsd_fifo #(
    .WIDTH(65),
    .DEPTH(16)
  ) u_read_ahead (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .push     (arrive),
    .push_data({part_odd[fetch_part] && words_left == 6'd1, frag_data_port[64*fetch_part +: 64]}),
    .pop      (buffer_pop),
    .head     (buffer_head),
    .empty    (buffer_empty),
    .full     (),
    .count    (buffer_count)
  );

  // Header word 0
  assign head0_word = {4'hA, header_head[64:63], 2'b00, info_head[18], header_head[1], loss, info_head[17] | header_head[0], info_head[16:9], 3'b000, info_head[8:0]};

  // Next stream word
  assign load_free = !evt_valid || evt_ready;
  assign transfer  = evt_valid && evt_ready;

  always_comb begin
    next_available = 1'b0;
    next_word      = '0;
    unique case (phase)
      SEND_HEAD0: begin
        next_available = !header_empty && !info_empty;
        next_word      = head0_word;
      end
      SEND_HEAD1: begin
        next_available = 1'b1;
        next_word      = {header_head[62:47], header_head[46:31]};
      end
      SEND_HEAD2: begin
        next_available = 1'b1;
        next_word      = {header_head[30:2], 3'b000};
      end
      SEND_PAYLOAD: begin
        next_available = !buffer_empty;
        next_word      = upper_half ? buffer_head[63:32] : buffer_head[31:0];
      end
      SEND_CRC: begin
        next_available = 1'b1;
        next_word      = crc_result;
      end
    endcase
  end

  assign advance    = load_free && next_available;
  assign info_pop   = advance && phase == SEND_HEAD0;
  assign loss_taken = info_pop;
  assign header_pop = advance && phase == SEND_HEAD2;
  assign buffer_pop = advance && phase == SEND_PAYLOAD && (upper_half || buffer_head[64]);

  // Stream sequence. The CRC word is loaded in the cycle in which the word before it is taken,
  // so crc_result always covers exactly the words up to that one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase        <= SEND_HEAD0;
      payload_left <= 9'd0;
      upper_half   <= 1'b0;
    end else if (advance) begin
      unique case (phase)
        SEND_HEAD0: begin
          phase        <= SEND_HEAD1;
          payload_left <= info_head[8:0];
        end
        SEND_HEAD1: begin
          phase <= SEND_HEAD2;
        end
        SEND_HEAD2: begin
          phase <= payload_left == 9'd0 ? SEND_CRC : SEND_PAYLOAD;
        end
        SEND_PAYLOAD: begin
          payload_left <= payload_left - 9'd1;
          upper_half   <= !buffer_pop;
          if (payload_left == 9'd1) begin
            phase <= SEND_CRC;
          end
        end
        SEND_CRC: begin
          phase <= SEND_HEAD0;
        end
      endcase
    end
  end

  // Stream outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_valid <= 1'b0;
      evt_data  <= '0;
      evt_last  <= 1'b0;
      out_head0 <= 1'b0;
    end else if (load_free) begin
      evt_valid <= next_available;
      evt_last  <= advance && phase == SEND_CRC;
      out_head0 <= advance && phase == SEND_HEAD0;
      if (advance) begin
        evt_data <= next_word;
      end
    end
  end

  rsd_crc32 u_crc (
    .clk    (clk),
    .rst_n  (rst_n),
    .update (transfer && !evt_last),
    .restart(transfer && evt_last),
    .data   (evt_data),
    .result (crc_result)
  );

  assign header_sent  = transfer && out_head0;
  assign overrun_sent = header_sent && evt_data[20];
  assign event_done   = transfer && evt_last;

endmodule

// Extraction engine. We turn each descriptor into steps, one ring-word read each
// (or a replay of the held half word), three cycles apart so that the packer
// writes one buffer word per cycle, and the steps carry their tags down the
// aligner, lane and packer stages. A zero-suppressed window that finds the
// engine idle first has its channel 1 scanned at one word per cycle, and the copy
// of channel 0 follows the scan reads at once. When the scan finds channel 1
// quiet before its copy starts, that channel is skipped.
module rsd_extract #(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  test_mode,
  input  logic                  desc_valid,
  // The window starts on a multiple of 8 samples
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:0]           desc_start,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]            desc_len,
  input  logic                  desc_zs,
  input  logic [3:0]            desc_event,
  output logic                  desc_accept,
  output logic [3:0]            desc_accept_len,
  output logic                  desc_room,
  output logic                  read_req,
  output logic [19:0]           read_word,
  output logic                  read_channel,
  input  logic                  read_grant,
  input  logic                  read_overrun,
  input  logic [1:0]            capture_enable,
  input  logic [1:0][2:0][63:0] ring_rdata,
  input  logic                  mbist_active,
  input  logic [1:0]            mbist_check,
  input  logic [1:0]            mbist_pattern,
  output logic [1:0][2:0]       mbist_fail,
  input  logic [1:0][7:0][11:0] ped,
  input  logic [1:0][7:0][9:0]  gain,
  input  logic [1:0][11:0]      offset,
  input  logic [1:0][11:0]      thresh,
  output logic                  buf_write,
  output logic [8:0]            buf_addr,
  output logic [63:0]           buf_wdata,
  output logic                  frag_done,
  output logic [1:0]            frag_mask,
  output logic                  frag_overrun,
  output logic [6:0]            frag_len,
  output logic [3:0]            frag_event,
  output logic [3:0]            frag_dlen
);

  localparam int WIDTH = 2 * LANES;
  localparam int BEATS = WIDTH >= 16 ? 1 : 2;

  typedef enum logic [1:0] {
    IDLE,
    SCAN,
    COPY
  } state_t;

  // Descriptor registers and queue
  logic        desc_in_valid;
  logic [23:3] desc_in_start;
  logic [3:0]  desc_in_len;
  logic        desc_in_zs;
  logic [3:0]  desc_in_event;
  logic        scan_fits;
  logic        queue_pop;
  logic [30:0] queue_head;
  logic        queue_empty;
  logic [4:0]  queue_count;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      desc_in_valid <= 1'b0;
    end else begin
      desc_in_valid <= desc_valid;
    end
  end

  always_ff @(posedge clk) begin
    desc_in_start <= desc_start[23:3];
    desc_in_len   <= desc_len;
    desc_in_zs    <= desc_zs;
    desc_in_event <= desc_event;
  end

  // Engine state
  state_t      state;
  logic [19:0] first_word;
  logic        mid_start;
  logic [3:0]  length_code;
  logic        suppress;
  logic [3:0]  event_number;
  logic [3:0]  word_count;
  logic [4:0]  position;
  logic        channel;
  logic        copy_second;
  logic [19:0] word;
  logic [2:0]  since_emit;
  logic        held_valid;
  logic [1:0]  emit_gap;
  logic        overrun;
  logic        scanned;
  logic        scan_busy;
  logic        scan_hit;
  logic        scan_done;

  // A scan delays no copy behind it when it finds the engine idle and the queue
  // empty. It reads at most 9 words, so with parity it takes at most 10 cycles.
  assign scan_fits = BEATS == 1 && desc_in_zs && state == IDLE && queue_empty && !scan_busy;

  rsd_fifo #(
    .WIDTH(31),
    .DEPTH(16)
  ) u_desc_queue (
    .clk      (clk),
    .rst_n    (reset_n),
    .test_mode(test_mode),
    .push     (desc_in_valid),
    .push_data({scan_fits, desc_in_start, desc_in_len, desc_in_zs, desc_in_event}),
    .pop      (queue_pop),
    .head     (queue_head),
    .empty    (queue_empty),
    /* verilator lint_off PINCONNECTEMPTY */
    .full     (),
    /* verilator lint_on PINCONNECTEMPTY */
    .count    (queue_count)
  );

  assign desc_accept     = desc_in_valid;
  assign desc_accept_len = desc_in_len;
  assign desc_room       = 6'(queue_count) + 6'(desc_in_valid) < 6'd16 + 6'(queue_pop);

  // Step decoding
  logic       trailing;
  logic       flush_step;
  logic [4:0] copy_last;
  logic [3:0] scan_last;
  logic       in_scan;
  logic       in_copy;
  logic       copy_read;
  logic       emit_due;
  logic       emit_early;
  logic       take_read;
  logic       take_flush;
  logic       early;
  logic       step;
  logic       last_copy_step;
  logic       fragment_end;
  logic       step_emit;
  logic       step_half;
  logic       step_low_valid;
  logic       step_high_valid;
  logic       overrun_now;
  logic       scan_keeps;
  logic       second_wanted;

  assign trailing   = !length_code[0];
  assign flush_step = mid_start && trailing;
  assign copy_last  = 5'(word_count) + 5'(flush_step) - 5'd1;
  assign scan_last  = word_count - 4'd1;
  assign in_scan    = state == SCAN;
  assign in_copy    = state == COPY;
  assign copy_read  = in_copy && !(flush_step && position == 5'(word_count));
  assign step_emit  = in_copy && !(mid_start && position == 5'd0);

  // Every step that loads the lanes keeps three cycles behind the last emitting
  // step, whose result the packer reads in each of its three writes. Scan steps
  // load the lanes too, so the first scan read waits like a copy step and the
  // rest follow it one a cycle. When the bank parity is wrong in the due cycle,
  // a copy read is issued one cycle early and the step enters the tag pipeline
  // a cycle after its read, so the capture register holds its data one cycle
  // longer. The word that opens a mid-word channel loads no lane and may be read
  // in any cycle after the last step.
  assign emit_due   = !held_valid && since_emit >= 3'(emit_gap);
  assign emit_early = !held_valid && since_emit == 3'(emit_gap) - 3'd1;

  always_comb begin
    if (in_scan) begin
      read_req = emit_due;
    end else if (copy_read && step_emit) begin
      read_req = emit_due || emit_early;
    end else begin
      read_req = copy_read && !held_valid;
    end
  end

  assign read_word    = word;
  assign read_channel = channel;

  assign scan_keeps  = scan_hit || overrun;

  // The scan result drops a quiet channel 1 if it comes before that channel starts
  assign second_wanted = scanned && scan_done ? scan_keeps : copy_second;
  assign take_read   = read_req && read_grant;
  assign take_flush  = in_copy && !copy_read && emit_due;
  assign early       = take_read && step_emit && !emit_due;
  assign step        = take_read || take_flush;

  assign last_copy_step = position == copy_last;
  assign fragment_end   = in_copy && last_copy_step && (channel || !second_wanted);
  assign step_half      = in_copy && trailing && last_copy_step;
  assign overrun_now    = overrun || (take_read && read_overrun);

  // Half words inside the window: a scan reads raw ring words, a copy aligned ones
  always_comb begin
    if (in_scan) begin
      step_low_valid  = !(mid_start && position == 5'd0);
      step_high_valid = (mid_start ^ length_code[0]) || position != 5'(scan_last);
    end else begin
      step_low_valid  = 1'b1;
      step_high_valid = !step_half;
    end
  end

  // Engine
  assign queue_pop = state == IDLE && !queue_empty;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state        <= IDLE;
      first_word   <= '0;
      mid_start    <= 1'b0;
      length_code  <= '0;
      suppress     <= 1'b0;
      event_number <= '0;
      word_count   <= 4'd1;
      position     <= '0;
      channel      <= 1'b0;
      copy_second  <= 1'b1;
      word         <= '0;
      since_emit   <= 3'd7;
      held_valid   <= 1'b0;
      emit_gap     <= 2'd2;
      overrun      <= 1'b0;
      scanned      <= 1'b0;
      scan_busy    <= 1'b0;
    end else begin
      // Cycles since the last emitting step entered the tag pipeline
      held_valid <= early;
      if (step && step_emit) begin
        since_emit <= '0;
      end else if (!held_valid && since_emit != 3'd7) begin
        since_emit <= since_emit + 1'b1;
      end

      if (take_read) begin
        overrun <= overrun || read_overrun;
      end

      if (scan_done) begin
        scan_busy   <= 1'b0;
        scanned     <= 1'b0;
        copy_second <= second_wanted;
      end

      case (state)
        IDLE: begin
          if (!queue_empty) begin
            first_word   <= queue_head[29:10];
            mid_start    <= queue_head[9];
            length_code  <= queue_head[8:5];
            suppress     <= queue_head[4];
            event_number <= queue_head[3:0];
            word_count   <= 4'((5'(queue_head[9]) + 5'(queue_head[8:5])) >> 1) + 4'd1;
            position     <= '0;
            channel      <= queue_head[30];
            copy_second  <= 1'b1;
            word         <= queue_head[29:10];
            overrun      <= 1'b0;
            scanned      <= 1'b0;
            state        <= queue_head[30] ? SCAN : COPY;
          end
        end

        SCAN: begin
          if (take_read) begin
            position <= position + 1'b1;
            word     <= word + 1'b1;
            if (position == 5'(scan_last)) begin
              position  <= '0;
              channel   <= 1'b0;
              word      <= first_word;
              scanned   <= 1'b1;
              scan_busy <= 1'b1;
              state     <= COPY;
            end
          end
        end

        COPY: begin
          if (step) begin
            if (step_emit) begin
              emit_gap <= 2'd2;
            end
            if (!last_copy_step) begin
              position <= position + 1'b1;
              word     <= word + 1'b1;
            end else if (channel || !second_wanted) begin
              // A fragment that may end on half a word needs one more cycle for its last write
              emit_gap <= suppress && trailing ? 2'd3 : 2'd2;
              scanned  <= 1'b0;
              state    <= IDLE;
            end else begin
              channel  <= 1'b1;
              position <= '0;
              word     <= first_word;
              scanned  <= 1'b0;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Step tags, indexed by the cycles since the step entered the pipeline: the
  // read is in the capture registers by cycle ALIGN, the lanes start in TRIM,
  // and the packer writes in EMIT to EMIT + 2 and closes the fragment in FINISH
  localparam int ALIGN  = 3;
  localparam int TRIM   = ALIGN + 1;
  localparam int EMIT   = TRIM + 4;
  localparam int FINISH = EMIT + 3;

  typedef struct packed {
    logic lanes;
    logic bank;
    logic shifted;
    logic channel;
    logic low_valid;
    logic high_valid;
    logic scan;
    logic scan_first;
    logic scan_last;
    logic channel_first;
    logic emit;
    logic half;
    logic channel_last;
    logic suppress;
    logic forced;
    logic fragment_end;
  } step_tag_t;

  step_tag_t step_tag;
  step_tag_t held_tag;
  step_tag_t tag_in;
  logic      held_clk;

  always_comb begin
    step_tag.lanes         = step && (in_scan || step_emit);
    step_tag.bank          = word[0] ^ channel;
    step_tag.shifted       = in_copy && mid_start;
    step_tag.channel       = channel;
    step_tag.low_valid     = step_low_valid;
    step_tag.high_valid    = step_high_valid;
    step_tag.scan          = step && in_scan;
    step_tag.scan_first    = step && in_scan && position == 5'd0;
    step_tag.scan_last     = step && in_scan && position == 5'(scan_last);
    step_tag.channel_first = step && in_copy && position == 5'(mid_start);
    step_tag.emit          = step && step_emit;
    step_tag.half          = step_half;
    step_tag.channel_last  = step && in_copy && last_copy_step;
    step_tag.suppress      = suppress;
    step_tag.forced        = overrun_now;
    step_tag.fragment_end  = step && fragment_end;
  end

  // Early step, held for one cycle
  rsd_clock_gate u_held_gate (
    .clk      (clk),
    .enable   (early),
    .test_mode(test_mode),
    .gclk     (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_tag <= step_tag;
  end

  // No step is taken in the cycle after an early one, so the held step has the pipeline to itself
  always_comb begin
    tag_in = step_tag;
    if (held_valid) begin
      tag_in = held_tag;
    end else if (early) begin
      tag_in = '0;
    end
  end

  logic [EMIT+BEATS-1:1] tag_lanes;
  logic [ALIGN:1]        tag_bank;
  logic [ALIGN:1]        tag_shifted;
  logic [EMIT+2:1]       tag_channel;
  logic [EMIT:1]         tag_low_valid;
  logic [EMIT+BEATS-1:1] tag_high_valid;
  logic [EMIT:1]         tag_scan;
  logic [EMIT:1]         tag_scan_first;
  logic [EMIT:1]         tag_scan_last;
  logic [EMIT:1]         tag_channel_first;
  logic [EMIT+2:1]       tag_emit;
  logic [EMIT+2:1]       tag_half;
  logic [EMIT+2:1]       tag_channel_last;
  logic [EMIT+2:1]       tag_suppress;
  logic [EMIT+2:1]       tag_forced;
  logic [FINISH:1]       tag_fragment_end;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      tag_lanes         <= '0;
      tag_bank          <= '0;
      tag_shifted       <= '0;
      tag_channel       <= '0;
      tag_low_valid     <= '0;
      tag_high_valid    <= '0;
      tag_scan          <= '0;
      tag_scan_first    <= '0;
      tag_scan_last     <= '0;
      tag_channel_first <= '0;
      tag_emit          <= '0;
      tag_half          <= '0;
      tag_channel_last  <= '0;
      tag_suppress      <= '0;
      tag_forced        <= '0;
      tag_fragment_end  <= '0;
    end else begin
      tag_lanes         <= {tag_lanes[EMIT+BEATS-2:1], tag_in.lanes};
      tag_bank          <= {tag_bank[ALIGN-1:1], tag_in.bank};
      tag_shifted       <= {tag_shifted[ALIGN-1:1], tag_in.shifted};
      tag_channel       <= {tag_channel[EMIT+1:1], tag_in.channel};
      tag_low_valid     <= {tag_low_valid[EMIT-1:1], tag_in.low_valid};
      tag_high_valid    <= {tag_high_valid[EMIT+BEATS-2:1], tag_in.high_valid};
      tag_scan          <= {tag_scan[EMIT-1:1], tag_in.scan};
      tag_scan_first    <= {tag_scan_first[EMIT-1:1], tag_in.scan_first};
      tag_scan_last     <= {tag_scan_last[EMIT-1:1], tag_in.scan_last};
      tag_channel_first <= {tag_channel_first[EMIT-1:1], tag_in.channel_first};
      tag_emit          <= {tag_emit[EMIT+1:1], tag_in.emit};
      tag_half          <= {tag_half[EMIT+1:1], tag_in.half};
      tag_channel_last  <= {tag_channel_last[EMIT+1:1], tag_in.channel_last};
      tag_suppress      <= {tag_suppress[EMIT+1:1], tag_in.suppress};
      tag_forced        <= {tag_forced[EMIT+1:1], tag_in.forced};
      tag_fragment_end  <= {tag_fragment_end[FINISH-1:1], tag_in.fragment_end};
    end
  end

  // Fragment data for the packer's last cycle
  logic [8:0] info_head;

  rsd_fifo #(
    .WIDTH(9),
    .DEPTH(4)
  ) u_info_queue (
    .clk      (clk),
    .rst_n    (reset_n),
    .test_mode(test_mode),
    .push     (step && fragment_end),
    .push_data({event_number, length_code, overrun_now}),
    .pop      (tag_fragment_end[FINISH]),
    .head     (info_head),
    /* verilator lint_off PINCONNECTEMPTY */
    .empty    (),
    .full     (),
    .count    ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // Aligner
  logic [191:0] aligned;

  rsd_aligner u_aligner (
    .clk           (clk),
    .reset_n       (reset_n),
    .test_mode     (test_mode),
    .capture_enable(capture_enable),
    .ring_rdata    (ring_rdata),
    .mbist_active  (mbist_active),
    .mbist_check   (mbist_check),
    .mbist_pattern (mbist_pattern),
    .mbist_fail    (mbist_fail),
    .load          (tag_lanes[ALIGN]),
    .bank          (tag_bank[ALIGN]),
    .shifted       (tag_shifted[ALIGN]),
    .word          (aligned)
  );

  // Lane control: a step with two beats holds the first stage for two cycles
  logic       lane_go;
  logic       lane_beat;
  logic       lane_channel;
  logic [4:2] stage_go;
  logic [4:2] stage_beat;
  logic       level_channel;

  assign lane_channel = lane_beat ? tag_channel[TRIM+1] : tag_channel[TRIM];

  if (BEATS == 2) begin : g_two_beats
    assign lane_go   = tag_lanes[TRIM] || tag_lanes[TRIM+1];
    assign lane_beat = !tag_lanes[TRIM];

    logic [3:2] stage_channel;

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        stage_go      <= '0;
        stage_beat    <= '0;
        stage_channel <= '0;
      end else begin
        stage_go      <= {stage_go[3:2], lane_go};
        stage_beat    <= {stage_beat[3:2], lane_beat};
        stage_channel <= {stage_channel[2], lane_channel};
      end
    end

    assign level_channel = stage_channel[3];
  end else begin : g_one_beat
    // With one beat per word the lane stages follow the step tags
    assign lane_go       = tag_lanes[TRIM];
    assign lane_beat     = 1'b0;
    assign stage_go      = tag_lanes[TRIM+3:TRIM+1];
    assign stage_beat    = '0;
    assign level_channel = tag_channel[TRIM+2];
  end

  // Trims of the channel in each stage, selected a stage ahead of their use so
  // that the channel select and its fan-out to every lane stay out of the arithmetic
  logic [7:0][11:0] ped_now;
  logic [7:0][9:0]  gain_now;
  logic [11:0]      offset_now;
  logic [11:0]      thresh_now;
  logic             ped_clk;
  logic             gain_clk;
  logic             level_clk;

  rsd_clock_gate u_ped_gate (
    .clk      (clk),
    .enable   (tag_lanes[ALIGN]),
    .test_mode(test_mode),
    .gclk     (ped_clk)
  );

  always_ff @(posedge ped_clk) begin
    ped_now <= ped[tag_channel[ALIGN]];
  end

  rsd_clock_gate u_gain_gate (
    .clk      (clk),
    .enable   (lane_go),
    .test_mode(test_mode),
    .gclk     (gain_clk)
  );

  always_ff @(posedge gain_clk) begin
    gain_now <= gain[lane_channel];
  end

  rsd_clock_gate u_level_gate (
    .clk      (clk),
    .enable   (stage_go[3]),
    .test_mode(test_mode),
    .gclk     (level_clk)
  );

  always_ff @(posedge level_clk) begin
    offset_now <= offset[level_channel];
    thresh_now <= thresh[level_channel];
  end

  // Lanes: lane i takes sample i of the word, and sample i + WIDTH in the second beat
  logic [191:0]     trimmed;
  logic [WIDTH-1:0] over;
  logic [WIDTH-1:0] hit_first;

  for (genvar lane = 0; lane < WIDTH; lane++) begin : g_lane
    localparam int SLOTS = lane + WIDTH < 16 ? 2 : 1;

    logic [11:0]            sample;
    logic [11:0]            pedestal;
    logic [9:0]             lane_gain;
    logic                   load_difference;
    logic                   load_products;
    logic                   load_rounded;
    logic [SLOTS-1:0]       load_result;
    logic [SLOTS-1:0][11:0] result;

    if (SLOTS == 2) begin : g_two
      assign sample          = lane_beat ? aligned[12 * (lane + WIDTH) +: 12] : aligned[12 * lane +: 12];
      assign pedestal        = lane_beat ? ped_now[(lane + WIDTH) % 8] : ped_now[lane % 8];
      assign lane_gain       = stage_beat[2] ? gain_now[(lane + WIDTH) % 8] : gain_now[lane % 8];
      assign load_difference = lane_go;
      assign load_products   = stage_go[2];
      assign load_rounded    = stage_go[3];
      assign load_result     = {stage_go[4] && stage_beat[4], stage_go[4] && !stage_beat[4]};
      assign trimmed[12 * lane +: 12]           = result[0];
      assign trimmed[12 * (lane + WIDTH) +: 12] = result[1];
    end else begin : g_one
      assign sample          = aligned[12 * lane +: 12];
      assign pedestal        = ped_now[lane % 8];
      assign lane_gain       = gain_now[lane % 8];
      assign load_difference = lane_go && !lane_beat;
      assign load_products   = stage_go[2] && !stage_beat[2];
      assign load_rounded    = stage_go[3] && !stage_beat[3];
      assign load_result     = stage_go[4] && !stage_beat[4];
      assign trimmed[12 * lane +: 12] = result[0];
    end

    assign hit_first[lane] = over[lane] && (lane < 8 ? tag_low_valid[EMIT] : tag_high_valid[EMIT]);

    rsd_lane #(
      .SLOTS(SLOTS)
    ) u_lane (
      .clk            (clk),
      .test_mode      (test_mode),
      .load_difference(load_difference),
      .load_products  (load_products),
      .load_rounded   (load_rounded),
      .load_result    (load_result),
      .sample         (sample),
      .pedestal       (pedestal),
      .gain           (lane_gain),
      .offset         (offset_now),
      .threshold      (thresh_now),
      .result         (result),
      .over           (over[lane])
    );
  end

  // Threshold hits of the channel being copied and of the scan
  logic copy_hits;
  logic first_hit;
  logic second_hit;
  logic keep;

  assign first_hit = tag_lanes[EMIT] && |hit_first;

  // Second-beat samples all lie in the high half of the word
  if (BEATS == 2) begin : g_second_hit
    logic [WIDTH-1:0] hit_second;

    for (genvar lane = 0; lane < WIDTH; lane++) begin : g_lane
      if (lane + WIDTH < 16) begin : g_used
        assign hit_second[lane] = over[lane] && tag_high_valid[EMIT+1];
      end else begin : g_unused
        assign hit_second[lane] = 1'b0;
      end
    end

    assign second_hit = tag_lanes[EMIT+1] && |hit_second;
  end else begin : g_no_second_hit
    assign second_hit = 1'b0;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      copy_hits <= 1'b0;
      scan_hit  <= 1'b0;
      scan_done <= 1'b0;
    end else begin
      if (tag_lanes[EMIT] && !tag_scan[EMIT]) begin
        copy_hits <= (copy_hits && !tag_channel_first[EMIT]) || first_hit;
      end else if (second_hit) begin
        copy_hits <= 1'b1;
      end

      if (tag_scan[EMIT]) begin
        scan_hit <= (scan_hit && !tag_scan_first[EMIT]) || first_hit;
      end

      scan_done <= tag_scan[EMIT] && tag_scan_last[EMIT];
    end
  end

  // With an overrun the mask is not defined, so the channel is kept rather than
  // judged on data that may never have been written
  assign keep = !tag_suppress[EMIT+2] || tag_forced[EMIT+2] || copy_hits;

  // Packer
  rsd_packer u_packer (
    .clk           (clk),
    .reset_n       (reset_n),
    .test_mode     (test_mode),
    .trimmed       (trimmed),
    .emit_first    (tag_emit[EMIT]),
    .emit_second   (tag_emit[EMIT+1]),
    .emit_third    (tag_emit[EMIT+2]),
    .half_second   (tag_half[EMIT+1]),
    .half_third    (tag_half[EMIT+2]),
    .channel_first (tag_channel_first[EMIT]),
    .channel_last  (tag_channel_last[EMIT+2]),
    .channel       (tag_channel[EMIT+2]),
    .keep          (keep),
    .finish        (tag_fragment_end[FINISH]),
    .finish_event  (info_head[8:5]),
    .finish_dlen   (info_head[4:1]),
    .finish_overrun(info_head[0]),
    .buf_write     (buf_write),
    .buf_addr      (buf_addr),
    .buf_wdata     (buf_wdata),
    .frag_done     (frag_done),
    .frag_mask     (frag_mask),
    .frag_overrun  (frag_overrun),
    .frag_len      (frag_len),
    .frag_event    (frag_event),
    .frag_dlen     (frag_dlen)
  );

endmodule

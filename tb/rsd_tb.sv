// Self-checking testbench of rsd_top and of the deep-ring derivative rsd_top_deep
module rsd_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import rsd_model_pkg::*;
  import rsd_sram_fault_pkg::*;

  localparam int LOSS_SLACK = 8;
  localparam int APB_TIMEOUT = 200;
  localparam int PCLK_READY_LIMIT = 8;
  localparam int COUNT_LIMIT = 65535;
  localparam int GUARD_EDGES = 4;
  localparam int FAIL_SLACK = 24;
  localparam int TEST_SLACK = 8;

  localparam int MODE_NOISE = 0;
  localparam int MODE_QUIET = 1;
  localparam int MODE_PULSE = 2;
  localparam int MODE_EXAMPLE = 3;
  localparam int MODE_LOW = 4;
  localparam int MODE_BRIGHT = 5;

  localparam int READY_ON = 0;
  localparam int READY_OFF = 1;
  localparam int READY_RANDOM = 2;

  // Clocks
  real clk_period = 7.8125;
  real pclk_period = 20.0;
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 7.8125;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // pclk starts off the clk grid so that the two never share an edge. A test can hold it low
  // until pclk_hold_until to place the next setup edge at a chosen point of a clk cycle, which
  // an asynchronous APB clock may do.
  realtime pclk_hold_until = 0;

  initial begin
    #1.3;
    forever begin
      #(pclk_period / 2.0);
      if (pclk_hold_until > $realtime) #(pclk_hold_until - $realtime);
      pclk = 1'b1;
      #(pclk_period / 2.0);
      pclk = 1'b0;
    end
  end

  // Design
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic [95:0] adc_data[CHANNELS];
  logic        trig_strobe = 1'b0;
  logic [15:0] trig_tag = '0;
  logic [1:0]  trig_class = '0;
  logic        evt_valid;
  logic        evt_ready = 1'b0;
  logic [31:0] evt_data;
  logic        evt_last;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [15:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic [18:0] scan_out;

`ifdef RSD_DEEP
`define RSD_TB_DUT rsd_top_deep
`else
`define RSD_TB_DUT rsd_top
`endif

// Partition instances for the ports run. The derivative's RTL has them under its wrapper, and its
// flat netlist (RSD_TB_FLAT) names them with the wrapper's prefix, as escaped identifiers, so every
// use leaves a space before the dot that follows.
`ifdef RSD_DEEP
`ifdef RSD_TB_FLAT
`define RSD_TB_PART0 dut.\u_top.u_part0
`define RSD_TB_PART1 dut.\u_top.u_part1
`define RSD_TB_PART2 dut.\u_top.u_part2
`define RSD_TB_PART3 dut.\u_top.u_part3
`else
`define RSD_TB_PART0 dut.u_top.u_part0
`define RSD_TB_PART1 dut.u_top.u_part1
`define RSD_TB_PART2 dut.u_top.u_part2
`define RSD_TB_PART3 dut.u_top.u_part3
`endif
`else
`define RSD_TB_PART0 dut.u_part0
`define RSD_TB_PART1 dut.u_part1
`define RSD_TB_PART2 dut.u_part2
`define RSD_TB_PART3 dut.u_part3
`endif

  `RSD_TB_DUT dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .adc0_data  (adc_data[0]),
    .adc1_data  (adc_data[1]),
    .adc2_data  (adc_data[2]),
    .adc3_data  (adc_data[3]),
    .adc4_data  (adc_data[4]),
    .adc5_data  (adc_data[5]),
    .adc6_data  (adc_data[6]),
    .adc7_data  (adc_data[7]),
    .trig_strobe(trig_strobe),
    .trig_tag   (trig_tag),
    .trig_class (trig_class),
    .evt_valid  (evt_valid),
    .evt_ready  (evt_ready),
    .evt_data   (evt_data),
    .evt_last   (evt_last),
    .pclk       (pclk),
    .presetn    (presetn),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .paddr      (paddr),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (19'd0),
    .scan_out   (scan_out)
  );

  // Reference model and scoreboard state
  rsd_history  history = new();
  rsd_model    model = new();
  rsd_trigger  triggers[$];
  rsd_received events[$];
  rsd_trigger  dropped[$];
  int          next_open = 0;
  int          loss_open = 0;
  int          drop_scan = 0;

  // Self-tests as the scoreboard sees them: triggers after held_after wait for the end of every
  // test, which lies between end_lo and end_hi
  typedef struct {
    int held_after;
    int start_lo;
    int end_lo;
    int end_hi;
  } test_window_t;
  test_window_t test_windows[$];

  // Self-test registers per partition as the model expects them
  rsd_mbist_state mbist_state[PARTITIONS];

  bit live = 0;
  bit in_core_reset = 1;
  bit core_reset_acted = 0;
  bit apb_reset_acted = 0;
  int edge_index = 0;
  int now_cycle = -1000;
  int cur_cycle = -1000;
  int reset_edges = 0;
  int epoch = 0;
  int phase = 0;
  bit overrun_forbidden = 0;

  // Verdict
  int errors = 0;
  string test_name = "workload";

  // Up to three errors of each kind are printed, so that one flood does not hide the rest
  int error_kinds[string];
  int errors_printed = 0;

  function automatic void fail(string message);
    string kind;

    errors++;
    kind = message.substr(0, 11);
    if (!error_kinds.exists(kind)) error_kinds[kind] = 0;
    error_kinds[kind]++;
    if (error_kinds[kind] <= 3 && errors_printed < 200) begin
      errors_printed++;
      $display("ERROR at %0.1f ns, cycle %0d: %s", $realtime, now_cycle, message);
    end
  endfunction

  // Counts since the counters were last cleared
  int headers_sent = 0;
  int overruns_sent = 0;
  int drops = 0;
  int full_min = 0;
  int full_max = 0;
  int stale_min = 0;
  int stale_max = 0;

  int quiet_cycles = 0;

  // Run totals
  int events_checked = 0;
  int payload_words_checked = 0;
  int overrun_events = 0;
  int triggers_seen = 0;
  int triggers_ignored = 0;
  int drops_total = 0;
  int lost_phase2 = 0;
  int events_cut = 0;
  int unknown_overrun_events = 0;
  longint spacing_sum = 0;
  int spacing_count = 0;

  // ADC stimulus
  int adc_mode[CHANNELS];

  function automatic logic [63:0] mix(logic [63:0] value);
    value = value ^ (value >> 31);
    value = value * 64'hBF58_476D_1CE4_E5B9;
    value = value ^ (value >> 29);
    value = value * 64'h94D0_49BB_1331_11EB;
    return value ^ (value >> 32);
  endfunction

  function automatic logic [11:0] adc_sample(int channel, longint number);
    logic [63:0] sample_hash;
    logic [63:0] block_hash;
    logic [63:0] key;
    int position;

    key = 64'(channel) * 64'hD1B5_4A32_D192_ED03 + 64'(epoch) * 64'h8CB9_2BA7_2F3D_8DD7;
    sample_hash = mix(64'(number) * 64'h9E37_79B9_7F4A_7C15 + key);
    block_hash = mix(64'(number >>> 5) * 64'hC2B2_AE3D_27D4_EB4F + key);
    position = (number + 13 * channel) & 63;
    case (adc_mode[channel])
      MODE_QUIET: return 12'd100 + 12'(number[4:0] ^ block_hash[4:0]);
      MODE_PULSE: begin
        case (position)
          0: return 12'd4095;
          1: return 12'd3000;
          2: return 12'd2000;
          3: return 12'd1200;
          default: return 12'd100 + 12'(number[4:0] ^ block_hash[4:0]);
        endcase
      end
      MODE_EXAMPLE: begin
        case (number & 3)
          0: return 12'd190;
          1: return 12'd4095;
          default: return sample_hash[11:0];
        endcase
      end
      MODE_LOW: return 12'd150 + 12'(number[3:0] ^ block_hash[3:0]);
      MODE_BRIGHT: return 12'd3000 + 12'(sample_hash[9:0]);
      default: return sample_hash[11:0];
    endcase
  endfunction

  function automatic logic [95:0] adc_word(int channel, int cycle);
    logic [95:0] word;

    for (int j = 0; j < 8; j++) word[12 * j +: 12] = adc_sample(channel, 8 * longint'(cycle) + j);
    return word;
  endfunction

  function automatic void set_modes(int mode);
    for (int k = 0; k < CHANNELS; k++) adc_mode[k] = mode;
  endfunction

  // Trigger plan, kept in cycle order
  int plan_cycle[$];
  int plan_class[$];
  int tag_count = 0;
  int ready_mode = READY_ON;
  int ready_percent = 50;

  // Strobes into a full queue, counted in bulk rather than recorded one by one
  int bulk_left = 0;
  int bulk_count = 0;
  logic [15:0] bulk_tag = '0;
  bit trig_bulk = 1'b0;
  rsd_trigger bulk_span;

  function automatic void plan_trigger(int cycle, int cls);
    int position;

    position = plan_cycle.size();
    while (position > 0 && plan_cycle[position - 1] > cycle) position--;
    plan_cycle.insert(position, cycle);
    plan_class.insert(position, cls);
  endfunction

  function automatic logic [15:0] next_tag();
    tag_count++;
    return 16'(tag_count * 40503 + 4660);
  endfunction

  // Stimulus, driven on the falling edge for the cycle in progress
  int free_count = 0;

  always @(negedge clk) begin
    free_count++;
    for (int k = 0; k < CHANNELS; k++) adc_data[k] = adc_word(k, live ? cur_cycle : -100000 - free_count);

    while (live && plan_cycle.size() > 0 && plan_cycle[0] < cur_cycle) begin
      fail($sformatf("bench missed the trigger planned for cycle %0d", plan_cycle[0]));
      plan_cycle.pop_front();
      plan_class.pop_front();
    end
    if (live && plan_cycle.size() > 0 && plan_cycle[0] == cur_cycle) begin
      trig_strobe = 1'b1;
      trig_tag = next_tag();
      trig_class = 2'(plan_class[0]);
      plan_cycle.pop_front();
      plan_class.pop_front();
      trig_bulk = 1'b0;
    end else if (live && bulk_left > 0) begin
      trig_strobe = 1'b1;
      trig_tag = bulk_tag;
      trig_class = 2'($urandom);
      trig_bulk = 1'b1;
      bulk_left--;
    end else begin
      trig_strobe = 1'b0;
      trig_bulk = 1'b0;
      trig_tag = 16'($urandom);
      trig_class = 2'($urandom);
    end

    case (ready_mode)
      READY_OFF: evt_ready = 1'b0;
      READY_RANDOM: evt_ready = $urandom_range(99) < ready_percent;
      default: evt_ready = 1'b1;
    endcase
  end

  // Scoreboard
  function automatic int take_lower_bound(int index);
    rsd_trigger entry;
    int bound;

    entry = triggers[index];
    bound = entry.cycle + 1;
    if (entry.events_before >= IN_FLIGHT_LIMIT) begin
      if (events[entry.events_before - IN_FLIGHT_LIMIT].crc_cycle > bound) begin
        bound = events[entry.events_before - IN_FLIGHT_LIMIT].crc_cycle;
      end
    end
    if (index > 0 && triggers[index - 1].take_lo > bound) bound = triggers[index - 1].take_lo;
    foreach (test_windows[t]) begin
      if (entry.cycle > test_windows[t].held_after && test_windows[t].end_lo > bound) bound = test_windows[t].end_lo;
    end
    return bound;
  endfunction

  // Entries that may be, and that must be, in the queue at the start of a trigger's cycle
  function automatic void queue_bounds(int index, output int surely, output int maybe);
    rsd_trigger entry;
    rsd_trigger earlier;

    entry = triggers[index];
    surely = 0;
    maybe = 0;
    for (int m = 0; m < index; m++) begin
      earlier = triggers[m];
      if (!earlier.surely_full && earlier.take_hi >= entry.cycle) maybe++;
      if (earlier.surely_accepted && earlier.take_lo >= entry.cycle) surely++;
    end
  endfunction

  function automatic void resolve_drop(int index, int upper);
    rsd_trigger entry;
    int surely;
    int maybe;

    entry = triggers[index];
    entry.state = DROPPED;
    entry.events_before = events.size();
    entry.take_lo = take_lower_bound(index);
    entry.take_hi = upper;
    queue_bounds(index, surely, maybe);
    entry.maybe_full = maybe >= QUEUE_DEPTH;
    entry.surely_full = surely >= QUEUE_DEPTH;
    entry.maybe_stale = !entry.surely_full && is_stale(entry.take_hi, entry.start);
    entry.surely_accepted = !entry.maybe_full;
    if (!entry.maybe_full && !entry.maybe_stale) begin
      fail($sformatf("trigger tag %h of cycle %0d gave no event: the queue held fewer than %0d and 8c - S <= %0d up to cycle %0d",
                     entry.tag, entry.cycle, QUEUE_DEPTH, STALE_SAMPLES, entry.take_hi));
    end

    if (entry.surely_full) begin
      entry.drop_lo = entry.cycle;
      entry.drop_hi = entry.cycle;
    end else if (!entry.maybe_full) begin
      entry.drop_lo = entry.take_lo;
      entry.drop_hi = entry.take_hi;
    end else begin
      entry.drop_lo = entry.cycle;
      entry.drop_hi = entry.take_hi;
    end

    dropped.push_back(entry);
    drops++;
    drops_total++;
    if (entry.surely_full) full_min++;
    if (entry.maybe_full) full_max++;
    if (!entry.maybe_full) stale_min++;
    if (entry.maybe_stale) stale_max++;
    if (entry.phase == 2) lost_phase2++;
  endfunction

  function automatic void resolve_ship(int index, int upper);
    rsd_trigger entry;
    int surely;
    int maybe;

    entry = triggers[index];
    entry.state = SHIPPED;
    entry.events_before = events.size();
    entry.take_lo = take_lower_bound(index);
    entry.take_hi = upper;
    queue_bounds(index, surely, maybe);
    if (surely >= QUEUE_DEPTH) begin
      fail($sformatf("trigger tag %h of cycle %0d was accepted although %0d triggers were queued", entry.tag, entry.cycle, surely));
    end
    entry.surely_accepted = 1;
    if (is_stale(entry.take_lo, entry.start)) begin
      fail($sformatf("stale trigger shipped: tag %h, S %0d, dispatched no earlier than cycle %0d, where 8c - S = %0d",
                     entry.tag, entry.start, entry.take_lo, 8 * longint'(entry.take_lo) - entry.start));
    end
  endfunction

  // Loss flags, checked once every trigger up to the header is resolved
  function automatic void finalize_loss();
    rsd_received seen;
    rsd_trigger entry;
    int previous;
    bit must;
    bit may;

    while (loss_open < events.size()) begin
      seen = events[loss_open];
      if (next_open < triggers.size() && triggers[next_open].cycle <= seen.present) break;
      previous = (loss_open == 0) ? -1000000 : events[loss_open - 1].present;
      must = 0;
      may = 0;
      for (int d = drop_scan; d < dropped.size(); d++) begin
        entry = dropped[d];
        if (entry.drop_lo > previous && entry.drop_hi <= seen.present - LOSS_SLACK) must = 1;
        if (entry.drop_hi > previous - LOSS_SLACK && entry.drop_lo <= seen.present) begin
          may = 1;
          if (seen.loss) entry.flagged = 1;
        end
      end
      if (seen.loss && !may) begin
        fail($sformatf("loss flag on the header of cycle %0d, but no trigger was dropped since the header of cycle %0d",
                       seen.present, previous));
      end
      if (!seen.loss && must) begin
        fail($sformatf("no loss flag on the header of cycle %0d, although a trigger was dropped after the header of cycle %0d",
                       seen.present, previous));
      end
      for (int d = drop_scan; d < dropped.size(); d++) begin
        entry = dropped[d];
        if (!entry.flagged && !entry.reported && seen.present - LOSS_SLACK >= entry.drop_hi) begin
          entry.reported = 1;
          fail($sformatf("the drop of trigger tag %h (cycle %0d) was flagged on no header", entry.tag, entry.cycle));
        end
      end
      while (drop_scan < dropped.size() && dropped[drop_scan].drop_hi < previous - LOSS_SLACK
             && (dropped[drop_scan].flagged || dropped[drop_scan].reported)) begin
        drop_scan++;
      end
      loss_open++;
    end
  endfunction

  function automatic void check_event(rsd_received seen);
    rsd_trigger entry;
    rsd_received previous;
    logic [31:0] word0;
    logic [7:0]  expected_mask;
    logic [31:0] expected[$];
    logic [31:0] crc;
    int found;
    int length;
    int channel_words;
    int mismatches;
    longint overwrite;
    longint written;
    bit test_may_flag;
    bit held;

    word0 = seen.words[0];
    seen.loss = word0[21];
    seen.overrun = word0[20];
    length = word0[11:0];
    events_checked++;

    // Payload words of an overrun event are not defined, so in four states they may be unknown
    crc = crc32(seen.words, seen.words.size() - 1);
    if (seen.overrun && $isunknown(crc)) begin
      unknown_overrun_events++;
    end else if (crc !== seen.words[seen.words.size() - 1]) begin
      fail($sformatf("CRC %h, expected %h over the %0d words before it", seen.words[seen.words.size() - 1], crc,
                     seen.words.size() - 1));
    end

    // Pair with its trigger, in trigger order
    found = -1;
    for (int k = next_open; k < triggers.size(); k++) begin
      if (triggers[k].tag === seen.words[1][31:16]) begin
        found = k;
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("event with tag %h (header %h %h %h) matches no waiting trigger", seen.words[1][31:16], seen.words[0],
                     seen.words[1], seen.words[2]));
      seen.trigger = -1;
      events.push_back(seen);
      return;
    end
    for (int k = next_open; k < found; k++) resolve_drop(k, seen.present);
    resolve_ship(found, seen.present);
    next_open = found + 1;
    seen.trigger = found;
    events.push_back(seen);
    entry = triggers[found];

    // Self-tests: nothing is dispatched during one, and a window that reaches back before the
    // end of a test carries the overrun flag
    test_may_flag = 0;
    written = 2 * (entry.start >>> 4) + 4;
    foreach (test_windows[t]) begin
      held = entry.cycle > test_windows[t].held_after;
      if (held && entry.cycle < test_windows[t].end_lo && seen.present <= test_windows[t].end_lo) begin
        fail($sformatf("event of tag %h (trigger in cycle %0d) came out in cycle %0d, but the self-test was still running in cycle %0d",
                       entry.tag, entry.cycle, seen.present, test_windows[t].end_lo));
      end
      if (seen.present > test_windows[t].start_lo && written < test_windows[t].end_hi + TEST_SLACK) test_may_flag = 1;
      if (held && entry.start >= 0 && written < test_windows[t].end_lo - 2 * TEST_SLACK && seen.words[0][20] !== 1'b1) begin
        fail($sformatf("no overrun flag on the event of tag %h: its window starts with a word written in cycle %0d, and the self-test ran until cycle %0d or later",
                       entry.tag, written, test_windows[t].end_lo));
      end
    end

    // Header
    if ($isunknown(seen.words[0]) || $isunknown(seen.words[1]) || $isunknown(seen.words[2])) begin
      fail($sformatf("unknown bits in the header %h %h %h", seen.words[0], seen.words[1], seen.words[2]));
    end
    if (word0[31:28] !== MARKER) fail($sformatf("marker %h in word 0 %h", word0[31:28], word0));
    if (word0[27:26] !== entry.cls) fail($sformatf("class %0d in word 0 %h, trigger class %0d", word0[27:26], word0, entry.cls));
    if (word0[25:24] !== 2'b00) fail($sformatf("bits 25:24 of word 0 %h are not 0", word0));
    if (word0[23] !== 1'b0) fail($sformatf("sequence error flag in word 0 %h (tag %h)", word0, entry.tag));
    if (word0[22] !== entry.zs) fail($sformatf("zero suppression bit %0d in word 0 %h, expected %0d", word0[22], word0, entry.zs));
    if (seen.words[1] !== header1(entry.tag, entry.start)) begin
      fail($sformatf("word 1 %h, expected %h (tag %h, S %0d from trigger cycle %0d)", seen.words[1],
                     header1(entry.tag, entry.start), entry.tag, entry.start, entry.cycle));
    end
    if (seen.words[2] !== header2(entry.start)) begin
      fail($sformatf("word 2 %h, expected %h (S %0d from trigger cycle %0d)", seen.words[2], header2(entry.start),
                     entry.start, entry.cycle));
    end

    // Payload
    channel_words = 3 * entry.length / 8;
    if (!seen.overrun) begin
      if (entry.start < 0) begin
        fail($sformatf("window at S %0d starts before sample 0 but has no overrun flag (tag %h)", entry.start, entry.tag));
      end else if (!history.has(entry.start, entry.length)) begin
        fail($sformatf("event for S %0d arrived before its last sample was driven", entry.start));
      end else begin
        model.predict(history, entry.start, entry.length, entry.zs, expected_mask, expected);
        if (word0[19:12] !== expected_mask) begin
          fail($sformatf("channel mask %b, expected %b (tag %h, S %0d)", word0[19:12], expected_mask, entry.tag, entry.start));
        end
        if (length != expected.size()) begin
          fail($sformatf("payload length %0d, expected %0d (tag %h)", length, expected.size(), entry.tag));
        end else begin
          mismatches = 0;
          for (int w = 0; w < length; w++) begin
            if (seen.words[3 + w] !== expected[w]) begin
              mismatches++;
              if (mismatches <= 3) begin
                fail($sformatf("payload word %0d (channel slot %0d, word %0d) %h, expected %h (tag %h, S %0d, L %0d)",
                               w, w / channel_words, w % channel_words, seen.words[3 + w], expected[w], entry.tag,
                               entry.start, entry.length));
              end
            end
          end
          if (mismatches > 3) fail($sformatf("%0d payload words differ in the event of tag %h", mismatches, entry.tag));
          payload_words_checked += length;
        end
      end
    end else begin
      overruns_sent++;
      overrun_events++;
      if (entry.phase == 2) lost_phase2++;
      if (overrun_forbidden) fail($sformatf("overrun flag on the event of tag %h (S %0d), none is allowed here", entry.tag, entry.start));
      overwrite = overwrite_cycle(entry.start, 0);
      if (overwrite_cycle(entry.start, 1) < overwrite) overwrite = overwrite_cycle(entry.start, 1);
      if (entry.start >= 0 && seen.present < overwrite && !test_may_flag) begin
        fail($sformatf("overrun flag on the event of tag %h, but its first word lasts in the ring until cycle %0d and the header came in cycle %0d",
                       entry.tag, overwrite, seen.present));
      end
      if (!entry.zs && length != 3 * entry.length) begin
        fail($sformatf("payload length %0d with the overrun flag, expected %0d", length, 3 * entry.length));
      end
      if (entry.zs && (length % channel_words != 0 || length > 3 * entry.length)) begin
        fail($sformatf("payload length %0d with the overrun flag is no whole number of %0d-word channels", length, channel_words));
      end
    end

    // Spacing of backlogged headers
    if (entry.phase == 1 && events.size() >= 2) begin
      previous = events[events.size() - 2];
      if (previous.trigger >= 0 && triggers[previous.trigger].phase == 1 && entry.cycle < previous.crc_cycle) begin
        spacing_sum += seen.first_cycle - previous.first_cycle;
        spacing_count++;
      end
    end

    finalize_loss();
  endfunction

  function automatic void record_trigger(int cycle, logic [15:0] tag, logic [1:0] cls);
    rsd_trigger entry;

    if (!model.ctrl[0]) begin
      triggers_ignored++;
      return;
    end
    entry = new();
    entry.cycle = cycle;
    entry.tag = tag;
    entry.cls = cls;
    entry.length = class_length(model.class_reg[cls]);
    entry.start = 8 * longint'(cycle) - class_lookback(model.class_reg[cls]);
    entry.zs = model.ctrl[1];
    entry.phase = phase;
    entry.state = OPEN;
    triggers.push_back(entry);
    triggers_seen++;
    quiet_cycles = 0;
  endfunction

  // The queue was full and the stream held, so each strobe is a sure drop at a full queue. A
  // stretch stands in the drop list as one entry, which the loss flags treat like a drop that
  // may fall in any cycle of the stretch.
  function automatic void count_bulk(int cycle);
    if (!model.ctrl[0]) begin
      triggers_ignored++;
      return;
    end
    if (bulk_span == null) begin
      bulk_span = new();
      bulk_span.cycle = cycle;
      bulk_span.tag = bulk_tag;
      bulk_span.state = DROPPED;
      bulk_span.surely_full = 1;
      bulk_span.maybe_full = 1;
      bulk_span.drop_lo = cycle;
      dropped.push_back(bulk_span);
    end
    bulk_span.drop_hi = cycle;
    bulk_count++;
    triggers_seen++;
    drops++;
    drops_total++;
    full_min++;
    full_max++;
    quiet_cycles = 0;
  endfunction

  // Stream monitor
  logic [31:0] event_words[$];
  int  event_present = 0;
  int  event_first = 0;
  int  word_present = 0;
  bit  holding = 0;
  logic [31:0] held_data;
  logic held_last;

  function automatic void take_word(logic [31:0] data, logic last);
    rsd_received seen;
    int total;
    int length_field;

    if (event_words.size() == 0) begin
      event_present = word_present;
      event_first = now_cycle;
      headers_sent++;
      if (data[31:28] != MARKER) fail($sformatf("first word of an event %h has no marker", data));
    end
    event_words.push_back(data);
    length_field = event_words[0][11:0];
    total = 4 + length_field;
    if (last !== 1'b1 && event_words.size() < total) return;
    if (last !== 1'b1) fail($sformatf("no evt_last on word %0d, the CRC by the header length", event_words.size() - 1));
    if (event_words.size() < 4 || event_words.size() != total) begin
      fail($sformatf("evt_last on word %0d, the header length %0d puts the CRC at word %0d", event_words.size() - 1,
                     event_words[0][11:0], total - 1));
      event_words.delete();
      return;
    end
    seen = new();
    seen.words = event_words;
    seen.present = event_present;
    seen.first_cycle = event_first;
    seen.crc_cycle = now_cycle;
    event_words.delete();
    check_event(seen);
  endfunction

  function automatic void stream_edge();
    if ($isunknown(evt_valid)) fail("evt_valid is unknown");
    if (evt_valid === 1'b1 && $isunknown(evt_last)) fail("evt_last is unknown while evt_valid is high");
    if (evt_valid === 1'b1 && $isunknown(evt_data) && !(event_words.size() >= 3 && event_words[0][20] === 1'b1)) begin
      fail($sformatf("evt_data %h is unknown while evt_valid is high, word %0d of the event with header %h", evt_data,
                     event_words.size(), event_words.size() > 0 ? event_words[0] : 32'h0));
    end
    if (holding) begin
      if (evt_valid !== 1'b1) fail("evt_valid fell while evt_ready was low");
      else if (evt_data !== held_data || evt_last !== held_last) begin
        fail($sformatf("evt_data changed from %h to %h while evt_ready was low", held_data, evt_data));
      end
    end
    if (evt_valid === 1'b1) begin
      quiet_cycles = 0;
      if (!holding) word_present = now_cycle;
      if (evt_ready) begin
        holding = 0;
        take_word(evt_data, evt_last);
      end else begin
        holding = 1;
        held_data = evt_data;
        held_last = evt_last;
      end
    end else begin
      holding = 0;
      quiet_cycles++;
    end
  endfunction

  function automatic void clear_counts();
    headers_sent = 0;
    overruns_sent = 0;
    drops = 0;
    full_min = 0;
    full_max = 0;
    stale_min = 0;
    stale_max = 0;
  endfunction

  function automatic void core_reset_begin();
    if (event_words.size() > 0) events_cut++;
    event_words.delete();
    holding = 0;
    triggers.delete();
    events.delete();
    dropped.delete();
    next_open = 0;
    loss_open = 0;
    drop_scan = 0;
    history.clear();
    model.reset();
    clear_counts();
    plan_cycle.delete();
    plan_class.delete();
    bulk_left = 0;
    bulk_span = null;
    test_windows.delete();
    for (int p = 0; p < PARTITIONS; p++) begin
      if (mbist_state[p] != null) mbist_state[p].reset();
`ifdef RSD_PART_PORTS
      test_start_ack[p] = -1;
`endif
    end
    epoch++;
  endfunction

`ifdef RSD_PART_PORTS
  // Partition ports, for the checks that need the cycle in which a partition acknowledges a
  // register access or gives up a fragment's last word. Only a run built with RSD_PART_PORTS
  // has them, because the sign-off bench must not reach inside the design. We take a register
  // access as decoded in the cycle before its cfg_ack, since cfg_ack comes from a register.
  wire [3:0]  port_ack = {`RSD_TB_PART3 .cfg_ack, `RSD_TB_PART2 .cfg_ack,
                          `RSD_TB_PART1 .cfg_ack, `RSD_TB_PART0 .cfg_ack};
  wire [3:0]  port_write = {`RSD_TB_PART3 .cfg_write, `RSD_TB_PART2 .cfg_write,
                            `RSD_TB_PART1 .cfg_write, `RSD_TB_PART0 .cfg_write};

  function automatic logic [37:0] port_access(int part);
    case (part)
      0: return {`RSD_TB_PART0 .cfg_addr, `RSD_TB_PART0 .cfg_wdata, `RSD_TB_PART0 .cfg_rdata};
      1: return {`RSD_TB_PART1 .cfg_addr, `RSD_TB_PART1 .cfg_wdata, `RSD_TB_PART1 .cfg_rdata};
      2: return {`RSD_TB_PART2 .cfg_addr, `RSD_TB_PART2 .cfg_wdata, `RSD_TB_PART2 .cfg_rdata};
      default: return {`RSD_TB_PART3 .cfg_addr, `RSD_TB_PART3 .cfg_wdata, `RSD_TB_PART3 .cfg_rdata};
    endcase
  endfunction
  wire [3:0]  port_last_taken = {`RSD_TB_PART3 .frag_valid & `RSD_TB_PART3 .frag_ready & `RSD_TB_PART3 .frag_last,
                                 `RSD_TB_PART2 .frag_valid & `RSD_TB_PART2 .frag_ready & `RSD_TB_PART2 .frag_last,
                                 `RSD_TB_PART1 .frag_valid & `RSD_TB_PART1 .frag_ready & `RSD_TB_PART1 .frag_last,
                                 `RSD_TB_PART0 .frag_valid & `RSD_TB_PART0 .frag_ready & `RSD_TB_PART0 .frag_last};

  // Acknowledge cycles of the last START write and of the accepted test's START (-1: none), and
  // the cycle of the last fragment word taken
  int port_start_ack[PARTITIONS] = '{default: -1};
  int test_start_ack[PARTITIONS] = '{default: -1};
  int port_read_ack[PARTITIONS] = '{default: -1};
  int last_word_taken[PARTITIONS] = '{default: -1};
  int busy_edge_reads = 0;
  int done_edge_reads = 0;

  // Every read of MBIST_STATUS must show BUSY up to the last cycle of the test after the START
  // was decoded (16,392 in the main design, 32,776 in the derivative) and DONE from the next on
  function automatic void port_edge();
    logic [37:0] access;
    logic [15:0] status;
    int after;

    for (int p = 0; p < PARTITIONS; p++) begin
      if (port_last_taken[p] === 1'b1) last_word_taken[p] = now_cycle;
      if (port_ack[p] !== 1'b1) continue;
      access = port_access(p);
      if (port_write[p] === 1'b1 && access[37:32] == 6'd18 && access[16] === 1'b1) port_start_ack[p] = now_cycle;
      if (port_write[p] !== 1'b0 || access[37:32] != 6'd19) continue;
      port_read_ack[p] = now_cycle;
      if (test_start_ack[p] < 0) continue;
      status = access[15:0];
      after = now_cycle - test_start_ack[p];
      if (after == MBIST_BUSY_CYCLES) busy_edge_reads++;
      if (after == MBIST_BUSY_CYCLES + 1) done_edge_reads++;
      if (after <= MBIST_BUSY_CYCLES ? status[1:0] !== 2'b01 : status[1:0] !== 2'b10) begin
        fail($sformatf("MBIST_STATUS of partition %0d reads %h on cfg_rdata %0d cycles after the START was decoded, expected %s",
                       p, status, after, after <= MBIST_BUSY_CYCLES ? $sformatf("BUSY up to cycle %0d", MBIST_BUSY_CYCLES)
                                                                  : $sformatf("DONE from cycle %0d", MBIST_BUSY_CYCLES + 1)));
      end
    end
  endfunction
`endif

  // The SRAM models lift their idle-rule check from the fall of rst_n until a few edges after it
  // rises, since the partition's reset may switch A_BIST_EN in the middle of an access
  int guard_edges = 0;
  realtime cycle_start_time = 0;

  always @(negedge rst_n) reset_guard = 1'b1;

  // Time base: edge r is the first with rst_n high, cycle n ends at edge r + 8 + n
  always @(posedge clk) begin
    if (!rst_n) begin
      if (!in_core_reset) begin
        in_core_reset = 1;
        reset_edges = 0;
        core_reset_begin();
      end
      reset_edges++;
      live = 0;
      cur_cycle = -1000;
      if (reset_edges >= 2) core_reset_acted = 1;
      if (reset_edges >= 2 && evt_valid !== 1'b0) fail("evt_valid is not low during the core reset");
    end else begin
      if (!live) begin
        live = 1;
        in_core_reset = 0;
        edge_index = 0;
        guard_edges = 0;
      end else begin
        edge_index++;
      end
      if (reset_guard) begin
        guard_edges++;
        if (guard_edges >= GUARD_EDGES) reset_guard = 1'b0;
      end
      now_cycle = edge_index - 8;
      cycle_start_time = $realtime;
`ifdef RSD_PART_PORTS
      port_edge();
`endif
      if (core_reset_acted && $isunknown(evt_valid)) fail("evt_valid is unknown");
      if (now_cycle >= 0) begin
        for (int k = 0; k < CHANNELS; k++) history.push(k, adc_data[k]);
        if (trig_strobe === 1'b1 && trig_bulk) count_bulk(now_cycle);
        else if (trig_strobe === 1'b1) record_trigger(now_cycle, trig_tag, trig_class);
      end
      if (core_reset_acted) stream_edge();
      cur_cycle = edge_index - 7;
    end
  end

  // APB reset and control outputs
  int apb_reset_edges = 0;

  always @(posedge pclk) begin
    if (!presetn) begin
      apb_reset_edges++;
      if (apb_reset_edges >= 2) apb_reset_acted = 1;
      if (apb_reset_edges >= 2 && pready !== 1'b0) fail("pready is not low while presetn is low");
    end else begin
      apb_reset_edges = 0;
    end
    if (apb_reset_acted && ($isunknown(pready) || $isunknown(pslverr))) begin
      fail($sformatf("pready %b or pslverr %b is unknown", pready, pslverr));
    end
  end

  // APB master, with the cycles of the setup edge and of the edge that saw pready
  int apb_waits = 0;
  int apb_setup_cycle = 0;
  int apb_ready_cycle = 0;

  task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output bit error, output bit aborted,
                            input bit at_edge = 0);
    int waits;

    if (!at_edge) @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(posedge pclk);
    apb_setup_cycle = cur_cycle;
    @(negedge pclk);
    penable = 1'b1;
    waits = 0;
    aborted = 0;
    error = 0;
    rdata = '0;
    forever begin
      @(posedge pclk);
      if (!presetn) begin
        aborted = 1;
        break;
      end
      if (pready === 1'b1) begin
        apb_ready_cycle = cur_cycle;
        rdata = prdata;
        error = pslverr;
        break;
      end
      waits++;
      if (waits > APB_TIMEOUT) begin
        fail($sformatf("APB access to %h got no pready in %0d pclk cycles", address, APB_TIMEOUT));
        aborted = 1;
        break;
      end
    end
    apb_waits = waits;
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = 16'($urandom);
    pwdata = $urandom;
  endtask

  task automatic apb_read(input logic [15:0] address, output logic [31:0] data, output bit error);
    bit aborted;

    apb_access(0, address, '0, data, error, aborted);
    if (aborted) fail($sformatf("APB read of %h aborted", address));
  endtask

  task automatic apb_write(input logic [15:0] address, input logic [31:0] data, output bit error);
    logic [31:0] ignored;
    bit aborted;

    apb_access(1, address, data, ignored, error, aborted);
    if (aborted) fail($sformatf("APB write of %h aborted", address));
  endtask

  // Start of a cycle in simulated time, from the clk edge that began the cycle in progress
  function automatic realtime cycle_time(int cycle);
    return cycle_start_time + (cycle - cur_cycle) * clk_period;
  endfunction

  // An access whose setup edge comes 2 ns into cycle c. The bridge then takes the same number
  // of cycles every time, so a test can place the access to the cycle.
  task automatic apb_access_at(input int cycle, input bit write, input logic [15:0] address, input logic [31:0] data,
                               output logic [31:0] rdata);
    bit error;
    bit aborted;

    @(negedge pclk);
    while (cycle_time(cycle) + 2.0 > $realtime + 1.5 * pclk_period) @(negedge pclk);
    if (cycle_time(cycle) + 2.0 < $realtime + pclk_period / 2.0) fail($sformatf("bench: an access for cycle %0d comes too late", cycle));
    pclk_hold_until = cycle_time(cycle) + 2.0;
    apb_access(write, address, data, rdata, error, aborted, 1);
    if (aborted || error) fail($sformatf("APB access to %h placed in cycle %0d aborted or in error", address, cycle));
    if (apb_setup_cycle != cycle) fail($sformatf("bench: the access for cycle %0d was set up in cycle %0d", cycle, apb_setup_cycle));
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    bit error;

    apb_read(address, data, error);
    if (error) fail($sformatf("pslverr on a read of %h", address));
    if ($isunknown(data)) fail($sformatf("read of %h gives unknown bits %h", address, data));
    if ((address == ADDR_ID || address == ADDR_BRIDGE) && apb_waits != 0) begin
      fail($sformatf("read of %h took %0d wait states, expected none", address, apb_waits));
    end
  endtask

  task automatic check_read(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;

    reg_read(address, data);
    if (data !== expected) fail($sformatf("%s at %h reads %h, expected %h", what, address, data, expected));
  endtask

  // Mirror a write into the model unless a core reset came in between
  function automatic void mirror_write(logic [15:0] address, logic [31:0] data);
    int index;

    if (address == ADDR_CTRL) model.ctrl = data & CTRL_MASK;
    else if (address >= ADDR_CLASS && address < ADDR_CLASS + 16) model.class_reg[(address - ADDR_CLASS) / 4] = data & CLASS_MASK;
    else if (address == ADDR_DROP_FULL || address == ADDR_DROP_STALE) begin
      drops = 0;
      full_min = 0;
      full_max = 0;
      stale_min = 0;
      stale_max = 0;
    end else if (address == ADDR_EVENTS) headers_sent = 0;
    else if (address == ADDR_OVERRUNS) overruns_sent = 0;
    else if (address >= ADDR_TRIM && address[6:0] < 7'h48) begin
      index = (address[6:0] < 7'h40) ? address[6:2] : 16 + address[2];
      model.write_trim(2 * address[9:8] + address[7], index, data);
    end
  endfunction

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    bit error;
    int start_epoch;

    start_epoch = epoch;
    apb_write(address, data, error);
    if (error) fail($sformatf("pslverr on a write of %h to %h", data, address));
    else if (epoch == start_epoch) mirror_write(address, data);
  endtask

  task automatic set_class(int cls, int len_code, int lookback);
    reg_write(ADDR_CLASS + 16'(4 * cls), (32'(lookback) << 16) | 32'(len_code));
  endtask

  task automatic set_trim(int channel, int index, int value);
    reg_write(trim_address(channel, index), 32'(value));
  endtask

  task automatic set_channel(int channel, int pedestal, int gain, int offset, int threshold);
    for (int p = 0; p < 8; p++) set_trim(channel, p, pedestal);
    for (int p = 0; p < 8; p++) set_trim(channel, 8 + p, gain);
    set_trim(channel, 16, offset);
    set_trim(channel, 17, threshold);
  endtask

  task automatic wait_core_ready();
    logic [31:0] data;
    bit error;

    for (int attempt = 0; attempt < 100; attempt++) begin
      reg_read(ADDR_BRIDGE, data);
      if (data[0] === 1'b1) return;
    end
    fail("BRIDGE.CORE_READY stayed 0");
  endtask

  // With every event held, the in-flight count is exact but the queue depends on the dispatch rate
  task automatic check_held_status(string what);
    logic [31:0] data;

    reg_read(ADDR_STATUS, data);
    if (data[12:8] != 5'd16 || data[4:0] == 5'd0 || data[4:0] > 5'd16 || data[31:13] != 0 || data[7:5] != 0) begin
      fail($sformatf("STATUS %h %s, expected 16 in flight and 1 to 16 queued", data, what));
    end
  endtask

  // Test sequencing
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_cycle(int cycle);
    while (!live || cur_cycle < cycle) @(negedge clk);
  endtask

  function automatic void fire(int cls, int delay = 1);
    plan_trigger(cur_cycle + delay, cls);
  endfunction

  task automatic wait_plan();
    while (plan_cycle.size() > 0) @(negedge clk);
  endtask

  // Event of the trigger sampled in a cycle since the last core reset, or null
  function automatic rsd_received event_at(int cycle);
    foreach (events[e]) begin
      if (events[e].trigger >= 0 && triggers[events[e].trigger].cycle == cycle) return events[e];
    end
    return null;
  endfunction

  // A trigger in each of the next count cycles, all into a full queue on a held stream
  function automatic void strobe_full(int count);
    bulk_tag = next_tag();
    bulk_span = null;
    bulk_left = count;
  endfunction

  task automatic wait_bulk();
    while (bulk_left > 0) @(negedge clk);
    wait_cycles(4);
  endtask

  task automatic wait_quiet(int cycles = 200);
    int waited;

    ready_mode = READY_ON;
    waited = 0;
    while (!(quiet_cycles >= cycles && event_words.size() == 0 && plan_cycle.size() == 0)) begin
      @(negedge clk);
      waited++;
      if (waited > 15000) begin
        fail("the event stream did not drain in 15000 cycles");
        return;
      end
    end
  endtask

  // Drain, ship one last trigger to resolve the earlier ones, then compare the counters
  task automatic settle(int cls);
    int sentinel;
    int waited;

    wait_quiet();
    sentinel = triggers.size();
    fire(cls, 2);
    waited = 0;
    while (!(triggers.size() > sentinel && triggers[sentinel].state != OPEN) && waited < 5000) begin
      @(negedge clk);
      waited++;
    end
    if (triggers.size() <= sentinel || triggers[sentinel].state != SHIPPED) fail("the closing trigger gave no event");
    wait_quiet(50);
    check_read(ADDR_STATUS, 32'h0, "STATUS after the stream drained");
    finalize_loss();
    if (loss_open != events.size()) fail("loss flags of some headers could not be resolved");
    check_counters();
  endtask

  task automatic check_counters();
    logic [31:0] full;
    logic [31:0] stale;

    check_read(ADDR_EVENTS, 32'(headers_sent), "EVENTS");
    check_read(ADDR_OVERRUNS, 32'(overruns_sent), "OVERRUNS");
    reg_read(ADDR_DROP_FULL, full);
    reg_read(ADDR_DROP_STALE, stale);
    if (full + stale != 32'(drops)) begin
      fail($sformatf("DROP_FULL %0d + DROP_STALE %0d, but %0d triggers gave no event", full, stale, drops));
    end
    if (full < 32'(full_min) || full > 32'(full_max)) begin
      fail($sformatf("DROP_FULL %0d, expected %0d to %0d", full, full_min, full_max));
    end
    if (stale < 32'(stale_min) || stale > 32'(stale_max)) begin
      fail($sformatf("DROP_STALE %0d, expected %0d to %0d", stale, stale_min, stale_max));
    end
    $display("counters: EVENTS %0d OVERRUNS %0d DROP_FULL %0d DROP_STALE %0d", headers_sent, overruns_sent, full, stale);

    reg_write(ADDR_DROP_FULL, $urandom);
    reg_write(ADDR_DROP_STALE, 32'h0);
    reg_write(ADDR_EVENTS, 32'hFFFF_FFFF);
    reg_write(ADDR_OVERRUNS, 32'h1);
    check_read(ADDR_DROP_FULL, 32'h0, "DROP_FULL after a write");
    check_read(ADDR_DROP_STALE, 32'h0, "DROP_STALE after a write");
    check_read(ADDR_EVENTS, 32'h0, "EVENTS after a write");
    check_read(ADDR_OVERRUNS, 32'h0, "OVERRUNS after a write");
  endtask

  // Resets at their minimum length, each released on a falling edge
  task automatic release_apb_reset_with_id();
    logic [31:0] data;
    bit error;
    bit aborted;

    presetn = 1'b1;
    apb_access(0, ADDR_ID, '0, data, error, aborted, 1);
    if (aborted || error || data !== id_value() || apb_waits != 2) begin
      fail($sformatf("ID in the first pclk cycle after presetn rose: data %h, pslverr %0d, %0d wait states, expected 2", data,
                     error, apb_waits));
    end
  endtask

  task automatic apb_reset_pulse();
    @(negedge pclk);
    presetn = 1'b0;
    repeat (4) @(negedge pclk);
    release_apb_reset_with_id();
  endtask

  // An asynchronous assertion is held 16 full cycles, then released on a falling edge
  task automatic hold_core_reset();
    #(16 * clk_period);
    @(negedge clk);
  endtask

  // Both resets from the start state, then the first accesses after them
  task automatic start_up(bit first_cycle = 0);
    fork
      begin
        #(4 * pclk_period);
        @(negedge pclk);
        if (first_cycle) begin
          release_apb_reset_with_id();
        end else begin
          presetn = 1'b1;
          repeat (2) @(negedge pclk);
          check_read(ADDR_ID, id_value(), "ID");
        end
      end
      begin
        repeat (16) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
    join
    wait_core_ready();
    check_read(ADDR_CTRL, CTRL_RESET, "CTRL after reset");
  endtask

  // Waits for the core after a reset, checking the CORE_READY deadline
  task automatic wait_core_ready_after_release();
    logic [31:0] data;
    bit error;
    realtime cycle0;

    wait_cycle(0);
    cycle0 = $realtime;
    forever begin
      reg_read(ADDR_BRIDGE, data);
      if (data[0] === 1'b1) break;
      if ($realtime - cycle0 > (PCLK_READY_LIMIT + 2) * pclk_period) begin
        fail($sformatf("BRIDGE.CORE_READY still 0 %0.1f ns after cycle 0", $realtime - cycle0));
        wait_core_ready();
        break;
      end
    end
    check_read(ADDR_CTRL, model.ctrl, "CTRL in the first core access");
  endtask

  // Workload: a backlogged stream, then a burst at full lookback
  task automatic test_workload();
    localparam int EVENT_CYCLES_LIMIT = 200;
    rsd_received seen;
    int first;
    int burst_exact;
    real event_cycles;

    start_up();
    set_class(0, 7, 32);
    set_class(1, 7, LOOKBACK_LIMIT);
    set_class(3, 7, 0);
    for (int k = 0; k < CHANNELS; k++) set_channel(k, 20 * k + 3, 480 + 9 * k, 40 + 5 * k, 0);
    for (int p = 0; p < 8; p++) set_trim(5, 8 + p, 300 + 90 * p);
    set_modes(MODE_NOISE);
    wait_cycle(600);

    phase = 1;
    first = cur_cycle + 10;
    for (int i = 0; i < 40; i++) plan_trigger(first + 150 * i, 0);
    wait_plan();
    wait_quiet();

    phase = 2;
    first = cur_cycle + 10;
    for (int i = 0; i < 16; i++) plan_trigger(first + 200 * i, 0);
    for (int j = 0; j < 8; j++) plan_trigger(first + 1210 + 20 * j, 1);
    wait_plan();
    phase = 0;
    settle(3);

    // The burst at full lookback comes long after the ring has filled, so every window is exact
    burst_exact = 0;
    for (int j = 0; j < 8; j++) begin
      seen = event_at(first + 1210 + 20 * j);
      if (seen != null && !seen.overrun) burst_exact++;
    end
    $display("workload burst: %0d of 8 windows at the full lookback of %0d samples exact, from cycle %0d", burst_exact,
             8 * LOOKBACK_LIMIT, first + 1210);
    if (burst_exact != 8) fail($sformatf("only %0d of the 8 burst windows at full lookback gave an exact event", burst_exact));

    if (spacing_count < 20) begin
      fail($sformatf("only %0d backlogged header spacings were measured", spacing_count));
    end else begin
      event_cycles = real'(spacing_sum) / spacing_count;
      $display("FIGURE event_cycles %0.2f", event_cycles);
      if (event_cycles > EVENT_CYCLES_LIMIT) begin
        fail($sformatf("%0.2f cycles an event on the backlogged stream, at most %0d allowed", event_cycles, EVENT_CYCLES_LIMIT));
      end
    end
    $display("FIGURE lost_events %0d", lost_phase2);
    if (lost_phase2 != 0) fail($sformatf("%0d events of the workload's second phase were dropped or flagged overrun", lost_phase2));
  endtask

  // Zero suppression, trim and clamp
  task automatic test_zs();
    int gains[8] = '{0, 1, 255, 511, 513, 767, 1000, 1023};

    start_up();
    reg_write(ADDR_CTRL, 32'h3);
    set_class(0, 7, 0);
    set_class(1, 7, LOOKBACK_LIMIT);
    set_class(2, 15, LOOKBACK_LIMIT);
    set_class(3, 1, 4);
    for (int k = 0; k < CHANNELS; k++) set_channel(k, 200, 512, 100, 1000);
    set_modes(MODE_NOISE);
    overrun_forbidden = 1;
    wait_cycle(LOOKBACK_LIMIT + 52);

    // Burst at full lookback, every channel kept
    for (int j = 0; j < 8; j++) fire(1, 1 + 20 * j);
    wait_plan();
    wait_quiet();

    // Quiet and bright channels, thresholds at the clamp
    adc_mode = '{MODE_QUIET, MODE_PULSE, MODE_EXAMPLE, MODE_QUIET, MODE_LOW, MODE_EXAMPLE, MODE_PULSE, MODE_BRIGHT};
    set_trim(0, 17, 25);
    set_trim(1, 17, 3994);
    set_trim(2, 17, 3995);
    set_trim(3, 17, 40);
    set_trim(4, 17, 70);
    set_trim(5, 17, 3995);
    set_trim(6, 17, 3994);
    set_trim(7, 17, 1000);
    wait_cycles(600);
    fire(2);
    wait_cycles(500);
    for (int j = 0; j < 4; j++) fire(1, 1 + 250 * j);
    for (int j = 0; j < 8; j++) fire(3, 1100 + 37 * j);
    wait_plan();
    wait_quiet();

    // Gains other than 512, through the clamp at both ends
    adc_mode = '{MODE_PULSE, MODE_EXAMPLE, MODE_LOW, MODE_NOISE, MODE_PULSE, MODE_EXAMPLE, MODE_LOW, MODE_BRIGHT};
    for (int k = 0; k < CHANNELS; k++) begin
      for (int p = 0; p < 8; p++) begin
        set_trim(k, p, 200 + 7 * p);
        set_trim(k, 8 + p, gains[(p + k) % 8]);
      end
      set_trim(k, 16, 100 * (k % 3));
      set_trim(k, 17, (k % 2) ? 2000 : 60);
    end
    wait_cycles(600);
    for (int j = 0; j < 2; j++) fire(2, 1 + 400 * j);
    for (int j = 0; j < 3; j++) fire(1, 900 + 250 * j);
    for (int j = 0; j < 4; j++) fire(3, 1700 + 41 * j);
    wait_plan();
    wait_quiet();

    // Every channel quiet gives an empty payload
    set_modes(MODE_QUIET);
    for (int k = 0; k < CHANNELS; k++) set_channel(k, 0, 512, 0, 200);
    wait_cycles(600);
    for (int j = 0; j < 3; j++) fire(1, 1 + 30 * j);
    for (int j = 0; j < 3; j++) fire(3, 100 + 9 * j);
    wait_plan();
    wait_quiet();

    // One sample over the threshold in every 64 of each channel, and 48-sample windows that
    // move by 24 samples against it from one trigger to the next, so that the sample falls in
    // each word of a window or outside it. The triggers are far apart, so every window is
    // scanned first.
    set_modes(MODE_PULSE);
    for (int k = 0; k < CHANNELS; k++) set_trim(k, 17, 3000);
    set_class(0, 5, 8);
    wait_cycles(600);
    for (int j = 0; j < 16; j++) fire(0, 1 + 251 * j);
    wait_plan();
    wait_quiet();

    // The same trims with zero suppression off
    adc_mode = '{MODE_PULSE, MODE_EXAMPLE, MODE_LOW, MODE_NOISE, MODE_PULSE, MODE_EXAMPLE, MODE_LOW, MODE_BRIGHT};
    for (int k = 0; k < CHANNELS; k++) set_channel(k, 200 + 11 * k, 512 + 60 * k, 100 * (k % 3), 0);
    reg_write(ADDR_CTRL, 32'h1);
    wait_cycles(600);
    fire(2);
    fire(1, 400);
    wait_plan();
    settle(0);

    // Scan pairs at identity trims and THRESH 0, every channel kept
    reg_write(ADDR_CTRL, 32'h3);
    for (int k = 0; k < CHANNELS; k++) set_channel(k, 0, 512, 0, 0);
    set_modes(MODE_NOISE);
    wait_cycles(600);
    scan_pairs();
    settle(0);
  endtask

  // Pairs of windows 5 to 45 cycles apart, the first at every phase of the cycle count. The
  // first is scanned at an idle engine, and the second arrives during its copy or just after it,
  // where it may be scanned in turn. Each pair waits for the CRC word of the pair before, so it
  // finds the engine idle and every queue empty.
  task automatic scan_pairs();
    localparam int SPACING_FIRST = 5;
    localparam int SPACING_LAST = 45;
    localparam int PAIR_TIMEOUT = 2000;
    int lengths[2][2] = '{'{3, 14}, '{7, 2}};
    int lookbacks[2][2] = '{'{220, 25}, '{241, 100}};
    int cycles[2];
    int pair_start;
    int pair_errors;
    int waited;
    int span;
    int span_min;
    int span_max;
    int stream_words;
    int pair_words;
    int exact;
    int pairs_sent;
    int words_sent;
    int checked_before;
    int words_before;
    int group_first;
    string failed;
    rsd_received seen;

    checked_before = events_checked;
    words_before = payload_words_checked;
    pairs_sent = 0;
    words_sent = 0;

    for (int c = 0; c < 2; c++) begin
      set_class(0, lengths[c][0], lookbacks[c][0]);
      set_class(1, lengths[c][1], lookbacks[c][1]);
      pair_words = 3 * (class_length(model.class_reg[0]) + class_length(model.class_reg[1]));
      stream_words = pair_words + 8;
      for (int remainder = 0; remainder < 4; remainder++) begin
        exact = 0;
        span_min = 1 << 30;
        span_max = 0;
        failed = "";
        group_first = -1;
        for (int spacing = SPACING_FIRST; spacing <= SPACING_LAST; spacing++) begin
          cycles[0] = cur_cycle + 2;
          while (cycles[0] % 4 != remainder) cycles[0]++;
          cycles[1] = cycles[0] + spacing;
          if (group_first < 0) group_first = cycles[0];
          pair_start = events.size();
          pair_errors = errors;
          plan_trigger(cycles[0], 0);
          plan_trigger(cycles[1], 1);
          waited = 0;
          while (events.size() < pair_start + 2 && waited < PAIR_TIMEOUT) begin
            @(negedge clk);
            waited++;
          end
          pairs_sent++;
          words_sent += pair_words;

          // Both events, each paired with its own trigger and without the overrun flag
          if (events.size() != pair_start + 2) begin
            fail($sformatf("scan pair of cycles %0d and %0d gave %0d events in %0d cycles, expected 2", cycles[0], cycles[1],
                           events.size() - pair_start, waited));
            wait_quiet(100);
          end
          for (int i = 0; i < 2 && pair_start + i < events.size(); i++) begin
            seen = events[pair_start + i];
            if (seen.trigger < 0 || triggers[seen.trigger].cycle != cycles[i] || seen.overrun) begin
              fail($sformatf("scan pair event %0d (header %h %h) came from the trigger of cycle %0d with overrun %b, expected %0d and 0",
                             i, seen.words[0], seen.words[1], seen.trigger < 0 ? -1 : triggers[seen.trigger].cycle, seen.overrun,
                             cycles[i]));
            end
          end
          if (events.size() >= pair_start + 2) begin
            span = events[pair_start + 1].crc_cycle - cycles[0];
            if (span < span_min) span_min = span;
            if (span > span_max) span_max = span;
          end
          if (errors == pair_errors) begin
            exact++;
          end else begin
            failed = $sformatf("%s %0d", failed, spacing);
            $display("scan pair failed: LEN %0d then %0d, triggers in cycles %0d and %0d (4m + %0d, spacing %0d), %0d errors",
                     lengths[c][0], lengths[c][1], cycles[0], cycles[1], remainder, spacing, errors - pair_errors);
          end
        end
        $write("scan pairs: LEN %0d LOOKBACK %0d then LEN %0d LOOKBACK %0d, first triggers in cycles 4m + %0d from %0d to %0d, ",
               lengths[c][0], lookbacks[c][0], lengths[c][1], lookbacks[c][1], remainder, group_first, cycles[0]);
        $display("spacings %0d to %0d: %0d of %0d exact, %0d to %0d cycles to the last CRC word for %0d stream words%s",
                 SPACING_FIRST, SPACING_LAST, exact, SPACING_LAST - SPACING_FIRST + 1, span_min, span_max, stream_words,
                 failed == "" ? "" : {", failed at spacings", failed});
      end
    end

    if (events_checked - checked_before != 2 * pairs_sent || payload_words_checked - words_before != words_sent) begin
      fail($sformatf("scan pairs: %0d events with %0d payload words checked, %0d pairs sent with %0d words", events_checked - checked_before,
                     payload_words_checked - words_before, pairs_sent, words_sent));
    end
  endtask

  // Every class at every trigger phase
  task automatic test_classes();
    int gap[4];
    int next;
    int cycle;
    logic [31:0] data;

    start_up();
    set_class(0, 0, 1);
    set_class(1, 15, 10);
    set_class(2, 3, LOOKBACK_LIMIT + 52);
    set_class(3, 8, 0);
    check_read(ADDR_CLASS + 16'h8, 32'(LOOKBACK_LIMIT + 52) << 16 | 32'h3, "CLASS2 with LOOKBACK above its limit");
    for (int k = 0; k < CHANNELS; k++) set_channel(k, 5 * k, 512 - 3 * k, 7 * k, 0);
    set_modes(MODE_NOISE);
    overrun_forbidden = 1;
    gap = '{40, 400, 110, 230};
    wait_cycle(LOOKBACK_LIMIT + 72);

    next = cur_cycle + 4;
    for (int round = 0; round < 8; round++) begin
      for (int cls = 0; cls < 4; cls++) begin
        cycle = next;
        while ((cycle & 7) != (round + 3 * cls) % 8) cycle++;
        plan_trigger(cycle, cls);
        next = cycle + gap[cls];
      end
    end
    wait_plan();
    wait_quiet();

    // Back-to-back triggers give adjacent windows
    for (int j = 0; j < 4; j++) fire(0, 1 + j);
    for (int j = 0; j < 3; j++) fire(3, 20 + j);
    wait_plan();
    wait_quiet();
    ring_wrap();

    // TRIG_EN off: triggers are ignored and counted nowhere
    reg_write(ADDR_CTRL, 32'h0);
    for (int j = 0; j < 3; j++) fire(j, 5 + 7 * j);
    wait_plan();
    wait_cycles(300);
    reg_read(ADDR_STATUS, data);
    if (data !== 32'h0) fail($sformatf("STATUS %h with TRIG_EN off", data));
    reg_write(ADDR_CTRL, 32'h1);
    settle(3);
    if (triggers_ignored != 3) fail($sformatf("%0d triggers went by with TRIG_EN off, expected 3", triggers_ignored));
  endtask

  // Windows across the end of the ring, where the word index returns to address 0: at full
  // lookback word-aligned and in mid-word, and at short lookbacks, one reaching past its trigger.
  // Each starts an offset before a multiple of the ring's samples, long after the ring has filled.
  task automatic ring_wrap();
    int classes[5] = '{2, 2, 1, 1, 3};
    int offsets[5] = '{-16, -8, -64, -120, -40};
    int cycles[5];
    int exact;
    int last;
    int lookback;
    int length;
    longint start;
    longint boundary;
    rsd_received seen;

    last = cur_cycle + 20;
    foreach (classes[i]) begin
      lookback = class_lookback(model.class_reg[classes[i]]);
      length = class_length(model.class_reg[classes[i]]);
      boundary = RING_SAMPLES * ((8 * longint'(last) - lookback - offsets[i]) / RING_SAMPLES + 1);
      start = boundary + offsets[i];
      cycles[i] = int'((start + lookback) / 8);
      if (start >= boundary || start + length <= boundary || cycles[i] < last) fail("bench: a ring wrap window does not cross the end of the ring");
      if (boundary < 2 * RING_SAMPLES) fail("bench: a ring wrap window comes before the ring has filled");
      plan_trigger(cycles[i], classes[i]);
      last = cycles[i] + 60;
    end
    wait_plan();
    wait_quiet();

    exact = 0;
    foreach (cycles[i]) begin
      seen = event_at(cycles[i]);
      if (seen != null && !seen.overrun) exact++;
    end
    $display("ring wrap: %0d of %0d windows across a multiple of %0d samples exact, triggers from cycle %0d to %0d", exact,
             $size(cycles), RING_SAMPLES, cycles[0], cycles[$size(cycles) - 1]);
    if (exact != $size(cycles)) fail($sformatf("only %0d of the %0d windows across the end of the ring gave an exact event", exact, $size(cycles)));
  endtask

  // Back-pressure, the long stall and the stale rule
  task automatic test_backpressure();
    int first;
    int recover;
    int probe;
    int mixed[3] = '{0, 2, 3};

    start_up();
    set_class(0, 7, 32);
    set_class(1, 0, LOOKBACK_LIMIT);
    set_class(2, 0, 0);
    set_class(3, 15, 100);
    for (int k = 0; k < CHANNELS; k++) set_channel(k, 3 * k, 512, 0, 0);
    set_modes(MODE_NOISE);
    wait_cycle(500);

    // Random and long stalls
    ready_mode = READY_RANDOM;
    for (int i = 0; i < 30; i++) begin
      fire(mixed[$urandom_range(2)], 1);
      if (i % 8 == 7) begin
        ready_mode = READY_OFF;
        wait_cycles($urandom_range(300, 800));
        ready_mode = READY_RANDOM;
      end
      ready_percent = $urandom_range(10, 90);
      wait_cycles($urandom_range(20, 200));
    end
    wait_quiet();

    // A 5,000-cycle stall fills the queue, then the queued triggers are stale
    ready_mode = READY_OFF;
    first = cur_cycle + 5;
    for (int i = 0; i < 25; i++) plan_trigger(first + 200 * i, 0);
    for (int j = 0; j < 12; j++) plan_trigger(first + 4010 + j, 0);
    wait_cycle(first + 4850);
    check_read(ADDR_STATUS, 32'h0000_1010, "STATUS with 16 queued and 16 in flight");
    wait_cycle(first + 5000);
    ready_mode = READY_ON;
    wait_quiet();
    for (int j = 0; j < 3; j++) fire(0, 1 + 100 * j);
    wait_plan();
    wait_quiet();

    // Zero suppression with every channel quiet: empty events, each with its own tag
    reg_write(ADDR_CTRL, 32'h3);
    set_modes(MODE_QUIET);
    for (int k = 0; k < CHANNELS; k++) set_trim(k, 17, 200);
    wait_cycles(100);
    ready_mode = READY_OFF;
    first = cur_cycle + 5;
    for (int i = 0; i < 75; i++) plan_trigger(first + 40 * i, 0);
    wait_cycle(first + 2990);
    check_read(ADDR_STATUS, 32'h0000_1010, "STATUS with empty events held");
    wait_cycle(first + 3000);
    ready_mode = READY_ON;
    wait_quiet();
    adc_mode = '{MODE_QUIET, MODE_PULSE, MODE_NOISE, MODE_QUIET, MODE_BRIGHT, MODE_QUIET, MODE_PULSE, MODE_QUIET};
    wait_cycles(600);
    for (int j = 0; j < 6; j++) fire(j % 2 ? 0 : 3, 1 + 120 * j);
    wait_plan();
    wait_quiet();
    reg_write(ADDR_CTRL, 32'h1);
    set_modes(MODE_NOISE);

    // The stale limit: a deep probe waits behind 16 held events
    for (int offset = -8; offset <= 12; offset += 4) begin
      ready_mode = READY_OFF;
      for (int j = 0; j < 16; j++) fire(2, 1 + 3 * j);
      wait_plan();
      wait_cycles(150);
      recover = cur_cycle + 40;
      probe = recover + 27 - 32 + offset;
      plan_trigger(probe, 1);
      plan_trigger(probe + 2, 2);
      wait_cycle(recover);
      ready_mode = READY_ON;
      wait_quiet(100);
      for (int k = triggers.size() - 1; k >= 0; k--) begin
        if (triggers[k].cycle == probe) begin
          $display("stale probe at offset %0d: %s", offset,
                   triggers[k].state == SHIPPED ? "shipped" : triggers[k].state == DROPPED ? "dropped" : "open");
        end
      end
    end
    stale_boundary();
    settle(2);
  endtask

  // The stale rule to the sample. A full-lookback probe waits behind 16 held events and leaves
  // the queue in the first cycle with fewer than 16 in flight, the cycle after the CRC word of
  // the first held event, so 8c - S of each probe is known once that word is seen. Probes one
  // cycle apart cross the rule, and the two next to it must go opposite ways.
  task automatic stale_boundary();
    rsd_received seen;
    logic [31:0] stale_before;
    logic [31:0] stale_after;
    int recover;
    int probe;
    int first_event;
    int leave;
    longint age;
    bit shipped;
    bit just_stale;
    bit just_fresh;

    just_stale = 0;
    just_fresh = 0;
    for (int offset = -2; offset <= 2; offset++) begin
      reg_read(ADDR_DROP_STALE, stale_before);
      ready_mode = READY_OFF;
      for (int j = 0; j < 16; j++) fire(2, 1 + 3 * j);
      wait_plan();
      wait_cycles(150);
      recover = cur_cycle + 40;
      probe = recover + 28 - (STALE_SAMPLES - 8 * LOOKBACK_LIMIT) / 8 + offset;
      plan_trigger(probe, 1);
      plan_trigger(probe + 2, 2);
      wait_cycle(recover);
      first_event = events.size();
      ready_mode = READY_ON;
      wait_quiet(100);
      reg_read(ADDR_DROP_STALE, stale_after);

      if (events.size() <= first_event) begin
        fail("bench: no held event came out at the stale boundary");
        continue;
      end
      leave = events[first_event].crc_cycle + 1;
      age = 8 * longint'(leave) - (8 * longint'(probe) - 8 * LOOKBACK_LIMIT);
      seen = event_at(probe);
      shipped = seen != null;
      $display("stale boundary: probe of cycle %0d leaves in cycle %0d with 8c - S = %0d, %s", probe, leave, age,
               shipped ? "shipped" : "dropped");
      if (shipped == (age > STALE_SAMPLES)) begin
        fail($sformatf("probe with 8c - S = %0d was %s, the rule is stale above %0d", age, shipped ? "shipped" : "dropped",
                       STALE_SAMPLES));
      end
      if (stale_after != stale_before + (shipped ? 0 : 1)) begin
        fail($sformatf("DROP_STALE went from %0d to %0d over a probe that was %s", stale_before, stale_after,
                       shipped ? "shipped" : "dropped"));
      end
      if (age == STALE_SAMPLES + 8 && !shipped) just_stale = 1;
      if (age == STALE_SAMPLES && shipped) just_fresh = 1;
    end
    if (!just_stale || !just_fresh) begin
      fail($sformatf("the stale probes missed the boundary: %s shipped at 8c - S = %0d, %s dropped at %0d", just_fresh ? "one" : "none",
                     STALE_SAMPLES, just_stale ? "one" : "none", STALE_SAMPLES + 8));
    end
  endtask

  // Register map
  task automatic test_apb();
    logic [15:0] unmapped[$];
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] pattern;
    bit error;

    start_up();

    // Reset values
    check_read(ADDR_ID, id_value(), "ID");
    check_read(ADDR_BRIDGE, 32'h1, "BRIDGE");
    check_read(ADDR_CTRL, CTRL_RESET, "CTRL");
    check_read(ADDR_STATUS, 32'h0, "STATUS");
    check_read(ADDR_DROP_FULL, 32'h0, "DROP_FULL");
    check_read(ADDR_DROP_STALE, 32'h0, "DROP_STALE");
    check_read(ADDR_EVENTS, 32'h0, "EVENTS");
    check_read(ADDR_OVERRUNS, 32'h0, "OVERRUNS");
    for (int c = 0; c < 4; c++) check_read(ADDR_CLASS + 16'(4 * c), CLASS_RESET, "CLASS");

    // Windows before sample 0 after the reset carry the overrun flag
    set_class(1, 3, LOOKBACK_LIMIT);
    for (int j = 0; j < 4; j++) fire(1, 2 + 60 * j);
    wait_plan();
    wait_quiet();

    // Read-only registers ignore writes without error
    apb_write(ADDR_ID, 32'h0, error);
    if (error) fail("pslverr on a write to ID");
    apb_write(ADDR_BRIDGE, 32'h0, error);
    if (error) fail("pslverr on a write to BRIDGE");
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF, error);
    if (error) fail("pslverr on a write to STATUS");
    check_read(ADDR_ID, id_value(), "ID after a write");
    check_read(ADDR_BRIDGE, 32'h1, "BRIDGE after a write");
    check_read(ADDR_STATUS, 32'h0, "STATUS after a write");

    // Read-write masks
    reg_write(ADDR_CTRL, 32'hFFFF_FFFF);
    check_read(ADDR_CTRL, 32'h3, "CTRL");
    reg_write(ADDR_CTRL, 32'h0);
    check_read(ADDR_CTRL, 32'h0, "CTRL");
    reg_write(ADDR_CTRL, 32'h2);
    check_read(ADDR_CTRL, 32'h2, "CTRL");
    reg_write(ADDR_CTRL, 32'h1);
    for (int c = 0; c < 4; c++) begin
      reg_write(ADDR_CLASS + 16'(4 * c), 32'hFFFF_FFFF);
      check_read(ADDR_CLASS + 16'(4 * c), CLASS_MASK, "CLASS");
      pattern = $urandom;
      reg_write(ADDR_CLASS + 16'(4 * c), pattern);
      check_read(ADDR_CLASS + 16'(4 * c), pattern & CLASS_MASK, "CLASS");
    end
    set_class(0, 7, 32);
    set_class(1, 3, LOOKBACK_LIMIT);
    set_class(2, 0, 0);
    set_class(3, 15, LOOKBACK_LIMIT + 63);

    // Trim registers of every partition and channel
    for (int k = 0; k < CHANNELS; k++) begin
      for (int index = 0; index < 18; index++) begin
        address = trim_address(k, index);
        check_read(address, (index >= 8 && index < 16) ? GAIN_RESET : 32'h0, "trim reset value");
        pattern = $urandom;
        reg_write(address, pattern);
        check_read(address, pattern & trim_mask(index), "trim register");
        reg_write(address, ~pattern);
        check_read(address, ~pattern & trim_mask(index), "trim register");
      end
    end

    // Misaligned and unmapped addresses
    unmapped = '{16'h0001, 16'h0002, 16'h0003, 16'h0008, 16'h000C, 16'h0080, 16'h00FC, 16'h0101, 16'h0102, 16'h0103,
                 16'h0118, 16'h011C, 16'h0130, 16'h0134, 16'h0140, 16'h0200, 16'h0800, 16'h0FFC, 16'h1001, 16'h1054,
                 16'h107C, 16'h10C8, 16'h10FC, 16'h1122, 16'h12CC, 16'h13D0, 16'h13FC, 16'h1400, 16'h2000, 16'h8000,
                 16'hFFFC, 16'hFFFF};
    foreach (unmapped[i]) begin
      apb_read(unmapped[i], data, error);
      if (!error || data !== 32'h0) fail($sformatf("read of %h: pslverr %0d, data %h", unmapped[i], error, data));
      apb_write(unmapped[i], 32'hFFFF_FFFF, error);
      if (!error) fail($sformatf("write to %h without pslverr", unmapped[i]));
    end
    check_read(ADDR_CTRL, model.ctrl, "CTRL after writes to unmapped addresses");
    check_read(ADDR_CLASS, model.class_reg[0], "CLASS0 after writes to unmapped addresses");
    check_read(trim_address(0, 0), 32'(model.pedestal[0][0]), "PED after a misaligned write");
    check_read(trim_address(4, 8), 32'(model.gain[4][0]), "GAIN after unmapped writes");

    // Events with the patterns left in the trims, then counters
    set_modes(MODE_NOISE);
    for (int j = 0; j < 4; j++) fire(j, 2 + 400 * j);
    wait_plan();
    wait_quiet();
    ready_mode = READY_OFF;
    for (int j = 0; j < 40; j++) fire(2, 1 + j);
    wait_plan();
    wait_cycles(700);
    check_held_status("after 40 triggers back to back");
    ready_mode = READY_ON;
    settle(2);
  endtask

  // Resets alone and together, in mid-traffic and across an APB transfer
  task automatic test_resets();
    logic [31:0] data;
    bit error;
    bit aborted;
    bit reset_during;
    realtime offset;

    // Triggers before cycle 0 are ignored, one in cycle 0 is accepted, and the windows of cycles
    // 30 and 31 start 16 and 8 samples before sample 0
    for (int n = -7; n <= 1; n++) plan_trigger(n, 0);
    plan_trigger(30, 0);
    plan_trigger(31, 0);
    start_up(1);
    set_class(1, 7, LOOKBACK_LIMIT);
    set_modes(MODE_NOISE);
    for (int j = 0; j < 3; j++) fire(1, 2 + 40 * j);
    wait_plan();
    wait_quiet();
    wait_cycle(LOOKBACK_LIMIT + 52);
    for (int j = 0; j < 2; j++) fire(1, 2 + 40 * j);
    wait_plan();
    settle(0);

    // Core reset alone with an event on the stream and an APB access waiting
    ready_mode = READY_RANDOM;
    ready_percent = 30;
    for (int j = 0; j < 4; j++) fire(0, 1 + 30 * j);
    while (event_words.size() < 20) @(negedge clk);
    fork
      begin
        apb_access(0, ADDR_STATUS, '0, data, error, aborted);
        if (!error) fail("an access waiting at the core reset ended without pslverr");
      end
      begin
        @(negedge pclk);
        @(negedge pclk);
        #0.7;
        rst_n = 1'b0;
        hold_core_reset();
        for (int n = 0; n <= 2; n++) plan_trigger(n, 1);
        plan_trigger(30, 0);
        plan_trigger(31, 0);
        rst_n = 1'b1;
      end
    join
    ready_mode = READY_ON;
    if (events_cut == 0) fail("the core reset found no event on the stream");
    wait_core_ready_after_release();
    set_class(1, 7, LOOKBACK_LIMIT);
    for (int j = 0; j < 3; j++) fire(1, 2 + 100 * j);
    wait_plan();
    wait_quiet();
    wait_cycle(LOOKBACK_LIMIT + 22);
    for (int j = 0; j < 3; j++) fire(1, 2 + 60 * j);
    wait_plan();
    settle(1);

    // A core register during the core reset gives pslverr
    @(negedge clk);
    rst_n = 1'b0;
    repeat (12) @(negedge pclk);
    apb_read(ADDR_CTRL, data, error);
    if (!error) fail("a read of CTRL during the core reset ended without pslverr");
    apb_write(ADDR_CLASS, 32'h0000_0001, error);
    if (!error) fail("a write of CLASS0 during the core reset ended without pslverr");
    @(negedge clk);
    rst_n = 1'b1;
    wait_core_ready_after_release();
    check_read(ADDR_CLASS, CLASS_RESET, "CLASS0 after a write during the core reset");

    // APB reset alone in mid-access, with traffic running
    set_class(2, 15, 200);
    for (int j = 0; j < 6; j++) fire(2, 1 + 150 * j);
    fork
      begin
        apb_access(1, ADDR_CLASS + 16'hC, 32'h0005_0005, data, error, aborted);
        if (!aborted) fail("presetn did not abort the access in flight");
      end
      begin
        @(negedge pclk);
        @(negedge pclk);
        @(negedge pclk);
        presetn = 1'b0;
        repeat (4) @(negedge pclk);
        release_apb_reset_with_id();
      end
    join
    reg_read(ADDR_CLASS + 16'hC, data);
    if (data !== CLASS_RESET && data !== 32'h0005_0005) fail($sformatf("CLASS3 %h after an aborted write", data));
    model.class_reg[3] = data;
    wait_plan();
    apb_reset_pulse();
    check_read(ADDR_CTRL, 32'h1, "CTRL after an APB reset");
    settle(2);

    // Core reset asserted at each point of a transfer across the crossing
    for (int step = 0; step < 28; step++) begin
      reg_write(ADDR_CTRL, 32'h3);
      offset = 0.3 + 6.1 * step;
      reset_during = 0;
      fork
        begin
          apb_access(step % 2, ADDR_CTRL, 32'h2, data, error, aborted);
          if (aborted) fail("an access was aborted by a core reset");
          if (step % 2 == 0 && !error && data !== 32'h3) begin
            fail($sformatf("CTRL read %h without pslverr across a core reset, expected 3", data));
          end
        end
        begin
          @(negedge pclk);
          #(offset);
          rst_n = 1'b0;
          hold_core_reset();
          rst_n = 1'b1;
        end
      join
      wait_core_ready_after_release();
      check_read(ADDR_CTRL, CTRL_RESET, "CTRL after a core reset across a transfer");
    end

    // Both resets together in mid-traffic
    set_class(1, 7, LOOKBACK_LIMIT);
    for (int j = 0; j < 4; j++) fire(1, 1 + 50 * j);
    wait_cycles(120);
    @(negedge pclk);
    rst_n = 1'b0;
    presetn = 1'b0;
    fork
      begin
        repeat (4) @(negedge pclk);
        release_apb_reset_with_id();
      end
      begin
        hold_core_reset();
        plan_trigger(0, 0);
        rst_n = 1'b1;
      end
    join
    wait_core_ready_after_release();
    wait_cycle(300);
    set_class(3, 0, 0);
    settle(3);
  endtask

  // Partitions out of step, and fragments that wait or are empty
  task automatic test_stagger();
    localparam int LAG_FIRST = 16;
    localparam int LAG_LAST = 32;
    int first;
    int flagged;
    int shipped;

    start_up();
    set_class(0, 7, 20);
    set_class(1, 15, 20);
    set_class(2, 15, 24);
    set_class(3, 1, LOOKBACK_LIMIT);
    set_modes(MODE_NOISE);

    // Five fragments wait in every partition, the third longer than its neighbours
    wait_cycle(40);
    ready_mode = READY_OFF;
    for (int j = 0; j < 5; j++) fire(j == 2 ? 1 : 0, 1 + 30 * j);
    wait_plan();
    wait_cycles(400);
    wait_quiet();

    // Empty 128-sample fragments, each returning its reservation at its status. Together they
    // reserve the event buffer more than six times over, so a reservation that comes back short
    // stops the dispatch before they end.
    reg_write(ADDR_CTRL, 32'h3);
    set_modes(MODE_QUIET);
    for (int k = 0; k < CHANNELS; k++) set_trim(k, 17, 200);
    wait_cycles(50);
    for (int j = 0; j < 72; j++) fire(1, 1 + 60 * j);
    wait_plan();
    wait_quiet();
    set_modes(MODE_NOISE);
    for (int j = 0; j < 2; j++) fire(1, 1 + 30 * j);
    wait_plan();
    wait_quiet();

    // Channel 1 is busy only in partition 0. The scan of a first window then drops channel 1
    // in the other partitions, and partition 0 copies the windows queued behind it about 27
    // cycles after them. The last trigger is moved across the overwrite point, so some
    // full-lookback windows are read too late by partition 0 alone.
    adc_mode = '{MODE_NOISE, MODE_NOISE, MODE_NOISE, MODE_QUIET, MODE_NOISE, MODE_QUIET, MODE_NOISE, MODE_QUIET};
    wait_cycles(600);
    flagged = 0;
    shipped = 0;
    for (int lag = LAG_FIRST; lag <= LAG_LAST; lag++) begin
      // A first window in mid-word takes a scan of 9 words, which is still running when
      // the second descriptor arrives
      first = cur_cycle + 2;
      while (first % 16 != 1) first++;
      plan_trigger(first, 2);
      plan_trigger(first + 1, 0);
      plan_trigger(first + lag, 3);
      wait_plan();
      wait_quiet(100);
      foreach (events[e]) begin
        if (events[e].trigger >= 0 && triggers[events[e].trigger].cycle == first + lag) begin
          shipped++;
          if (events[e].overrun) flagged++;
        end
      end
    end
    $display("stagger sweep: %0d of %0d late windows flagged", flagged, shipped);
    if (shipped != LAG_LAST - LAG_FIRST + 1) fail($sformatf("only %0d late windows of the sweep gave an event", shipped));
    if (flagged == 0 || flagged == shipped) begin
      fail($sformatf("%0d of %0d late windows flagged, so the sweep missed the overwrite point", flagged, shipped));
    end
    reg_write(ADDR_CTRL, 32'h1);
    settle(0);
  endtask

  // A window overwritten before its copy, and the queue filled back to back
  task automatic test_overrun();
    int flagged;
    logic [31:0] data;

    start_up();
    set_class(0, 0, 0);
    set_class(2, 15, LOOKBACK_LIMIT);
    for (int k = 0; k < CHANNELS; k++) set_channel(k, 10 * k, 512, 0, 0);
    set_modes(MODE_NOISE);
    wait_cycle(LOOKBACK_LIMIT + 52);

    ready_mode = READY_OFF;
    flagged = overrun_events;
    for (int j = 0; j < 10; j++) fire(2, 1 + j);
    wait_plan();
    wait_cycles(700);
    ready_mode = READY_ON;
    wait_quiet();
    if (overrun_events == flagged) fail("no event of the back-to-back burst at full lookback had the overrun flag");
    $display("overrun burst: %0d of 10 events flagged", overrun_events - flagged);

    ready_mode = READY_OFF;
    for (int j = 0; j < 40; j++) fire(0, 1 + j);
    wait_plan();
    wait_cycles(200);
    check_held_status("after 40 triggers back to back");

    // Nothing completes while the stream is held, so at most 32 of the 40 were taken in
    reg_read(ADDR_DROP_FULL, data);
    if (data < 32'd8) fail($sformatf("DROP_FULL %0d after 40 triggers back to back on a held stream, expected at least 8", data));
    ready_mode = READY_ON;
    settle(0);
    clear_meets_drops();
    clear_meets_headers();
  endtask

  // A clear of DROP_FULL with a drop in every cycle around it
  task automatic clear_meets_drops();
    int first;
    int last;
    int low;
    int high;
    int clear_from;
    int clear_to;
    logic [31:0] data;

    ready_mode = READY_OFF;
    for (int j = 0; j < 24; j++) fire(0, 1 + j);
    wait_plan();
    wait_cycles(200);
    check_held_status("before the clear of DROP_FULL");

    // The write's clear falls somewhere between its setup edge and the edge that sees pready,
    // so we strobe into the full queue in every cycle and one drop meets the clear wherever it
    // falls. The count must then lie between the drops after the pready edge and those from
    // the setup edge on. A counter that kept its old count would read at least 40 more.
    first = cur_cycle + 2;
    last = first + 160;
    for (int cycle = first; cycle <= last; cycle++) plan_trigger(cycle, 0);
    wait_cycle(first + 60);
    reg_write(ADDR_DROP_FULL, $urandom);
    clear_from = apb_setup_cycle;
    clear_to = apb_ready_cycle;
    if (clear_from < first + QUEUE_DEPTH || clear_to >= last) begin
      fail($sformatf("bench: the clear in cycles %0d to %0d is not inside the strobes of cycles %0d to %0d",
                     clear_from, clear_to, first + QUEUE_DEPTH, last));
    end
    wait_plan();
    wait_cycles(4);
    low = last - clear_to;
    high = last - clear_from + 1;
    reg_read(ADDR_DROP_FULL, data);
    if (data < 32'(low) || data > 32'(high)) begin
      fail($sformatf("DROP_FULL %0d after a clear in cycles %0d to %0d with a drop in every cycle up to %0d, expected %0d to %0d",
                     data, clear_from, clear_to, last, low, high));
    end
    $display("clear against drops: DROP_FULL %0d, expected %0d to %0d", data, low, high);
    ready_mode = READY_ON;
    wait_quiet();
  endtask

  // Clears of EVENTS at eight phases of a train of empty events
  task automatic clear_meets_headers();
    int first_event;
    int clear_from;
    int clear_to;
    int earlier;
    int low;
    int high;
    string counts;
    logic [31:0] data;

    reg_write(ADDR_CTRL, 32'h3);
    set_modes(MODE_QUIET);
    for (int k = 0; k < CHANNELS; k++) set_trim(k, 17, 200);

    // An empty event takes four cycles, so a header cannot meet the clear in every cycle.
    // Each train starts on a multiple of 64 cycles, where pclk and clk line up alike, and each
    // write starts one pclk period (2.56 cycles) later against its train than the one before.
    // This walks the clear over all four phases of the train.
    counts = "";
    for (int step = 0; step < 8; step++) begin
      ready_mode = READY_OFF;
      for (int j = 0; j < 16; j++) fire(0, 1 + 2 * j);
      wait_plan();
      wait_cycles(150);
      while (cur_cycle % 64 != 0) @(negedge clk);
      first_event = events.size();
      ready_mode = READY_ON;
      wait_cycles(12);
      repeat (step) @(negedge pclk);
      reg_write(ADDR_EVENTS, $urandom);
      clear_from = apb_setup_cycle;
      clear_to = apb_ready_cycle;
      wait_quiet(50);

      earlier = 0;
      low = 0;
      high = 0;
      for (int e = first_event; e < events.size(); e++) begin
        if (events[e].first_cycle < clear_from) earlier++;
        if (events[e].first_cycle >= clear_from) high++;
        if (events[e].first_cycle > clear_to) low++;
      end
      if (earlier == 0 || low == 0) begin
        fail($sformatf("bench: the clear in cycles %0d to %0d is not inside the train of headers", clear_from, clear_to));
      end
      reg_read(ADDR_EVENTS, data);
      if (data < 32'(low) || data > 32'(high)) begin
        fail($sformatf("EVENTS %0d after a clear in cycles %0d to %0d during a train of %0d headers, expected %0d to %0d",
                       data, clear_from, clear_to, events.size() - first_event, low, high));
      end
      counts = $sformatf("%s %0d (%0d to %0d)", counts, data, low, high);
    end
    $display("clear against headers: EVENTS%s", counts);
    reg_write(ADDR_CTRL, 32'h1);
  endtask

  // DROP_FULL driven to its 16-bit limit by a trigger into the full queue in every cycle
  task automatic test_saturate();
    int first;
    int recount;

    start_up();
    set_class(0, 0, 0);
    set_modes(MODE_NOISE);
    wait_cycle(100);

    // 16 events held in flight and 16 triggers queued behind them
    ready_mode = READY_OFF;
    for (int j = 0; j < 32; j++) fire(0, 1 + 20 * j);
    wait_plan();
    wait_cycles(50);
    check_read(ADDR_STATUS, 32'h0000_1010, "STATUS with 16 queued and 16 in flight");
    check_read(ADDR_DROP_FULL, 32'h0, "DROP_FULL before the strobes");

    // Reads through bit 15, just below the limit, at it and well past it
    strobe_full(COUNT_LIMIT + 1000);
    wait_cycles(2);
    first = bulk_span.drop_lo;
    wait_cycle(first + 32800);
    check_drop_full_running();
    wait_cycle(first + COUNT_LIMIT - 100);
    check_drop_full_running();
    wait_cycle(first + COUNT_LIMIT + 20);
    check_drop_full_running();
    wait_cycle(first + COUNT_LIMIT + 800);
    check_drop_full_running();
    wait_bulk();
    check_read(ADDR_DROP_FULL, 32'(COUNT_LIMIT), "DROP_FULL after the strobes");
    check_read(ADDR_DROP_STALE, 32'h0, "DROP_STALE after the strobes");
    check_read(ADDR_STATUS, 32'h0000_1010, "STATUS after the strobes");
    $display("saturate: %0d triggers into the full queue", bulk_count);

    // Cleared at the limit, then counting again
    reg_write(ADDR_DROP_FULL, $urandom);
    check_read(ADDR_DROP_FULL, 32'h0, "DROP_FULL after a write at the limit");
    recount = $urandom_range(100, 400);
    strobe_full(recount);
    wait_bulk();
    check_read(ADDR_DROP_FULL, 32'(recount), "DROP_FULL counting again after the clear");

    // The queued triggers turn stale and the held events drain
    ready_mode = READY_ON;
    settle(0);
  endtask

  // A read of DROP_FULL during a stretch of strobes. The read sees every drop up to 3 cycles
  // before its setup edge and none after its pready edge, and the count stops at 65,535.
  task automatic check_drop_full_running();
    int seen_min;
    int seen_max;
    int low;
    int high;
    string expected;
    logic [31:0] data;

    reg_read(ADDR_DROP_FULL, data);
    if (bulk_left == 0) fail("bench: the strobes ended before the read of DROP_FULL");
    seen_min = apb_setup_cycle - 2 - bulk_span.drop_lo;
    seen_max = apb_ready_cycle + 1 - bulk_span.drop_lo;
    low = (seen_min < COUNT_LIMIT) ? seen_min : COUNT_LIMIT;
    high = (seen_max < COUNT_LIMIT) ? seen_max : COUNT_LIMIT;
    expected = (low == high) ? $sformatf("%0d", low) : $sformatf("%0d to %0d", low, high);
    if (data < 32'(low) || data > 32'(high)) begin
      fail($sformatf("DROP_FULL %0d after %0d to %0d drops at a full queue, expected %s", data, seen_min, seen_max, expected));
    end
    $display("saturate: DROP_FULL %0d, expected %s", data, expected);
  endtask

  // Memory self-test: reads of its registers judged against the model

  localparam int MBIST_FUNCTIONAL_START = 24 * MBIST_STEPS;

  int active_window = -1;
  string scenario_name = "";
  int scenario_errors = 0;

  task automatic scenario_begin(string name);
    scenario_name = name;
    scenario_errors = errors;
    $display("mbist scenario %s from cycle %0d", name, cur_cycle);
  endtask

  function automatic void scenario_end(string detail);
    $display("mbist scenario %s: %s: %s", scenario_name, detail,
             errors == scenario_errors ? "PASS" : $sformatf("FAIL, %0d errors", errors - scenario_errors));
  endfunction

  // Every test has ended after the latest of the partitions' last reads with BUSY
  function automatic void update_window();
    int end_lo;

    if (active_window < 0) return;
    end_lo = test_windows[active_window].end_lo;
    for (int p = 0; p < PARTITIONS; p++) begin
      if (mbist_state[p].testing && mbist_state[p].end_lo > end_lo) end_lo = mbist_state[p].end_lo;
    end
    test_windows[active_window].end_lo = end_lo;
  endfunction

  task automatic mbist_read(int part, int index, output logic [31:0] data);
    reg_read(mbist_address(part, index), data);
    mbist_judge(part, index, data);
  endtask

  function automatic void mbist_judge(int part, int index, logic [31:0] data);
    string wrong;

    wrong = mbist_state[part].judge(index, data, apb_setup_cycle, apb_ready_cycle, FAIL_SLACK);
    if (wrong != "") fail($sformatf("%s of partition %0d %s", index == 1 ? "MBIST_STATUS" : "MBIST_FAIL", part, wrong));
    update_window();
  endfunction

  task automatic mbist_check(bit [3:0] parts);
    logic [31:0] data;

    for (int p = 0; p < PARTITIONS; p++) begin
      if (!parts[p]) continue;
      mbist_read(p, 1, data);
      mbist_read(p, 2, data);
    end
  endtask

  // START to each partition of parts, all of which must accept it. The faults set at that
  // moment, and memories that hold what a whole test leaves, give the expected outcome.
  task automatic mbist_start(bit [3:0] parts, input int at_cycle = -1);
    logic [63:0] fill[MBIST_MEMORIES];
    logic [31:0] data;
    sram_fault_t memory_faults[MBIST_MEMORIES];
    test_window_t window;
    bit first;

    for (int m = 0; m < MBIST_MEMORIES; m++) fill[m] = mbist_fill();
    first = 1;
    for (int p = 0; p < PARTITIONS; p++) begin
      if (!parts[p]) continue;
      for (int m = 0; m < MBIST_MEMORIES; m++) memory_faults[m] = faults[p][m];
      if (at_cycle >= 0) apb_access_at(at_cycle, 1, mbist_address(p, 0), 32'h1, data);
      else reg_write(mbist_address(p, 0), 32'h1);
      mbist_state[p].accept(memory_faults, fill, apb_setup_cycle, apb_ready_cycle);
      if (mbist_state[p].unsure_memories != 0) fail($sformatf("bench: the model cannot tell whether a fault of partition %0d is found", p));
`ifdef RSD_PART_PORTS
      test_start_ack[p] = port_start_ack[p];
`endif
      if (first) window = '{apb_ready_cycle, apb_setup_cycle, apb_setup_cycle, 1 << 30};
      first = 0;
    end
    test_windows.push_back(window);
    active_window = test_windows.size() - 1;
    for (int p = 0; p < PARTITIONS; p++) begin
      if (!parts[p]) continue;
      mbist_read(p, 1, data);
      if (data[0] !== 1'b1) fail($sformatf("partition %0d did not accept START: MBIST_STATUS %h", p, data));
    end
  endtask

  // START to partitions that must refuse it, or ignore it while BUSY: nothing may change
  task automatic mbist_start_refused(bit [3:0] parts);
    logic [31:0] data;

    for (int p = 0; p < PARTITIONS; p++) begin
      if (!parts[p]) continue;
      reg_write(mbist_address(p, 0), 32'h1);
      if (!mbist_state[p].testing) mbist_state[p].refuse();
      mbist_read(p, 1, data);
      mbist_read(p, 2, data);
    end
  endtask

  // Polls until every partition of parts shows DONE, then compares the results
  task automatic mbist_wait_done(bit [3:0] parts);
    logic [31:0] data;
    bit [3:0] pending;
    int earliest;
    int limit;
    int end_hi;
    logic [31:0] fail_words[PARTITIONS];
    string results;

    earliest = 1 << 30;
    limit = 0;
    for (int p = 0; p < PARTITIONS; p++) begin
      if (!parts[p]) continue;
      if (mbist_state[p].setup < earliest) earliest = mbist_state[p].setup;
      if (mbist_state[p].ready > limit) limit = mbist_state[p].ready;
    end
    limit += MBIST_DONE_LIMIT + 400;
    wait_cycle(earliest + MBIST_ACCESS_CYCLES - 40);
    pending = parts;
    while (pending != 0 && cur_cycle < limit) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        if (!pending[p]) continue;
        mbist_read(p, 1, data);
        if (data[1] === 1'b1) pending[p] = 0;
      end
    end
    if (pending != 0) fail($sformatf("no DONE from partitions %b by cycle %0d", pending, cur_cycle));

    end_hi = 0;
    for (int p = 0; p < PARTITIONS; p++) begin
      if (!parts[p]) continue;
      mbist_read(p, 2, data);
      fail_words[p] = data;
      if (!mbist_state[p].seen_done) mbist_state[p].end_hi = cur_cycle;
      if (mbist_state[p].end_hi > end_hi) end_hi = mbist_state[p].end_hi;
    end
    if (active_window >= 0) test_windows[active_window].end_hi = end_hi;
    active_window = -1;

    results = "";
    for (int p = 0; p < PARTITIONS; p++) begin
      if (!parts[p]) continue;
      results = {results, $sformatf(" %0d: status %h fail %h, DONE %0d to %0d cycles after START;", p,
                                    mbist_state[p].will_fail << 3 | MBIST_DONE, fail_words[p],
                                    mbist_state[p].end_lo - mbist_state[p].ready, mbist_state[p].end_hi - mbist_state[p].setup)};
      mbist_state[p].finish(fail_words[p]);
      mbist_read(p, 1, data);
    end
    $display("mbist results:%s", results);
  endtask

  // Takes the faults out once the reads that first fail on them are over, so that the function
  // after the test is not disturbed. The fail bits are sticky, so the outcome stays as predicted.
  task automatic mbist_lift_faults();
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int m = 0; m < MBIST_MEMORIES; m++) begin
        if (faults[p][m].kind == FAULT_NONE) continue;
        if (mbist_state[p].testing && mbist_state[p].will_fail[m]
            && cur_cycle < mbist_state[p].ready + mbist_state[p].fail_cycle[m] + FAIL_SLACK) begin
          fail($sformatf("bench: the fault of memory %0d of partition %0d is lifted before its first failing read", m, p));
        end
      end
    end
    clear_faults();
  endtask

  // A deep lookback just after a test, the first window clear of it, and full-lookback windows
  // every 50 cycles from about 200 cycles before the end of the test to 200 after it. Two more
  // full-lookback windows start over a ring after the test, where the count of words written
  // since the test has saturated again.
  task automatic windows_after_test();
    rsd_received seen;
    int end_hi;
    int sweep;
    int late;
    int cycles[$];
    int late_cycles[2];
    int flagged;
    int exact;
    int shipped;
    int late_exact;
    bit deep_flagged;

    end_hi = test_windows[test_windows.size() - 1].end_hi;
    cycles.push_back(cur_cycle + 1);
    plan_trigger(cur_cycle + 1, 1);
    plan_trigger(cur_cycle + 3, 0);
    sweep = end_hi + LOOKBACK_LIMIT - 204;
    if (sweep < cur_cycle + 20) sweep = cur_cycle + 20;
    for (int j = 0; j < 9; j++) begin
      cycles.push_back(sweep + 50 * j);
      plan_trigger(sweep + 50 * j, 1);
    end
    late = end_hi + RING_CYCLES + LOOKBACK_LIMIT + 100;
    if (late < sweep + 500) late = sweep + 500;
    late_cycles = '{late, late + 37};
    foreach (late_cycles[j]) plan_trigger(late_cycles[j], 1);
    wait_plan();
    wait_quiet(100);

    flagged = 0;
    exact = 0;
    shipped = 0;
    seen = event_at(cycles[0]);
    deep_flagged = seen != null && seen.overrun;
    for (int j = 1; j < cycles.size(); j++) begin
      seen = event_at(cycles[j]);
      if (seen == null) continue;
      shipped++;
      if (seen.overrun) flagged++;
      else exact++;
    end
    late_exact = 0;
    foreach (late_cycles[j]) begin
      seen = event_at(late_cycles[j]);
      if (seen != null && !seen.overrun) late_exact++;
    end
    $display("mbist windows after the test: deep lookback at cycle %0d flagged %0d, %0d of %0d later windows flagged", cycles[0],
             deep_flagged, flagged, shipped);
    $display("mbist windows after the test: %0d of 2 full-lookback windows exact from cycle %0d, %0d cycles after the test", late_exact,
             late_cycles[0], late_cycles[0] - end_hi);
    if (!deep_flagged) fail("the full-lookback trigger just after the test gave no event with the overrun flag");
    if (shipped != cycles.size() - 1) fail($sformatf("only %0d of the %0d windows after the test gave an event", shipped, cycles.size() - 1));
    if (flagged == 0 || exact == 0) fail($sformatf("%0d flagged and %0d exact windows after the test, so the sweep missed its end", flagged, exact));
    if (late_exact != 2) begin
      fail($sformatf("%0d of the 2 full-lookback windows that start more than a ring after the test gave an exact event", late_exact));
    end
  endtask

  task automatic mbist_first_access_after_reset();
    logic [31:0] data;
    realtime cycle0;

    wait_cycle(0);
    cycle0 = $realtime;
    forever begin
      reg_read(ADDR_BRIDGE, data);
      if (data[0] === 1'b1) break;
      if ($realtime - cycle0 > (PCLK_READY_LIMIT + 2) * pclk_period) begin
        fail($sformatf("BRIDGE.CORE_READY still 0 %0.1f ns after cycle 0", $realtime - cycle0));
        wait_core_ready();
        break;
      end
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      mbist_read(p, 1, data);
      mbist_read(p, 2, data);
    end
  endtask

  // Self-test from a good chip through faults, refusals and resets
  task automatic test_mbist();
    string mbist_case;
    logic [31:0] data;
    bit error;
    int base;
    int first;
    sram_fault_t late_fault;
    realtime started;

    if (!$value$plusargs("mbist_case=%s", mbist_case)) mbist_case = "all";
    clear_faults();
    start_up();
    set_class(0, 7, 8);
    set_class(1, 7, LOOKBACK_LIMIT);
    set_class(2, 15, 0);
    set_class(3, 0, 0);
    for (int k = 0; k < CHANNELS; k++) set_channel(k, 10 * k + 5, 500 + 4 * k, 30 + 3 * k, 0);
    set_modes(MODE_NOISE);
    if (mbist_case == "address") begin
      mbist_address_sweep();
      return;
    end
    if (mbist_case == "ports") begin
`ifdef RSD_PART_PORTS
      mbist_port_checks();
`else
      fail("mbist_case=ports needs a build with RSD_PART_PORTS defined");
`endif
      return;
    end
    if (mbist_case != "all" && mbist_case != "good" && mbist_case != "all+address") fail($sformatf("unknown mbist_case %s", mbist_case));

    scenario_begin("registers");
    for (int p = 0; p < PARTITIONS; p++) begin
      check_read(mbist_address(p, 0), 32'h0, "MBIST_CTRL after reset");
      mbist_check(4'b1 << p);
      apb_write(mbist_address(p, 1), 32'hFFFF_FFFF, error);
      if (error) fail("pslverr on a write to MBIST_STATUS");
      apb_write(mbist_address(p, 2), 32'hFFFF_FFFF, error);
      if (error) fail("pslverr on a write to MBIST_FAIL");
      reg_write(mbist_address(p, 0), 32'hFFFF_FFFE);
      check_read(mbist_address(p, 0), 32'h0, "MBIST_CTRL after a write");
    end
    mbist_check(4'hF);
    scenario_end("reset values, read-only registers and START = 0");

    // Events before any test
    wait_cycle(LOOKBACK_LIMIT + 152);
    for (int j = 0; j < 3; j++) fire(j, 1 + 150 * j);
    wait_plan();
    wait_quiet();

    scenario_begin("good chip");
    reg_write(ADDR_CTRL, 32'h0);
    wait_quiet(50);
    check_read(ADDR_STATUS, 32'h0, "STATUS before the self-test");
    started = $realtime;
    mbist_start(4'hF);
    mbist_wait_done(4'hF);
    scenario_end("all four partitions DONE with no fail bit");
    if (mbist_case == "good") begin
      $display("FIGURE mbist_start_ns %0.1f", started);
      $display("FIGURE mbist_end_ns %0.1f", $realtime);
      reg_write(ADDR_CTRL, 32'h1);
      wait_cycles(600);
      fire(0);
      settle(0);
      return;
    end

    // After a whole good test every word holds the alternating "0" (release 1.2: the last
    // element's "1"), and no event writes the event buffers before the next start. The bit that
    // cannot fall is placed where that content holds a 0, so that it first fails in element 3.
    scenario_begin("array faults");
    faults[0][1] = fault(FAULT_STUCK, 'h5A, 17, 1'b1);
    faults[1][5] = fault(FAULT_STUCK, 'h21, 40, 1'b0);
    faults[2][EVENT_BUFFER] = fault(FAULT_STUCK, 'h1C3, 63, 1'b1);
    faults[3][EVENT_BUFFER] = fault(FAULT_NO_FALL, 'h0F0, revision == REVISION_1_2 ? 6 : 7, 1'b0);
    mbist_start(4'hF);
    base = mbist_state[0].setup;
    reg_write(ADDR_CTRL, 32'h1);

    // Triggers during the test: two turn stale, two ship after it with the overrun flag
    plan_trigger(base + 1500, 0);
    plan_trigger(base + 1540, 2);
    plan_trigger(base + MBIST_BUSY_CYCLES - 292, 0);
    plan_trigger(base + MBIST_BUSY_CYCLES - 262, 3);
    wait_cycle(base + 5000);
    mbist_start_refused(4'b0010);
    wait_cycle(base + 6500);
    apb_reset_pulse();
    wait_cycle(base + 8000);
    mbist_check(4'hF);
    mbist_lift_faults();
    mbist_wait_done(4'hF);
    windows_after_test();
    settle(0);
    scenario_end("stuck bits in banks 0 and 1 and the event buffer, a transition fault, START while BUSY, APB reset");

    scenario_begin("refused starts");
    for (int p = 0; p < PARTITIONS; p++) begin
      reg_write(mbist_address(p, 0), 32'h0);
      apb_write(mbist_address(p, 1), 32'h0, error);
      apb_write(mbist_address(p, 2), 32'h0, error);
    end
    mbist_check(4'hF);

    // A trigger in every cycle around the four START writes, with the stream running
    first = cur_cycle + 2;
    for (int cycle = first; cycle < first + 160; cycle++) plan_trigger(cycle, 3);
    wait_cycle(first + 30);
    mbist_start_refused(4'hF);
    wait_plan();
    wait_quiet();

    // A fragment held on a stopped stream
    ready_mode = READY_OFF;
    fire(2);
    wait_cycles(300);
    check_read(ADDR_STATUS, 32'h0000_0100, "STATUS with one event held");
    mbist_start_refused(4'hF);
    ready_mode = READY_ON;
    settle(3);
    scenario_end("in traffic and with a fragment not read, REFUSED and nothing else");

    scenario_begin("functional nets and part of the chip");
    faults[0][0] = fault(FAULT_PIN, 0, 0, 1'b0, PIN_REN);
    faults[0][3] = fault(FAULT_PIN, 0, 9, 1'b0, PIN_DIN);
    faults[1][EVENT_BUFFER] = fault(FAULT_PIN, 0, 0, 1'b0, PIN_WEN);
    faults[2][4] = fault(FAULT_MASK, 'h47, 33, 1'b1);
    faults[2][0] = fault(FAULT_PIN, 0, 3, 1'b1, PIN_ADDR);
    mbist_start(4'b0111);
    base = mbist_state[0].setup;

    // A burst that fills the queue during the test, all stale when it ends
    for (int j = 0; j < 24; j++) plan_trigger(base + 3000 + j, 0);
    wait_cycle(base + 4000);
    mbist_check(4'hF);
    wait_cycle(base + mbist_element_start(14) + MBIST_STEPS + 152);
    mbist_check(4'hF);
    mbist_lift_faults();

    // A bit of partition 0's event buffer goes stuck during element 14 in the word of the last
    // read, so that read is the first to fail, and DONE must wait for its compare. Element 14
    // runs down and ends with r0 at address 0 (release 1.2: up, r1 at 511).
    if (revision == REVISION_1_2) late_fault = fault(FAULT_STUCK, 511, 1, 1'b0);
    else late_fault = fault(FAULT_STUCK, 0, 1, 1'b1);
    faults[0][EVENT_BUFFER] = late_fault;
    mbist_state[0].add_fault(EVENT_BUFFER, late_fault, mbist_fill(), cur_cycle - mbist_state[0].setup);
    mbist_wait_done(4'b0111);
    clear_faults();
    mbist_check(4'b1000);
    wait_cycles(100);
    for (int j = 0; j < 3; j++) fire(j, 1 + 100 * j);
    wait_plan();
    settle(0);
    scenario_end("data and enable nets, a bit-mask fault, an aliased address and a fault in the last read, partition 3 left out");

    // One functional net fault first in each partition, so that MBIST_FAIL shows each of them
    scenario_begin("functional nets, one first in each partition");
    reg_write(ADDR_CTRL, 32'h0);
    wait_quiet(50);
    faults[0][5] = fault(FAULT_PIN, 0, 10, 1'b0, PIN_DIN);
    faults[1][EVENT_BUFFER] = fault(FAULT_PIN, 0, 20, 1'b0, PIN_DIN_SHORT);
    faults[2][1] = fault(FAULT_PIN, 0, 0, 1'b0, PIN_MEN);
    faults[2][3] = fault(FAULT_PIN, 0, 0, 1'b1, PIN_WEN);
    faults[3][EVENT_BUFFER] = fault(FAULT_PIN, 0, 0, 1'b1, PIN_WEN);
    faults[3][2] = fault(FAULT_PIN, 0, 7, 1'b1, PIN_DIN);
    mbist_start(4'hF);
    base = mbist_state[0].setup;
    wait_cycle(base + MBIST_FUNCTIONAL_START + 100);
    mbist_check(4'hF);
    wait_cycle(base + MBIST_FUNCTIONAL_START + 4 * MBIST_STEPS + 152);
    mbist_check(4'hF);
    mbist_lift_faults();
    mbist_wait_done(4'hF);
    reg_write(ADDR_CTRL, 32'h1);
    wait_cycles(600);
    fire(0);
    settle(0);
    scenario_end("A_DIN stuck at the \"1\" value, shorted A_DIN nets, A_MEN stuck at 0 and A_WEN stuck at 1");

    scenario_begin("core reset during a test");
    faults[3][0] = fault(FAULT_STUCK, 'h63, 5, 1'b1);
    faults[3][2] = fault(FAULT_STUCK, 'h63, 5, 1'b1);
    mbist_start(4'hF);
    base = mbist_state[0].setup;
    wait_cycle(base + 3000);
    mbist_check(4'hF);
    mbist_lift_faults();
    wait_cycle(base + 6000);
    rst_n = 1'b0;
    hold_core_reset();
    plan_trigger(0, 1);
    rst_n = 1'b1;
    mbist_first_access_after_reset();
    wait_cycle(LOOKBACK_LIMIT + 72);
    for (int j = 0; j < 4; j++) fire(j, 1 + 120 * j);
    wait_plan();
    settle(0);
    scenario_end("the test aborted and its results cleared, the function exact after it");
    if (mbist_case == "all+address") mbist_address_sweep();
  endtask

`ifdef RSD_PART_PORTS
  // DONE to the cycle, and a START in each of the two cycles after partition 0 gives up a
  // fragment's last word (refused) and in the cycle after them (accepted)
  task automatic mbist_port_checks();
    logic [31:0] data;
    int read_latency[PARTITIONS];
    int start_latency;
    int target;
    int release_delay;
    int release_cycle;
    int setup;
    int offset;

    scenario_begin("DONE to the cycle");
    reg_write(ADDR_CTRL, 32'h0);
    wait_quiet(50);
    for (int p = 0; p < PARTITIONS; p++) begin
      apb_access_at(cur_cycle + 10, 0, mbist_address(p, 1), 32'h0, data);
      read_latency[p] = port_read_ack[p] - apb_setup_cycle;
    end
    mbist_start(4'hF);

    // Reads placed in the last cycle of BUSY and the first with DONE, in turn. A read that
    // lands elsewhere is still judged, and the count below tells whether both were hit.
    for (int p = 0; p < PARTITIONS; p++) begin
      target = test_start_ack[p] + MBIST_BUSY_CYCLES + p % 2;
      wait_cycle(target - read_latency[p] - 40);
      if (cur_cycle + 4 > target - read_latency[p]) continue;
      apb_access_at(target - read_latency[p], 0, mbist_address(p, 1), 32'h0, data);
      mbist_judge(p, 1, data);
      if (port_read_ack[p] != target) $display("mbist read of partition %0d placed for cycle %0d came in cycle %0d", p, target, port_read_ack[p]);
    end
    mbist_wait_done(4'hF);
    $display("mbist DONE to the cycle: %0d reads in the last cycle of BUSY, %0d in the first with DONE", busy_edge_reads, done_edge_reads);
    if (busy_edge_reads == 0 || done_edge_reads == 0) fail("no read came in the last cycle of BUSY or in the first with DONE");
    scenario_end($sformatf("BUSY up to %0d cycles after the decoded START and DONE from the next on", MBIST_BUSY_CYCLES));

    scenario_begin("START after a fragment's last word");
    reg_write(ADDR_CTRL, 32'h1);
    ready_mode = READY_OFF;

    // A 128-sample event held on a stopped stream, a START that the held fragment refuses, and
    // the cycles from the release of the stream to partition 0's last word
    fire(2);
    wait_cycles(400);
    apb_access_at(cur_cycle + 10, 1, mbist_address(0, 0), 32'h1, data);
    start_latency = port_start_ack[0] - apb_setup_cycle;
    mbist_state[0].refuse();
    mbist_read(0, 1, data);
    mbist_read(0, 2, data);
    release_cycle = cur_cycle + 2;
    wait_cycle(release_cycle - 1);
    #1 ready_mode = READY_ON;
    wait_quiet(50);
    release_delay = last_word_taken[0] - release_cycle;

    // Decoded in the cycle that takes the last word and in the next one: refused. Two cycles
    // after it: accepted.
    for (int k = 0; k <= 2; k++) begin
      ready_mode = READY_OFF;
      fire(2);
      wait_cycles(400);
      setup = cur_cycle + 30;
      release_cycle = setup + start_latency - 1 - k - release_delay;
      if (release_cycle < cur_cycle + 4) begin
        setup += cur_cycle + 4 - release_cycle;
        release_cycle = cur_cycle + 4;
      end
      fork
        begin
          wait_cycle(release_cycle - 1);
          #1 ready_mode = READY_ON;
        end
        begin
          if (k < 2) begin
            apb_access_at(setup, 1, mbist_address(0, 0), 32'h1, data);
            mbist_state[0].refuse();
          end else begin
            mbist_start(4'b0001, setup);
          end
        end
      join
      offset = port_start_ack[0] - 1 - last_word_taken[0];
      $display("mbist START decoded %0d cycles after partition 0 took the last fragment word: %s expected", offset, k < 2 ? "refused" : "accepted");
      if (offset != k) fail($sformatf("bench: the START planned %0d cycles after the last fragment word was decoded %0d cycles after it", k, offset));
      if (k < 2) begin
        mbist_read(0, 1, data);
        mbist_read(0, 2, data);
        wait_quiet(50);
      end
    end
    mbist_wait_done(4'b0001);
    wait_cycles(600);
    fire(0);
    settle(0);
    scenario_end("refused in the cycle of the last word and the next, accepted in the one after");
  endtask
`endif

  // Stuck functional address bits of u_bank0_sram0, u_bank1_sram1 and the event buffer, each bit
  // at 0 and at 1, one fault in each of these memories of each partition per test. Release 1.3
  // must set the fail bit of every faulted memory, and MBIST_FAIL must show the partition's
  // earliest fault as element 13 at address 2^k. Release 1.2 must find none of them although
  // they alias the functional accesses, which is the escape that ECO 1 closes.
  task automatic mbist_address_sweep();
    localparam int TESTS = ADDRESS_TESTS;
    int memories[3] = '{EVENT_BUFFER, 0, 4};
    int plan[3][TESTS * PARTITIONS] = ADDRESS_PLAN;
    int bit_index[PARTITIONS][3];
    bit stuck_value[PARTITIONS][3];
    logic [31:0] status;
    logic [31:0] first_fail;
    logic [31:0] expected_first;
    bit [6:0] expected_fails;
    int base;
    int code;
    int step;
    int first_step;
    int first_memory;
    int faults_set;
    int faults_found;
    int faults_first;
    int altered;
    int unaltered;

    scenario_begin("stuck functional address bits");
    reg_write(ADDR_CTRL, 32'h0);
    wait_quiet(50);
    faults_set = 0;
    faults_found = 0;
    faults_first = 0;
    altered = 0;
    unaltered = 0;
    for (int t = 0; t < TESTS; t++) begin
      clear_faults();
      for (int p = 0; p < PARTITIONS; p++) begin
        for (int i = 0; i < 3; i++) begin
          code = plan[i][PARTITIONS * t + p];
          bit_index[p][i] = (code < 0) ? -1 : code / 2;
          stuck_value[p][i] = code % 2;
          if (code < 0) continue;
          faults[p][memories[i]] = fault(FAULT_PIN, 0, bit_index[p][i], stuck_value[p][i], PIN_ADDR);
          faults_set++;
        end
      end
      mbist_start(4'hF);
      clear_pin_effects();
      base = mbist_state[0].setup;

      // Fail bits as they come up through element 13
      wait_cycle(base + MBIST_FUNCTIONAL_START);
      while (cur_cycle < base + MBIST_FUNCTIONAL_START + 4 * (MBIST_STEPS / 2 + 1) + 72) begin
        for (int p = 0; p < PARTITIONS; p++) mbist_read(p, 1, status);
      end

      // A fault lifted in mid-step would itself fail a read, so these stay to the end
      mbist_wait_done(4'hF);
      for (int p = 0; p < PARTITIONS; p++) begin
        for (int i = 0; i < 3; i++) begin
          if (bit_index[p][i] < 0) continue;
          if (pin_effects[p][memories[i]] > 0) altered += pin_effects[p][memories[i]];
          else unaltered++;
        end
      end
      clear_faults();

      // The first-fail table of the specification, independent of the model: address bit k
      // first fails at address 2^k, on the step that reaches it in element 13
      for (int p = 0; p < PARTITIONS; p++) begin
        expected_fails = '0;
        expected_first = '0;
        first_step = MBIST_STEPS;
        first_memory = -1;
        for (int i = 0; i < 3; i++) begin
          if (bit_index[p][i] < 0) continue;
          expected_fails[memories[i]] = 1'b1;
          step = mbist_step(memories[i], 1 << bit_index[p][i]);
          if (step < first_step) begin
            first_step = step;
            first_memory = memories[i];
            expected_first = mbist_fail_word(memories[i], 13, 1 << bit_index[p][i]);
          end
        end

        // The event buffer's compare does not take the ring's stages, so a plan that puts
        // another fault within a step of the first one, with the event buffer on either side,
        // could not tell which MBIST_FAIL shows
        for (int i = 0; i < 3; i++) begin
          if (bit_index[p][i] < 0 || memories[i] == first_memory) continue;
          step = mbist_step(memories[i], 1 << bit_index[p][i]);
          if ((memories[i] == EVENT_BUFFER || first_memory == EVENT_BUFFER) ? step < first_step + 2 : step <= first_step) begin
            fail($sformatf("bench: the address plan puts faults of test %0d, partition %0d, at steps %0d and %0d", t, p, first_step, step));
          end
        end
        if (revision == REVISION_1_2) begin
          expected_fails = '0;
          expected_first = '0;
        end
        reg_read(mbist_address(p, 1), status);
        reg_read(mbist_address(p, 2), first_fail);
        if (status[9:3] !== expected_fails || first_fail !== expected_first) begin
          fail($sformatf("address faults, test %0d, partition %0d: MBIST_STATUS %h and MBIST_FAIL %h, expected fail bits %b and MBIST_FAIL %h",
                         t, p, status, first_fail, expected_fails, expected_first));
        end
        for (int i = 0; i < 3; i++) begin
          if (bit_index[p][i] >= 0 && status[3 + memories[i]] === 1'b1) faults_found++;
        end
        if (first_fail !== 32'h0 && first_fail === expected_first) faults_first++;
      end
    end
    if (unaltered != 0) fail($sformatf("%0d address faults changed no access of the functional elements", unaltered));

    reg_write(ADDR_CTRL, 32'h1);
    wait_cycles(600);
    fire(0);
    settle(0);
    if (revision == REVISION_1_2) begin
      if (faults_found != 0) fail($sformatf("release 1.2 found %0d of the stuck address bits", faults_found));
      $display("mbist escape shown: release 1.2 set no fail bit for %0d stuck functional address bits, which changed %0d accesses of its functional elements",
               faults_set, altered);
      scenario_end("none found, the escape that ECO 1 closes");
    end else begin
      if (faults_found != faults_set) fail($sformatf("only %0d of %0d stuck address bits were found", faults_found, faults_set));
      $display("mbist address faults: %0d of %0d stuck functional address bits found on their memories, %0d shown in MBIST_FAIL as element 13 at address 2^k",
               faults_found, faults_set, faults_first);
      scenario_end("each found on its memory, the first of each partition at element 13, address 2^k");
    end
  endtask

  // Short run for the four-state check of the control outputs
  task automatic test_xprop();
    start_up();
    set_class(0, 1, 2);
    set_modes(MODE_NOISE);
    for (int j = 0; j < 4; j++) fire(0, 1 + 30 * j);
    ready_mode = READY_RANDOM;
    wait_plan();
    wait_quiet();
    settle(0);
  endtask

  // Known answers of the model, so that a broken model cannot pass its own mistakes
  function automatic void check_model();
    logic [31:0] words[$];
    logic [7:0]  mask;
    rsd_history  ramp;
    rsd_model    plain;
    bit [95:0]   word;

    words.push_back(32'h0);
    if (crc32(words, 1) != 32'h38FB_2284) fail($sformatf("model CRC-32 of one zero word is %h", crc32(words, 1)));
    if (trim_sample(190, 200, 512, 100) != 90 || trim_sample(4095, 200, 512, 100) != 3995) fail("model trim example");
    if (trim_sample(199, 200, 256, 100) != 100 || trim_sample(199, 200, 257, 100) != 99) fail("model trim rounding");
    if (header1(16'hBEEF, -256) != 32'hBEEF_FFFF || header2(-256) != 32'hFFFF_FF00) fail("model negative S");
    ramp = new();
    plain = new();
    for (int c = 0; c < 4; c++) begin
      for (int k = 0; k < CHANNELS; k++) begin
        for (int j = 0; j < 8; j++) word[12 * j +: 12] = 12'(100 * k + 8 * c + j);
        ramp.push(k, word);
      end
    end
    plain.predict(ramp, 8, 16, 0, mask, words);
    if (words.size() != 48 || mask != 8'hFF || words[0] != 32'h0A00_9008 || words[1] != 32'hD00C_00B0) fail("model packing");
    plain.threshold[5] = 523;
    plain.predict(ramp, 8, 16, 1, mask, words);
    if (mask != 8'hDF || words.size() != 42) fail("model keep rule");
  endfunction

  // Every SRAM model placed itself once, and none saw an access next to a change of A_BIST_EN
  function automatic void check_sram_models();
    if (unplaced != 0) fail($sformatf("%0d SRAM models found no partition and memory in their instance names", unplaced));
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int m = 0; m < MBIST_MEMORIES; m++) begin
        if (placed[p][m] != 1) fail($sformatf("%0d SRAM models took memory %0d of partition %0d", placed[p][m], m, p));
      end
    end
    if (idle_violations != 0) fail($sformatf("%0d accesses next to a change of A_BIST_EN", idle_violations));
  endfunction

  // Watchdog, about 1.6 times the length of each run, so that a hung design cannot eat the time budget
  initial begin
    real limit_us;
    string watchdog_case;

    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "workload": limit_us = 220;
      "zs": limit_us = 2150;
      "classes": limit_us = 200;
      "backpressure": limit_us = 470;
      "apb": limit_us = 270;
      "resets": limit_us = 170;
      "overrun": limit_us = 140;
      "stagger": limit_us = 240;
      "saturate": limit_us = 860;
      "mbist": begin
        if (!$value$plusargs("mbist_case=%s", watchdog_case)) watchdog_case = "all";
        case (watchdog_case)
          "address": limit_us = 1150;
          "all+address": limit_us = 2200;
          default: limit_us = 1050;
        endcase
      end
      default: limit_us = 20;
    endcase

    // The derivative's self-test takes twice as long
    if (DEEP_RING && test_name == "mbist") limit_us *= 2;
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: the run did not finish in %0.0f us", limit_us));
    $display("BENCH FAIL watchdog, %0d errors", errors);
    $finish;
  end

  initial begin
    int seed;
    string release_name;

    reset_guard = 1'b1;
    if ($value$plusargs("release=%s", release_name)) begin
      if (DEEP_RING && release_name != "1.4") fail($sformatf("the derivative has no release %s", release_name));
      else if (release_name == "1.2") revision = REVISION_1_2;
      else if (release_name == "1.3") revision = REVISION_1_3;
      else if (release_name != "1.4") fail($sformatf("unknown release %s", release_name));
    end
    clear_faults();
    for (int p = 0; p < PARTITIONS; p++) mbist_state[p] = new();
    set_modes(MODE_NOISE);
    check_model();
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    void'($value$plusargs("test=%s", test_name));
    $display("test %s on the %s, ID %h expected", test_name, PRODUCT_NAME, id_value());
    case (test_name)
      "workload": test_workload();
      "zs": test_zs();
      "classes": test_classes();
      "backpressure": test_backpressure();
      "apb": test_apb();
      "resets": test_resets();
      "overrun": test_overrun();
      "stagger": test_stagger();
      "saturate": test_saturate();
      "xprop": test_xprop();
      "mbist": test_mbist();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("events %0d (payload words %0d), overrun %0d (%0d with unknown payload), triggers %0d, ignored %0d, dropped %0d, cut by reset %0d",
             events_checked, payload_words_checked, overrun_events, unknown_overrun_events, triggers_seen, triggers_ignored,
             drops_total, events_cut);
    if (events_checked == 0) fail("no event was checked");
    check_sram_models();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule

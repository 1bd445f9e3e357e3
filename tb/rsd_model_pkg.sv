// Reference model of the Bankura-RSD event stream
package rsd_model_pkg;
  import rsd_sram_fault_pkg::*;

  localparam int CHANNELS = 8;
  localparam int QUEUE_DEPTH = 16;
  localparam int IN_FLIGHT_LIMIT = 16;

  // Figures of the product under test. The bench is built for one product at a time: the main
  // design, or with RSD_DEEP the deep-ring derivative, whose ring SRAMs have one more address
  // bit. Every figure that differs between them is set here and nowhere else.
  //
  // ADDRESS_PLAN gives the stuck functional address bits of the self-test's address sweep, for
  // the event buffer, u_bank0_sram0 and u_bank1_sram1 in partition p of test t at 4t + p: 2k + v
  // for bit k stuck at v, or -1. Each partition's earliest fault is at least two steps ahead of
  // the next unless both are ring SRAMs, whose compares take the same stages, and the earliest
  // ones cover every address bit of the event buffer and of the rings.
`ifdef RSD_DEEP
  localparam bit DEEP_RING = 1'b1;
  localparam logic [7:0] PRODUCT = 8'h45;
  localparam int RING_ADDRESS_BITS = 9;
  localparam int LOOKBACK_BITS = 10;
  localparam int LOOKBACK_LIMIT = 960;
  localparam int STALE_SAMPLES = 7936;
  localparam int MBIST_STEP_BITS = 10;
  localparam int MBIST_BUSY_CYCLES = 32776;
  localparam int MBIST_DONE_LIMIT = 32784;
  localparam int ADDRESS_TESTS = 5;
  localparam int ADDRESS_PLAN[3][20] = '{
    '{9, 6, 16, 1, 14, 7, 0, -1, 2, 8, -1, 4, 13, 12, 3, 15, 11, 10, 17, 5},
    '{12, 5, -1, 2, 16, 9, 7, -1, 4, 3, 10, 1, 6, 14, 0, 17, 11, 13, 15, 8},
    '{10, 4, -1, 7, 16, 9, 3, 17, 5, 2, 11, 1, 6, -1, 0, 13, 8, 14, 15, 12}
  };
`else
  localparam bit DEEP_RING = 1'b0;
  localparam logic [7:0] PRODUCT = 8'h44;
  localparam int RING_ADDRESS_BITS = 8;
  localparam int LOOKBACK_BITS = 9;
  localparam int LOOKBACK_LIMIT = 448;
  localparam int STALE_SAMPLES = 3840;
  localparam int MBIST_STEP_BITS = 9;
  localparam int MBIST_BUSY_CYCLES = 16392;
  localparam int MBIST_DONE_LIMIT = 16400;
  localparam int ADDRESS_TESTS = 5;
  localparam int ADDRESS_PLAN[3][20] = '{
    '{12, 10, 11, 2, -1, 15, 5, 17, 3, 4, 0, 16, 13, -1, 6, 8, 9, 14, 7, 1},
    '{14, -1, 7, 8, 0, 9, 1, 10, 13, 15, 3, -1, -1, -1, 5, 11, 2, 4, 6, 12},
    '{6, 5, 0, 4, 10, 11, 1, -1, -1, 15, 3, -1, 12, 14, 2, 13, 7, 9, 8, -1}
  };
`endif

  // Ring of one channel: words of 16 samples, written every other cycle
  localparam int RING_WORDS = 1 << RING_ADDRESS_BITS;
  localparam int RING_CYCLES = 2 * RING_WORDS;
  localparam int RING_SAMPLES = 16 * RING_WORDS;
  localparam string PRODUCT_NAME = DEEP_RING ? "deep-ring derivative" : "main design";

  // Register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_BRIDGE = 16'h0004;
  localparam logic [15:0] ADDR_CTRL = 16'h0100;
  localparam logic [15:0] ADDR_STATUS = 16'h0104;
  localparam logic [15:0] ADDR_DROP_FULL = 16'h0108;
  localparam logic [15:0] ADDR_DROP_STALE = 16'h010C;
  localparam logic [15:0] ADDR_EVENTS = 16'h0110;
  localparam logic [15:0] ADDR_OVERRUNS = 16'h0114;
  localparam logic [15:0] ADDR_CLASS = 16'h0120;
  localparam logic [15:0] ADDR_TRIM = 16'h1000;

  // ID revision of the main design's release under test, which the bench sets from +release:
  // release 1.3 (ECO 1) changed the self-test's functional elements, and revision B (release 1.4)
  // has release 1.3's function laid out again. The derivative has one revision, with revision
  // B's self-test.
  localparam logic [7:0] REVISION_1_2 = 8'h01;
  localparam logic [7:0] REVISION_1_3 = 8'h02;
  localparam logic [7:0] REVISION_B = 8'h03;
  localparam logic [7:0] DERIVATIVE_REVISION = 8'h01;
  logic [7:0] revision = REVISION_B;

  function automatic logic [31:0] id_value();
    return {16'h5253, PRODUCT, DEEP_RING ? DERIVATIVE_REVISION : revision};
  endfunction

  localparam logic [31:0] CTRL_RESET = 32'h0000_0001;
  localparam logic [31:0] CTRL_MASK = 32'h0000_0003;
  localparam logic [31:0] CLASS_RESET = 32'h0020_0007;
  localparam logic [31:0] CLASS_MASK = (32'((1 << LOOKBACK_BITS) - 1) << 16) | 32'hF;
  localparam logic [31:0] GAIN_RESET = 32'd512;

  localparam logic [3:0] MARKER = 4'hA;

  // Trim register address of partition channel, register index 0 to 17
  function automatic logic [15:0] trim_address(int channel, int index);
    int offset;
    offset = (index < 16) ? 4 * index : 16'h40 + 4 * (index - 16);
    return ADDR_TRIM + 16'(16'h100 * (channel / 2) + 16'h80 * (channel % 2) + offset);
  endfunction

  function automatic logic [31:0] trim_mask(int index);
    return (index >= 8 && index < 16) ? 32'h3FF : 32'hFFF;
  endfunction

  function automatic logic [11:0] trim_sample(logic [11:0] sample, logic [11:0] pedestal,
                                              logic [9:0] gain, logic [11:0] offset);
    int difference;
    int product;
    int rounded;
    int result;
    int x;
    int p;
    int g;
    int o;

    x = sample;
    p = pedestal;
    g = gain;
    o = offset;
    difference = x - p;
    product = difference * g;
    rounded = (product + 256) >>> 9;
    result = rounded + o;
    if (result < 0) result = 0;
    if (result > 4095) result = 4095;
    return 12'(result);
  endfunction

  function automatic logic [31:0] crc32_update(logic [31:0] crc, logic [31:0] word);
    logic feedback;

    for (int i = 31; i >= 0; i--) begin
      feedback = word[i] ^ crc[31];
      crc = {crc[30:0], 1'b0};
      if (feedback) crc = crc ^ 32'h04C1_1DB7;
    end
    return crc;
  endfunction

  function automatic logic [31:0] crc32(logic [31:0] words[$], int count);
    logic [31:0] crc;

    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < count; i++) crc = crc32_update(crc, words[i]);
    return ~crc;
  endfunction

  function automatic int class_length(logic [31:0] value);
    return 8 * (int'(value[3:0]) + 1);
  endfunction

  function automatic int class_lookback(logic [31:0] value);
    int lookback;

    lookback = int'(value[25:16] & 10'((1 << LOOKBACK_BITS) - 1));
    if (lookback > LOOKBACK_LIMIT) lookback = LOOKBACK_LIMIT;
    return 8 * lookback;
  endfunction

  function automatic bit is_stale(longint cycle, longint start);
    return 8 * cycle - start > STALE_SAMPLES;
  endfunction

  // First cycle in which word k of partition channel q can be overwritten
  function automatic longint overwrite_cycle(longint start, int channel_in_part);
    longint word;

    word = start >>> 4;
    return 2 * word + 4 + ((word + channel_in_part) & 1) + RING_CYCLES;
  endfunction

  function automatic logic [31:0] header0(logic [1:0] cls, bit sequence_error, bit zs, bit loss,
                                          bit overrun, logic [7:0] mask, int length);
    return {MARKER, cls, 2'b00, sequence_error, zs, loss, overrun, mask, 12'(length)};
  endfunction

  function automatic logic [31:0] header1(logic [15:0] tag, longint start);
    logic [47:0] start48;

    start48 = 48'(start);
    return {tag, start48[47:32]};
  endfunction

  function automatic logic [31:0] header2(longint start);
    logic [47:0] start48;

    start48 = 48'(start);
    return start48[31:0];
  endfunction

  // Samples each channel as the bench drove it, by time-base cycle
  class rsd_history;
    bit [95:0] words[CHANNELS][$];

    function void clear();
      for (int k = 0; k < CHANNELS; k++) words[k].delete();
    endfunction

    function int cycles();
      return words[0].size();
    endfunction

    function void push(int channel, bit [95:0] word);
      words[channel].push_back(word);
    endfunction

    function bit has(longint first, int count);
      return first >= 0 && first + count <= 8 * longint'(cycles());
    endfunction

    function logic [11:0] sample(int channel, longint number);
      bit [95:0] word;
      int cycle;
      int position;

      cycle = number >>> 3;
      position = number & 7;
      word = words[channel][cycle];
      return word[12 * position +: 12];
    endfunction
  endclass

  // Register state as software wrote it, and the event it implies
  class rsd_model;
    logic [31:0] ctrl;
    logic [31:0] class_reg[4];
    logic [11:0] pedestal[CHANNELS][8];
    logic [9:0]  gain[CHANNELS][8];
    logic [11:0] offset[CHANNELS];
    logic [11:0] threshold[CHANNELS];

    function new();
      reset();
    endfunction

    function void reset();
      ctrl = CTRL_RESET;
      for (int c = 0; c < 4; c++) class_reg[c] = CLASS_RESET;
      for (int k = 0; k < CHANNELS; k++) begin
        for (int p = 0; p < 8; p++) begin
          pedestal[k][p] = '0;
          gain[k][p] = 10'(GAIN_RESET);
        end
        offset[k] = '0;
        threshold[k] = '0;
      end
    endfunction

    function void write_trim(int channel, int index, logic [31:0] value);
      if (index < 8) pedestal[channel][index] = value[11:0];
      else if (index < 16) gain[channel][index - 8] = value[9:0];
      else if (index == 16) offset[channel] = value[11:0];
      else threshold[channel] = value[11:0];
    endfunction

    function logic [31:0] read_trim(int channel, int index);
      if (index < 8) return 32'(pedestal[channel][index]);
      if (index < 16) return 32'(gain[channel][index - 8]);
      if (index == 16) return 32'(offset[channel]);
      return 32'(threshold[channel]);
    endfunction

    // Trimmed window of one channel, packed into 3L/8 words; returns whether it is kept
    function bit channel_words(rsd_history history, int channel, longint start, int length,
                               bit zs, ref logic [31:0] words[$]);
      logic [11:0] trimmed;
      bit over;
      int phase;
      int bit_index;

      over = 0;
      for (int w = 0; w < 3 * length / 8; w++) words.push_back('0);
      for (int i = 0; i < length; i++) begin
        phase = (start + i) & 7;
        trimmed = trim_sample(history.sample(channel, start + i), pedestal[channel][phase],
                              gain[channel][phase], offset[channel]);
        if (trimmed > threshold[channel]) over = 1;
        for (int b = 0; b < 12; b++) begin
          bit_index = 12 * i + b;
          words[words.size() - 3 * length / 8 + bit_index / 32][bit_index % 32] = trimmed[b];
        end
      end
      if (zs && !over) begin
        for (int w = 0; w < 3 * length / 8; w++) void'(words.pop_back());
        return 0;
      end
      return 1;
    endfunction

    function void predict(rsd_history history, longint start, int length, bit zs,
                          output logic [7:0] mask, ref logic [31:0] payload[$]);
      mask = '0;
      payload.delete();
      for (int k = 0; k < CHANNELS; k++) begin
        mask[k] = channel_words(history, k, start, length, zs, payload);
      end
    endfunction
  endclass

  // Memory self-test
  localparam int PARTITIONS = 4;
  localparam int MBIST_MEMORIES = 7;
  localparam int MBIST_ELEMENTS = 15;
  localparam int MBIST_STEPS = 1 << MBIST_STEP_BITS;
  localparam int MBIST_ACCESS_CYCLES = 32 * MBIST_STEPS;
  localparam int BUFFER_WORDS = 512;
  localparam int MBIST_FIRST_FUNCTIONAL = 13;

  localparam logic [31:0] MBIST_BUSY = 32'h1;
  localparam logic [31:0] MBIST_DONE = 32'h2;
  localparam logic [31:0] MBIST_REFUSED = 32'h4;
  localparam logic [31:0] MBIST_STATUS_MASK = 32'h3FF;

  localparam logic [63:0] SOLID_ZERO = 64'h0;
  localparam logic [63:0] ALTERNATING_ZERO = 64'h5555_5555_5555_5555;
  localparam logic [63:0] MASK_M = 64'h5555_5555_5555_5555;

  // MBIST_CTRL, MBIST_STATUS and MBIST_FAIL of a partition (index 0 to 2)
  function automatic logic [15:0] mbist_address(int part, int index);
    return ADDR_TRIM + 16'(16'h100 * part + 16'h48 + 4 * index);
  endfunction

  function automatic logic [31:0] mbist_fail_word(int memory, int element, int address);
    return {16'h0, 3'(memory), 4'(element), 9'(address)};
  endfunction

  function automatic int mbist_operations(int element);
    case (element)
      0, 5, 7, 12: return 1;
      6, 13, 14: return 4;
      default: return 2;
    endcase
  endfunction

  function automatic bit mbist_down(int element, logic [7:0] release_revision);
    return element == 3 || element == 4 || element == 10 || element == 11 || (element == 14 && release_revision != REVISION_1_2);
  endfunction

  // Every word after a whole test: the alternating "0", or the "1" of release 1.2's last element
  function automatic logic [63:0] mbist_fill();
    return (revision == REVISION_1_2) ? ~ALTERNATING_ZERO : ALTERNATING_ZERO;
  endfunction

  // Cycles of accesses before the first operation of an element
  function automatic int mbist_element_start(int element);
    /* verilator no_inline_task */
    int cycles;

    cycles = 0;
    for (int e = 0; e < element; e++) cycles += MBIST_STEPS * mbist_operations(e);
    return cycles;
  endfunction

  // Operation index of an element: a write of data through mask, or a read that expects data
  function automatic void mbist_operation(int element, int index, logic [7:0] release_revision, output bit write, output logic [63:0] data,
                                          output logic [63:0] mask);
    logic [63:0] zero;

    zero = (element >= 7 && (element != 13 || release_revision != REVISION_1_2)) ? ALTERNATING_ZERO : SOLID_ZERO;
    mask = '1;
    write = 0;
    data = zero;
    case (element)
      0, 7: write = 1;
      1, 3, 8, 10: begin
        write = index == 1;
        data = (index == 0) ? zero : ~zero;
      end
      2, 4, 9, 11: begin
        write = index == 1;
        data = (index == 0) ? ~zero : zero;
      end
      5, 12: write = 0;
      6: begin
        write = index == 0 || index == 2;
        data = (index == 1) ? MASK_M : '1;
        if (index == 0) mask = MASK_M;
        if (index == 2) mask = ~MASK_M;
      end
      default: begin
        if (release_revision == REVISION_1_2) begin
          write = index == 0 || index == 2;
          data = (index < 2) ? zero : ~zero;
        end else begin
          write = index == 2;
          data = ((index < 2) == (element == 13)) ? zero : ~zero;
        end
      end
    endcase
  endfunction

  // Address of a memory at a step, or -1 on the steps that leave it idle. The event buffer has
  // 512 words, so with the derivative's 1,024 steps it takes only the even ones.
  function automatic int mbist_memory_address(int memory, int step);
    if (memory == EVENT_BUFFER) begin
      if (step % (MBIST_STEPS / BUFFER_WORDS) != 0) return -1;
      return step / (MBIST_STEPS / BUFFER_WORDS);
    end
    if ((step & 1) != memory / 3) return -1;
    return step >> 1;
  endfunction

  // Step at which an upward element reaches an address of a memory
  function automatic int mbist_step(int memory, int address);
    if (memory == EVENT_BUFFER) return address * (MBIST_STEPS / BUFFER_WORDS);
    return 2 * address + memory / 3;
  endfunction

  // The whole test on one memory that holds fill in every word, with the fault as the SRAM
  // model applies it from access cycle active_from on. Returns whether a read fails, and the
  // element, address and access cycle of the first one. During a functional read the pin data
  // register holds a word that only A_WEN stuck at 1 brings to the array: a sample on a ring
  // SRAM, and on the event buffer the last word loaded, which starts as held.
  function automatic bit mbist_first_fail(logic [7:0] release_revision, int memory, sram_fault_t fault_now, logic [63:0] fill,
                                          output int element, output int address, output int cycle,
                                          input int active_from = 0, input logic [63:0] held = 'x);
    /* verilator no_inline_task */
    logic [63:0] content[BUFFER_WORDS];
    logic [63:0] read_data;
    logic [63:0] data;
    logic [63:0] expected;
    logic [63:0] mask;
    logic [63:0] word;
    bit write;
    bit enable;
    bit wants_write;
    bit wants_read;
    sram_fault_t acting;
    int step;
    int at;
    int base;

    for (int w = 0; w < BUFFER_WORDS; w++) content[w] = fill;
    read_data = fill;
    element = 0;
    address = 0;
    cycle = 0;
    for (int e = 0; e < MBIST_ELEMENTS; e++) begin
      base = mbist_element_start(e);
      for (int n = 0; n < MBIST_STEPS; n++) begin
        step = mbist_down(e, release_revision) ? MBIST_STEPS - 1 - n : n;
        at = mbist_memory_address(memory, step);
        if (at < 0) continue;
        for (int i = 0; i < mbist_operations(e); i++) begin
          mbist_operation(e, i, release_revision, write, data, mask);
          acting = (base + n * mbist_operations(e) + i >= active_from) ? fault_now : '{FAULT_NONE, 0, 0, 0, 1'b0};
          expected = data;
          enable = 1;
          wants_write = write;
          wants_read = !write;
          if (e >= MBIST_FIRST_FUNCTIONAL) begin
            if (write) held = data;
            else data = (memory == EVENT_BUFFER) ? held : 'x;
          end

          // Pin faults act on the functional port only
          if (e >= MBIST_FIRST_FUNCTIONAL && acting.kind == FAULT_PIN) begin
            case (acting.pin)
              PIN_DIN: data[acting.bit_index] = acting.value;
              PIN_DIN_SHORT: begin
                data[acting.bit_index] = data[acting.bit_index] & data[acting.bit_index + 1];
                data[acting.bit_index + 1] = data[acting.bit_index];
              end
              PIN_BM: mask[acting.bit_index] = acting.value;
              PIN_ADDR: at[acting.bit_index] = acting.value;
              PIN_MEN: enable = acting.value;
              PIN_WEN: wants_write = acting.value;
              default: wants_read = acting.value;
            endcase
          end

          if (enable && wants_write) begin
            if (acting.kind == FAULT_MASK && (acting.word < 0 || acting.word == at)) mask[acting.bit_index] = 1'b1;
            word = (content[at] & ~mask) | (data & mask);
            if (acting.kind == FAULT_NO_FALL && (acting.word < 0 || acting.word == at) && content[at][acting.bit_index]) begin
              word[acting.bit_index] = 1'b1;
            end
            if (acting.kind == FAULT_STUCK && (acting.word < 0 || acting.word == at)) word[acting.bit_index] = acting.value;
            content[at] = word;
            if (wants_read) read_data = word;
          end else if (enable && wants_read) begin
            read_data = content[at];
            if (acting.kind == FAULT_STUCK && (acting.word < 0 || acting.word == at)) read_data[acting.bit_index] = acting.value;
          end

          if (!write && read_data !== expected) begin
            element = e;
            address = mbist_memory_address(memory, step);
            cycle = base + n * mbist_operations(e) + i;
            return 1;
          end
        end
      end
    end
    return 0;
  endfunction

  // Self-test registers of one partition as the specification defines them, and the bounds that
  // the bench has on the test that runs
  class rsd_mbist_state;
    bit          busy = 0;
    bit          done = 0;
    bit          refused = 0;
    bit [6:0]    fails = '0;
    logic [31:0] fail_word = '0;

    // Expected outcome of the test now running: the first failing read of each memory and of
    // the partition, in access cycles from the start. A fault whose outcome depends on the word
    // that the pin data register holds has an early and a late outcome, and either is right.
    int          fail_cycle[MBIST_MEMORIES];
    int          fail_late[MBIST_MEMORIES];
    int          first_cycle = -1;
    int          first_late = -1;
    bit [6:0]    will_fail = '0;
    logic [31:0] will_fail_word = '0;
    logic [31:0] late_fail_word = '0;
    int          unsure_memories = 0;

    // The START write's setup and pready edges, and the cycles that the end lies between
    bit          testing = 0;
    int          setup = 0;
    int          ready = 0;
    int          end_lo = 0;
    int          end_hi = 0;
    bit          seen_done = 0;

    function logic [31:0] status();
      return {22'h0, fails, refused, done, busy};
    endfunction

    function void reset();
      busy = 0;
      done = 0;
      refused = 0;
      fails = '0;
      fail_word = '0;
      will_fail = '0;
      first_cycle = -1;
      testing = 0;
    endfunction

    // A start accepted between the edges start_setup and start_ready, with the faults that the
    // memories hold and their content
    function void accept(sram_fault_t memory_faults[MBIST_MEMORIES], logic [63:0] fill[MBIST_MEMORIES], int start_setup,
                         int start_ready);
      busy = 1;
      done = 0;
      refused = 0;
      fails = '0;
      fail_word = '0;
      will_fail = '0;
      will_fail_word = '0;
      late_fail_word = '0;
      first_cycle = -1;
      testing = 1;
      setup = start_setup;
      ready = start_ready;
      end_lo = start_setup;
      end_hi = 1 << 30;
      seen_done = 0;
      first_late = -1;
      unsure_memories = 0;
      for (int m = 0; m < MBIST_MEMORIES; m++) begin
        fail_cycle[m] = -1;
        fail_late[m] = -1;
        if (memory_faults[m].kind == FAULT_NONE) continue;
        add_fault(m, memory_faults[m], fill[m], 0);
      end
    endfunction

    // A fault that the bench switches on during the test, no earlier than access cycle from. The
    // pin data register holds either an unknown word or the "0" of element 14 at the start.
    function void add_fault(int memory, sram_fault_t late, logic [63:0] fill, int from);
      int element[2];
      int address[2];
      int cycle[2];
      bit found[2];

      found[0] = mbist_first_fail(revision, memory, late, fill, element[0], address[0], cycle[0], from);
      found[1] = mbist_first_fail(revision, memory, late, fill, element[1], address[1], cycle[1], from, ALTERNATING_ZERO);
      if (found[0] != found[1]) begin
        unsure_memories++;
        return;
      end
      if (!found[0]) return;
      will_fail[memory] = 1;

      // Memories are visited in rising order, so the lowest wins a tie
      if (fail_cycle[memory] < 0 || cycle[0] < fail_cycle[memory]) fail_cycle[memory] = cycle[0];
      if (fail_late[memory] < 0 || cycle[1] < fail_late[memory]) fail_late[memory] = cycle[1];
      if (first_cycle < 0 || cycle[0] < first_cycle) begin
        first_cycle = cycle[0];
        will_fail_word = mbist_fail_word(memory, element[0], address[0]);
      end
      if (first_late < 0 || cycle[1] < first_late) begin
        first_late = cycle[1];
        late_fail_word = mbist_fail_word(memory, element[1], address[1]);
      end
    endfunction

    function void refuse();
      if (!busy) refused = 1;
    endfunction

    // After the test, MBIST_FAIL holds one of the two outcomes, and a read decides which
    function void finish(logic [31:0] seen_fail_word);
      busy = 0;
      done = 1;
      fails = will_fail;
      fail_word = (seen_fail_word === late_fail_word) ? late_fail_word : will_fail_word;
      testing = 0;
    endfunction

    // Judges a read of MBIST_STATUS (index 1) or MBIST_FAIL (index 2) taken between the edges
    // read_setup and read_ready, and returns what is wrong with it. A running test had then run
    // between early and late access cycles. A read that fails in access cycle c shows in the
    // registers within slack cycles, the margin that the bound on DONE leaves. BUSY and DONE are
    // judged against the decode of the start, which lies between its setup and pready edges.
    function string judge(int index, logic [31:0] data, int read_setup, int read_ready, int slack);
      logic [31:0] expected;
      int early;
      int late;
      bit must;
      bit may;

      if (!testing) begin
        expected = (index == 1) ? status() : fail_word;
        if (data !== expected) return $sformatf("reads %h with no test running, expected %h", data, expected);
        return "";
      end

      early = read_setup - ready;
      late = read_ready - setup;
      if (index == 2) begin
        must = will_fail != 0 && (early > first_late + slack || seen_done);
        may = will_fail != 0 && late >= first_cycle;
        if (!(must ? (data === will_fail_word || data === late_fail_word)
                   : may ? (data === will_fail_word || data === late_fail_word || data === 32'h0) : data === 32'h0)) begin
          return $sformatf("reads %h in access cycles %0d to %0d of the test, expected %h from cycle %0d on and 0 before%s", data,
                           early, late, will_fail_word, first_cycle,
                           late_fail_word === will_fail_word ? "" : $sformatf(", or %h from cycle %0d", late_fail_word, first_late));
        end
        return "";
      end

      if ((data & ~MBIST_STATUS_MASK) != 0 || $isunknown(data)) return $sformatf("reads %h", data);
      if (data[0] === data[1]) return $sformatf("reads %h: BUSY and DONE are both %b", data, data[0]);
      if (late <= MBIST_BUSY_CYCLES && data[0] !== 1'b1) begin
        return $sformatf("reads %h at most %0d cycles after the start was decoded, BUSY lasts %0d cycles", data, late,
                         MBIST_BUSY_CYCLES);
      end
      if (early > MBIST_BUSY_CYCLES && data[1] !== 1'b1) begin
        return $sformatf("reads %h at least %0d cycles after the start was decoded, DONE is due from cycle %0d", data, early,
                         MBIST_BUSY_CYCLES + 1);
      end
      if (seen_done && data[0] === 1'b1) return $sformatf("reads %h, BUSY after DONE", data);
      if (data[2] !== 1'b0) return $sformatf("reads %h, REFUSED during an accepted test", data);
      for (int m = 0; m < MBIST_MEMORIES; m++) begin
        must = will_fail[m] && (early > fail_late[m] + slack || data[1] === 1'b1);
        may = will_fail[m] && late >= fail_cycle[m];
        if (must && data[3 + m] !== 1'b1) begin
          return $sformatf("reads %h in access cycles %0d to %0d: no fail bit for memory %0d, whose first failing read is in cycle %0d",
                           data, early, late, m, fail_cycle[m]);
        end
        if (!may && data[3 + m] !== 1'b0) begin
          return $sformatf("reads %h in access cycles %0d to %0d: fail bit for memory %0d, %s", data, early, late, m,
                           will_fail[m] ? $sformatf("whose first failing read is in cycle %0d", fail_cycle[m])
                                        : "which holds no fault that the test finds");
        end
      end
      if (data[0] === 1'b1 && read_setup > end_lo) end_lo = read_setup;
      if (data[1] === 1'b1 && !seen_done) begin
        seen_done = 1;
        end_hi = read_ready;
      end
      return "";
    endfunction
  endclass

  // Trigger as the scoreboard follows it, with what its outcome tells about the queue
  localparam int OPEN = 0;
  localparam int SHIPPED = 1;
  localparam int DROPPED = 2;

  class rsd_trigger;
    int          cycle = 0;
    logic [15:0] tag = 0;
    logic [1:0]  cls = 0;
    int          length = 0;
    longint      start = 0;
    bit          zs = 0;
    int          phase = 0;
    int          state = 0;
    int          events_before = 0;
    int          take_lo = 0;
    int          take_hi = 0;
    bit          maybe_full = 0;
    bit          surely_full = 0;
    bit          maybe_stale = 0;
    bit          surely_accepted = 0;
    int          drop_lo = 0;
    int          drop_hi = 0;
    bit          flagged = 0;
    bit          reported = 0;
  endclass

  // Event as it came off the stream
  class rsd_received;
    logic [31:0] words[$];
    int          present = 0;
    int          first_cycle = 0;
    int          crc_cycle = 0;
    bit          loss = 0;
    bit          overrun = 0;
    int          trigger = 0;
  endclass

endpackage

// Reference model of the Bankura-RSD event stream
package rsd_model_pkg;

  localparam int CHANNELS = 8;
  localparam int QUEUE_DEPTH = 16;
  localparam int IN_FLIGHT_LIMIT = 16;
  localparam int STALE_SAMPLES = 3840;
  localparam int RING_CYCLES = 512;
  localparam int LOOKBACK_LIMIT = 448;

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

  localparam logic [31:0] ID_VALUE = 32'h5253_4401;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0001;
  localparam logic [31:0] CTRL_MASK = 32'h0000_0003;
  localparam logic [31:0] CLASS_RESET = 32'h0020_0007;
  localparam logic [31:0] CLASS_MASK = 32'h01FF_000F;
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

    lookback = value[24:16];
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

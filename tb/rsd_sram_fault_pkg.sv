// Fault settings of the SRAM models, written by the testbench
package rsd_sram_fault_pkg;

  localparam int FAULT_PARTITIONS = 4;
  localparam int FAULT_MEMORIES = 7;
  localparam int EVENT_BUFFER = 6;

  // Fault kinds
  localparam int FAULT_NONE = 0;
  localparam int FAULT_STUCK = 1;
  localparam int FAULT_NO_FALL = 2;
  localparam int FAULT_MASK = 3;
  localparam int FAULT_PIN = 4;

  // Functional input nets that FAULT_PIN can hold; the BIST port has its own
  localparam int PIN_DIN = 0;
  localparam int PIN_BM = 1;
  localparam int PIN_ADDR = 2;
  localparam int PIN_MEN = 3;
  localparam int PIN_WEN = 4;
  localparam int PIN_REN = 5;
  localparam int PIN_DIN_SHORT = 6;

  // A stuck, no-fall or mask fault acts on one bit of one word (word -1: every word); a pin
  // fault holds bit bit_index of the net, or the net itself for an enable, at value. A short
  // joins A_DIN bits bit_index and bit_index + 1 as a wired AND.
  typedef struct {
    int kind;
    int pin;
    int word;
    int bit_index;
    bit value;
  } sram_fault_t;

  sram_fault_t faults[FAULT_PARTITIONS][FAULT_MEMORIES] = '{default: '{default: '{FAULT_NONE, 0, 0, 0, 1'b0}}};

  // High while rst_n is low and for a few cycles after, when the idle rule does not hold
  bit reset_guard = 1'b1;

  // What the models found: instances per memory, instances that could not place themselves,
  // and breaches of the idle rule around a change of A_BIST_EN
  int placed[FAULT_PARTITIONS][FAULT_MEMORIES] = '{default: '{default: 0}};
  int unplaced = 0;
  int idle_violations = 0;

  // Accesses of each memory in which a pin fault changed what the macro saw, since the bench
  // last cleared them
  int pin_effects[FAULT_PARTITIONS][FAULT_MEMORIES] = '{default: '{default: 0}};

  function automatic void clear_faults();
    for (int p = 0; p < FAULT_PARTITIONS; p++) begin
      for (int m = 0; m < FAULT_MEMORIES; m++) faults[p][m] = '{FAULT_NONE, 0, 0, 0, 1'b0};
    end
  endfunction

  function automatic void clear_pin_effects();
    for (int p = 0; p < FAULT_PARTITIONS; p++) begin
      for (int m = 0; m < FAULT_MEMORIES; m++) pin_effects[p][m] = 0;
    end
  endfunction

  function automatic sram_fault_t fault(int kind, int word, int bit_index, bit value, int pin = 0);
    return '{kind, pin, word, bit_index, value};
  endfunction

  // Index just past the first occurrence of key in text, or -1
  function automatic int index_after(string text, string key);
    for (int i = 0; i + key.len() <= text.len(); i++) begin
      if (text.substr(i, i + key.len() - 1) == key) return i + key.len();
    end
    return -1;
  endfunction

  function automatic int digit_at(string text, int position);
    if (position < 0 || position >= text.len()) return -1;
    if (text[position] < 8'h30 || text[position] > 8'h39) return -1;
    return int'(text[position]) - 48;
  endfunction

  // Partition and memory number of an SRAM model from its hierarchical name. The partition
  // instance and the ring wrapper keep their names in a netlist, where they may be flattened
  // into one escaped name with a prefix (u_u_bank0_sram2.u_macro), so we match on parts of them.
  // A 512x64 macro is a ring SRAM of the deep ring where its name says so, and the event buffer
  // otherwise.
  function automatic void place(string path, bit may_be_buffer, output int part, output int memory);
    int bank;
    int slice;
    int at;

    part = digit_at(path, index_after(path, "u_part"));
    memory = -1;
    at = index_after(path, "bank");
    bank = digit_at(path, at);
    slice = (at < 0) ? -1 : digit_at(path, at + 6);
    if (bank >= 0 && bank < 2 && slice >= 0 && slice < 3 && path.substr(at + 1, at + 5) == "_sram") memory = 3 * bank + slice;
    else if (may_be_buffer) memory = EVENT_BUFFER;
    if (part < 0 || part >= FAULT_PARTITIONS || memory < 0) begin
      part = -1;
      memory = -1;
      unplaced++;
    end else begin
      placed[part][memory]++;
    end
  endfunction

endpackage

diff --git a/tb/rsd_model_pkg.sv b/tb/rsd_model_pkg.sv
index 7ba3f54..032e785 100644
--- a/tb/rsd_model_pkg.sv
+++ b/tb/rsd_model_pkg.sv
@@ -21,7 +21,16 @@ package rsd_model_pkg;
   localparam logic [15:0] ADDR_CLASS = 16'h0120;
   localparam logic [15:0] ADDR_TRIM = 16'h1000;
 
-  localparam logic [31:0] ID_VALUE = 32'h5253_4401;
+  // ID revision of the release under test, which the bench sets from +release: release 1.3
+  // (ECO 1) changed the self-test's functional elements
+  localparam logic [7:0] REVISION_1_2 = 8'h01;
+  localparam logic [7:0] REVISION_1_3 = 8'h02;
+  logic [7:0] revision = REVISION_1_3;
+
+  function automatic logic [31:0] id_value();
+    return {24'h52_5344, revision};
+  endfunction
+
   localparam logic [31:0] CTRL_RESET = 32'h0000_0001;
   localparam logic [31:0] CTRL_MASK = 32'h0000_0003;
   localparam logic [31:0] CLASS_RESET = 32'h0020_0007;
@@ -271,8 +280,13 @@ package rsd_model_pkg;
     endcase
   endfunction
 
-  function automatic bit mbist_down(int element);
-    return element == 3 || element == 4 || element == 10 || element == 11;
+  function automatic bit mbist_down(int element, logic [7:0] release_revision);
+    return element == 3 || element == 4 || element == 10 || element == 11 || (element == 14 && release_revision != REVISION_1_2);
+  endfunction
+
+  // Every word after a whole test: the alternating "0", or the "1" of release 1.2's last element
+  function automatic logic [63:0] mbist_fill();
+    return (revision == REVISION_1_2) ? ~ALTERNATING_ZERO : ALTERNATING_ZERO;
   endfunction
 
   // Cycles of accesses before the first operation of an element
@@ -286,11 +300,11 @@ package rsd_model_pkg;
   endfunction
 
   // Operation index of an element: a write of data through mask, or a read that expects data
-  function automatic void mbist_operation(int element, int index, output bit write, output logic [63:0] data,
+  function automatic void mbist_operation(int element, int index, logic [7:0] release_revision, output bit write, output logic [63:0] data,
                                           output logic [63:0] mask);
     logic [63:0] zero;
 
-    zero = ((element >= 7 && element <= 12) || element == 14) ? ALTERNATING_ZERO : SOLID_ZERO;
+    zero = (element >= 7 && (element != 13 || release_revision != REVISION_1_2)) ? ALTERNATING_ZERO : SOLID_ZERO;
     mask = '1;
     write = 0;
     data = zero;
@@ -312,8 +326,13 @@ package rsd_model_pkg;
         if (index == 2) mask = ~MASK_M;
       end
       default: begin
-        write = index == 0 || index == 2;
-        data = (index < 2) ? zero : ~zero;
+        if (release_revision == REVISION_1_2) begin
+          write = index == 0 || index == 2;
+          data = (index < 2) ? zero : ~zero;
+        end else begin
+          write = index == 2;
+          data = ((index < 2) == (element == 13)) ? zero : ~zero;
+        end
       end
     endcase
   endfunction
@@ -327,9 +346,12 @@ package rsd_model_pkg;
 
   // The whole test on one memory that holds fill in every word, with the fault as the SRAM
   // model applies it from access cycle active_from on. Returns whether a read fails, and the
-  // element, address and access cycle of the first one.
-  function automatic bit mbist_first_fail(int memory, sram_fault_t fault_now, logic [63:0] fill, output int element,
-                                          output int address, output int cycle, input int active_from = 0);
+  // element, address and access cycle of the first one. During a functional read the pin data
+  // register holds a word that only A_WEN stuck at 1 brings to the array: a sample on a ring
+  // SRAM, and on the event buffer the last word loaded, which starts as held.
+  function automatic bit mbist_first_fail(logic [7:0] release_revision, int memory, sram_fault_t fault_now, logic [63:0] fill,
+                                          output int element, output int address, output int cycle,
+                                          input int active_from = 0, input logic [63:0] held = 'x);
     /* verilator no_inline_task */
     logic [63:0] content[512];
     logic [63:0] read_data;
@@ -354,21 +376,29 @@ package rsd_model_pkg;
     for (int e = 0; e < MBIST_ELEMENTS; e++) begin
       base = mbist_element_start(e);
       for (int n = 0; n < MBIST_STEPS; n++) begin
-        step = mbist_down(e) ? MBIST_STEPS - 1 - n : n;
+        step = mbist_down(e, release_revision) ? MBIST_STEPS - 1 - n : n;
         at = mbist_memory_address(memory, step);
         if (at < 0) continue;
         for (int i = 0; i < mbist_operations(e); i++) begin
-          mbist_operation(e, i, write, data, mask);
+          mbist_operation(e, i, release_revision, write, data, mask);
           acting = (base + n * mbist_operations(e) + i >= active_from) ? fault_now : '{FAULT_NONE, 0, 0, 0, 1'b0};
           expected = data;
           enable = 1;
           wants_write = write;
           wants_read = !write;
+          if (e >= MBIST_FIRST_FUNCTIONAL) begin
+            if (write) held = data;
+            else data = (memory == EVENT_BUFFER) ? held : 'x;
+          end
 
           // Pin faults act on the functional port only
           if (e >= MBIST_FIRST_FUNCTIONAL && acting.kind == FAULT_PIN) begin
             case (acting.pin)
               PIN_DIN: data[acting.bit_index] = acting.value;
+              PIN_DIN_SHORT: begin
+                data[acting.bit_index] = data[acting.bit_index] & data[acting.bit_index + 1];
+                data[acting.bit_index + 1] = data[acting.bit_index];
+              end
               PIN_BM: mask[acting.bit_index] = acting.value;
               PIN_ADDR: at[acting.bit_index] = acting.value;
               PIN_MEN: enable = acting.value;
@@ -413,11 +443,16 @@ package rsd_model_pkg;
     logic [31:0] fail_word = '0;
 
     // Expected outcome of the test now running: the first failing read of each memory and of
-    // the partition, in access cycles from the start
+    // the partition, in access cycles from the start. A fault whose outcome depends on the word
+    // that the pin data register holds has an early and a late outcome, and either is right.
     int          fail_cycle[MBIST_MEMORIES];
+    int          fail_late[MBIST_MEMORIES];
     int          first_cycle = -1;
+    int          first_late = -1;
     bit [6:0]    will_fail = '0;
     logic [31:0] will_fail_word = '0;
+    logic [31:0] late_fail_word = '0;
+    int          unsure_memories = 0;
 
     // The START write's setup and pready edges, and the cycles that the end lies between
     bit          testing = 0;
@@ -446,16 +481,14 @@ package rsd_model_pkg;
     // memories hold and their content
     function void accept(sram_fault_t memory_faults[MBIST_MEMORIES], logic [63:0] fill[MBIST_MEMORIES], int start_setup,
                          int start_ready);
-      int element;
-      int address;
-      int cycle;
-
       busy = 1;
       done = 0;
       refused = 0;
       fails = '0;
       fail_word = '0;
       will_fail = '0;
+      will_fail_word = '0;
+      late_fail_word = '0;
       first_cycle = -1;
       testing = 1;
       setup = start_setup;
@@ -463,32 +496,43 @@ package rsd_model_pkg;
       end_lo = start_setup;
       end_hi = 1 << 30;
       seen_done = 0;
+      first_late = -1;
+      unsure_memories = 0;
       for (int m = 0; m < MBIST_MEMORIES; m++) begin
         fail_cycle[m] = -1;
+        fail_late[m] = -1;
         if (memory_faults[m].kind == FAULT_NONE) continue;
-        if (!mbist_first_fail(m, memory_faults[m], fill[m], element, address, cycle)) continue;
-        will_fail[m] = 1;
-        fail_cycle[m] = cycle;
-        // Memories are visited in rising order, so the lowest wins a tie
-        if (first_cycle < 0 || cycle < first_cycle) begin
-          first_cycle = cycle;
-          will_fail_word = mbist_fail_word(m, element, address);
-        end
+        add_fault(m, memory_faults[m], fill[m], 0);
       end
     endfunction
 
-    // A fault that the bench switches on during the test, no earlier than access cycle from
+    // A fault that the bench switches on during the test, no earlier than access cycle from. The
+    // pin data register holds either an unknown word or the "0" of element 14 at the start.
     function void add_fault(int memory, sram_fault_t late, logic [63:0] fill, int from);
-      int element;
-      int address;
-      int cycle;
-
-      if (!mbist_first_fail(memory, late, fill, element, address, cycle, from)) return;
+      int element[2];
+      int address[2];
+      int cycle[2];
+      bit found[2];
+
+      found[0] = mbist_first_fail(revision, memory, late, fill, element[0], address[0], cycle[0], from);
+      found[1] = mbist_first_fail(revision, memory, late, fill, element[1], address[1], cycle[1], from, ALTERNATING_ZERO);
+      if (found[0] != found[1]) begin
+        unsure_memories++;
+        return;
+      end
+      if (!found[0]) return;
       will_fail[memory] = 1;
-      if (fail_cycle[memory] < 0 || cycle < fail_cycle[memory]) fail_cycle[memory] = cycle;
-      if (first_cycle < 0 || cycle < first_cycle) begin
-        first_cycle = cycle;
-        will_fail_word = mbist_fail_word(memory, element, address);
+
+      // Memories are visited in rising order, so the lowest wins a tie
+      if (fail_cycle[memory] < 0 || cycle[0] < fail_cycle[memory]) fail_cycle[memory] = cycle[0];
+      if (fail_late[memory] < 0 || cycle[1] < fail_late[memory]) fail_late[memory] = cycle[1];
+      if (first_cycle < 0 || cycle[0] < first_cycle) begin
+        first_cycle = cycle[0];
+        will_fail_word = mbist_fail_word(memory, element[0], address[0]);
+      end
+      if (first_late < 0 || cycle[1] < first_late) begin
+        first_late = cycle[1];
+        late_fail_word = mbist_fail_word(memory, element[1], address[1]);
       end
     endfunction
 
@@ -496,11 +540,12 @@ package rsd_model_pkg;
       if (!busy) refused = 1;
     endfunction
 
-    function void finish();
+    // After the test, MBIST_FAIL holds one of the two outcomes, and a read decides which
+    function void finish(logic [31:0] seen_fail_word);
       busy = 0;
       done = 1;
       fails = will_fail;
-      fail_word = will_fail_word;
+      fail_word = (seen_fail_word === late_fail_word) ? late_fail_word : will_fail_word;
       testing = 0;
     endfunction
 
@@ -524,11 +569,13 @@ package rsd_model_pkg;
       early = read_setup - ready;
       late = read_ready - setup;
       if (index == 2) begin
-        must = will_fail != 0 && (early > first_cycle + slack || seen_done);
+        must = will_fail != 0 && (early > first_late + slack || seen_done);
         may = will_fail != 0 && late >= first_cycle;
-        if (!(must ? data === will_fail_word : may ? (data === will_fail_word || data === 32'h0) : data === 32'h0)) begin
-          return $sformatf("reads %h in access cycles %0d to %0d of the test, expected %h from cycle %0d on and 0 before", data,
-                           early, late, will_fail_word, first_cycle);
+        if (!(must ? (data === will_fail_word || data === late_fail_word)
+                   : may ? (data === will_fail_word || data === late_fail_word || data === 32'h0) : data === 32'h0)) begin
+          return $sformatf("reads %h in access cycles %0d to %0d of the test, expected %h from cycle %0d on and 0 before%s", data,
+                           early, late, will_fail_word, first_cycle,
+                           late_fail_word === will_fail_word ? "" : $sformatf(", or %h from cycle %0d", late_fail_word, first_late));
         end
         return "";
       end
@@ -546,7 +593,7 @@ package rsd_model_pkg;
       if (seen_done && data[0] === 1'b1) return $sformatf("reads %h, BUSY after DONE", data);
       if (data[2] !== 1'b0) return $sformatf("reads %h, REFUSED during an accepted test", data);
       for (int m = 0; m < MBIST_MEMORIES; m++) begin
-        must = will_fail[m] && (early > fail_cycle[m] + slack || data[1] === 1'b1);
+        must = will_fail[m] && (early > fail_late[m] + slack || data[1] === 1'b1);
         may = will_fail[m] && late >= fail_cycle[m];
         if (must && data[3 + m] !== 1'b1) begin
           return $sformatf("reads %h in access cycles %0d to %0d: no fail bit for memory %0d, whose first failing read is in cycle %0d",
diff --git a/tb/rsd_sram_fault_pkg.sv b/tb/rsd_sram_fault_pkg.sv
index b0dd794..d9ee3f1 100644
--- a/tb/rsd_sram_fault_pkg.sv
+++ b/tb/rsd_sram_fault_pkg.sv
@@ -19,9 +19,11 @@ package rsd_sram_fault_pkg;
   localparam int PIN_MEN = 3;
   localparam int PIN_WEN = 4;
   localparam int PIN_REN = 5;
+  localparam int PIN_DIN_SHORT = 6;
 
   // A stuck, no-fall or mask fault acts on one bit of one word (word -1: every word); a pin
-  // fault holds bit bit_index of the net, or the net itself for an enable, at value
+  // fault holds bit bit_index of the net, or the net itself for an enable, at value. A short
+  // joins A_DIN bits bit_index and bit_index + 1 as a wired AND.
   typedef struct {
     int kind;
     int pin;
@@ -41,12 +43,22 @@ package rsd_sram_fault_pkg;
   int unplaced = 0;
   int idle_violations = 0;
 
+  // Accesses of each memory in which a pin fault changed what the macro saw, since the bench
+  // last cleared them
+  int pin_effects[FAULT_PARTITIONS][FAULT_MEMORIES] = '{default: '{default: 0}};
+
   function automatic void clear_faults();
     for (int p = 0; p < FAULT_PARTITIONS; p++) begin
       for (int m = 0; m < FAULT_MEMORIES; m++) faults[p][m] = '{FAULT_NONE, 0, 0, 0, 1'b0};
     end
   endfunction
 
+  function automatic void clear_pin_effects();
+    for (int p = 0; p < FAULT_PARTITIONS; p++) begin
+      for (int m = 0; m < FAULT_MEMORIES; m++) pin_effects[p][m] = 0;
+    end
+  endfunction
+
   function automatic sram_fault_t fault(int kind, int word, int bit_index, bit value, int pin = 0);
     return '{kind, pin, word, bit_index, value};
   endfunction
diff --git a/tb/rsd_sram_models.sv b/tb/rsd_sram_models.sv
index 8d107da..2903196 100644
--- a/tb/rsd_sram_models.sv
+++ b/tb/rsd_sram_models.sv
@@ -77,12 +77,20 @@ module rsd_sram_fault_model #(
       if (active.kind == FAULT_PIN) begin
         case (active.pin)
           PIN_DIN: data[active.bit_index] = active.value;
+          PIN_DIN_SHORT: begin
+            data[active.bit_index] = A_DIN[active.bit_index] & A_DIN[active.bit_index + 1];
+            data[active.bit_index + 1] = data[active.bit_index];
+          end
           PIN_BM: mask[active.bit_index] = active.value;
           PIN_ADDR: address[active.bit_index] = active.value;
           PIN_MEN: enable = active.value;
           PIN_WEN: write = active.value;
           default: read = active.value;
         endcase
+        if (part >= 0 && (A_MEN === 1'b1 || enable === 1'b1)
+            && (enable !== A_MEN || write !== A_WEN || read !== A_REN || address !== A_ADDR || data !== A_DIN || mask !== A_BM)) begin
+          pin_effects[part][number]++;
+        end
       end
     end
 
diff --git a/tb/rsd_tb.sv b/tb/rsd_tb.sv
index 97e881a..e1aece3 100644
--- a/tb/rsd_tb.sv
+++ b/tb/rsd_tb.sv
@@ -36,10 +36,20 @@ module rsd_tb;
     forever #(clk_period / 2.0) clk = ~clk;
   end
 
-  // pclk starts off the clk grid so that the two never share an edge
+  // pclk starts off the clk grid so that the two never share an edge. A test can hold it low
+  // until pclk_hold_until to place the next setup edge at a chosen point of a clk cycle, which
+  // an asynchronous APB clock may do.
+  realtime pclk_hold_until = 0;
+
   initial begin
     #1.3;
-    forever #(pclk_period / 2.0) pclk = ~pclk;
+    forever begin
+      #(pclk_period / 2.0);
+      if (pclk_hold_until > $realtime) #(pclk_hold_until - $realtime);
+      pclk = 1'b1;
+      #(pclk_period / 2.0);
+      pclk = 1'b0;
+    end
   end
 
   // Design
@@ -739,13 +749,76 @@ module rsd_tb;
     test_windows.delete();
     for (int p = 0; p < PARTITIONS; p++) begin
       if (mbist_state[p] != null) mbist_state[p].reset();
+`ifdef RSD_PART_PORTS
+      test_start_ack[p] = -1;
+`endif
     end
     epoch++;
   endfunction
 
+`ifdef RSD_PART_PORTS
+  // Partition ports, for the checks that need the cycle in which a partition acknowledges a
+  // register access or gives up a fragment's last word. Only a run built with RSD_PART_PORTS
+  // has them, because the sign-off bench must not reach inside the design. We take a register
+  // access as decoded in the cycle before its cfg_ack, since cfg_ack comes from a register.
+  localparam int MBIST_BUSY_CYCLES = 16392;
+
+  wire [3:0]  port_ack = {dut.u_part3.cfg_ack, dut.u_part2.cfg_ack, dut.u_part1.cfg_ack, dut.u_part0.cfg_ack};
+  wire [3:0]  port_write = {dut.u_part3.cfg_write, dut.u_part2.cfg_write, dut.u_part1.cfg_write, dut.u_part0.cfg_write};
+
+  function automatic logic [37:0] port_access(int part);
+    case (part)
+      0: return {dut.u_part0.cfg_addr, dut.u_part0.cfg_wdata, dut.u_part0.cfg_rdata};
+      1: return {dut.u_part1.cfg_addr, dut.u_part1.cfg_wdata, dut.u_part1.cfg_rdata};
+      2: return {dut.u_part2.cfg_addr, dut.u_part2.cfg_wdata, dut.u_part2.cfg_rdata};
+      default: return {dut.u_part3.cfg_addr, dut.u_part3.cfg_wdata, dut.u_part3.cfg_rdata};
+    endcase
+  endfunction
+  wire [3:0]  port_last_taken = {dut.u_part3.frag_valid & dut.u_part3.frag_ready & dut.u_part3.frag_last,
+                                 dut.u_part2.frag_valid & dut.u_part2.frag_ready & dut.u_part2.frag_last,
+                                 dut.u_part1.frag_valid & dut.u_part1.frag_ready & dut.u_part1.frag_last,
+                                 dut.u_part0.frag_valid & dut.u_part0.frag_ready & dut.u_part0.frag_last};
+
+  // Acknowledge cycles of the last START write and of the accepted test's START (-1: none), and
+  // the cycle of the last fragment word taken
+  int port_start_ack[PARTITIONS] = '{default: -1};
+  int test_start_ack[PARTITIONS] = '{default: -1};
+  int port_read_ack[PARTITIONS] = '{default: -1};
+  int last_word_taken[PARTITIONS] = '{default: -1};
+  int busy_edge_reads = 0;
+  int done_edge_reads = 0;
+
+  // Every read of MBIST_STATUS must show BUSY up to the 16,392nd cycle after the START was
+  // decoded and DONE from the 16,393rd on
+  function automatic void port_edge();
+    logic [37:0] access;
+    logic [15:0] status;
+    int after;
+
+    for (int p = 0; p < PARTITIONS; p++) begin
+      if (port_last_taken[p] === 1'b1) last_word_taken[p] = now_cycle;
+      if (port_ack[p] !== 1'b1) continue;
+      access = port_access(p);
+      if (port_write[p] === 1'b1 && access[37:32] == 6'd18 && access[16] === 1'b1) port_start_ack[p] = now_cycle;
+      if (port_write[p] !== 1'b0 || access[37:32] != 6'd19) continue;
+      port_read_ack[p] = now_cycle;
+      if (test_start_ack[p] < 0) continue;
+      status = access[15:0];
+      after = now_cycle - test_start_ack[p];
+      if (after == MBIST_BUSY_CYCLES) busy_edge_reads++;
+      if (after == MBIST_BUSY_CYCLES + 1) done_edge_reads++;
+      if (after <= MBIST_BUSY_CYCLES ? status[1:0] !== 2'b01 : status[1:0] !== 2'b10) begin
+        fail($sformatf("MBIST_STATUS of partition %0d reads %h on cfg_rdata %0d cycles after the START was decoded, expected %s",
+                       p, status, after, after <= MBIST_BUSY_CYCLES ? "BUSY up to cycle 16,392" : "DONE from cycle 16,393"));
+      end
+    end
+  endfunction
+`endif
+
   // The SRAM models lift their idle-rule check from the fall of rst_n until a few edges after it
   // rises, since the partition's reset may switch A_BIST_EN in the middle of an access
   int guard_edges = 0;
+  realtime cycle_start_time = 0;
 
   always @(negedge rst_n) reset_guard = 1'b1;
 
@@ -776,6 +849,10 @@ module rsd_tb;
         if (guard_edges >= GUARD_EDGES) reset_guard = 1'b0;
       end
       now_cycle = edge_index - 8;
+      cycle_start_time = $realtime;
+`ifdef RSD_PART_PORTS
+      port_edge();
+`endif
       if (core_reset_acted && $isunknown(evt_valid)) fail("evt_valid is unknown");
       if (now_cycle >= 0) begin
         for (int k = 0; k < CHANNELS; k++) history.push(k, adc_data[k]);
@@ -870,6 +947,27 @@ module rsd_tb;
     if (aborted) fail($sformatf("APB write of %h aborted", address));
   endtask
 
+  // Start of a cycle in simulated time, from the clk edge that began the cycle in progress
+  function automatic realtime cycle_time(int cycle);
+    return cycle_start_time + (cycle - cur_cycle) * clk_period;
+  endfunction
+
+  // An access whose setup edge comes 2 ns into cycle c. The bridge then takes the same number
+  // of cycles every time, so a test can place the access to the cycle.
+  task automatic apb_access_at(input int cycle, input bit write, input logic [15:0] address, input logic [31:0] data,
+                               output logic [31:0] rdata);
+    bit error;
+    bit aborted;
+
+    @(negedge pclk);
+    while (cycle_time(cycle) + 2.0 > $realtime + 1.5 * pclk_period) @(negedge pclk);
+    if (cycle_time(cycle) + 2.0 < $realtime + pclk_period / 2.0) fail($sformatf("bench: an access for cycle %0d comes too late", cycle));
+    pclk_hold_until = cycle_time(cycle) + 2.0;
+    apb_access(write, address, data, rdata, error, aborted, 1);
+    if (aborted || error) fail($sformatf("APB access to %h placed in cycle %0d aborted or in error", address, cycle));
+    if (apb_setup_cycle != cycle) fail($sformatf("bench: the access for cycle %0d was set up in cycle %0d", cycle, apb_setup_cycle));
+  endtask
+
   task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
     bit error;
 
@@ -1056,7 +1154,7 @@ module rsd_tb;
 
     presetn = 1'b1;
     apb_access(0, ADDR_ID, '0, data, error, aborted, 1);
-    if (aborted || error || data !== ID_VALUE || apb_waits != 2) begin
+    if (aborted || error || data !== id_value() || apb_waits != 2) begin
       fail($sformatf("ID in the first pclk cycle after presetn rose: data %h, pslverr %0d, %0d wait states, expected 2", data,
                      error, apb_waits));
     end
@@ -1086,7 +1184,7 @@ module rsd_tb;
         end else begin
           presetn = 1'b1;
           repeat (2) @(negedge pclk);
-          check_read(ADDR_ID, ID_VALUE, "ID");
+          check_read(ADDR_ID, id_value(), "ID");
         end
       end
       begin
@@ -1374,7 +1472,7 @@ module rsd_tb;
     start_up();
 
     // Reset values
-    check_read(ADDR_ID, ID_VALUE, "ID");
+    check_read(ADDR_ID, id_value(), "ID");
     check_read(ADDR_BRIDGE, 32'h1, "BRIDGE");
     check_read(ADDR_CTRL, CTRL_RESET, "CTRL");
     check_read(ADDR_STATUS, 32'h0, "STATUS");
@@ -1397,7 +1495,7 @@ module rsd_tb;
     if (error) fail("pslverr on a write to BRIDGE");
     apb_write(ADDR_STATUS, 32'hFFFF_FFFF, error);
     if (error) fail("pslverr on a write to STATUS");
-    check_read(ADDR_ID, ID_VALUE, "ID after a write");
+    check_read(ADDR_ID, id_value(), "ID after a write");
     check_read(ADDR_BRIDGE, 32'h1, "BRIDGE after a write");
     check_read(ADDR_STATUS, 32'h0, "STATUS after a write");
 
@@ -1887,7 +1985,7 @@ module rsd_tb;
 
   // Memory self-test: reads of its registers judged against the model
 
-  localparam logic [63:0] ALTERNATING_ONE = ~ALTERNATING_ZERO;
+  localparam int MBIST_FUNCTIONAL_START = 24 * MBIST_STEPS;
 
   int active_window = -1;
   string scenario_name = "";
@@ -1917,13 +2015,17 @@ module rsd_tb;
   endfunction
 
   task automatic mbist_read(int part, int index, output logic [31:0] data);
+    reg_read(mbist_address(part, index), data);
+    mbist_judge(part, index, data);
+  endtask
+
+  function automatic void mbist_judge(int part, int index, logic [31:0] data);
     string wrong;
 
-    reg_read(mbist_address(part, index), data);
     wrong = mbist_state[part].judge(index, data, apb_setup_cycle, apb_ready_cycle, FAIL_SLACK);
     if (wrong != "") fail($sformatf("%s of partition %0d %s", index == 1 ? "MBIST_STATUS" : "MBIST_FAIL", part, wrong));
     update_window();
-  endtask
+  endfunction
 
   task automatic mbist_check(bit [3:0] parts);
     logic [31:0] data;
@@ -1936,21 +2038,26 @@ module rsd_tb;
   endtask
 
   // START to each partition of parts, all of which must accept it. The faults set at that
-  // moment, and memories that hold the last element's ones, give the expected outcome.
-  task automatic mbist_start(bit [3:0] parts);
+  // moment, and memories that hold what a whole test leaves, give the expected outcome.
+  task automatic mbist_start(bit [3:0] parts, input int at_cycle = -1);
     logic [63:0] fill[MBIST_MEMORIES];
     logic [31:0] data;
     sram_fault_t memory_faults[MBIST_MEMORIES];
     test_window_t window;
     bit first;
 
-    for (int m = 0; m < MBIST_MEMORIES; m++) fill[m] = ALTERNATING_ONE;
+    for (int m = 0; m < MBIST_MEMORIES; m++) fill[m] = mbist_fill();
     first = 1;
     for (int p = 0; p < PARTITIONS; p++) begin
       if (!parts[p]) continue;
       for (int m = 0; m < MBIST_MEMORIES; m++) memory_faults[m] = faults[p][m];
-      reg_write(mbist_address(p, 0), 32'h1);
+      if (at_cycle >= 0) apb_access_at(at_cycle, 1, mbist_address(p, 0), 32'h1, data);
+      else reg_write(mbist_address(p, 0), 32'h1);
       mbist_state[p].accept(memory_faults, fill, apb_setup_cycle, apb_ready_cycle);
+      if (mbist_state[p].unsure_memories != 0) fail($sformatf("bench: the model cannot tell whether a fault of partition %0d is found", p));
+`ifdef RSD_PART_PORTS
+      test_start_ack[p] = port_start_ack[p];
+`endif
       if (first) window = '{apb_ready_cycle, apb_setup_cycle, apb_setup_cycle, 1 << 30};
       first = 0;
     end
@@ -1983,6 +2090,7 @@ module rsd_tb;
     int earliest;
     int limit;
     int end_hi;
+    logic [31:0] fail_words[PARTITIONS];
     string results;
 
     earliest = 1 << 30;
@@ -2008,6 +2116,7 @@ module rsd_tb;
     for (int p = 0; p < PARTITIONS; p++) begin
       if (!parts[p]) continue;
       mbist_read(p, 2, data);
+      fail_words[p] = data;
       if (!mbist_state[p].seen_done) mbist_state[p].end_hi = cur_cycle;
       if (mbist_state[p].end_hi > end_hi) end_hi = mbist_state[p].end_hi;
     end
@@ -2018,9 +2127,9 @@ module rsd_tb;
     for (int p = 0; p < PARTITIONS; p++) begin
       if (!parts[p]) continue;
       results = {results, $sformatf(" %0d: status %h fail %h, DONE %0d to %0d cycles after START;", p,
-                                    mbist_state[p].will_fail << 3 | MBIST_DONE, mbist_state[p].will_fail_word,
+                                    mbist_state[p].will_fail << 3 | MBIST_DONE, fail_words[p],
                                     mbist_state[p].end_lo - mbist_state[p].ready, mbist_state[p].end_hi - mbist_state[p].setup)};
-      mbist_state[p].finish();
+      mbist_state[p].finish(fail_words[p]);
       mbist_read(p, 1, data);
     end
     $display("mbist results:%s", results);
@@ -2126,6 +2235,19 @@ module rsd_tb;
     set_class(3, 0, 0);
     for (int k = 0; k < CHANNELS; k++) set_channel(k, 10 * k + 5, 500 + 4 * k, 30 + 3 * k, 0);
     set_modes(MODE_NOISE);
+    if (mbist_case == "address") begin
+      mbist_address_sweep();
+      return;
+    end
+    if (mbist_case == "ports") begin
+`ifdef RSD_PART_PORTS
+      mbist_port_checks();
+`else
+      fail("mbist_case=ports needs a build with RSD_PART_PORTS defined");
+`endif
+      return;
+    end
+    if (mbist_case != "all" && mbist_case != "good" && mbist_case != "all+address") fail($sformatf("unknown mbist_case %s", mbist_case));
 
     scenario_begin("registers");
     for (int p = 0; p < PARTITIONS; p++) begin
@@ -2165,13 +2287,14 @@ module rsd_tb;
       return;
     end
 
-    // After a whole good test every word holds the last element's ones (0xAAAA...), and no
-    // event writes the event buffers before the next start, which the transition fault needs
+    // After a whole good test every word holds the alternating "0" (release 1.2: the last
+    // element's "1"), and no event writes the event buffers before the next start. The bit that
+    // cannot fall is placed where that content holds a 0, so that it first fails in element 3.
     scenario_begin("array faults");
     faults[0][1] = fault(FAULT_STUCK, 'h5A, 17, 1'b1);
     faults[1][5] = fault(FAULT_STUCK, 'h21, 40, 1'b0);
     faults[2][EVENT_BUFFER] = fault(FAULT_STUCK, 'h1C3, 63, 1'b1);
-    faults[3][EVENT_BUFFER] = fault(FAULT_NO_FALL, 'h0F0, 6, 1'b0);
+    faults[3][EVENT_BUFFER] = fault(FAULT_NO_FALL, 'h0F0, revision == REVISION_1_2 ? 6 : 7, 1'b0);
     mbist_start(4'hF);
     base = mbist_state[0].setup;
     reg_write(ADDR_CTRL, 32'h1);
@@ -2220,6 +2343,7 @@ module rsd_tb;
     scenario_end("in traffic and with a fragment not read, REFUSED and nothing else");
 
     scenario_begin("functional nets and part of the chip");
+    faults[0][0] = fault(FAULT_PIN, 0, 0, 1'b0, PIN_REN);
     faults[0][3] = fault(FAULT_PIN, 0, 9, 1'b0, PIN_DIN);
     faults[1][EVENT_BUFFER] = fault(FAULT_PIN, 0, 0, 1'b0, PIN_WEN);
     faults[2][4] = fault(FAULT_MASK, 'h47, 33, 1'b1);
@@ -2235,11 +2359,13 @@ module rsd_tb;
     mbist_check(4'hF);
     mbist_lift_faults();
 
-    // A bit of the last word of partition 0's event buffer goes stuck during element 14, so the
-    // last read of the test is the first to fail, and DONE must wait for its compare
-    late_fault = fault(FAULT_STUCK, 511, 1, 1'b0);
+    // A bit of partition 0's event buffer goes stuck during element 14 in the word of the last
+    // read, so that read is the first to fail, and DONE must wait for its compare. Element 14
+    // runs down and ends with r0 at address 0 (release 1.2: up, r1 at 511).
+    if (revision == REVISION_1_2) late_fault = fault(FAULT_STUCK, 511, 1, 1'b0);
+    else late_fault = fault(FAULT_STUCK, 0, 1, 1'b1);
     faults[0][EVENT_BUFFER] = late_fault;
-    mbist_state[0].add_fault(EVENT_BUFFER, late_fault, ALTERNATING_ONE, cur_cycle - mbist_state[0].setup);
+    mbist_state[0].add_fault(EVENT_BUFFER, late_fault, mbist_fill(), cur_cycle - mbist_state[0].setup);
     mbist_wait_done(4'b0111);
     clear_faults();
     mbist_check(4'b1000);
@@ -2247,7 +2373,31 @@ module rsd_tb;
     for (int j = 0; j < 3; j++) fire(j, 1 + 100 * j);
     wait_plan();
     settle(0);
-    scenario_end("a data and an enable net, a bit-mask fault, an aliased address and a fault in the last read, partition 3 left out");
+    scenario_end("data and enable nets, a bit-mask fault, an aliased address and a fault in the last read, partition 3 left out");
+
+    // One functional net fault first in each partition, so that MBIST_FAIL shows each of them
+    scenario_begin("functional nets, one first in each partition");
+    reg_write(ADDR_CTRL, 32'h0);
+    wait_quiet(50);
+    faults[0][5] = fault(FAULT_PIN, 0, 10, 1'b0, PIN_DIN);
+    faults[1][EVENT_BUFFER] = fault(FAULT_PIN, 0, 20, 1'b0, PIN_DIN_SHORT);
+    faults[2][1] = fault(FAULT_PIN, 0, 0, 1'b0, PIN_MEN);
+    faults[2][3] = fault(FAULT_PIN, 0, 0, 1'b1, PIN_WEN);
+    faults[3][EVENT_BUFFER] = fault(FAULT_PIN, 0, 0, 1'b1, PIN_WEN);
+    faults[3][2] = fault(FAULT_PIN, 0, 7, 1'b1, PIN_DIN);
+    mbist_start(4'hF);
+    base = mbist_state[0].setup;
+    wait_cycle(base + MBIST_FUNCTIONAL_START + 100);
+    mbist_check(4'hF);
+    wait_cycle(base + MBIST_FUNCTIONAL_START + 2200);
+    mbist_check(4'hF);
+    mbist_lift_faults();
+    mbist_wait_done(4'hF);
+    reg_write(ADDR_CTRL, 32'h1);
+    wait_cycles(600);
+    fire(0);
+    settle(0);
+    scenario_end("A_DIN stuck at the \"1\" value, shorted A_DIN nets, A_MEN stuck at 0 and A_WEN stuck at 1");
 
     scenario_begin("core reset during a test");
     faults[3][0] = fault(FAULT_STUCK, 'h63, 5, 1'b1);
@@ -2268,6 +2418,231 @@ module rsd_tb;
     wait_plan();
     settle(0);
     scenario_end("the test aborted and its results cleared, the function exact after it");
+    if (mbist_case == "all+address") mbist_address_sweep();
+  endtask
+
+`ifdef RSD_PART_PORTS
+  // DONE to the cycle, and a START in each of the two cycles after partition 0 gives up a
+  // fragment's last word (refused) and in the cycle after them (accepted)
+  task automatic mbist_port_checks();
+    logic [31:0] data;
+    int read_latency[PARTITIONS];
+    int start_latency;
+    int target;
+    int release_delay;
+    int release_cycle;
+    int setup;
+    int offset;
+
+    scenario_begin("DONE to the cycle");
+    reg_write(ADDR_CTRL, 32'h0);
+    wait_quiet(50);
+    for (int p = 0; p < PARTITIONS; p++) begin
+      apb_access_at(cur_cycle + 10, 0, mbist_address(p, 1), 32'h0, data);
+      read_latency[p] = port_read_ack[p] - apb_setup_cycle;
+    end
+    mbist_start(4'hF);
+
+    // Reads placed in the last cycle of BUSY and the first with DONE, in turn. A read that
+    // lands elsewhere is still judged, and the count below tells whether both were hit.
+    for (int p = 0; p < PARTITIONS; p++) begin
+      target = test_start_ack[p] + MBIST_BUSY_CYCLES + p % 2;
+      wait_cycle(target - read_latency[p] - 40);
+      if (cur_cycle + 4 > target - read_latency[p]) continue;
+      apb_access_at(target - read_latency[p], 0, mbist_address(p, 1), 32'h0, data);
+      mbist_judge(p, 1, data);
+      if (port_read_ack[p] != target) $display("mbist read of partition %0d placed for cycle %0d came in cycle %0d", p, target, port_read_ack[p]);
+    end
+    mbist_wait_done(4'hF);
+    $display("mbist DONE to the cycle: %0d reads in the last cycle of BUSY, %0d in the first with DONE", busy_edge_reads, done_edge_reads);
+    if (busy_edge_reads == 0 || done_edge_reads == 0) fail("no read came in the last cycle of BUSY or in the first with DONE");
+    scenario_end("BUSY up to 16,392 cycles after the decoded START and DONE from the 16,393rd on");
+
+    scenario_begin("START after a fragment's last word");
+    reg_write(ADDR_CTRL, 32'h1);
+    ready_mode = READY_OFF;
+
+    // A 128-sample event held on a stopped stream, a START that the held fragment refuses, and
+    // the cycles from the release of the stream to partition 0's last word
+    fire(2);
+    wait_cycles(400);
+    apb_access_at(cur_cycle + 10, 1, mbist_address(0, 0), 32'h1, data);
+    start_latency = port_start_ack[0] - apb_setup_cycle;
+    mbist_state[0].refuse();
+    mbist_read(0, 1, data);
+    mbist_read(0, 2, data);
+    release_cycle = cur_cycle + 2;
+    wait_cycle(release_cycle - 1);
+    #1 ready_mode = READY_ON;
+    wait_quiet(50);
+    release_delay = last_word_taken[0] - release_cycle;
+
+    // Decoded in the cycle that takes the last word and in the next one: refused. Two cycles
+    // after it: accepted.
+    for (int k = 0; k <= 2; k++) begin
+      ready_mode = READY_OFF;
+      fire(2);
+      wait_cycles(400);
+      setup = cur_cycle + 30;
+      release_cycle = setup + start_latency - 1 - k - release_delay;
+      if (release_cycle < cur_cycle + 4) begin
+        setup += cur_cycle + 4 - release_cycle;
+        release_cycle = cur_cycle + 4;
+      end
+      fork
+        begin
+          wait_cycle(release_cycle - 1);
+          #1 ready_mode = READY_ON;
+        end
+        begin
+          if (k < 2) begin
+            apb_access_at(setup, 1, mbist_address(0, 0), 32'h1, data);
+            mbist_state[0].refuse();
+          end else begin
+            mbist_start(4'b0001, setup);
+          end
+        end
+      join
+      offset = port_start_ack[0] - 1 - last_word_taken[0];
+      $display("mbist START decoded %0d cycles after partition 0 took the last fragment word: %s expected", offset, k < 2 ? "refused" : "accepted");
+      if (offset != k) fail($sformatf("bench: the START planned %0d cycles after the last fragment word was decoded %0d cycles after it", k, offset));
+      if (k < 2) begin
+        mbist_read(0, 1, data);
+        mbist_read(0, 2, data);
+        wait_quiet(50);
+      end
+    end
+    mbist_wait_done(4'b0001);
+    wait_cycles(600);
+    fire(0);
+    settle(0);
+    scenario_end("refused in the cycle of the last word and the next, accepted in the one after");
+  endtask
+`endif
+
+  // Stuck functional address bits of u_bank0_sram0, u_bank1_sram1 and the event buffer, each bit
+  // at 0 and at 1, one fault in each of these memories of each partition per test. Release 1.3
+  // must set the fail bit of every faulted memory, and MBIST_FAIL must show the partition's
+  // earliest fault as element 13 at address 2^k. Release 1.2 must find none of them although
+  // they alias the functional accesses, which is the escape that ECO 1 closes.
+  task automatic mbist_address_sweep();
+    localparam int TESTS = 5;
+    int memories[3] = '{EVENT_BUFFER, 0, 4};
+
+    // Fault of each memory in partition p of test t, at 4t + p: 2k + v for bit k stuck at v, or
+    // -1. Each partition's earliest fault is at least two steps ahead of the next unless both
+    // are ring SRAMs, whose compares take the same stages, and the earliest ones cover bits 0
+    // to 8 of the event buffer and 0 to 7 of the rings.
+    int plan[3][TESTS * PARTITIONS] = '{
+      '{12, 10, 11, 2, -1, 15, 5, 17, 3, 4, 0, 16, 13, -1, 6, 8, 9, 14, 7, 1},
+      '{14, -1, 7, 8, 0, 9, 1, 10, 13, 15, 3, -1, -1, -1, 5, 11, 2, 4, 6, 12},
+      '{6, 5, 0, 4, 10, 11, 1, -1, -1, 15, 3, -1, 12, 14, 2, 13, 7, 9, 8, -1}
+    };
+    int bit_index[PARTITIONS][3];
+    bit stuck_value[PARTITIONS][3];
+    logic [31:0] status;
+    logic [31:0] first_fail;
+    logic [31:0] expected_first;
+    bit [6:0] expected_fails;
+    int base;
+    int code;
+    int step;
+    int first_step;
+    int faults_set;
+    int faults_found;
+    int faults_first;
+    int altered;
+    int unaltered;
+
+    scenario_begin("stuck functional address bits");
+    reg_write(ADDR_CTRL, 32'h0);
+    wait_quiet(50);
+    faults_set = 0;
+    faults_found = 0;
+    faults_first = 0;
+    altered = 0;
+    unaltered = 0;
+    for (int t = 0; t < TESTS; t++) begin
+      clear_faults();
+      for (int p = 0; p < PARTITIONS; p++) begin
+        for (int i = 0; i < 3; i++) begin
+          code = plan[i][PARTITIONS * t + p];
+          bit_index[p][i] = (code < 0) ? -1 : code / 2;
+          stuck_value[p][i] = code % 2;
+          if (code < 0) continue;
+          faults[p][memories[i]] = fault(FAULT_PIN, 0, bit_index[p][i], stuck_value[p][i], PIN_ADDR);
+          faults_set++;
+        end
+      end
+      mbist_start(4'hF);
+      clear_pin_effects();
+      base = mbist_state[0].setup;
+
+      // Fail bits as they come up through element 13
+      wait_cycle(base + MBIST_FUNCTIONAL_START);
+      while (cur_cycle < base + MBIST_FUNCTIONAL_START + 1100) begin
+        for (int p = 0; p < PARTITIONS; p++) mbist_read(p, 1, status);
+      end
+
+      // A fault lifted in mid-step would itself fail a read, so these stay to the end
+      mbist_wait_done(4'hF);
+      for (int p = 0; p < PARTITIONS; p++) begin
+        for (int i = 0; i < 3; i++) begin
+          if (bit_index[p][i] < 0) continue;
+          if (pin_effects[p][memories[i]] > 0) altered += pin_effects[p][memories[i]];
+          else unaltered++;
+        end
+      end
+      clear_faults();
+
+      // The first-fail table of the specification, independent of the model: address bit k
+      // first fails at address 2^k, on the step that reaches it in element 13
+      for (int p = 0; p < PARTITIONS; p++) begin
+        expected_fails = '0;
+        expected_first = '0;
+        first_step = MBIST_STEPS;
+        for (int i = 0; i < 3; i++) begin
+          if (bit_index[p][i] < 0) continue;
+          expected_fails[memories[i]] = 1'b1;
+          step = (memories[i] == EVENT_BUFFER) ? 1 << bit_index[p][i] : (2 << bit_index[p][i]) + memories[i] / 3;
+          if (step < first_step) begin
+            first_step = step;
+            expected_first = mbist_fail_word(memories[i], 13, 1 << bit_index[p][i]);
+          end
+        end
+        if (revision == REVISION_1_2) begin
+          expected_fails = '0;
+          expected_first = '0;
+        end
+        reg_read(mbist_address(p, 1), status);
+        reg_read(mbist_address(p, 2), first_fail);
+        if (status[9:3] !== expected_fails || first_fail !== expected_first) begin
+          fail($sformatf("address faults, test %0d, partition %0d: MBIST_STATUS %h and MBIST_FAIL %h, expected fail bits %b and MBIST_FAIL %h",
+                         t, p, status, first_fail, expected_fails, expected_first));
+        end
+        for (int i = 0; i < 3; i++) begin
+          if (bit_index[p][i] >= 0 && status[3 + memories[i]] === 1'b1) faults_found++;
+        end
+        if (first_fail !== 32'h0 && first_fail === expected_first) faults_first++;
+      end
+    end
+    if (unaltered != 0) fail($sformatf("%0d address faults changed no access of the functional elements", unaltered));
+
+    reg_write(ADDR_CTRL, 32'h1);
+    wait_cycles(600);
+    fire(0);
+    settle(0);
+    if (revision == REVISION_1_2) begin
+      if (faults_found != 0) fail($sformatf("release 1.2 found %0d of the stuck address bits", faults_found));
+      $display("mbist escape shown: release 1.2 set no fail bit for %0d stuck functional address bits, which changed %0d accesses of its functional elements",
+               faults_set, altered);
+      scenario_end("none found, the escape that ECO 1 closes");
+    end else begin
+      if (faults_found != faults_set) fail($sformatf("only %0d of %0d stuck address bits were found", faults_found, faults_set));
+      $display("mbist address faults: %0d of %0d stuck functional address bits found on their memories, %0d shown in MBIST_FAIL as element 13 at address 2^k",
+               faults_found, faults_set, faults_first);
+      scenario_end("each found on its memory, the first of each partition at element 13, address 2^k");
+    end
   endtask
 
   // Short run for the four-state check of the control outputs
@@ -2324,6 +2699,7 @@ module rsd_tb;
   // Watchdog, about 1.6 times the length of each run, so that a hung design cannot eat the time budget
   initial begin
     real limit_us;
+    string watchdog_case;
 
     void'($value$plusargs("test=%s", test_name));
     case (test_name)
@@ -2336,7 +2712,14 @@ module rsd_tb;
       "overrun": limit_us = 140;
       "stagger": limit_us = 200;
       "saturate": limit_us = 860;
-      "mbist": limit_us = 850;
+      "mbist": begin
+        if (!$value$plusargs("mbist_case=%s", watchdog_case)) watchdog_case = "all";
+        case (watchdog_case)
+          "address": limit_us = 1150;
+          "all+address": limit_us = 2200;
+          default: limit_us = 1050;
+        endcase
+      end
       default: limit_us = 20;
     endcase
     #(limit_us * 1000.0);
@@ -2347,15 +2730,20 @@ module rsd_tb;
 
   initial begin
     int seed;
+    string release_name;
 
     reset_guard = 1'b1;
+    if ($value$plusargs("release=%s", release_name)) begin
+      if (release_name == "1.2") revision = REVISION_1_2;
+      else if (release_name != "1.3") fail($sformatf("unknown release %s", release_name));
+    end
     clear_faults();
     for (int p = 0; p < PARTITIONS; p++) mbist_state[p] = new();
     set_modes(MODE_NOISE);
     check_model();
     if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
     void'($value$plusargs("test=%s", test_name));
-    $display("test %s", test_name);
+    $display("test %s, ID %h expected", test_name, id_value());
     case (test_name)
       "workload": test_workload();
       "zs": test_zs();

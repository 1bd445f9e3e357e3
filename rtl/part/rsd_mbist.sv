// Memory self-test controller. We run March C- at a solid and an alternating background, a
// bit-mask element and a short march through the functional port over all seven SRAMs at once,
// one operation per cycle. One step counter of RING_ADDR_BITS + 1 bits serves every memory: a
// ring bank takes the steps whose low bit is its number, at the upper bits. The event buffer
// (512 words) takes every step of a 9-bit counter, and with the deep ring's 10-bit counter only
// the steps whose low bit is 0, at the upper 9 bits, so that every memory sees one sweep per
// element. Each SRAM's compare returns a fail flag four cycles after the read was issued, so the
// element and step of every issued operation are kept for those four cycles.
module rsd_mbist #(
  parameter int RING_ADDR_BITS = 8
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        start,
  input  logic        holding,
  input  logic [6:0]  fail_flag,
  output logic [9:0]  status,
  output logic [15:0] first_fail,
  output logic        ready_hold,
  output logic        active,
  output logic        block,
  output logic        bist_select,
  output logic [2:0]  bist_access,
  output logic [2:0]  func_access,
  output logic        access_write,
  output logic        access_read,
  output logic [RING_ADDR_BITS:0] access_addr,
  output logic [1:0]  access_data,
  output logic [1:0]  access_mask,
  output logic        data_load,
  output logic [2:0]  check,
  output logic [1:0]  check_data
);

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    MARCH,
    SWITCH,
    PASS,
    DRAIN
  } phase_t;

  // Step counter width, and the low step bits that the event buffer's 9-bit address skips
  localparam int STEP_BITS  = RING_ADDR_BITS + 1;
  localparam int EVENT_SKIP = STEP_BITS - 9;

  phase_t     phase;
  logic [3:0] element;
  logic [1:0] operation;
  logic [STEP_BITS-1:0] index;
  logic       busy;
  logic       done;
  logic       refused;
  logic [6:0] failed;
  logic [2:0] fail_memory;
  logic [3:0] fail_element;
  logic [8:0] fail_addr;
  logic       accept;

  // Start, refusal and status
  assign accept     = start && !busy && !holding;
  assign ready_hold = accept || busy;
  assign active     = busy;
  assign status     = {failed, refused, done, busy};
  assign first_fail = {fail_memory, fail_element, fail_addr};

  // Operation of the current element and step
  logic [1:0] last_operation;
  logic       down;
  logic       alternating;
  logic       write;
  logic       value;
  logic [1:0] pattern;

  // Elements 1, 3, 8 and 10 (r0, w1) take the defaults
  always_comb begin
    last_operation = 2'd1;
    write          = operation[0];
    value          = operation[0];
    case (element)
      4'd0, 4'd7: begin
        last_operation = 2'd0;
        write          = 1'b1;
        value          = 1'b0;
      end
      4'd5, 4'd12: begin
        last_operation = 2'd0;
        write          = 1'b0;
        value          = 1'b0;
      end
      4'd2, 4'd4, 4'd9, 4'd11: begin
        value = !operation[0];
      end
      4'd6: begin
        last_operation = 2'd3;
        write          = !operation[0];
        value          = operation[1];
      end
      // Up r0 r0 w1 r1, then down r1 r1 w0 r0, through the functional port. A stuck
      // functional address bit makes the higher of two words read what the lower one wrote.
      4'd13, 4'd14: begin
        last_operation = 2'd3;
        write          = operation == 2'd2;
        value          = operation[1] ^ (element == 4'd14);
      end
      default: begin
      end
    endcase
  end

  assign down        = element == 4'd3 || element == 4'd4 || element == 4'd10 || element == 4'd11 || element == 4'd14;
  assign alternating = element >= 4'd7;
  assign pattern     = {value, value ^ alternating};

  // Element 6 writes all ones through M = 0x5555.. and then through its complement
  always_comb begin
    access_data = pattern;
    access_mask = 2'b11;
    check_data  = pattern;
    if (element == 4'd6) begin
      access_data = 2'b11;
      access_mask = operation[1] ? 2'b10 : 2'b01;
      check_data  = operation[1] ? 2'b11 : 2'b01;
    end
  end

  // Accesses; a ring bank takes the steps whose low bit is its number, and the event buffer
  // every step, or with the deep ring the steps whose low bit is 0
  logic [2:0] step_access;
  logic       step_end;
  logic       element_end;

  assign access_addr  = index ^ {STEP_BITS{down}};
  assign access_write = write;
  assign access_read  = !write;
  assign step_access  = {EVENT_SKIP == 0 || !access_addr[0], access_addr[0], !access_addr[0]};
  assign bist_access  = phase == MARCH ? step_access : '0;
  assign func_access  = phase == PASS ? step_access : '0;
  assign check        = (bist_access | func_access) & {3{!write}};
  assign data_load    = phase == PASS && write;
  assign step_end     = operation == last_operation;
  assign element_end  = step_end && index == '1;

  // A_BIST_EN of the next cycle, with one idle cycle of both ports on each side of its changes
  assign bist_select = (phase == ENTER && operation == 2'd1) || phase == MARCH || (phase == SWITCH && operation == 2'd0);

  // Sequencer
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      phase     <= IDLE;
      element   <= '0;
      operation <= '0;
      index     <= '0;
      block     <= 1'b0;
    end else begin
      case (phase)
        IDLE: begin
          if (accept) begin
            block <= 1'b1;
            phase <= ENTER;
          end
        end

        ENTER, SWITCH: begin
          operation <= operation + 1'b1;
          if (operation == 2'd1) begin
            operation <= '0;
            phase     <= phase == ENTER ? MARCH : PASS;
          end
        end

        MARCH, PASS: begin
          operation <= step_end ? 2'd0 : operation + 1'b1;
          if (step_end) begin
            index <= index + 1'b1;
          end
          if (element_end) begin
            element <= element + 1'b1;
            if (element == 4'd12) begin
              phase <= SWITCH;
            end
            if (element == 4'd14) begin
              element <= '0;
              block   <= 1'b0;
              phase   <= DRAIN;
            end
          end
        end

        // The last reads reach their fail flags four cycles after issue
        DRAIN: begin
          operation <= operation + 1'b1;
          if (operation == 2'd3) begin
            phase <= IDLE;
          end
        end

        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // Element and step of the reads whose fail flags arrive in this cycle
  logic [3:0][3:0] issued_element;
  logic [3:0][STEP_BITS-1:0] issued_addr;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      issued_element <= '0;
      issued_addr    <= '0;
    end else begin
      issued_element <= {issued_element[2:0], element};
      issued_addr    <= {issued_addr[2:0], access_addr};
    end
  end

  // Lowest failing memory of the cycle
  logic [2:0] lowest;

  always_comb begin
    lowest = 3'd6;
    for (int memory = 5; memory >= 0; memory--) begin
      if (fail_flag[memory]) begin
        lowest = 3'(memory);
      end
    end
  end

  // Results
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      busy         <= 1'b0;
      done         <= 1'b0;
      refused      <= 1'b0;
      failed       <= '0;
      fail_memory  <= '0;
      fail_element <= '0;
      fail_addr    <= '0;
    end else if (accept) begin
      busy         <= 1'b1;
      done         <= 1'b0;
      refused      <= 1'b0;
      failed       <= '0;
      fail_memory  <= '0;
      fail_element <= '0;
      fail_addr    <= '0;
    end else if (busy) begin
      failed <= failed | fail_flag;
      if (failed == '0 && fail_flag != '0) begin
        fail_memory  <= lowest;
        fail_element <= issued_element[3];
        // The address at the failing memory's pins
        fail_addr    <= lowest == 3'd6 ? issued_addr[3][STEP_BITS-1:EVENT_SKIP] : 9'(issued_addr[3][STEP_BITS-1:1]);
      end
      if (phase == DRAIN && operation == 2'd3) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end else if (start && holding) begin
      refused <= 1'b1;
    end
  end

endmodule

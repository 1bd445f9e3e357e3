// Dispatcher: turns queued triggers into window descriptors and header entries
//
// The head of the trigger queue is taken when every partition has room, fewer than 16 events are
// in flight and the previous descriptor has had time to show in desc_ready. The next cycle
// computes the window start and the trigger's age from the class registers sampled at the pop,
// and the one after either sends the descriptor to all partitions, with its header data pushed
// into the header FIFO, or drops the trigger as stale. A self-test start holds the pops, and is
// forwarded once no descriptor has been sent for 4 cycles and none is on its way.
//
// RING_ADDR_BITS is the partitions' ring SRAM address width, 8 or 9 (the deep ring). The ring
// keeps 2^(RING_ADDR_BITS + 1) cycles of samples (512 or 1,024), and a lookback or an age in
// cycles has RING_ADDR_BITS + 1 bits.
module rsd_dispatch #(
  parameter int RING_ADDR_BITS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [47:0] cycle_count,
  input  logic [65:0] queue_head,
  input  logic        queue_empty,
  output logic        queue_pop,
  input  logic [15:0] class_len,
  input  logic [4*(RING_ADDR_BITS+1)-1:0] class_lookback,
  input  logic        zs_enable,
  input  logic        drop_full,
  output logic        drop_stale,
  output logic        loss,
  input  logic        loss_taken,
  output logic [4:0]  in_flight,
  input  logic        event_done,
  input  logic [3:0]  desc_ready,
  input  logic        hold,
  output logic        quiet,
  output logic        desc_valid,
  output logic [23:0] desc_start,
  output logic [3:0]  desc_len,
  output logic        desc_zs,
  output logic [3:0]  desc_event,
  input  logic        header_pop,
  output logic [64:0] header_head,
  output logic        header_empty
);

  // A descriptor reaches desc_ready through our output register, the partition's input register,
  // its own update and our input register, so the next pop waits this many cycles.
  localparam logic [2:0] READY_WAIT = 3'd6;

  // Lookback limit and stale age, 64 and 32 cycles short of the ring: 448 and 480 cycles
  // (3,584 and 3,840 samples), or 960 and 992 with the deep ring (7,680 and 7,936 samples)
  localparam int                    AGE_BITS       = RING_ADDR_BITS + 1;
  localparam int                    RING_CYCLES    = 2 ** AGE_BITS;
  localparam logic [AGE_BITS-1:0]   LOOKBACK_LIMIT = AGE_BITS'(RING_CYCLES - 64);
  localparam logic [AGE_BITS-1:0]   STALE_AGE      = AGE_BITS'(RING_CYCLES - 32);

  logic [3:0]  ready_port;
  logic [2:0]  hold_count;
  logic [1:0]  head_class;
  logic [AGE_BITS-1:0] head_lookback;
  logic        stage_clk;
  logic        stage_valid;
  logic [47:0] stage_time;
  logic [15:0] stage_tag;
  logic [1:0]  stage_class;
  logic [3:0]  stage_len;
  logic [AGE_BITS-1:0] stage_lookback;
  logic [47:0] age;
  logic        window_clk;
  logic        window_valid;
  logic        window_old;
  logic [AGE_BITS-1:0] window_age;
  logic [AGE_BITS-1:0] window_limit;
  logic [48:0] window_start;
  logic [15:0] window_tag;
  logic [1:0]  window_class;
  logic [3:0]  window_len;
  logic        stale;
  logic        dispatch;
  logic        desc_clk;

  // Partition readiness
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_port <= '0;
    end else begin
      ready_port <= desc_ready;
    end
  end

  assign queue_pop = !queue_empty && &ready_port && !in_flight[4] && !stage_valid && !window_valid && hold_count == 3'd0 && !hold;

  // Class of the head
  assign head_class    = queue_head[1:0];
  assign head_lookback = class_lookback[AGE_BITS*head_class +: AGE_BITS] > LOOKBACK_LIMIT ? LOOKBACK_LIMIT : class_lookback[AGE_BITS*head_class +: AGE_BITS];

  // Popped trigger
  rsd_clock_gate u_stage_gate (
    .clk      (clk),
    .enable   (queue_pop),
    .test_mode(test_mode),
    .gclk     (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_time     <= queue_head[65:18];
    stage_tag      <= queue_head[17:2];
    stage_class    <= head_class;
    stage_len      <= class_len[4*head_class +: 4];
    stage_lookback <= head_lookback;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= queue_pop;
    end
  end

  // Window start and age. The counter is one past the pop cycle here, which adding ~stage_time
  // instead of subtracting stage_time makes up for. The stale rule 8c - S > 3840 becomes
  // age > 480 - lookback in cycles (8c - S > 7936 and 992 with the deep ring).
  assign age = cycle_count + ~stage_time;

  rsd_clock_gate u_window_gate (
    .clk      (clk),
    .enable   (stage_valid),
    .test_mode(test_mode),
    .gclk     (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window_old   <= |age[47:AGE_BITS];
    window_age   <= age[AGE_BITS-1:0];
    window_limit <= STALE_AGE - stage_lookback;
    window_start <= {1'b0, stage_time} - 49'(stage_lookback);
    window_tag   <= stage_tag;
    window_class <= stage_class;
    window_len   <= stage_len;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= stage_valid;
    end
  end

  assign stale      = window_old || window_age > window_limit;
  assign dispatch   = window_valid && !stale;
  assign drop_stale = window_valid && stale;

  // hold_count is 1 five cycles after desc_valid, and no pop is on its way while it is not 0
  assign quiet = !stage_valid && !window_valid && hold_count <= 3'd1;

  // Descriptor
  rsd_clock_gate u_desc_gate (
    .clk      (clk),
    .enable   (dispatch),
    .test_mode(test_mode),
    .gclk     (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    desc_start <= {window_start[20:0], 3'b000};
    desc_len   <= window_len;
    desc_zs    <= zs_enable;
  end

  // desc_event holds the number of the last event sent, so it starts at 15 and the first
  // event is number 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_valid <= 1'b0;
      desc_event <= 4'hF;
      hold_count <= 3'd0;
      in_flight  <= 5'd0;
      loss       <= 1'b0;
    end else begin
      desc_valid <= dispatch;
      if (dispatch) begin
        desc_event <= desc_event + 4'd1;
        hold_count <= READY_WAIT;
      end else if (hold_count != 3'd0) begin
        hold_count <= hold_count - 3'd1;
      end
      in_flight <= in_flight + {4'd0, dispatch} - {4'd0, event_done};
      loss      <= (loss && !loss_taken) || drop_full || drop_stale;
    end
  end

  // Header FIFO
  rsd_fifo #(
    .WIDTH(65),
    .DEPTH(16)
  ) u_header_fifo (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .push     (dispatch),
    .push_data({window_class, window_tag, window_start[44:0], zs_enable, window_start[48]}),
    .pop      (header_pop),
    .head     (header_head),
    .empty    (header_empty),
    .full     (),
    .count    ()
  );

endmodule

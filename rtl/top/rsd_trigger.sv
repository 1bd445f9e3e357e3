// Trigger unit: port registers, time base and trigger queue
module rsd_trigger (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        trig_strobe,
  input  logic [15:0] trig_tag,
  input  logic [1:0]  trig_class,
  input  logic        trig_enable,
  input  logic        queue_pop,
  output logic [65:0] queue_head,
  output logic        queue_empty,
  output logic [4:0]  queue_count,
  output logic [47:0] cycle_count,
  output logic        drop_full
);

  logic        strobe_port;
  logic [15:0] tag_port;
  logic [1:0]  class_port;
  logic        queue_full;
  logic        accept;
  logic [47:0] trigger_time;
  logic [47:0] previous_count;

  // Port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_port <= 1'b0;
    end else begin
      strobe_port <= trig_strobe;
    end
  end

  always_ff @(posedge clk) begin
    tag_port   <= trig_tag;
    class_port <= trig_class;
  end

  // Time base
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= '0;
    end else begin
      cycle_count <= cycle_count + 48'd1;
    end
  end

  // The port register holds the trigger of the previous cycle, so its stamp is the count one
  // cycle back. A register copy of the count avoids a 48-bit subtraction in front of the queue.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_count <= '1;
    end else begin
      previous_count <= cycle_count;
    end
  end

  assign trigger_time = previous_count;

  // Queue
  assign accept    = strobe_port && trig_enable && !queue_full;
  assign drop_full = strobe_port && trig_enable && queue_full;

  rsd_fifo #(
    .WIDTH(66),
    .DEPTH(16)
  ) u_queue (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .push     (accept),
    .push_data({trigger_time, tag_port, class_port}),
    .pop      (queue_pop),
    .head     (queue_head),
    .empty    (queue_empty),
    .full     (queue_full),
    .count    (queue_count)
  );

endmodule

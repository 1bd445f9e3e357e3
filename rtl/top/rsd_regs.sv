// Core-domain registers and the path to the partitions' trim registers
//
// An access arrives as a one-cycle start with its address, direction and data held by the
// bridge. Core registers answer in the same cycle. A trim or self-test register is reached over
// the cfg_* port of its partition, and the access ends when that partition's acknowledge comes
// back. A write of START holds the dispatcher, goes out once the dispatcher is quiet, and the
// hold ends 4 cycles after the acknowledge, when the partition's desc_ready is seen low.
//
// RING_ADDR_BITS is the partitions' ring SRAM address width, 8 or 9 (the deep ring). A class's
// LOOKBACK field has RING_ADDR_BITS + 1 bits: [24:16], or [25:16] with the deep ring.
module rsd_regs #(
  parameter int RING_ADDR_BITS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        access_start,
  input  logic        access_write,
  input  logic [15:0] access_addr,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic [31:0] access_rdata,
  output logic        access_error,
  output logic        trig_enable,
  output logic        zs_enable,
  output logic [15:0] class_len,
  output logic [4*(RING_ADDR_BITS+1)-1:0] class_lookback,
  input  logic [4:0]  queue_count,
  input  logic [4:0]  in_flight,
  input  logic        drop_full,
  input  logic        drop_stale,
  input  logic        header_sent,
  input  logic        overrun_sent,
  output logic        dispatch_hold,
  input  logic        dispatch_quiet,
  output logic [3:0]  cfg_req,
  output logic        cfg_write,
  output logic [5:0]  cfg_addr,
  output logic [15:0] cfg_wdata,
  input  logic [63:0] cfg_rdata,
  input  logic [3:0]  cfg_ack
);

  localparam int LOOKBACK_BITS = RING_ADDR_BITS + 1;

  logic        core_space;
  logic        trim_space;
  logic        trim_index_ok;
  logic [5:0]  core_offset;
  logic        select_ctrl;
  logic        select_status;
  logic        select_drop_full;
  logic        select_drop_stale;
  logic        select_events;
  logic        select_overruns;
  logic [3:0]  select_class;
  logic        core_hit;
  logic        core_write;
  logic        trim_access;
  logic        mbist_start;
  logic        fence_wait;
  logic        fence_sent;
  logic [1:0]  fence_count;
  logic        trim_start;
  logic [1:0]  trim_part;
  logic [1:0]  busy_part;
  logic        trim_busy;
  logic [3:0]  ack_port;
  logic        trim_done;
  logic [15:0] drop_full_count;
  logic [15:0] drop_stale_count;
  logic [31:0] event_count;
  logic [15:0] overrun_count;
  logic [31:0] core_rdata;
  logic        cfg_clk;
  logic [63:0] rdata_port;

  // Decode
  assign core_space    = access_addr[15:8] == 8'h01;
  assign trim_space    = access_addr[15:10] == 6'b000100;
  assign trim_index_ok = access_addr[6:2] <= 5'd17 || (!access_addr[7] && access_addr[6:2] <= 5'd20);
  assign core_offset   = access_addr[7:2];
  assign trim_part     = access_addr[9:8];

  assign select_ctrl       = core_space && core_offset == 6'h00;
  assign select_status     = core_space && core_offset == 6'h01;
  assign select_drop_full  = core_space && core_offset == 6'h02;
  assign select_drop_stale = core_space && core_offset == 6'h03;
  assign select_events     = core_space && core_offset == 6'h04;
  assign select_overruns   = core_space && core_offset == 6'h05;

  for (genvar c = 0; c < 4; c++) begin : g_select_class
    assign select_class[c] = core_space && core_offset == 6'h08 + 6'(c);
  end

  assign core_hit   = select_ctrl || select_status || select_drop_full || select_drop_stale || select_events || select_overruns || |select_class;
  assign core_write = access_start && access_write;
  assign trim_access = access_start && trim_space && trim_index_ok;
  assign mbist_start = trim_access && access_write && !access_addr[7] && access_addr[6:2] == 5'd18 && access_wdata[0];
  assign trim_start  = (trim_access && !mbist_start) || (fence_wait && dispatch_quiet);

  // Control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trig_enable <= 1'b1;
      zs_enable   <= 1'b0;
    end else if (core_write && select_ctrl) begin
      trig_enable <= access_wdata[0];
      zs_enable   <= access_wdata[1];
    end
  end

  // Class registers
  for (genvar c = 0; c < 4; c++) begin : g_class
    logic       class_clk;
    logic [3:0] length;
    logic [LOOKBACK_BITS-1:0] lookback;

    // The gate is held open in reset so that the reset also reaches these registers in a
    // simulation that starts with rst_n already low.
    rsd_clock_gate u_gate (
      .clk      (clk),
      .enable   (core_write && select_class[c] || !rst_n),
      .test_mode(test_mode),
      .gclk     (class_clk)
    );

    always_ff @(posedge class_clk or negedge rst_n) begin
      if (!rst_n) begin
        length   <= 4'd7;
        lookback <= LOOKBACK_BITS'(32);
      end else begin
        length   <= access_wdata[3:0];
        lookback <= access_wdata[16 +: LOOKBACK_BITS];
      end
    end

    assign class_len[4*c +: 4]      = length;
    assign class_lookback[LOOKBACK_BITS*c +: LOOKBACK_BITS] = lookback;
  end

  // Counters, where a clear by write wins over an increment
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_full_count  <= '0;
      drop_stale_count <= '0;
      event_count      <= '0;
      overrun_count    <= '0;
    end else begin
      if (core_write && select_drop_full) begin
        drop_full_count <= '0;
      end else if (drop_full && drop_full_count != 16'hFFFF) begin
        drop_full_count <= drop_full_count + 16'd1;
      end

      if (core_write && select_drop_stale) begin
        drop_stale_count <= '0;
      end else if (drop_stale && drop_stale_count != 16'hFFFF) begin
        drop_stale_count <= drop_stale_count + 16'd1;
      end

      if (core_write && select_events) begin
        event_count <= '0;
      end else if (header_sent) begin
        event_count <= event_count + 32'd1;
      end

      if (core_write && select_overruns) begin
        overrun_count <= '0;
      end else if (overrun_sent && overrun_count != 16'hFFFF) begin
        overrun_count <= overrun_count + 16'd1;
      end
    end
  end

  // Core read data
  always_comb begin
    core_rdata = '0;
    if (select_ctrl) begin
      core_rdata[1:0] = {zs_enable, trig_enable};
    end
    if (select_status) begin
      core_rdata[4:0]  = queue_count;
      core_rdata[12:8] = in_flight;
    end
    if (select_drop_full) begin
      core_rdata[15:0] = drop_full_count;
    end
    if (select_drop_stale) begin
      core_rdata[15:0] = drop_stale_count;
    end
    if (select_events) begin
      core_rdata = event_count;
    end
    if (select_overruns) begin
      core_rdata[15:0] = overrun_count;
    end
    for (int c = 0; c < 4; c++) begin
      if (select_class[c]) begin
        core_rdata[3:0]   = class_len[4*c +: 4];
        core_rdata[16 +: LOOKBACK_BITS] = class_lookback[LOOKBACK_BITS*c +: LOOKBACK_BITS];
      end
    end
  end

  // Self-test start fence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fence_wait  <= 1'b0;
      fence_sent  <= 1'b0;
      fence_count <= '0;
    end else begin
      if (mbist_start) begin
        fence_wait <= 1'b1;
      end else if (fence_wait && dispatch_quiet) begin
        fence_wait <= 1'b0;
        fence_sent <= 1'b1;
      end
      if (fence_sent && trim_done) begin
        fence_sent  <= 1'b0;
        fence_count <= 2'd3;
      end else if (fence_count != '0) begin
        fence_count <= fence_count - 2'd1;
      end
    end
  end

  assign dispatch_hold = mbist_start || fence_wait || fence_sent || fence_count != '0;

  // Trim port; the access is taken at its decode, as a held start goes out later
  rsd_clock_gate u_cfg_gate (
    .clk      (clk),
    .enable   (trim_access),
    .test_mode(test_mode),
    .gclk     (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_write <= access_write;
    cfg_addr  <= {access_addr[7], access_addr[6:2]};
    cfg_wdata <= access_wdata[15:0];
    busy_part <= trim_part;
  end

  for (genvar p = 0; p < 4; p++) begin : g_cfg_port
    logic        rdata_clk;
    logic [15:0] rdata;

    rsd_clock_gate u_gate (
      .clk      (clk),
      .enable   (cfg_req[p]),
      .test_mode(test_mode),
      .gclk     (rdata_clk)
    );

    always_ff @(posedge rdata_clk) begin
      rdata <= cfg_rdata[16*p +: 16];
    end

    assign rdata_port[16*p +: 16] = rdata;
  end

  assign trim_done = trim_busy && ack_port[busy_part];

  // The request drops in the cycle after the registered acknowledge, and the partition
  // acknowledges a rising request only.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_req   <= '0;
      trim_busy <= 1'b0;
      ack_port  <= '0;
    end else begin
      ack_port <= cfg_ack;
      if (trim_start) begin
        cfg_req   <= 4'b0001 << (fence_wait ? busy_part : trim_part);
        trim_busy <= 1'b1;
      end else if (trim_done) begin
        cfg_req   <= '0;
        trim_busy <= 1'b0;
      end
    end
  end

  // Answer
  assign access_done  = (access_start && !trim_access) || trim_done;
  assign access_error = access_start && !trim_access && !core_hit;
  assign access_rdata = trim_done ? {16'd0, rdata_port[16*busy_part +: 16]} : core_rdata;

endmodule

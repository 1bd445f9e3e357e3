// APB3 slave and the crossing of register accesses into the core domain
//
// ID and BRIDGE are answered from the pclk domain in the access phase, and so is an access that is
// refused at once: a misaligned address, an unnamed one below 0x0100, or any address from 0x0100
// up while CORE_READY is 0. Any other address raises a request level that is synchronized into
// clk, where the access runs (an address that the map does not name ends there with an error),
// and the core side answers with an acknowledge level that is synchronized back. Address, data
// and answer are held while the levels are up, so they cross without synchronizers of their own.
//
// RING_ADDR_BITS is the partitions' ring SRAM address width. ID names the product: 0x525344 with
// revision 0x03 for the main design (8), 0x525345 with revision 0x01 for the deep ring (9).
module rsd_apb_bridge #(
  parameter int RING_ADDR_BITS = 8
) (
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        test_mode,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [15:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  input  logic        clk,
  input  logic        core_rst_n,
  output logic        access_start,
  output logic        access_write,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata,
  input  logic        access_error
);

  localparam logic [31:0] ID_VALUE = RING_ADDR_BITS == 9 ? 32'h52534501 : 32'h52534403;

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_REQUEST,
    APB_WAIT,
    APB_RESPOND
  } apb_state_t;

  apb_state_t  apb_state;
  logic        setup;
  logic        misaligned;
  logic        local_space;
  logic        local_hit;
  logic [31:0] local_data;
  logic        hold_clk;
  logic        request;
  logic        ack_sync;
  logic        core_ready_sync;
  logic        request_core;
  logic        core_busy;
  logic        acknowledge;
  logic        core_ready;
  logic        response_clk;
  logic [31:0] response_data;
  logic        response_error;

  // Setup phase decode. An access whose setup phase fell inside the APB reset is taken in its
  // access phase, since the master holds it there until pready.
  assign setup       = apb_state == APB_IDLE && psel;
  assign misaligned  = paddr[1:0] != 2'b00;
  assign local_space = paddr[15:8] == 8'h00;
  assign local_hit   = paddr[7:2] <= 6'd1;
  assign local_data  = paddr[2] ? {31'd0, core_ready_sync} : ID_VALUE;

  // Held access
  rsd_clock_gate u_hold_gate (
    .clk      (pclk),
    .enable   (setup),
    .test_mode(test_mode),
    .gclk     (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    access_write <= pwrite;
    access_addr  <= paddr;
    access_wdata <= pwdata;
  end

  // APB side
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_state <= APB_IDLE;
      request   <= 1'b0;
      pready    <= 1'b0;
      pslverr   <= 1'b0;
      prdata    <= '0;
    end else begin
      unique case (apb_state)
        APB_IDLE: begin
          if (setup) begin
            if (misaligned || (local_space && !local_hit) || (!local_space && !core_ready_sync)) begin
              apb_state <= APB_RESPOND;
              pready    <= 1'b1;
              pslverr   <= 1'b1;
              prdata    <= '0;
            end else if (local_space) begin
              apb_state <= APB_RESPOND;
              pready    <= 1'b1;
              pslverr   <= 1'b0;
              prdata    <= local_data;
            end else if (ack_sync) begin
              apb_state <= APB_REQUEST;
            end else begin
              apb_state <= APB_WAIT;
              request   <= 1'b1;
            end
          end
        end

        // The acknowledge of the previous access is still up
        APB_REQUEST: begin
          if (!core_ready_sync) begin
            apb_state <= APB_RESPOND;
            pready    <= 1'b1;
            pslverr   <= 1'b1;
            prdata    <= '0;
          end else if (!ack_sync) begin
            apb_state <= APB_WAIT;
            request   <= 1'b1;
          end
        end

        // A core reset aborts the access, so the core never runs it after its release
        APB_WAIT: begin
          if (!core_ready_sync) begin
            apb_state <= APB_RESPOND;
            request   <= 1'b0;
            pready    <= 1'b1;
            pslverr   <= 1'b1;
            prdata    <= '0;
          end else if (ack_sync) begin
            apb_state <= APB_RESPOND;
            request   <= 1'b0;
            pready    <= 1'b1;
            pslverr   <= response_error;
            prdata    <= response_error ? 32'd0 : response_data;
          end
        end

        APB_RESPOND: begin
          apb_state <= APB_IDLE;
          pready    <= 1'b0;
          pslverr   <= 1'b0;
        end
      endcase
    end
  end

  rsd_sync u_ack_sync (
    .clk  (pclk),
    .rst_n(apb_rst_n),
    .d    (acknowledge),
    .q    (ack_sync)
  );

  rsd_sync u_ready_sync (
    .clk  (pclk),
    .rst_n(apb_rst_n),
    .d    (core_ready),
    .q    (core_ready_sync)
  );

  // Core side
  rsd_sync u_request_sync (
    .clk  (clk),
    .rst_n(core_rst_n),
    .d    (request),
    .q    (request_core)
  );

  assign access_start = request_core && !core_busy && !acknowledge;

  // An access whose request was dropped by an APB reset ends without an acknowledge
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_ready  <= 1'b0;
      core_busy   <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      core_ready <= 1'b1;
      if (access_done) begin
        core_busy   <= 1'b0;
        acknowledge <= request_core;
      end else if (access_start) begin
        core_busy <= 1'b1;
      end else if (!request_core) begin
        acknowledge <= 1'b0;
      end
    end
  end

  rsd_clock_gate u_response_gate (
    .clk      (clk),
    .enable   (access_done),
    .test_mode(test_mode),
    .gclk     (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data  <= access_rdata;
    response_error <= access_error;
  end

endmodule

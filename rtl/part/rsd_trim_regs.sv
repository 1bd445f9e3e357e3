// Trim registers of both channels and the self-test's register decode, reached over the cfg port
module rsd_trim_regs (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  test_mode,
  input  logic                  cfg_req,
  input  logic                  cfg_write,
  input  logic [5:0]            cfg_addr,
  // No trim register is wider than 12 bits
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]           cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]           cfg_rdata,
  output logic                  cfg_ack,
  output logic [1:0][7:0][11:0] ped,
  output logic [1:0][7:0][9:0]  gain,
  output logic [1:0][11:0]      offset,
  output logic [1:0][11:0]      thresh,
  output logic                  mbist_start,
  input  logic [9:0]            mbist_status,
  input  logic [15:0]           mbist_fail
);

  logic        req_in;
  logic        req_seen;
  logic        write_in;
  logic [5:0]  addr_in;
  logic [11:0] wdata_in;
  logic        start;
  logic        store;
  logic [15:0] read_value;

  // Port registers
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      req_in   <= 1'b0;
      req_seen <= 1'b0;
    end else begin
      req_in   <= cfg_req;
      req_seen <= req_in;
    end
  end

  always_ff @(posedge clk) begin
    write_in <= cfg_write;
    addr_in  <= cfg_addr;
    wdata_in <= cfg_wdata[11:0];
  end

  // The request is held until the acknowledge, so only its rising edge starts an access
  assign start = req_in && !req_seen;
  assign store = start && write_in;

  // MBIST_CTRL, MBIST_STATUS and MBIST_FAIL are indices 18 to 20 of channel 0
  assign mbist_start = store && addr_in == 6'd18 && wdata_in[0];

  // Register banks. The gates stay open during reset, so that a reset with no
  // falling edge, as a two-state simulator starts, still reaches the registers.
  for (genvar channel = 0; channel < 2; channel++) begin : g_channel
    for (genvar phase = 0; phase < 8; phase++) begin : g_phase
      logic        ped_clk;
      logic        gain_clk;
      logic [11:0] ped_value;
      logic [9:0]  gain_value;

      rsd_clock_gate u_ped_gate (
        .clk      (clk),
        .enable   (!reset_n || store && addr_in == 6'(32 * channel + phase)),
        .test_mode(test_mode),
        .gclk     (ped_clk)
      );

      rsd_clock_gate u_gain_gate (
        .clk      (clk),
        .enable   (!reset_n || store && addr_in == 6'(32 * channel + 8 + phase)),
        .test_mode(test_mode),
        .gclk     (gain_clk)
      );

      always_ff @(posedge ped_clk or negedge reset_n) begin
        if (!reset_n) begin
          ped_value <= '0;
        end else begin
          ped_value <= wdata_in;
        end
      end

      always_ff @(posedge gain_clk or negedge reset_n) begin
        if (!reset_n) begin
          gain_value <= 10'd512;
        end else begin
          gain_value <= wdata_in[9:0];
        end
      end

      assign ped[channel][phase]  = ped_value;
      assign gain[channel][phase] = gain_value;
    end

    logic        offset_clk;
    logic        thresh_clk;
    logic [11:0] offset_value;
    logic [11:0] thresh_value;

    rsd_clock_gate u_offset_gate (
      .clk      (clk),
      .enable   (!reset_n || store && addr_in == 6'(32 * channel + 16)),
      .test_mode(test_mode),
      .gclk     (offset_clk)
    );

    rsd_clock_gate u_thresh_gate (
      .clk      (clk),
      .enable   (!reset_n || store && addr_in == 6'(32 * channel + 17)),
      .test_mode(test_mode),
      .gclk     (thresh_clk)
    );

    always_ff @(posedge offset_clk or negedge reset_n) begin
      if (!reset_n) begin
        offset_value <= '0;
      end else begin
        offset_value <= wdata_in;
      end
    end

    always_ff @(posedge thresh_clk or negedge reset_n) begin
      if (!reset_n) begin
        thresh_value <= '0;
      end else begin
        thresh_value <= wdata_in;
      end
    end

    assign offset[channel] = offset_value;
    assign thresh[channel] = thresh_value;
  end

  // Read data
  always_comb begin
    read_value = '0;
    if (addr_in[4:3] == 2'd0) begin
      read_value = {4'd0, ped[addr_in[5]][addr_in[2:0]]};
    end else if (addr_in[4:3] == 2'd1) begin
      read_value = {6'd0, gain[addr_in[5]][addr_in[2:0]]};
    end else if (addr_in[4:0] == 5'd16) begin
      read_value = {4'd0, offset[addr_in[5]]};
    end else if (addr_in[4:0] == 5'd17) begin
      read_value = {4'd0, thresh[addr_in[5]]};
    end else if (addr_in == 6'd19) begin
      read_value = {6'd0, mbist_status};
    end else if (addr_in == 6'd20) begin
      read_value = mbist_fail;
    end
  end

  // Acknowledge
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      cfg_ack   <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack <= start;
      if (start) begin
        cfg_rdata <= read_value;
      end
    end
  end

endmodule

// Reset synchronizers and release pipelines of both clock domains
module rsd_reset_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       pclk,
  input  logic       presetn,
  input  logic       test_mode,
  output logic       core_rst_n,
  output logic [3:0] part_rst_n,
  output logic       apb_rst_n
);

  logic       core_sync_n;
  logic [2:0] shared_stage;
  logic [2:0] core_stage;
  logic [3:0] part_stage;
  logic       apb_sync_n;

  // Core reset
  rsd_reset_sync #(
    .STAGES(2)
  ) u_core_sync (
    .clk      (clk),
    .rst_in_n (rst_n),
    .rst_out_n(core_sync_n)
  );

  // The partitions add a register of their own at their edge and count one more cycle before
  // cycle 0, so they tap the pipeline two stages ahead of the top's logic. Every stage is
  // cleared by the raw reset so that assertion reaches all logic at once.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shared_stage <= '0;
      core_stage   <= '0;
      part_stage   <= '0;
    end else begin
      shared_stage <= {shared_stage[1:0], core_sync_n};
      core_stage   <= {core_stage[1:0], shared_stage[2]};
      part_stage   <= {4{shared_stage[2]}};
    end
  end

  assign core_rst_n = core_stage[2] | test_mode;
  assign part_rst_n = part_stage;

  // APB reset
  rsd_reset_sync #(
    .STAGES(2)
  ) u_apb_sync (
    .clk      (pclk),
    .rst_in_n (presetn),
    .rst_out_n(apb_sync_n)
  );

  assign apb_rst_n = apb_sync_n | test_mode;

endmodule

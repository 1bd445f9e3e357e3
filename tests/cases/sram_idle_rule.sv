// Bad input for the SRAM models' idle rule: A_BIST_EN changes next to an access
module sram_idle_rule;
  timeunit 1ns;
  timeprecision 1ps;

  import rsd_sram_fault_pkg::*;

  logic        clk = 1'b0;
  logic        men = 1'b0;
  logic        bist_en = 1'b0;
  logic        bist_men = 1'b0;
  logic [63:0] dout;

  always #4 clk = ~clk;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_part1_bank0_sram2 (
    .A_CLK(clk), .A_MEN(men), .A_WEN(1'b0), .A_REN(1'b1), .A_ADDR(8'h0), .A_DIN('0), .A_DLY(1'b1), .A_DOUT(dout),
    .A_BM('1), .A_BIST_CLK(clk), .A_BIST_EN(bist_en), .A_BIST_MEN(bist_men), .A_BIST_WEN(1'b0), .A_BIST_REN(1'b1),
    .A_BIST_ADDR(8'h0), .A_BIST_DIN('0), .A_BIST_BM('1)
  );

  task automatic cycle(logic functional, logic select, logic bist);
    @(negedge clk);
    men = functional;
    bist_en = select;
    bist_men = bist;
  endtask

  initial begin
    reset_guard = 1'b0;

    // Legal: one idle cycle on each side of both changes
    cycle(1, 0, 0);
    cycle(0, 0, 0);
    cycle(0, 1, 0);
    cycle(0, 1, 1);
    cycle(0, 1, 0);
    cycle(0, 0, 0);
    cycle(1, 0, 0);
    if (idle_violations != 0) $fatal(1, "sram idle rule: %0d breaches on a legal sequence: FAIL", idle_violations);

    // A read through the BIST port in the cycle after the switch
    cycle(0, 0, 0);
    cycle(0, 1, 1);
    cycle(0, 1, 0);
    cycle(0, 1, 0);
    if (placed[1][2] != 1) $fatal(1, "sram idle rule: the model did not place itself as memory 2 of partition 1: FAIL");
    if (idle_violations != 0) $fatal(1, "sram idle rule: %0d accesses next to a change of A_BIST_EN: FAIL", idle_violations);
    $display("sram idle rule: no breach found: PASS");
    $finish;
  end
endmodule

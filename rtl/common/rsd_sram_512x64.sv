// 512 x 64 single-port SRAM with the registers of its BIST port
module rsd_sram_512x64 (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        write,
  input  logic        read,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  output logic [63:0] rdata,
  input  logic        mbist_select,
  input  logic        mbist_enable,
  input  logic        mbist_write,
  input  logic        mbist_read,
  input  logic [8:0]  mbist_addr,
  input  logic [1:0]  mbist_data,
  input  logic [1:0]  mbist_mask
);

  logic       bist_en;
  logic       bist_men;
  logic       bist_wen;
  logic       bist_ren;
  logic [8:0] bist_addr;
  logic [1:0] bist_din;
  logic [1:0] bist_bm;

  // BIST pin registers, placed beside the macro like the functional ones
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bist_en  <= 1'b0;
      bist_men <= 1'b0;
    end else begin
      bist_en  <= mbist_select;
      bist_men <= mbist_enable;
    end
  end

  always_ff @(posedge clk) begin
    bist_wen  <= mbist_write;
    bist_ren  <= mbist_read;
    bist_addr <= mbist_addr;
    bist_din  <= mbist_data;
    bist_bm   <= mbist_mask;
  end

  // A_DLY is tied high as the macro's datasheet asks. The macro's multiplexer also selects the
  // clock, so both clock pins take clk. Test mode keeps scan shift and capture off the BIST port.
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (enable),
    .A_WEN      (write),
    .A_REN      (read),
    .A_ADDR     (addr),
    .A_DIN      (wdata),
    .A_DLY      (1'b1),
    .A_DOUT     (rdata),
    .A_BM       (wmask),
    .A_BIST_CLK (clk),
    .A_BIST_EN  (bist_en && !test_mode),
    .A_BIST_MEN (bist_men && !test_mode),
    .A_BIST_WEN (bist_wen),
    .A_BIST_REN (bist_ren),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN ({32{bist_din}}),
    .A_BIST_BM  ({32{bist_bm}})
  );

endmodule

// -----------------------------------------------------------------------------
// pcc_sram_512x32.sv : single-port 512x32 SRAM wrapper
// -----------------------------------------------------------------------------

module pcc_sram_512x32 (
  input  logic        clk,
  input  logic        mem_enable,
  input  logic        write_enable,
  input  logic        read_enable,
  input  logic [8:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  // BIST port tied off, A_DLY high and every bit mask bit set; the
  // enables, address and data must come straight from registers for hold
  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (mem_enable),
    .A_WEN       (write_enable),
    .A_REN       (read_enable),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ({9{1'b0}}),
    .A_BIST_DIN  ({32{1'b0}}),
    .A_BIST_BM   ({32{1'b0}})
  );

endmodule

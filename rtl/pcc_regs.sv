// -----------------------------------------------------------------------------
// pcc_regs.sv : register bank on ctrl_clk
// -----------------------------------------------------------------------------

module pcc_regs
  import pcc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // register port
  input  logic        e_reg_req,
  input  logic        e_reg_write,
  input  logic [7:0]  e_reg_addr,
  input  logic [31:0] e_reg_wdata,
  output logic        e_reg_ack,
  output logic [31:0] e_reg_rdata,

  // configuration handshake to the core
  output logic        cfg_req,
  output logic [1:0]  cfg_data,
  input  logic        cfg_ack,

  // indirect access handshake to the core
  output logic        ind_req,
  output logic        ind_write,
  output logic [2:0]  ind_mem,
  output logic [8:0]  ind_word,
  output logic [63:0] ind_wdata,
  input  logic        ind_ack,
  input  logic [63:0] ind_rdata,
  input  logic        ind_error,

  // core status, asynchronous
  input  logic        core_ready
);

endmodule

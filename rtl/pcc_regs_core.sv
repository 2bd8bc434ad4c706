// -----------------------------------------------------------------------------
// pcc_regs_core.sv : core side of the register crossings
// -----------------------------------------------------------------------------

module pcc_regs_core
  import pcc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_ready,

  // configuration handshake from ctrl_clk
  input  logic        cfg_req,
  input  logic [1:0]  cfg_data,
  output logic        cfg_ack,
  output logic        cancel_en,
  output logic        adapt_en,

  // indirect access handshake from ctrl_clk
  input  logic        ind_req,
  input  logic        ind_write,
  input  logic [2:0]  ind_mem,
  input  logic [8:0]  ind_word,
  input  logic [63:0] ind_wdata,
  output logic        ind_ack,
  output logic [63:0] ind_rdata,
  output logic        ind_error,

  // indirect memory bus: 0 to 3 reference banks, 4 tap store, 5 slot store
  output logic        mem_req,
  output logic        mem_write,
  output logic [2:0]  mem_sel,
  output logic [8:0]  mem_word,
  output logic [63:0] mem_wdata,
  input  logic        mem_done,
  input  logic [63:0] mem_rdata
);

endmodule

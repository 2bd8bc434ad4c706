// -----------------------------------------------------------------------------
// pcc_regs.sv : register bank on ctrl_clk
// -----------------------------------------------------------------------------

module pcc_regs
  import pcc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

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

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [7:0] ADDR_ID           = 8'h00;
  localparam logic [7:0] ADDR_CTRL         = 8'h04;
  localparam logic [7:0] ADDR_STATUS       = 8'h08;
  localparam logic [7:0] ADDR_IND_ADDR     = 8'h0C;
  localparam logic [7:0] ADDR_IND_WDATA_LO = 8'h10;
  localparam logic [7:0] ADDR_IND_WDATA_HI = 8'h14;
  localparam logic [7:0] ADDR_IND_CMD      = 8'h18;
  localparam logic [7:0] ADDR_IND_RDATA_LO = 8'h1C;
  localparam logic [7:0] ADDR_IND_RDATA_HI = 8'h20;

  localparam logic [31:0] ID_VALUE = 32'h5043_0000 | 32'(NUM_TAPS);

  // ---------------------------------------------------------------------------
  // Crossings into ctrl_clk
  // ---------------------------------------------------------------------------

  logic core_ready_sync;
  logic cfg_ack_sync;
  logic ind_ack_sync;

  // These synchronizers keep no reset, so they still follow the core through
  // a ctrl reset. An IND_CMD in the first clock after the reset then sees
  // the true core_ready, and no request is raised while an acknowledge of
  // a request cut by the reset is still high.
  pcc_sync2 #(
    .WIDTH       (3),
    .RESET_VALUE (1'b0)
  ) u_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     ({core_ready, cfg_ack, ind_ack}),
    .q     ({core_ready_sync, cfg_ack_sync, ind_ack_sync})
  );

  // ---------------------------------------------------------------------------
  // Request decode
  // ---------------------------------------------------------------------------

  logic take;
  logic write_ctrl;
  logic write_ind_addr;
  logic write_wdata_lo;
  logic write_wdata_hi;
  logic write_ind_cmd;

  assign take           = e_reg_req && !e_reg_ack;
  assign write_ctrl     = take && e_reg_write && (e_reg_addr == ADDR_CTRL);
  assign write_ind_addr = take && e_reg_write && (e_reg_addr == ADDR_IND_ADDR);
  assign write_wdata_lo = take && e_reg_write && (e_reg_addr == ADDR_IND_WDATA_LO);
  assign write_wdata_hi = take && e_reg_write && (e_reg_addr == ADDR_IND_WDATA_HI);
  assign write_ind_cmd  = take && e_reg_write && (e_reg_addr == ADDR_IND_CMD);

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  logic        cancel_en;
  logic        adapt_en;
  logic [8:0]  addr_word;
  logic [2:0]  addr_mem;
  logic [63:0] wdata;
  logic [63:0] rdata;
  logic        ind_busy;
  logic        ind_failed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cancel_en <= 1'b1;
      adapt_en  <= 1'b1;
      addr_word <= '0;
      addr_mem  <= '0;
      wdata     <= '0;
    end else begin
      if (write_ctrl) begin
        cancel_en <= e_reg_wdata[0];
        adapt_en  <= e_reg_wdata[1];
      end
      if (write_ind_addr) begin
        addr_word <= e_reg_wdata[8:0];
        addr_mem  <= e_reg_wdata[14:12];
      end
      if (write_wdata_lo) begin
        wdata[31:0] <= e_reg_wdata;
      end
      if (write_wdata_hi) begin
        wdata[63:32] <= e_reg_wdata;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration handshake
  // ---------------------------------------------------------------------------

  logic cfg_pending;
  logic core_ready_seen;
  logic core_ready_rise;

  // CTRL is sent again on the first clock with the core seen ready after
  // either reset, so that the core's copy never parts from the register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready_seen <= 1'b0;
    end else begin
      core_ready_seen <= core_ready_sync;
    end
  end

  assign core_ready_rise = core_ready_sync && !core_ready_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_pending <= 1'b0;
      cfg_req     <= 1'b0;
    end else begin
      if (cfg_req && cfg_ack_sync) begin
        cfg_req <= 1'b0;
      end else if (cfg_pending && !cfg_req && !cfg_ack_sync) begin
        cfg_req <= 1'b1;
      end

      if (write_ctrl || core_ready_rise) begin
        cfg_pending <= 1'b1;
      end else if (!cfg_req && !cfg_ack_sync) begin
        cfg_pending <= 1'b0;
      end
    end
  end

  // The bundled data keep no reset: a ctrl reset that cuts a request must
  // not change them while the core may still be sampling them.
  always_ff @(posedge clk) begin
    if (cfg_pending && !cfg_req && !cfg_ack_sync) begin
      cfg_data <= {adapt_en, cancel_en};
    end
  end

  // ---------------------------------------------------------------------------
  // Indirect access
  // ---------------------------------------------------------------------------

  logic ind_start;
  logic ind_finish;

  assign ind_start  = write_ind_cmd && !ind_busy;
  assign ind_finish = ind_req && ind_ack_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ind_busy   <= 1'b0;
      ind_failed <= 1'b0;
      ind_req    <= 1'b0;
    end else begin
      if (ind_start) begin
        ind_busy   <= core_ready_sync;
        ind_failed <= !core_ready_sync;
      end else if (ind_finish) begin
        ind_busy   <= 1'b0;
        ind_failed <= ind_error;
      end

      if (ind_finish) begin
        ind_req <= 1'b0;
      end else if (ind_busy && !ind_req && !ind_ack_sync) begin
        ind_req <= 1'b1;
      end
    end
  end

  // The read word and the answer below are clocked only when they can
  // change. Their gates are placed by hand, because synthesis infers none
  // from an enable that comes from a register on the scan-bypassed reset.
  logic rdata_clk;

  pcc_clock_gate u_rdata_gate (
    .clk     (clk),
    .enable  (ind_finish),
    .scan_en (scan_en),
    .gclk    (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else if (!ind_error && !ind_write) begin
      rdata <= ind_rdata;
    end
  end

  // held from the command until the next one, through a ctrl reset
  always_ff @(posedge clk) begin
    if (ind_start) begin
      ind_write <= e_reg_wdata[0];
      ind_mem   <= addr_mem;
      ind_word  <= addr_word;
      ind_wdata <= wdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Acknowledge and read data
  // ---------------------------------------------------------------------------

  logic [31:0] read_value;

  always_comb begin
    case (e_reg_addr)
      ADDR_ID:           read_value = ID_VALUE;
      ADDR_CTRL:         read_value = {30'd0, adapt_en, cancel_en};
      ADDR_STATUS:       read_value = {29'd0, ind_failed, ind_busy, core_ready_sync};
      ADDR_IND_ADDR:     read_value = {17'd0, addr_mem, 3'd0, addr_word};
      ADDR_IND_WDATA_LO: read_value = wdata[31:0];
      ADDR_IND_WDATA_HI: read_value = wdata[63:32];
      ADDR_IND_RDATA_LO: read_value = rdata[31:0];
      ADDR_IND_RDATA_HI: read_value = rdata[63:32];
      default:           read_value = '0;
    endcase
  end

  // the read answer is non-zero only in the clock after a take
  logic answer_clk;

  pcc_clock_gate u_answer_gate (
    .clk     (clk),
    .enable  (e_reg_req || e_reg_ack),
    .scan_en (scan_en),
    .gclk    (answer_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e_reg_ack <= 1'b0;
    end else begin
      e_reg_ack <= take;
    end
  end

  always_ff @(posedge answer_clk or negedge rst_n) begin
    if (!rst_n) begin
      e_reg_rdata <= '0;
    end else if (take && !e_reg_write) begin
      e_reg_rdata <= read_value;
    end else begin
      e_reg_rdata <= '0;
    end
  end

endmodule

// -----------------------------------------------------------------------------
// pcc_regs_core.sv : core side of the register crossings
// -----------------------------------------------------------------------------

module pcc_regs_core
  import pcc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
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

  // ---------------------------------------------------------------------------
  // Crossings into core_clk
  // ---------------------------------------------------------------------------

  logic cfg_req_sync;
  logic ind_req_sync;

  pcc_sync2 #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_sync_cfg_req (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cfg_req),
    .q     (cfg_req_sync)
  );

  pcc_sync2 #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_sync_ind_req (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ind_req),
    .q     (ind_req_sync)
  );

  // ---------------------------------------------------------------------------
  // Configuration copy
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack   <= 1'b0;
      cancel_en <= 1'b1;
      adapt_en  <= 1'b1;
    end else begin
      cfg_ack <= cfg_req_sync;
      if (cfg_req_sync && !cfg_ack) begin
        cancel_en <= cfg_data[0];
        adapt_en  <= cfg_data[1];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Indirect dispatch
  // ---------------------------------------------------------------------------

  logic in_flight;
  logic withdrawn;
  logic take;
  logic refuse;

  assign take   = ind_req_sync && !ind_ack && !in_flight;
  assign refuse = !core_ready
                  || (ind_mem[2:1] == 2'b11)
                  || (ind_mem == MEM_SLOT && ind_word[8:6] != 3'd0);

  // A request that drops while its access is in flight was cut by a ctrl
  // reset. The access still completes, but it is not answered, because a
  // later request may already be up and must not take this one's answer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_req   <= 1'b0;
      in_flight <= 1'b0;
      withdrawn <= 1'b0;
      ind_ack   <= 1'b0;
    end else begin
      mem_req <= take && !refuse;

      if (take) begin
        in_flight <= !refuse;
        withdrawn <= 1'b0;
      end else if (in_flight) begin
        if (mem_done) begin
          in_flight <= 1'b0;
        end
        if (!ind_req_sync) begin
          withdrawn <= 1'b1;
        end
      end

      if (take) begin
        ind_ack <= refuse;
      end else if (in_flight && mem_done) begin
        ind_ack <= ind_req_sync && !withdrawn;
      end else if (!ind_req_sync) begin
        ind_ack <= 1'b0;
      end
    end
  end

  // The answer's error bit keeps no reset. A core reset while the control
  // side still takes an acknowledge must not clear it under that clock, and
  // every command after the reset is refused until core_ready rises.
  always_ff @(posedge clk) begin
    if (take) begin
      ind_error <= refuse;
    end
  end

  // Bus held from the take until the next one, so a store or bank may
  // use it until mem_done. The data register returns the read word. The
  // gate is placed by hand, because synthesis infers none from an enable
  // that comes from a register on the scan-bypassed reset.
  logic bus_load;
  logic bus_clk;

  assign bus_load = take || (in_flight && mem_done && !mem_write);

  pcc_clock_gate u_bus_gate (
    .clk     (clk),
    .enable  (bus_load),
    .scan_en (scan_en),
    .gclk    (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    if (take) begin
      mem_write <= ind_write;
      mem_sel   <= ind_mem;
      mem_word  <= ind_word;
      mem_wdata <= ind_wdata;
    end else begin
      mem_wdata[31:0] <= mem_rdata[31:0];
      if (mem_sel[2]) begin
        mem_wdata[63:32] <= mem_rdata[63:32];
      end else begin
        mem_wdata[63:32] <= '0;
      end
    end
  end

  assign ind_rdata = mem_wdata;

endmodule

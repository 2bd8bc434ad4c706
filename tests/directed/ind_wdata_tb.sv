// -----------------------------------------------------------------------------
// ind_wdata_tb.sv : IND_WDATA holds its last write until the next write
// -----------------------------------------------------------------------------
//
// IND_WDATA_LO and IND_WDATA_HI are read-write registers that IND_CMD writes
// to memory (interface, sections 3.2 and 3.3). Each trial writes both halves
// in one of three orders around IND_ADDR, with idle clocks and reads between,
// and checks at the ports:
//   - both halves read back before and after the command;
//   - the indirect write of the tap store sets no ind_error;
//   - an indirect read of the same word returns both halves in IND_RDATA.
// Half of the trials drive e_reg_wdata to zero outside write requests, as the
// main bench does; the other half drive a new value in every clock outside
// write requests, which the port must ignore (interface, section 3.1).

`timescale 1ns / 1ps

module ind_wdata_tb;

  localparam logic [7:0] ADDR_STATUS       = 8'h08;
  localparam logic [7:0] ADDR_IND_ADDR     = 8'h0C;
  localparam logic [7:0] ADDR_IND_WDATA_LO = 8'h10;
  localparam logic [7:0] ADDR_IND_WDATA_HI = 8'h14;
  localparam logic [7:0] ADDR_IND_CMD      = 8'h18;
  localparam logic [7:0] ADDR_IND_RDATA_LO = 8'h1C;
  localparam logic [7:0] ADDR_IND_RDATA_HI = 8'h20;
  localparam int         POLL_LIMIT        = 64;
  localparam int         TRIALS            = 48;
  localparam logic [2:0] MEM_TAPS          = 3'd4;

  real core_period_ns = 8.695;
  real ctrl_period_ns = 20.0;

  logic        core_clk = 1'b0;
  logic        ctrl_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        ctrl_rst_n = 1'b0;
  logic        e_reg_req = 1'b0;
  logic        e_reg_write = 1'b0;
  logic [7:0]  e_reg_addr = '0;
  logic [31:0] e_reg_wdata = '0;
  logic        e_reg_ack;
  logic [31:0] e_reg_rdata;
  logic        w_desc_tready;
  logic        w_ref_tready;
  logic [11:0] s_comp_i;
  logic [11:0] s_comp_q;
  logic        s_comp_valid;
  logic [31:0] s_ts;
  logic        e_stat_valid;
  logic [63:0] e_stat_data;
  logic [11:0] scan_out;

  int errors = 0;
  int checks = 0;

  // Outside write requests e_reg_wdata is zero, or a new value in each clock
  bit          junk_on = 1'b0;
  logic [31:0] junk_state = 32'h2545_F491;

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------

  gorzow_pcc dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .n_comp_i      (12'd0),
    .n_comp_q      (12'd0),
    .n_comp_valid  (1'b0),
    .n_ts          (32'd0),
    .s_comp_i      (s_comp_i),
    .s_comp_q      (s_comp_q),
    .s_comp_valid  (s_comp_valid),
    .s_ts          (s_ts),
    .w_desc_tdata  (64'd0),
    .w_desc_tvalid (1'b0),
    .w_desc_tready (w_desc_tready),
    .w_ref_tdata   (32'd0),
    .w_ref_tvalid  (1'b0),
    .w_ref_tlast   (1'b0),
    .w_ref_tready  (w_ref_tready),
    .e_stat_valid  (e_stat_valid),
    .e_stat_data   (e_stat_data),
    .ctrl_clk      (ctrl_clk),
    .ctrl_rst_n    (ctrl_rst_n),
    .e_reg_req     (e_reg_req),
    .e_reg_write   (e_reg_write),
    .e_reg_addr    (e_reg_addr),
    .e_reg_wdata   (e_reg_wdata),
    .e_reg_ack     (e_reg_ack),
    .e_reg_rdata   (e_reg_rdata),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (12'd0),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) core_clk = !core_clk;
  end

  always #(ctrl_period_ns / 2.0) ctrl_clk = !ctrl_clk;

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------

  task automatic fail(input string text);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, text);
  endtask

  // xorshift32: the data patterns and the values outside write requests
  function automatic logic [31:0] next_value(inout logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic logic [31:0] idle_wdata();
    return junk_on ? next_value(junk_state) : 32'h0;
  endfunction

  // Started at a falling ctrl_clk edge; returns at the falling edge after the
  // acknowledge, with the request low again. A read presents the idle value.
  task automatic register_access(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                                 output logic [31:0] rdata);
    int clocks;

    e_reg_req = 1'b1;
    e_reg_write = write;
    e_reg_addr = address;
    e_reg_wdata = write ? wdata : idle_wdata();
    clocks = 0;
    do begin
      @(negedge ctrl_clk);
      clocks++;
      if (!write)
        e_reg_wdata = idle_wdata();
      if (clocks > 32) begin
        $display("ERROR: register %h: no e_reg_ack", address);
        $display("DIRECTED FAIL ind_wdata: no acknowledge");
        $finish;
      end
    end while (e_reg_ack !== 1'b1);
    rdata = e_reg_rdata;
    @(negedge ctrl_clk);
    e_reg_req = 1'b0;
    e_reg_write = 1'b0;
    e_reg_addr = '0;
    e_reg_wdata = idle_wdata();
  endtask

  task automatic register_write(input logic [7:0] address, input logic [31:0] wdata);
    logic [31:0] unused;
    register_access(1'b1, address, wdata, unused);
  endtask

  task automatic register_read(input logic [7:0] address, output logic [31:0] rdata);
    register_access(1'b0, address, 32'h0, rdata);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input string where);
    logic [31:0] rdata;
    register_read(address, rdata);
    checks++;
    if (rdata !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", where, address, rdata, expected));
  endtask

  // Idle clocks with no request
  task automatic idle(input int clocks);
    repeat (clocks) begin
      @(negedge ctrl_clk);
      e_reg_wdata = idle_wdata();
    end
  endtask

  task automatic wait_status(input int bit_index, input logic value, output logic [31:0] status);
    int polls;

    polls = 0;
    do begin
      register_read(ADDR_STATUS, status);
      polls++;
    end while (status[bit_index] !== value && polls < 4 * POLL_LIMIT);
    if (status[bit_index] !== value) begin
      $display("ERROR: STATUS bit %0d not %b after %0d polls", bit_index, value, polls);
      $display("DIRECTED FAIL ind_wdata: STATUS");
      $finish;
    end
  endtask

  // ---------------------------------------------------------------------------
  // One trial
  // ---------------------------------------------------------------------------

  task automatic trial(input int index, input logic [63:0] data, input logic [8:0] word);
    logic [31:0] ind_addr;
    logic [31:0] status;
    logic [31:0] low;
    logic [31:0] high;
    string       where;
    string       outside;

    ind_addr = {17'd0, MEM_TAPS, 3'd0, word};
    if (junk_on)
      outside = "new values";
    else
      outside = "zero";
    where = $sformatf("trial %0d (order %0d, %s outside writes)", index, index % 3, outside);

    case (index % 3)
      0: begin
        register_write(ADDR_IND_WDATA_HI, data[63:32]);
        idle(3);
        register_write(ADDR_IND_WDATA_LO, data[31:0]);
        register_write(ADDR_IND_ADDR, ind_addr);
      end
      1: begin
        register_write(ADDR_IND_WDATA_LO, data[31:0]);
        register_write(ADDR_IND_WDATA_HI, data[63:32]);
        idle(5);
        register_write(ADDR_IND_ADDR, ind_addr);
      end
      default: begin
        register_write(ADDR_IND_WDATA_HI, data[63:32]);
        register_write(ADDR_IND_ADDR, ind_addr);
        register_write(ADDR_IND_WDATA_LO, data[31:0]);
        idle(1);
      end
    endcase

    expect_register(ADDR_IND_WDATA_HI, data[63:32], {where, ", before IND_CMD"});
    expect_register(ADDR_IND_WDATA_LO, data[31:0], {where, ", before IND_CMD"});

    register_write(ADDR_IND_CMD, 32'h1);
    wait_status(1, 1'b0, status);
    checks++;
    if (status[2] !== 1'b0)
      fail($sformatf("%s: indirect write of tap word %0d set ind_error", where, word));

    expect_register(ADDR_IND_WDATA_HI, data[63:32], {where, ", after IND_CMD"});
    expect_register(ADDR_IND_WDATA_LO, data[31:0], {where, ", after IND_CMD"});

    // read the word back
    register_write(ADDR_IND_CMD, 32'h0);
    wait_status(1, 1'b0, status);
    checks++;
    if (status[2] !== 1'b0)
      fail($sformatf("%s: indirect read of tap word %0d set ind_error", where, word));
    register_read(ADDR_IND_RDATA_LO, low);
    register_read(ADDR_IND_RDATA_HI, high);
    checks++;
    if ({high, low} !== data)
      fail($sformatf("%s: tap word %0d reads back %h, written %h", where, word, {high, low}, data));
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    logic [31:0] status;
    logic [31:0] pattern_state;
    logic [63:0] data;

    repeat (4) @(posedge ctrl_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge ctrl_clk);
    ctrl_rst_n = 1'b1;
    repeat (4) @(negedge ctrl_clk);
    wait_status(0, 1'b1, status);

    expect_register(ADDR_IND_WDATA_HI, 32'h0, "after reset");
    expect_register(ADDR_IND_WDATA_LO, 32'h0, "after reset");

    pattern_state = 32'h9E37_79B9;
    for (int index = 0; index < TRIALS; index++) begin
      junk_on = index >= TRIALS / 2;
      data[63:32] = next_value(pattern_state);
      data[31:0] = next_value(pattern_state);
      // the first trials of each half take fixed patterns
      case (index % (TRIALS / 2))
        0: data = 64'hFFFF_FFFF_0000_0000;
        1: data = 64'h0000_0000_FFFF_FFFF;
        2: data = 64'hA5A5_5A5A_0F0F_F0F0;
        default: ;
      endcase
      // slot s, word 8s + w with w in 0 to 2
      trial(index, data, 9'((index * 8) % 512 + index % 3));
    end

    if (errors == 0)
      $display("DIRECTED PASS ind_wdata: %0d trials, %0d checks", TRIALS, checks);
    else
      $display("DIRECTED FAIL ind_wdata: %0d of %0d checks", errors, checks);
    $finish;
  end

endmodule

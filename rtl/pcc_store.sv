// -----------------------------------------------------------------------------
// pcc_store.sv : tap and slot stores, arbitration and initialization
// -----------------------------------------------------------------------------

module pcc_store
  import pcc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  output logic                core_ready,

  // load store phase, from the scheduler
  input  logic                ld_start,
  input  logic [5:0]          ld_slot,
  output logic                ld_rec_valid,
  output slot_record_t        ld_rec,
  output logic                ld_tap_valid,
  output logic [2:0]          ld_tap_word,
  output logic [63:0]         ld_tap_data,
  output logic                ld_done,

  // write-back, from the solver
  input  logic                wb_req,
  input  logic [5:0]          wb_slot,
  input  tap_t [NUM_TAPS-1:0] wb_taps,
  input  slot_record_t        wb_record,
  output logic                wb_done,

  // indirect access, memories 4 and 5
  input  logic                mem_req,
  input  logic                mem_write,
  input  logic [2:0]          mem_sel,
  input  logic [8:0]          mem_word,
  input  logic [63:0]         mem_wdata,
  output logic                mem_done,
  output logic [63:0]         mem_rdata,

  // clock request
  output logic                busy
);

  // ---------------------------------------------------------------------------
  // Sequence lengths
  // ---------------------------------------------------------------------------

  // load clocks after the start: record back at 3, tap words at 4 .. TW + 3,
  // done at TW + 4 (two register stages around the macro's own clock)
  localparam int LOAD_LAST = TAP_WORDS + 4;
  localparam int LOAD_W    = $clog2(LOAD_LAST + 1);
  localparam int WB_LAST   = TAP_WORDS + 1;
  localparam int WB_W      = $clog2(WB_LAST + 1);

  // tap words, the unused half of an odd last word is zero
  tap_t [2*TAP_WORDS-1:0] wb_taps_padded;
  logic [63:0]            wb_tap_words [TAP_WORDS];

  always_comb begin
    wb_taps_padded = '0;
    wb_taps_padded[NUM_TAPS-1:0] = wb_taps;
    for (int w = 0; w < TAP_WORDS; w++) begin
      wb_tap_words[w] = {wb_taps_padded[2*w+1], wb_taps_padded[2*w]};
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence state
  // ---------------------------------------------------------------------------

  logic [8:0]        init_word;
  logic [LOAD_W-1:0] load_count;
  logic              load_wait;
  logic [5:0]        load_slot;
  logic [WB_W-1:0]   wb_count;
  logic              ind_pending;
  logic [1:0]        ind_stage;

  logic load_go;
  logic load_step;
  logic wb_run;
  logic wb_go;
  logic wb_tap_step;
  logic wb_rec_step;
  logic ind_go;

  // a load starts at ld_start unless a write-back is writing its words
  assign wb_run      = (wb_count != '0);
  assign load_go     = (ld_start || load_wait) && !wb_run;
  assign load_step   = (load_count != '0) && (load_count <= LOAD_W'(TAP_WORDS));

  // grant only with no store phase, no ld_start and no wb_done pending
  assign wb_go       = wb_req && !wb_run && !wb_done && !load_go && !load_step;
  assign wb_tap_step = wb_go || (wb_run && wb_count < WB_W'(TAP_WORDS));
  assign wb_rec_step = (wb_count == WB_W'(TAP_WORDS));

  assign ind_go      = ind_pending && !load_go && !load_step
                       && !wb_tap_step && !wb_rec_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready  <= 1'b0;
      init_word   <= '0;
      load_count  <= '0;
      load_wait   <= 1'b0;
      load_slot   <= '0;
      wb_count    <= '0;
      wb_done     <= 1'b0;
      ind_pending <= 1'b0;
      ind_stage   <= '0;
      mem_done    <= 1'b0;
    end else begin
      // initialization pass
      if (!core_ready) begin
        init_word <= init_word + 9'd1;
        if (init_word == 9'd511) begin
          core_ready <= 1'b1;
        end
      end

      // load
      if (ld_start) begin
        load_slot <= ld_slot;
      end
      if (load_go) begin
        load_wait  <= 1'b0;
        load_count <= LOAD_W'(1);
      end else begin
        if (ld_start) begin
          load_wait <= 1'b1;
        end
        if (load_count == LOAD_W'(LOAD_LAST)) begin
          load_count <= '0;
        end else if (load_count != '0) begin
          load_count <= load_count + LOAD_W'(1);
        end
      end

      // write-back
      if (wb_go) begin
        wb_count <= WB_W'(1);
      end else if (wb_count == WB_W'(WB_LAST)) begin
        wb_count <= '0;
      end else if (wb_run) begin
        wb_count <= wb_count + WB_W'(1);
      end
      wb_done <= (wb_count == WB_W'(WB_LAST));

      // indirect access: issue, macro clock, read data, capture
      if (mem_req && mem_sel[2:1] == 2'b10) begin
        ind_pending <= 1'b1;
      end else if (ind_go) begin
        ind_pending <= 1'b0;
      end
      ind_stage <= {ind_stage[0], ind_go};
      mem_done  <= ind_stage[1];
    end
  end

  // ---------------------------------------------------------------------------
  // SRAM inputs
  // ---------------------------------------------------------------------------

  // The two macros share the address, data and direction registers: no
  // clock needs both with different words, and the initialization writes
  // slot word w with tap word w.
  logic        tap_enable;
  logic        slot_enable;
  logic        sram_write;
  logic        sram_read;
  logic [8:0]  sram_addr;
  logic [63:0] sram_wdata;

  logic [2:0]  load_word;
  logic [2:0]  wb_word;
  logic [5:0]  load_go_slot;
  logic [63:0] wb_tap_data;

  assign load_word    = 3'(load_count - LOAD_W'(1));
  assign wb_word      = 3'(wb_count);
  assign load_go_slot = load_wait ? load_slot : ld_slot;

  always_comb begin
    wb_tap_data = '0;
    for (int w = 0; w < TAP_WORDS; w++) begin
      if (wb_word == 3'(w)) begin
        wb_tap_data = wb_tap_words[w];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_enable  <= 1'b0;
      slot_enable <= 1'b0;
      sram_write  <= 1'b0;
      sram_read   <= 1'b0;
    end else begin
      tap_enable  <= !core_ready || load_step || wb_tap_step || (ind_go && !mem_sel[0]);
      slot_enable <= (!core_ready && init_word[8:6] == 3'd0) || load_go || wb_rec_step
                     || (ind_go && mem_sel[0]);
      sram_write  <= !core_ready || wb_tap_step || wb_rec_step || (ind_go && mem_write);
      sram_read   <= load_go || load_step || (ind_go && !mem_write);
    end
  end

  always_ff @(posedge clk) begin
    if (!core_ready) begin
      sram_addr  <= init_word;
      sram_wdata <= '0;
    end else if (load_go) begin
      sram_addr  <= {3'd0, load_go_slot};
    end else if (load_step) begin
      sram_addr  <= {load_slot, load_word};
    end else if (wb_tap_step) begin
      sram_addr  <= {wb_slot, wb_word};
      sram_wdata <= wb_tap_data;
    end else if (wb_rec_step) begin
      sram_addr  <= {3'd0, wb_slot};
      sram_wdata <= wb_record;
    end else if (ind_go) begin
      sram_addr  <= mem_word;
      sram_wdata <= mem_wdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Macros and read capture
  // ---------------------------------------------------------------------------

  logic [63:0] tap_dout;
  logic [63:0] slot_dout;
  logic [63:0] tap_q;
  logic [63:0] slot_q;

  pcc_sram_512x64 u_tap_store (
    .clk          (clk),
    .mem_enable   (tap_enable),
    .write_enable (sram_write),
    .read_enable  (sram_read),
    .addr         (sram_addr),
    .wdata        (sram_wdata),
    .rdata        (tap_dout)
  );

  pcc_sram_64x64 u_slot_store (
    .clk          (clk),
    .mem_enable   (slot_enable),
    .write_enable (sram_write),
    .read_enable  (sram_read),
    .addr         (sram_addr[5:0]),
    .wdata        (sram_wdata),
    .rdata        (slot_dout)
  );

  always_ff @(posedge clk) begin
    tap_q  <= tap_dout;
    slot_q <= slot_dout;
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  assign ld_rec_valid = (load_count == LOAD_W'(3));
  assign ld_rec       = slot_q;
  assign ld_tap_valid = (load_count >= LOAD_W'(4)) && (load_count < LOAD_W'(LOAD_LAST));
  assign ld_tap_word  = 3'(load_count - LOAD_W'(4));
  assign ld_tap_data  = tap_q;
  assign ld_done      = (load_count == LOAD_W'(LOAD_LAST));

  // the bus holds mem_sel until mem_done
  assign mem_rdata = mem_sel[0] ? slot_q : tap_q;

  // the enables keep the clock for the macro's own clock of each access
  assign busy = !core_ready || tap_enable || slot_enable || (load_count != '0) || load_wait
                || wb_run || wb_done || ind_pending || (ind_stage != '0) || mem_done;

endmodule

// -----------------------------------------------------------------------------
// pcc_refwin.sv : reference window, packet pairing and bank access
// -----------------------------------------------------------------------------

module pcc_refwin
  import pcc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_ready,

  // west: reference feed
  input  logic [31:0] w_ref_tdata,
  input  logic        w_ref_tvalid,
  input  logic        w_ref_tlast,
  output logic        w_ref_tready,

  // pairing with the oldest queued descriptor that has no packet
  input  logic        pair_valid,
  input  logic [31:0] pair_t0,
  input  logic [3:0]  pair_id,
  input  logic        pair_dead,
  output logic        pair_hit,
  output logic        pair_after,

  // the rest of this descriptor's packet is discarded
  input  logic        abort_valid,
  input  logic [3:0]  abort_id,

  // the packet being written or discarded keeps its number
  output logic        packet_held,
  output logic [3:0]  packet_id,

  // oldest sample in use: a word must stay less than 2048 samples after it
  input  logic        limit_valid,
  input  logic [31:0] limit_ts,

  // active burst, for the underflow check
  input  logic [3:0]  active_id,
  input  logic        active_paired,

  // interpolator reads: four samples from rd_ts, one per bank
  input  logic        rd_req,
  input  logic [31:0] rd_ts,
  output logic        rd_underflow,
  output logic        rd_valid,
  output tap_t [3:0]  rd_data,

  // indirect access, memories 0 to 3
  input  logic        mem_req,
  input  logic        mem_write,
  input  logic [1:0]  mem_bank,
  input  logic [8:0]  mem_word,
  input  logic [31:0] mem_wdata,
  output logic        mem_done,
  output logic [31:0] mem_rdata,

  output logic        busy
);

  typedef enum logic [1:0] {
    DISCARD,
    HEADER,
    WRITE
  } state_t;

  state_t      state;
  logic [31:0] cur_ts;
  logic [3:0]  cur_id;
  logic        cur_held;

  logic [1:0]  fifo_count;
  logic        expect_header;
  logic        expect_header_next;
  logic [31:0] fifo_data [2];
  logic        fifo_last [2];
  logic        push;
  logic        pop;
  logic        head_valid;
  logic [31:0] head_data;
  logic        head_last;

  logic [31:0] header_diff;
  logic [31:0] target_diff;
  logic        header_equal;
  logic        header_before;
  logic [31:0] space_diff;
  logic        space_ok;
  logic        stale;
  logic        word_go;
  logic        write_go;
  logic [31:0] written_diff;

  logic        ind_pending;
  logic        ind_write;
  logic [1:0]  ind_bank;
  logic [8:0]  ind_word;
  logic [31:0] ind_wdata;
  logic        ind_go;
  logic        ind_clash;
  logic [2:0]  ind_pipe;
  logic [1:0]  ind_bank_pipe [3];

  logic [2:0]  rd_pipe;
  logic [1:0]  rot_pipe [3];

  logic        bank_men [4];
  logic        bank_wen [4];
  logic        bank_ren [4];
  logic [8:0]  bank_addr [4];
  logic [31:0] bank_wdata [4];
  logic [31:0] bank_rdata [4];
  logic [31:0] bank_q [4];

  // ---------------------------------------------------------------------------
  // Input buffer, two words
  // ---------------------------------------------------------------------------

  assign push       = w_ref_tvalid && w_ref_tready;

  // the word after a tlast is a header, refused while no descriptor waits
  assign expect_header_next = push ? w_ref_tlast : expect_header;
  assign head_valid = fifo_count != 0;
  assign head_data  = fifo_data[0];
  assign head_last  = fifo_last[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_count    <= '0;
      expect_header <= 1'b0;
      w_ref_tready  <= 1'b0;
      for (int k = 0; k < 2; k++) begin
        fifo_data[k] <= '0;
        fifo_last[k] <= 1'b0;
      end
    end else begin
      fifo_count    <= fifo_count + 2'(push) - 2'(pop);
      expect_header <= expect_header_next;
      w_ref_tready  <= core_ready && (fifo_count + 2'(push) - 2'(pop)) != 2'd2
                       && !(expect_header_next && !pair_valid);
      if (pop) begin
        fifo_data[0] <= fifo_data[1];
        fifo_last[0] <= fifo_last[1];
      end
      if (push) begin
        if (fifo_count == 2'd0 || (fifo_count == 2'd1 && pop)) begin
          fifo_data[0] <= w_ref_tdata;
          fifo_last[0] <= w_ref_tlast;
        end else begin
          fifo_data[1] <= w_ref_tdata;
          fifo_last[1] <= w_ref_tlast;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Header pairing and writes
  // ---------------------------------------------------------------------------

  assign header_diff   = head_data - pair_t0;
  assign target_diff   = pair_t0 - head_data;
  assign header_equal  = header_diff == 32'd0;
  assign header_before = target_diff != 32'd0 && !target_diff[31];

  // A word before the oldest sample in use is needed by no burst that can
  // still load. It is taken from the feed but not written, since its index
  // would alias a sample in use.
  assign space_diff = cur_ts - limit_ts;
  assign stale      = limit_valid && space_diff[31];
  assign space_ok   = !limit_valid || stale || space_diff < 32'(WINDOW_SIZE);
  assign word_go    = state == WRITE && head_valid && space_ok && (stale || !rd_req);
  assign write_go   = word_go && !stale;

  assign pair_hit   = state == HEADER && head_valid && pair_valid && header_equal;
  assign pair_after = state == HEADER && head_valid && pair_valid && !header_equal
                      && !header_before;

  always_comb begin
    pop = 1'b0;
    case (state)
      DISCARD: pop = head_valid;
      HEADER:  pop = head_valid && pair_valid && (header_equal || header_before);
      WRITE:   pop = word_go;
      default: pop = 1'b0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      // the tail of a packet cut by the reset is never paired
      state    <= DISCARD;
      cur_ts   <= '0;
      cur_id   <= '0;
      cur_held <= 1'b0;
    end else begin
      if (pop && head_last) begin
        state    <= HEADER;
        cur_held <= 1'b0;
      end else begin
        case (state)
          HEADER: begin
            if (pair_hit) begin
              state    <= pair_dead ? DISCARD : WRITE;
              cur_ts   <= pair_t0 - 32'(LOAD_LEAD);
              cur_id   <= pair_id;
              cur_held <= 1'b1;
            end else if (pop) begin
              state <= DISCARD;
            end
          end
          WRITE: begin
            if (abort_valid && abort_id == cur_id) begin
              state <= DISCARD;
            end
          end
          default: state <= state;
        endcase
      end
      if (word_go) begin
        cur_ts <= cur_ts + 32'd1;
      end
    end
  end

  assign packet_held = cur_held;
  assign packet_id   = cur_id;

  // ---------------------------------------------------------------------------
  // Underflow: the newest of the four samples must already be written
  // ---------------------------------------------------------------------------

  assign written_diff = cur_ts - (rd_ts + 32'd3);
  assign rd_underflow = rd_req && (!active_paired
                        || (state == WRITE && cur_id == active_id
                            && (written_diff == 32'd0 || written_diff[31])));

  // ---------------------------------------------------------------------------
  // Indirect access, served when neither a read nor a write wants its bank
  // ---------------------------------------------------------------------------

  assign ind_clash = write_go && cur_ts[1:0] == ind_bank;
  assign ind_go    = ind_pending && !rd_req && !ind_clash;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ind_pending <= 1'b0;
      ind_write   <= 1'b0;
      ind_bank    <= '0;
      ind_word    <= '0;
      ind_wdata   <= '0;
      ind_pipe    <= '0;
      for (int k = 0; k < 3; k++) begin
        ind_bank_pipe[k] <= '0;
      end
    end else begin
      if (mem_req) begin
        ind_pending <= 1'b1;
        ind_write   <= mem_write;
        ind_bank    <= mem_bank;
        ind_word    <= mem_word;
        ind_wdata   <= mem_wdata;
      end else if (ind_go) begin
        ind_pending <= 1'b0;
      end
      ind_pipe         <= {ind_pipe[1:0], ind_go};
      ind_bank_pipe[0] <= ind_bank;
      ind_bank_pipe[1] <= ind_bank_pipe[0];
      ind_bank_pipe[2] <= ind_bank_pipe[1];
    end
  end

  assign mem_done  = ind_pipe[2];
  assign mem_rdata = mem_done ? bank_q[ind_bank_pipe[2]] : 32'd0;

  // ---------------------------------------------------------------------------
  // Bank inputs, registered: read first, then the feed, then the host, each
  // bank on its own
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 4; b++) begin
        bank_men[b]   <= 1'b0;
        bank_wen[b]   <= 1'b0;
        bank_ren[b]   <= 1'b0;
        bank_addr[b]  <= '0;
        bank_wdata[b] <= '0;
      end
    end else begin
      for (int b = 0; b < 4; b++) begin
        bank_men[b] <= 1'b0;
        bank_wen[b] <= 1'b0;
        bank_ren[b] <= 1'b0;
        if (rd_req) begin
          bank_men[b]  <= 1'b1;
          bank_ren[b]  <= 1'b1;
          bank_addr[b] <= 9'((rd_ts + 32'((b - int'(rd_ts[1:0])) & 3)) >> 2);
        end else if (write_go && cur_ts[1:0] == 2'(b)) begin
          bank_men[b]   <= 1'b1;
          bank_wen[b]   <= 1'b1;
          bank_addr[b]  <= cur_ts[10:2];
          bank_wdata[b] <= head_data;
        end else if (ind_go && ind_bank == 2'(b)) begin
          bank_men[b]   <= 1'b1;
          bank_wen[b]   <= ind_write;
          bank_ren[b]   <= !ind_write;
          bank_addr[b]  <= ind_word;
          bank_wdata[b] <= ind_wdata;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Banks, each read captured beside its macro
  // ---------------------------------------------------------------------------

  for (genvar b = 0; b < 4; b++) begin : g_bank
    pcc_sram_512x32 u_sram (
      .clk          (clk),
      .mem_enable   (bank_men[b]),
      .write_enable (bank_wen[b]),
      .read_enable  (bank_ren[b]),
      .addr         (bank_addr[b]),
      .wdata        (bank_wdata[b]),
      .rdata        (bank_rdata[b])
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_q[b] <= '0;
      end else begin
        bank_q[b] <= bank_rdata[b];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read data, in sample order
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_pipe <= '0;
      for (int k = 0; k < 3; k++) begin
        rot_pipe[k] <= '0;
      end
    end else begin
      rd_pipe     <= {rd_pipe[1:0], rd_req};
      rot_pipe[0] <= rd_ts[1:0];
      rot_pipe[1] <= rot_pipe[0];
      rot_pipe[2] <= rot_pipe[1];
    end
  end

  assign rd_valid = rd_pipe[2];

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      rd_data[m] = bank_q[(int'(rot_pipe[2]) + m) & 3];
    end
  end

  assign busy = head_valid || ind_pending || ind_pipe != 0 || rd_pipe != 0
                || bank_men[0] || bank_men[1] || bank_men[2] || bank_men[3];

  // A pending host access goes within 8 clocks: fill reads come every second
  // clock, step reads once a period, and the feed writes a bank at most once
  // in four writes, so no 8 clocks in a row can all be taken.
  logic ind_held;

  assign ind_held = ind_pending && !ind_go;

  host_access_within_8_clocks : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
      !(ind_held && $past(ind_held, 1) && $past(ind_held, 2) && $past(ind_held, 3)
        && $past(ind_held, 4) && $past(ind_held, 5) && $past(ind_held, 6) && $past(ind_held, 7))
  );

endmodule

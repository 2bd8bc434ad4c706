// -----------------------------------------------------------------------------
// pcc_sched_queue.sv : descriptor queue of the scheduler
// -----------------------------------------------------------------------------

module pcc_sched_queue
  import pcc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_ready,

  // west: descriptor feed, bits 63:50 reserved
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] w_desc_tdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        w_desc_tvalid,
  output logic        w_desc_tready,

  // head: oldest descriptor not loaded
  output logic        head_valid,
  output logic [31:0] head_t0,
  output logic [11:0] head_len_m1,
  output logic [5:0]  head_slot,
  output logic [3:0]  head_id,
  output logic [1:0]  head_packet,
  input  logic        head_load,
  input  logic        head_drop,

  // the loaded burst leaves at its hand-off
  input  logic        burst_free,

  // numbers held outside the queue
  input  logic        loaded_held,
  input  logic [3:0]  loaded_id,
  input  logic        waiting_held,
  input  logic [3:0]  waiting_id,
  input  logic        packet_held,
  input  logic [3:0]  packet_id,

  // oldest unloaded descriptor without a packet
  output logic        target_valid,
  output logic        target_is_head,
  output logic [31:0] target_t0,
  output logic [3:0]  target_id,
  input  logic        target_mark,
  input  logic [1:0]  target_packet,

  output logic        busy
);

  localparam int PTR_W = $clog2(QUEUE_DEPTH);

  logic [31:0]      entry_t0     [QUEUE_DEPTH];
  logic [11:0]      entry_len_m1 [QUEUE_DEPTH];
  logic [5:0]       entry_slot   [QUEUE_DEPTH];
  logic [3:0]       entry_id     [QUEUE_DEPTH];
  logic [1:0]       entry_packet [QUEUE_DEPTH];

  logic [PTR_W-1:0] read_ptr;
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W:0]   count;
  logic [PTR_W:0]   paired;
  logic [1:0]       loaded;
  logic [PTR_W:0]   occupancy;
  logic [PTR_W:0]   occupancy_next;
  logic [PTR_W-1:0] target_ptr;
  logic             entry_queued [QUEUE_DEPTH];
  logic [15:0]      id_held;
  logic [3:0]       next_id;
  logic             push;
  logic             pop;
  logic             head_paired;

  assign push = w_desc_tvalid && w_desc_tready;
  assign pop  = head_load || head_drop;

  assign head_valid  = count != 0;
  assign head_t0     = entry_t0[read_ptr];
  assign head_len_m1 = entry_len_m1[read_ptr];
  assign head_slot   = entry_slot[read_ptr];
  assign head_id     = entry_id[read_ptr];
  assign head_packet = entry_packet[read_ptr];
  assign head_paired = head_packet != 2'b00;

  assign target_ptr     = read_ptr + paired[PTR_W-1:0];
  assign target_valid   = paired < count;
  assign target_is_head = paired == 0;
  assign target_t0      = entry_t0[target_ptr];
  assign target_id      = entry_id[target_ptr];

  // A number stays held while a queued descriptor, the loaded or the waiting
  // burst, or the packet in the window carries it. At most QUEUE_DEPTH + 3 =
  // 11 of the 16 numbers are held, so an accepted descriptor always finds a
  // free one.
  always_comb begin
    id_held = '0;
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      entry_queued[k] = {1'b0, PTR_W'(k) - read_ptr} < count;
      if (entry_queued[k]) begin
        id_held[entry_id[k]] = 1'b1;
      end
    end
    if (loaded_held) begin
      id_held[loaded_id] = 1'b1;
    end
    if (waiting_held) begin
      id_held[waiting_id] = 1'b1;
    end
    if (packet_held) begin
      id_held[packet_id] = 1'b1;
    end
  end

  // lowest free number
  always_comb begin
    next_id = '0;
    for (int n = 15; n >= 0; n--) begin
      if (!id_held[n]) begin
        next_id = 4'(n);
      end
    end
  end

  // loaded bursts keep their entries until their hand-offs
  assign occupancy      = count + (PTR_W+1)'(loaded);
  assign occupancy_next = occupancy + (PTR_W+1)'(push) - (PTR_W+1)'(head_drop)
                          - (PTR_W+1)'(burst_free);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ptr      <= '0;
      write_ptr     <= '0;
      count         <= '0;
      paired        <= '0;
      loaded        <= '0;
      w_desc_tready <= 1'b0;
    end else begin
      w_desc_tready <= core_ready && occupancy_next < (PTR_W+1)'(QUEUE_DEPTH);
      count         <= count + (PTR_W+1)'(push) - (PTR_W+1)'(pop);
      paired        <= paired + (PTR_W+1)'(target_mark) - (PTR_W+1)'(pop && head_paired);
      loaded        <= loaded + 2'(head_load) - 2'(burst_free);
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < QUEUE_DEPTH; k++) begin
        entry_t0[k]     <= '0;
        entry_len_m1[k] <= '0;
        entry_slot[k]   <= '0;
        entry_id[k]     <= '0;
        entry_packet[k] <= '0;
      end
    end else begin
      if (target_mark) begin
        entry_packet[target_ptr] <= target_packet;
      end
      if (push) begin
        entry_t0[write_ptr]     <= w_desc_tdata[31:0];
        entry_len_m1[write_ptr] <= w_desc_tdata[43:32];
        entry_slot[write_ptr]   <= w_desc_tdata[49:44];
        entry_id[write_ptr]     <= next_id;
        entry_packet[write_ptr] <= 2'b00;
      end
    end
  end

  assign busy = occupancy != 0;

  // Two descriptors never share a number. Of the queued descriptors, only the
  // one paired with the packet in the window shares its number.
  logic id_shared;

  always_comb begin
    id_shared = loaded_held && waiting_held && loaded_id == waiting_id;
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      if (entry_queued[k]) begin
        for (int m = k + 1; m < QUEUE_DEPTH; m++) begin
          if (entry_queued[m] && entry_id[m] == entry_id[k]) begin
            id_shared = 1'b1;
          end
        end
        if (loaded_held && loaded_id == entry_id[k]) begin
          id_shared = 1'b1;
        end
        if (waiting_held && waiting_id == entry_id[k]) begin
          id_shared = 1'b1;
        end
        if (packet_held && packet_id == entry_id[k] && entry_packet[k] != 2'b01) begin
          id_shared = 1'b1;
        end
      end
    end
  end

  ids_held_once : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1) !id_shared
  );

  free_id_on_accept : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1) push |-> !id_held[next_id]
  );

endmodule

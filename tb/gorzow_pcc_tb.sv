// ------------------------------------------------------------------------------
// gorzow_pcc_tb.sv : self-checking top-level testbench of gorzow_pcc
// ------------------------------------------------------------------------------

`timescale 1ns/1ps

module gorzow_pcc_tb;

  localparam int MAX_SAMPLES   = 1 << 18;
  localparam int MAX_DESCS     = 1 << 14;
  localparam int MAX_REF_WORDS = 1 << 19;
  localparam int MAX_EVENTS    = 1 << 15;
  localparam int MAX_ERRORS    = 50;
  localparam int SHOWN_ERRORS  = 10;
  localparam int LATENCY       = 4;
  localparam int INIT_CLOCKS   = 512;
  localparam int ACK_CLOCKS    = 4;
  localparam int POLL_LIMIT    = 64;

  localparam logic [7:0] ADDR_ID           = 8'h00;
  localparam logic [7:0] ADDR_CTRL         = 8'h04;
  localparam logic [7:0] ADDR_STATUS       = 8'h08;
  localparam logic [7:0] ADDR_IND_ADDR     = 8'h0C;
  localparam logic [7:0] ADDR_IND_WDATA_LO = 8'h10;
  localparam logic [7:0] ADDR_IND_WDATA_HI = 8'h14;
  localparam logic [7:0] ADDR_IND_CMD      = 8'h18;
  localparam logic [7:0] ADDR_IND_RDATA_LO = 8'h1C;
  localparam logic [7:0] ADDR_IND_RDATA_HI = 8'h20;

  localparam int OP_REG_WRITE  = 1;
  localparam int OP_REG_READ   = 2;
  localparam int OP_CORE_RESET = 3;
  localparam int OP_CTRL_RESET = 4;
  localparam int OP_IND_READ   = 5;
  localparam int OP_IND_WRITE  = 6;
  localparam int OP_IND_ERROR  = 7;
  localparam int OP_END        = 8;

  // ----------------------------------------------------------------------------
  // Design under test
  // ----------------------------------------------------------------------------

  logic        core_clk;
  logic        core_rst_n;
  logic [11:0] n_comp_i;
  logic [11:0] n_comp_q;
  logic        n_comp_valid;
  logic [31:0] n_ts;
  logic [11:0] s_comp_i;
  logic [11:0] s_comp_q;
  logic        s_comp_valid;
  logic [31:0] s_ts;
  logic [63:0] w_desc_tdata;
  logic        w_desc_tvalid;
  logic        w_desc_tready;
  logic [31:0] w_ref_tdata;
  logic        w_ref_tvalid;
  logic        w_ref_tlast;
  logic        w_ref_tready;
  logic        e_stat_valid;
  logic [63:0] e_stat_data;
  logic        ctrl_clk;
  logic        ctrl_rst_n;
  logic        e_reg_req;
  logic        e_reg_write;
  logic [7:0]  e_reg_addr;
  logic [31:0] e_reg_wdata;
  logic        e_reg_ack;
  logic [31:0] e_reg_rdata;
  logic        scan_en;
  logic        test_mode;
  logic [11:0] scan_in;
  logic [11:0] scan_out;

  gorzow_pcc dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .n_comp_i      (n_comp_i),
    .n_comp_q      (n_comp_q),
    .n_comp_valid  (n_comp_valid),
    .n_ts          (n_ts),
    .s_comp_i      (s_comp_i),
    .s_comp_q      (s_comp_q),
    .s_comp_valid  (s_comp_valid),
    .s_ts          (s_ts),
    .w_desc_tdata  (w_desc_tdata),
    .w_desc_tvalid (w_desc_tvalid),
    .w_desc_tready (w_desc_tready),
    .w_ref_tdata   (w_ref_tdata),
    .w_ref_tvalid  (w_ref_tvalid),
    .w_ref_tlast   (w_ref_tlast),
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
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ----------------------------------------------------------------------------
  // Case files
  // ----------------------------------------------------------------------------

  logic [63:0]  north_file  [0:MAX_SAMPLES];
  logic [63:0]  south_file  [0:MAX_SAMPLES];
  logic [95:0]  desc_file   [0:MAX_DESCS];
  logic [67:0]  ref_file    [0:MAX_REF_WORDS];
  logic [63:0]  status_file [0:MAX_DESCS];
  logic [63:0]  timing_file [0:MAX_DESCS];
  logic [183:0] event_file  [0:MAX_EVENTS];

  string case_name;
  string case_dir;
  int    north_count;
  int    south_count;
  int    desc_count;
  int    ref_count;
  int    status_count;
  int    timing_count;
  int    event_count;
  int    end_sample;
  bit    case_loaded;

  // ----------------------------------------------------------------------------
  // Errors and end of run
  // ----------------------------------------------------------------------------

  int    error_count;
  string first_error;
  longint core_edge;
  longint ctrl_edge;
  bit    run_over;

  function automatic void error(string message);
    if (run_over)
      return;
    error_count++;
    if (first_error == "")
      first_error = message;
    if (error_count <= SHOWN_ERRORS)
      $display("ERROR clock %0d: %s", core_edge, message);
  endfunction

  function automatic void finish_run(string reason);
    if (run_over)
      return;
    run_over = 1;
    if (error_count > SHOWN_ERRORS)
      $display("%0d errors, %0d shown", error_count, SHOWN_ERRORS);
    if (reason != "")
      $display("BENCH FAIL %s", reason);
    else if (error_count > 0)
      $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
    else
      $display("BENCH PASS");
    $finish;
  endfunction

  // A broken case ends the run where it is found.
  task automatic abort(string reason);
    finish_run(reason);
    wait (!run_over);
  endtask

  function automatic bit readable(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 0;
    $fclose(fd);
    return 1;
  endfunction

  task automatic record_count(input logic [63:0] first_line, input int limit, input string file, output int count);
    if ($isunknown(first_line) || first_line > limit)
      abort($sformatf("%s/%s: bad record count", case_dir, file));
    count = int'(first_line);
  endtask

  task automatic load_case();
    string names [7] = '{"north.hex", "south.hex", "desc.hex", "ref.hex", "status.hex", "timing.hex", "events.hex"};
    string path;
    int    end_index;

    if (!$value$plusargs("case=%s", case_name))
      abort("no +case=NAME given");
    if (!$value$plusargs("case_dir=%s", case_dir))
      case_dir = "tests/cases";
    case_dir = {case_dir, "/", case_name};
    foreach (names[index]) begin
      path = {case_dir, "/", names[index]};
      if (!readable(path))
        abort({"cannot read ", path});
    end

    $readmemh({case_dir, "/north.hex"}, north_file);
    $readmemh({case_dir, "/south.hex"}, south_file);
    $readmemh({case_dir, "/desc.hex"}, desc_file);
    $readmemh({case_dir, "/ref.hex"}, ref_file);
    $readmemh({case_dir, "/status.hex"}, status_file);
    $readmemh({case_dir, "/timing.hex"}, timing_file);
    $readmemh({case_dir, "/events.hex"}, event_file);

    record_count(north_file[0], MAX_SAMPLES, "north.hex", north_count);
    record_count(south_file[0], MAX_SAMPLES, "south.hex", south_count);
    record_count(desc_file[0][63:0], MAX_DESCS, "desc.hex", desc_count);
    record_count(ref_file[0][63:0], MAX_REF_WORDS, "ref.hex", ref_count);
    record_count(status_file[0], MAX_DESCS, "status.hex", status_count);
    record_count(timing_file[0], MAX_DESCS, "timing.hex", timing_count);
    record_count(event_file[0][63:0], MAX_EVENTS, "events.hex", event_count);

    end_index = 0;
    for (int index = 1; index <= event_count; index++)
      if (event_file[index][151:144] == OP_END && end_index == 0)
        end_index = index;
    if (end_index == 0)
      abort("events.hex has no END");
    end_sample = int'(event_file[end_index][183:152]);

    for (int index = 2; index <= north_count; index++)
      if (north_file[index][63:56] == 0)
        abort($sformatf("north.hex: sample %0d has gap 0", index - 1));

    $display("case %s: %0d north, %0d south, %0d descriptors, %0d reference words, %0d status, %0d events",
             case_name, north_count, south_count, desc_count, ref_count, status_count, event_count);
    case_loaded = 1;
  endtask

  // ----------------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------------

  real core_period_ns;

  initial begin
    core_clk = 0;
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 8.695;
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  // ctrl_clk starts at an odd phase so that its edges drift across core_clk.
  initial begin
    ctrl_clk = 0;
    #3.141;
    forever #10.0 ctrl_clk = ~ctrl_clk;
  end

  // ----------------------------------------------------------------------------
  // Shared run state
  // ----------------------------------------------------------------------------

  bit     traffic_on;
  bit     end_reached;
  int     north_next;
  longint north_due_edge;
  int     last_valid_sample;
  int     desc_next;
  int     ref_next;
  bit     desc_taken;
  bit     ref_taken;
  bit     ctrl_events_done;

  int     core_reset_event;
  longint core_reset_assert_edge;
  longint core_reset_release_edge;
  bit     core_reset_active;

  // ----------------------------------------------------------------------------
  // Core clock monitor
  // ----------------------------------------------------------------------------

  logic [31:0] north_ts_history [0:7];
  logic [23:0] north_comp_history [0:7];
  logic        north_valid_history [0:7];
  bit          descriptor_since_reset;
  longint      core_clean;
  bit          core_checks_on;
  bit          south_since_reset;
  int          south_seen;
  longint      south_first_edge;
  longint      south_last_edge;
  int          status_seen_count;
  int          status_by_key [0:16383];
  bit          status_seen [0:MAX_DESCS];
  int          timing_by_key [0:16383];
  longint      valid_edge [0:MAX_SAMPLES];

  // Inputs and the feeds' tready are sampled at the rising edge, as the design sees them.
  always @(posedge core_clk) begin
    core_edge++;
    north_valid_history[core_edge[2:0]] = n_comp_valid;
    north_ts_history[core_edge[2:0]] = n_ts;
    north_comp_history[core_edge[2:0]] = {n_comp_q, n_comp_i};
    desc_taken = w_desc_tvalid === 1'b1 && w_desc_tready === 1'b1;
    ref_taken = w_ref_tvalid === 1'b1 && w_ref_tready === 1'b1;
    if (desc_taken)
      descriptor_since_reset = 1;
    if (core_rst_n === 1'b1)
      core_clean++;
    else
      core_clean = 0;
    if (core_rst_n === 1'b0)
      descriptor_since_reset = 0;
    if (core_rst_n === 1'b0 && core_edge >= 2)
      core_checks_on = 1;
  end

  // Outputs are checked half a clock after the edge that launched them, before the
  // drivers move, since a core reset clears them at once. An early stop keeps a broken
  // design from running the whole case.
  always @(negedge core_clk) begin
    if (error_count >= MAX_ERRORS)
      finish_run("");
    if (core_checks_on && !run_over) begin
      check_core_reset();
      check_south();
      check_status();
    end
    if (traffic_on && !run_over) begin
      drive_north();
      drive_core_reset();
      drive_feeds();
      if (core_edge % 4 == 1)
        check_tready_paths();
    end
  end

  task automatic check_core_reset();
    if (core_clean == 0) begin
      if (s_comp_valid !== 1'b0)
        error("s_comp_valid not low during core reset");
      if (e_stat_valid !== 1'b0)
        error("e_stat_valid not low during core reset");
      if (e_stat_data !== 64'd0)
        error("e_stat_data not zero during core reset");
      south_since_reset = 0;
    end
    if (core_clean <= INIT_CLOCKS) begin
      if (w_desc_tready !== 1'b0)
        error("w_desc_tready not low during core reset or initialization");
      if (w_ref_tready !== 1'b0)
        error("w_ref_tready not low during core reset or initialization");
    end
    if ($isunknown({s_comp_valid, e_stat_valid, w_desc_tready, w_ref_tready}))
      error("unknown value on s_comp_valid, e_stat_valid or a tready");
  endtask

  task automatic check_south();
    logic [63:0] expected;
    logic [63:0] seen;
    logic [2:0]  north_slot;

    // Valid and timestamp against the north pins 4 clocks earlier, away from resets
    north_slot = 3'(core_edge - LATENCY + 1);
    if (core_clean >= 8) begin
      if (s_comp_valid !== north_valid_history[north_slot])
        error($sformatf("s_comp_valid %b, north valid %0d clocks earlier was %b", s_comp_valid, LATENCY,
                        north_valid_history[north_slot]));
      if (south_since_reset && s_ts !== north_ts_history[north_slot])
        error($sformatf("s_ts %h, north timestamp %0d clocks earlier was %h", s_ts, LATENCY,
                        north_ts_history[north_slot]));
      // Until a descriptor is taken nothing can be cancelled, so the composite follows
      // the north pins in every clock.
      if (south_since_reset && !descriptor_since_reset && {s_comp_q, s_comp_i} !== north_comp_history[north_slot])
        error($sformatf("south composite q %h i %h, north %0d clocks earlier was q %h i %h", s_comp_q, s_comp_i,
                        LATENCY, north_comp_history[north_slot][23:12], north_comp_history[north_slot][11:0]));
    end
    if (south_since_reset && $isunknown({s_comp_i, s_comp_q, s_ts}))
      error("unknown value on the south composite or timestamp");

    if (s_comp_valid !== 1'b1)
      return;
    seen = {8'h00, s_ts, s_comp_q, s_comp_i};
    if (south_seen < south_count) begin
      expected = south_file[south_seen + 1];
      if (seen !== expected)
        error($sformatf("south sample %0d: ts %h q %h i %h, expected ts %h q %h i %h", south_seen,
                        seen[55:24], seen[23:12], seen[11:0], expected[55:24], expected[23:12], expected[11:0]));
    end
    else begin
      error($sformatf("south sample %0d (ts %h) beyond the %0d expected", south_seen, s_ts, south_count));
    end
    if (south_seen == 0)
      south_first_edge = core_edge;
    south_last_edge = core_edge;
    south_seen++;
    south_since_reset = 1;
  endtask

  task automatic check_status();
    int index;

    if (e_stat_valid !== 1'b1)
      return;
    if ($isunknown(e_stat_data[13:0])) begin
      error($sformatf("status beat %h with unknown slot or T0", e_stat_data));
      return;
    end
    index = status_by_key[e_stat_data[13:0]];
    if (index == 0) begin
      error($sformatf("unexpected status beat %h", e_stat_data));
      return;
    end
    if (status_seen[index]) begin
      error($sformatf("status beat %h repeated", e_stat_data));
      return;
    end
    status_seen[index] = 1;
    status_seen_count++;
    if (e_stat_data !== status_file[index])
      error($sformatf("status beat %h, expected %h", e_stat_data, status_file[index]));
    check_beat_time(e_stat_data[13:0]);
  endtask

  // The beat's clock counts from the valid of its anchor sample, the burst's
  // last sample or the sample that dropped it, so it shows when the burst
  // handed off and when its write-back ended.
  task automatic check_beat_time(input logic [13:0] key);
    logic [63:0] record;
    int          anchor;
    longint      clocks;

    record = timing_file[timing_by_key[key]];
    anchor = int'(record[47:24]);
    if (anchor >= last_valid_sample + 1 || anchor >= north_count) begin
      error($sformatf("status beat %h before the valid of its anchor sample %0d", e_stat_data, anchor));
      return;
    end
    clocks = core_edge - valid_edge[anchor];
    if (clocks < longint'(record[23:12]) || clocks > longint'(record[11:0]))
      error($sformatf("status beat %h %0d clocks after sample %0d, expected %0d to %0d", e_stat_data, clocks,
                      anchor, record[23:12], record[11:0]));
  endtask

  // ----------------------------------------------------------------------------
  // Core clock drivers
  // ----------------------------------------------------------------------------

  function automatic longint gap_of(int sample);
    if (sample < north_count)
      return longint'(north_file[sample + 1][63:56]);
    return 8;
  endfunction

  // Samples past the last record keep a virtual cadence, with no valid driven, so that
  // offers and events may refer to them.
  task automatic drive_north();
    logic [63:0] record;

    n_comp_valid = 0;
    if (end_reached || core_edge < north_due_edge)
      return;
    if (north_next < north_count) begin
      record = north_file[north_next + 1];
      valid_edge[north_next] = core_edge;
      n_comp_valid = 1;
      n_ts = record[55:24];
      n_comp_q = record[23:12];
      n_comp_i = record[11:0];
    end
    last_valid_sample = north_next;
    north_next++;
    north_due_edge = core_edge + gap_of(north_next);

    if (last_valid_sample == end_sample)
      end_reached = 1;

    while (core_reset_event <= event_count && event_file[core_reset_event][151:144] != OP_CORE_RESET)
      core_reset_event++;
    if (core_reset_event <= event_count) begin
      if (!core_reset_active && int'(event_file[core_reset_event][183:152]) == last_valid_sample)
        core_reset_assert_edge = core_edge + 2;
      if (core_reset_active && int'(event_file[core_reset_event][183:152] + event_file[core_reset_event][127:64]) == last_valid_sample)
        core_reset_release_edge = core_edge + 2;
    end
  endtask

  // An indirect command is outstanding from the acknowledge of its IND_CMD
  // write until STATUS shows ind_busy clear. A core reset that asserts then
  // cuts a command issued while core_ready was high.
  bit ind_outstanding;
  int ind_cut_count;

  task automatic drive_core_reset();
    if (core_edge == core_reset_assert_edge) begin
      core_rst_n = 0;
      core_reset_active = 1;
      if (ind_outstanding)
        ind_cut_count++;
    end
    if (core_edge == core_reset_release_edge) begin
      core_rst_n = 1;
      core_reset_active = 0;
      core_reset_event++;
    end
  endtask

  task automatic drive_feeds();
    logic [95:0] desc_record;
    logic [67:0] ref_record;

    if (desc_taken)
      desc_next++;
    if (ref_taken)
      ref_next++;
    desc_taken = 0;
    ref_taken = 0;

    w_desc_tvalid = 0;
    w_desc_tdata = 0;
    if (desc_next < desc_count) begin
      desc_record = desc_file[desc_next + 1];
      if (int'(desc_record[95:64]) <= last_valid_sample) begin
        w_desc_tvalid = 1;
        w_desc_tdata = desc_record[63:0];
      end
    end

    w_ref_tvalid = 0;
    w_ref_tdata = 0;
    w_ref_tlast = 0;
    if (ref_next < ref_count) begin
      ref_record = ref_file[ref_next + 1];
      if (int'(ref_record[67:36]) <= last_valid_sample) begin
        w_ref_tvalid = 1;
        w_ref_tlast = ref_record[32];
        w_ref_tdata = ref_record[31:0];
      end
    end
  endtask

  // A tvalid pulse between edges must leave tready alone. It falls again before the
  // next edge, so no word moves.
  task automatic check_tready_paths();
    logic ready_before;

    #(core_period_ns / 4.0);
    if (!core_checks_on || run_over)
      return;
    if (w_desc_tvalid === 1'b0) begin
      ready_before = w_desc_tready;
      w_desc_tvalid = 1;
      #0.01;
      if (w_desc_tready !== ready_before)
        error("w_desc_tready follows w_desc_tvalid combinationally");
      w_desc_tvalid = 0;
    end
    if (w_ref_tvalid === 1'b0) begin
      ready_before = w_ref_tready;
      w_ref_tvalid = 1;
      #0.01;
      if (w_ref_tready !== ready_before)
        error("w_ref_tready follows w_ref_tvalid combinationally");
      w_ref_tvalid = 0;
    end
  endtask

  // ----------------------------------------------------------------------------
  // Register port monitor
  // ----------------------------------------------------------------------------

  logic   ctrl_req_at_edge;
  logic   ack_before;
  longint ctrl_clean;
  bit     ctrl_checks_on;
  int     ack_wait;

  always @(posedge ctrl_clk) begin
    ctrl_edge++;
    ctrl_req_at_edge = e_reg_req;
    if (ctrl_rst_n === 1'b1)
      ctrl_clean++;
    else
      ctrl_clean = 0;
    if (ctrl_rst_n === 1'b0 && ctrl_edge >= 2)
      ctrl_checks_on = 1;
  end

  // A request can be taken at an edge once the reset synchronizer has let go and the
  // acknowledge was low in the clock before.
  always @(negedge ctrl_clk) begin
    if (ctrl_checks_on && !run_over) begin
      if ($isunknown(e_reg_ack))
        error("e_reg_ack unknown");
      if (ctrl_clean <= 2 && e_reg_ack !== 1'b0)
        error("e_reg_ack not low during ctrl reset or its synchronizer");
      if (e_reg_ack === 1'b1 && ack_before === 1'b1)
        error("e_reg_ack high for more than one clock");
      if (e_reg_ack === 1'b1 && ctrl_req_at_edge !== 1'b1)
        error("e_reg_ack without a request");
      if (e_reg_ack !== 1'b1 && e_reg_rdata !== 32'h0)
        error($sformatf("e_reg_rdata %h without e_reg_ack", e_reg_rdata));

      if (e_reg_ack === 1'b1)
        ack_wait = 0;
      else if (ctrl_req_at_edge === 1'b1 && ctrl_clean >= 3 && ack_before !== 1'b1)
        ack_wait++;
      if (ack_wait >= ACK_CLOCKS) begin
        error($sformatf("no e_reg_ack within %0d ctrl_clk clocks", ACK_CLOCKS));
        ack_wait = 0;
      end
    end
    ack_before = e_reg_ack;
  end

  // ----------------------------------------------------------------------------
  // Register port host
  // ----------------------------------------------------------------------------

  // Called at a falling ctrl_clk edge. The request is held through the acknowledge
  // clock, and a following call presents its request in the next clock.
  task automatic register_access(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                                 output logic [31:0] rdata);
    int clocks;

    e_reg_req = 1;
    e_reg_write = write;
    e_reg_addr = address;
    e_reg_wdata = write ? wdata : 32'h0;
    clocks = 0;
    do begin
      @(negedge ctrl_clk);
      clocks++;
      if (clocks > 16 + ACK_CLOCKS)
        abort($sformatf("register %h: no e_reg_ack", address));
    end while (e_reg_ack !== 1'b1);
    rdata = e_reg_rdata;
    @(negedge ctrl_clk);
    e_reg_req = 0;
    e_reg_write = 0;
    e_reg_addr = 0;
    e_reg_wdata = 0;
  endtask

  task automatic register_write(input logic [7:0] address, input logic [31:0] wdata);
    logic [31:0] unused;
    register_access(1, address, wdata, unused);
  endtask

  task automatic register_read(input logic [7:0] address, output logic [31:0] rdata);
    register_access(0, address, 32'h0, rdata);
  endtask

  task automatic wait_indirect(input int event_index, output logic [31:0] status);
    int polls;

    polls = 0;
    do begin
      register_read(ADDR_STATUS, status);
      polls++;
    end while (status[1] !== 1'b0 && polls < POLL_LIMIT);
    if (status[1] !== 1'b0)
      error($sformatf("event %0d: ind_busy still set after %0d polls", event_index, POLL_LIMIT));
  endtask

  task automatic run_register_event(input int event_index);
    logic [183:0] record;
    int           op;
    logic [15:0]  address;
    logic [63:0]  data;
    logic [63:0]  mask;
    logic [31:0]  rdata;
    logic [31:0]  rdata_high;
    logic [31:0]  status;

    record = event_file[event_index];
    op = int'(record[151:144]);
    address = record[143:128];
    data = record[127:64];
    mask = record[63:0];

    case (op)
      OP_REG_WRITE: register_write(address[7:0], data[31:0]);

      OP_REG_READ: begin
        register_read(address[7:0], rdata);
        if (((rdata ^ data[31:0]) & mask[31:0]) !== 32'h0)
          error($sformatf("event %0d: register %h read %h, expected %h under mask %h", event_index, address[7:0],
                          rdata, data[31:0], mask[31:0]));
      end

      OP_IND_READ: begin
        register_write(ADDR_IND_ADDR, {16'h0, address});
        register_write(ADDR_IND_CMD, 32'h0);
        wait_indirect(event_index, status);
        register_read(ADDR_IND_RDATA_LO, rdata);
        register_read(ADDR_IND_RDATA_HI, rdata_high);
        if (status[2] !== 1'b0)
          error($sformatf("event %0d: indirect read of %h set ind_error", event_index, address));
        if ((({rdata_high, rdata} ^ data) & mask) !== 64'h0)
          error($sformatf("event %0d: indirect read of %h gave %h, expected %h under mask %h", event_index, address,
                          {rdata_high, rdata}, data, mask));
      end

      OP_IND_WRITE, OP_IND_ERROR: begin
        register_write(ADDR_IND_ADDR, {16'h0, address});
        register_write(ADDR_IND_WDATA_LO, data[31:0]);
        register_write(ADDR_IND_WDATA_HI, data[63:32]);
        register_write(ADDR_IND_CMD, 32'h1);
        ind_outstanding = 1;
        wait_indirect(event_index, status);
        ind_outstanding = 0;
        if (op == OP_IND_WRITE && status[2] !== 1'b0)
          error($sformatf("event %0d: indirect write to %h set ind_error", event_index, address));
        if (op == OP_IND_ERROR && status[2] !== 1'b1)
          error($sformatf("event %0d: indirect write to %h did not set ind_error", event_index, address));
      end

      default: abort($sformatf("events.hex: event %0d has unknown op %0d", event_index, op));
    endcase
  endtask

  // Events on ctrl_clk run one after another, each from the valid of its sample on.
  task automatic run_ctrl_events();
    logic [183:0] record;
    int           op;

    @(negedge ctrl_clk);
    for (int index = 1; index <= event_count; index++) begin
      record = event_file[index];
      op = int'(record[151:144]);
      if (op == OP_CORE_RESET || op == OP_END)
        continue;
      while (last_valid_sample < int'(record[183:152]))
        @(negedge ctrl_clk);
      if (op == OP_CTRL_RESET) begin
        ctrl_rst_n = 0;
        repeat (int'(record[127:64])) @(negedge ctrl_clk);
        ctrl_rst_n = 1;
      end
      else begin
        run_register_event(index);
      end
    end
    ctrl_events_done = 1;
  endtask

  // ----------------------------------------------------------------------------
  // Bring-up
  // ----------------------------------------------------------------------------

  // STATUS must show the initialization pass running, then core_ready. The first north
  // sample's gap counts from the clock in which core_ready is seen.
  task automatic bring_up();
    logic [31:0] rdata;
    int          polls;

    register_read(ADDR_STATUS, rdata);
    if (rdata !== 32'h0)
      error($sformatf("STATUS %h during initialization, expected 0", rdata));
    register_read(ADDR_ID, rdata);
    if (rdata[31:8] !== 24'h504300 || rdata[7:0] < 6 || rdata[7:0] > 12)
      error($sformatf("ID %h", rdata));
    register_read(ADDR_CTRL, rdata);
    if (rdata !== 32'h3)
      error($sformatf("CTRL %h after reset, expected 3", rdata));

    polls = 0;
    do begin
      register_read(ADDR_STATUS, rdata);
      polls++;
    end while (rdata[0] !== 1'b1 && polls < 2 * POLL_LIMIT);
    if (rdata !== 32'h1)
      abort($sformatf("STATUS %h after initialization, expected core_ready alone", rdata));
  endtask

  task automatic initialize_state();
    error_count = 0;
    first_error = "";
    run_over = 0;
    case_loaded = 0;
    core_edge = 0;
    ctrl_edge = 0;
    traffic_on = 0;
    end_reached = 0;
    north_next = 0;
    north_due_edge = 0;
    last_valid_sample = -1;
    desc_next = 0;
    ref_next = 0;
    desc_taken = 0;
    ref_taken = 0;
    ctrl_events_done = 0;
    core_reset_event = 1;
    core_reset_assert_edge = -1;
    core_reset_release_edge = -1;
    core_reset_active = 0;
    core_clean = 0;
    core_checks_on = 0;
    south_since_reset = 0;
    south_seen = 0;
    south_first_edge = 0;
    south_last_edge = 0;
    status_seen_count = 0;
    ctrl_clean = 0;
    ctrl_checks_on = 0;
    ack_wait = 0;
    ack_before = 0;
    ctrl_req_at_edge = 0;
    foreach (north_valid_history[index]) begin
      north_valid_history[index] = 0;
      north_ts_history[index] = 0;
      north_comp_history[index] = 0;
    end
    descriptor_since_reset = 0;
    foreach (status_by_key[index])
      status_by_key[index] = 0;
    foreach (status_seen[index])
      status_seen[index] = 0;
    foreach (timing_by_key[index])
      timing_by_key[index] = 0;

    core_rst_n = 1;
    ctrl_rst_n = 1;
    n_comp_i = 0;
    n_comp_q = 0;
    n_comp_valid = 0;
    n_ts = 0;
    w_desc_tdata = 0;
    w_desc_tvalid = 0;
    w_ref_tdata = 0;
    w_ref_tvalid = 0;
    w_ref_tlast = 0;
    e_reg_req = 0;
    e_reg_write = 0;
    e_reg_addr = 0;
    e_reg_wdata = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
  endtask

  task automatic index_status();
    logic [13:0] key;

    for (int index = 1; index <= status_count; index++) begin
      key = status_file[index][13:0];
      if (status_by_key[key] != 0)
        abort($sformatf("status.hex: beats %0d and %0d share bits 13:0", status_by_key[key], index));
      status_by_key[key] = index;
    end
    for (int index = 1; index <= timing_count; index++) begin
      key = timing_file[index][61:48];
      if (status_by_key[key] == 0 || timing_by_key[key] != 0)
        abort($sformatf("timing.hex: record %0d has no status beat or repeats one", index));
      timing_by_key[key] = index;
    end
    for (int index = 1; index <= status_count; index++)
      if (timing_by_key[status_file[index][13:0]] == 0)
        abort($sformatf("timing.hex: no record for status beat %0d", index));
  endtask

  task automatic final_checks();
    int cut_min;
    if (south_seen < south_count)
      error($sformatf("%0d of %0d south samples seen", south_seen, south_count));
    for (int index = 1; index <= status_count; index++)
      if (!status_seen[index])
        error($sformatf("status beat %h missing", status_file[index]));
    if (!ctrl_events_done)
      error("register events left at END");
    if (!$value$plusargs("cut_min=%d", cut_min))
      cut_min = 0;
    if (ind_cut_count > 0 || cut_min > 0)
      $display("indirect commands cut by a core reset: %0d", ind_cut_count);
    if (ind_cut_count < cut_min)
      error($sformatf("%0d indirect commands cut by a core reset, the run needs %0d", ind_cut_count, cut_min));
    $display("fed %0d of %0d descriptors and %0d of %0d reference words; %0d south samples, %0d status beats",
             desc_next, desc_count, ref_next, ref_count, south_seen, status_seen_count);
    if (south_seen >= 2)
      $display("FIGURE clocks_per_sample %0.3f", real'(south_last_edge - south_first_edge) / real'(south_seen - 1));
  endtask

  // ----------------------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------------------

  initial begin
    initialize_state();
    load_case();
    index_status();

    // Both resets assert asynchronously and release on falling edges.
    #1.0;
    core_rst_n = 0;
    ctrl_rst_n = 0;
    repeat (10) @(negedge ctrl_clk);
    ctrl_rst_n = 1;
    @(negedge core_clk);
    core_rst_n = 1;
    repeat (16) @(negedge core_clk);
    @(negedge ctrl_clk);
    bring_up();

    @(negedge core_clk);
    north_due_edge = core_edge + gap_of(0);
    traffic_on = 1;
    fork
      run_ctrl_events();
    join_none

    wait (end_reached);
    fork
      begin
        wait (ctrl_events_done);
      end
      begin
        repeat (4000) @(negedge core_clk);
      end
    join_any
    repeat (8) @(negedge core_clk);
    final_checks();
    finish_run("");
  end

  // Watchdog from the length of the case
  initial begin
    real limit_ns;
    longint clocks;

    wait (case_loaded);
    clocks = INIT_CLOCKS + 8000;
    for (int index = 1; index <= north_count; index++)
      clocks += longint'(north_file[index][63:56]);
    if (end_sample >= north_count)
      clocks += 8 * (end_sample - north_count + 1);
    limit_ns = real'(clocks) * core_period_ns + real'(event_count) * 4000.0;
    #(limit_ns);
    finish_run($sformatf("watchdog after %0.0f ns", limit_ns));
  end

endmodule

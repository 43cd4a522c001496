// ----------------------------------------------------------------------------
// gbr_tb.sv    Self-checking top-level testbench of gbr
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module gbr_tb;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam int LANES        = 5;
  localparam int RECORD_WORDS = 24;
  localparam int CASE_LIMIT   = 96;
  localparam int RESET_NS     = 120;
  localparam int CFG_HALF_NS  = 10;

  localparam logic [5:0] A_ID       = 6'h00;
  localparam logic [5:0] A_CTRL     = 6'h01;
  localparam logic [5:0] A_STATUS   = 6'h02;
  localparam logic [5:0] A_PROGRESS = 6'h03;
  localparam logic [5:0] A_X0       = 6'h04;
  localparam logic [5:0] A_GAIN     = 6'h0D;

  localparam logic [31:0] ID_VALUE  = {16'h4742, 4'h0, 4'(LANES), 8'h01};

  localparam logic [31:0] BUSY      = 32'h001;
  localparam logic [31:0] DONE      = 32'h002;
  localparam logic [31:0] REFUSED   = 32'h004;
  localparam logic [31:0] WREF      = 32'h100;
  localparam logic [31:0] FRAMING   = 32'h200;

  localparam logic [31:0] START     = 32'h1;
  localparam logic [31:0] CLEAR     = 32'h2;

  // Record fields written by gen_cases.py
  localparam int F_TAG    = 0;
  localparam int F_LINES  = 8;
  localparam int F_SRC    = 9;
  localparam int F_CODE   = 11;
  localparam int F_ROW    = 12;
  localparam int F_STORED = 13;
  localparam int F_NEEDED = 14;
  localparam int F_BEAT   = 15;
  localparam int F_BEATS  = 16;
  localparam int F_WIN0   = 17;
  localparam int F_WIN1   = 18;

  // --------------------------------------------------------------------------
  // Clocks, resets and the design
  // --------------------------------------------------------------------------

  real         period_ns = 7.27;
  logic        clk       = 1'b0;
  logic        cfg_clk   = 1'b0;
  logic        rst_n     = 1'b1;
  logic        cfg_rst_n = 1'b1;

  logic [63:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tlast;
  logic        s_axis_tuser;
  logic        s_axis_tready;
  logic [47:0] m_dose_data;
  logic        m_dose_valid;
  logic        m_dose_stop;
  logic        cfg_req;
  logic        cfg_write;
  logic [5:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic [8:0]  scan_out;

  gbr dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tready (s_axis_tready),
    .m_dose_data   (m_dose_data),
    .m_dose_valid  (m_dose_valid),
    .m_dose_stop   (m_dose_stop),
    .cfg_req       (cfg_req),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (9'd0),
    .scan_out      (scan_out)
  );

  gbr_stream_source source (
    .clk    (clk),
    .tdata  (s_axis_tdata),
    .tvalid (s_axis_tvalid),
    .tlast  (s_axis_tlast),
    .tuser  (s_axis_tuser),
    .tready (s_axis_tready)
  );

  gbr_dose_sink #(.BEAT_LIMIT(65536)) sink (
    .clk   (clk),
    .rst_n (rst_n),
    .data  (m_dose_data),
    .valid (m_dose_valid),
    .stop  (m_dose_stop)
  );

  gbr_cfg_host host (
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .rst_n     (rst_n),
    .cfg_req   (cfg_req),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata)
  );

  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text))
      period_ns = text.atoreal();
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Odd phase keeps the register clock away from the core clock edges
  initial begin
    #3.3;
    forever #(CFG_HALF_NS) cfg_clk = ~cfg_clk;
  end

  // --------------------------------------------------------------------------
  // Errors and watchdog
  // --------------------------------------------------------------------------

  int      errors      = 0;
  bit      armed       = 0;
  realtime watchdog_ns = 2.0e6;

  function automatic void fail(input string text);
    errors = errors + 1;
    $display("BENCH FAIL");
    $error("%s", text);
  endfunction

  function automatic int error_total();
    return errors + sink.errors + source.errors + host.errors;
  endfunction

  always #1000 begin
    if ($realtime > watchdog_ns) begin
      fail($sformatf("watchdog expired at %0t", $realtime));
      $finish;
    end
  end

  task automatic finish_bench();
    if (sink.outstanding() != 0)
      fail($sformatf("%0d dose beats never arrived", sink.outstanding()));
    if (error_total() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_total());
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // --------------------------------------------------------------------------
  // Resets and port checks during them
  // --------------------------------------------------------------------------

  int release_edges = 0;

  task automatic pulse_reset(input bit core, input bit port, input real length_ns);
    if (core) begin
      rst_n = 1'b0;
      sink.drop_pending();
      forget_registers();
    end
    if (port)
      cfg_rst_n = 1'b0;

    // From a random start, a flop whose asynchronous reset was already low
    // clears only on its first clock edge, so the port checks begin once
    // both clocks have run a few cycles inside the first reset.
    if (!armed) begin
      #60;
      armed       = 1;
      sink.armed  = 1;
      host.armed  = 1;
      length_ns   = length_ns - 60;
    end
    #(length_ns);
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;
  endtask

  always @(negedge rst_n) begin
    #0.5;
    if (armed && (s_axis_tready !== 1'b0 || m_dose_valid !== 1'b0))
      fail($sformatf("s_axis_tready or m_dose_valid high after rst_n fell at %0t", $realtime));
  end

  // Rising edges since the release, and the outputs on the falling edges
  // up to the second one
  always @(posedge clk) begin
    if (!rst_n)
      release_edges = 0;
    else if (release_edges < 2)
      release_edges = release_edges + 1;
  end

  always @(negedge clk) begin
    if (armed && (!rst_n || release_edges < 2)) begin
      if (s_axis_tready !== 1'b0)
        fail($sformatf("s_axis_tready high in core reset at %0t", $realtime));
      if (m_dose_valid !== 1'b0)
        fail($sformatf("m_dose_valid high in core reset at %0t", $realtime));
    end
  end

  // --------------------------------------------------------------------------
  // Case table
  // --------------------------------------------------------------------------

  logic [31:0] table_words [RECORD_WORDS * (CASE_LIMIT + 1)];
  int          case_count;

  function automatic logic [31:0] field(input int index, input int number);
    return table_words[(index + 1) * RECORD_WORDS + number];
  endfunction

  function automatic int find(input logic [31:0] tag);
    for (int index = 0; index < case_count; index++)
      if (field(index, F_TAG) == tag)
        return index;
    return -1;
  endfunction

  function automatic string tag_text(input int index);
    logic [31:0] tag = field(index, F_TAG);
    return $sformatf("%s", tag);
  endfunction

  initial begin
    $readmemh("tests/cases/cases.hex", table_words);
    case_count = int'(table_words[1]);
  end

  // --------------------------------------------------------------------------
  // Register access
  // --------------------------------------------------------------------------

  logic [31:0] shadow [64];

  task automatic forget_registers();
    for (int address = 0; address < 64; address++)
      shadow[address] = '0;
  endtask

  task automatic reg_write(input logic [5:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit          completed;
    host.access(1'b1, address, data, unused, completed);
    if (!completed)
      fail($sformatf("write to 0x%02h cut short at %0t", address, $realtime));
  endtask

  task automatic reg_read(input logic [5:0] address, output logic [31:0] data);
    bit completed;
    host.access(1'b0, address, '0, data, completed);
    if (!completed)
      fail($sformatf("read of 0x%02h cut short at %0t", address, $realtime));
  endtask

  task automatic expect_reg(input logic [5:0] address, input logic [31:0] expected,
                            input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: register 0x%02h read %08h, expected %08h at %0t",
                     what, address, data, expected, $realtime));
  endtask

  task automatic expect_status(input logic [31:0] expected, input string what);
    expect_reg(A_STATUS, expected, what);
  endtask

  // Configuration registers written only where they differ
  task automatic configure(input int index);
    for (int address = 4; address < 14; address++) begin
      logic [31:0] value = field(index, address - 3);
      if (value !== shadow[address]) begin
        reg_write(6'(address), value);
        shadow[address] = value;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Strips
  // --------------------------------------------------------------------------

  function automatic int lookup(input logic [31:0] tag);
    int index = find(tag);
    if (index < 0) begin
      fail($sformatf("case %s missing from tests/cases/cases.hex", tag));
      $finish;
    end
    return index;
  endfunction

  task automatic send_rows(input int index, input int first, input int count,
                           input int gap_pct, input int bad_row = -1);
    source.push_rows(int'(field(index, F_ROW)) + first, count, first == 0, gap_pct, bad_row);
  endtask

  task automatic send_all_rows(input int index, input int gap_pct);
    send_rows(index, 0, int'(field(index, F_STORED)), gap_pct);
  endtask

  task automatic expect_doses(input int index);
    sink.expect_strip(field(index, F_TAG), int'(field(index, F_BEAT)), int'(field(index, F_BEATS)));
  endtask

  task automatic start_strip(input int index);
    logic [31:0] status;
    expect_doses(index);
    reg_write(A_CTRL, START);
    reg_read(A_STATUS, status);
    if ((status & BUSY) == 0 || (status & REFUSED) != 0)
      fail($sformatf("%s not started: STATUS %08h at %0t", tag_text(index), status, $realtime));
  endtask

  task automatic wait_doses(input string what);
    longint      limit = 20000 + 4 * sink.outstanding_cycles();
    longint      count = 0;
    logic [31:0] status;
    logic [31:0] progress;
    while (sink.outstanding() != 0) begin
      @(posedge clk);
      count++;
      if (count > limit) begin
        reg_read(A_STATUS, status);
        reg_read(A_PROGRESS, progress);
        fail($sformatf("%s: %0d dose beats missing after %0d cycles at %0t (STATUS %08h, PROGRESS %08h, %0d source beats taken)",
                       what, sink.outstanding(), count, $realtime, status, progress,
                       source.beats_taken));
        sink.drop_pending();
      end
    end
  endtask

  // End of a strip: every beat seen, then status and progress
  task automatic finish_strip(input int index, input logic [31:0] status_extra = '0);
    logic [31:0] progress;
    string       name = tag_text(index);
    int          lines = int'(field(index, F_LINES));
    int          rows;

    wait_doses(name);
    expect_status(DONE | status_extra, {name, " finished"});
    reg_read(A_PROGRESS, progress);
    rows = int'(progress[31:16]);
    if (int'(progress[15:0]) != lines || rows < int'(field(index, F_NEEDED))
        || rows > int'(field(index, F_SRC)))
      fail($sformatf("%s: PROGRESS %08h, expected %0d lines and %0d to %0d rows",
                     name, progress, lines, field(index, F_NEEDED), field(index, F_SRC)));
  endtask

  task automatic run_strip(input logic [31:0] tag, input int gap_pct);
    int index = lookup(tag);
    configure(index);
    send_all_rows(index, gap_pct);
    start_strip(index);
    finish_strip(index);
    $display("%-12s %0d beats checked, gap %0d%%, %0d stops so far",
             tag_text(index), field(index, F_BEATS), gap_pct, sink.toggles);
  endtask

  task automatic wait_source_idle(input string what);
    int count = 0;
    while (!source.idle()) begin
      @(posedge clk);
      count++;
      if (count > 100000) begin
        fail($sformatf("%s: source rows not taken at %0t", what, $realtime));
        break;
      end
    end
  endtask

  task automatic wait_seen(input int count);
    int target = sink.seen + count;
    while (sink.seen < target)
      @(posedge clk);
  endtask

  task automatic set_stops(input int percent, input int longest);
    sink.stop_pct = percent;
    sink.stop_max = longest;
  endtask

  task automatic report_skid();
    $display("FIGURE skid_beats %0d", sink.skid_worst);
  endtask

  // --------------------------------------------------------------------------
  // Run: workload
  // --------------------------------------------------------------------------

  task automatic test_workload();
    int     index = lookup("WKLD");
    int     first = int'(field(index, F_BEAT));
    int     window_first = int'(field(index, F_WIN0));
    int     window_last  = int'(field(index, F_WIN1));
    longint measured;
    longint passes = 0;
    longint rows = 0;
    longint formula;
    realtime idle_start;

    configure(index);
    sink.record = 1;
    send_all_rows(index, 0);
    start_strip(index);
    finish_strip(index);
    sink.record = 0;

    // Steady-state window inside the strip
    measured = sink.beat_cycle[window_last] - sink.beat_cycle[window_first];
    for (int number = window_first + 1; number <= window_last; number++)
      passes += longint'(sink.beat_cycles(first + number));
    for (int row = 0; row < source.rows_taken; row++)
      if (source.row_cycle[row] > sink.beat_cycle[window_first]
          && source.row_cycle[row] <= sink.beat_cycle[window_last])
        rows++;
    formula = passes + 4 * rows;
    $display("workload     beats %0d to %0d: %0d cycles measured, formula %0d (passes %0d, rows %0d)",
             window_first, window_last, measured, formula, passes, rows);
    $display("FIGURE throughput_pct %0d", 100 * formula / measured);
    $display("FIGURE full_start_ns %0d", longint'(sink.beat_time[window_first]));
    $display("FIGURE full_end_ns %0d", longint'(sink.beat_time[window_last]));
    if (100 * formula < 97 * measured)
      fail($sformatf("throughput %0d%% of the formula, below 97%%", 100 * formula / measured));

    // Idle: clocks only
    wait_source_idle("workload");
    repeat (20) @(posedge clk);
    idle_start = $realtime;
    #3000;
    $display("FIGURE idle_start_ns %0d", longint'(idle_start));
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    if (sink.seen != int'(field(index, F_BEATS)))
      fail($sformatf("workload: %0d beats seen, expected %0d", sink.seen, field(index, F_BEATS)));
  endtask

  // --------------------------------------------------------------------------
  // Run: stop
  // --------------------------------------------------------------------------

  task automatic test_stop();

    // Long stop right after the first line-crossing beat
    set_stops(10, 12);
    sink.long_len = 400;
    sink.long_at  = sink.seen + 1024 / LANES + 1;
    run_strip("STOP", 0);

    // Dense stops, a late source and a long stop at the next line end
    set_stops(30, 24);
    sink.long_len = 260;
    sink.long_at  = sink.seen + 2048 / LANES + 1;
    run_strip("STOP", 35);

    // Long stop after the first beat of a strip
    set_stops(0, 1);
    sink.long_len = 300;
    sink.long_at  = sink.seen + 1;
    run_strip("LIN1", 0);
    set_stops(50, 3);
    run_strip("LIN2", 0);

    // One row per pass, so beats can follow each other in every cycle
    set_stops(20, 3);
    run_strip("EIN1", 0);

    // Stop held over a strip's last beat: BUSY stays until that beat is sent
    begin
      int          index = lookup("EIN1");
      logic [31:0] status;
      set_stops(0, 1);
      configure(index);
      send_all_rows(index, 0);
      sink.long_len = 300;
      sink.long_at  = sink.seen + int'(field(index, F_BEATS)) - 2;
      start_strip(index);
      while (sink.long_at >= 0)
        @(posedge clk);
      repeat (40) @(posedge clk);
      reg_read(A_STATUS, status);
      if (sink.outstanding() == 0 || (status & (BUSY | DONE)) != BUSY)
        fail($sformatf("STATUS %08h with %0d beats held by m_dose_stop", status, sink.outstanding()));
      finish_strip(index);
    end

    if (sink.toggles < 100 || sink.stop_longest < 400)
      fail($sformatf("stop run raised m_dose_stop %0d times, longest %0d cycles",
                     sink.toggles, sink.stop_longest));
    $display("stop         %0d stops, longest %0d cycles", sink.toggles, sink.stop_longest);
    report_skid();
  endtask

  // --------------------------------------------------------------------------
  // Run: warp
  // --------------------------------------------------------------------------

  task automatic test_warp();
    set_stops(8, 10);
    run_strip("ROTP", 0);
    run_strip("ROTN", 30);
    run_strip("SHER", 0);
    run_strip("DOWN", 50);
    run_strip("DWN4", 0);
    run_strip("UPSC", 20);
    for (int number = 0; number < 10; number++)
      run_strip({"RND", 8'(48 + number)}, 20 * (number % 3));
    report_skid();
  endtask

  // --------------------------------------------------------------------------
  // Run: edges
  // --------------------------------------------------------------------------

  // Cycles from the last word of a row that a strip waits for to the first
  // beat that reads it. The read pipeline is rigid, so a stage lost or
  // added anywhere on the way changes this count.
  localparam int ROW_LATENCY = 14;

  task automatic test_edges();
    run_strip("EIN1", 0);
    run_strip("EOUT", 0);
    run_strip("EWID", 25);
    set_stops(5, 6);
    run_strip("EPHS", 0);
    run_strip("ECLP", 15);
    run_strip("EWIN", 0);
    run_strip("STPY", 0);
    run_strip("MIDF", 0);
    run_strip("SAT8", 0);
    run_strip("SAT4", 0);

    // Row latency, with the strip waiting for its only row
    begin
      int     index = lookup("STKY");
      int     row;
      longint latency;

      set_stops(0, 1);
      configure(index);
      sink.record = 1;
      start_strip(index);
      repeat (100) @(posedge clk);
      row = source.rows_taken;
      send_all_rows(index, 0);
      finish_strip(index);
      sink.record = 0;
      latency = sink.beat_cycle[0] - source.row_cycle[row];
      $display("edges        row to first beat in %0d cycles", latency);
      if (latency != ROW_LATENCY)
        fail($sformatf("STKY: first beat %0d cycles after its row, expected %0d",
                       latency, ROW_LATENCY));
    end
    report_skid();
  endtask

  // --------------------------------------------------------------------------
  // Run: lines
  // --------------------------------------------------------------------------

  task automatic test_lines();
    int first  = lookup("LIN1");
    int second = lookup("LIN2");
    int left   = lookup("LFTA");
    int right  = lookup("LFTB");
    int taken_before;
    int waits_before;
    int needed = int'(field(left, F_NEEDED));
    int stored = int'(field(left, F_STORED));

    // Rows before the start, then a strip of 1024 doses
    configure(first);
    taken_before = source.beats_taken;
    send_all_rows(first, 0);
    repeat (300) @(negedge clk);
    if (source.beats_taken - taken_before != 2 || s_axis_tready !== 1'b0)
      fail($sformatf("%0d beats taken before the start, tready %b; expected 2 and 0",
                     source.beats_taken - taken_before, s_axis_tready));
    start_strip(first);

    // Next strip's rows follow at once and wait for its start
    send_all_rows(second, 0);
    finish_strip(first);
    repeat (50) @(posedge clk);
    if (source.user_beats != 2)
      fail($sformatf("%0d beats of the next strip taken before its start, expected 2",
                     source.user_beats));
    configure(second);
    start_strip(second);
    finish_strip(second);
    $display("lines        rows before start, 1024-dose strip and back-to-back strip checked");

    // Misplaced tlast in a written row
    send_rows(second, 0, int'(field(second, F_STORED)), 0, 1);
    start_strip(second);
    finish_strip(second, FRAMING);
    reg_write(A_CTRL, CLEAR);
    expect_status('0, "after CLEAR");
    $display("lines        framing flag and clear checked");

    // Leftover rows arriving after the strip, before the next start
    configure(left);
    send_rows(left, 0, needed, 0);
    start_strip(left);
    finish_strip(left);
    waits_before = source.waits;
    send_rows(left, needed, stored - needed, 0);
    wait_source_idle("leftover rows");
    if (source.waits != waits_before)
      fail($sformatf("s_axis_tready low in %0d cycles while leftover rows were discarded",
                     source.waits - waits_before));
    configure(right);
    send_all_rows(right, 0);
    start_strip(right);
    finish_strip(right);

    // Leftover rows arriving after the next start
    configure(left);
    send_rows(left, 0, needed, 10);
    start_strip(left);
    finish_strip(left);
    configure(right);
    start_strip(right);
    send_rows(left, needed, stored - needed, 0);
    send_all_rows(right, 20);
    finish_strip(right);
    $display("lines        leftover rows discarded before and after the next start");

    // A row beyond SRC_ROWS while the strip still runs is discarded but
    // counted, so its misplaced tlast sets FRAMING before the strip ends.
    configure(first);
    send_all_rows(first, 0);
    start_strip(first);
    send_rows(first, int'(field(first, F_STORED)), 1, 0, 0);
    wait_source_idle("row beyond SRC_ROWS");
    if (sink.outstanding() == 0)
      fail("LIN1 finished before its extra row was taken");
    finish_strip(first, FRAMING);
    reg_write(A_CTRL, CLEAR);
    expect_status('0, "clear after the extra row");
    $display("lines        row beyond SRC_ROWS taken and counted while the strip runs");

    // A strip that reads no row ends before its tuser beat, and the next
    // strip still begins its row 0 with its own tuser beat.
    begin
      int rowless = lookup("LM05");
      configure(rowless);
      start_strip(rowless);
      finish_strip(rowless);
      configure(first);
      send_all_rows(first, 0);
      start_strip(first);
      finish_strip(first);
    end
    $display("lines        strip without rows, then rows before the next start checked");

    // Lines 32 rows apart: rows 64 and up wait for the low mark of line 1
    run_strip("LOWM", 0);

    // Rows with room in the band buffer
    wait_source_idle("LOWM leftover rows");
    configure(first);
    start_strip(first);
    waits_before = source.waits;
    send_all_rows(first, 0);
    wait_source_idle("rows sent after the start");
    if (source.waits != waits_before)
      fail($sformatf("s_axis_tready low in %0d cycles while rows with room were written",
                     source.waits - waits_before));
    finish_strip(first);
    $display("lines        rows with room taken at one beat a cycle");

    // Rows past the last line's low mark + 64 must still wait while the
    // strip's last beat is held, although the generator has finished. A long
    // stop in line 1 lets the writer reach that limit first.
    begin
      int          index = lookup("LEND");
      int          first_seen = sink.seen;
      logic [31:0] held;
      logic [31:0] progress;
      configure(index);
      send_all_rows(index, 0);
      sink.long_len = 2000;
      sink.long_at  = first_seen + 1024 / LANES + 20;
      start_strip(index);
      while (sink.long_at >= 0)
        @(posedge clk);
      sink.long_len = 600;
      sink.long_at  = first_seen + int'(field(index, F_BEATS)) - 2;
      while (sink.long_at >= 0)
        @(posedge clk);
      repeat (40) @(posedge clk);
      reg_read(A_PROGRESS, held);
      finish_strip(index);
      reg_read(A_PROGRESS, progress);
      if (progress[31:16] != held[31:16])
        fail($sformatf("LEND: %0d rows written with its last beat held, %0d at the end",
                       held[31:16], progress[31:16]));
    end
    $display("lines        rows past the last low mark held to the strip end");

    // Rows past the pool come from the next row set, which DEEP never reads.
    // The last one lies beyond SRC_ROWS and must be discarded.
    begin
      int          index  = lookup("DEEP");
      int          stored = int'(field(index, F_STORED));
      int          rows   = int'(field(index, F_SRC));
      logic [31:0] progress;
      configure(index);
      send_all_rows(index, 0);
      send_rows(index, stored, rows + 1 - stored, 0);
      start_strip(index);
      finish_strip(index);
      reg_read(A_PROGRESS, progress);
      if (progress[31:16] != rows)
        fail($sformatf("DEEP: %0d rows written, expected %0d", progress[31:16], rows));
      $display("lines        line 0 on row 127, %0d rows written and one discarded", rows);
    end
  endtask

  // --------------------------------------------------------------------------
  // Run: refuse
  // --------------------------------------------------------------------------

  task automatic test_refuse();
    int          base = lookup("BASE");
    int          valid = lookup("LIN1");
    int          refused = 0;
    logic [31:0] data;

    // Every refused configuration, with the first failing code
    for (int index = 0; index < case_count; index++) begin
      if (field(index, F_CODE) != 0) begin
        configure(index);
        reg_write(A_CTRL, START);
        expect_status(REFUSED | field(index, F_CODE) << 4, {tag_text(index), " refused"});
        refused++;
      end
    end
    $display("refuse       %0d configurations refused with their codes", refused);

    // Accepted at every limit, which also clears REFUSED and ERR_CODE
    run_strip("LM01", 0);
    run_strip("LM02", 0);
    run_strip("LM03", 0);
    run_strip("LM04", 0);
    run_strip("LM05", 0);

    // Writes and a start while busy leave the running strip alone
    configure(base);
    send_rows(base, 0, 2, 0);
    start_strip(base);
    expect_status(BUSY, "BASE running");
    for (int address = 4; address < 14; address++) begin
      reg_write(6'(address), shadow[address] ^ 32'h0000_5A5A);
      expect_status(BUSY | WREF, "configuration write while busy");
    end
    for (int address = 4; address < 14; address++)
      expect_reg(6'(address), shadow[address], "configuration kept while busy");
    reg_write(A_CTRL, START);
    expect_status(BUSY | WREF | REFUSED | 32'h10, "start while busy");
    reg_write(A_CTRL, CLEAR);
    expect_status(BUSY, "clear while busy");
    reg_write(A_X0, 32'h1234_5678);
    expect_status(BUSY | WREF, "second write while busy");
    reg_write(A_CTRL, CLEAR | START);
    expect_status(BUSY | REFUSED | 32'h10, "clear and start while busy");
    set_stops(10, 8);
    send_rows(base, 2, int'(field(base, F_STORED)) - 2, 30);
    finish_strip(base, REFUSED | 32'h10);
    reg_write(A_CTRL, CLEAR);
    expect_status('0, "clear after the strip");
    set_stops(0, 1);
    $display("refuse       writes, start, clear and clear-start while busy checked");

    // Clear and start together after a refusal
    configure(lookup("RF00"));
    reg_write(A_CTRL, START);
    expect_status(REFUSED | field(lookup("RF00"), F_CODE) << 4, "RF00 refused");
    configure(valid);
    send_all_rows(valid, 0);
    expect_doses(valid);
    reg_write(A_CTRL, CLEAR | START);
    reg_read(A_STATUS, data);
    if ((data & ~(BUSY | DONE)) != 0 || (data & (BUSY | DONE)) == 0)
      fail($sformatf("clear and start: STATUS %08h", data));
    finish_strip(valid);
    configure(lookup("RF11"));
    reg_write(A_CTRL, CLEAR | START);
    expect_status(REFUSED | field(lookup("RF11"), F_CODE) << 4,
                  "clear and start of a refused configuration");
    report_skid();
  endtask

  // --------------------------------------------------------------------------
  // Run: regs
  // --------------------------------------------------------------------------

  function automatic logic [31:0] reg_mask(input int address);
    case (address)
      4, 5, 6, 7, 8, 9: return 32'hFFFF_FFFF;
      10:               return 32'h01FF_03FF;
      11, 13:           return 32'h0000_FFFF;
      12:               return 32'h0000_7FFF;
      default:          return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] reset_value(input int address);
    return address == 0 ? ID_VALUE : 32'h0;
  endfunction

  task automatic test_regs();
    logic [31:0] patterns [4] = '{32'hFFFF_FFFF, 32'h5A5A_5A5A, 32'hA5A5_A5A5, 32'h0000_0000};
    logic [31:0] data;
    logic [31:0] previous;
    int          index = lookup("RGS1");

    host.hold_max = 3;

    // Reset values everywhere
    for (int address = 0; address < 64; address++)
      expect_reg(6'(address), reset_value(address), "reset value");
    $display("regs         reset values of all 64 addresses checked");

    // Read back with the unused bits at 0
    for (int address = 4; address < 14; address++) begin
      foreach (patterns[number]) begin
        reg_write(6'(address), patterns[number]);
        expect_reg(6'(address), patterns[number] & reg_mask(address), "read back");
      end
    end
    for (int address = 4; address < 14; address++) begin
      shadow[address] = (32'h0101_0101 * address ^ 32'h8040_2010) & reg_mask(address);
      reg_write(6'(address), shadow[address]);
    end
    for (int address = 4; address < 14; address++)
      expect_reg(6'(address), shadow[address], "distinct values");
    $display("regs         read back of every configuration register checked");

    // Read-only, control and unlisted addresses
    reg_write(A_ID, 32'h0);
    reg_write(A_STATUS, 32'hFFFF_FFFF);
    reg_write(A_PROGRESS, 32'hFFFF_FFFF);
    reg_write(A_CTRL, 32'h0);
    expect_reg(A_ID, ID_VALUE, "ID after write");
    expect_status('0, "STATUS after writes");
    expect_reg(A_PROGRESS, '0, "PROGRESS after write");
    expect_reg(A_CTRL, '0, "CTRL reads 0");
    for (int address = 14; address < 64; address++)
      reg_write(6'(address), 32'hFFFF_FFFF ^ address);
    for (int address = 0; address < 64; address++)
      expect_reg(6'(address), address < 4 ? reset_value(address)
                              : (address < 14 ? shadow[address] : 32'h0),
                 "after unlisted writes");
    $display("regs         read-only, control and unlisted addresses checked");

    // Status and progress through a strip
    configure(index);
    send_all_rows(index, 0);
    start_strip(index);
    expect_reg(A_CTRL, '0, "CTRL after START");
    // An unlisted write while busy must leave WRITE_REFUSED clear
    reg_write(6'h0F, 32'hFFFF_FFFF);
    previous = '0;
    while (sink.outstanding() > 20) begin
      reg_read(A_STATUS, data);
      if (data !== BUSY)
        fail($sformatf("STATUS %08h during RGS1", data));
      reg_read(A_PROGRESS, data);
      if (data[15:0] < previous[15:0] || data[31:16] < previous[31:16])
        fail($sformatf("PROGRESS went from %08h to %08h", previous, data));
      previous = data;
    end
    finish_strip(index);
    expect_reg(A_ID, ID_VALUE, "ID at the end");
    host.hold_max = 0;
    $display("regs         STATUS and PROGRESS through a strip checked");
  endtask

  // --------------------------------------------------------------------------
  // Run: reset_core and reset_cfg tasks
  // --------------------------------------------------------------------------

  // Access whose request rises in the first register clock cycle after the resets end
  task automatic first_access(input bit write, input logic [5:0] address,
                              input logic [31:0] data, output logic [31:0] rdata);
    bit completed;
    host.prepare(write, address, data);
    while (!(rst_n && cfg_rst_n))
      @(posedge rst_n or posedge cfg_rst_n);
    host.access(write, address, data, rdata, completed, 1'b1);
    if (!completed)
      fail($sformatf("first access after reset to 0x%02h not completed", address));
  endtask

  // Access with a reset that falls offset_ns after its request rises
  task automatic access_with_reset(input bit write, input logic [5:0] address,
                                   input logic [31:0] data, input bit core,
                                   input real offset_ns, output logic [31:0] rdata,
                                   output bit completed, output bit acked_first,
                                   output string timing);
    realtime reset_time;
    logic [31:0] value;
    bit          done;
    fork
      begin
        host.access(write, address, data, value, done);
      end
      begin
        @(posedge cfg_req);
        #(offset_ns);
        reset_time = $realtime;
        pulse_reset(core, !core, RESET_NS);
      end
    join
    rdata       = value;
    completed   = done;
    acked_first = host.ack_rise > host.req_time && host.ack_rise < reset_time;
    timing      = $sformatf("request %0.2f ns, reset %0.2f ns, last cfg_ack rise %0.2f ns",
                            host.req_time, reset_time, host.ack_rise);
  endtask

  task automatic measure_access(output real length_ns);
    logic [31:0] data;
    realtime     begin_time;
    begin_time = $realtime;
    reg_read(A_ID, data);
    length_ns = $realtime - begin_time;
    if (data !== ID_VALUE)
      fail($sformatf("ID read %08h", data));
  endtask

  // --------------------------------------------------------------------------
  // Run: reset_core
  // --------------------------------------------------------------------------

  // rst_n stepped from the cycle of a dose beat, one cycle later per strip,
  // so that it falls while the valid bits of a full pipeline are high
  task automatic reset_in_flow(input int steps);
    int index = lookup("LIN1");

    set_stops(0, 1);
    for (int step = 0; step < steps; step++) begin
      configure(index);
      send_all_rows(index, 0);
      start_strip(index);
      wait_seen(40);
      do @(negedge clk); while (m_dose_valid !== 1'b1);
      repeat (step) @(negedge clk);
      #0.37;
      pulse_reset(1'b1, 1'b0, RESET_NS);
      wait_source_idle("rst_n with beats flowing");
      expect_status('0, $sformatf("rst_n %0d cycles after a beat", step));
    end

    // Next strip
    configure(index);
    send_all_rows(index, 0);
    start_strip(index);
    finish_strip(index);
    $display("reset_core   rst_n in %0d cycles after a beat checked", steps);
  endtask

  localparam logic [5:0] A_LINES = 6'h0B;

  // LONG run with more lines than the model ran, then cut by rst_n after
  // the last beat before line 2. The reset falls a quarter period after the
  // clock edge that may send the next beat.
  task automatic reset_in_long_strip(input int lines);
    int    index = lookup("LONG");
    string name  = $sformatf("LONG of %0d lines", lines);

    configure(index);
    reg_write(A_LINES, lines);
    shadow[A_LINES] = lines;
    send_all_rows(index, 0);
    sink.expect_strip(field(index, F_TAG), int'(field(index, F_BEAT)),
                      int'(field(index, F_BEATS)) - 1);
    reg_write(A_CTRL, START);
    wait_doses(name);
    #(period_ns / 4.0);
    pulse_reset(1'b1, 1'b0, RESET_NS);
    expect_status('0, {name, " ended by rst_n"});
    $display("reset_core   %s: lines 0 and 1 checked", name);
  endtask

  task automatic test_reset_core();
    int          aborted = lookup("RSTA");
    int          after   = lookup("RSTB");
    logic [31:0] data;
    bit          completed;
    bit          acked;
    string       timing;
    real         length_ns;
    int          steps;

    // Core reset in mid-strip with a read in flight
    configure(aborted);
    set_stops(10, 8);
    send_all_rows(aborted, 20);
    start_strip(aborted);
    wait_seen(300);
    fork
      reg_read(A_PROGRESS, data);
      begin
        #($urandom_range(200) + 0.37);
        pulse_reset(1'b1, 1'b0, RESET_NS + $urandom_range(40));
      end
    join
    expect_status('0, "strip ended by rst_n");
    for (int address = 3; address < 14; address++)
      expect_reg(6'(address), '0, "register after rst_n");
    configure(after);
    send_all_rows(after, 0);
    start_strip(after);
    finish_strip(after);
    $display("reset_core   rst_n in mid-strip: strip ended, rows dropped, next strip checked");

    // Access in the first cycle after rst_n
    #($urandom_range(30) + 0.21);
    pulse_reset(1'b1, 1'b0, RESET_NS);
    first_access(1'b1, A_GAIN, 32'h1357, data);
    expect_reg(A_GAIN, 32'h1357, "write in the first cycle after rst_n");
    #($urandom_range(30) + 0.43);
    pulse_reset(1'b1, 1'b0, RESET_NS);
    first_access(1'b0, A_GAIN, '0, data);
    if (data !== '0)
      fail($sformatf("read in the first cycle after rst_n returned %08h", data));
    $display("reset_core   accesses in the first cycle after rst_n checked");

    // rst_n falling in every core cycle of a write and of a read
    measure_access(length_ns);
    steps = int'((length_ns + 40.0) / period_ns);
    for (int step = 0; step <= steps; step++) begin
      logic [31:0] value = 32'h100 + step;
      real         offset_ns = step * period_ns + 0.37;

      reg_write(A_GAIN, value);
      access_with_reset(1'b0, A_GAIN, '0, 1'b1, offset_ns, data, completed, acked, timing);
      if (!completed || data !== (acked ? value : 32'h0))
        fail($sformatf("read of GAIN with rst_n %0.2f ns into it returned %08h, expected %08h (%s)",
                       offset_ns, data, acked ? value : 32'h0, timing));

      access_with_reset(1'b1, A_GAIN, value, 1'b1, offset_ns, data, completed, acked, timing);
      shadow[A_GAIN] = acked ? 32'h0 : value;
      if (!completed)
        fail($sformatf("write with rst_n %0.2f ns into it not completed (%s)", offset_ns, timing));
      expect_reg(A_GAIN, shadow[A_GAIN],
                 $sformatf("write of %08h with rst_n %0.2f ns into it (%s)", value, offset_ns, timing));
    end
    $display("reset_core   rst_n in %0d cycles of a %0.0f ns access checked", steps + 1, length_ns);

    // rst_n while cfg_req is held over cfg_ack: the write is not repeated
    host.hold_least = 8;
    fork
      host.access(1'b1, A_GAIN, 32'h4321, data, completed);
      begin
        @(posedge cfg_ack);
        #3.1;
        pulse_reset(1'b1, 1'b0, RESET_NS);
      end
    join
    host.hold_least = 0;
    expect_reg(A_GAIN, '0, "write acknowledged before rst_n, request held over it");
    $display("reset_core   rst_n with cfg_req held over cfg_ack checked");

    // Both resets at their minimum length in mid-traffic
    configure(aborted);
    set_stops(15, 6);
    send_all_rows(aborted, 30);
    start_strip(aborted);
    wait_seen(200 + $urandom_range(200));
    fork
      host.access(1'b0, A_STATUS, '0, data, completed);
      begin
        #($urandom_range(150) + 0.61);
        pulse_reset(1'b1, 1'b1, RESET_NS);
      end
    join
    first_access(1'b0, A_ID, '0, data);
    if (data !== ID_VALUE)
      fail($sformatf("ID read in the first cycle after both resets: %08h", data));
    expect_status('0, "after both resets");
    set_stops(0, 1);
    configure(after);
    send_all_rows(after, 0);
    start_strip(after);
    finish_strip(after);
    $display("reset_core   both resets at minimum length in mid-traffic checked");
    reset_in_flow(20);

    // 128 and 4096 lines left after line 0
    reset_in_long_strip(129);
    reset_in_long_strip(4097);
    report_skid();
  endtask

  // --------------------------------------------------------------------------
  // Run: reset_cfg
  // --------------------------------------------------------------------------

  task automatic test_reset_cfg();
    int          running = lookup("CFGA");
    int          short   = lookup("LIN1");
    logic [31:0] data;
    bit          completed;
    bit          acked;
    string       timing;
    real         length_ns;
    int          steps;
    int          performed = 0;

    // Port reset in mid-strip: the core runs on
    configure(running);
    set_stops(10, 8);
    send_all_rows(running, 20);
    start_strip(running);
    fork
      begin
        while (sink.outstanding() > 0) begin
          host.access(1'b0, A_PROGRESS, '0, data, completed);
          if (cfg_rst_n !== 1'b1)
            @(posedge cfg_rst_n);
        end
      end
      begin
        wait_seen(250);
        #($urandom_range(100) + 0.29);
        pulse_reset(1'b0, 1'b1, RESET_NS);
      end
    join
    finish_strip(running);
    $display("reset_cfg    cfg_rst_n in mid-strip: strip completed and checked");

    // Access in the first cycle after cfg_rst_n
    #($urandom_range(30) + 0.13);
    pulse_reset(1'b0, 1'b1, RESET_NS);
    first_access(1'b1, A_GAIN, 32'h2468, data);
    expect_reg(A_GAIN, 32'h2468, "write in the first cycle after cfg_rst_n");
    shadow[A_GAIN] = 32'h2468;
    #($urandom_range(30) + 0.77);
    pulse_reset(1'b0, 1'b1, RESET_NS);
    first_access(1'b0, A_ID, '0, data);
    if (data !== ID_VALUE)
      fail($sformatf("ID read in the first cycle after cfg_rst_n: %08h", data));
    $display("reset_cfg    accesses in the first cycle after cfg_rst_n checked");

    // cfg_rst_n falling in every core cycle of a write: performed once or not at all
    measure_access(length_ns);
    steps = int'((length_ns + 40.0) / period_ns);
    for (int step = 0; step <= steps; step++) begin
      logic [31:0] old   = shadow[A_GAIN];
      logic [31:0] value = 32'h3000 + step;
      real         offset_ns = step * period_ns + 0.37;

      access_with_reset(1'b1, A_GAIN, value, 1'b0, offset_ns, data, completed, acked, timing);
      first_access(1'b0, A_GAIN, '0, data);
      if (data !== old && data !== value)
        fail($sformatf("write with cfg_rst_n %0.2f ns into it: GAIN %08h, expected %08h or %08h (%s)",
                       offset_ns, data, old, value, timing));
      if (completed && data !== value)
        fail($sformatf("acknowledged write with cfg_rst_n %0.2f ns into it lost (%s)",
                       offset_ns, timing));
      expect_reg(A_GAIN, data, "GAIN settled after cfg_rst_n");
      shadow[A_GAIN] = data;

      access_with_reset(1'b0, A_ID, '0, 1'b0, offset_ns, data, completed, acked, timing);
      if (completed && data !== ID_VALUE)
        fail($sformatf("read with cfg_rst_n %0.2f ns into it returned %08h (%s)",
                       offset_ns, data, timing));
    end
    $display("reset_cfg    cfg_rst_n in %0d cycles of a %0.0f ns access checked", steps + 1, length_ns);

    // cfg_rst_n during a start: the strip runs once or not at all
    configure(short);
    send_all_rows(short, 0);
    for (int step = 0; step <= steps; step += 3) begin
      real offset_ns = step * period_ns + 0.53;
      reg_write(A_CTRL, CLEAR);
      expect_doses(short);
      access_with_reset(1'b1, A_CTRL, START, 1'b0, offset_ns, data, completed, acked, timing);
      first_access(1'b0, A_STATUS, '0, data);
      if ((data & (BUSY | DONE)) != 0) begin
        performed++;
        finish_strip(short);
        send_all_rows(short, 0);
      end else begin
        if (data !== '0)
          fail($sformatf("start with cfg_rst_n %0.2f ns into it: STATUS %08h", offset_ns, data));
        if (completed)
          fail($sformatf("acknowledged start with cfg_rst_n %0.2f ns into it not performed (%s)",
                         offset_ns, timing));
        sink.drop_pending();
      end
    end
    if (performed == 0)
      fail("no start survived cfg_rst_n");
    start_strip(short);
    finish_strip(short);
    $display("reset_cfg    cfg_rst_n during START checked, %0d of %0d performed",
             performed, steps / 3 + 1);

    // Both resets at their minimum length during a strip
    configure(running);
    send_all_rows(running, 10);
    start_strip(running);
    wait_seen(100 + $urandom_range(300));
    #($urandom_range(40) + 0.91);
    pulse_reset(1'b1, 1'b1, RESET_NS);
    first_access(1'b0, A_STATUS, '0, data);
    if (data !== '0)
      fail($sformatf("STATUS in the first cycle after both resets: %08h", data));
    set_stops(0, 1);
    configure(short);
    send_all_rows(short, 0);
    start_strip(short);
    finish_strip(short);
    $display("reset_cfg    both resets at minimum length during a strip checked");
    report_skid();
  endtask

  // --------------------------------------------------------------------------
  // Run selection
  // --------------------------------------------------------------------------

  initial begin
    automatic string test = "workload";
    void'($value$plusargs("test=%s", test));
    forget_registers();
    $timeformat(-9, 2, " ns", 12);

    // Both resets together at their minimum length. They are first held
    // high for a few cycles so that from a random start every synchronized
    // reset is seen to fall.
    #65;
    pulse_reset(1'b1, 1'b1, RESET_NS);
    if (table_words[0] !== 32'h4742_5243 || case_count < 1 || case_count > CASE_LIMIT) begin
      fail("tests/cases/cases.hex missing or stale");
      $finish;
    end
    repeat (4) @(posedge cfg_clk);

    case (test)
      "workload":   begin watchdog_ns = 1.0e6; test_workload();   end
      "stop":       begin watchdog_ns = 1.0e6; test_stop();       end
      "warp":       begin watchdog_ns = 0.6e6; test_warp();       end
      "edges":      begin watchdog_ns = 0.6e6; test_edges();      end
      "lines":      begin watchdog_ns = 0.6e6; test_lines();      end
      "refuse":     begin watchdog_ns = 0.6e6; test_refuse();     end
      "regs":       begin watchdog_ns = 0.6e6; test_regs();       end
      "reset_core": begin watchdog_ns = 0.6e6; test_reset_core(); end
      "reset_cfg":  begin watchdog_ns = 0.6e6; test_reset_cfg();  end
      default:      fail({"unknown test ", test});
    endcase

    repeat (20) @(posedge clk);
    finish_bench();
  end

endmodule

--- a/tb/gbr_dose_sink.sv
+++ b/tb/gbr_dose_sink.sv
@@ -5,7 +5,7 @@
 `timescale 1ns / 1ps
 
 module gbr_dose_sink #(
-  parameter string BEAT_FILE  = "build/dose_max/source/tests/cases/beats.hex",
+  parameter string BEAT_FILE  = "build/gbr_165_metal/source/tests/cases/beats.hex",
   parameter int    BEAT_LIMIT = 32768,
   parameter int    LANES      = 5
 ) (
@@ -22,7 +22,7 @@ module gbr_dose_sink #(
     bit [31:0] tag;
   } entry_t;
 
-  logic [55:0] beats [BEAT_LIMIT];
+  logic [56:0] beats [BEAT_LIMIT];
   entry_t      pending [$];
   longint      cycle        = 0;
   int          errors       = 0;
@@ -36,6 +36,9 @@ module gbr_dose_sink #(
   longint      beat_cycle [8192];
   realtime     beat_time  [8192];
 
+  // Beats with a dose above the ceiling, at the falling edge they were seen on
+  realtime     clamp_times [$];
+
   // Stop pattern
   int          stop_pct     = 0;
   int          stop_max     = 1;
@@ -111,6 +114,8 @@ module gbr_dose_sink #(
           fail($sformatf("strip %s beat %0d (doses %0d to %0d) at %0t: expected %012h, seen %012h",
                          entry.tag, entry.number, LANES * entry.number, LANES * entry.number + LANES - 1,
                          $realtime, beats[entry.index][47:0], data));
+        if (beats[entry.index][56])
+          clamp_times.push_back($realtime);
         if (record && entry.number < 8192) begin
           beat_cycle[entry.number] = cycle;
           beat_time[entry.number]  = $realtime;
--- a/tb/gbr_stream_source.sv
+++ b/tb/gbr_stream_source.sv
@@ -5,7 +5,7 @@
 `timescale 1ns / 1ps
 
 module gbr_stream_source #(
-  parameter string ROW_FILE  = "build/dose_max/source/tests/cases/rows.hex",
+  parameter string ROW_FILE  = "build/gbr_165_metal/source/tests/cases/rows.hex",
   parameter int    ROW_LIMIT = 512
 ) (
   input  logic        clk,
--- a/tb/gbr_tb.sv
+++ b/tb/gbr_tb.sv
@@ -24,18 +24,19 @@ module gbr_tb;
   localparam logic [5:0] A_GAIN     = 6'h0D;
   localparam logic [5:0] A_DOSE_MAX = 6'h0E;
 
-  localparam logic [31:0] ID_VALUE  = {16'h4742, 4'h0, 4'(LANES), 8'h02};
+  localparam logic [31:0] ID_VALUE  = {16'h4742, 4'h0, 4'(LANES), 8'h03};
 
   localparam logic [31:0] BUSY      = 32'h001;
   localparam logic [31:0] DONE      = 32'h002;
   localparam logic [31:0] REFUSED   = 32'h004;
   localparam logic [31:0] WREF      = 32'h100;
   localparam logic [31:0] FRAMING   = 32'h200;
+  localparam logic [31:0] CLAMPED   = 32'h400;
 
   localparam logic [31:0] START     = 32'h1;
   localparam logic [31:0] CLEAR     = 32'h2;
 
-  localparam string CASE_FILE = "build/dose_max/source/tests/cases/cases.hex";
+  localparam string CASE_FILE = "build/gbr_165_metal/source/tests/cases/cases.hex";
 
   // Record fields written by gen_cases.py
   localparam int F_TAG      = 0;
@@ -50,6 +51,9 @@ module gbr_tb;
   localparam int F_BEATS    = 17;
   localparam int F_WIN0     = 18;
   localparam int F_WIN1     = 19;
+  localparam int F_CLAMPS   = 20;
+  localparam int F_CLAMP0   = 21;
+  localparam int F_CLAMP1   = 22;
 
   // --------------------------------------------------------------------------
   // Clocks, resets and the design
@@ -192,6 +196,7 @@ module gbr_tb;
       rst_n = 1'b0;
       sink.drop_pending();
       forget_registers();
+      note_reset();
     end
     if (port)
       cfg_rst_n = 1'b0;
@@ -263,6 +268,121 @@ module gbr_tb;
     case_count = int'(table_words[1]);
   end
 
+  // --------------------------------------------------------------------------
+  // Clamped flag
+  // --------------------------------------------------------------------------
+
+  // The flag is predicted from the clamping beats that the sink has seen
+  // and from the latest clear, whose CTRL write lands somewhere between its
+  // request and its acknowledge. Two clk periods of margin cover the half
+  // cycle from the setting edge to the sink's sample and the edges of an
+  // access, so a beat near a clear or a read leaves the bit open.
+  realtime clear_begin = 0;
+  realtime clear_end   = 0;
+
+  function automatic realtime clamp_margin();
+    return 2.0 * period_ns;
+  endfunction
+
+  // Exact flag of the clash run. The port takes cfg_req on the next cfg_clk
+  // edge and raises its request level on the one after. Behind two
+  // synchronizer stages the core performs the access on the third clk edge
+  // after the level, where a clear acts and the read data is loaded. This
+  // holds only when the port is back in IDLE, which at a clk period below a
+  // third of cfg_clk's is the case three cfg_clk edges after cfg_ack fell.
+  realtime access_edge  = 0;
+  bit      access_exact = 0;
+  realtime ack_fall     = -1.0e9;
+  realtime clear_edge   = 0;
+  bit      clear_exact  = 1;
+  bit      clamp_exact  = 0;
+  int      exact_reads  = 0;
+
+  always @(negedge cfg_ack)
+    ack_fall = $realtime;
+
+  initial forever begin
+    realtime level;
+    @(posedge cfg_req);
+    access_exact = 3.0 * period_ns < 2.0 * CFG_HALF_NS
+                   && $realtime > ack_fall + 5.0 * CFG_HALF_NS - 0.001;
+    repeat (2) @(posedge cfg_clk);
+    level = $realtime;
+
+    // A clk edge in the time step of the level does not take it
+    do
+      @(posedge clk);
+    while ($realtime <= level);
+    repeat (2) @(posedge clk);
+    access_edge = $realtime;
+  end
+
+  // Value that a read on clock_edge sees: a beat launched half a period before
+  // the sink saw it sets the flag on that edge, which a clear on the same
+  // edge leaves set
+  function automatic bit clamped_before(input realtime clock_edge);
+    foreach (sink.clamp_times[number]) begin
+      realtime launch = sink.clamp_times[number] - period_ns / 2.0;
+      if (launch > clear_edge - period_ns / 4.0 && launch < clock_edge - period_ns / 4.0)
+        return 1;
+    end
+    return 0;
+  endfunction
+
+  function automatic void note_clear(input realtime first, input realtime last);
+    clear_begin = first;
+    clear_end   = last;
+    clear_edge  = access_edge;
+    clear_exact = access_exact;
+    while (sink.clamp_times.size() > 0 && sink.clamp_times[0] < first - clamp_margin())
+      void'(sink.clamp_times.pop_front());
+  endfunction
+
+  // rst_n holds the flag at 0 and no beat is sent until its release
+  function automatic void note_reset();
+    sink.clamp_times.delete();
+    clear_begin = $realtime;
+    clear_end   = $realtime;
+    clear_edge  = $realtime;
+    clear_exact = 1;
+  endfunction
+
+  // Lowest and highest value of the flag in a clk cycle between first and last
+  function automatic void clamp_bounds(input realtime first, input realtime last,
+                                       output bit low, output bit high);
+    low  = 0;
+    high = 0;
+    foreach (sink.clamp_times[number]) begin
+      realtime sent = sink.clamp_times[number];
+      if (sent > clear_end + clamp_margin() && sent < first - clamp_margin())
+        low = 1;
+      if (sent > clear_begin - clamp_margin() && sent < last + clamp_margin())
+        high = 1;
+    end
+  endfunction
+
+  // CLAMPED of a STATUS value that the last access returned. Settled asks
+  // for a read that no clamping beat or clear leaves open, with the flag at
+  // the value of expected.
+  function automatic void check_clamped(input logic [31:0] status, input string what,
+                                        input bit settled = 0, input bit expected = 0);
+    bit low;
+    bit high;
+    clamp_bounds(host.req_time, host.ack_rise, low, high);
+    if (status[10] !== 1'b0 && status[10] !== 1'b1 || status[10] < low || status[10] > high)
+      fail($sformatf("%s: STATUS %08h has CLAMPED %b, clamping beats and clears allow %b to %b at %0t",
+                     what, status, status[10], low, high, $realtime));
+    else if (settled && (low != high || low != expected))
+      fail($sformatf("%s: bench expects CLAMPED %b where clamping beats and clears allow %b to %b at %0t",
+                     what, expected, low, high, $realtime));
+    if (clamp_exact && access_exact && clear_exact) begin
+      exact_reads++;
+      if (status[10] !== clamped_before(access_edge))
+        fail($sformatf("%s: STATUS %08h has CLAMPED %b, read on the edge at %0t after a clear at %0t gives %b",
+                       what, status, status[10], access_edge, clear_edge, clamped_before(access_edge)));
+    end
+  endfunction
+
   // --------------------------------------------------------------------------
   // Register access
   // --------------------------------------------------------------------------
@@ -293,19 +413,47 @@ module gbr_tb;
       shadow[address] = reset_value(address);
   endtask
 
-  task automatic reg_write(input logic [5:0] address, input logic [31:0] data);
-    logic [31:0] unused;
+  // Accesses of reg_write and reg_read run in one process. Verilator
+  // inlines every task with timing into its caller, and one process keeps
+  // the handshake from being built again at each of their many calls.
+  bit          job_pending = 0;
+  bit          job_write;
+  logic [5:0]  job_address;
+  logic [31:0] job_data;
+
+  initial forever begin
+    logic [31:0] rdata;
     bit          completed;
-    host.access(1'b1, address, data, unused, completed);
+    wait (job_pending);
+    host.access(job_write, job_address, job_data, rdata, completed);
     if (!completed)
-      fail($sformatf("write to 0x%02h cut short at %0t", address, $realtime));
+      fail($sformatf("%s 0x%02h cut short at %0t", job_write ? "write to" : "read of",
+                     job_address, $realtime));
+    else if (job_write && job_address == A_CTRL && (job_data & CLEAR) != 0)
+      note_clear(host.req_time, host.ack_rise);
+    if (!job_write)
+      job_data = rdata;
+    job_pending = 0;
+  end
+
+  task automatic reg_access(input bit write, input logic [5:0] address,
+                            inout logic [31:0] data);
+    job_write   = write;
+    job_address = address;
+    job_data    = data;
+    job_pending = 1;
+    wait (!job_pending);
+    data = job_data;
+  endtask
+
+  task automatic reg_write(input logic [5:0] address, input logic [31:0] data);
+    logic [31:0] value = data;
+    reg_access(1'b1, address, value);
   endtask
 
   task automatic reg_read(input logic [5:0] address, output logic [31:0] data);
-    bit completed;
-    host.access(1'b0, address, '0, data, completed);
-    if (!completed)
-      fail($sformatf("read of 0x%02h cut short at %0t", address, $realtime));
+    data = '0;
+    reg_access(1'b0, address, data);
   endtask
 
   task automatic expect_reg(input logic [5:0] address, input logic [31:0] expected,
@@ -317,8 +465,16 @@ module gbr_tb;
                      what, address, data, expected, $realtime));
   endtask
 
-  task automatic expect_status(input logic [31:0] expected, input string what);
-    expect_reg(A_STATUS, expected, what);
+  // CLAMPED is held to the prediction. Settled, or CLAMPED in expected,
+  // also asks for a prediction that is certain and equal to expected.
+  task automatic expect_status(input logic [31:0] expected, input string what,
+                               input bit settled = 0);
+    logic [31:0] data;
+    reg_read(A_STATUS, data);
+    if ((data & ~CLAMPED) !== (expected & ~CLAMPED))
+      fail($sformatf("%s: STATUS read %08h, expected %08h apart from CLAMPED at %0t",
+                     what, data, expected, $realtime));
+    check_clamped(data, what, settled || (expected & CLAMPED) != 0, (expected & CLAMPED) != 0);
   endtask
 
   // Configuration registers written only where they differ
@@ -365,6 +521,7 @@ module gbr_tb;
     reg_read(A_STATUS, status);
     if ((status & BUSY) == 0 || (status & REFUSED) != 0)
       fail($sformatf("%s not started: STATUS %08h at %0t", tag_text(index), status, $realtime));
+    check_clamped(status, {tag_text(index), " started"});
   endtask
 
   task automatic wait_doses(input string what);
@@ -387,14 +544,15 @@ module gbr_tb;
   endtask
 
   // End of a strip: every beat seen, then status and progress
-  task automatic finish_strip(input int index, input logic [31:0] status_extra = '0);
+  task automatic finish_strip(input int index, input logic [31:0] status_extra = '0,
+                              input bit settled = 0);
     logic [31:0] progress;
     string       name = tag_text(index);
     int          lines = int'(field(index, F_LINES));
     int          rows;
 
     wait_doses(name);
-    expect_status(DONE | status_extra, {name, " finished"});
+    expect_status(DONE | status_extra, {name, " finished"}, settled);
     reg_read(A_PROGRESS, progress);
     rows = int'(progress[31:16]);
     if (int'(progress[15:0]) != lines || rows < int'(field(index, F_NEEDED))
@@ -403,12 +561,13 @@ module gbr_tb;
                      name, progress, lines, field(index, F_NEEDED), field(index, F_SRC)));
   endtask
 
-  task automatic run_strip(input logic [31:0] tag, input int gap_pct);
+  task automatic run_strip(input logic [31:0] tag, input int gap_pct,
+                           input logic [31:0] status_extra = '0, input bit settled = 0);
     int index = lookup(tag);
     configure(index);
     send_all_rows(index, gap_pct);
     start_strip(index);
-    finish_strip(index);
+    finish_strip(index, status_extra, settled);
     $display("%-12s %0d beats checked, gap %0d%%, %0d stops so far",
              tag_text(index), field(index, F_BEATS), gap_pct, sink.toggles);
   endtask
@@ -847,8 +1006,9 @@ module gbr_tb;
     expect_doses(valid);
     reg_write(A_CTRL, CLEAR | START);
     reg_read(A_STATUS, data);
-    if ((data & ~(BUSY | DONE)) != 0 || (data & (BUSY | DONE)) == 0)
+    if ((data & ~(BUSY | DONE | CLAMPED)) != 0 || (data & (BUSY | DONE)) == 0)
       fail($sformatf("clear and start: STATUS %08h", data));
+    check_clamped(data, "clear and start");
     finish_strip(valid);
     configure(lookup("RF11"));
     reg_write(A_CTRL, CLEAR | START);
@@ -916,8 +1076,9 @@ module gbr_tb;
     previous = '0;
     while (sink.outstanding() > 20) begin
       reg_read(A_STATUS, data);
-      if (data !== BUSY)
+      if ((data & ~CLAMPED) !== BUSY)
         fail($sformatf("STATUS %08h during RGS1", data));
+      check_clamped(data, "STATUS during RGS1");
       reg_read(A_PROGRESS, data);
       if (data[15:0] < previous[15:0] || data[31:16] < previous[31:16])
         fail($sformatf("PROGRESS went from %08h to %08h", previous, data));
@@ -1263,12 +1424,13 @@ module gbr_tb;
       expect_doses(short);
       access_with_reset(1'b1, A_CTRL, START, 1'b0, offset_ns, data, completed, acked, timing);
       first_access(1'b0, A_STATUS, '0, data);
+      check_clamped(data, "STATUS after a start cut by cfg_rst_n");
       if ((data & (BUSY | DONE)) != 0) begin
         performed++;
         finish_strip(short);
         send_all_rows(short, 0);
       end else begin
-        if (data !== '0)
+        if ((data & ~CLAMPED) !== '0)
           fail($sformatf("start with cfg_rst_n %0.2f ns into it: STATUS %08h", offset_ns, data));
         if (completed)
           fail($sformatf("acknowledged start with cfg_rst_n %0.2f ns into it not performed (%s)",
@@ -1324,6 +1486,302 @@ module gbr_tb;
     report_skid();
   endtask
 
+  // --------------------------------------------------------------------------
+  // Run: clamped
+  // --------------------------------------------------------------------------
+
+  // Strip held by a long stop three beats ahead of its clamping beat, with
+  // an optional CTRL write while it is held. At most two beats follow the
+  // stop, so the clamping beat is still to come when STATUS is read.
+  task automatic run_held(input int index, input logic [31:0] control = '0,
+                          input logic [31:0] held_extra = '0);
+    string name  = tag_text(index);
+    int    base  = sink.seen;
+    int    first = int'(field(index, F_CLAMP0));
+
+    if (field(index, F_CLAMPS) != 1)
+      fail($sformatf("%s has %0d clamping beats, expected one", name, field(index, F_CLAMPS)));
+    configure(index);
+    send_all_rows(index, 0);
+    sink.long_len = 500;
+    sink.long_at  = base + first - 3;
+    start_strip(index);
+    while (sink.seen < base + first - 3)
+      @(posedge clk);
+    if (control != '0)
+      reg_write(A_CTRL, control);
+    expect_status(BUSY | held_extra, {name, " held ahead of its clamping beat"}, 1);
+    if (sink.seen > base + first)
+      fail($sformatf("%s: clamping beat sent before STATUS was read", name));
+
+    while (sink.seen <= base + first)
+      @(posedge clk);
+    expect_status(BUSY | CLAMPED | held_extra, {name, " after its clamping beat"}, 1);
+    finish_strip(index, CLAMPED | held_extra, 1);
+    $display("clamped      %s: CLAMPED clear ahead of beat %0d and set by it", name, first);
+  endtask
+
+  task automatic test_clamped();
+    int          equal   = lookup("CLEQ");
+    int          refused = lookup("RF01");
+    int          index;
+    int          base;
+    logic [31:0] data;
+
+    // Version and the flag after reset
+    expect_reg(A_ID, ID_VALUE, "ID");
+    expect_status('0, "STATUS after reset", 1);
+    set_stops(0, 1);
+
+    // One dose above the ceiling in each lane in turn, among doses equal to it
+    for (int lane = 0; lane < LANES; lane++) begin
+      reg_write(A_CTRL, CLEAR);
+      run_held(lookup({"CLN", 8'(48 + lane)}));
+    end
+
+    // Highest dose equal to the ceiling, then one above it
+    reg_write(A_CTRL, CLEAR);
+    run_strip("CLEQ", 0, '0, 1);
+    run_strip("PEAK", 10, '0, 1);
+    run_strip("PKLO", 10, CLAMPED, 1);
+    $display("clamped      ceilings equal to the highest dose leave CLAMPED clear");
+
+    // Kept through reads, a refused start, an accepted one and one while busy
+    host.hold_max = 3;
+    repeat (6)
+      expect_status(DONE | CLAMPED, "repeated read", 1);
+    host.hold_max = 0;
+    configure(refused);
+    reg_write(A_CTRL, START);
+    expect_status(DONE | REFUSED | field(refused, F_CODE) << 4 | CLAMPED, "refused start", 1);
+    configure(equal);
+    send_all_rows(equal, 0);
+    sink.long_len = 900;
+    sink.long_at  = sink.seen + 20;
+    start_strip(equal);
+    expect_status(BUSY | CLAMPED, "accepted start", 1);
+    reg_write(A_CTRL, START);
+    expect_status(BUSY | REFUSED | 32'h10 | CLAMPED, "start while busy", 1);
+    finish_strip(equal, REFUSED | 32'h10 | CLAMPED, 1);
+    $display("clamped      CLAMPED kept through reads, refused starts and an accepted one");
+
+    // Cleared by CLEAR, alone, with START, and while a strip runs
+    reg_write(A_CTRL, CLEAR);
+    expect_status('0, "after CLEAR", 1);
+    run_strip("PKLO", 0, CLAMPED, 1);
+    configure(equal);
+    send_all_rows(equal, 0);
+    expect_doses(equal);
+    reg_write(A_CTRL, CLEAR | START);
+    expect_status(BUSY, "CLEAR with START", 1);
+    finish_strip(equal, '0, 1);
+    run_strip("PKLO", 0, CLAMPED, 1);
+    run_held(lookup("CLN2"), CLEAR);
+    run_held(lookup("CLN3"), CLEAR | START, REFUSED | 32'h10);
+    $display("clamped      CLEAR, CLEAR with START and CLEAR while busy checked");
+
+    // cfg_rst_n alone keeps the flag, in mid-strip and idle
+    reg_write(A_CTRL, CLEAR);
+    index = lookup("CLN1");
+    base  = sink.seen;
+    configure(index);
+    send_all_rows(index, 0);
+    start_strip(index);
+    while (sink.seen <= base + int'(field(index, F_CLAMP0)) + 4)
+      @(posedge clk);
+    pulse_reset(1'b0, 1'b1, RESET_NS);
+    finish_strip(index, CLAMPED, 1);
+    #($urandom_range(30) + 0.47);
+    pulse_reset(1'b0, 1'b1, RESET_NS);
+    first_access(1'b0, A_STATUS, '0, data);
+    if ((data & ~CLAMPED) !== DONE)
+      fail($sformatf("first STATUS read after cfg_rst_n: %08h", data));
+    check_clamped(data, "first STATUS read after cfg_rst_n", 1, 1);
+    expect_status(DONE | CLAMPED, "after cfg_rst_n", 1);
+    $display("clamped      cfg_rst_n in mid-strip and idle leaves CLAMPED set");
+
+    // rst_n clears it, idle and in mid-strip after a clamping beat
+    #($urandom_range(30) + 0.31);
+    pulse_reset(1'b1, 1'b0, RESET_NS);
+    first_access(1'b0, A_STATUS, '0, data);
+    if (data !== '0)
+      fail($sformatf("first STATUS read after rst_n: %08h", data));
+    check_clamped(data, "first STATUS read after rst_n", 1, 0);
+    index = lookup("CLN4");
+    base  = sink.seen;
+    configure(index);
+    send_all_rows(index, 0);
+    start_strip(index);
+    while (sink.seen <= base + int'(field(index, F_CLAMP0)) + 4)
+      @(posedge clk);
+    expect_status(BUSY | CLAMPED, "CLN4 after its clamping beat", 1);
+    wait_source_idle("CLN4 rows");
+    pulse_reset(1'b1, 1'b0, RESET_NS);
+    expect_status('0, "CLN4 ended by rst_n", 1);
+    run_strip("CLEQ", 0, '0, 1);
+    $display("clamped      rst_n idle and in mid-strip clears CLAMPED");
+
+    expect_reg(A_ID, ID_VALUE, "ID at the end");
+    $display("clamped      ID %08h", ID_VALUE);
+    report_skid();
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Run: clash
+  // --------------------------------------------------------------------------
+
+  // Rising clk edges after a request, up to the edge that sent a beat that
+  // the sink saw half a period later
+  function automatic int edges_between(input realtime request, input realtime seen);
+    return int'($floor((seen - period_ns / 2.0 - request) / period_ns)) + 1;
+  endfunction
+
+  // Sweeps: reads of DONE and CLAMPED, clears of DONE and CLAMPED. Each
+  // edge count holds -1 untried, the outcome 0 or 1, or 2 for both, where
+  // 1 is a read ahead of the flag's edge or a clear that left the flag set.
+  localparam int EDGE_BASE = 16;
+  localparam int EDGE_SPAN = 64;
+
+  int sweep_outcome [4][EDGE_SPAN];
+  int sweep_trials  [4][EDGE_SPAN];
+
+  function automatic string sweep_name(input int sweep);
+    return {sweep < 2 ? "read" : "clear", sweep % 2 ? " of CLAMPED" : " of DONE"};
+  endfunction
+
+  function automatic void note_outcome(input int sweep, input int edges, input bit value);
+    int slot = edges + EDGE_BASE;
+    if (slot < 0 || slot >= EDGE_SPAN) begin
+      fail($sformatf("%s %0d edges ahead of the last beat, outside the sweep", sweep_name(sweep), edges));
+      return;
+    end
+    if (sweep_outcome[sweep][slot] < 0 || sweep_outcome[sweep][slot] == int'(value))
+      sweep_outcome[sweep][slot] = int'(value);
+    else
+      sweep_outcome[sweep][slot] = 2;
+    sweep_trials[sweep][slot]++;
+  endfunction
+
+  // Outcomes must step once, from 0 at few edges to 1 at many, with every
+  // count from two below the step to two above it tried. Returns the
+  // lowest count with the outcome 1.
+  function automatic int step_of(input int sweep);
+    int lost = -1000;
+    int kept = 1000;
+    for (int slot = 0; slot < EDGE_SPAN; slot++) begin
+      int edges = slot - EDGE_BASE;
+      if (sweep_outcome[sweep][slot] == 2)
+        fail($sformatf("%s: %0d edges gave both outcomes", sweep_name(sweep), edges));
+      else if (sweep_outcome[sweep][slot] == 1 && edges < kept)
+        kept = edges;
+      else if (sweep_outcome[sweep][slot] == 0 && edges > lost)
+        lost = edges;
+    end
+    if (kept == 1000 || lost == -1000 || lost > kept) begin
+      fail($sformatf("%s: no single step, 0 up to %0d edges, 1 from %0d",
+                     sweep_name(sweep), lost, kept));
+      return kept;
+    end
+    for (int edges = kept - 2; edges <= kept + 2; edges++)
+      if (sweep_outcome[sweep][edges + EDGE_BASE] < 0)
+        fail($sformatf("%s: no trial at %0d edges, step at %0d", sweep_name(sweep), edges, kept));
+    return kept;
+  endfunction
+
+  // The strip's only clamping beat is its last, so CLAMPED rises on that
+  // beat's edge and DONE on the same or a later one. A read or a clear is
+  // issued a few beats ahead, and a stop of zero to three cycles moves the
+  // beats against the register clock, so the request sweeps over the last
+  // beat one edge at a time. Every STATUS read is held to the exact flag
+  // of the accesses' edges. DONE, whose event also wins over a clear in
+  // its cycle, gives how far reads and clears land apart, and CLAMPED must
+  // show the same distance.
+  task automatic test_clash();
+    int index = lookup("CLSH");
+    int beats = int'(field(index, F_BEATS));
+    int steps [4];
+
+    if (field(index, F_CLAMPS) != 1 || field(index, F_CLAMP1) != beats - 1)
+      fail("CLSH must clamp in its last beat alone");
+    foreach (sweep_outcome[sweep, slot]) begin
+      sweep_outcome[sweep][slot] = -1;
+      sweep_trials[sweep][slot]  = 0;
+    end
+    set_stops(0, 1);
+    sink.record = 1;
+    configure(index);
+    clamp_exact = 1;
+    exact_reads = 0;
+    for (int trial = 0; trial < 80; trial++) begin
+      bit          reading = trial >= 40;
+      int          lead    = 1 + trial % 10;
+      int          shift   = (trial / 10) % 4;
+      int          base    = sink.seen;
+      realtime     request;
+      int          edges;
+      logic [31:0] data;
+
+      reg_write(A_CTRL, CLEAR);
+      send_all_rows(index, 0);
+      sink.long_at  = base + beats - lead;
+      sink.long_len = shift;
+      start_strip(index);
+      while (sink.seen < base + beats - lead)
+        @(posedge clk);
+      if (reading) begin
+        reg_read(A_STATUS, data);
+        request = host.req_time;
+        if (!access_exact)
+          fail($sformatf("clash trial %0d: read issued before the port was idle", trial));
+        check_clamped(data, "read ahead of the last beat");
+        wait_doses("CLSH");
+      end else begin
+        reg_write(A_CTRL, CLEAR);
+        request = host.req_time;
+        if (!access_exact)
+          fail($sformatf("clash trial %0d: clear issued before the port was idle", trial));
+        wait_doses("CLSH");
+        reg_read(A_STATUS, data);
+        check_clamped(data, "read after a clear ahead of the last beat");
+      end
+      edges = edges_between(request, sink.beat_time[beats - 1]);
+
+      if (reading) begin
+        if ((data & ~(BUSY | DONE | CLAMPED)) != 0 || data[0] == data[1] || data[1] && !data[10])
+          fail($sformatf("read %0d edges ahead of the last beat: STATUS %08h", edges, data));
+        note_outcome(0, edges, !data[1]);
+        note_outcome(1, edges, !data[10]);
+      end else begin
+        if ((data & ~(DONE | CLAMPED)) != 0 || data[10] && !data[1])
+          fail($sformatf("clear %0d edges ahead of the last beat: STATUS %08h after the strip",
+                         edges, data));
+        note_outcome(2, edges, data[1]);
+        note_outcome(3, edges, data[10]);
+      end
+    end
+    sink.record = 0;
+    clamp_exact = 0;
+
+    // Two reads a trial, after the start and in the sweep or after the strip
+    if (exact_reads != 2 * 80)
+      fail($sformatf("clash: %0d of %0d STATUS reads held to the exact flag", exact_reads, 2 * 80));
+    else
+      $display("clash        %0d STATUS reads matched the flag of their access edges", exact_reads);
+
+    foreach (steps[sweep])
+      steps[sweep] = step_of(sweep);
+    $display("clash        reads see DONE below %0d edges ahead of the last beat, CLAMPED below %0d",
+             steps[0], steps[1]);
+    $display("clash        clears keep DONE from %0d edges ahead, CLAMPED from %0d",
+             steps[2], steps[3]);
+    if (steps[3] - steps[1] != steps[2] - steps[0])
+      fail($sformatf("clears keep CLAMPED %0d edges from where reads see it, DONE %0d",
+                     steps[3] - steps[1], steps[2] - steps[0]));
+    else
+      $display("clash        %0d clears in the clk cycle of the clamping beat left CLAMPED set",
+               sweep_trials[3][steps[3] + EDGE_BASE]);
+  endtask
+
   // --------------------------------------------------------------------------
   // Run selection
   // --------------------------------------------------------------------------
@@ -1343,6 +1801,8 @@ module gbr_tb;
       fail({CASE_FILE, " missing or stale"});
       $finish;
     end
+    if (table_words[4] !== ID_VALUE)
+      fail($sformatf("model gives ID %08h, bench %08h", table_words[4], ID_VALUE));
     repeat (4) @(posedge cfg_clk);
 
     case (test)
@@ -1356,6 +1816,8 @@ module gbr_tb;
       "reset_core": begin watchdog_ns = 0.6e6; test_reset_core(); end
       "reset_cfg":  begin watchdog_ns = 0.6e6; test_reset_cfg();  end
       "ceiling":    begin watchdog_ns = 0.3e6; test_ceiling();    end
+      "clamped":    begin watchdog_ns = 0.4e6; test_clamped();    end
+      "clash":      begin watchdog_ns = 0.5e6; test_clash();      end
       default:      fail({"unknown test ", test});
     endcase
 
--- a/tests/cases/gen_cases.py
+++ b/tests/cases/gen_cases.py
@@ -16,6 +16,13 @@ import gbr_model as model  # noqa: E402
 ONE = 1 << 16
 MAGIC = 0x4742_5243
 RECORD_WORDS = 24
+NONE = 0xFFFF_FFFF
+
+# Clamped flag strips: pixel of the lone high dose, and the highest dose of
+# PEAK over the pool rows, which main checks
+SPOT_PIXEL = 200
+CLASH_PIXEL = 1020
+PEAK_CEILING = 212
 HEADER = "// Generated by tests/cases/gen_cases.py from the reference model. Do not edit.\n"
 
 
@@ -56,6 +63,20 @@ def random_row(rng):
 ALL_ONES = (1 << model.PIXELS) - 1
 
 
+def parity_rows(count, spots=()):
+    # Row r exposes the pixels of its own parity, so a footprint across two
+    # rows covers one exposed half pixel (dose 128). A spot pixel exposed in
+    # rows j and j+1 alone gives 255 at that pixel of line j only.
+    rows = [sum(1 << pixel for pixel in range(row % 2, model.PIXELS, 2)) for row in range(count)]
+    for line, pixel in spots:
+        for row in (line - 1, line + 2):
+            if 0 <= row < count:
+                rows[row] &= ~(1 << pixel)
+        rows[line] |= 1 << pixel
+        rows[line + 1] |= 1 << pixel
+    return rows
+
+
 class RowFile:
     def __init__(self):
         self.rows = []
@@ -202,6 +223,19 @@ def accepted_cases(rng):
         add("CL%02X" % ceiling, config(x0=0x3123, y0=0x8765, dxdi=0xE35F, dydi=0x37,
                                        dydj=0x2C000, fw=23, fh=21, lines=2, src_rows=16,
                                        gain=0xFFFF, ceiling=ceiling))
+
+    # Clamped flag: one dose of 255 in a given lane among doses of 128 at a
+    # ceiling of 0x80, and strips whose highest dose equals the ceiling
+    for lane in range(model.LANES):
+        add("CLN%d" % lane, config(y0=0x8000, lines=2, src_rows=3, ceiling=0x80),
+            row_set="spot%d" % lane)
+    add("CLEQ", config(y0=0x8000, lines=2, src_rows=3, ceiling=0x80), row_set="parity")
+    add("PEAK", config(x0=-0x8000, y0=0x3000, dxdi=0x40000, dydj=0x40000, fw=64, fh=64,
+                       lines=2, src_rows=12, ceiling=PEAK_CEILING))
+    add("PKLO", config(x0=-0x8000, y0=0x3000, dxdi=0x40000, dydj=0x40000, fw=64, fh=64,
+                       lines=2, src_rows=12, ceiling=PEAK_CEILING - 1))
+    # The only clamping beat is the last one of the strip
+    add("CLSH", config(y0=0x8000, lines=1, src_rows=2, ceiling=0x80), row_set="clash")
     return cases
 
 
@@ -270,6 +304,10 @@ def main():
     pool = [random_row(rng) for _ in range(128)]
     row_file.add("pool", pool)
     row_file.add("leftover", pool[:14] + [ALL_ONES] * 10)
+    for lane in range(model.LANES):
+        row_file.add("spot%d" % lane, parity_rows(3, [(0, SPOT_PIXEL + lane)]))
+    row_file.add("parity", parity_rows(3))
+    row_file.add("clash", parity_rows(2, [(0, CLASH_PIXEL)]))
 
     records, beat_words, peaks = [], [], {}
     for tag, cfg, row_set, window in accepted_cases(rng):
@@ -284,29 +322,43 @@ def main():
         words = model.beat_words(doses)
         assert len(words) == len(beats)
 
-        # A ceiling below 255 must clip some doses of its strip
-        if cfg.dose_max < 0xFF:
-            free = model.strip_doses(dataclasses.replace(cfg, dose_max=0xFF), rows)
+        # A ceiling below 255 must clip some doses of its strip, except in
+        # the strips that stop at their highest dose
+        free = model.strip_doses(dataclasses.replace(cfg, dose_max=0xFF), rows)
+        if cfg.dose_max < 0xFF and tag not in ("CLEQ", "PEAK"):
             assert max(free) > cfg.dose_max, tag
         peaks[tag] = max(doses)
 
+        # Beats that clamp in some lane, against the model's flag
+        over = [{lane for lane, value in enumerate(free[first:first + model.LANES])
+                 if value > cfg.dose_max} for first in range(0, len(free), model.LANES)]
+        clamping = [number for number, lanes in enumerate(over) if lanes]
+        assert bool(clamping) == model.strip_clamped(cfg, rows), tag
+        if tag.startswith("CLN"):
+            assert set().union(*over) == {int(tag[3])}, tag
+        if tag in ("CLEQ", "PEAK"):
+            assert not clamping and max(doses) == cfg.dose_max, tag
+        if tag == "CLSH":
+            assert clamping == [len(beats) - 1], tag
+
         window_first = window_last = 0
         if window:
             window_first = -(-window[0] * model.PIXELS // model.LANES)
             window_last = window[1] * model.PIXELS // model.LANES
 
         first_beat = len(beat_words)
-        for beat, word in zip(beats, words):
-            beat_words.append(model.pass_cycles(beat) << 48 | word)
+        for beat, word, lanes in zip(beats, words, over):
+            beat_words.append(bool(lanes) << 56 | model.pass_cycles(beat) << 48 | word)
         records.append([tag_value(tag), *registers(cfg), 0, first_row, stored, needed,
-                        first_beat, len(beats), window_first, window_last])
+                        first_beat, len(beats), window_first, window_last, len(clamping),
+                        clamping[0] if clamping else NONE, clamping[-1] if clamping else NONE])
 
     assert peaks["RSTB"] > peaks["RSTA"]
 
     for tag, cfg, code in refused_cases():
         records.append([tag_value(tag), *registers(cfg), code, 0, 0, 0, 0, 0, 0, 0])
 
-    words = [MAGIC, len(records), len(row_file.rows), len(beat_words)]
+    words = [MAGIC, len(records), len(row_file.rows), len(beat_words), model.id_value()]
     words += [0] * (RECORD_WORDS - len(words))
     for record in records:
         words += record + [0] * (RECORD_WORDS - len(record))
@@ -317,7 +369,7 @@ def main():
 
     write_hex(HERE / "cases.hex", 8, words)
     write_hex(HERE / "rows.hex", 16, row_words)
-    write_hex(HERE / "beats.hex", 14, beat_words)
+    write_hex(HERE / "beats.hex", 15, beat_words)
     print("%d cases, %d rows, %d beats" % (len(records), len(row_file.rows), len(beat_words)))
 
 

--- a/tb/gbr_dose_sink.sv
+++ b/tb/gbr_dose_sink.sv
@@ -5,7 +5,7 @@
 `timescale 1ns / 1ps
 
 module gbr_dose_sink #(
-  parameter string BEAT_FILE  = "tests/cases/beats.hex",
+  parameter string BEAT_FILE  = "build/dose_max/source/tests/cases/beats.hex",
   parameter int    BEAT_LIMIT = 32768,
   parameter int    LANES      = 5
 ) (
--- a/tb/gbr_stream_source.sv
+++ b/tb/gbr_stream_source.sv
@@ -5,7 +5,7 @@
 `timescale 1ns / 1ps
 
 module gbr_stream_source #(
-  parameter string ROW_FILE  = "tests/cases/rows.hex",
+  parameter string ROW_FILE  = "build/dose_max/source/tests/cases/rows.hex",
   parameter int    ROW_LIMIT = 512
 ) (
   input  logic        clk,
--- a/tb/gbr_tb.sv
+++ b/tb/gbr_tb.sv
@@ -22,8 +22,9 @@ module gbr_tb;
   localparam logic [5:0] A_PROGRESS = 6'h03;
   localparam logic [5:0] A_X0       = 6'h04;
   localparam logic [5:0] A_GAIN     = 6'h0D;
+  localparam logic [5:0] A_DOSE_MAX = 6'h0E;
 
-  localparam logic [31:0] ID_VALUE  = {16'h4742, 4'h0, 4'(LANES), 8'h01};
+  localparam logic [31:0] ID_VALUE  = {16'h4742, 4'h0, 4'(LANES), 8'h02};
 
   localparam logic [31:0] BUSY      = 32'h001;
   localparam logic [31:0] DONE      = 32'h002;
@@ -34,18 +35,21 @@ module gbr_tb;
   localparam logic [31:0] START     = 32'h1;
   localparam logic [31:0] CLEAR     = 32'h2;
 
+  localparam string CASE_FILE = "build/dose_max/source/tests/cases/cases.hex";
+
   // Record fields written by gen_cases.py
-  localparam int F_TAG    = 0;
-  localparam int F_LINES  = 8;
-  localparam int F_SRC    = 9;
-  localparam int F_CODE   = 11;
-  localparam int F_ROW    = 12;
-  localparam int F_STORED = 13;
-  localparam int F_NEEDED = 14;
-  localparam int F_BEAT   = 15;
-  localparam int F_BEATS  = 16;
-  localparam int F_WIN0   = 17;
-  localparam int F_WIN1   = 18;
+  localparam int F_TAG      = 0;
+  localparam int F_LINES    = 8;
+  localparam int F_SRC      = 9;
+  localparam int F_DOSE_MAX = 11;
+  localparam int F_CODE     = 12;
+  localparam int F_ROW      = 13;
+  localparam int F_STORED   = 14;
+  localparam int F_NEEDED   = 15;
+  localparam int F_BEAT     = 16;
+  localparam int F_BEATS    = 17;
+  localparam int F_WIN0     = 18;
+  localparam int F_WIN1     = 19;
 
   // --------------------------------------------------------------------------
   // Clocks, resets and the design
@@ -255,7 +259,7 @@ module gbr_tb;
   endfunction
 
   initial begin
-    $readmemh("tests/cases/cases.hex", table_words);
+    $readmemh(CASE_FILE, table_words);
     case_count = int'(table_words[1]);
   end
 
@@ -263,11 +267,30 @@ module gbr_tb;
   // Register access
   // --------------------------------------------------------------------------
 
+  function automatic logic [31:0] reg_mask(input int address);
+    case (address)
+      4, 5, 6, 7, 8, 9: return 32'hFFFF_FFFF;
+      10:               return 32'h01FF_03FF;
+      11, 13:           return 32'h0000_FFFF;
+      12:               return 32'h0000_7FFF;
+      14:               return 32'h0000_00FF;
+      default:          return 32'h0;
+    endcase
+  endfunction
+
+  function automatic logic [31:0] reset_value(input int address);
+    case (address)
+      A_ID:       return ID_VALUE;
+      A_DOSE_MAX: return 32'hFF;
+      default:    return 32'h0;
+    endcase
+  endfunction
+
   logic [31:0] shadow [64];
 
   task automatic forget_registers();
     for (int address = 0; address < 64; address++)
-      shadow[address] = '0;
+      shadow[address] = reset_value(address);
   endtask
 
   task automatic reg_write(input logic [5:0] address, input logic [31:0] data);
@@ -300,7 +323,7 @@ module gbr_tb;
 
   // Configuration registers written only where they differ
   task automatic configure(input int index);
-    for (int address = 4; address < 14; address++) begin
+    for (int address = A_X0; address <= A_DOSE_MAX; address++) begin
       logic [31:0] value = field(index, address - 3);
       if (value !== shadow[address]) begin
         reg_write(6'(address), value);
@@ -316,7 +339,7 @@ module gbr_tb;
   function automatic int lookup(input logic [31:0] tag);
     int index = find(tag);
     if (index < 0) begin
-      fail($sformatf("case %s missing from tests/cases/cases.hex", tag));
+      fail($sformatf("case %s missing from %s", tag, CASE_FILE));
       $finish;
     end
     return index;
@@ -783,11 +806,12 @@ module gbr_tb;
     send_rows(base, 0, 2, 0);
     start_strip(base);
     expect_status(BUSY, "BASE running");
-    for (int address = 4; address < 14; address++) begin
+    for (int address = A_X0; address <= A_DOSE_MAX; address++) begin
+      reg_write(A_CTRL, CLEAR);
       reg_write(6'(address), shadow[address] ^ 32'h0000_5A5A);
-      expect_status(BUSY | WREF, "configuration write while busy");
+      expect_status(BUSY | WREF, $sformatf("write to 0x%02h while busy", address));
     end
-    for (int address = 4; address < 14; address++)
+    for (int address = A_X0; address <= A_DOSE_MAX; address++)
       expect_reg(6'(address), shadow[address], "configuration kept while busy");
     reg_write(A_CTRL, START);
     expect_status(BUSY | WREF | REFUSED | 32'h10, "start while busy");
@@ -805,6 +829,15 @@ module gbr_tb;
     set_stops(0, 1);
     $display("refuse       writes, start, clear and clear-start while busy checked");
 
+    // Refused ceiling not taken by the next strip either
+    expect_reg(A_DOSE_MAX, field(base, F_DOSE_MAX), "DOSE_MAX after the refused write");
+    send_all_rows(base, 0);
+    start_strip(base);
+    finish_strip(base);
+    reg_write(A_CTRL, CLEAR);
+    $display("refuse       ceiling of %02h kept through a refused write and the next strip",
+             field(base, F_DOSE_MAX));
+
     // Clear and start together after a refusal
     configure(lookup("RF00"));
     reg_write(A_CTRL, START);
@@ -828,20 +861,6 @@ module gbr_tb;
   // Run: regs
   // --------------------------------------------------------------------------
 
-  function automatic logic [31:0] reg_mask(input int address);
-    case (address)
-      4, 5, 6, 7, 8, 9: return 32'hFFFF_FFFF;
-      10:               return 32'h01FF_03FF;
-      11, 13:           return 32'h0000_FFFF;
-      12:               return 32'h0000_7FFF;
-      default:          return 32'h0;
-    endcase
-  endfunction
-
-  function automatic logic [31:0] reset_value(input int address);
-    return address == 0 ? ID_VALUE : 32'h0;
-  endfunction
-
   task automatic test_regs();
     logic [31:0] patterns [4] = '{32'hFFFF_FFFF, 32'h5A5A_5A5A, 32'hA5A5_A5A5, 32'h0000_0000};
     logic [31:0] data;
@@ -856,17 +875,17 @@ module gbr_tb;
     $display("regs         reset values of all 64 addresses checked");
 
     // Read back with the unused bits at 0
-    for (int address = 4; address < 14; address++) begin
+    for (int address = A_X0; address <= A_DOSE_MAX; address++) begin
       foreach (patterns[number]) begin
         reg_write(6'(address), patterns[number]);
         expect_reg(6'(address), patterns[number] & reg_mask(address), "read back");
       end
     end
-    for (int address = 4; address < 14; address++) begin
+    for (int address = A_X0; address <= A_DOSE_MAX; address++) begin
       shadow[address] = (32'h0101_0101 * address ^ 32'h8040_2010) & reg_mask(address);
       reg_write(6'(address), shadow[address]);
     end
-    for (int address = 4; address < 14; address++)
+    for (int address = A_X0; address <= A_DOSE_MAX; address++)
       expect_reg(6'(address), shadow[address], "distinct values");
     $display("regs         read back of every configuration register checked");
 
@@ -879,11 +898,11 @@ module gbr_tb;
     expect_status('0, "STATUS after writes");
     expect_reg(A_PROGRESS, '0, "PROGRESS after write");
     expect_reg(A_CTRL, '0, "CTRL reads 0");
-    for (int address = 14; address < 64; address++)
+    for (int address = A_DOSE_MAX + 1; address < 64; address++)
       reg_write(6'(address), 32'hFFFF_FFFF ^ address);
     for (int address = 0; address < 64; address++)
-      expect_reg(6'(address), address < 4 ? reset_value(address)
-                              : (address < 14 ? shadow[address] : 32'h0),
+      expect_reg(6'(address), address < A_X0 ? reset_value(address)
+                              : (address <= A_DOSE_MAX ? shadow[address] : 32'h0),
                  "after unlisted writes");
     $display("regs         read-only, control and unlisted addresses checked");
 
@@ -1020,6 +1039,7 @@ module gbr_tb;
   task automatic test_reset_core();
     int          aborted = lookup("RSTA");
     int          after   = lookup("RSTB");
+    int          clamped = lookup("RSTC");
     logic [31:0] data;
     bit          completed;
     bit          acked;
@@ -1041,13 +1061,16 @@ module gbr_tb;
       end
     join
     expect_status('0, "strip ended by rst_n");
-    for (int address = 3; address < 14; address++)
-      expect_reg(6'(address), '0, "register after rst_n");
+    for (int address = A_PROGRESS; address <= A_DOSE_MAX; address++)
+      expect_reg(6'(address), reset_value(address), "register after rst_n");
+
+    // RSTB carries a ceiling of 0xFF, so configure leaves DOSE_MAX alone
+    // and the strip must come out unclamped
     configure(after);
     send_all_rows(after, 0);
     start_strip(after);
     finish_strip(after);
-    $display("reset_core   rst_n in mid-strip: strip ended, rows dropped, next strip checked");
+    $display("reset_core   rst_n in mid-strip: strip ended, rows dropped, next strip checked unclamped");
 
     // Access in the first cycle after rst_n
     #($urandom_range(30) + 0.21);
@@ -1059,7 +1082,22 @@ module gbr_tb;
     first_access(1'b0, A_GAIN, '0, data);
     if (data !== '0)
       fail($sformatf("read in the first cycle after rst_n returned %08h", data));
-    $display("reset_core   accesses in the first cycle after rst_n checked");
+    #($urandom_range(30) + 0.67);
+    pulse_reset(1'b1, 1'b0, RESET_NS);
+    first_access(1'b0, A_DOSE_MAX, '0, data);
+    if (data !== 32'hFF)
+      fail($sformatf("DOSE_MAX read in the first cycle after rst_n returned %08h", data));
+
+    // Ceiling written in the first cycle, then the rest of RSTC
+    #($urandom_range(30) + 0.29);
+    pulse_reset(1'b1, 1'b0, RESET_NS);
+    first_access(1'b1, A_DOSE_MAX, field(clamped, F_DOSE_MAX), data);
+    shadow[A_DOSE_MAX] = field(clamped, F_DOSE_MAX);
+    configure(clamped);
+    send_all_rows(clamped, 0);
+    start_strip(clamped);
+    finish_strip(clamped);
+    $display("reset_core   accesses in the first cycle after rst_n checked, DOSE_MAX among them");
 
     // rst_n falling in every core cycle of a write and of a read
     measure_access(length_ns);
@@ -1114,6 +1152,7 @@ module gbr_tb;
     if (data !== ID_VALUE)
       fail($sformatf("ID read in the first cycle after both resets: %08h", data));
     expect_status('0, "after both resets");
+    expect_reg(A_DOSE_MAX, 32'hFF, "DOSE_MAX after both resets");
     set_stops(0, 1);
     configure(after);
     send_all_rows(after, 0);
@@ -1163,6 +1202,7 @@ module gbr_tb;
       end
     join
     finish_strip(running);
+    expect_reg(A_DOSE_MAX, field(running, F_DOSE_MAX), "DOSE_MAX after cfg_rst_n");
     $display("reset_cfg    cfg_rst_n in mid-strip: strip completed and checked");
 
     // Access in the first cycle after cfg_rst_n
@@ -1176,8 +1216,18 @@ module gbr_tb;
     first_access(1'b0, A_ID, '0, data);
     if (data !== ID_VALUE)
       fail($sformatf("ID read in the first cycle after cfg_rst_n: %08h", data));
+    #($urandom_range(30) + 0.59);
+    pulse_reset(1'b0, 1'b1, RESET_NS);
+    first_access(1'b0, A_DOSE_MAX, '0, data);
+    if (data !== shadow[A_DOSE_MAX])
+      fail($sformatf("DOSE_MAX read in the first cycle after cfg_rst_n: %08h, expected %08h",
+                     data, shadow[A_DOSE_MAX]));
     $display("reset_cfg    accesses in the first cycle after cfg_rst_n checked");
 
+    // Configure rewrites GAIN alone, so the strip runs on the ceiling
+    // written before the port resets
+    run_strip("CFGA", 0);
+
     // cfg_rst_n falling in every core cycle of a write: performed once or not at all
     measure_access(length_ns);
     steps = int'((length_ns + 40.0) / period_ns);
@@ -1252,6 +1302,28 @@ module gbr_tb;
     report_skid();
   endtask
 
+  // --------------------------------------------------------------------------
+  // Run: ceiling
+  // --------------------------------------------------------------------------
+
+  task automatic test_ceiling();
+    logic [31:0] tags [5] = '{"CL00", "CL01", "CL80", "CLFE", "CLFF"};
+
+    // Saturating gain under each ceiling, written with its unused bits set
+    set_stops(10, 6);
+    foreach (tags[number]) begin
+      int          index   = lookup(tags[number]);
+      logic [31:0] ceiling = field(index, F_DOSE_MAX);
+
+      reg_write(A_DOSE_MAX, 32'hA5A5_A500 | ceiling);
+      shadow[A_DOSE_MAX] = ceiling;
+      expect_reg(A_DOSE_MAX, ceiling, "DOSE_MAX read back");
+      run_strip(tags[number], 10 * number);
+    end
+    expect_reg(A_ID, ID_VALUE, "ID");
+    report_skid();
+  endtask
+
   // --------------------------------------------------------------------------
   // Run selection
   // --------------------------------------------------------------------------
@@ -1268,7 +1340,7 @@ module gbr_tb;
     #65;
     pulse_reset(1'b1, 1'b1, RESET_NS);
     if (table_words[0] !== 32'h4742_5243 || case_count < 1 || case_count > CASE_LIMIT) begin
-      fail("tests/cases/cases.hex missing or stale");
+      fail({CASE_FILE, " missing or stale"});
       $finish;
     end
     repeat (4) @(posedge cfg_clk);
@@ -1283,6 +1355,7 @@ module gbr_tb;
       "regs":       begin watchdog_ns = 0.6e6; test_regs();       end
       "reset_core": begin watchdog_ns = 0.6e6; test_reset_core(); end
       "reset_cfg":  begin watchdog_ns = 0.6e6; test_reset_cfg();  end
+      "ceiling":    begin watchdog_ns = 0.3e6; test_ceiling();    end
       default:      fail({"unknown test ", test});
     endcase
 
--- a/tests/cases/gen_cases.py
+++ b/tests/cases/gen_cases.py
@@ -3,6 +3,7 @@
 # gen_cases.py    Testbench strips and expected doses from the model
 # -----------------------------------------------------------------------------
 
+import dataclasses
 import random
 import sys
 from pathlib import Path
@@ -70,12 +71,12 @@ class RowFile:
 # -----------------------------------------------------------------------------
 
 def config(x0=0, y0=0, dxdi=ONE, dxdj=0, dydi=0, dydj=ONE, fw=16, fh=16, lines=1,
-           src_rows=4, gain=None):
+           src_rows=4, gain=None, ceiling=0xFF):
     if gain is None:
         gain = gain_for(max(fw, 1), max(fh, 1))
     return model.Config(x0=x0, y0=y0, dxdi=dxdi, dxdj=dxdj, dydi=dydi, dydj=dydj,
                         foot_width=fw, foot_height=fh, lines=lines, src_rows=src_rows,
-                        gain=gain)
+                        gain=gain, dose_max=ceiling)
 
 
 def rows_needed(beats):
@@ -94,25 +95,26 @@ def accepted_cases(rng):
         cases.append((tag, cfg, row_set, window))
 
     # Sustained identity-scale strip, rows streaming one per line
-    workload = config(x0=0x8000, y0=0x4000, dydi=0x30, dxdj=-0x30, lines=24, src_rows=88)
+    workload = config(x0=0x8000, y0=0x4000, dydi=0x30, dxdj=-0x30, lines=24, src_rows=88,
+                      ceiling=0xD0)
     add("WKLD", workload, window=(6, 20))
 
     # Stops and writer holds
     add("STOP", config(x0=0x3000, y0=0x2000, dydi=0x100, dxdj=-0x100, fw=20, fh=18,
-                       lines=6, src_rows=72))
+                       lines=6, src_rows=72, ceiling=0xB4))
 
     # Rotation, shear and scale
     add("ROTP", config(x0=0x1234, y0=0x5000, dxdi=0xFFF8, dydj=0xFFF8, dydi=0x400,
                        dxdj=-0x400, lines=4, src_rows=24))
     add("ROTN", config(x0=-0x20000, y0=0x108000, dxdi=0xFFF8, dydj=0xFFF8, dydi=-0x400,
-                       dxdj=0x400, lines=4, src_rows=24))
+                       dxdj=0x400, lines=4, src_rows=24, ceiling=0xE3))
     add("SHER", config(x0=0, y0=0x7000, dxdj=0x8123, dydi=0x155, lines=3, src_rows=8))
     add("DOWN", config(x0=0x2400, y0=0x1800, dxdi=0x18000, dydj=0x18000, dydi=0x80,
-                       dxdj=-0x80, fw=24, fh=24, lines=3, src_rows=10))
+                       dxdj=-0x80, fw=24, fh=24, lines=3, src_rows=10, ceiling=0x5C))
     add("DWN4", config(x0=-0x8000, y0=0x3000, dxdi=0x40000, dydj=0x40000, fw=64, fh=64,
                        lines=2, src_rows=12))
     add("UPSC", config(x0=0x100000, y0=0x1000, dxdi=0x8000, dydj=0x8000, fw=8, fh=8,
-                       lines=3, src_rows=4, gain=0xFFFF))
+                       lines=3, src_rows=4, gain=0xFFFF, ceiling=0x33))
     for number in range(10):
         add("RND%d" % number, random_config(rng))
     # Lines 32 rows apart, so line 2 needs rows that only a low mark past
@@ -159,7 +161,7 @@ def accepted_cases(rng):
     add("EWID", config(x0=-0x100000, dxdj=0x1800, dydj=0x20000, fw=512, fh=32, lines=3,
                        src_rows=8))
     add("EOUT", config(x0=ONE, dxdj=-0x90000, lines=2, src_rows=3))
-    add("ECLP", config(x0=0x2000, y0=-0x14000, dydi=0x20, lines=9, src_rows=6))
+    add("ECLP", config(x0=0x2000, y0=-0x14000, dydi=0x20, lines=9, src_rows=6, ceiling=0xC7))
     # Line 2 starts in lane 3 with its pixels 0 and 1 in words 0 and 1, so the
     # window must follow lane 3 and not lane 4
     add("EWIN", config(x0=0x280000, dxdi=0x200000, fw=128, lines=3, src_rows=4))
@@ -167,13 +169,14 @@ def accepted_cases(rng):
     # Lines and strip boundaries
     add("LIN1", config(x0=0x6000, y0=0x8000, lines=1, src_rows=2))
     add("LIN2", config(x0=0xC000, y0=0x3000, dxdj=0x4000, fw=18, fh=20, lines=2,
-                       src_rows=4))
+                       src_rows=4, ceiling=0x96))
     add("LFTA", config(x0=0x2000, y0=0x8000, dydj=0x40000, lines=4, src_rows=24),
         row_set="leftover")
     add("LFTB", config(x0=0x4000, y0=0xC000, fh=24, lines=2, src_rows=4))
 
     # Starts at the limits of every check
-    add("BASE", config(x0=0x1800, y0=0x3000, dydi=0x40, dxdj=-0x40, lines=3, src_rows=6))
+    add("BASE", config(x0=0x1800, y0=0x3000, dydi=0x40, dxdj=-0x40, lines=3, src_rows=6,
+                       ceiling=0xA0))
     add("LM01", config(x0=-0x80000, y0=0, dxdi=0x200000, dydi=0x400, dydj=0x1F03FF,
                        fw=512, fh=256, lines=2, src_rows=64))
     add("LM02", config(x0=0x1234567, y0=0x100000, dxdi=0, dydi=-0x400, dydj=0, fw=1, fh=1,
@@ -184,10 +187,21 @@ def accepted_cases(rng):
                        dxdj=-0x40, lines=3, src_rows=6))
 
     # Registers and resets
-    add("RGS1", config(x0=0x9000, y0=0x1000, lines=2, src_rows=4))
-    add("RSTA", config(x0=0x3800, y0=0x6000, dydi=0x90, dxdj=-0x90, lines=6, src_rows=70))
+    add("RGS1", config(x0=0x9000, y0=0x1000, lines=2, src_rows=4, ceiling=0x7F))
+    add("RSTA", config(x0=0x3800, y0=0x6000, dydi=0x90, dxdj=-0x90, lines=6, src_rows=70,
+                       ceiling=0x80))
+    # RSTB follows a core reset with no write of DOSE_MAX, so it keeps the
+    # ceiling at 0xFF and needs doses above the ceiling of RSTA
     add("RSTB", config(x0=0x5800, y0=0x2000, fw=17, fh=15, lines=2, src_rows=4))
-    add("CFGA", config(x0=0x0800, y0=0x9000, dydi=0xC0, dxdj=-0xC0, lines=4, src_rows=8))
+    add("RSTC", config(x0=0x5800, y0=0x2000, fw=17, fh=15, lines=2, src_rows=4, ceiling=0x61))
+    add("CFGA", config(x0=0x0800, y0=0x9000, dydi=0xC0, dxdj=-0xC0, lines=4, src_rows=8,
+                       ceiling=0x70))
+
+    # Dose ceilings over a gain that saturates
+    for ceiling in (0x00, 0x01, 0x80, 0xFE, 0xFF):
+        add("CL%02X" % ceiling, config(x0=0x3123, y0=0x8765, dxdi=0xE35F, dydi=0x37,
+                                       dydj=0x2C000, fw=23, fh=21, lines=2, src_rows=16,
+                                       gain=0xFFFF, ceiling=ceiling))
     return cases
 
 
@@ -224,7 +238,8 @@ def refused_cases():
     ]
     cases = []
     for number, change in enumerate(changes):
-        fields = dict(base)
+        # The start checks must not read the ceiling
+        fields = dict(base, ceiling=0x00 if number % 2 else 0xFF)
         fields.update(change)
         cfg = config(**fields)
         code = model.check_start(cfg)
@@ -239,7 +254,7 @@ def refused_cases():
 
 def registers(cfg):
     words = model.register_words(cfg)
-    return [words[address] for address in range(0x04, 0x0E)]
+    return [words[address] for address in range(0x04, 0x0F)]
 
 
 def write_hex(path, digits, values):
@@ -256,7 +271,7 @@ def main():
     row_file.add("pool", pool)
     row_file.add("leftover", pool[:14] + [ALL_ONES] * 10)
 
-    records, beat_words = [], []
+    records, beat_words, peaks = [], [], {}
     for tag, cfg, row_set, window in accepted_cases(rng):
         assert model.check_start(cfg) == model.ACCEPTED, tag
         first_row, stored = row_file.sets[row_set]
@@ -269,6 +284,12 @@ def main():
         words = model.beat_words(doses)
         assert len(words) == len(beats)
 
+        # A ceiling below 255 must clip some doses of its strip
+        if cfg.dose_max < 0xFF:
+            free = model.strip_doses(dataclasses.replace(cfg, dose_max=0xFF), rows)
+            assert max(free) > cfg.dose_max, tag
+        peaks[tag] = max(doses)
+
         window_first = window_last = 0
         if window:
             window_first = -(-window[0] * model.PIXELS // model.LANES)
@@ -280,6 +301,8 @@ def main():
         records.append([tag_value(tag), *registers(cfg), 0, first_row, stored, needed,
                         first_beat, len(beats), window_first, window_last])
 
+    assert peaks["RSTB"] > peaks["RSTA"]
+
     for tag, cfg, code in refused_cases():
         records.append([tag_value(tag), *registers(cfg), code, 0, 0, 0, 0, 0, 0, 0])
 

--- /dev/null
+++ b/tb/RM_IHPSG13_1P_256x48_c2_bm_bist.sv
@@ -0,0 +1,84 @@
+// ----------------------------------------------------------------------------
+// RM_IHPSG13_1P_256x48_c2_bm_bist.sv    Count SRAM model with a planted fault
+// ----------------------------------------------------------------------------
+
+`timescale 1ns / 1ps
+
+module RM_IHPSG13_1P_256x48_c2_bm_bist (
+  input  logic        A_CLK,
+  input  logic        A_MEN,
+  input  logic        A_WEN,
+  input  logic        A_REN,
+  input  logic [7:0]  A_ADDR,
+  input  logic [47:0] A_DIN,
+  input  logic        A_DLY,
+  output logic [47:0] A_DOUT,
+  input  logic [47:0] A_BM,
+  input  logic        A_BIST_CLK,
+  input  logic        A_BIST_EN,
+  input  logic        A_BIST_MEN,
+  input  logic        A_BIST_WEN,
+  input  logic        A_BIST_REN,
+  input  logic [7:0]  A_BIST_ADDR,
+  input  logic [47:0] A_BIST_DIN,
+  input  logic [47:0] A_BIST_BM
+);
+
+  logic [7:0]  core_addr;
+  logic [47:0] core_din;
+  logic [47:0] core_bm;
+  logic [7:0]  core_bist_addr;
+  logic [47:0] core_bist_din;
+  logic [47:0] core_bist_bm;
+  logic [47:0] core_dout;
+
+  gbr_sram_fault #(.WIDTH(48)) u_fault (
+    .clk            (A_CLK),
+    .bist_clk       (A_BIST_CLK),
+    .bist_en        (A_BIST_EN),
+    .men            (A_MEN),
+    .wen            (A_WEN),
+    .ren            (A_REN),
+    .addr           (A_ADDR),
+    .din            (A_DIN),
+    .bm             (A_BM),
+    .bist_men       (A_BIST_MEN),
+    .bist_wen       (A_BIST_WEN),
+    .bist_ren       (A_BIST_REN),
+    .bist_addr      (A_BIST_ADDR),
+    .bist_din       (A_BIST_DIN),
+    .bist_bm        (A_BIST_BM),
+    .core_dout      (core_dout),
+    .core_addr      (core_addr),
+    .core_din       (core_din),
+    .core_bm        (core_bm),
+    .core_bist_addr (core_bist_addr),
+    .core_bist_din  (core_bist_din),
+    .core_bist_bm   (core_bist_bm),
+    .dout           (A_DOUT)
+  );
+
+  SRAM_1P_behavioral_bm_bist #(
+    .P_DATA_WIDTH (48),
+    .P_ADDR_WIDTH (8)
+  ) u_core (
+    .A_CLK       (A_CLK),
+    .A_MEN       (A_MEN),
+    .A_WEN       (A_WEN),
+    .A_REN       (A_REN),
+    .A_ADDR      (core_addr),
+    .A_DLY       (A_DLY),
+    .A_DIN       (core_din),
+    .A_DOUT      (core_dout),
+    .A_BM        (core_bm),
+    .A_BIST_CLK  (A_BIST_CLK),
+    .A_BIST_EN   (A_BIST_EN),
+    .A_BIST_MEN  (A_BIST_MEN),
+    .A_BIST_WEN  (A_BIST_WEN),
+    .A_BIST_REN  (A_BIST_REN),
+    .A_BIST_ADDR (core_bist_addr),
+    .A_BIST_DIN  (core_bist_din),
+    .A_BIST_BM   (core_bist_bm)
+  );
+
+endmodule
--- /dev/null
+++ b/tb/RM_IHPSG13_1P_256x64_c2_bm_bist.sv
@@ -0,0 +1,84 @@
+// ----------------------------------------------------------------------------
+// RM_IHPSG13_1P_256x64_c2_bm_bist.sv    Data bank SRAM model with a planted fault
+// ----------------------------------------------------------------------------
+
+`timescale 1ns / 1ps
+
+module RM_IHPSG13_1P_256x64_c2_bm_bist (
+  input  logic        A_CLK,
+  input  logic        A_MEN,
+  input  logic        A_WEN,
+  input  logic        A_REN,
+  input  logic [7:0]  A_ADDR,
+  input  logic [63:0] A_DIN,
+  input  logic        A_DLY,
+  output logic [63:0] A_DOUT,
+  input  logic [63:0] A_BM,
+  input  logic        A_BIST_CLK,
+  input  logic        A_BIST_EN,
+  input  logic        A_BIST_MEN,
+  input  logic        A_BIST_WEN,
+  input  logic        A_BIST_REN,
+  input  logic [7:0]  A_BIST_ADDR,
+  input  logic [63:0] A_BIST_DIN,
+  input  logic [63:0] A_BIST_BM
+);
+
+  logic [7:0]  core_addr;
+  logic [63:0] core_din;
+  logic [63:0] core_bm;
+  logic [7:0]  core_bist_addr;
+  logic [63:0] core_bist_din;
+  logic [63:0] core_bist_bm;
+  logic [63:0] core_dout;
+
+  gbr_sram_fault #(.WIDTH(64)) u_fault (
+    .clk            (A_CLK),
+    .bist_clk       (A_BIST_CLK),
+    .bist_en        (A_BIST_EN),
+    .men            (A_MEN),
+    .wen            (A_WEN),
+    .ren            (A_REN),
+    .addr           (A_ADDR),
+    .din            (A_DIN),
+    .bm             (A_BM),
+    .bist_men       (A_BIST_MEN),
+    .bist_wen       (A_BIST_WEN),
+    .bist_ren       (A_BIST_REN),
+    .bist_addr      (A_BIST_ADDR),
+    .bist_din       (A_BIST_DIN),
+    .bist_bm        (A_BIST_BM),
+    .core_dout      (core_dout),
+    .core_addr      (core_addr),
+    .core_din       (core_din),
+    .core_bm        (core_bm),
+    .core_bist_addr (core_bist_addr),
+    .core_bist_din  (core_bist_din),
+    .core_bist_bm   (core_bist_bm),
+    .dout           (A_DOUT)
+  );
+
+  SRAM_1P_behavioral_bm_bist #(
+    .P_DATA_WIDTH (64),
+    .P_ADDR_WIDTH (8)
+  ) u_core (
+    .A_CLK       (A_CLK),
+    .A_MEN       (A_MEN),
+    .A_WEN       (A_WEN),
+    .A_REN       (A_REN),
+    .A_ADDR      (core_addr),
+    .A_DLY       (A_DLY),
+    .A_DIN       (core_din),
+    .A_DOUT      (core_dout),
+    .A_BM        (core_bm),
+    .A_BIST_CLK  (A_BIST_CLK),
+    .A_BIST_EN   (A_BIST_EN),
+    .A_BIST_MEN  (A_BIST_MEN),
+    .A_BIST_WEN  (A_BIST_WEN),
+    .A_BIST_REN  (A_BIST_REN),
+    .A_BIST_ADDR (core_bist_addr),
+    .A_BIST_DIN  (core_bist_din),
+    .A_BIST_BM   (core_bist_bm)
+  );
+
+endmodule
--- a/tb/gbr_dose_sink.sv
+++ b/tb/gbr_dose_sink.sv
@@ -5,7 +5,7 @@
 `timescale 1ns / 1ps
 
 module gbr_dose_sink #(
-  parameter string BEAT_FILE  = "build/gbr_165_metal/source/tests/cases/beats.hex",
+  parameter string BEAT_FILE  = "build/gbr_165_mbist/source/tests/cases/beats.hex",
   parameter int    BEAT_LIMIT = 32768,
   parameter int    LANES      = 5
 ) (
--- /dev/null
+++ b/tb/gbr_sram_fault.sv
@@ -0,0 +1,170 @@
+// ----------------------------------------------------------------------------
+// gbr_sram_fault.sv    Planted fault and select check of an SRAM
+// ----------------------------------------------------------------------------
+
+`timescale 1ns / 1ps
+
+module gbr_sram_fault #(
+  parameter int WIDTH = 64
+) (
+  input  logic             clk,
+  input  logic             bist_clk,
+  input  logic             bist_en,
+  input  logic             men,
+  input  logic             wen,
+  input  logic             ren,
+  input  logic [7:0]       addr,
+  input  logic [WIDTH-1:0] din,
+  input  logic [WIDTH-1:0] bm,
+  input  logic             bist_men,
+  input  logic             bist_wen,
+  input  logic             bist_ren,
+  input  logic [7:0]       bist_addr,
+  input  logic [WIDTH-1:0] bist_din,
+  input  logic [WIDTH-1:0] bist_bm,
+  input  logic [WIDTH-1:0] core_dout,
+  output logic [7:0]       core_addr,
+  output logic [WIDTH-1:0] core_din,
+  output logic [WIDTH-1:0] core_bm,
+  output logic [7:0]       core_bist_addr,
+  output logic [WIDTH-1:0] core_bist_din,
+  output logic [WIDTH-1:0] core_bist_bm,
+  output logic [WIDTH-1:0] dout
+);
+
+  import gbr_sram_fault_pkg::*;
+
+  // --------------------------------------------------------------------------
+  // Own macro and fault
+  // --------------------------------------------------------------------------
+
+  fault_t fault = '0;
+  string  path  = "";
+  int     macro = -1;
+
+  // The path is that of the macro model, which holds this one as u_fault
+  initial begin
+    path  = $sformatf("%m");
+    path  = path.substr(0, last_part(path, ".u_fault") - 1);
+    macro = macro_of(path);
+    if (macro == -2)
+      report($sformatf("%s holds the names of two macros", path));
+    else if (macro >= 0)
+      claim(macro, path, WIDTH);
+    fault = fault_of(macro);
+    #1;
+    check_claims();
+  end
+
+  // --------------------------------------------------------------------------
+  // Faulty pins
+  // --------------------------------------------------------------------------
+
+  // Bit X of the faulty word as the core holds it, for tf and cf
+  logic stored;
+  bit   written  = 0;
+  bit   read_hit = 0;
+
+  always_comb begin
+    core_addr      = addr;
+    core_din       = din;
+    core_bm        = bm;
+    core_bist_addr = bist_addr;
+    core_bist_din  = bist_din;
+    core_bist_bm   = bist_bm;
+
+    // Either port, whichever A_BIST_EN selects
+    case (fault.kind)
+      FAULT_AF: begin
+        if (addr == fault.first)
+          core_addr = fault.address;
+        if (bist_addr == fault.first)
+          core_bist_addr = fault.address;
+      end
+      FAULT_TF: begin
+        if (written && stored === 1'b0 && addr == fault.address)
+          core_din[fault.first] = 1'b0;
+        if (written && stored === 1'b0 && bist_addr == fault.address)
+          core_bist_din[fault.first] = 1'b0;
+      end
+      FAULT_CF: begin
+        if (addr == fault.address) begin
+          core_din[fault.second] = bm[fault.first] ? din[fault.first] : stored;
+          core_bm[fault.second]  = 1'b1;
+        end
+        if (bist_addr == fault.address) begin
+          core_bist_din[fault.second] = bist_bm[fault.first] ? bist_din[fault.first] : stored;
+          core_bist_bm[fault.second]  = 1'b1;
+        end
+      end
+      default: ;
+    endcase
+  end
+
+  // Same selection as the core
+  wire             clock_mux = bist_en ? bist_clk : clk;
+  wire             men_mux   = bist_en ? bist_men : men;
+  wire             wen_mux   = bist_en ? bist_wen : wen;
+  wire             ren_mux   = bist_en ? bist_ren : ren;
+  wire [7:0]       addr_mux  = bist_en ? core_bist_addr : core_addr;
+  wire [WIDTH-1:0] din_mux   = bist_en ? core_bist_din : core_din;
+  wire [WIDTH-1:0] bm_mux    = bist_en ? core_bist_bm : core_bm;
+
+  always @(posedge clock_mux) begin
+    if (men_mux && wen_mux && addr_mux == fault.address) begin
+      written <= 1'b1;
+      if (bm_mux[fault.first])
+        stored <= din_mux[fault.first];
+    end
+    if (men_mux && ren_mux)
+      read_hit <= addr_mux == fault.address;
+  end
+
+  always_comb begin
+    dout = core_dout;
+    if (read_hit && fault.kind == FAULT_SA0)
+      dout[fault.first] = 1'b0;
+    if (read_hit && fault.kind == FAULT_SA1)
+      dout[fault.first] = 1'b1;
+  end
+
+  // --------------------------------------------------------------------------
+  // Test-port select rule
+  // --------------------------------------------------------------------------
+
+  // A change of A_BIST_EN after edge n of A_CLK needs both enables low at
+  // edges n, n + 1 and n + 2. A change that a flop makes on edge n arrives
+  // after this block has run for that edge, so it is seen at edge n + 1.
+  // Values before the testbench arms the check are those of power-up.
+  bit      toggled      = 0;
+  bit      enabled_last = 0;
+  bit      due          = 0;
+  realtime edge_time    = 0;
+  realtime change_edge  = 0;
+
+  always @(posedge bist_en or negedge bist_en)
+    toggled = 1;
+
+  bit enabled;
+
+  always @(posedge clk) begin
+    enabled = men !== 1'b0 || bist_men !== 1'b0;
+    if (select_armed) begin
+      if (due && enabled)
+        report($sformatf("%s: A_MEN %b, A_BIST_MEN %b at %0t, two edges after A_BIST_EN changed after the edge at %0t",
+                         path, men, bist_men, $realtime, change_edge));
+      due = 0;
+      if (toggled) begin
+        if (enabled_last || enabled)
+          report($sformatf("%s: A_BIST_EN changed to %b after the edge at %0t with A_MEN or A_BIST_MEN high at that edge or at %0t (now %b, %b)",
+                           path, bist_en, edge_time, $realtime, men, bist_men));
+        change_edge = edge_time;
+        due         = 1;
+      end
+    end
+    toggled      = 0;
+    enabled_last = enabled;
+    edge_time    = $realtime;
+  end
+
+endmodule
--- /dev/null
+++ b/tb/gbr_sram_fault_pkg.sv
@@ -0,0 +1,225 @@
+// ----------------------------------------------------------------------------
+// gbr_sram_fault_pkg.sv    Fault list shared by the SRAM models
+// ----------------------------------------------------------------------------
+
+`timescale 1ns / 1ps
+
+package gbr_sram_fault_pkg;
+
+  localparam int MACROS = 6;
+  localparam int WORDS  = 256;
+
+  typedef enum logic [2:0] {
+    FAULT_NONE,
+    FAULT_SA0,
+    FAULT_SA1,
+    FAULT_TF,
+    FAULT_AF,
+    FAULT_CF
+  } kind_t;
+
+  typedef struct packed {
+    kind_t      kind;
+    logic [7:0] address;
+    logic [7:0] first;
+    logic [7:0] second;
+  } fault_t;
+
+  // Set by the testbench once its first reset has settled every pin
+  bit select_armed = 0;
+
+  int                  errors        = 0;
+  bit [MACROS-1:0]     claimed       = '0;
+  bit                  parsed        = 0;
+  bit                  claims_done   = 0;
+  bit [MACROS-1:0]     named         = '0;
+  fault_t [MACROS-1:0] faults        = '0;
+  string               list_text     = "";
+
+  function automatic void report(input string text);
+    errors++;
+    $display("BENCH FAIL");
+    $error("%s", text);
+  endfunction
+
+  // --------------------------------------------------------------------------
+  // Names
+  // --------------------------------------------------------------------------
+
+  function automatic string macro_name(input int macro);
+    case (macro)
+      0:       return "bank0";
+      1:       return "bank1";
+      2:       return "bank2";
+      3:       return "bank3";
+      4:       return "count_even";
+      5:       return "count_odd";
+      default: return "";
+    endcase
+  endfunction
+
+  function automatic int macro_width(input int macro);
+    return macro < 4 ? 64 : 48;
+  endfunction
+
+  function automatic bit contains(input string text, input string part);
+    for (int start = 0; start + part.len() <= text.len(); start++)
+      if (text.substr(start, start + part.len() - 1) == part)
+        return 1;
+    return 0;
+  endfunction
+
+  // Start of the last occurrence of part in text, or the length of text
+  function automatic int last_part(input string text, input string part);
+    for (int start = text.len() - part.len(); start >= 0; start--)
+      if (text.substr(start, start + part.len() - 1) == part)
+        return start;
+    return text.len();
+  endfunction
+
+  // Macro of an instance path, from the instance names that synthesis keeps
+  // (u_bank0 to u_bank3, u_count_even, u_count_odd); -1 for none, -2 for two
+  function automatic int macro_of(input string path);
+    int found = -1;
+    for (int macro = 0; macro < MACROS; macro++)
+      if (contains(path, {"u_", macro_name(macro)}))
+        found = found < 0 ? macro : -2;
+    return found;
+  endfunction
+
+  // --------------------------------------------------------------------------
+  // Parsing
+  // --------------------------------------------------------------------------
+
+  // Decimal or 0x hexadecimal, -1 when malformed
+  function automatic int number_of(input string text);
+    int value = 0;
+    int start = 0;
+    int radix = 10;
+    if (text.len() > 2 && (text.substr(0, 1) == "0x" || text.substr(0, 1) == "0X")) begin
+      start = 2;
+      radix = 16;
+    end
+    if (text.len() == start || text.len() - start > 6)
+      return -1;
+    for (int index = start; index < text.len(); index++) begin
+      byte digit = text.getc(index);
+      int  weight;
+      if (digit >= "0" && digit <= "9")
+        weight = digit - "0";
+      else if (radix == 16 && digit >= "a" && digit <= "f")
+        weight = digit - "a" + 10;
+      else if (radix == 16 && digit >= "A" && digit <= "F")
+        weight = digit - "A" + 10;
+      else
+        return -1;
+      value = value * radix + weight;
+    end
+    return value;
+  endfunction
+
+  function automatic void split(input string text, input byte separator, output string parts[$]);
+    int start = 0;
+    parts.delete();
+    for (int index = 0; index <= text.len(); index++) begin
+      if (index == text.len() || text.getc(index) == separator) begin
+        parts.push_back(index > start ? text.substr(start, index - 1) : "");
+        start = index + 1;
+      end
+    end
+  endfunction
+
+  // Parses MACRO:KIND:ADDRESS:X[:Y],... and returns "" or the problem
+  function automatic string parse_list(input string text, output fault_t [MACROS-1:0] list,
+                                       output bit [MACROS-1:0] used);
+    string items[$];
+    list = '0;
+    used = '0;
+    split(text, ",", items);
+    foreach (items[item]) begin
+      string  fields[$];
+      int     numbers[3];
+      int     macro = -1;
+      kind_t  kind;
+      fault_t fault;
+
+      if (items[item] == "")
+        continue;
+      split(items[item], ":", fields);
+      if (fields.size() != 4 && fields.size() != 5)
+        return $sformatf("fault '%s' needs four or five fields", items[item]);
+      for (int number = 0; number < MACROS; number++)
+        if (fields[0] == macro_name(number))
+          macro = number;
+      if (macro < 0)
+        return $sformatf("fault '%s' names no macro", items[item]);
+      case (fields[1])
+        "sa0":   kind = FAULT_SA0;
+        "sa1":   kind = FAULT_SA1;
+        "tf":    kind = FAULT_TF;
+        "af":    kind = FAULT_AF;
+        "cf":    kind = FAULT_CF;
+        default: return $sformatf("fault '%s' has an unknown kind", items[item]);
+      endcase
+      if ((kind == FAULT_CF) != (fields.size() == 5))
+        return $sformatf("fault '%s' has the wrong number of fields", items[item]);
+      numbers = '{0, 0, 0};
+      for (int number = 2; number < fields.size(); number++)
+        numbers[number - 2] = number_of(fields[number]);
+      if (numbers[0] < 0 || numbers[0] >= WORDS
+          || numbers[1] < 0 || numbers[1] >= (kind == FAULT_AF ? WORDS : macro_width(macro))
+          || numbers[2] < 0 || numbers[2] >= macro_width(macro))
+        return $sformatf("fault '%s' is out of range or not a number", items[item]);
+      if ((kind == FAULT_AF && numbers[1] == numbers[0])
+          || (kind == FAULT_CF && numbers[1] == numbers[2]))
+        return $sformatf("fault '%s' names one place twice", items[item]);
+      if (used[macro])
+        return $sformatf("fault '%s' is a second fault of its macro", items[item]);
+      fault.kind    = kind;
+      fault.address = 8'(numbers[0]);
+      fault.first   = 8'(numbers[1]);
+      fault.second  = 8'(numbers[2]);
+      list[macro]   = fault;
+      used[macro]   = 1;
+    end
+    return "";
+  endfunction
+
+  // --------------------------------------------------------------------------
+  // Plusarg and claims
+  // --------------------------------------------------------------------------
+
+  function automatic fault_t fault_of(input int macro);
+    if (!parsed) begin
+      string problem;
+      parsed = 1;
+      if ($value$plusargs("mbist_faults=%s", list_text)) begin
+        problem = parse_list(list_text, faults, named);
+        if (problem != "")
+          report($sformatf("+mbist_faults=%s: %s", list_text, problem));
+      end
+    end
+    return macro >= 0 && macro < MACROS ? faults[macro] : '0;
+  endfunction
+
+  function automatic void claim(input int macro, input string path, input int width);
+    if (claimed[macro])
+      report($sformatf("macro %s claimed twice, again by %s", macro_name(macro), path));
+    else if (width != macro_width(macro))
+      report($sformatf("%s is %0d bits wide, macro %s has %0d", path, width,
+                       macro_name(macro), macro_width(macro)));
+    claimed[macro] = 1;
+  endfunction
+
+  // Run once, after every model has claimed its macro at time 0
+  function automatic void check_claims();
+    if (claims_done)
+      return;
+    claims_done = 1;
+    for (int macro = 0; macro < MACROS; macro++)
+      if (named[macro] && !claimed[macro])
+        report($sformatf("+mbist_faults=%s names %s, which no SRAM model holds",
+                         list_text, macro_name(macro)));
+  endfunction
+
+endpackage
--- a/tb/gbr_stream_source.sv
+++ b/tb/gbr_stream_source.sv
@@ -5,7 +5,7 @@
 `timescale 1ns / 1ps
 
 module gbr_stream_source #(
-  parameter string ROW_FILE  = "build/gbr_165_metal/source/tests/cases/rows.hex",
+  parameter string ROW_FILE  = "build/gbr_165_mbist/source/tests/cases/rows.hex",
   parameter int    ROW_LIMIT = 512
 ) (
   input  logic        clk,
--- a/tb/gbr_tb.sv
+++ b/tb/gbr_tb.sv
@@ -24,7 +24,11 @@
   localparam logic [5:0] A_GAIN     = 6'h0D;
   localparam logic [5:0] A_DOSE_MAX = 6'h0E;
 
-  localparam logic [31:0] ID_VALUE  = {16'h4742, 4'h0, 4'(LANES), 8'h03};
+  localparam logic [5:0] A_MBIST_CTRL   = 6'h10;
+  localparam logic [5:0] A_MBIST_STATUS = 6'h11;
+  localparam logic [5:0] A_MBIST_FAIL   = 6'h12;
+
+  localparam logic [31:0] ID_VALUE  = {16'h4742, 4'h0, 4'(LANES), 8'h04};
 
   localparam logic [31:0] BUSY      = 32'h001;
   localparam logic [31:0] DONE      = 32'h002;
@@ -36,7 +40,15 @@
   localparam logic [31:0] START     = 32'h1;
   localparam logic [31:0] CLEAR     = 32'h2;
 
-  localparam string CASE_FILE = "build/gbr_165_metal/source/tests/cases/cases.hex";
+  localparam logic [31:0] MB_RUNNING = 32'h0001;
+  localparam logic [31:0] MB_DONE    = 32'h0002;
+  localparam logic [31:0] MB_FAIL    = 32'h0004;
+  localparam logic [31:0] MB_REFUSED = 32'h0008;
+  localparam logic [31:0] MB_MACROS  = 32'h3F00;
+  localparam int          MBIST_CYCLES = 17926;
+
+  localparam string CASE_FILE  = "build/gbr_165_mbist/source/tests/cases/cases.hex";
+  localparam string MBIST_FILE = "build/gbr_165_mbist/source/tests/cases/mbist.txt";
 
   // Record fields written by gen_cases.py
   localparam int F_TAG      = 0;
@@ -163,7 +175,7 @@
   endfunction
 
   function automatic int error_total();
-    return errors + sink.errors + source.errors + host.errors;
+    return errors + sink.errors + source.errors + host.errors + gbr_sram_fault_pkg::errors;
   endfunction
 
   always #1000 begin
@@ -210,6 +222,7 @@
       sink.armed  = 1;
       host.armed  = 1;
       length_ns   = length_ns - 60;
+      gbr_sram_fault_pkg::select_armed = 1;
     end
     #(length_ns);
     rst_n     = 1'b1;
@@ -600,6 +613,136 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // Memory test
+  // --------------------------------------------------------------------------
+
+  string       fault_list      = "-";
+  logic [31:0] mbist_expected  = '0;
+  logic [31:0] record_expected = '0;
+
+  // Prediction for the run's own +mbist_faults, whose line in the file holds
+  // the list as given ("-" for none), MBIST_STATUS and MBIST_FAIL
+  task automatic read_prediction();
+    int          handle;
+    int          found = 0;
+    string       line;
+    string       faults;
+    logic [31:0] status;
+    logic [31:0] record;
+
+    void'($value$plusargs("mbist_faults=%s", fault_list));
+    handle = $fopen(MBIST_FILE, "r");
+    if (handle == 0) begin
+      fail({MBIST_FILE, " missing"});
+      $finish;
+    end
+    while ($fgets(line, handle) > 0) begin
+      if (line.len() < 2 || line.substr(0, 1) == "//")
+        continue;
+      if ($sscanf(line, "%s %h %h", faults, status, record) == 3 && faults == fault_list) begin
+        mbist_expected  = status;
+        record_expected = record;
+        found++;
+      end
+    end
+    $fclose(handle);
+    if (found != 1) begin
+      fail($sformatf("%0d lines of %s predict +mbist_faults=%s", found, MBIST_FILE, fault_list));
+      $finish;
+    end
+  endtask
+
+  // Cycles with s_axis_tready low while a test is watched, and dose beats,
+  // which must not come
+  bit     test_watched = 0;
+  int     ready_low    = 0;
+  longint ready_first  = 0;
+  longint ready_last   = 0;
+  longint core_cycle   = 0;
+
+  always @(negedge clk) begin
+    core_cycle++;
+    if (test_watched && s_axis_tready === 1'b0) begin
+      if (ready_low == 0)
+        ready_first = core_cycle;
+      ready_last = core_cycle;
+      ready_low++;
+    end
+    if (test_watched && m_dose_valid !== 1'b0)
+      fail($sformatf("m_dose_valid high during the memory test at %0t", $realtime));
+  end
+
+  // Accepted start: RUNNING alone and no record
+  task automatic start_mbist(input string what);
+    logic [31:0] data;
+    ready_low    = 0;
+    test_watched = 1;
+    reg_write(A_MBIST_CTRL, START);
+    reg_read(A_MBIST_STATUS, data);
+    if (data !== MB_RUNNING)
+      fail($sformatf("%s: MBIST_STATUS %08h after the start, expected %08h at %0t",
+                     what, data, MB_RUNNING, $realtime));
+    expect_reg(A_MBIST_FAIL, '0, {what, ": MBIST_FAIL after the start"});
+  endtask
+
+  // MBIST_STATUS polled to the end of the test. RUNNING and DONE alternate,
+  // FAIL follows the macro bits and those never fall.
+  task automatic wait_mbist(input string what, output logic [31:0] status);
+    logic [31:0] previous = MB_RUNNING;
+    longint      limit    = core_cycle + 2 * MBIST_CYCLES;
+    do begin
+      reg_read(A_MBIST_STATUS, status);
+      if ((status & ~(MB_RUNNING | MB_DONE | MB_FAIL | MB_REFUSED | MB_MACROS)) != 0
+          || status[0] == status[1] || status[2] != (status[13:8] != 0)
+          || (previous & MB_MACROS & ~status) != 0)
+        fail($sformatf("%s: MBIST_STATUS %08h after %08h at %0t", what, status, previous,
+                       $realtime));
+      if (core_cycle > limit) begin
+        fail($sformatf("%s: test still running after %0d cycles at %0t", what,
+                       2 * MBIST_CYCLES, $realtime));
+        break;
+      end
+      previous = status;
+    end while (status[0]);
+    test_watched = 0;
+  endtask
+
+  task automatic check_mbist(input logic [31:0] status, input logic [31:0] extra,
+                             input string what);
+    logic [31:0] record;
+    if (status !== (mbist_expected | extra))
+      fail($sformatf("%s: MBIST_STATUS %08h, the model predicts %08h for +mbist_faults=%s",
+                     what, status, mbist_expected | extra, fault_list));
+    reg_read(A_MBIST_FAIL, record);
+    if (record !== record_expected)
+      fail($sformatf("%s: MBIST_FAIL %08h, the model predicts %08h for +mbist_faults=%s",
+                     what, record, record_expected, fault_list));
+  endtask
+
+  task automatic expect_mbist(input logic [31:0] extra, input string what);
+    logic [31:0] status;
+    reg_read(A_MBIST_STATUS, status);
+    check_mbist(status, extra, what);
+  endtask
+
+  // One run of s_axis_tready low, as long as RUNNING, from an empty input buffer
+  task automatic check_ready_low(input string what);
+    if (ready_low != MBIST_CYCLES || ready_last - ready_first + 1 != ready_low)
+      fail($sformatf("%s: s_axis_tready low in %0d cycles, %0d apart, expected %0d in a row",
+                     what, ready_low, ready_last - ready_first + 1, MBIST_CYCLES));
+  endtask
+
+  task automatic run_mbist(input string what, input logic [31:0] extra = '0);
+    logic [31:0] status;
+    start_mbist(what);
+    wait_mbist(what, status);
+    check_mbist(status, extra, what);
+    check_ready_low(what);
+    $display("memory test  %s: MBIST_STATUS %08h, MBIST_FAIL %08h as predicted", what, status,
+             record_expected);
+  endtask
+
+  // --------------------------------------------------------------------------
   // Run: workload
   // --------------------------------------------------------------------------
 
@@ -1014,6 +1157,55 @@
     reg_write(A_CTRL, CLEAR | START);
     expect_status(REFUSED | field(lookup("RF11"), F_CODE) << 4,
                   "clear and start of a refused configuration");
+
+    // Memory test start during a strip: REFUSED alone
+    reg_write(A_CTRL, CLEAR);
+    configure(base);
+    send_rows(base, 0, 2, 0);
+    start_strip(base);
+    reg_write(A_MBIST_CTRL, START);
+    expect_reg(A_MBIST_STATUS, MB_REFUSED, "memory test start during a strip");
+    expect_reg(A_MBIST_FAIL, '0, "MBIST_FAIL after a refused start");
+    expect_status(BUSY, "strip after a refused memory test start");
+    send_rows(base, 2, int'(field(base, F_STORED)) - 2, 0);
+    finish_strip(base);
+    reg_write(A_CTRL, CLEAR);
+    wait_source_idle("BASE rows");
+    $display("refuse       memory test start refused during a strip");
+
+    // Strip start, configuration write, clear and a second test start while
+    // the test of list A runs
+    start_mbist("list A");
+    reg_write(A_CTRL, START);
+    expect_status(REFUSED | 32'h10, "CTRL.START during the memory test");
+    reg_write(A_CTRL, CLEAR);
+    expect_status('0, "CTRL.CLEAR during the memory test");
+    shadow[A_GAIN] = shadow[A_GAIN] ^ 32'h0000_1234;
+    reg_write(A_GAIN, shadow[A_GAIN]);
+    expect_reg(A_GAIN, shadow[A_GAIN], "configuration write during the memory test");
+    expect_status('0, "configuration write during the memory test");
+    reg_write(A_MBIST_CTRL, START);
+    reg_read(A_MBIST_STATUS, data);
+    if ((data & (MB_RUNNING | MB_DONE | MB_REFUSED)) !== (MB_RUNNING | MB_REFUSED))
+      fail($sformatf("second memory test start: MBIST_STATUS %08h at %0t", data, $realtime));
+    wait_mbist("list A", data);
+    check_mbist(data, MB_REFUSED, "list A");
+    check_ready_low("list A");
+    expect_status('0, "no strip after the memory test");
+    $display("refuse       starts refused, write and clear performed during the test");
+
+    // Results kept by CTRL.CLEAR and by a refused start during a strip
+    reg_write(A_CTRL, CLEAR);
+    expect_mbist(MB_REFUSED, "list A after CTRL.CLEAR");
+    configure(base);
+    send_rows(base, 0, 2, 0);
+    start_strip(base);
+    reg_write(A_MBIST_CTRL, START);
+    expect_mbist(MB_REFUSED, "list A after a refused start");
+    send_rows(base, 2, int'(field(base, F_STORED)) - 2, 0);
+    finish_strip(base);
+    $display("refuse       list A: MBIST_STATUS %08h, MBIST_FAIL %08h kept", mbist_expected,
+             record_expected);
     report_skid();
   endtask
 
@@ -1058,8 +1250,9 @@
     expect_status('0, "STATUS after writes");
     expect_reg(A_PROGRESS, '0, "PROGRESS after write");
     expect_reg(A_CTRL, '0, "CTRL reads 0");
+    // MBIST_CTRL gets every bit but START, which must start nothing
     for (int address = A_DOSE_MAX + 1; address < 64; address++)
-      reg_write(6'(address), 32'hFFFF_FFFF ^ address);
+      reg_write(6'(address), address == A_MBIST_CTRL ? 32'hFFFF_FFFE : 32'hFFFF_FFFF ^ address);
     for (int address = 0; address < 64; address++)
       expect_reg(6'(address), address < A_X0 ? reset_value(address)
                               : (address <= A_DOSE_MAX ? shadow[address] : 32'h0),
@@ -1088,6 +1281,14 @@
     expect_reg(A_ID, ID_VALUE, "ID at the end");
     host.hold_max = 0;
     $display("regs         STATUS and PROGRESS through a strip checked");
+
+    // MBIST_CTRL reads 0 while the test runs
+    start_mbist("regs test");
+    expect_reg(A_MBIST_CTRL, '0, "MBIST_CTRL during the memory test");
+    wait_mbist("regs test", data);
+    check_mbist(data, '0, "regs test");
+    expect_reg(A_MBIST_CTRL, '0, "MBIST_CTRL after the memory test");
+    $display("regs         MBIST_CTRL reads 0 during and after a memory test");
   endtask
 
   // --------------------------------------------------------------------------
@@ -1325,6 +1526,32 @@
     // 128 and 4096 lines left after line 0
     reset_in_long_strip(129);
     reset_in_long_strip(4097);
+
+    // Whole test of list B, then one cut by rst_n after its first failure
+    wait_source_idle("LONG rows");
+    run_mbist("list B");
+    start_mbist("list B cut by rst_n");
+    do begin
+      reg_read(A_MBIST_STATUS, data);
+    end while ((data & (MB_RUNNING | MB_FAIL)) == MB_RUNNING);
+    expect_reg(A_MBIST_FAIL, record_expected, "first failure of list B");
+    reg_read(A_MBIST_STATUS, data);
+    if ((data & (MB_RUNNING | MB_FAIL)) !== (MB_RUNNING | MB_FAIL))
+      fail($sformatf("list B: MBIST_STATUS %08h before rst_n, expected RUNNING and FAIL", data));
+    test_watched = 0;
+    #($urandom_range(60) + 0.37);
+    pulse_reset(1'b1, 1'b0, RESET_NS);
+    first_access(1'b0, A_MBIST_STATUS, '0, data);
+    if (data !== '0)
+      fail($sformatf("MBIST_STATUS read in the first cycle after rst_n: %08h", data));
+    expect_reg(A_MBIST_FAIL, '0, "MBIST_FAIL after rst_n");
+    for (int address = 0; address < 64; address++)
+      expect_reg(6'(address), reset_value(address), "register after rst_n in the memory test");
+    configure(after);
+    send_all_rows(after, 0);
+    start_strip(after);
+    finish_strip(after);
+    $display("reset_core   list B: rst_n after the first failure, results cleared, next strip checked");
     report_skid();
   endtask
 
@@ -1461,6 +1688,21 @@
     start_strip(short);
     finish_strip(short);
     $display("reset_cfg    both resets at minimum length during a strip checked");
+
+    // cfg_rst_n in mid-test: the test runs on to the result of list C
+    wait_source_idle("LIN1 rows");
+    start_mbist("list C");
+    repeat (2000 + $urandom_range(10000)) @(posedge clk);
+    #0.29;
+    pulse_reset(1'b0, 1'b1, RESET_NS);
+    first_access(1'b0, A_MBIST_STATUS, '0, data);
+    if ((data & (MB_RUNNING | MB_DONE)) !== MB_RUNNING)
+      fail($sformatf("MBIST_STATUS read in the first cycle after cfg_rst_n: %08h", data));
+    wait_mbist("list C", data);
+    check_mbist(data, '0, "list C after cfg_rst_n");
+    check_ready_low("list C");
+    $display("reset_cfg    list C: cfg_rst_n in mid-test, MBIST_STATUS %08h, MBIST_FAIL %08h",
+             data, record_expected);
     report_skid();
   endtask
 
@@ -1483,7 +1725,15 @@
       run_strip(tags[number], 10 * number);
     end
     expect_reg(A_ID, ID_VALUE, "ID");
-    report_skid();
+  endtask
+
+  // Both resets end the first body, so the second starts as after power-up
+  task automatic next_body();
+    set_stops(0, 1);
+    wait_source_idle("rows of the first body");
+    repeat (20) @(posedge clk);
+    pulse_reset(1'b1, 1'b1, RESET_NS);
+    repeat (4) @(posedge cfg_clk);
   endtask
 
   // --------------------------------------------------------------------------
@@ -1783,6 +2033,59 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // Run: mbist
+  // --------------------------------------------------------------------------
+
+  task automatic test_mbist();
+    int          index = lookup("LIN2");
+    int          taken_before;
+    logic [31:0] data;
+    realtime     idle_start;
+    realtime     test_start;
+
+    // Reset values, and a write of 0 that starts nothing
+    expect_reg(A_MBIST_STATUS, '0, "MBIST_STATUS after reset");
+    expect_reg(A_MBIST_FAIL, '0, "MBIST_FAIL after reset");
+    reg_write(A_MBIST_CTRL, '0);
+    expect_reg(A_MBIST_STATUS, '0, "MBIST_STATUS after a write of 0");
+    expect_reg(A_MBIST_CTRL, '0, "MBIST_CTRL");
+
+    // Idle window, then the fault-free test under stops, which it ignores.
+    // Its window for the test's power lies inside the 108.6 us of the test.
+    idle_start = $realtime;
+    repeat (500) @(negedge clk);
+    $display("FIGURE mbist_idle_start_ns %0d", longint'(idle_start));
+    $display("FIGURE mbist_idle_end_ns %0d", longint'($realtime));
+    set_stops(30, 8);
+    test_start = $realtime;
+    run_mbist("fault-free");
+    $display("FIGURE mbist_cycles %0d", ready_low);
+    $display("FIGURE mbist_start_ns %0d", longint'(test_start) + 2000);
+    $display("FIGURE mbist_end_ns %0d", longint'(test_start) + 100000);
+    set_stops(0, 1);
+
+    // Second test with a tuser beat waiting, which the next strip takes
+    configure(index);
+    taken_before = source.beats_taken;
+    send_all_rows(index, 0);
+    repeat (100) @(negedge clk);
+    if (source.beats_taken - taken_before != 2 || s_axis_tready !== 1'b0)
+      fail($sformatf("%0d beats taken before the memory test, tready %b; expected 2 and 0",
+                     source.beats_taken - taken_before, s_axis_tready));
+    start_mbist("tuser beat waiting");
+    wait_mbist("tuser beat waiting", data);
+    check_mbist(data, '0, "tuser beat waiting");
+    if (source.beats_taken - taken_before != 2)
+      fail($sformatf("%0d beats taken by the end of the memory test, expected 2",
+                     source.beats_taken - taken_before));
+    expect_status('0, "STATUS after the memory test");
+    start_strip(index);
+    finish_strip(index);
+    $display("mbist        strip after a test with its tuser beat waiting checked");
+    report_skid();
+  endtask
+
+  // --------------------------------------------------------------------------
   // Run selection
   // --------------------------------------------------------------------------
 
@@ -1803,6 +2106,7 @@
     end
     if (table_words[4] !== ID_VALUE)
       fail($sformatf("model gives ID %08h, bench %08h", table_words[4], ID_VALUE));
+    read_prediction();
     repeat (4) @(posedge cfg_clk);
 
     case (test)
@@ -1811,13 +2115,13 @@
       "warp":       begin watchdog_ns = 0.6e6; test_warp();       end
       "edges":      begin watchdog_ns = 0.6e6; test_edges();      end
       "lines":      begin watchdog_ns = 0.6e6; test_lines();      end
-      "refuse":     begin watchdog_ns = 0.6e6; test_refuse();     end
+      "refuse":     begin watchdog_ns = 0.8e6; test_refuse();     end
       "regs":       begin watchdog_ns = 0.6e6; test_regs();       end
       "reset_core": begin watchdog_ns = 0.6e6; test_reset_core(); end
       "reset_cfg":  begin watchdog_ns = 0.6e6; test_reset_cfg();  end
-      "ceiling":    begin watchdog_ns = 0.3e6; test_ceiling();    end
-      "clamped":    begin watchdog_ns = 0.4e6; test_clamped();    end
+      "ceiling":    begin watchdog_ns = 0.7e6; test_ceiling(); next_body(); test_clamped(); end
       "clash":      begin watchdog_ns = 0.5e6; test_clash();      end
+      "mbist":      begin watchdog_ns = 0.5e6; test_mbist();      end
       default:      fail({"unknown test ", test});
     endcase
 
--- a/tests/cases/gen_cases.py
+++ b/tests/cases/gen_cases.py
@@ -283,6 +283,63 @@
 
 
 # -----------------------------------------------------------------------------
+# Memory test
+# -----------------------------------------------------------------------------
+
+# Fault lists of the runs that name faults, with the strips of each run. A
+# bank word at address 4s + g holds group g of the row in slot s, so its
+# faults go to slots above every row that the run's strips read. Count words
+# at 128 and up are never reached by a strip, whose address bit 7 is 0. The
+# strips of refuse read all 64 slots, so its faults are in the count memories.
+MBIST_LISTS = (
+    ("refuse", "count_even:sa1:140:45,count_odd:cf:200:6:44",
+     ("RF", "LM01", "LM02", "LM03", "LM04", "LM05", "BASE", "LIN1")),
+    ("reset_core", "bank0:sa1:100:17,bank1:tf:160:63,bank2:af:200:130,bank3:sa0:255:0,"
+                   "count_even:af:129:250,count_odd:tf:131:47",
+     ("RSTA", "RSTB", "RSTC", "LIN1", "LONG")),
+    ("reset_cfg", "bank0:cf:90:10:53,bank1:af:40:252,bank2:sa0:77:31,bank3:tf:129:5,"
+                  "count_even:sa0:255:20,count_odd:sa1:128:44",
+     ("CFGA", "LIN1")),
+)
+COUNT_FIRST = model.MBIST_MACROS.index("count_even")
+
+
+def check_fault_places(run, text, prefixes, needed):
+    rows = max(rows for tag, rows in needed.items() if tag.startswith(prefixes))
+    assert rows <= model.BAND_ROWS, run
+    for fault in model.parse_mbist_faults(text):
+        words = [fault.address] + ([fault.first] if fault.kind == "af" else [])
+        if fault.macro >= COUNT_FIRST:
+            assert min(words) >= 128, (run, fault)
+        else:
+            assert min(words) // 4 >= rows, (run, fault, rows)
+
+
+def check_fault_cover():
+    kinds = {(fault.macro >= COUNT_FIRST, fault.kind) for _, text, _ in MBIST_LISTS
+             for fault in model.parse_mbist_faults(text)}
+    for memory in (False, True):
+        for kind in ("sa0", "sa1", "tf", "af", "cf"):
+            assert (memory, kind) in kinds, (memory, kind)
+    top_bits = [fault for _, text, _ in MBIST_LISTS for fault in model.parse_mbist_faults(text)
+                if fault.macro >= COUNT_FIRST and fault.kind != "af"
+                and max(fault.first, fault.second if fault.kind == "cf" else 0) >= 44]
+    assert top_bits
+
+
+def write_mbist(path, needed):
+    check_fault_cover()
+    lines = [("-", *model.mbist_result(""))]
+    for run, text, prefixes in MBIST_LISTS:
+        check_fault_places(run, text, prefixes, needed)
+        lines.append((text, *model.mbist_result(text)))
+    with open(path, "w") as handle:
+        handle.write(HEADER)
+        for text, status, record in lines:
+            handle.write("%s %08x %08x\n" % (text, status, record))
+
+
+# -----------------------------------------------------------------------------
 # Output
 # -----------------------------------------------------------------------------
 
@@ -309,7 +366,7 @@
     row_file.add("parity", parity_rows(3))
     row_file.add("clash", parity_rows(2, [(0, CLASH_PIXEL)]))
 
-    records, beat_words, peaks = [], [], {}
+    records, beat_words, peaks, needed_rows = [], [], {}, {}
     for tag, cfg, row_set, window in accepted_cases(rng):
         assert model.check_start(cfg) == model.ACCEPTED, tag
         first_row, stored = row_file.sets[row_set]
@@ -318,6 +375,7 @@
         beats = model.strip_beats(cfg)
         needed = rows_needed(beats)
         assert needed <= stored, tag
+        needed_rows[tag] = needed
         doses = model.strip_doses(cfg, rows)
         words = model.beat_words(doses)
         assert len(words) == len(beats)
@@ -370,6 +428,7 @@
     write_hex(HERE / "cases.hex", 8, words)
     write_hex(HERE / "rows.hex", 16, row_words)
     write_hex(HERE / "beats.hex", 15, beat_words)
+    write_mbist(HERE / "mbist.txt", needed_rows)
     print("%d cases, %d rows, %d beats" % (len(records), len(row_file.rows), len(beat_words)))
 
 

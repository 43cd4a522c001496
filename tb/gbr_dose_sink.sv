// ----------------------------------------------------------------------------
// gbr_dose_sink.sv    Dose checker and stop driver of the testbench
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module gbr_dose_sink #(
  parameter string BEAT_FILE  = "tests/cases/beats.hex",
  parameter int    BEAT_LIMIT = 32768,
  parameter int    LANES      = 5
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [47:0] data,
  input  logic        valid,
  output logic        stop
);

  typedef struct packed {
    int        index;
    int        number;
    bit [31:0] tag;
  } entry_t;

  logic [55:0] beats [BEAT_LIMIT];
  entry_t      pending [$];
  longint      cycle        = 0;
  int          errors       = 0;
  bit          armed        = 0;

  // Received beats
  int          seen         = 0;
  bit          holding      = 0;
  logic [47:0] last_data    = '0;
  bit          record       = 0;
  longint      beat_cycle [8192];
  realtime     beat_time  [8192];

  // Stop pattern
  int          stop_pct     = 0;
  int          stop_max     = 1;
  int          stop_left    = 0;
  int          long_at      = -1;
  int          long_len     = 0;
  int          toggles      = 0;
  int          stop_length  = 0;
  int          stop_longest = 0;

  // Skid
  bit          stop_seen    = 0;
  int          skid         = 0;
  int          skid_worst   = 0;

  initial begin
    stop = 1'b0;
    $readmemh(BEAT_FILE, beats);
  end

  function automatic bit [31:0] beat_cycles(input int index);
    return 32'(beats[index][55:48]);
  endfunction

  task automatic expect_strip(input bit [31:0] tag, input int first, input int count);
    entry_t entry;
    for (int number = 0; number < count; number++) begin
      entry.index  = first + number;
      entry.number = number;
      entry.tag    = tag;
      pending.push_back(entry);
    end
  endtask

  // Beats of a strip cut short by a core reset are never sent
  task automatic drop_pending();
    pending.delete();
  endtask

  function automatic int outstanding();
    return pending.size();
  endfunction

  function automatic longint outstanding_cycles();
    longint total = 0;
    foreach (pending[number])
      total += longint'(beats[pending[number].index][55:48]);
    return total;
  endfunction

  function automatic void fail(input string text);
    errors = errors + 1;
    $display("BENCH FAIL");
    $error("%s", text);
  endfunction

  // Outputs are sampled and stop is driven on the falling edge. A beat seen
  // there is the beat of the current cycle, and the stop driven there is
  // the stop of the current cycle.
  always @(negedge clk) begin
    cycle = cycle + 1;
    if (!rst_n)
      holding = 0;

    // Dose check
    if (armed && valid) begin
      if (pending.size() == 0) begin
        fail($sformatf("unexpected dose beat %012h at %0t", data, $realtime));
      end else begin
        entry_t entry;
        entry = pending.pop_front();
        if (data !== beats[entry.index][47:0])
          fail($sformatf("strip %s beat %0d (doses %0d to %0d) at %0t: expected %012h, seen %012h",
                         entry.tag, entry.number, LANES * entry.number, LANES * entry.number + LANES - 1,
                         $realtime, beats[entry.index][47:0], data));
        if (record && entry.number < 8192) begin
          beat_cycle[entry.number] = cycle;
          beat_time[entry.number]  = $realtime;
        end
      end
      seen      = seen + 1;
      holding   = 1;
      last_data = data;
    end else if (armed && holding && data !== last_data) begin
      fail($sformatf("m_dose_data changed between beats at %0t: %012h to %012h",
                     $realtime, last_data, data));
      last_data = data;
    end

    // Stop pattern
    if (long_at >= 0 && seen >= long_at) begin
      long_at   = -1;
      stop_left = long_len;
    end else if (stop_left == 0 && stop_pct > 0 && $urandom_range(99) < stop_pct) begin
      stop_left = 1 + $urandom_range(stop_max - 1);
    end
    if (stop_left > 0) begin
      if (!stop) begin
        toggles     = toggles + 1;
        stop_length = 0;
      end
      stop        = 1'b1;
      stop_left   = stop_left - 1;
      stop_length = stop_length + 1;
      if (stop_length > stop_longest)
        stop_longest = stop_length;
    end else begin
      stop = 1'b0;
    end

    // Skid, counted from the first cycle with stop high
    if (stop && !stop_seen)
      skid = valid ? 1 : 0;
    else if (stop && valid)
      skid = skid + 1;
    if (armed && stop && skid > skid_worst)
      skid_worst = skid;
    if (armed && stop && skid > 2)
      fail($sformatf("%0d beats after m_dose_stop rose, at %0t", skid, $realtime));
    stop_seen = stop;
  end

endmodule

// ----------------------------------------------------------------------------
// gbr_stream_source.sv    Source row driver of the testbench
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module gbr_stream_source #(
  parameter string ROW_FILE  = "tests/cases/rows.hex",
  parameter int    ROW_LIMIT = 512
) (
  input  logic        clk,
  output logic [63:0] tdata,
  output logic        tvalid,
  output logic        tlast,
  output logic        tuser,
  input  logic        tready
);

  typedef struct packed {
    int first;
    int count;
    bit user;
    int gap_pct;
    int bad_row;
  } job_t;

  logic [63:0] words [ROW_LIMIT * 16];
  job_t        jobs [$];
  job_t        job;
  bit          active       = 0;
  int          row          = 0;
  int          beat         = 0;
  bit          row_end      = 0;
  longint      cycle        = 0;

  int          errors       = 0;
  int          beats_taken  = 0;
  int          rows_taken   = 0;
  int          user_beats   = 0;
  int          waits        = 0;
  longint      row_cycle [4096];

  initial begin
    tdata  = '0;
    tvalid = 1'b0;
    tlast  = 1'b0;
    tuser  = 1'b0;
    $readmemh(ROW_FILE, words);
  end

  // Job queue
  task automatic push_rows(input int first, input int count, input bit user,
                           input int gap_pct, input int bad_row = -1);
    job_t entry;
    entry.first   = first;
    entry.count   = count;
    entry.user    = user;
    entry.gap_pct = gap_pct;
    entry.bad_row = bad_row;
    if (count > 0)
      jobs.push_back(entry);
  endtask

  function automatic bit idle();
    return !active && jobs.size() == 0 && !tvalid;
  endfunction

  // Inputs change and outputs are sampled on the falling edge, away from
  // the edge on which the design samples.
  bit handshake = 0;

  always @(negedge clk) begin
    cycle = cycle + 1;

    // Beat taken on the rising edge just passed
    if (handshake) begin
      beats_taken = beats_taken + 1;
      user_beats  = tuser ? 1 : user_beats + 1;
      if (row_end) begin
        if (rows_taken < 4096)
          row_cycle[rows_taken] = cycle;
        rows_taken = rows_taken + 1;
      end
    end

    // Next beat
    if (!tvalid || handshake) begin
      if (!active && jobs.size() != 0) begin
        job    = jobs.pop_front();
        active = 1;
        row    = 0;
        beat   = 0;
      end

      if (!active || $urandom_range(99) < job.gap_pct) begin
        tvalid = 1'b0;
      end else begin
        tdata   = words[(job.first + row) * 16 + beat];
        tuser   = job.user && row == 0 && beat == 0;
        row_end = beat == 15;
        tlast   = row == job.bad_row ? beat == 7 : beat == 15;
        tvalid  = 1'b1;

        beat = beat + 1;
        if (beat == 16) begin
          beat = 0;
          row  = row + 1;
          if (row == job.count)
            active = 0;
        end
      end
    end

    handshake = tvalid && tready;
    if (tvalid && !tready)
      waits = waits + 1;
  end

endmodule

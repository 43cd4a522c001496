// ----------------------------------------------------------------------------
// gbr_band_writer.sv    Source rows into groups for the band store
// ----------------------------------------------------------------------------

module gbr_band_writer (
  input  logic         clk,
  input  logic         gclk,
  input  logic         rst_n,
  output logic         gate_enable,

  input  logic         strip_start,
  input  logic         strip_running,
  input  logic [14:0]  src_rows,
  input  logic [15:0]  low_mark,

  input  logic         beat_valid,
  input  logic [63:0]  beat_data,
  input  logic         beat_last,
  input  logic         beat_user,
  output logic         beat_take,

  output logic         write_load,
  output logic [5:0]   write_slot,
  output logic [1:0]   write_group,
  output logic [255:0] write_words,
  output logic [43:0]  write_counts,
  output logic         hold,

  output logic [15:0]  rows_written,
  output logic         framing_error
);

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  localparam logic [1:0] IDLE  = 2'b00;
  localparam logic [1:0] FIRST = 2'b01;
  localparam logic [1:0] ROWS  = 2'b11;
  localparam logic [1:0] DRAIN = 2'b10;

  logic [1:0]  state;
  logic [1:0]  state_next;
  logic [1:0]  mode;
  logic [14:0] row;
  logic [3:0]  beat;
  logic        row_room;
  logic        beat_write;
  logic        beat_counted;
  logic        row_done;

  // Rows of a strip that has ended are treated as outside any strip
  assign mode = strip_running ? state : IDLE;

  // The slot of row n is free once row n - 64 is below the low mark
  assign row_room = {2'b00, row} < {1'b0, low_mark} + 17'd64;

  // Which beats are taken, written or held
  always_comb begin
    beat_take  = 1'b0;
    beat_write = 1'b0;
    case (mode)
      IDLE: begin
        beat_take = beat_valid & ~beat_user;
      end
      FIRST: begin
        beat_take  = beat_valid;
        beat_write = beat_valid & beat_user;
      end
      ROWS: begin
        beat_take  = beat_valid & ~beat_user & row_room;
        beat_write = beat_take;
      end
      DRAIN: begin
        beat_take = beat_valid & ~beat_user;
      end
    endcase
  end

  // Beats are counted from the strip's tuser beat on
  assign beat_counted = beat_write | (beat_take & (mode == DRAIN));
  assign row_done     = beat_counted & (beat == 4'd15);

  always_comb begin
    state_next = state;
    if (strip_start) begin
      state_next = FIRST;
    end else if (state != IDLE && !strip_running) begin
      state_next = IDLE;
    end else begin
      case (state)
        IDLE:  state_next = IDLE;
        FIRST: state_next = beat_write ? ROWS : FIRST;
        ROWS:  state_next = (row_done && row == src_rows - 15'd1) ? DRAIN : ROWS;
        DRAIN: state_next = DRAIN;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      row           <= '0;
      beat          <= '0;
      framing_error <= 1'b0;
    end else begin
      state         <= state_next;
      framing_error <= beat_counted & (beat_last != (beat == 4'd15));
      if (strip_start) begin
        row  <= '0;
        beat <= '0;
      end else if (beat_counted) begin
        beat <= beat + 4'd1;
        if (row_done && mode == ROWS) begin
          row <= row + 15'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Group staging
  // ==========================================================================

  function automatic logic [6:0] popcount64(input logic [63:0] bits);
    logic [6:0] total;
    total = '0;
    for (int b = 0; b < 64; b++) begin
      total = total + 7'(bits[b]);
    end
    return total;
  endfunction

  logic [6:0]  word_ones [4];
  logic [10:0] row_ones;
  logic [10:0] group_base;
  logic [10:0] count_word1;
  logic [10:0] count_word2;
  logic [10:0] count_word3;

  // C[4g] to C[4g + 3] from the ones of the row's earlier groups
  assign group_base  = (beat[3:2] == 2'd0) ? 11'd0 : row_ones;
  assign count_word1 = group_base + 11'(word_ones[0]);
  assign count_word2 = count_word1 + 11'(word_ones[1]);
  assign count_word3 = count_word2 + 11'(word_ones[2]);

  always_ff @(posedge gclk) begin
    for (int b = 0; b < 4; b++) begin
      if (beat_write && beat[1:0] == 2'(b)) begin
        write_words[64*b +: 64] <= beat_data;
        word_ones[b]            <= popcount64(beat_data);
      end
    end
    if (beat_write && beat[1:0] == 2'd3) begin
      write_counts <= {count_word3, count_word2, count_word1, group_base};
      write_slot   <= row[5:0];
      write_group  <= beat[3:2];
    end
    if (write_load) begin
      row_ones <= write_counts[43:33] + 11'(word_ones[3]);
    end
  end

  // ==========================================================================
  // Write cycle and rows written
  // ==========================================================================

  // The write of a group takes the cycle after write_load, and a row counts
  // as written on the edge that writes its last group.
  logic row_written;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_load   <= 1'b0;
      hold         <= 1'b0;
      row_written  <= 1'b0;
      rows_written <= '0;
    end else begin
      write_load  <= beat_write & (beat[1:0] == 2'd3);
      hold        <= write_load;
      row_written <= write_load & (write_group == 2'd3) & ~strip_start;
      if (strip_start) begin
        rows_written <= '0;
      end else if (row_written) begin
        rows_written <= rows_written + 16'd1;
      end
    end
  end

  // Region wake-up: a beat that may be written, or a group to hand over
  assign gate_enable = (beat_valid & state[0]) | write_load;

  // Only FIRST and ROWS write, and both have state bit 0 set
  a_write_needs_gate : assert property (
    @(posedge clk) disable iff (!rst_n)
    beat_write |-> gate_enable
  );

endmodule

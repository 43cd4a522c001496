// ----------------------------------------------------------------------------
// gbr_stream_in.sv    Two-entry source stream buffer
// ----------------------------------------------------------------------------

module gbr_stream_in (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tuser,
  output logic        s_axis_tready,

  output logic        beat_valid,
  output logic [63:0] beat_data,
  output logic        beat_last,
  output logic        beat_user,
  input  logic        beat_take
);

  // ==========================================================================
  // Entries
  // ==========================================================================

  // A beat is written into the entry at the write pointer and never moves,
  // so the stream pins load the entries with no logic but the enable.
  logic [65:0] entry [2];
  logic [1:0]  entry_full;
  logic        write_pointer;
  logic        read_pointer;
  logic        accept;
  logic        take;

  assign accept = s_axis_tvalid & s_axis_tready;
  assign take   = beat_take & beat_valid;

  always_ff @(posedge clk) begin
    if (accept) begin
      entry[write_pointer] <= {s_axis_tuser, s_axis_tlast, s_axis_tdata};
    end
  end

  // ==========================================================================
  // Pointers and ready
  // ==========================================================================

  logic [1:0] full_next;

  always_comb begin
    full_next = entry_full;
    if (take) begin
      full_next[read_pointer] = 1'b0;
    end
    if (accept) begin
      full_next[write_pointer] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_full    <= '0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      s_axis_tready <= 1'b0;
    end else begin
      entry_full    <= full_next;
      write_pointer <= write_pointer ^ accept;
      read_pointer  <= read_pointer ^ take;
      s_axis_tready <= ~&full_next;
    end
  end

  // ==========================================================================
  // Head
  // ==========================================================================

  assign beat_valid = entry_full[read_pointer];
  assign beat_data  = entry[read_pointer][63:0];
  assign beat_last  = entry[read_pointer][64];
  assign beat_user  = entry[read_pointer][65];

  // An accepted beat always finds its entry empty
  a_accept_into_empty : assert property (
    @(posedge clk) disable iff (!rst_n)
    accept |-> !entry_full[write_pointer]
  );

endmodule

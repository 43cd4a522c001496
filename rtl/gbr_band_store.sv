// ----------------------------------------------------------------------------
// gbr_band_store.sv    Band SRAMs with write and read registers
// ----------------------------------------------------------------------------

module gbr_band_store #(
  parameter int LANES = 5,
  parameter int SB    = gbr_pkg::sideband_width(LANES)
) (
  input  logic          clk,
  input  logic          write_gclk,
  input  logic          read_gclk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          write_load,
  input  logic [5:0]    write_slot,
  input  logic [1:0]    write_group,
  input  logic [255:0]  write_words,
  input  logic [43:0]   write_counts,
  input  logic          hold,

  input  logic          advance,
  input  logic          read_valid,
  input  logic [5:0]    read_slot,
  input  logic [3:0]    read_window,
  input  logic [SB-1:0] op_sideband,
  output logic          read_busy,

  output logic [255:0]  bc_words,
  output logic [43:0]   bc_count_even,
  output logic [43:0]   bc_count_odd,
  output logic [SB-1:0] bc_sideband
);

  // ==========================================================================
  // Write registers
  // ==========================================================================

  // write_gclk ticks only with write_load, so these load on every edge
  logic [5:0]   wr_slot;
  logic [1:0]   wr_group;
  logic [255:0] wr_words;
  logic [43:0]  wr_counts;

  always_ff @(posedge write_gclk) begin
    wr_slot   <= write_slot;
    wr_group  <= write_group;
    wr_words  <= write_words;
    wr_counts <= write_counts;
  end

  // ==========================================================================
  // Address mux
  // ==========================================================================

  logic       read_enable;
  logic [1:0] window_group;
  logic [1:0] window_base;

  // A hold cycle never advances, so a read never meets a write
  assign read_enable  = advance & read_valid;
  assign window_group = read_window[3:2];
  assign window_base  = read_window[1:0];

  logic [3:0] bank_enable;
  logic [7:0] bank_address [4];

  // Bank b holds the window's word of that bank, in its group or the next
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_enable[b] = hold | read_enable;
      if (hold) begin
        bank_address[b] = {wr_slot, wr_group};
      end else if (2'(b) < window_base) begin
        bank_address[b] = {read_slot, window_group + 2'd1};
      end else begin
        bank_address[b] = {read_slot, window_group};
      end
    end
  end

  // The even memory holds groups 0 and 2, the odd one groups 1 and 3. For
  // window 12 the even memory's second group would be 4, so its half bit
  // wraps to 0 and the read returns data that no lane uses.
  logic       even_enable;
  logic       odd_enable;
  logic       even_half;
  logic       odd_half;
  logic [7:0] even_address;
  logic [7:0] odd_address;

  assign even_enable  = hold ? ~wr_group[0] : read_enable;
  assign odd_enable   = hold ? wr_group[0] : read_enable;
  assign even_half    = hold ? wr_group[1] : read_window[3] ^ read_window[2];
  assign odd_half     = hold ? wr_group[1] : read_window[3];
  assign even_address = {1'b0, hold ? wr_slot : read_slot, even_half};
  assign odd_address  = {1'b0, hold ? wr_slot : read_slot, odd_half};

  // ==========================================================================
  // Memories
  // ==========================================================================

  logic [63:0] bank_data [4];
  logic [47:0] even_data;
  logic [47:0] odd_data;

  gbr_sram_256x64 u_bank0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[0]),
    .write      (hold),
    .address    (bank_address[0]),
    .write_data (wr_words[63:0]),
    .read_data  (bank_data[0])
  );

  gbr_sram_256x64 u_bank1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[1]),
    .write      (hold),
    .address    (bank_address[1]),
    .write_data (wr_words[127:64]),
    .read_data  (bank_data[1])
  );

  gbr_sram_256x64 u_bank2 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[2]),
    .write      (hold),
    .address    (bank_address[2]),
    .write_data (wr_words[191:128]),
    .read_data  (bank_data[2])
  );

  gbr_sram_256x64 u_bank3 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[3]),
    .write      (hold),
    .address    (bank_address[3]),
    .write_data (wr_words[255:192]),
    .read_data  (bank_data[3])
  );

  gbr_sram_256x48 u_count_even (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (even_enable),
    .write      (hold),
    .address    (even_address),
    .write_data ({4'b0000, wr_counts}),
    .read_data  (even_data)
  );

  gbr_sram_256x48 u_count_odd (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (odd_enable),
    .write      (hold),
    .address    (odd_address),
    .write_data ({4'b0000, wr_counts}),
    .read_data  (odd_data)
  );

  // ==========================================================================
  // Stage S sideband and stage R read registers
  // ==========================================================================

  // A_DOUT holds the last read through stalls and writes, so the read
  // registers take it straight from the pins on the next advancing edge.
  // Bits 47:44 of the count memories are always 0 and are not registered.
  // The valid bit is bit 0 of the sideband and the only one with a reset.
  logic          s_valid;
  logic          r_valid;
  logic [SB-1:1] s_fields;
  logic [SB-1:1] r_fields;

  always_ff @(posedge read_gclk or negedge rst_n) begin
    if (!rst_n) begin
      s_valid <= 1'b0;
      r_valid <= 1'b0;
    end else begin
      s_valid <= op_sideband[0];
      r_valid <= s_valid;
    end
  end

  always_ff @(posedge read_gclk) begin
    s_fields      <= op_sideband[SB-1:1];
    r_fields      <= s_fields;
    bc_words      <= {bank_data[3], bank_data[2], bank_data[1], bank_data[0]};
    bc_count_even <= even_data[43:0];
    bc_count_odd  <= odd_data[43:0];
  end

  assign bc_sideband = {r_fields, r_valid};

  // Region wake-up, with stage R so that its last entry is cleared
  assign read_busy = op_sideband[0] | s_valid | r_valid;

  // The write gate ticks with every write_load
  a_write_registers_load : assert property (
    @(posedge clk) disable iff (!rst_n)
    write_load |=> (wr_slot == $past(write_slot)) && (wr_group == $past(write_group))
                && (wr_words == $past(write_words)) && (wr_counts == $past(write_counts))
  );

  logic unused_count_top;
  assign unused_count_top = ^{even_data[47:44], odd_data[47:44]};

endmodule

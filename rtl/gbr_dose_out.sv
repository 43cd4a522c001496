// ----------------------------------------------------------------------------
// gbr_dose_out.sv    Gain, rounding and the dose stream
// ----------------------------------------------------------------------------

module gbr_dose_out #(
  parameter int LANES = 5
) (
  input  logic                 clk,
  input  logic                 gclk,
  input  logic                 rst_n,
  output logic                 busy,

  input  logic                 advance,
  input  logic [15:0]          gain,
  input  logic                 end_valid,
  input  logic                 strip_end,
  input  logic [18*LANES-1:0]  sums,

  input  logic                 m_dose_stop,
  output logic                 stop_q,
  output logic [8*LANES-1:0]   m_dose_data,
  output logic                 m_dose_valid,
  output logic                 strip_finished
);

  // ==========================================================================
  // D1  gain product in two halves
  // ==========================================================================

  // The 18 x 16 product is too long for one cycle, so D1 forms the two
  // 18 x 8 halves and D2 adds them.
  logic        d1_valid;
  logic        d1_strip_end;
  logic [25:0] d1_product_low  [LANES];
  logic [25:0] d1_product_high [LANES];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      d1_valid     <= 1'b0;
      d1_strip_end <= 1'b0;
    end else begin
      d1_valid     <= end_valid;
      d1_strip_end <= strip_end;
    end
  end

  always_ff @(posedge gclk) begin
    for (int k = 0; k < LANES; k++) begin
      d1_product_low[k]  <= sums[18*k +: 18] * 26'(gain[7:0]);
      d1_product_high[k] <= sums[18*k +: 18] * 26'(gain[15:8]);
    end
  end

  // ==========================================================================
  // D2  round half to even, saturate
  // ==========================================================================

  logic [33:0] product  [LANES];
  logic [17:0] whole    [LANES];
  logic        round_up [LANES];
  logic [18:0] rounded  [LANES];
  logic [7:0]  dose     [LANES];

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      product[k]  = 34'(d1_product_low[k]) + {d1_product_high[k], 8'd0};
      whole[k]    = product[k][33:16];
      round_up[k] = product[k][15] & ((product[k][14:0] != 15'd0) | whole[k][0]);
      rounded[k]  = 19'(whole[k]) + 19'(round_up[k]);
      dose[k]     = (rounded[k][18:8] != 11'd0) ? 8'd255 : rounded[k][7:0];
    end
  end

  logic               d2_valid;
  logic               d2_strip_end;
  logic [8*LANES-1:0] d2_doses;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      d2_valid     <= 1'b0;
      d2_strip_end <= 1'b0;
    end else begin
      d2_valid     <= d1_valid;
      d2_strip_end <= d1_strip_end;
    end
  end

  always_ff @(posedge gclk) begin
    for (int k = 0; k < LANES; k++) begin
      d2_doses[8*k +: 8] <= dose[k];
    end
  end

  // ==========================================================================
  // O  output and stop registers
  // ==========================================================================

  // The dose region ticks only on advancing edges
  always_ff @(posedge gclk) begin
    if (d2_valid) begin
      m_dose_data <= d2_doses;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stop_q         <= 1'b0;
      m_dose_valid   <= 1'b0;
      strip_finished <= 1'b0;
    end else begin
      stop_q         <= m_dose_stop;
      m_dose_valid   <= advance & d2_valid;
      strip_finished <= advance & d2_valid & d2_strip_end;
    end
  end

  // Region wake-up
  assign busy = end_valid | d1_valid | d2_valid;

endmodule

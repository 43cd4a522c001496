// ----------------------------------------------------------------------------
// gbr_coverage_lane.sv    Row coverage and area sum of one lane
// ----------------------------------------------------------------------------

module gbr_coverage_lane
  import gbr_pkg::*;
(
  input  logic                   gclk,
  input  logic                   rst_n,
  output logic                   busy,

  input  logic [255:0]           bc_words,
  input  logic [43:0]            bc_count_even,
  input  logic [43:0]            bc_count_odd,
  input  logic [OP_COMMON-1:0]   bc_common,
  input  logic [LANE_FIELDS-1:0] bc_lane,

  output logic [SUM_BITS-1:0]    sum,
  output logic                   end_valid,
  output logic                   strip_end
);

  // h never leaves 0 to 512, so every term of it is kept modulo 1024 and the
  // running counts and popcounts modulo 64. The upper count bits are unused.
  localparam int PART = 6;

  // ==========================================================================
  // L1  word select, masks, counts
  // ==========================================================================

  logic [EDGE_BITS-1:0] edge_left;
  logic [EDGE_BITS-1:0] edge_right;
  logic [3:0]           frac_right;
  logic [5:0]           pixel_right;
  logic                 right_on_pixel;
  logic                 right_on_word;
  logic [2:0]           word_lo;
  logic [2:0]           word_right;
  logic [2:0]           word_hi;
  logic [5:0]           pos_lo;
  logic [5:0]           pos_hi;
  logic [3:0]           bank_hi;
  logic [63:0]          data_lo;
  logic [63:0]          data_hi;
  logic [63:0]          mask_lo;
  logic [63:0]          mask_hi;
  logic [43:0]          group_lo;
  logic [43:0]          group_hi;
  logic [PART-1:0]      count_lo;
  logic [PART-1:0]      count_hi;

  assign edge_left  = bc_lane[LANE_X0 +: EDGE_BITS];
  assign edge_right = bc_lane[LANE_X1 +: EDGE_BITS];

  // Both words are coded by the last pixel that an edge touches: P(i0 + 1)
  // at pixel i0, and P(i1) + f1 * bit(i1) as P(n1 + 1) - (16 - f1) * bit(n1)
  // at n1, the pixel of x1 - 1. At x0 = 16384 the lane is empty and the
  // select is unused.
  assign frac_right     = edge_right[3:0];
  assign pixel_right    = edge_right[9:4];
  assign right_on_pixel = (frac_right == 4'd0);
  assign right_on_word  = right_on_pixel & (pixel_right == 6'd0);

  assign word_lo    = edge_left[12:10];
  assign pos_lo     = edge_left[9:4];
  assign word_right = edge_right[12:10];
  assign word_hi    = word_right - 3'(right_on_word);
  assign pos_hi     = pixel_right - 6'(right_on_pixel);

  // Word k sits in bank k mod 4 whatever the window. The bank of the high
  // word is decoded from x1 and x1 - 64 pixels in parallel, so that the
  // boundary test only picks one of two ready selects.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_hi[b] = right_on_word ? (word_right[1:0] == 2'(b + 1)) : (word_right[1:0] == 2'(b));
    end
  end

  always_comb begin
    data_hi = '0;
    for (int b = 0; b < 4; b++) begin
      data_hi = data_hi | (bc_words[64*b +: 64] & {64{bank_hi[b]}});
    end
  end

  assign data_lo = bc_words[64*word_lo[1:0] +: 64];

  // Masks keep bits 0 to pos, and all of the word below x1 on a boundary
  always_comb begin
    for (int b = 0; b < 64; b++) begin
      mask_lo[b] = (6'(b) <= pos_lo);
      mask_hi[b] = (6'(b) < pixel_right) | ((6'(b) == pixel_right) & ~right_on_pixel) | right_on_word;
    end
  end

  // Group of word k is in the even or odd count memory by bit 2 of k
  assign group_lo = word_lo[2] ? bc_count_odd : bc_count_even;
  assign group_hi = word_hi[2] ? bc_count_odd : bc_count_even;
  assign count_lo = group_lo[COUNT_BITS*word_lo[1:0] +: PART];
  assign count_hi = group_hi[COUNT_BITS*word_hi[1:0] +: PART];

  logic                   l1_valid;
  logic [WEIGHT_BITS-1:0] l1_weight;
  logic                   l1_zero;
  logic                   l1_first;
  logic                   l1_beat_end;
  logic                   l1_strip_end;
  logic                   l1_active;
  logic                   l1_used;
  logic [63:0]            l1_masked_lo;
  logic [63:0]            l1_masked_hi;
  logic [PART-1:0]        l1_count_lo;
  logic [PART-1:0]        l1_count_hi;
  logic [5:0]             l1_pos_lo;
  logic [5:0]             l1_pos_hi;
  logic [3:0]             l1_frac_lo;
  logic [3:0]             l1_frac_hi;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      l1_valid <= 1'b0;
    end else begin
      l1_valid <= bc_common[OP_VALID];
    end
  end

  always_ff @(posedge gclk) begin
    l1_weight    <= bc_common[OP_WEIGHT +: WEIGHT_BITS];
    l1_zero      <= ~bc_common[OP_ROW_VALID] | (edge_left == edge_right);
    l1_first     <= bc_common[OP_FIRST];
    l1_beat_end  <= bc_common[OP_BEAT_END];
    l1_strip_end <= bc_common[OP_STRIP_END];
    l1_active    <= bc_lane[LANE_ACTIVE];
    l1_used      <= bc_lane[LANE_USED];
    l1_masked_lo <= data_lo & mask_lo;
    l1_masked_hi <= data_hi & mask_hi;
    l1_count_lo  <= count_lo;
    l1_count_hi  <= count_hi;
    l1_pos_lo    <= pos_lo;
    l1_pos_hi    <= pos_hi;
    l1_frac_lo   <= edge_left[3:0];
    l1_frac_hi   <= frac_right;
  end

  // ==========================================================================
  // L2  popcount halves, count difference, edge terms
  // ==========================================================================

  function automatic logic [PART-1:0] popcount32(input logic [31:0] bits);
    logic [PART-1:0] total;
    total = '0;
    for (int b = 0; b < 32; b++) begin
      total = total + PART'(bits[b]);
    end
    return total;
  endfunction

  logic            bit_lo;
  logic            bit_hi;
  logic [4:0]      share_lo;
  logic [3:0]      share_hi;
  logic [9:0]      edge_term;

  assign bit_lo = l1_masked_lo[l1_pos_lo];
  assign bit_hi = l1_masked_hi[l1_pos_hi];

  // (16 - f0) * bit(i0) less (16 - f1) mod 16 * bit(n1)
  assign share_lo  = bit_lo ? 5'd16 - 5'(l1_frac_lo) : 5'd0;
  assign share_hi  = bit_hi ? 4'd0 - l1_frac_hi : 4'd0;
  assign edge_term = 10'(share_lo) - 10'(share_hi);

  logic                   l2_valid;
  logic [WEIGHT_BITS-1:0] l2_weight;
  logic                   l2_zero;
  logic                   l2_first;
  logic                   l2_beat_end;
  logic                   l2_strip_end;
  logic                   l2_active;
  logic                   l2_used;
  logic [PART-1:0]        l2_pop_lo_low;
  logic [PART-1:0]        l2_pop_lo_high;
  logic [PART-1:0]        l2_pop_hi_low;
  logic [PART-1:0]        l2_pop_hi_high;
  logic [PART-1:0]        l2_count_diff;
  logic [9:0]             l2_edge_term;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      l2_valid <= 1'b0;
    end else begin
      l2_valid <= l1_valid;
    end
  end

  always_ff @(posedge gclk) begin
    l2_weight      <= l1_weight;
    l2_zero        <= l1_zero;
    l2_first       <= l1_first;
    l2_beat_end    <= l1_beat_end;
    l2_strip_end   <= l1_strip_end;
    l2_active      <= l1_active;
    l2_used        <= l1_used;
    l2_pop_lo_low  <= popcount32(l1_masked_lo[31:0]);
    l2_pop_lo_high <= popcount32(l1_masked_lo[63:32]);
    l2_pop_hi_low  <= popcount32(l1_masked_hi[31:0]);
    l2_pop_hi_high <= popcount32(l1_masked_hi[63:32]);
    l2_count_diff  <= l1_count_hi - l1_count_lo;
    l2_edge_term   <= edge_term;
  end

  // ==========================================================================
  // L3  row coverage h
  // ==========================================================================

  logic [PART-1:0] ones_diff;
  logic [9:0]      height;

  assign ones_diff = l2_count_diff + l2_pop_hi_low + l2_pop_hi_high
                   - l2_pop_lo_low - l2_pop_lo_high;
  assign height    = {ones_diff, 4'b0000} + l2_edge_term;

  logic                   l3_valid;
  logic [WEIGHT_BITS-1:0] l3_weight;
  logic                   l3_first;
  logic                   l3_beat_end;
  logic                   l3_strip_end;
  logic                   l3_active;
  logic                   l3_used;
  logic [9:0]             l3_height;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      l3_valid <= 1'b0;
    end else begin
      l3_valid <= l2_valid;
    end
  end

  always_ff @(posedge gclk) begin
    l3_weight    <= l2_weight;
    l3_first     <= l2_first;
    l3_beat_end  <= l2_beat_end;
    l3_strip_end <= l2_strip_end;
    l3_active    <= l2_active;
    l3_used      <= l2_used;
    l3_height    <= l2_zero ? 10'd0 : height;
  end

  // ==========================================================================
  // L4  h times weight
  // ==========================================================================

  logic           l4_valid;
  logic           l4_first;
  logic           l4_beat_end;
  logic           l4_strip_end;
  logic           l4_active;
  logic           l4_used;
  logic [13:0]    l4_product;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      l4_valid <= 1'b0;
    end else begin
      l4_valid <= l3_valid;
    end
  end

  always_ff @(posedge gclk) begin
    l4_first     <= l3_first;
    l4_beat_end  <= l3_beat_end;
    l4_strip_end <= l3_strip_end;
    l4_active    <= l3_active;
    l4_used      <= l3_used;
    l4_product   <= l3_height * 14'(l3_weight);
  end

  // ==========================================================================
  // L5  accumulator
  // ==========================================================================

  // A lane accumulates only in its own pass. An unused lane of the strip's
  // last beat is cleared, so the dose stage reads 0 from it.
  always_ff @(posedge gclk) begin
    if (l4_valid) begin
      if (l4_active) begin
        sum <= l4_first ? SUM_BITS'(l4_product) : sum + SUM_BITS'(l4_product);
      end else if (!l4_used) begin
        sum <= '0;
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      end_valid <= 1'b0;
      strip_end <= 1'b0;
    end else begin
      end_valid <= l4_valid & l4_beat_end;
      strip_end <= l4_valid & l4_beat_end & l4_strip_end;
    end
  end

  // Region wake-up
  assign busy = bc_common[OP_VALID] | l1_valid | l2_valid | l3_valid | l4_valid | end_valid;

  // Upper count bits and the pass's last flag are not needed
  logic unused_inputs;
  assign unused_inputs = ^{group_lo, group_hi, bc_common[OP_LAST]};

endmodule

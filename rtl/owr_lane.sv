// Film grain lane

module owr_lane #(
  parameter int META_W = owr_pkg::META_W,
  parameter int CHROMA_PLANE = 0,
  parameter bit SEAMS = 1'b1
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     in_valid,
  input  logic [META_W-1:0]        in_meta,
  input  logic                     in_chroma,
  input  logic                     in_cr,
  input  logic [9:0]               in_sample,
  input  logic [9:0]               in_luma_avg,
  input  logic signed [9:0]        in_g_cur,
  input  logic signed [9:0]        in_g_left,
  input  logic signed [9:0]        in_g_above,
  input  logic signed [9:0]        in_g_aboveleft,
  input  logic [1:0]               in_hblend,
  input  logic [1:0]               in_vblend,
  // seed and overlap are used upstream
  /* verilator lint_off UNUSEDSIGNAL */
  input  owr_pkg::owr_grain_t      grain,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [12:0][23:0]        y_delta,
  input  logic [8:0][23:0]         cb_delta,
  input  logic [8:0][23:0]         cr_delta,
  input  logic                     bitdepth10,
  output logic                     out_valid,
  output logic [9:0]               out_sample,
  output logic [META_W-1:0]        out_meta
);

  localparam int STAGES = 12;

  // Weigh one overlap seam. Mode 0 scales by 32, so Round2 by 5 returns the value unchanged.
  function automatic logic signed [15:0] blend_sum(
    input logic signed [9:0] old_value,
    input logic signed [9:0] new_value,
    input logic [1:0]        mode,
    input logic              chroma
  );
    logic signed [15:0] old_wide;
    logic signed [15:0] new_wide;
    old_wide = 16'(old_value);
    new_wide = 16'(new_value);
    if (mode == 2'd0) begin
      return new_wide <<< 5;
    end else if (chroma) begin
      return old_wide * 16'sd23 + new_wide * 16'sd22;
    end else if (mode == 2'd1) begin
      return old_wide * 16'sd27 + new_wide * 16'sd17;
    end else begin
      return old_wide * 16'sd17 + new_wide * 16'sd27;
    end
  endfunction

  // Round by 5 and clip a blended seam to the grain range
  function automatic logic signed [9:0] blend_round(
    input logic signed [15:0] sum,
    input logic               clip,
    input logic               ten_bit
  );
    logic signed [10:0] rounded;
    logic signed [10:0] low;
    logic signed [10:0] high;
    rounded = 11'((sum + 16'sd16) >>> 5);
    low = ten_bit ? -11'sd512 : -11'sd128;
    high = ten_bit ? 11'sd511 : 11'sd127;
    if (clip && rounded < low) begin
      return 10'(low);
    end else if (clip && rounded > high) begin
      return 10'(high);
    end else begin
      return 10'(rounded);
    end
  endfunction

  logic [STAGES:1] valid;

  // Sum the horizontal seams and split the merge products
  logic signed [15:0] s1_hsum_cur;
  logic signed [15:0] s1_hsum_above;
  logic               s1_hclip;
  logic signed [13:0] s1_avg_low;
  logic signed [13:0] s1_avg_high;
  logic signed [13:0] s1_orig_low;
  logic signed [13:0] s1_orig_high;
  logic [9:0]         s1_sample;
  logic [9:0]         s1_luma_avg;
  logic               s1_chroma;
  logic               s1_luma_table;
  logic               s1_cr;
  logic               s1_merge;
  logic [1:0]         s1_vblend;
  logic               s1_bypass;

  logic [1:0]         seam_blend;
  logic               lane_cr;
  logic signed [8:0]  luma_mult;
  logic signed [8:0]  chroma_mult;
  logic               plane_empty;

  // Skip the horizontal blend in a lane that never sees a seam column
  assign seam_blend = SEAMS ? in_hblend : 2'd0;

  // Fix the chroma plane when the lane only ever sees one
  assign lane_cr = (CHROMA_PLANE == 0) ? in_cr : (CHROMA_PLANE == 2);
  assign luma_mult = lane_cr ? 9'(grain.cr_luma_mult) - 9'sd128 : 9'(grain.cb_luma_mult) - 9'sd128;
  assign chroma_mult = lane_cr ? 9'(grain.cr_mult) - 9'sd128 : 9'(grain.cb_mult) - 9'sd128;
  assign plane_empty = in_chroma ? (lane_cr ? grain.num_cr == 4'd0 : grain.num_cb == 4'd0) && !grain.chroma_from_luma
                                 : grain.num_y == 4'd0;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      s1_hsum_cur <= blend_sum(in_g_left, in_g_cur, seam_blend, in_chroma);
      s1_hsum_above <= blend_sum(in_g_aboveleft, in_g_above, seam_blend, in_chroma);
      s1_hclip <= (seam_blend != 2'd0);
      s1_avg_low <= $signed({1'b0, in_luma_avg[4:0]}) * luma_mult;
      s1_avg_high <= $signed({1'b0, in_luma_avg[9:5]}) * luma_mult;
      s1_orig_low <= $signed({1'b0, in_sample[4:0]}) * chroma_mult;
      s1_orig_high <= $signed({1'b0, in_sample[9:5]}) * chroma_mult;
      s1_sample <= in_sample;
      s1_luma_avg <= in_luma_avg;
      s1_chroma <= in_chroma;
      s1_luma_table <= !in_chroma || grain.chroma_from_luma;
      s1_cr <= lane_cr;
      s1_merge <= in_chroma && !grain.chroma_from_luma;
      s1_vblend <= in_vblend;
      s1_bypass <= !grain.apply_grain || plane_empty;
    end
  end

  // Round the horizontal seams and add the merge products
  logic signed [9:0]  s2_cur;
  logic signed [9:0]  s2_above;
  logic signed [19:0] s2_combined;
  logic [9:0]         s2_sample;
  logic [9:0]         s2_luma_avg;
  logic               s2_chroma;
  logic               s2_luma_table;
  logic               s2_cr;
  logic               s2_merge;
  logic [1:0]         s2_vblend;
  logic               s2_bypass;

  logic signed [15:0] seam_sum_cur;
  logic signed [15:0] seam_sum_above;

  // Drop the low bits of unblended sums, which are zero, so that their registers go
  assign seam_sum_cur = SEAMS ? s1_hsum_cur : {s1_hsum_cur[15:5], 5'd0};
  assign seam_sum_above = SEAMS ? s1_hsum_above : {s1_hsum_above[15:5], 5'd0};

  always_ff @(posedge clk) begin
    if (valid[1]) begin
      s2_cur <= blend_round(seam_sum_cur, SEAMS && s1_hclip, bitdepth10);
      s2_above <= blend_round(seam_sum_above, SEAMS && s1_hclip, bitdepth10);
      s2_combined <= 20'(s1_avg_low) + (20'(s1_avg_high) <<< 5) + 20'(s1_orig_low) + (20'(s1_orig_high) <<< 5);
      s2_sample <= s1_sample;
      s2_luma_avg <= s1_luma_avg;
      s2_chroma <= s1_chroma;
      s2_luma_table <= s1_luma_table;
      s2_cr <= s1_cr;
      s2_merge <= s1_merge;
      s2_vblend <= s1_vblend;
      s2_bypass <= s1_bypass;
    end
  end

  // Sum the vertical seam and pick the scaling index
  logic signed [15:0] s3_vsum;
  logic               s3_vclip;
  logic [9:0]         s3_index;
  logic [9:0]         s3_sample;
  logic               s3_chroma;
  logic               s3_luma_table;
  logic               s3_cr;
  logic               s3_bypass;

  logic               merge_cr;
  logic [8:0]         merge_offset;
  logic signed [14:0] merged_sum;
  logic [9:0]         merged;
  logic [9:0]         sample_max;

  assign sample_max = bitdepth10 ? 10'd1023 : 10'd255;

  assign merge_cr = (CHROMA_PLANE == 0) ? s2_cr : (CHROMA_PLANE == 2);
  assign merge_offset = merge_cr ? grain.cr_offset : grain.cb_offset;

  always_comb begin
    merged_sum = 15'(s2_combined >>> 6) + (bitdepth10 ? (15'($signed({1'b0, merge_offset}) - 10'sd256) <<< 2)
                                                      : 15'($signed({1'b0, merge_offset}) - 10'sd256));
    if (merged_sum < 15'sd0) begin
      merged = '0;
    end else if (merged_sum > $signed({5'd0, sample_max})) begin
      merged = sample_max;
    end else begin
      merged = merged_sum[9:0];
    end
  end

  always_ff @(posedge clk) begin
    if (valid[2]) begin
      s3_vsum <= blend_sum(s2_above, s2_cur, s2_vblend, s2_chroma);
      s3_vclip <= (s2_vblend != 2'd0);
      if (s2_merge) begin
        s3_index <= merged;
      end else if (s2_chroma) begin
        s3_index <= s2_luma_avg;
      end else begin
        s3_index <= s2_sample;
      end
      s3_sample <= s2_sample;
      s3_chroma <= s2_chroma;
      s3_luma_table <= s2_luma_table;
      s3_cr <= s2_cr;
      s3_bypass <= s2_bypass;
    end
  end

  // Select the chroma scaling function of the sample's plane. The parameter is tested again
  // here because the plane registers have no reset and would keep both tables.
  logic             search_cr;
  logic [9:0][7:0]  search_chroma_x;
  logic [3:0]       chroma_count;

  assign search_cr = (CHROMA_PLANE == 0) ? s3_cr : (CHROMA_PLANE == 2);
  assign search_chroma_x = search_cr ? grain.cr_x : grain.cb_x;
  assign chroma_count = search_cr ? grain.num_cr : grain.num_cb;

  // Round the vertical seam and find the segment
  logic signed [9:0]  s4_grain;
  logic [3:0]         s4_segment;
  logic               s4_below;
  logic               s4_last;
  logic [7:0]         s4_x;
  logic [1:0]         s4_rem;
  logic [9:0]         s4_sample;
  logic               s4_chroma;
  logic               s4_cr;
  logic               s4_empty;
  logic               s4_luma_table;
  logic               s4_bypass;

  logic [7:0]         search_x;
  logic [3:0]         search_count;
  logic [13:0]        reached;
  logic [3:0]         reached_count;

  assign search_x = bitdepth10 ? s3_index[9:2] : s3_index[7:0];
  assign search_count = s3_luma_table ? grain.num_y : chroma_count;

  // Count the points reached, which form a run from point 0 because points increase
  always_comb begin
    reached_count = '0;
    for (int k = 0; k < 14; k++) begin
      if (k < 10) begin
        reached[k] = (4'(k) < search_count) && (search_x >= (s3_luma_table ? grain.y_x[k] : search_chroma_x[k]));
      end else begin
        reached[k] = s3_luma_table && (4'(k) < search_count) && (search_x >= grain.y_x[k]);
      end
      reached_count = reached_count + 4'(reached[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (valid[3]) begin
      s4_grain <= blend_round(s3_vsum, s3_vclip, bitdepth10);
      s4_segment <= reached[0] ? reached_count - 4'd1 : 4'd0;
      s4_below <= !reached[0];
      s4_last <= (reached_count == search_count);
      s4_x <= search_x;
      s4_rem <= (bitdepth10 && search_x != 8'd255) ? s3_index[1:0] : 2'd0;
      s4_sample <= s3_sample;
      s4_chroma <= s3_chroma;
      s4_luma_table <= s3_luma_table;
      s4_cr <= s3_cr;
      s4_empty <= (search_count == 4'd0);
      s4_bypass <= s3_bypass;
    end
  end

  // Read the segment start, scale and slope
  logic [7:0]         s5_offset_x;
  logic [23:0]        s5_delta;
  logic [7:0]         s5_start_scale;
  logic [1:0]         s5_rem;
  logic signed [9:0]  s5_grain;
  logic [9:0]         s5_sample;
  logic               s5_chroma;
  logic               s5_bypass;

  logic             select_cr;
  logic [9:0][7:0]  chroma_x;
  logic [9:0][7:0]  chroma_scale;
  logic [8:0][23:0] chroma_delta;
  logic [7:0]         segment_point;
  logic [7:0]         segment_scale;
  logic [23:0]        segment_delta;
  logic [3:0]         luma_segment;
  logic [3:0]         chroma_segment;

  assign select_cr = (CHROMA_PLANE == 0) ? s4_cr : (CHROMA_PLANE == 2);
  assign chroma_x = select_cr ? grain.cr_x : grain.cb_x;
  assign chroma_scale = select_cr ? grain.cr_scale : grain.cb_scale;
  assign chroma_delta = select_cr ? cr_delta : cb_delta;
  assign chroma_segment = (s4_segment > 4'd9) ? 4'd9 : s4_segment;
  assign luma_segment = (s4_segment > 4'd13) ? 4'd13 : s4_segment;
  assign segment_point = s4_luma_table ? grain.y_x[luma_segment] : chroma_x[chroma_segment];
  assign segment_scale = s4_luma_table ? grain.y_scale[luma_segment] : chroma_scale[chroma_segment];
  assign segment_delta = s4_luma_table ? y_delta[(s4_segment > 4'd12) ? 4'd12 : s4_segment]
                                       : chroma_delta[(s4_segment > 4'd8) ? 4'd8 : s4_segment];

  always_ff @(posedge clk) begin
    if (valid[4]) begin
      if (s4_below) begin
        s5_offset_x <= '0;
        s5_delta <= '0;
        s5_start_scale <= s4_empty ? 8'd0 : segment_scale;
      end else if (s4_last) begin
        s5_offset_x <= '0;
        s5_delta <= '0;
        s5_start_scale <= segment_scale;
      end else begin
        s5_offset_x <= s4_x - segment_point;
        s5_delta <= segment_delta;
        s5_start_scale <= segment_scale;
      end
      s5_rem <= s4_rem;
      s5_grain <= s4_grain;
      s5_sample <= s4_sample;
      s5_chroma <= s4_chroma;
      s5_bypass <= s4_bypass;
    end
  end

  // Multiply slope by offset in two halves
  logic [23:0]        s6_low;
  logic [19:0]        s6_high;
  logic [23:0]        s6_delta;
  logic [7:0]         s6_start_scale;
  logic [1:0]         s6_rem;
  logic signed [9:0]  s6_grain;
  logic [9:0]         s6_sample;
  logic               s6_chroma;
  logic               s6_bypass;

  always_ff @(posedge clk) begin
    if (valid[5]) begin
      s6_low <= s5_delta * 24'(s5_offset_x[3:0]);
      s6_high <= s5_delta[19:0] * 20'(s5_offset_x[7:4]);
      s6_delta <= s5_delta;
      s6_start_scale <= s5_start_scale;
      s6_rem <= s5_rem;
      s6_grain <= s5_grain;
      s6_sample <= s5_sample;
      s6_chroma <= s5_chroma;
      s6_bypass <= s5_bypass;
    end
  end

  // Form the table values at x and x+1
  logic [7:0]         s7_start;
  logic [7:0]         s7_end;
  logic [1:0]         s7_rem;
  logic signed [9:0]  s7_grain;
  logic [9:0]         s7_sample;
  logic               s7_chroma;
  logic               s7_bypass;

  logic [7:0] start_value;
  logic [7:0] end_value;

  // Add the start scale above bit 16 so that one shift gives the table value. The sums are
  // taken modulo 2**24, which still holds every table value exactly. Adding the slope once
  // more gives lut[x+1] even where x+1 starts the next segment, because deltaX times the
  // reciprocal is within deltaX/2 of 65536.
  assign start_value = 8'((s6_low + {s6_high, 4'd0} + {s6_start_scale, 16'h8000}) >> 16);
  assign end_value = 8'((s6_low + {s6_high, 4'd0} + {s6_start_scale, 16'h8000} + s6_delta) >> 16);

  always_ff @(posedge clk) begin
    if (valid[6]) begin
      s7_start <= start_value;
      s7_end <= end_value;
      s7_rem <= s6_rem;
      s7_grain <= s6_grain;
      s7_sample <= s6_sample;
      s7_chroma <= s6_chroma;
      s7_bypass <= s6_bypass;
    end
  end

  // Interpolate between the table values
  logic [7:0]         s8_scale;
  logic signed [9:0]  s8_grain;
  logic [9:0]         s8_sample;
  logic               s8_chroma;
  logic               s8_bypass;

  logic [7:0]         scale_value;

  assign scale_value = 8'((10'(s7_start) * (10'd4 - 10'(s7_rem)) + 10'(s7_end) * 10'(s7_rem) + 10'd2) >> 2);

  always_ff @(posedge clk) begin
    if (valid[7]) begin
      s8_scale <= scale_value;
      s8_grain <= s7_grain;
      s8_sample <= s7_sample;
      s8_chroma <= s7_chroma;
      s8_bypass <= s7_bypass;
    end
  end

  // Multiply scale by grain in two halves
  logic signed [14:0] s9_low;
  logic signed [14:0] s9_high;
  logic [9:0]         s9_sample;
  logic               s9_chroma;
  logic               s9_bypass;

  always_ff @(posedge clk) begin
    if (valid[8]) begin
      s9_low <= 15'(s8_grain) * $signed({1'b0, s8_scale[3:0]});
      s9_high <= 15'(s8_grain) * $signed({1'b0, s8_scale[7:4]});
      s9_sample <= s8_sample;
      s9_chroma <= s8_chroma;
      s9_bypass <= s8_bypass;
    end
  end

  // Add the halves and the rounding constant
  logic signed [19:0] s10_noise_sum;
  logic [9:0]         s10_sample;
  logic               s10_chroma;
  logic               s10_bypass;

  logic signed [19:0] rounding;

  assign rounding = $signed(20'd1 << (grain.scaling_shift - 4'd1));

  always_ff @(posedge clk) begin
    if (valid[9]) begin
      s10_noise_sum <= 20'(s9_low) + (20'(s9_high) <<< 4) + rounding;
      s10_sample <= s9_sample;
      s10_chroma <= s9_chroma;
      s10_bypass <= s9_bypass;
    end
  end

  // Shift the noise and add it
  logic signed [11:0] s11_sum;
  logic [9:0]         s11_sample;
  logic               s11_chroma;
  logic               s11_bypass;

  logic signed [11:0] noise;

  assign noise = 12'(s10_noise_sum >>> grain.scaling_shift);

  always_ff @(posedge clk) begin
    if (valid[10]) begin
      s11_sum <= $signed({2'd0, s10_sample}) + noise;
      s11_sample <= s10_sample;
      s11_chroma <= s10_chroma;
      s11_bypass <= s10_bypass;
    end
  end

  // Clip to the selected range
  logic [9:0] clip_low;
  logic [9:0] clip_high;

  always_comb begin
    if (grain.clip_restricted) begin
      clip_low = bitdepth10 ? 10'd64 : 10'd16;
      if (s11_chroma && !grain.mc_identity) begin
        clip_high = bitdepth10 ? 10'd960 : 10'd240;
      end else begin
        clip_high = bitdepth10 ? 10'd940 : 10'd235;
      end
    end else begin
      clip_low = '0;
      clip_high = sample_max;
    end
  end

  always_ff @(posedge clk) begin
    if (valid[11]) begin
      if (s11_bypass) begin
        out_sample <= s11_sample;
      end else if (s11_sum < $signed({2'd0, clip_low})) begin
        out_sample <= clip_low;
      end else if (s11_sum > $signed({2'd0, clip_high})) begin
        out_sample <= clip_high;
      end else begin
        out_sample <= s11_sum[9:0];
      end
    end
  end

  // Delay valid and metadata
  logic [STAGES:1][META_W-1:0] meta;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-1:1], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      meta[1] <= in_meta;
    end
    for (int k = 2; k <= STAGES; k++) begin
      if (valid[k - 1]) begin
        meta[k] <= meta[k - 1];
      end
    end
  end

  assign out_valid = valid[STAGES];
  assign out_meta = meta[STAGES];

  // Check the plane and seam promises of the parameters
  always_ff @(posedge clk) begin
    if (rst_n && in_valid && in_chroma && CHROMA_PLANE != 0) begin
      assert (in_cr == (CHROMA_PLANE == 2));
    end
    if (rst_n && in_valid && !SEAMS) begin
      assert (in_hblend == 2'd0);
    end
  end

endmodule

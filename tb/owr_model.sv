// Output writer reference model

package owr_model_pkg;

  import owr_pkg::*;

  // One frame: parameters, templates, input samples and the expected planes.
  // Input planes cover whole superblocks, so they hold the padding that the
  // stream carries beyond the frame edge.
  class owr_frame;

    owr_frame_t geom;
    owr_grain_t grain;

    int width;
    int height;
    int chroma_width;
    int chroma_height;
    int sb_cols;
    int sb_rows;
    int padded_width;
    int padded_height;
    int bitdepth;

    // template windows: luma rows and columns 9 to 72, chroma 6 to 37
    int luma_template[64][64];
    int cb_template[32][32];
    int cr_template[32][32];

    // block sizes held in variables, which keeps the simulator from
    // unrolling the loops over them
    int luma_block = 34;
    int chroma_block = 17;

    int lut_y[256];
    int lut_cb[256];
    int lut_cr[256];

    int luma_in[];
    int cb_in[];
    int cr_in[];

    int luma_out[];
    int cb_out[];
    int cr_out[];

    // Expected plane images at their row pitch. Care masks the checked bits
    // of each byte, and allow marks the bytes that the packer may write.
    int y_plane_size;
    int c_plane_size;
    byte unsigned y_bytes[];
    byte unsigned y_care[];
    bit y_allow[];
    byte unsigned c_bytes[];
    byte unsigned c_care[];
    bit c_allow[];

    // size the input planes from the geometry
    function new(owr_frame_t frame_geom, owr_grain_t frame_grain);
      geom = frame_geom;
      grain = frame_grain;
      width = int'(geom.width);
      height = int'(geom.height);
      chroma_width = (width + 1) / 2;
      chroma_height = (height + 1) / 2;
      sb_cols = (width + 63) / 64;
      sb_rows = (height + 63) / 64;
      padded_width = sb_cols * 64;
      padded_height = sb_rows * 64;
      bitdepth = geom.bitdepth10 ? 10 : 8;
      foreach (pad_value[k]) pad_value[k] = 0;
      luma_in = new[padded_width * padded_height];
      cb_in = new[padded_width * padded_height / 4];
      cr_in = new[padded_width * padded_height / 4];
    endfunction

    function int luma_at(int x, int y);
      return luma_in[y * padded_width + x];
    endfunction

    function int cb_at(int x, int y);
      return cb_in[y * (padded_width / 2) + x];
    endfunction

    function int cr_at(int x, int y);
      return cr_in[y * (padded_width / 2) + x];
    endfunction

    // Beat of a superblock as the stream carries it: 64 luma rows of 16
    // beats, then 32 Cb rows and 32 Cr rows of 8 beats.
    function logic [63:0] beat(int sb_x, int sb_y, int index);
      logic [63:0] data;
      int row;
      int col;
      data = '0;
      if (index < 1024) begin
        row = sb_y * 64 + index / 16;
        col = sb_x * 64 + (index % 16) * 4;
        for (int k = 0; k < 4; k++) data[16*k +: 16] = 16'(luma_at(col + k, row));
      end else if (index < 1280) begin
        row = sb_y * 32 + (index - 1024) / 8;
        col = sb_x * 32 + ((index - 1024) % 8) * 4;
        for (int k = 0; k < 4; k++) data[16*k +: 16] = 16'(cb_at(col + k, row));
      end else begin
        row = sb_y * 32 + (index - 1280) / 8;
        col = sb_x * 32 + ((index - 1280) % 8) * 4;
        for (int k = 0; k < 4; k++) data[16*k +: 16] = 16'(cr_at(col + k, row));
      end
      return data;
    endfunction

    // Template word as software loads it: twelve 10-bit values. Positions
    // beyond the window are never read and take pad_value.
    int pad_value[12];

    function logic [119:0] template_word(int bank, int address);
      logic [119:0] word;
      int row;
      int part;
      int value;
      word = '0;
      for (int k = 0; k < 12; k++) begin
        value = pad_value[k];
        if (bank < 2 && address < 192) begin
          row = bank * 32 + address / 6;
          part = address % 6;
          if (12 * part + k < 64) value = luma_template[row][12 * part + k];
        end else if (bank < 2 && address < 240) begin
          row = bank * 16 + (address - 192) / 3;
          part = (address - 192) % 3;
          if (12 * part + k < 32) value = cb_template[row][12 * part + k];
        end else if (bank >= 2 && address < 48) begin
          row = (bank - 2) * 16 + address / 3;
          part = address % 3;
          if (12 * part + k < 32) value = cr_template[row][12 * part + k];
        end
        word[10*k +: 10] = 10'(value);
      end
      return word;
    endfunction

    static function int clip3(int low, int high, int value);
      if (value < low) return low;
      if (value > high) return high;
      return value;
    endfunction

    static function int round2(int value, int bits);
      if (bits == 0) return value;
      return (value + (1 << (bits - 1))) >>> bits;
    endfunction

    // one step of the grain LFSR, returning the new state
    static function int lfsr_step(int state);
      int feedback;
      feedback = (state ^ (state >> 1) ^ (state >> 3) ^ (state >> 12)) & 1;
      return ((state >> 1) | (feedback << 15)) & 16'hffff;
    endfunction

    // random value of a grain block
    function int block_random(int column, int stripe);
      int state;
      state = int'(grain.seed);
      state = state ^ (((stripe * 37 + 178) & 255) << 8);
      state = state ^ ((stripe * 173 + 105) & 255);
      for (int c = 0; c <= column; c++) state = lfsr_step(state);
      return (state >> 8) & 255;
    endfunction

    // Piecewise-linear scaling function from the points
    function void scaling_lut(int plane, output int lut[256]);
      int points;
      int xs[14];
      int scales[14];
      int delta_x;
      int delta_y;
      int delta;
      if (plane == 0 || grain.chroma_from_luma) begin
        points = int'(grain.num_y);
        for (int i = 0; i < 14; i++) begin
          xs[i] = int'(grain.y_x[i]);
          scales[i] = int'(grain.y_scale[i]);
        end
      end else if (plane == 1) begin
        points = int'(grain.num_cb);
        for (int i = 0; i < 10; i++) begin
          xs[i] = int'(grain.cb_x[i]);
          scales[i] = int'(grain.cb_scale[i]);
        end
      end else begin
        points = int'(grain.num_cr);
        for (int i = 0; i < 10; i++) begin
          xs[i] = int'(grain.cr_x[i]);
          scales[i] = int'(grain.cr_scale[i]);
        end
      end
      for (int i = 0; i < 256; i++) lut[i] = 0;
      if (points == 0) return;
      for (int i = 0; i < xs[0]; i++) lut[i] = scales[0];
      for (int i = 0; i < points - 1; i++) begin
        delta_y = scales[i + 1] - scales[i];
        delta_x = xs[i + 1] - xs[i];
        delta = delta_y * ((65536 + (delta_x >> 1)) / delta_x);
        for (int x = 0; x < delta_x; x++) lut[xs[i] + x] = scales[i] + ((x * delta + 32768) >>> 16);
      end
      for (int i = xs[points - 1]; i < 256; i++) lut[i] = scales[points - 1];
    endfunction

    function int scale_lookup(int plane, int index);
      int shift;
      int x;
      int remainder;
      int start;
      int finish;
      shift = bitdepth - 8;
      x = index >> shift;
      remainder = index - (x << shift);
      start = (plane == 0) ? lut_y[x] : (plane == 1) ? lut_cb[x] : lut_cr[x];
      if (bitdepth == 8 || x == 255) return start;
      finish = (plane == 0) ? lut_y[x + 1] : (plane == 1) ? lut_cb[x + 1] : lut_cr[x + 1];
      return start + round2((finish - start) * remainder, shift);
    endfunction

    // Film grain synthesis as in the AV1 Bitstream and Decoding Process
    // Specification, section 7.18.3, with the templates given
    function void synthesize();
      int grain_min;
      int grain_max;
      int stripes;
      int block_cols;
      int luma_stripe_width;
      int chroma_stripe_width;
      int luma_stripe[];
      int cb_stripe[];
      int cr_stripe[];
      int luma_noise[];
      int cb_noise[];
      int cr_noise[];
      int random;
      int offset_x;
      int offset_y;
      int g;
      int old;
      int stripe;
      int i;
      int min_value;
      int max_luma;
      int max_chroma;
      int shift;
      int luma_x;
      int luma_next_x;
      int average;
      int original;
      int merged;
      int combined;
      int noise;

      luma_out = new[width * height];
      cb_out = new[chroma_width * chroma_height];
      cr_out = new[chroma_width * chroma_height];
      for (int y = 0; y < height; y++)
        for (int x = 0; x < width; x++) luma_out[y * width + x] = luma_at(x, y);
      for (int y = 0; y < chroma_height; y++)
        for (int x = 0; x < chroma_width; x++) begin
          cb_out[y * chroma_width + x] = cb_at(x, y);
          cr_out[y * chroma_width + x] = cr_at(x, y);
        end
      if (!grain.apply_grain) return;

      grain_min = -(128 << (bitdepth - 8));
      grain_max = (256 << (bitdepth - 8)) - 1 - (128 << (bitdepth - 8));

      // build noise stripes with horizontal overlap
      stripes = ((height + 1) / 2 + 15) / 16;
      block_cols = ((width + 1) / 2 + 15) / 16;
      luma_stripe_width = block_cols * 32 + 2;
      chroma_stripe_width = block_cols * 16 + 1;
      luma_stripe = new[stripes * 34 * luma_stripe_width];
      cb_stripe = new[stripes * 17 * chroma_stripe_width];
      cr_stripe = new[stripes * 17 * chroma_stripe_width];
      for (int s = 0; s < stripes; s++) begin
        for (int c = 0; c < block_cols; c++) begin
          random = block_random(c, s);
          offset_x = random >> 4;
          offset_y = random & 15;
          for (int r = 0; r < luma_block; r++)
            for (int j = 0; j < luma_block; j++) begin
              g = luma_template[offset_y * 2 + r][offset_x * 2 + j];
              if (j < 2 && grain.overlap && c > 0) begin
                old = luma_stripe[(s * 34 + r) * luma_stripe_width + c * 32 + j];
                g = (j == 0) ? old * 27 + g * 17 : old * 17 + g * 27;
                g = clip3(grain_min, grain_max, round2(g, 5));
              end
              luma_stripe[(s * 34 + r) * luma_stripe_width + c * 32 + j] = g;
            end
          for (int r = 0; r < chroma_block; r++)
            for (int j = 0; j < chroma_block; j++) begin
              g = cb_template[offset_y + r][offset_x + j];
              if (j == 0 && grain.overlap && c > 0) begin
                old = cb_stripe[(s * 17 + r) * chroma_stripe_width + c * 16 + j];
                g = clip3(grain_min, grain_max, round2(old * 23 + g * 22, 5));
              end
              cb_stripe[(s * 17 + r) * chroma_stripe_width + c * 16 + j] = g;
              g = cr_template[offset_y + r][offset_x + j];
              if (j == 0 && grain.overlap && c > 0) begin
                old = cr_stripe[(s * 17 + r) * chroma_stripe_width + c * 16 + j];
                g = clip3(grain_min, grain_max, round2(old * 23 + g * 22, 5));
              end
              cr_stripe[(s * 17 + r) * chroma_stripe_width + c * 16 + j] = g;
            end
        end
      end

      // build noise images with vertical overlap
      luma_noise = new[width * height];
      cb_noise = new[chroma_width * chroma_height];
      cr_noise = new[chroma_width * chroma_height];
      for (int y = 0; y < height; y++) begin
        stripe = y >> 5;
        i = y - (stripe << 5);
        for (int x = 0; x < width; x++) begin
          g = luma_stripe[(stripe * 34 + i) * luma_stripe_width + x];
          if (i < 2 && stripe > 0 && grain.overlap) begin
            old = luma_stripe[((stripe - 1) * 34 + i + 32) * luma_stripe_width + x];
            g = (i == 0) ? old * 27 + g * 17 : old * 17 + g * 27;
            g = clip3(grain_min, grain_max, round2(g, 5));
          end
          luma_noise[y * width + x] = g;
        end
      end
      for (int y = 0; y < chroma_height; y++) begin
        stripe = y >> 4;
        i = y - (stripe << 4);
        for (int x = 0; x < chroma_width; x++) begin
          g = cb_stripe[(stripe * 17 + i) * chroma_stripe_width + x];
          if (i < 1 && stripe > 0 && grain.overlap) begin
            old = cb_stripe[((stripe - 1) * 17 + i + 16) * chroma_stripe_width + x];
            g = clip3(grain_min, grain_max, round2(old * 23 + g * 22, 5));
          end
          cb_noise[y * chroma_width + x] = g;
          g = cr_stripe[(stripe * 17 + i) * chroma_stripe_width + x];
          if (i < 1 && stripe > 0 && grain.overlap) begin
            old = cr_stripe[((stripe - 1) * 17 + i + 16) * chroma_stripe_width + x];
            g = clip3(grain_min, grain_max, round2(old * 23 + g * 22, 5));
          end
          cr_noise[y * chroma_width + x] = g;
        end
      end

      // blend noise into the samples
      scaling_lut(0, lut_y);
      scaling_lut(1, lut_cb);
      scaling_lut(2, lut_cr);
      if (grain.clip_restricted) begin
        min_value = 16 << (bitdepth - 8);
        max_luma = 235 << (bitdepth - 8);
        max_chroma = grain.mc_identity ? max_luma : 240 << (bitdepth - 8);
      end else begin
        min_value = 0;
        max_luma = (256 << (bitdepth - 8)) - 1;
        max_chroma = max_luma;
      end
      shift = int'(grain.scaling_shift);

      // merge chroma with the co-located luma average before luma changes
      for (int y = 0; y < chroma_height; y++)
        for (int x = 0; x < chroma_width; x++) begin
          luma_x = x << 1;
          luma_next_x = (luma_x + 1 < width - 1) ? luma_x + 1 : width - 1;
          average = round2(luma_at(luma_x, y << 1) + luma_at(luma_next_x, y << 1), 1);
          if (grain.num_cb > 0 || grain.chroma_from_luma) begin
            original = cb_at(x, y);
            if (grain.chroma_from_luma) begin
              merged = average;
            end else begin
              combined = average * (int'(grain.cb_luma_mult) - 128) + original * (int'(grain.cb_mult) - 128);
              merged = clip3(0, (1 << bitdepth) - 1, (combined >>> 6) + ((int'(grain.cb_offset) - 256) << (bitdepth - 8)));
            end
            noise = round2(scale_lookup(1, merged) * cb_noise[y * chroma_width + x], shift);
            cb_out[y * chroma_width + x] = clip3(min_value, max_chroma, original + noise);
          end
          if (grain.num_cr > 0 || grain.chroma_from_luma) begin
            original = cr_at(x, y);
            if (grain.chroma_from_luma) begin
              merged = average;
            end else begin
              combined = average * (int'(grain.cr_luma_mult) - 128) + original * (int'(grain.cr_mult) - 128);
              merged = clip3(0, (1 << bitdepth) - 1, (combined >>> 6) + ((int'(grain.cr_offset) - 256) << (bitdepth - 8)));
            end
            noise = round2(scale_lookup(2, merged) * cr_noise[y * chroma_width + x], shift);
            cr_out[y * chroma_width + x] = clip3(min_value, max_chroma, original + noise);
          end
        end

      if (grain.num_y > 0)
        for (int y = 0; y < height; y++)
          for (int x = 0; x < width; x++) begin
            original = luma_at(x, y);
            noise = round2(scale_lookup(0, original) * luma_noise[y * width + x], shift);
            luma_out[y * width + x] = clip3(min_value, max_luma, original + noise);
          end
    endfunction

    // Value as the output format stores it. Content of the other depth is
    // aligned to the most significant bit.
    function int stored_value(int value);
      if (geom.out_format == FORMAT_8BIT) return (bitdepth == 10) ? value >> 2 : value;
      return (bitdepth == 8) ? value << 2 : value;
    endfunction

    // place one sample of a row into a plane image
    function void put_sample(ref byte unsigned bytes[], ref byte unsigned care[], ref bit allow[],
                             input int row_start, input int index, input int value, input bit defined);
      int stored;
      int bit_position;
      int byte_index;
      stored = stored_value(value);
      case (geom.out_format)
        FORMAT_8BIT: begin
          bytes[row_start + index] = 8'(stored);
          care[row_start + index] = defined ? 8'hff : 8'h00;
          allow[row_start + index] = 1'b1;
        end
        FORMAT_P010: begin
          bytes[row_start + 2 * index] = 8'(stored << 6);
          bytes[row_start + 2 * index + 1] = 8'(stored >> 2);
          care[row_start + 2 * index] = defined ? 8'hff : 8'h00;
          care[row_start + 2 * index + 1] = defined ? 8'hff : 8'h00;
          allow[row_start + 2 * index] = 1'b1;
          allow[row_start + 2 * index + 1] = 1'b1;
        end
        default: begin
          for (int b = 0; b < 10; b++) begin
            bit_position = 10 * index + b;
            byte_index = row_start + bit_position / 8;
            bytes[byte_index][bit_position % 8] = stored[b];
            care[byte_index][bit_position % 8] = defined;
            allow[byte_index] = 1'b1;
          end
        end
      endcase
    endfunction

    function int row_bytes(int samples);
      case (geom.out_format)
        FORMAT_8BIT: return samples;
        FORMAT_P010: return 2 * samples;
        default: return (10 * samples + 7) / 8;
      endcase
    endfunction

    // A packed row that ends inside a byte fills the rest of it with zeros
    function void pad_row(ref byte unsigned care[], input int row_start, input int samples);
      int used;
      used = 10 * samples;
      if (geom.out_format != FORMAT_PACKED10 || used % 8 == 0) return;
      for (int b = used % 8; b < 8; b++) care[row_start + used / 8][b] = 1'b1;
    endfunction

    // Crop and pack both planes. Samples beyond the frame edge that the
    // window covers may hold anything, so they are allowed but not checked.
    function void pack();
      int crop_left;
      int crop_top;
      int out_width;
      int out_height;
      int stride_y;
      int stride_c;
      int source_x;
      int source_y;
      int value;
      bit defined;
      crop_left = int'(geom.crop_left);
      crop_top = int'(geom.crop_top);
      out_width = int'(geom.out_width);
      out_height = int'(geom.out_height);
      stride_y = int'(geom.stride_y);
      stride_c = int'(geom.stride_c);
      y_plane_size = (out_height - 1) * stride_y + row_bytes(out_width);
      c_plane_size = (out_height / 2 - 1) * stride_c + row_bytes(out_width);
      y_bytes = new[y_plane_size];
      y_care = new[y_plane_size];
      y_allow = new[y_plane_size];
      c_bytes = new[c_plane_size];
      c_care = new[c_plane_size];
      c_allow = new[c_plane_size];
      foreach (y_bytes[k]) begin
        y_bytes[k] = 0;
        y_care[k] = 0;
        y_allow[k] = 0;
      end
      foreach (c_bytes[k]) begin
        c_bytes[k] = 0;
        c_care[k] = 0;
        c_allow[k] = 0;
      end
      for (int r = 0; r < out_height; r++) begin
        source_y = crop_top + r;
        for (int c = 0; c < out_width; c++) begin
          source_x = crop_left + c;
          defined = source_x < width && source_y < height;
          value = defined ? luma_out[source_y * width + source_x] : 0;
          put_sample(y_bytes, y_care, y_allow, r * stride_y, c, value, defined);
        end
        pad_row(y_care, r * stride_y, out_width);
      end
      for (int r = 0; r < out_height / 2; r++) begin
        source_y = crop_top / 2 + r;
        for (int c = 0; c < out_width; c++) begin
          source_x = crop_left / 2 + c / 2;
          defined = source_x < chroma_width && source_y < chroma_height;
          if (!defined) value = 0;
          else if (c % 2 == 0) value = cb_out[source_y * chroma_width + source_x];
          else value = cr_out[source_y * chroma_width + source_x];
          put_sample(c_bytes, c_care, c_allow, r * stride_c, c, value, defined);
        end
        pad_row(c_care, r * stride_c, out_width);
      end
    endfunction

  endclass

endpackage

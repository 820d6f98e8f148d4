// Output packer

module owr_packer
  import owr_pkg::*;
#(
  parameter int DEPTH = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  owr_frame_t             frame,

  input  logic                   in_valid,
  input  logic [LANES-1:0]       in_lane_valid,
  input  logic [LANES-1:0][9:0]  in_sample,
  input  logic [META_W-1:0]      in_meta,
  output logic                   credit_return,

  output logic                   aw_push,
  output logic [39:4]            aw_addr,
  output logic [4:0]             aw_beats,
  input  logic                   aw_room,

  output logic                   w_push,
  output logic [127:0]           w_data,
  output logic [15:0]            w_strb,
  output logic                   w_last,
  input  logic                   w_room,

  output logic                   idle
);

  localparam int PTR_W = $clog2(DEPTH);
  localparam int DATA_W = 16 * LANES;

  // place row metadata fields, as the raster reader writes them
  localparam int META_X = 0;
  localparam int META_Y = 14;
  localparam int META_CHROMA = 28;
  localparam int META_ROW_START = 29;
  localparam int META_ROW_END = 30;

  logic advance;

  // buffer groups, one for each credit of the reader
  logic [LANES-1:0]      buffer_lane_valid [DEPTH];
  logic [LANES-1:0][9:0] buffer_sample [DEPTH];
  logic [META_W-1:0]     buffer_meta [DEPTH];
  logic [PTR_W-1:0]      write_ptr;
  logic [PTR_W-1:0]      read_ptr;
  logic [PTR_W:0]        buffered;
  logic                  pop;

  assign pop = advance && (buffered != '0);

  always_ff @(posedge clk) begin
    if (in_valid) begin
      buffer_lane_valid[write_ptr] <= in_lane_valid;
      buffer_sample[write_ptr] <= in_sample;
      buffer_meta[write_ptr] <= in_meta;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      buffered <= '0;
      credit_return <= 1'b0;
    end else begin
      write_ptr <= write_ptr + PTR_W'(in_valid);
      read_ptr <= read_ptr + PTR_W'(pop);
      buffered <= buffered + (PTR_W+1)'(in_valid) - (PTR_W+1)'(pop);
      credit_return <= pop;
    end
  end

  // take a group from the buffer
  logic                  valid_1;
  logic [LANES-1:0]      lane_valid_1;
  logic [LANES-1:0][9:0] sample_1;
  logic [13:0]           x_1;
  logic [13:0]           y_1;
  logic                  chroma_1;
  logic                  row_start_1;
  logic                  row_end_1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else if (advance) begin
      valid_1 <= buffered != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      lane_valid_1 <= buffer_lane_valid[read_ptr];
      sample_1 <= buffer_sample[read_ptr];
      x_1 <= buffer_meta[read_ptr][META_X +: 14];
      y_1 <= buffer_meta[read_ptr][META_Y +: 14];
      chroma_1 <= buffer_meta[read_ptr][META_CHROMA];
      row_start_1 <= buffer_meta[read_ptr][META_ROW_START];
      row_end_1 <= buffer_meta[read_ptr][META_ROW_END];
    end
  end

  // crop to the window
  logic [13:0]           window_top;
  logic [13:0]           window_rows;
  logic [14:0]           window_right;
  logic [14:0]           row_offset;
  logic                  row_inside;
  logic [LANES-1:0]      lane_inside;
  logic [14:0]           segment_start;
  logic [14:0]           segment_end;
  logic                  segment_1;
  logic [LANES-1:0][15:0] formatted_1;

  assign window_top = chroma_1 ? {1'b0, frame.crop_top[13:1]} : frame.crop_top;
  assign window_rows = chroma_1 ? {1'b0, frame.out_height[13:1]} : frame.out_height;
  assign window_right = {1'b0, frame.crop_left} + {1'b0, frame.out_width};
  assign row_offset = {1'b0, y_1} - {1'b0, window_top};
  assign row_inside = !row_offset[14] && (row_offset[13:0] < window_rows);

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_inside[i] = lane_valid_1[i] && row_inside && (({1'b0, x_1} + 15'(i)) >= {1'b0, frame.crop_left}) && (({1'b0, x_1} + 15'(i)) < window_right);
    end
  end

  always_comb begin
    segment_start = {1'b0, x_1};
    if (x_1 < frame.crop_left) begin
      segment_start = {1'b0, frame.crop_left};
    end
    segment_end = {1'b0, x_1} + 15'd64;
    if (window_right < segment_end) begin
      segment_end = window_right;
    end
  end

  assign segment_1 = row_start_1 && row_inside && (segment_start < segment_end);

  // format each sample in a 16-bit field
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      case (frame.out_format)
        FORMAT_P010: formatted_1[i] = frame.bitdepth10 ? {sample_1[i], 6'd0} : {sample_1[i][7:0], 8'd0};
        FORMAT_PACKED10: formatted_1[i] = frame.bitdepth10 ? {6'd0, sample_1[i]} : {6'd0, sample_1[i][7:0], 2'd0};
        default: formatted_1[i] = frame.bitdepth10 ? {8'd0, sample_1[i][9:2]} : {8'd0, sample_1[i][7:0]};
      endcase
      if (!lane_inside[i]) begin
        formatted_1[i] = 16'd0;
      end
    end
  end

  // register crop results
  logic                   valid_2;
  logic [LANES-1:0]       lane_inside_2;
  logic [LANES-1:0][15:0] formatted_2;
  logic [13:0]            row_offset_2;
  logic                   chroma_2;
  logic                   segment_2;
  logic [13:0]            segment_start_2;
  logic [13:0]            segment_end_2;
  logic                   row_end_2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
    end else if (advance) begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      lane_inside_2 <= lane_inside;
      formatted_2 <= formatted_1;
      row_offset_2 <= row_offset[13:0];
      chroma_2 <= chroma_1;
      segment_2 <= valid_1 && segment_1;
      segment_start_2 <= 14'(segment_start - {1'b0, frame.crop_left});
      segment_end_2 <= 14'(segment_end - {1'b0, frame.crop_left});
      row_end_2 <= valid_1 && row_end_1;
    end
  end

  // multiply the row offset by the stride in two halves
  logic [19:0] stride;
  logic [26:0] product_low;
  logic [26:0] product_high;

  assign stride = chroma_2 ? frame.stride_c : frame.stride_y;
  assign product_low = stride * row_offset_2[6:0];
  assign product_high = stride * row_offset_2[13:7];

  // squeeze out lanes left of the window
  logic [2:0]        first_lane;
  logic [2:0]        lanes_inside;
  logic [DATA_W-1:0] bytes_8;
  logic [DATA_W-1:0] words_16;
  logic [DATA_W-1:0] packed_10;
  logic [DATA_W-1:0] squeezed;
  logic [6:0]        group_bits;

  always_comb begin
    first_lane = 3'd0;
    lanes_inside = 3'd0;
    for (int i = LANES - 1; i >= 0; i--) begin
      if (lane_inside_2[i]) begin
        first_lane = 3'(i);
      end
    end
    for (int i = 0; i < LANES; i++) begin
      lanes_inside = lanes_inside + 3'(lane_inside_2[i]);
    end
  end

  always_comb begin
    bytes_8 = '0;
    words_16 = '0;
    packed_10 = '0;
    for (int i = 0; i < LANES; i++) begin
      bytes_8[8*i +: 8] = formatted_2[i][7:0];
      words_16[16*i +: 16] = formatted_2[i];
      packed_10[10*i +: 10] = formatted_2[i][9:0];
    end
    case (frame.out_format)
      FORMAT_P010: begin
        squeezed = words_16 >> (16 * first_lane);
        group_bits = {lanes_inside, 4'd0};
      end
      FORMAT_PACKED10: begin
        squeezed = packed_10 >> (10 * first_lane);
        group_bits = {1'b0, lanes_inside, 3'd0} + {3'd0, lanes_inside, 1'b0};
      end
      default: begin
        squeezed = bytes_8 >> (8 * first_lane);
        group_bits = {1'b0, lanes_inside, 3'd0};
      end
    endcase
  end

  // find the segment's bytes within the row
  logic [15:0] segment_first_byte;
  logic [15:0] segment_end_byte;
  logic [15:0] start_bytes_10;
  logic [15:0] end_bytes_10;

  // four 10-bit samples take five bytes, and a half-filled last byte counts whole
  assign start_bytes_10 = 16'(({3'd0, segment_start_2} * 17'd5) >> 2);
  assign end_bytes_10 = 16'(({3'd0, segment_end_2} * 17'd5 + 17'd3) >> 2);

  always_comb begin
    case (frame.out_format)
      FORMAT_P010: begin
        segment_first_byte = {1'b0, segment_start_2, 1'b0};
        segment_end_byte = {1'b0, segment_end_2, 1'b0};
      end
      FORMAT_PACKED10: begin
        segment_first_byte = start_bytes_10;
        segment_end_byte = end_bytes_10;
      end
      default: begin
        segment_first_byte = {2'd0, segment_start_2};
        segment_end_byte = {2'd0, segment_end_2};
      end
    endcase
  end

  // register products and packed data
  logic              valid_3;
  logic [26:0]       product_low_3;
  logic [26:0]       product_high_3;
  logic              chroma_3;
  logic [DATA_W-1:0] data_3;
  logic [6:0]        bits_3;
  logic              segment_3;
  logic [15:0]       first_byte_3;
  logic [15:0]       end_byte_3;
  logic              row_end_3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_3 <= 1'b0;
    end else if (advance) begin
      valid_3 <= valid_2;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      product_low_3 <= product_low;
      product_high_3 <= product_high;
      chroma_3 <= chroma_2;
      data_3 <= squeezed;
      bits_3 <= group_bits;
      segment_3 <= segment_2;
      first_byte_3 <= segment_first_byte;
      end_byte_3 <= segment_end_byte;
      row_end_3 <= row_end_2;
    end
  end

  // add the row address
  logic              valid_4;
  logic [39:0]       row_addr_4;
  logic [DATA_W-1:0] data_4;
  logic [6:0]        bits_4;
  logic              segment_4;
  logic [15:0]       first_byte_4;
  logic [15:0]       end_byte_4;
  logic              row_end_4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_4 <= 1'b0;
    end else if (advance) begin
      valid_4 <= valid_3;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      row_addr_4 <= (chroma_3 ? frame.base_c : frame.base_y) + {13'd0, product_low_3} + {6'd0, product_high_3, 7'd0};
      data_4 <= data_3;
      bits_4 <= bits_3;
      segment_4 <= segment_3;
      first_byte_4 <= first_byte_3;
      end_byte_4 <= end_byte_3;
      row_end_4 <= row_end_3;
    end
  end

  // find segment address and length
  logic [39:0] segment_addr;
  logic [4:0]  last_beat;

  assign segment_addr = row_addr_4 + {24'd0, first_byte_4};
  assign last_beat = 5'(({1'b0, row_addr_4[15:0]} + {1'b0, end_byte_4} - 17'd1) >> 4);

  logic              valid_5;
  logic [39:0]       addr_5;
  logic [4:0]        beats_5;
  logic [DATA_W-1:0] data_5;
  logic [6:0]        bits_5;
  logic              segment_5;
  logic              row_end_5;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_5 <= 1'b0;
    end else if (advance) begin
      valid_5 <= valid_4;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      addr_5 <= segment_addr;
      beats_5 <= last_beat - segment_addr[8:4] + 5'd1;
      data_5 <= data_4;
      bits_5 <= bits_4;
      segment_5 <= segment_4;
      row_end_5 <= row_end_4;
    end
  end

  // assemble beats
  logic [127:0] beat_data;
  logic [15:0]  beat_strb;
  logic [6:0]   beat_offset;
  logic [7:0]   beat_index;
  logic [4:0]   beats_left;
  logic         flush_pending;
  logic         commit;

  logic [6:0]   offset;
  logic [7:0]   index;
  logic [4:0]   left;
  logic [127:0] base_data;
  logic [15:0]  base_strb;
  logic [255:0] shifted;
  logic [7:0]   end_bit;
  logic [4:0]   first_strobe;
  logic [4:0]   last_strobe;
  logic [31:0]  strobes;
  logic [127:0] low_data;
  logic [15:0]  low_strb;
  logic         crossed;
  logic         emit;
  logic         emit_last;

  assign commit = valid_5 && advance;
  assign offset = segment_5 ? {addr_5[3:0], 3'd0} : beat_offset;
  assign index = segment_5 ? addr_5[11:4] : beat_index;
  assign left = segment_5 ? beats_5 : beats_left;
  assign base_data = segment_5 ? '0 : beat_data;
  assign base_strb = segment_5 ? '0 : beat_strb;
  assign shifted = {{(256 - DATA_W){1'b0}}, data_5} << offset;
  assign end_bit = {1'b0, offset} + {1'b0, bits_5};
  assign first_strobe = {1'b0, offset[6:3]};
  assign last_strobe = 5'((end_bit - 8'd1) >> 3);

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      strobes[b] = (bits_5 != 7'd0) && (5'(b) >= first_strobe) && (5'(b) <= last_strobe);
    end
  end

  assign low_data = base_data | shifted[127:0];
  assign low_strb = base_strb | strobes[15:0];
  assign crossed = end_bit[7];
  assign emit = crossed || (row_end_5 && (low_strb != 16'd0));
  assign emit_last = (left == 5'd1) || (index == 8'hff);

  // stall on a full W buffer or AW queue, or while a second beat flushes
  assign advance = !flush_pending && !(valid_5 && (!w_room || (segment_5 && !aw_room)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_strb <= '0;
      beat_offset <= '0;
      flush_pending <= 1'b0;
    end else if (flush_pending) begin
      if (w_room) begin
        beat_strb <= '0;
        flush_pending <= 1'b0;
      end
    end else if (commit) begin
      if (crossed) begin
        beat_strb <= strobes[31:16];
        flush_pending <= row_end_5 && (strobes[31:16] != 16'd0);
      end else if (emit) begin
        beat_strb <= '0;
      end else begin
        beat_strb <= low_strb;
      end
      beat_offset <= end_bit[6:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!flush_pending && commit) begin
      if (crossed) begin
        beat_data <= shifted[255:128];
      end else begin
        beat_data <= low_data;
      end
      if (emit) begin
        beat_index <= index + 8'd1;
        beats_left <= left - 5'd1;
      end else begin
        beat_index <= index;
        beats_left <= left;
      end
    end
  end

  // hand beats and segments to the AXI manager
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_push <= 1'b0;
      aw_push <= 1'b0;
    end else begin
      w_push <= (flush_pending && w_room) || (commit && emit);
      aw_push <= commit && segment_5;
    end
  end

  always_ff @(posedge clk) begin
    if (flush_pending) begin
      w_data <= beat_data;
      w_strb <= beat_strb;
      w_last <= 1'b1;
    end else if (commit && emit) begin
      w_data <= low_data;
      w_strb <= low_strb;
      w_last <= emit_last;
    end
  end

  always_ff @(posedge clk) begin
    if (commit && segment_5) begin
      aw_addr <= addr_5[39:4];
      aw_beats <= beats_5;
    end
  end

  assign idle = (buffered == '0) && !w_push && !aw_push && !valid_1 && !valid_2 && !valid_3 && !valid_4 && !valid_5 && !flush_pending && (beat_strb == 16'd0);

  logic unused_frame;

  assign unused_frame = ^{frame.width, frame.height, frame.out_height[0], frame.crop_top[0]};

endmodule

// Raster reader

module owr_raster_rd
  import owr_pkg::*;
#(
  parameter int CREDITS = 16
) (
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic [13:0]                 frame_width,

  input  logic [1:0]                  slot_full,
  input  logic [1:0][7:0]             slot_sb_x,
  input  logic [1:0][7:0]             slot_sb_y,
  output logic                        slot_release,
  output logic                        slot_release_slot,

  input  logic [1:0]                  ofs_valid,
  input  logic [1:0][1:0][1:0][7:0]   ofs_cur,
  input  logic [1:0][1:0][7:0]        ofs_left,
  input  logic [1:0][1:0][7:0]        ofs_above,
  input  logic [1:0][7:0]             ofs_aboveleft,
  output logic [1:0]                  ofs_take,

  output logic                        rd_a_en,
  output logic [2:0]                  rd_a_bank,
  output logic [7:0]                  rd_a_addr,
  input  logic [127:0]                rd_a_data,
  output logic                        rd_b_en,
  output logic [2:0]                  rd_b_bank,
  output logic [7:0]                  rd_b_addr,
  input  logic [127:0]                rd_b_data,

  output logic                        g_valid,
  input  logic                        g_ready,
  output logic [LANES-1:0]            g_lane_valid,
  output logic                        g_chroma,
  output logic [5:0]                  g_row,
  output logic [6:0]                  g_col,
  output logic                        g_sb_first,
  output logic [LANES-1:0][9:0]       g_sample,
  output logic [LANES-1:0][9:0]       g_luma_avg,
  output logic [META_W-1:0]           g_meta,
  output logic [7:0]                  g_sb_x,
  output logic [7:0]                  g_sb_y,
  output logic [1:0][1:0][7:0]        g_ofs_cur,
  output logic [1:0][7:0]             g_ofs_left,
  output logic [1:0][7:0]             g_ofs_above,
  output logic [7:0]                  g_ofs_aboveleft,

  input  logic                        credit_return,

  output logic                        sb_done,
  output logic                        idle
);

  localparam int UNITS = 6;
  localparam int CREDIT_W = $clog2(CREDITS + 1);

  // place row metadata fields, as the packer reads them
  localparam int META_X = 0;
  localparam int META_Y = 14;
  localparam int META_CHROMA = 28;
  localparam int META_ROW_START = 29;
  localparam int META_ROW_END = 30;

  typedef enum logic [1:0] {
    READ_IDLE,
    READ_LUMA,
    READ_CHROMA
  } read_state_t;

  typedef enum logic [1:0] {
    WORD_NONE,
    WORD_LUMA,
    WORD_CB,
    WORD_CR
  } word_kind_t;

  // take a full slot
  read_state_t                 state;
  logic                        slot;
  logic [5:0]                  row;
  logic [2:0]                  step;
  logic [2:0]                  reserved;
  logic                        fetch;
  logic                        take;
  logic                        read_last;
  logic [7:0]                  sb_x;
  logic [7:0]                  sb_y;
  logic [1:0][1:0][7:0]        sb_ofs_cur;
  logic [1:0][7:0]             sb_ofs_left;
  logic [1:0][7:0]             sb_ofs_above;
  logic [7:0]                  sb_ofs_aboveleft;
  logic [6:0]                  sb_columns;
  logic signed [14:0]          columns_left;

  assign take = (state == READ_IDLE) && slot_full[slot] && ofs_valid[slot];
  assign fetch = (state != READ_IDLE) && (reserved < 3'(UNITS));
  assign read_last = fetch && (state == READ_CHROMA) && (row[4:0] == 5'd31) && (step == 3'd7);
  assign columns_left = $signed({1'b0, frame_width}) - $signed({1'b0, slot_sb_x[slot], 6'd0});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= READ_IDLE;
      slot <= 1'b0;
      row <= 6'd0;
      step <= 3'd0;
    end else if (take) begin
      state <= READ_LUMA;
      row <= 6'd0;
      step <= 3'd0;
    end else if (fetch) begin
      step <= step + 3'd1;
      if (step == 3'd7) begin
        row <= row + 6'd1;
        if ((state == READ_LUMA) && (row == 6'd63)) begin
          state <= READ_CHROMA;
          row <= 6'd0;
        end
        if (read_last) begin
          state <= READ_IDLE;
          slot <= !slot;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      sb_x <= slot_sb_x[slot];
      sb_y <= slot_sb_y[slot];
      sb_ofs_cur <= ofs_cur[slot];
      sb_ofs_left <= ofs_left[slot];
      sb_ofs_above <= ofs_above[slot];
      sb_ofs_aboveleft <= ofs_aboveleft[slot];
      if (columns_left < 15'sd0) begin
        sb_columns <= 7'd0;
      end else if (columns_left > 15'sd64) begin
        sb_columns <= 7'd64;
      end else begin
        sb_columns <= columns_left[6:0];
      end
    end
  end

  // release the slot with its last read, since the stager's first write to it reaches the macro five cycles later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ofs_take <= 2'b00;
      slot_release <= 1'b0;
    end else begin
      ofs_take <= {take && slot, take && !slot};
      slot_release <= read_last;
    end
  end

  always_ff @(posedge clk) begin
    if (read_last) begin
      slot_release_slot <= slot;
    end
  end

  // request words from the stripe buffer
  logic [2:0]  luma_bank;
  logic [2:0]  chroma_bank;
  logic [3:0]  clamp;
  logic        b_next_en;
  logic [2:0]  b_next_bank;
  logic [7:0]  b_next_addr;

  assign luma_bank = slot ? 3'd3 : 3'd0;
  assign chroma_bank = slot ? 3'd5 : 3'd2;

  // clamp the second luma sample of each pair at column w-1
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      clamp[i] = {1'b0, step, 2'(i), 1'b1} >= sb_columns;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_a_en <= 1'b0;
      b_next_en <= 1'b0;
      rd_b_en <= 1'b0;
    end else begin
      rd_a_en <= fetch;
      b_next_en <= fetch && (state == READ_CHROMA);
      rd_b_en <= b_next_en;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      if (state == READ_LUMA) begin
        rd_a_bank <= luma_bank + {2'd0, row[5]};
        rd_a_addr <= {row[4:0], step};
      end else begin
        rd_a_bank <= chroma_bank;
        rd_a_addr <= {step[0], row[4:0], step[2:1]};
      end
    end
  end

  // send the luma of row 2j one cycle after its Cb or Cr word
  always_ff @(posedge clk) begin
    if (fetch && (state == READ_CHROMA)) begin
      b_next_bank <= luma_bank + {2'd0, row[4]};
      b_next_addr <= {row[3:0], 1'b0, step};
    end
  end

  always_ff @(posedge clk) begin
    if (b_next_en) begin
      rd_b_bank <= b_next_bank;
      rd_b_addr <= b_next_addr;
    end
  end

  // align word kinds with the read data
  word_kind_t kind_0;
  word_kind_t kind_1;
  word_kind_t kind_2;
  word_kind_t kind_3;
  logic [3:0] clamp_0;
  logic [3:0] clamp_1;
  logic [3:0] clamp_2;
  logic [3:0] clamp_3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kind_0 <= WORD_NONE;
      kind_1 <= WORD_NONE;
      kind_2 <= WORD_NONE;
      kind_3 <= WORD_NONE;
    end else begin
      if (!fetch) begin
        kind_0 <= WORD_NONE;
      end else if (state == READ_LUMA) begin
        kind_0 <= WORD_LUMA;
      end else if (step[0]) begin
        kind_0 <= WORD_CR;
      end else begin
        kind_0 <= WORD_CB;
      end
      kind_1 <= kind_0;
      kind_2 <= kind_1;
      kind_3 <= kind_2;
    end
  end

  always_ff @(posedge clk) begin
    clamp_0 <= clamp;
    clamp_1 <= clamp_0;
    clamp_2 <= clamp_1;
    clamp_3 <= clamp_2;
  end

  // assemble eight-sample units
  // A chroma unit takes half a Cb word and half a Cr word, so the even unit goes out when Cr arrives and the odd unit a cycle later.
  logic [7:0][9:0] a_samples;
  logic [7:0][9:0] b_samples;
  logic [7:0][9:0] cb_hold;
  logic [3:0][9:0] cr_hold;
  logic [3:0]      cb_clamp;
  logic [3:0]      cr_clamp;
  logic            odd_pending;
  logic            push;
  logic [7:0][9:0] push_samples;
  logic [3:0][9:0] push_avg;
  logic [3:0]      push_clamp;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      a_samples[k] = rd_a_data[16*k +: 10];
      b_samples[k] = rd_b_data[16*k +: 10];
    end
  end

  always_ff @(posedge clk) begin
    if (kind_3 == WORD_CB) begin
      cb_hold <= a_samples;
      cb_clamp <= clamp_3;
    end
    if (kind_3 == WORD_CR) begin
      cr_hold <= a_samples[7:4];
      cr_clamp <= clamp_3;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      odd_pending <= 1'b0;
    end else begin
      odd_pending <= kind_3 == WORD_CR;
    end
  end

  always_comb begin
    push = (kind_3 == WORD_LUMA) || (kind_3 == WORD_CR) || odd_pending;
    push_samples = a_samples;
    push_clamp = cb_clamp;
    if (odd_pending) begin
      push_clamp = cr_clamp;
    end
    for (int i = 0; i < 4; i++) begin
      if (kind_3 == WORD_CR) begin
        push_samples[2*i] = cb_hold[i];
        push_samples[2*i+1] = a_samples[i];
      end else if (odd_pending) begin
        push_samples[2*i] = cb_hold[4+i];
        push_samples[2*i+1] = cr_hold[i];
      end
      if (kind_3 == WORD_LUMA) begin
        push_avg[i] = 10'd0;
      end else if (push_clamp[i]) begin
        push_avg[i] = b_samples[2*i];
      end else begin
        push_avg[i] = 10'(({1'b0, b_samples[2*i]} + {1'b0, b_samples[2*i+1]} + 11'd1) >> 1);
      end
    end
  end

  // queue units
  logic [7:0][9:0] queue_samples [UNITS];
  logic [3:0][9:0] queue_avg [UNITS];
  logic [2:0]      write_ptr;
  logic [2:0]      read_ptr;
  logic [2:0]      next_ptr;
  logic [2:0]      queued;
  logic            pop;

  assign next_ptr = (read_ptr == 3'(UNITS - 1)) ? 3'd0 : read_ptr + 3'd1;

  always_ff @(posedge clk) begin
    if (push) begin
      queue_samples[write_ptr] <= push_samples;
      queue_avg[write_ptr] <= push_avg;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 3'd0;
      read_ptr <= 3'd0;
      queued <= 3'd0;
      reserved <= 3'd0;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == 3'(UNITS - 1)) ? 3'd0 : write_ptr + 3'd1;
      end
      if (pop) begin
        read_ptr <= next_ptr;
      end
      queued <= queued + 3'(push) - 3'(pop);
      reserved <= reserved + 3'(fetch) - 3'(pop);
    end
  end

  // select the next group
  logic [5:0]       position;
  logic [5:0]       out_row;
  logic             out_chroma;
  logic             out_first;
  logic [2:0]       offset;
  logic [6:0]       remaining;
  logic [3:0]       count;
  logic             needs_two;
  logic             send;
  logic             row_end;
  logic             sb_end;
  logic [CREDIT_W-1:0] credits;
  logic [15:0][9:0] window_samples;
  logic [7:0][9:0]  window_avg;

  assign offset = position[2:0];
  assign remaining = 7'd64 - {1'b0, position};
  assign count = (remaining < 7'(LANES)) ? remaining[3:0] : 4'(LANES);
  assign needs_two = ({1'b0, offset} + count) > 4'd8;
  assign send = (queued >= (needs_two ? 3'd2 : 3'd1)) && (credits != '0) && (!g_valid || g_ready);
  assign pop = send && (({1'b0, offset} + count) >= 4'd8);
  assign row_end = remaining == {3'd0, count};
  assign sb_end = row_end && out_chroma && (out_row[4:0] == 5'd31);
  // read the two oldest units without indexing past the queue
  always_comb begin
    window_samples = '0;
    window_avg = '0;
    for (int u = 0; u < UNITS; u++) begin
      if (read_ptr == 3'(u)) begin
        window_samples[7:0] = queue_samples[u];
        window_avg[3:0] = queue_avg[u];
      end
      if (next_ptr == 3'(u)) begin
        window_samples[15:8] = queue_samples[u];
        window_avg[7:4] = queue_avg[u];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= 6'd0;
      out_row <= 6'd0;
      out_chroma <= 1'b0;
      out_first <= 1'b1;
    end else if (send) begin
      position <= position + 6'(count);
      out_first <= sb_end;
      if (row_end) begin
        out_row <= out_row + 6'd1;
        if (!out_chroma && (out_row == 6'd63)) begin
          out_chroma <= 1'b1;
          out_row <= 6'd0;
        end
        if (sb_end) begin
          out_chroma <= 1'b0;
          out_row <= 6'd0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_W'(CREDITS);
    end else begin
      credits <= credits - CREDIT_W'(send) + CREDIT_W'(credit_return);
    end
  end

  // register the group
  logic [7:0] group_sb_x;
  logic [7:0] group_sb_y;

  assign group_sb_x = out_first ? sb_x : g_sb_x;
  assign group_sb_y = out_first ? sb_y : g_sb_y;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      g_valid <= 1'b0;
      sb_done <= 1'b0;
    end else begin
      if (send) begin
        g_valid <= 1'b1;
      end else if (g_ready) begin
        g_valid <= 1'b0;
      end
      sb_done <= send && sb_end;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      for (int i = 0; i < LANES; i++) begin
        g_lane_valid[i] <= 4'(i) < count;
        g_sample[i] <= window_samples[4'(offset) + 4'(i)];
        g_luma_avg[i] <= window_avg[3'((4'(offset) + 4'(i)) >> 1)];
      end
      g_chroma <= out_chroma;
      g_row <= out_row;
      g_col <= {1'b0, position};
      g_sb_first <= out_first;
      g_meta <= '0;
      g_meta[META_X +: 14] <= {group_sb_x, position};
      g_meta[META_Y +: 14] <= out_chroma ? {1'b0, group_sb_y, out_row[4:0]} : {group_sb_y, out_row};
      g_meta[META_CHROMA] <= out_chroma;
      g_meta[META_ROW_START] <= position == 6'd0;
      g_meta[META_ROW_END] <= row_end;
    end
  end

  // hold superblock values for the groups that follow
  always_ff @(posedge clk) begin
    if (send && out_first) begin
      g_sb_x <= sb_x;
      g_sb_y <= sb_y;
      g_ofs_cur <= sb_ofs_cur;
      g_ofs_left <= sb_ofs_left;
      g_ofs_above <= sb_ofs_above;
      g_ofs_aboveleft <= sb_ofs_aboveleft;
    end
  end

  assign idle = (state == READ_IDLE) && (reserved == 3'd0) && !g_valid;

endmodule

// Grain template reader

module owr_tmpl #(
  parameter int LANES = owr_pkg::LANES,
  parameter int META_W = owr_pkg::META_W
) (
  input  logic                         clk,
  input  logic                         clk_bank,
  input  logic                         rst_n,
  input  logic                         grain_apply,
  input  logic                         grain_overlap,

  input  logic                         tl_valid,
  output logic                         tl_ready,
  input  logic [1:0]                   tl_bank,
  input  logic [7:0]                   tl_addr,
  input  logic [119:0]                 tl_data,

  input  logic                         g_valid,
  output logic                         g_ready,
  input  logic [LANES-1:0]             g_lane_valid,
  input  logic                         g_chroma,
  input  logic [5:0]                   g_row,
  input  logic [6:0]                   g_col,
  input  logic                         g_sb_first,
  input  logic [LANES-1:0][9:0]        g_sample,
  input  logic [LANES-1:0][9:0]        g_luma_avg,
  input  logic [META_W-1:0]            g_meta,
  input  logic [7:0]                   g_sb_x,
  input  logic [7:0]                   g_sb_y,
  input  logic [1:0][1:0][7:0]         g_ofs_cur,
  input  logic [1:0][7:0]              g_ofs_left,
  input  logic [1:0][7:0]              g_ofs_above,
  input  logic [7:0]                   g_ofs_aboveleft,

  output logic                         o_valid,
  output logic [LANES-1:0]             o_lane_valid,
  output logic [META_W-1:0]            o_meta,
  output logic [LANES-1:0]             o_chroma,
  output logic [LANES-1:0]             o_cr,
  output logic [LANES-1:0][9:0]        o_sample,
  output logic [LANES-1:0][9:0]        o_luma_avg,
  output logic [LANES-1:0][9:0]        o_g_cur,
  output logic [LANES-1:0][9:0]        o_g_left,
  output logic [LANES-1:0][9:0]        o_g_above,
  output logic [LANES-1:0][9:0]        o_g_aboveleft,
  output logic [LANES-1:0][1:0]        o_hblend,
  output logic [LANES-1:0][1:0]        o_vblend,
  output logic                         idle,

  input  logic                         bist_sel,
  input  logic                         bist_ce,
  input  logic                         bist_we,
  input  logic [7:0]                   bist_addr,
  input  logic [127:0]                 bist_wdata,
  input  logic                         bist_check,
  input  logic [127:0]                 bist_expect,
  output logic [3:0]                   bist_fail
);

  localparam int GROUPS = (64 + LANES - 1) / LANES;

  // Key rows by chroma flag and row in the superblock
  typedef logic [6:0] row_key_t;

  // Take the superblock context from its first group
  logic [1:0][1:0][7:0] ctx_cur;
  logic [1:0][7:0]      ctx_left;
  logic [1:0][7:0]      ctx_above;
  logic [7:0]           ctx_aboveleft;
  logic                 ctx_has_left;
  logic                 ctx_has_above;
  logic                 first_taken;
  logic                 take_context;
  logic                 accept;

  assign take_context = g_valid && g_sb_first && !first_taken;
  assign accept = g_valid && g_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_taken <= 1'b0;
    end else if (accept) begin
      first_taken <= 1'b0;
    end else if (take_context) begin
      first_taken <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (take_context) begin
      ctx_cur <= g_ofs_cur;
      ctx_left <= g_ofs_left;
      ctx_above <= g_ofs_above;
      ctx_aboveleft <= g_ofs_aboveleft;
      ctx_has_left <= (g_sb_x != 8'd0);
      ctx_has_above <= (g_sb_y != 8'd0);
    end
  end

  // Find rows that blend with the block above
  function automatic logic row_needs_above(
    input row_key_t key,
    input logic     overlap,
    input logic     has_above
  );
    if (!key[6]) begin
      return overlap && (key[4:1] == 4'd0) && (key[5] || has_above);
    end else begin
      return overlap && (key[3:0] == 4'd0) && (key[4] || has_above);
    end
  endfunction

  function automatic row_key_t row_next(input row_key_t key);
    return (key == 7'd63) ? 7'h40 : key + 7'd1;
  endfunction

  // Hold the current row and the row above. The next row is written into the current buffer
  // behind the lanes, so each slot records which of two rows it holds.
  localparam int SLOTS = 68;

  logic [63:0][9:0]   cur_pos;
  logic [3:0][9:0]    cur_tail;
  logic [SLOTS-1:0]   slot_valid;
  logic [SLOTS-1:0]   slot_gen;
  row_key_t [1:0]     gen_key;
  logic [1:0]         gen_live;
  logic [63:0][9:0]   above_pos;
  logic [3:0][9:0]    above_tail;
  logic               above_ready;
  row_key_t           above_key;

  row_key_t   head_key;
  logic       head_live;
  logic       head_above;
  logic [1:0] head_gen_hit;
  logic       head_gen;
  logic       head_cur_ready;
  logic       head_above_hit;
  logic       tail_wanted;

  assign head_key = {g_chroma, g_row};
  assign head_live = g_valid && grain_apply && !take_context;
  assign head_above = row_needs_above(head_key, grain_overlap, ctx_has_above);
  assign head_gen_hit[0] = gen_live[0] && (gen_key[0] == head_key);
  assign head_gen_hit[1] = gen_live[1] && (gen_key[1] == head_key);
  assign head_gen = head_gen_hit[1];
  assign head_above_hit = !head_above || (above_ready && (above_key == head_key));
  assign tail_wanted = grain_overlap && ctx_has_left;

  // List the slots a group reads, tail slots of its seam columns included
  function automatic logic [SLOTS-1:0] group_slots(input int group, input logic left_tails);
    logic [SLOTS-1:0] slots;
    slots = '0;
    for (int l = 0; l < LANES; l++) begin
      if (group * LANES + l < 64) begin
        slots[group * LANES + l] = 1'b1;
      end
      if (group * LANES + l < 2) begin
        slots[64 + group * LANES + l] = left_tails;
      end
      if (group * LANES + l == 32 || group * LANES + l == 33) begin
        slots[66 + group * LANES + l - 32] = 1'b1;
      end
    end
    return slots;
  endfunction

  // Check every group against both generations, from registers only
  logic [GROUPS-1:0]    group_match;
  logic [1:0][GROUPS-1:0] group_ready;

  always_comb begin
    head_cur_ready = 1'b0;
    for (int q = 0; q < GROUPS; q++) begin
      group_match[q] = (g_col == 7'(q * LANES));
      for (int g = 0; g < 2; g++) begin
        group_ready[g][q] = ((slot_valid & ~(slot_gen ^ {SLOTS{1'(g)}})) | ~group_slots(q, tail_wanted)) == '1;
      end
      if (group_match[q] && group_ready[head_gen][q]) begin
        head_cur_ready = 1'b1;
      end
    end
  end

  assign g_ready = !grain_apply || (!take_context && (head_gen_hit != 2'b00) && head_cur_ready && head_above_hit);

  // Remember the last accepted group for prefetch while the reader pauses
  row_key_t   last_key;
  logic [6:0] last_end;
  logic       last_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
    end else if (accept) begin
      last_valid <= 1'b1;
    end else if (take_context) begin
      last_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      last_key <= head_key;
      last_end <= g_col + 7'(LANES);
    end
  end

  // Choose a fetch job, demand first
  typedef enum logic [1:0] {
    F_IDLE,
    F_ISSUE,
    F_DRAIN,
    F_FLUSH
  } fetch_state_t;

  fetch_state_t fetch_state;
  row_key_t     job_key;
  logic         job_cur;
  logic         job_above;
  logic         job_gen;

  row_key_t   base_key;
  logic       base_live;
  row_key_t   next_key;
  logic       next_exists;
  logic       base_above_kept;
  logic [1:0] base_gen_hit;
  logic [1:0] next_gen_hit;
  logic       next_above_hit;
  logic       demand;
  logic       prefetch;
  row_key_t   pick_key;
  logic       pick_cur;
  logic       pick_above;
  logic       pick_gen;

  assign base_key = head_live ? head_key : last_key;
  assign base_live = grain_apply && !take_context && (head_live || (!g_valid && last_valid));
  assign next_key = row_next(base_key);
  assign next_exists = (base_key != 7'h5F);
  assign base_above_kept = above_ready && (above_key == base_key) && row_needs_above(base_key, grain_overlap, ctx_has_above);
  assign base_gen_hit[0] = gen_live[0] && (gen_key[0] == base_key);
  assign base_gen_hit[1] = gen_live[1] && (gen_key[1] == base_key);
  assign next_gen_hit[0] = gen_live[0] && (gen_key[0] == next_key);
  assign next_gen_hit[1] = gen_live[1] && (gen_key[1] == next_key);
  assign next_above_hit = !row_needs_above(next_key, grain_overlap, ctx_has_above) || (above_ready && (above_key == next_key));
  assign demand = head_live && ((head_gen_hit == 2'b00) || !head_above_hit);
  assign prefetch = base_live && next_exists && (base_gen_hit != 2'b00)
                    && ((next_gen_hit == 2'b00) || (!next_above_hit && !base_above_kept));

  always_comb begin
    if (demand) begin
      pick_key = head_key;
      pick_cur = (head_gen_hit == 2'b00);
      pick_above = !head_above_hit;
      pick_gen = next_gen_hit[0];
    end else begin
      pick_key = next_key;
      pick_cur = (next_gen_hit == 2'b00);
      pick_above = !next_above_hit && !base_above_kept;
      pick_gen = !base_gen_hit[1];
    end
  end

  logic [1:0] port_done;
  logic       pipes_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_state <= F_IDLE;
      gen_live <= '0;
      above_ready <= 1'b0;
    end else begin
      case (fetch_state)
        F_IDLE: begin
          if (take_context) begin
            gen_live <= '0;
            above_ready <= 1'b0;
          end else if (demand || prefetch) begin
            job_key <= pick_key;
            job_cur <= pick_cur;
            job_above <= pick_above;
            job_gen <= pick_gen;
            if (pick_cur) begin
              gen_live[pick_gen] <= 1'b1;
              gen_key[pick_gen] <= pick_key;
            end
            if (pick_above) begin
              above_ready <= 1'b0;
              above_key <= pick_key;
            end
            fetch_state <= F_ISSUE;
          end
        end

        F_ISSUE: begin
          if (take_context) begin
            gen_live <= '0;
            above_ready <= 1'b0;
            fetch_state <= F_FLUSH;
          end else if (port_done == 2'b11) begin
            fetch_state <= F_DRAIN;
          end
        end

        // The last word lands at the end of this cycle
        F_DRAIN: begin
          if (take_context) begin
            gen_live <= '0;
            above_ready <= 1'b0;
          end else if (job_above) begin
            above_ready <= 1'b1;
          end
          fetch_state <= F_IDLE;
        end

        // Let words of an abandoned job land unused
        F_FLUSH: begin
          if (take_context) begin
            gen_live <= '0;
            above_ready <= 1'b0;
          end
          if (pipes_empty) begin
            fetch_state <= F_IDLE;
          end
        end

        default: fetch_state <= F_IDLE;
      endcase
    end
  end

  // Find how far the lanes have read in their current row
  row_key_t   consume_key;
  logic [6:0] consume_end;
  logic       consume_live;

  assign consume_key = head_live ? head_key : last_key;
  assign consume_end = head_live ? g_col : last_end;
  assign consume_live = head_live || last_valid;

  // Plan the job's segments. Port 0 reads the current blocks and port 1 the blocks above,
  // or the current Cr blocks in a chroma row without vertical blending.
  logic       job_luma;
  logic       job_stripe;
  logic [4:0] job_line;

  assign job_luma = !job_key[6];
  assign job_stripe = job_luma ? job_key[5] : job_key[4];
  assign job_line = job_luma ? job_key[4:0] : {1'b0, job_key[3:0]};

  typedef struct packed {
    logic       valid;
    logic [1:0] bank;
    logic [7:0] base;
    logic [2:0] first;
    logic [2:0] last;
    logic [2:0] origin;
    logic [3:0] rotate;
    logic [1:0] plane;
    logic [1:0] block;
    logic       to_above;
  } segment_t;

  function automatic logic [3:0] mod12(input logic [4:0] value);
    return 4'(value % 5'd12);
  endfunction

  function automatic logic [2:0] div12(input logic [5:0] value);
    return 3'(value / 6'd12);
  endfunction

  // Build one segment: plane 0 luma, 1 Cb, 2 Cr; block 0 left tail, 1 first block, 2 second block
  function automatic segment_t make_segment(
    input logic       valid,
    input logic [1:0] plane,
    input logic [1:0] block,
    input logic       above,
    input logic [7:0] offset,
    input logic [4:0] line
  );
    segment_t   segment;
    logic [4:0] start;
    logic [5:0] row;
    logic [5:0] first_col;
    logic [5:0] last_col;
    segment.valid = valid;
    segment.plane = plane;
    segment.block = block;
    segment.to_above = above;
    if (plane == 2'd0) begin
      start = {offset[7:4], 1'b0};
      row = {1'b0, offset[3:0], 1'b0} + {1'b0, line} + (above ? 6'd32 : 6'd0);
      first_col = (block == 2'd0) ? 6'd32 : 6'd0;
      last_col = (block == 2'd2) ? 6'd31 : 6'd33;
      segment.bank = {1'b0, row[5]};
      segment.base = {row[4:0], 2'b00} + {1'b0, row[4:0], 1'b0};
    end else begin
      start = {1'b0, offset[7:4]};
      row = {2'b00, offset[3:0]} + {1'b0, line} + (above ? 6'd16 : 6'd0);
      first_col = (block == 2'd0) ? 6'd16 : 6'd0;
      last_col = (block == 2'd2) ? 6'd15 : 6'd16;
      segment.bank = {plane[1], row[4]};
      segment.base = (plane == 2'd1 ? 8'd192 : 8'd0) + {2'b00, row[3:0], 1'b0} + {4'b0000, row[3:0]};
    end
    segment.first = div12({1'b0, start} + first_col);
    segment.last = div12({1'b0, start} + last_col);
    segment.origin = div12({1'b0, start});
    segment.rotate = mod12(start);
    return segment;
  endfunction

  // Pick the offsets of each block a port reads
  logic [2:0][7:0] cur_offsets;
  logic [2:0][7:0] above_offsets;

  assign cur_offsets[0] = ctx_left[job_stripe];
  assign cur_offsets[1] = ctx_cur[job_stripe][0];
  assign cur_offsets[2] = ctx_cur[job_stripe][1];
  assign above_offsets[0] = job_stripe ? ctx_left[0] : ctx_aboveleft;
  assign above_offsets[1] = job_stripe ? ctx_cur[0][0] : ctx_above[0];
  assign above_offsets[2] = job_stripe ? ctx_cur[0][1] : ctx_above[1];

  segment_t [1:0][5:0] plan;

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      logic [1:0] block;
      logic       usable;
      block = 2'(k % 3);
      usable = (block != 2'd0) || tail_wanted;
      if (job_luma) begin
        plan[0][k] = make_segment(job_cur && k < 3 && usable, 2'd0, block, 1'b0, cur_offsets[block], job_line);
        plan[1][k] = make_segment(job_above && k < 3 && usable, 2'd0, block, 1'b1, above_offsets[block], job_line);
      end else if (job_above) begin
        plan[0][k] = make_segment(job_cur && usable, (k < 3) ? 2'd1 : 2'd2, block, 1'b0, cur_offsets[block], job_line);
        plan[1][k] = make_segment(usable, (k < 3) ? 2'd1 : 2'd2, block, 1'b1, above_offsets[block], job_line);
      end else begin
        plan[0][k] = make_segment(job_cur && k < 3 && usable, 2'd1, block, 1'b0, cur_offsets[block], job_line);
        plan[1][k] = make_segment(job_cur && k < 3 && usable, 2'd2, block, 1'b0, cur_offsets[block], job_line);
      end
    end
  end

  // Walk the segments, one word a cycle a port
  typedef struct packed {
    logic       valid;
    logic [1:0] bank;
    logic [1:0] plane;
    logic [1:0] block;
    logic       to_above;
    logic [3:0] rotate;
    logic [1:0] word;
  } read_info_t;

  segment_t [1:0]   segment;
  logic [1:0][2:0]  slot;
  logic [1:0][2:0]  word;
  logic [1:0]       issue;
  logic [1:0][1:0]  issue_bank;
  logic [1:0][7:0]  issue_addr;
  read_info_t [1:0] pipe1;
  read_info_t [1:0] pipe2;

  for (genvar p = 0; p < 2; p++) begin : g_port
    logic [5:0] remaining;
    logic [2:0] found;
    logic       found_valid;
    logic [2:0] relative;
    logic [5:0] last_col;
    logic [5:0] reach;
    logic [6:0] last_slot;
    logic       permitted;

    always_comb begin
      found = '0;
      found_valid = 1'b0;
      for (int k = 5; k >= 0; k--) begin
        remaining[k] = plan[p][k].valid && (3'(k) >= slot[p]);
        if (remaining[k]) begin
          found = 3'(k);
          found_valid = 1'b1;
        end
      end
    end

    // Find the last position the word writes. It may be written only once the lanes have
    // read that position of the row it replaces.
    always_comb begin
      relative = word[p] - segment[p].origin;
      last_col = (segment[p].plane == 2'd0) ? ((segment[p].block == 2'd2) ? 6'd31 : 6'd33)
                                            : ((segment[p].block == 2'd2) ? 6'd15 : 6'd16);
      reach = 6'({relative, 3'b000} + {1'b0, relative, 2'b00}) + 6'd11 - 6'(segment[p].rotate);
      if (reach > last_col) begin
        reach = last_col;
      end
      if (segment[p].block == 2'd0) begin
        last_slot = 7'd1;
      end else if (segment[p].plane == 2'd0) begin
        last_slot = (segment[p].block == 2'd2) ? 7'd32 + 7'(reach) : 7'(reach);
      end else begin
        last_slot = ((segment[p].block == 2'd2) ? 7'd32 : 7'd0) + {reach, 1'b1};
      end
    end

    assign permitted = segment[p].to_above || !consume_live || !gen_live[!job_gen]
                       || (gen_key[!job_gen] != consume_key) || (last_slot < consume_end);
    assign port_done[p] = !segment[p].valid && !found_valid;
    assign issue[p] = (fetch_state == F_ISSUE) && !take_context && segment[p].valid && permitted;
    assign issue_bank[p] = segment[p].bank;
    assign issue_addr[p] = segment[p].base + 8'(word[p]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        segment[p].valid <= 1'b0;
        slot[p] <= '0;
      end else if (fetch_state != F_ISSUE) begin
        segment[p].valid <= 1'b0;
        slot[p] <= '0;
      end else if (!segment[p].valid || (issue[p] && word[p] == segment[p].last)) begin
        if (found_valid) begin
          segment[p] <= plan[p][found];
          word[p] <= plan[p][found].first;
          slot[p] <= found + 3'd1;
        end else begin
          segment[p].valid <= 1'b0;
        end
      end else if (issue[p]) begin
        word[p] <= word[p] + 3'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pipe1[p].valid <= 1'b0;
        pipe2[p].valid <= 1'b0;
      end else begin
        pipe1[p].valid <= issue[p];
        pipe2[p].valid <= pipe1[p].valid;
      end
      pipe1[p].bank <= segment[p].bank;
      pipe1[p].plane <= segment[p].plane;
      pipe1[p].block <= segment[p].block;
      pipe1[p].to_above <= segment[p].to_above;
      pipe1[p].rotate <= segment[p].rotate;
      pipe1[p].word <= 2'(relative);
      pipe2[p].bank <= pipe1[p].bank;
      pipe2[p].plane <= pipe1[p].plane;
      pipe2[p].block <= pipe1[p].block;
      pipe2[p].to_above <= pipe1[p].to_above;
      pipe2[p].rotate <= pipe1[p].rotate;
      pipe2[p].word <= pipe1[p].word;
    end
  end

  assign pipes_empty = !pipe1[0].valid && !pipe1[1].valid && !pipe2[0].valid && !pipe2[1].valid;

  // Route bank requests; template writes take the banks between jobs
  logic [3:0][127:0] bank_rdata;
  logic [3:0]        bank_ce;
  logic [3:0]        bank_we;
  logic [3:0][7:0]   bank_addr;

  assign tl_ready = (fetch_state == F_IDLE);

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_ce[b] = 1'b0;
      bank_we[b] = 1'b0;
      bank_addr[b] = tl_addr;
      if (issue[0] && issue_bank[0] == 2'(b)) begin
        bank_ce[b] = 1'b1;
        bank_addr[b] = issue_addr[0];
      end else if (issue[1] && issue_bank[1] == 2'(b)) begin
        bank_ce[b] = 1'b1;
        bank_addr[b] = issue_addr[1];
      end else if (tl_valid && tl_ready && tl_bank == 2'(b)) begin
        bank_ce[b] = 1'b1;
        bank_we[b] = 1'b1;
      end
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    owr_sram_256x128 u_bank (
      .clk         (clk_bank),
      .ce          (bank_ce[b]),
      .we          (bank_we[b]),
      .addr        (bank_addr[b]),
      .wdata       ({8'd0, tl_data}),
      .rdata       (bank_rdata[b]),
      .bist_sel    (bist_sel),
      .bist_ce     (bist_ce),
      .bist_we     (bist_we),
      .bist_addr   (bist_addr),
      .bist_wdata  (bist_wdata),
      .bist_check  (bist_check),
      .bist_expect (bist_expect),
      .bist_fail   (bist_fail[b])
    );
  end

  // Rotate returned words so that block column j sits at index j mod 12
  logic [1:0][63:0]      pos_write;
  logic [1:0][63:0][9:0] pos_value;
  logic [1:0][3:0]       tail_write;
  logic [1:0][3:0][9:0]  tail_value;

  for (genvar p = 0; p < 2; p++) begin : g_align
    logic [11:0][9:0] word_values;
    logic [11:0][9:0] by1;
    logic [11:0][9:0] by2;
    logic [11:0][9:0] by4;
    logic [11:0][9:0] rotated;
    logic [33:0]      covered;
    logic             luma;

    assign word_values = bank_rdata[pipe2[p].bank][119:0];
    assign luma = (pipe2[p].plane == 2'd0);

    always_comb begin
      for (int k = 0; k < 12; k++) begin
        by1[k] = pipe2[p].rotate[0] ? word_values[(k + 1) % 12] : word_values[k];
      end
      for (int k = 0; k < 12; k++) begin
        by2[k] = pipe2[p].rotate[1] ? by1[(k + 2) % 12] : by1[k];
      end
      for (int k = 0; k < 12; k++) begin
        by4[k] = pipe2[p].rotate[2] ? by2[(k + 4) % 12] : by2[k];
      end
      for (int k = 0; k < 12; k++) begin
        rotated[k] = pipe2[p].rotate[3] ? by4[(k + 8) % 12] : by4[k];
      end
      for (int j = 0; j < 34; j++) begin
        covered[j] = ((6'(j) + 6'(pipe2[p].rotate)) / 6'd12) == 6'(pipe2[p].word);
      end
    end

    for (genvar q = 0; q < 64; q++) begin : g_pos
      assign pos_write[p][q] = pipe2[p].valid && (luma ? (pipe2[p].block == 2'(1 + q / 32)) && covered[q % 32]
                                                        : (pipe2[p].plane == 2'(1 + q % 2)) && (pipe2[p].block == 2'(1 + q / 32)) && covered[(q / 2) % 16]);
      assign pos_value[p][q] = luma ? rotated[(q % 32) % 12] : rotated[((q / 2) % 16) % 12];
    end

    for (genvar t = 0; t < 4; t++) begin : g_tail
      assign tail_write[p][t] = pipe2[p].valid && (pipe2[p].block == 2'(t / 2))
                                && (luma ? covered[32 + t % 2] : (pipe2[p].plane == 2'(1 + t % 2)) && covered[16]);
      assign tail_value[p][t] = luma ? rotated[8 + t % 2] : rotated[4];
    end
  end

  // Write the row buffers
  logic port1_cur;
  logic writes_on;

  assign port1_cur = pipe2[1].valid && !pipe2[1].to_above;
  assign writes_on = (fetch_state != F_FLUSH) && !take_context;

  always_ff @(posedge clk) begin
    for (int q = 0; q < 64; q++) begin
      if (port1_cur && pos_write[1][q]) begin
        cur_pos[q] <= pos_value[1][q];
      end else if (pos_write[0][q]) begin
        cur_pos[q] <= pos_value[0][q];
      end
      if (pipe2[1].to_above && pos_write[1][q]) begin
        above_pos[q] <= pos_value[1][q];
      end
    end
    for (int t = 0; t < 4; t++) begin
      if (port1_cur && tail_write[1][t]) begin
        cur_tail[t] <= tail_value[1][t];
      end else if (tail_write[0][t]) begin
        cur_tail[t] <= tail_value[0][t];
      end
      if (pipe2[1].to_above && tail_write[1][t]) begin
        above_tail[t] <= tail_value[1][t];
      end
    end
  end

  // Track which row each slot holds; a flushed job marks nothing
  logic [SLOTS-1:0] slot_write;

  always_comb begin
    for (int q = 0; q < 64; q++) begin
      slot_write[q] = writes_on && ((port1_cur && pos_write[1][q]) || pos_write[0][q]);
    end
    for (int t = 0; t < 4; t++) begin
      slot_write[64 + t] = writes_on && ((port1_cur && tail_write[1][t]) || tail_write[0][t]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else if (take_context) begin
      slot_valid <= '0;
    end else if (fetch_state == F_IDLE && (demand || prefetch) && pick_cur) begin
      slot_valid <= slot_valid & ~(slot_gen ^ {SLOTS{!pick_gen}});
    end else begin
      slot_valid <= slot_valid | slot_write;
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < SLOTS; q++) begin
      if (slot_write[q]) begin
        slot_gen[q] <= job_gen;
      end
    end
  end

  // Give lane l column g_col + l of the head row
  logic [63:0][9:0]       head_pos;
  logic [3:0][9:0]        head_tail;
  logic                   head_luma;
  logic                   head_second;

  assign head_pos = cur_pos;
  assign head_tail = cur_tail;
  assign head_luma = !g_chroma;
  assign head_second = head_luma && g_row[0];

  // Tie off blend inputs of lanes that never land on a seam column
  function automatic bit seam_lane(input int lane);
    for (int q = 0; q < GROUPS; q++) begin
      if ((q * LANES + lane) % 32 < 2) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    localparam bit SEAM_LANE = seam_lane(l);
    logic [9:0] cur_value;
    logic [9:0] above_value;

    always_comb begin
      cur_value = '0;
      above_value = '0;
      for (int q = 0; q < GROUPS; q++) begin
        if (q * LANES + l < 64) begin
          if (group_match[q]) begin
            cur_value = cur_value | head_pos[q * LANES + l];
            above_value = above_value | above_pos[q * LANES + l];
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (accept) begin
        o_chroma[l] <= g_chroma;
        o_cr[l] <= g_chroma && (g_col[0] ^ 1'(l % 2));
        o_sample[l] <= g_sample[l];
        o_luma_avg[l] <= g_luma_avg[l];
        o_g_cur[l] <= grain_apply ? cur_value : 10'd0;
        o_g_above[l] <= (grain_apply && head_above) ? above_value : 10'd0;
        o_vblend[l] <= (grain_apply && head_above) ? (head_second ? 2'd2 : 2'd1) : 2'd0;
      end
    end

    if (SEAM_LANE) begin : g_seam
      logic [5:0] column;
      logic [4:0] block_col;
      logic [1:0] tail_slot;
      logic       seam;

      // Cb and Cr alternate in a chroma row, so the block and tail slot bits match luma's
      assign column = 6'(g_col + 7'(l));
      assign block_col = head_luma ? column[4:0] : {1'b0, column[4:1]};
      assign tail_slot = {column[5], column[0]};
      assign seam = grain_overlap && (column[5] || ctx_has_left) && (head_luma ? (block_col < 5'd2) : (block_col == 5'd0));

      always_ff @(posedge clk) begin
        if (accept) begin
          o_g_left[l] <= (grain_apply && seam) ? head_tail[tail_slot] : 10'd0;
          o_g_aboveleft[l] <= (grain_apply && head_above && seam) ? above_tail[tail_slot] : 10'd0;
          o_hblend[l] <= (grain_apply && seam) ? ((block_col[0] && head_luma) ? 2'd2 : 2'd1) : 2'd0;
        end
      end
    end else begin : g_plain
      assign o_g_left[l] = '0;
      assign o_g_aboveleft[l] = '0;
      assign o_hblend[l] = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      o_valid <= 1'b0;
    end else begin
      o_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      o_lane_valid <= g_lane_valid;
      o_meta <= g_meta;
    end
  end

  assign idle = (fetch_state == F_IDLE) && !o_valid && !pipe1[0].valid && !pipe1[1].valid && !pipe2[0].valid && !pipe2[1].valid;

  // Check that streams never share a bank and groups start on a lane boundary
  always_ff @(posedge clk) begin
    if (rst_n && issue[0] && issue[1]) begin
      assert (issue_bank[0] != issue_bank[1]);
    end
    if (rst_n && g_valid && grain_apply) begin
      assert (group_match != '0);
    end
  end

endmodule

// Grain block offsets

module owr_offset (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [15:0]               grain_seed,
  input  logic                      frame_armed,
  input  logic                      sb_start,
  input  logic [7:0]                sb_start_x,
  input  logic [7:0]                sb_start_y,
  input  logic                      sb_start_slot,
  input  logic                      sb_start_first,
  input  logic                      stream_break,
  input  logic [1:0]                ofs_take,
  output logic [1:0]                ofs_valid,
  output logic [1:0][1:0][1:0][7:0] ofs_cur,
  output logic [1:0][1:0][7:0]      ofs_left,
  output logic [1:0][1:0][7:0]      ofs_above,
  output logic [1:0][7:0]           ofs_aboveleft,
  output logic                      tag_err,
  output logic                      frame_broken,
  output logic                      idle,
  input  logic                      bist_sel,
  input  logic                      bist_ce,
  input  logic                      bist_we,
  input  logic [7:0]                bist_addr,
  input  logic [127:0]              bist_wdata,
  input  logic                      bist_check,
  input  logic [127:0]              bist_expect,
  output logic                      bist_fail
);

  // Step the LFSR and build the jump tables
  typedef logic [15:0][15:0][15:0] jump_table_t;

  function automatic logic [15:0] lfsr_step(input logic [15:0] state);
    return {state[0] ^ state[1] ^ state[3] ^ state[12], state[15:1]};
  endfunction

  // Column j of entry k is the image of unit vector j after 2**k steps; entries past 9 are unused
  function automatic jump_table_t build_jump_table();
    jump_table_t table_value;
    logic [15:0] vector;
    table_value = '0;
    for (int k = 0; k < 10; k++) begin
      for (int j = 0; j < 16; j++) begin
        vector = 16'd1 << j;
        for (int n = 0; n < (1 << k); n++) begin
          vector = lfsr_step(vector);
        end
        table_value[k][j] = vector;
      end
    end
    return table_value;
  endfunction

  localparam jump_table_t JUMP = build_jump_table();

  function automatic logic [15:0] jump(input logic [15:0] state, input logic [3:0] k);
    logic [15:0] result;
    result = '0;
    for (int j = 0; j < 16; j++) begin
      if (state[j]) begin
        result = result ^ JUMP[k][j];
      end
    end
    return result;
  endfunction

  function automatic logic [15:0] stripe_seed(input logic [15:0] seed, input logic [8:0] stripe);
    logic [7:0] high;
    logic [7:0] low;
    high = 8'(stripe * 9'd37 + 9'd178);
    low = 8'(stripe * 9'd173 + 9'd105);
    return seed ^ {high, low};
  endfunction

  // Queue stored superblocks and stream breaks in arrival order
  // A break waits between two superblocks when the first of them still waits for its START, so the queue holds three.
  typedef struct packed {
    logic       broken;
    logic [7:0] x;
    logic [7:0] y;
    logic       slot;
    logic       first;
  } job_t;

  job_t       queue [4];
  logic [2:0] queue_count;
  logic       queue_wr;
  logic       queue_rd;
  logic [1:0] queue_head;
  logic [1:0] queue_tail;
  job_t       head;

  assign queue_wr = sb_start || stream_break;
  assign head = queue[queue_head];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_head <= '0;
      queue_tail <= '0;
    end else begin
      if (queue_wr) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_rd) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + 3'(queue_wr) - 3'(queue_rd);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_wr) begin
      queue[queue_tail] <= '{broken: stream_break, x: sb_start_x, y: sb_start_y, slot: sb_start_slot,
                             first: sb_start_first};
    end
  end

  // Sequence one superblock
  typedef enum logic [2:0] {
    S_IDLE,
    S_JUMP,
    S_EMIT,
    S_CHECK,
    S_WRITE,
    S_DONE
  } state_t;

  state_t      state;
  logic [7:0]  job_x;
  logic [7:0]  job_y;
  logic        job_slot;
  logic [7:0]  epoch;
  logic        armed_used;
  logic        regen;
  logic [1:0]  op;
  logic [3:0]  jump_bit;
  logic [9:0]  jump_count;
  logic [15:0] lfsr;
  logic [1:0]  emit_index;
  logic [1:0]  emit_last;
  logic [2:0][7:0] values;
  logic [1:0]  write_index;
  logic [1:0]  read_pending;
  logic [1:0]  read_return;
  logic [1:0]  read_pipe;
  logic [1:0]  read_index;

  logic        prev_valid;
  logic [7:0]  prev_x;
  logic [7:0]  prev_y;
  logic [1:0][7:0] carry_left;
  logic [7:0]  carry_aboveleft;

  logic [1:0][1:0][7:0] cur;
  logic [1:0][7:0] left;
  logic [1:0][7:0] above;
  logic [7:0]  aboveleft;
  logic [1:0]  above_hit;

  logic        job_ready;
  logic        has_left;
  logic        has_above;
  logic [8:0]  op_stripe;
  logic [8:0]  op_column;
  logic [8:0]  write_column;
  logic [31:0] store_rdata;
  logic [31:0] store_wdata;
  logic        store_ce;
  logic        store_we;
  logic [7:0]  store_addr;
  logic [8:0]  above_stripe;
  logic [8:0]  bottom_stripe;
  logic [7:0]  read_column;

  // Take one first superblock for each rise of frame_armed, so a frame that arrives before its
  // START waits for it. A break is taken at once and ends the frame only if that frame took the superblocks ahead of it.
  assign job_ready = (queue_count != 3'd0) && !head.broken && (!head.first || (frame_armed && !armed_used));
  assign queue_rd = (state == S_IDLE) && (job_ready || ((queue_count != 3'd0) && head.broken));
  assign has_left = (job_x != 8'd0);
  assign has_above = (job_y != 8'd0);
  assign above_stripe = {job_y, 1'b0} - 9'd1;
  assign bottom_stripe = {job_y, 1'b1};

  // Pick the stripe and first column of the current operation
  always_comb begin
    case (op)
      2'd0: op_stripe = {job_y, 1'b0};
      2'd1: op_stripe = bottom_stripe;
      default: op_stripe = above_stripe;
    endcase
    op_column = has_left ? {job_x, 1'b0} - 9'd1 : {job_x, 1'b0};
  end

  // Jump to the first column of a stripe, then step through the rest
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_IDLE;
      epoch <= '0;
      armed_used <= 1'b0;
      prev_valid <= 1'b0;
      op <= '0;
      jump_bit <= '0;
      emit_index <= '0;
      write_index <= '0;
      ofs_valid <= '0;
      tag_err <= 1'b0;
      frame_broken <= 1'b0;
    end else begin
      tag_err <= 1'b0;
      frame_broken <= (state == S_IDLE) && (queue_count != 3'd0) && head.broken && frame_armed && armed_used;
      ofs_valid <= ofs_valid & ~ofs_take;
      if (!frame_armed) begin
        armed_used <= 1'b0;
      end

      case (state)
        S_IDLE: begin
          if (job_ready) begin
            job_x <= head.x;
            job_y <= head.y;
            job_slot <= head.slot;
            regen <= !(prev_valid && (prev_x + 8'd1 == head.x) && (prev_y == head.y)) || head.first;
            if (head.first) begin
              epoch <= epoch + 8'd1;
              armed_used <= 1'b1;
            end
            op <= 2'd0;
            state <= S_JUMP;
            jump_bit <= '0;
          end
        end

        S_JUMP: begin
          if (jump_bit == 4'd0) begin
            lfsr <= stripe_seed(grain_seed, op_stripe);
            jump_count <= 10'(op_column) + 10'd1;
            emit_index <= '0;
            emit_last <= has_left ? 2'd2 : 2'd1;
            jump_bit <= 4'd1;
          end else begin
            if (jump_count[0]) begin
              lfsr <= jump(lfsr, jump_bit - 4'd1);
            end
            jump_count <= jump_count >> 1;
            if (jump_bit == 4'd10) begin
              state <= S_EMIT;
            end else begin
              jump_bit <= jump_bit + 4'd1;
            end
          end
        end

        S_EMIT: begin
          values[emit_index] <= lfsr[15:8];
          lfsr <= lfsr_step(lfsr);
          if (emit_index == emit_last) begin
            state <= S_CHECK;
          end else begin
            emit_index <= emit_index + 2'd1;
          end
        end

        S_CHECK: begin
          jump_bit <= '0;
          if (op == 2'd0) begin
            op <= 2'd1;
            state <= S_JUMP;
          end else if (op == 2'd1 && read_pending == 2'd0 && read_pipe == 2'd0) begin
            if (has_above && ((has_left && regen) || (above_hit != 2'b11))) begin
              op <= 2'd2;
              tag_err <= (above_hit != 2'b11);
              state <= S_JUMP;
            end else begin
              state <= S_WRITE;
            end
          end else if (op == 2'd2) begin
            state <= S_WRITE;
          end
        end

        S_WRITE: begin
          write_index <= write_index + 2'd1;
          if (write_index == 2'd1) begin
            write_index <= '0;
            state <= S_DONE;
          end
        end

        S_DONE: begin
          ofs_valid[job_slot] <= 1'b1;
          prev_valid <= 1'b1;
          prev_x <= job_x;
          prev_y <= job_y;
          state <= S_IDLE;
        end

        default: state <= S_IDLE;
      endcase
    end
  end

  // Sort the values into the superblock's blocks
  always_ff @(posedge clk) begin
    if (state == S_CHECK) begin
      case (op)
        2'd0, 2'd1: begin
          if (has_left) begin
            cur[op[0]][0] <= values[1];
            cur[op[0]][1] <= values[2];
            left[op[0]] <= regen ? values[0] : carry_left[op[0]];
          end else begin
            cur[op[0]][0] <= values[0];
            cur[op[0]][1] <= values[1];
            left[op[0]] <= '0;
          end
        end
        default: begin
          if (has_left) begin
            if (regen) begin
              aboveleft <= values[0];
            end
            if (!above_hit[0]) begin
              above[0] <= values[1];
            end
            if (!above_hit[1]) begin
              above[1] <= values[2];
            end
          end else begin
            if (!above_hit[0]) begin
              above[0] <= values[0];
            end
            if (!above_hit[1]) begin
              above[1] <= values[1];
            end
          end
        end
      endcase
    end

    // Carry above-left from the left neighbour
    if (state == S_JUMP && op == 2'd0 && jump_bit == 4'd0) begin
      aboveleft <= (has_above && has_left && !regen) ? carry_aboveleft : '0;
    end

    // Take above values from the row store and check their tags
    if (read_return[0]) begin
      above[0] <= store_rdata[7:0];
      above_hit[0] <= has_above && (store_rdata[31:8] == {6'd0, job_x[7], epoch, above_stripe});
    end
    if (read_return[1]) begin
      above[1] <= store_rdata[7:0];
      above_hit[1] <= has_above && (store_rdata[31:8] == {6'd0, job_x[7], epoch, above_stripe});
    end
    if (state == S_IDLE) begin
      above_hit <= 2'b11;
    end
  end

  // Keep the right column for the next superblock of the row
  always_ff @(posedge clk) begin
    if (state == S_DONE) begin
      carry_left[0] <= cur[0][1];
      carry_left[1] <= cur[1][1];
      carry_aboveleft <= above[1];
    end
  end

  // Publish to the slot
  always_ff @(posedge clk) begin
    if (state == S_DONE) begin
      ofs_cur[job_slot] <= cur;
      ofs_left[job_slot] <= left;
      ofs_above[job_slot] <= has_above ? above : '0;
      ofs_aboveleft[job_slot] <= aboveleft;
    end
  end

  // Read the row store while stripe 2Y runs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= '0;
      read_pipe <= '0;
    end else begin
      if (state == S_IDLE && job_ready) begin
        read_pending <= (head.y != 8'd0) ? 2'b11 : 2'b00;
      end else if (read_pending[0]) begin
        read_pending[0] <= 1'b0;
      end else begin
        read_pending[1] <= 1'b0;
      end
      read_pipe <= {read_pipe[0], read_pending != 2'd0};
    end
  end

  always_ff @(posedge clk) begin
    read_index <= {read_index[0], !read_pending[0]};
  end

  assign read_return[0] = read_pipe[1] && !read_index[1];
  assign read_return[1] = read_pipe[1] && read_index[1];
  assign read_column = {job_x[6:0], !read_pending[0]};
  assign write_column = {job_x, write_index[0]};
  assign store_ce = (read_pending != 2'd0) || (state == S_WRITE);
  assign store_we = (state == S_WRITE);
  assign store_addr = store_we ? write_column[7:0] : read_column;
  // Tag entries with the frame count and column bit 8 as well as the stripe, so that entries of
  // another frame, or of a column 256 apart in frames over 8192 wide, never match
  assign store_wdata = {6'd0, write_column[8], epoch, bottom_stripe, cur[1][write_index[0]]};

  owr_sram_256x32 u_store (
    .clk         (clk),
    .ce          (store_ce),
    .we          (store_we),
    .addr        (store_addr),
    .wdata       (store_wdata),
    .rdata       (store_rdata),
    .bist_sel    (bist_sel),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail)
  );

  assign idle = (state == S_IDLE) && (queue_count == 3'd0) && !frame_broken;

  // Check that no more than two superblocks and a break wait, and that a superblock and a break never come together
  always_ff @(posedge clk) begin
    if (rst_n && queue_wr) begin
      assert (queue_count != 3'd3 || queue_rd);
      assert (!(sb_start && stream_break));
    end
  end

endmodule

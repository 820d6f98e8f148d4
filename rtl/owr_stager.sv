// Stream stager

module owr_stager (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             lf_valid,
  input  logic [63:0]      lf_data,
  input  logic [7:0]       lf_sb_x,
  input  logic [7:0]       lf_sb_y,
  input  logic             lf_first,
  input  logic             lf_ready_q,
  output logic             st_ready_next,


  input  logic             slot_release,
  input  logic             slot_release_slot,

  output logic             wr_en,
  output logic [2:0]       wr_bank,
  output logic [7:0]       wr_addr,
  output logic [127:0]     wr_data,

  output logic [1:0]       slot_full,
  output logic [1:0][7:0]  slot_sb_x,
  output logic [1:0][7:0]  slot_sb_y,
  output logic [1:0]       slot_first,

  output logic             sb_start,
  output logic [7:0]       sb_start_x,
  output logic [7:0]       sb_start_y,
  output logic             sb_start_slot,
  output logic             sb_start_first,
  output logic             stream_break,

  output logic             lost,
  output logic             pipe_idle,
  output logic             idle
);

  localparam int BEATS = 1536;

  // register the stream port
  logic        beat_valid;
  logic        ready_seen;
  logic [39:0] beat_data;
  logic [7:0]  beat_x;
  logic [7:0]  beat_y;
  logic        beat_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      beat_valid <= lf_valid;
      ready_seen <= lf_ready_q;
    end
  end

  always_ff @(posedge clk) begin
    if (lf_valid && lf_ready_q) begin
      beat_data <= {lf_data[57:48], lf_data[41:32], lf_data[25:16], lf_data[9:0]};
      beat_x <= lf_sb_x;
      beat_y <= lf_sb_y;
      beat_first <= lf_first;
    end
  end

  // classify the beat
  logic        beat;
  logic        frame_start;
  logic        discarding;
  logic [10:0] beat_count;
  logic        wr_slot;
  logic        store;
  logic        restart;
  logic        drop;
  logic [10:0] position;
  logic        sb_last_beat;

  assign beat = beat_valid && ready_seen;
  assign frame_start = beat_first && (beat_x == 8'd0) && (beat_y == 8'd0);

  always_comb begin
    store = 1'b0;
    restart = 1'b0;
    drop = 1'b0;
    if (beat) begin
      if (discarding) begin
        store = frame_start;
        drop = !frame_start;
      end else if (beat_count == 11'd0) begin
        store = beat_first;
        drop = !beat_first;
      end else if (!beat_first) begin
        store = 1'b1;
      end else begin
        // lf_first inside a superblock abandons the part already stored
        store = frame_start;
        restart = frame_start;
        drop = !frame_start;
      end
    end
  end

  assign position = beat_first ? 11'd0 : beat_count;
  assign sb_last_beat = position == 11'(BEATS - 1);

  // count beats and resynchronise
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discarding <= 1'b1;
      beat_count <= 11'd0;
      wr_slot <= 1'b0;
    end else if (store) begin
      // Take the next superblock whatever frame it starts, because the size of a frame that arrives ahead of its
      // START is not known yet.
      discarding <= 1'b0;
      beat_count <= sb_last_beat ? 11'd0 : position + 11'd1;
      wr_slot <= wr_slot ^ sb_last_beat;
    end else if (drop) begin
      discarding <= 1'b1;
      beat_count <= 11'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost <= 1'b0;
    end else begin
      lost <= drop || restart;
    end
  end

  // track slot state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_full <= 2'b00;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (store && sb_last_beat && (wr_slot == 1'(s))) begin
          slot_full[s] <= 1'b1;
        end else if (slot_release && (slot_release_slot == 1'(s))) begin
          slot_full[s] <= 1'b0;
        end
      end
    end
  end

  // describe the superblock
  always_ff @(posedge clk) begin
    if (store && (position == 11'd0)) begin
      slot_sb_x[wr_slot] <= beat_x;
      slot_sb_y[wr_slot] <= beat_y;
      slot_first[wr_slot] <= frame_start;
    end
  end

  // Announce a superblock to the offset unit once its last beat is stored, so that an abandoned one is never queued
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sb_start <= 1'b0;
    end else begin
      sb_start <= store && sb_last_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (store && sb_last_beat) begin
      sb_start_x <= slot_sb_x[wr_slot];
      sb_start_y <= slot_sb_y[wr_slot];
      sb_start_slot <= wr_slot;
      sb_start_first <= slot_first[wr_slot];
    end
  end

  // Mark the end of a broken frame in the same queue, behind its last stored superblock. Nothing is marked until a
  // frame's first superblock is stored, because a frame that has taken nothing waits for the next first superblock.
  logic stream_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_open <= 1'b0;
      stream_break <= 1'b0;
    end else begin
      stream_break <= stream_open && (drop || restart);
      if (drop || restart) begin
        stream_open <= 1'b0;
      end else if (store && sb_last_beat && slot_first[wr_slot]) begin
        stream_open <= 1'b1;
      end
    end
  end

  // assemble words
  logic [63:0] samples;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      samples[16*k +: 16] = {6'd0, beat_data[10*k +: 10]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_en <= 1'b0;
    end else begin
      wr_en <= store;
    end
  end

  // write every beat because the macros have no write mask
  always_ff @(posedge clk) begin
    if (store) begin
      wr_bank <= (wr_slot ? 3'd3 : 3'd0) + (position[10] ? 3'd2 : {2'd0, position[9]});
      wr_addr <= position[8:1];
      if (position[0]) begin
        wr_data <= {samples, wr_data[63:0]};
      end else begin
        wr_data <= {64'd0, samples};
      end
    end
  end

  // allow the beat after those in flight
  // The port register and the registered lf_ready can already hold two beats, so the slot of the third must be free.
  logic [11:0] beats_ahead;
  logic        next_slot_needed;

  assign beats_ahead = {1'b0, beat_count} + {11'd0, beat} + {11'd0, lf_ready_q};
  assign next_slot_needed = !discarding && (beats_ahead >= 12'(BEATS));
  assign st_ready_next = rst_n && !slot_full[wr_slot] && !(next_slot_needed && slot_full[!wr_slot]);

  // The stager's own clock may stop with no beat in its pipeline and no slot full. It holds streamed data, though,
  // until the last beat of a superblock whose first beats it stored, so it is idle only between superblocks or
  // while it discards.
  logic partial;

  assign pipe_idle = !beat && !wr_en && !sb_start && !stream_break && !lost && (slot_full == 2'b00);
  assign partial = !discarding && (beat_count != 11'd0);
  assign idle = pipe_idle && !partial;

  // drop sample bits above the 10-bit value
  logic unused_sample_bits;

  assign unused_sample_bits = ^{lf_data[63:58], lf_data[47:42], lf_data[31:26], lf_data[15:10]};

endmodule

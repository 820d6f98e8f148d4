// Frame control and status

module owr_frame
  import owr_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  input  logic       frame_start,
  input  owr_frame_t frame_p,
  input  owr_grain_t grain_p,
  output owr_frame_t frame,
  output owr_grain_t grain,

  output logic       prep_start,
  input  logic       prep_done,
  output logic       frame_armed,

  input  logic       slot_release,
  input  logic       back_end_idle,
  input  logic       back_end_work,
  input  logic       frame_broken,

  input  logic       axi_err,
  input  logic       stream_lost,
  input  logic       tag_err,
  input  logic       tmpl_set,
  input  logic       tmpl_clear,
  input  logic       bist_owns_macros,
  input  logic       status_clear,
  input  logic [4:0] clear_mask,

  output logic       busy,
  output logic       tmpl_valid,
  output logic [4:0] sticky,
  output logic       idle
);

  localparam int DONE = 0;
  localparam int AXI_ERR = 1;
  localparam int STREAM_LOST = 2;
  localparam int TAG_ERR = 3;
  localparam int CLK_RESET = 4;

  // Gate the frame copy's clock, since only a reset or a start loads it
  logic frame_enable;
  logic clk_frame;

  assign frame_enable = !rst_n || frame_start;

  owr_icg u_frame_gate (
    .clk         (clk),
    .enable      (frame_enable),
    .test_enable (1'b0),
    .gclk        (clk_frame)
  );

  // Reset the frame copy, because the stager reads its size before the first start. The grain copy is read only after a start.
  always_ff @(posedge clk_frame) begin
    if (!rst_n) begin
      frame <= '0;
    end else if (frame_start) begin
      frame <= frame_p;
    end
  end

  // Gate the grain copy's clock, since only a start loads it
  // Synthesis leaves this enable ungated because it qualifies the command crossing's data, and 631 flops would
  // otherwise take every clk edge.
  logic clk_grain;

  owr_icg u_grain_gate (
    .clk         (clk),
    .enable      (frame_start),
    .test_enable (1'b0),
    .gclk        (clk_grain)
  );

  always_ff @(posedge clk_grain) begin
    grain <= grain_p;
  end

  // size the frame in superblocks
  logic [8:0] columns;
  logic [8:0] rows;

  assign columns = 9'((15'(frame.width) + 15'd63) >> 6);
  assign rows = 9'((15'(frame.height) + 15'd63) >> 6);

  // run the scale preparation
  logic preparing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prep_start <= 1'b0;
      preparing <= 1'b0;
    end else begin
      prep_start <= frame_start;
      if (frame_start) begin
        preparing <= 1'b1;
      end else if (prep_done) begin
        preparing <= 1'b0;
      end
    end
  end

  // Arm the first superblock once the scale deltas are ready. The offset unit takes one first superblock for each armed spell, so armed drops at frame end to let the next frame's first superblock through after its own start.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_armed <= 1'b0;
    end else if (preparing && prep_done) begin
      frame_armed <= 1'b1;
    end else if (!busy) begin
      frame_armed <= 1'b0;
    end
  end

  // count superblocks read
  logic [8:0] columns_left;
  logic [8:0] rows_left;
  logic       all_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      columns_left <= '0;
      rows_left <= '0;
      all_read <= 1'b1;
    end else if (prep_start) begin
      columns_left <= columns;
      rows_left <= rows;
      all_read <= (columns == 9'd0) || (rows == 9'd0);
    end else if (busy && slot_release && !all_read) begin
      if (columns_left != 9'd1) begin
        columns_left <= columns_left - 9'd1;
      end else begin
        columns_left <= columns;
        rows_left <= rows_left - 9'd1;
        all_read <= rows_left == 9'd1;
      end
    end
  end

  // End a frame whose stream broke once the slots that it took are read. The offset unit reports the break only after
  // it has published every superblock ahead of it.
  logic broken;
  logic ending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      broken <= 1'b0;
    end else if (frame_start) begin
      broken <= 1'b0;
    end else if (busy && frame_broken) begin
      broken <= 1'b1;
    end
  end

  assign ending = all_read || (broken && !back_end_work);

  // Require the back end to stay empty for two edges before the frame ends, to cover the edge on which a unit hands its last item on.
  logic drained;
  logic finish;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drained <= 1'b0;
    end else begin
      drained <= busy && ending && back_end_idle && !preparing && !prep_start;
    end
  end

  assign finish = drained && back_end_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (frame_start) begin
      busy <= 1'b1;
    end else if (finish) begin
      busy <= 1'b0;
    end
  end

  // Set wins over a clear of the same sticky flag in one cycle, so that no event is lost.
  logic [4:0] set;

  always_comb begin
    set = '0;
    set[DONE] = finish;
    set[AXI_ERR] = axi_err;
    set[STREAM_LOST] = stream_lost;
    set[TAG_ERR] = tag_err;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sticky <= 5'b1 << CLK_RESET;
    end else begin
      sticky <= (sticky & ~(status_clear ? clear_mask : 5'd0)) | set;
    end
  end

  // track template valid
  // A BIST run overwrites the template banks, so it clears the flag and software must reload them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tmpl_valid <= 1'b0;
    end else if (tmpl_clear || bist_owns_macros) begin
      tmpl_valid <= 1'b0;
    end else if (tmpl_set) begin
      tmpl_valid <= 1'b1;
    end
  end

  assign idle = !preparing && !prep_start && !(busy && (all_read || broken));

endmodule

// Output writer package

package owr_pkg;

  // lanes and carried row metadata
  localparam int LANES = 4;
  localparam int META_W = 31;

  // groups in flight between the raster reader and the packer; it covers the round trip through
  // the template unit and the lanes, so the reader never waits for credit in steady state
  localparam int GROUP_CREDITS = 32;

  // frame geometry and output format, captured at frame start
  typedef struct packed {
    logic [13:0] width;
    logic [13:0] height;
    logic [13:0] crop_left;
    logic [13:0] crop_top;
    logic [13:0] out_width;
    logic [13:0] out_height;
    logic [1:0]  out_format;
    logic        bitdepth10;
    logic [39:0] base_y;
    logic [39:0] base_c;
    logic [19:0] stride_y;
    logic [19:0] stride_c;
  } owr_frame_t;

  // film grain parameters, captured at frame start
  typedef struct packed {
    logic             apply_grain;
    logic [15:0]      seed;
    logic [3:0]       scaling_shift;
    logic             overlap;
    logic             clip_restricted;
    logic             mc_identity;
    logic             chroma_from_luma;
    logic [3:0]       num_y;
    logic [3:0]       num_cb;
    logic [3:0]       num_cr;
    logic [7:0]       cb_mult;
    logic [7:0]       cb_luma_mult;
    logic [8:0]       cb_offset;
    logic [7:0]       cr_mult;
    logic [7:0]       cr_luma_mult;
    logic [8:0]       cr_offset;
    logic [13:0][7:0] y_x;
    logic [13:0][7:0] y_scale;
    logic [9:0][7:0]  cb_x;
    logic [9:0][7:0]  cb_scale;
    logic [9:0][7:0]  cr_x;
    logic [9:0][7:0]  cr_scale;
  } owr_grain_t;

  // output formats
  localparam logic [1:0] FORMAT_8BIT = 2'd0;
  localparam logic [1:0] FORMAT_P010 = 2'd1;
  localparam logic [1:0] FORMAT_PACKED10 = 2'd2;

endpackage

// Output writer top level

module owr
  import owr_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         lf_valid,
  output logic         lf_ready,
  input  logic [63:0]  lf_data,
  input  logic [7:0]   lf_sb_x,
  input  logic [7:0]   lf_sb_y,
  input  logic         lf_first,

  output logic [3:0]   axi_awid,
  output logic [39:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic [3:0]   axi_awcache,
  output logic [2:0]   axi_awprot,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [127:0] axi_wdata,
  output logic [15:0]  axi_wstrb,
  output logic         axi_wlast,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  input  logic [3:0]   axi_bid,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_bvalid,
  output logic         axi_bready,

  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         irq,

  input  logic         tck,
  input  logic         tap_tms,
  input  logic         tap_tdi,
  output logic         tap_tdo,
  output logic         tap_tdo_en,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // clocks and resets
  logic rst_int_n;
  logic port_rst_n;
  logic prst_n;
  logic clk_g;
  logic clk_st;
  logic clk_be;

  // frame parameters
  owr_frame_t frame_p;
  owr_grain_t grain_p;
  owr_frame_t frame;
  owr_grain_t grain;
  logic       frame_start;
  logic       frame_busy;
  logic       frame_armed;
  logic       frame_idle;
  logic       prep_start;
  logic       prep_busy;
  logic       prep_done;
  logic [12:0][23:0] y_delta;
  logic [8:0][23:0]  cb_delta;
  logic [8:0][23:0]  cr_delta;

  // register commands and status
  logic [1:0]   tmpl_bank_p;
  logic [7:0]   tmpl_addr_p;
  logic [119:0] tmpl_data_p;
  logic [4:0]   clear_mask_p;
  logic         cmd_valid;
  logic [4:0]   cmd_kind;
  logic         cmd_ready;
  logic         cmd_done;
  logic         cmd_refused;
  logic         cmd_aborted;
  logic         clk_reset_active;
  logic         busy_p;
  logic         tmpl_valid_p;
  logic         bist_busy_p;
  logic [4:0]   sticky_p;
  logic         request;
  logic         bist_request;
  logic         tmpl_set;
  logic         tmpl_clear;
  logic         status_clear;
  logic [4:0]   clear_mask;
  logic         tmpl_valid;
  logic [4:0]   sticky;
  logic         cdc_idle;

  // template load
  logic         tl_valid;
  logic         tl_ready;
  logic [1:0]   tl_bank;
  logic [7:0]   tl_addr;
  logic [119:0] tl_data;

  // stager and stripe buffer
  logic            st_ready_next;
  logic            wr_en;
  logic [2:0]      wr_bank;
  logic [7:0]      wr_addr;
  logic [127:0]    wr_data;
  logic [1:0]      slot_full;
  logic [1:0][7:0] slot_sb_x;
  logic [1:0][7:0] slot_sb_y;
  logic [1:0]      slot_first;
  logic            sb_start;
  logic [7:0]      sb_start_x;
  logic [7:0]      sb_start_y;
  logic            sb_start_slot;
  logic            sb_start_first;
  logic            stream_break;
  logic            frame_broken;
  logic            stream_lost;
  logic            stager_idle;
  logic            stager_pipe_idle;
  logic            slot_release;
  logic            slot_release_slot;

  // offsets
  logic [1:0]                ofs_valid;
  logic [1:0][1:0][1:0][7:0] ofs_cur;
  logic [1:0][1:0][7:0]      ofs_left;
  logic [1:0][1:0][7:0]      ofs_above;
  logic [1:0][7:0]           ofs_aboveleft;
  logic [1:0]                ofs_take;
  logic                      tag_err;
  logic                      offset_idle;

  // raster reads
  logic         rd_a_en;
  logic [2:0]   rd_a_bank;
  logic [7:0]   rd_a_addr;
  logic [127:0] rd_a_data;
  logic         rd_b_en;
  logic [2:0]   rd_b_bank;
  logic [7:0]   rd_b_addr;
  logic [127:0] rd_b_data;
  logic         sb_done;
  logic         reader_idle;

  // groups to the template unit
  logic                   g_valid;
  logic                   g_ready;
  logic [LANES-1:0]       g_lane_valid;
  logic                   g_chroma;
  logic [5:0]             g_row;
  logic [6:0]             g_col;
  logic                   g_sb_first;
  logic [LANES-1:0][9:0]  g_sample;
  logic [LANES-1:0][9:0]  g_luma_avg;
  logic [META_W-1:0]      g_meta;
  logic [7:0]             g_sb_x;
  logic [7:0]             g_sb_y;
  logic [1:0][1:0][7:0]   g_ofs_cur;
  logic [1:0][7:0]        g_ofs_left;
  logic [1:0][7:0]        g_ofs_above;
  logic [7:0]             g_ofs_aboveleft;

  // template unit to lanes
  logic                         o_valid;
  logic [LANES-1:0]             o_lane_valid;
  logic [META_W-1:0]            o_meta;
  logic [LANES-1:0]             o_chroma;
  logic [LANES-1:0]             o_cr;
  logic [LANES-1:0][9:0]        o_sample;
  logic [LANES-1:0][9:0]        o_luma_avg;
  logic [LANES-1:0][9:0]        o_g_cur;
  logic [LANES-1:0][9:0]        o_g_left;
  logic [LANES-1:0][9:0]        o_g_above;
  logic [LANES-1:0][9:0]        o_g_aboveleft;
  logic [LANES-1:0][1:0]        o_hblend;
  logic [LANES-1:0][1:0]        o_vblend;
  logic                         tmpl_idle;

  // lanes to packer
  logic [LANES-1:0]      lane_valid;
  logic [LANES-1:0][9:0] lane_sample;
  logic [META_W-1:0]     lane_meta;

  // packer to AXI manager
  logic         credit_return;
  logic         aw_push;
  logic [39:4]  aw_addr;
  logic [4:0]   aw_beats;
  logic         aw_room;
  logic         w_push;
  logic [127:0] w_data;
  logic [15:0]  w_strb;
  logic         w_last;
  logic         w_room;
  logic         packer_idle;
  logic         burst_done;
  logic         axi_err;
  logic         axi_idle;

  // BIST
  logic         tap_rst_n;
  logic         bist_req;
  logic         bist_ack;
  logic         bist_busy;
  logic         bist_done;
  logic [10:0]  bist_fail;
  logic         bist_active;
  logic         bist_sel;
  logic         bist_ce;
  logic         bist_we;
  logic [7:0]   bist_addr;
  logic [127:0] bist_wdata;
  logic         bist_check;
  logic [127:0] bist_expect;
  logic [5:0]   stripe_fail;
  logic [3:0]   tmpl_fail;
  logic         offset_fail;

  // summarize idle for the gates
  logic back_end_idle;
  logic back_end_work;
  logic core_idle;
  logic bist_hold;
  logic bist_clear;

  assign back_end_idle = reader_idle && tmpl_idle && (lane_valid == '0) && packer_idle && axi_idle;
  assign back_end_work = (slot_full & ofs_valid) != 2'b00;
  assign core_idle = offset_idle && frame_idle && !prep_busy && cdc_idle;

  // Hold the stream off between frames while BIST waits or runs. The engine starts only with the datapath empty and no command being taken, so a run never meets a frame start or a beat in flight.
  assign bist_hold = bist_busy && !frame_busy;
  assign bist_clear = !frame_busy && !request && !lf_ready && stager_idle && offset_idle && back_end_idle;

  owr_clkrst u_clkrst (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .lf_valid         (lf_valid),
    .st_ready_next    (st_ready_next),
    .request          (request),
    .bist_request     (bist_request),
    .axi_outstanding  (!axi_idle),
    .stager_idle      (stager_idle),
    .stager_pipe_idle (stager_pipe_idle),
    .back_end_idle    (back_end_idle),
    .back_end_work    (back_end_work),
    .core_idle        (core_idle),
    .tmpl_write       (tl_valid),
    .bist_active      (bist_active),
    .bist_hold        (bist_hold),
    .rst_int_n        (rst_int_n),
    .port_rst_n       (port_rst_n),
    .clk_g            (clk_g),
    .clk_st           (clk_st),
    .clk_be           (clk_be),
    .lf_ready         (lf_ready)
  );

  owr_rst_sync u_pclk_rst_sync (
    .clk    (pclk),
    .arst_n (presetn),
    .rst_n  (prst_n)
  );

  owr_regs u_regs (
    .pclk             (pclk),
    .rst_n            (prst_n),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .irq              (irq),
    .frame_p          (frame_p),
    .grain_p          (grain_p),
    .tmpl_bank        (tmpl_bank_p),
    .tmpl_addr        (tmpl_addr_p),
    .tmpl_data        (tmpl_data_p),
    .clear_mask       (clear_mask_p),
    .cmd_valid        (cmd_valid),
    .cmd_kind         (cmd_kind),
    .cmd_ready        (cmd_ready),
    .cmd_done         (cmd_done),
    .cmd_refused      (cmd_refused),
    .cmd_aborted      (cmd_aborted),
    .clk_reset_active (clk_reset_active),
    .busy             (busy_p),
    .tmpl_valid       (tmpl_valid_p),
    .bist_busy        (bist_busy_p),
    .sticky           (sticky_p)
  );

  owr_cdc u_cdc (
    .pclk             (pclk),
    .prst_n           (prst_n),
    .cmd_valid        (cmd_valid),
    .cmd_kind         (cmd_kind),
    .cmd_ready        (cmd_ready),
    .cmd_done         (cmd_done),
    .cmd_refused      (cmd_refused),
    .cmd_aborted      (cmd_aborted),
    .clk_reset_active (clk_reset_active),
    .busy_p           (busy_p),
    .tmpl_valid_p     (tmpl_valid_p),
    .bist_busy_p      (bist_busy_p),
    .sticky_p         (sticky_p),
    .tmpl_bank_p      (tmpl_bank_p),
    .tmpl_addr_p      (tmpl_addr_p),
    .tmpl_data_p      (tmpl_data_p),
    .clear_mask_p     (clear_mask_p),
    .clk              (clk),
    .clk_g            (clk_g),
    .rst_n            (rst_int_n),
    .request          (request),
    .tck_rst_n        (tap_rst_n),
    .tck_bist_req     (bist_req),
    .bist_request     (bist_request),
    .frame_start      (frame_start),
    .tmpl_set         (tmpl_set),
    .tmpl_clear       (tmpl_clear),
    .status_clear     (status_clear),
    .clear_mask       (clear_mask),
    .tl_valid         (tl_valid),
    .tl_ready         (tl_ready),
    .tl_bank          (tl_bank),
    .tl_addr          (tl_addr),
    .tl_data          (tl_data),
    .frame_busy       (frame_busy),
    .tmpl_valid       (tmpl_valid),
    .bist_busy        (bist_sel),
    .sticky           (sticky),
    .idle             (cdc_idle)
  );

  owr_frame u_frame (
    .clk           (clk_g),
    .rst_n         (rst_int_n),
    .frame_start   (frame_start),
    .frame_p       (frame_p),
    .grain_p       (grain_p),
    .frame         (frame),
    .grain         (grain),
    .prep_start    (prep_start),
    .prep_done     (prep_done),
    .frame_armed   (frame_armed),
    .slot_release  (sb_done),
    .back_end_idle (back_end_idle),
    .back_end_work (back_end_work),
    .frame_broken  (frame_broken),
    .axi_err       (axi_err),
    .stream_lost   (stream_lost),
    .tag_err       (tag_err),
    .tmpl_set      (tmpl_set),
    .tmpl_clear    (tmpl_clear),
    .bist_owns_macros (bist_sel),
    .status_clear  (status_clear),
    .clear_mask    (clear_mask),
    .busy          (frame_busy),
    .tmpl_valid    (tmpl_valid),
    .sticky        (sticky),
    .idle          (frame_idle)
  );

  owr_scale_prep u_scale_prep (
    .clk      (clk_g),
    .rst_n    (rst_int_n),
    .start    (prep_start),
    .grain    (grain),
    .busy     (prep_busy),
    .done     (prep_done),
    .y_delta  (y_delta),
    .cb_delta (cb_delta),
    .cr_delta (cr_delta)
  );

  owr_stager u_stager (
    .clk               (clk_st),
    .rst_n             (rst_int_n),
    .lf_valid          (lf_valid),
    .lf_data           (lf_data),
    .lf_sb_x           (lf_sb_x),
    .lf_sb_y           (lf_sb_y),
    .lf_first          (lf_first),
    .lf_ready_q        (lf_ready),
    .st_ready_next     (st_ready_next),
    .slot_release      (slot_release),
    .slot_release_slot (slot_release_slot),
    .wr_en             (wr_en),
    .wr_bank           (wr_bank),
    .wr_addr           (wr_addr),
    .wr_data           (wr_data),
    .slot_full         (slot_full),
    .slot_sb_x         (slot_sb_x),
    .slot_sb_y         (slot_sb_y),
    .slot_first        (slot_first),
    .sb_start          (sb_start),
    .sb_start_x        (sb_start_x),
    .sb_start_y        (sb_start_y),
    .sb_start_slot     (sb_start_slot),
    .sb_start_first    (sb_start_first),
    .stream_break      (stream_break),
    .lost              (stream_lost),
    .pipe_idle         (stager_pipe_idle),
    .idle              (stager_idle)
  );

  owr_stripe_buf u_stripe_buf (
    .clk         (clk_g),
    .rst_n       (rst_int_n),
    .wr_en       (wr_en),
    .wr_bank     (wr_bank),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data),
    .rd_a_en     (rd_a_en),
    .rd_a_bank   (rd_a_bank),
    .rd_a_addr   (rd_a_addr),
    .rd_a_data   (rd_a_data),
    .rd_b_en     (rd_b_en),
    .rd_b_bank   (rd_b_bank),
    .rd_b_addr   (rd_b_addr),
    .rd_b_data   (rd_b_data),
    .bist_sel    (bist_sel),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (stripe_fail)
  );

  owr_offset u_offset (
    .clk            (clk_g),
    .rst_n          (rst_int_n),
    .grain_seed     (grain.seed),
    .frame_armed    (frame_armed),
    .sb_start       (sb_start),
    .sb_start_x     (sb_start_x),
    .sb_start_y     (sb_start_y),
    .sb_start_slot  (sb_start_slot),
    .sb_start_first (sb_start_first),
    .stream_break   (stream_break),
    .ofs_take       (ofs_take),
    .ofs_valid      (ofs_valid),
    .ofs_cur        (ofs_cur),
    .ofs_left       (ofs_left),
    .ofs_above      (ofs_above),
    .ofs_aboveleft  (ofs_aboveleft),
    .tag_err        (tag_err),
    .frame_broken   (frame_broken),
    .idle           (offset_idle),
    .bist_sel       (bist_sel),
    .bist_ce        (bist_ce),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_wdata     (bist_wdata),
    .bist_check     (bist_check),
    .bist_expect    (bist_expect),
    .bist_fail      (offset_fail)
  );

  owr_raster_rd #(
    .CREDITS (GROUP_CREDITS)
  ) u_raster_rd (
    .clk               (clk_be),
    .rst_n             (rst_int_n),
    .frame_width       (frame.width),
    .slot_full         (slot_full),
    .slot_sb_x         (slot_sb_x),
    .slot_sb_y         (slot_sb_y),
    .slot_release      (slot_release),
    .slot_release_slot (slot_release_slot),
    .ofs_valid         (ofs_valid),
    .ofs_cur           (ofs_cur),
    .ofs_left          (ofs_left),
    .ofs_above         (ofs_above),
    .ofs_aboveleft     (ofs_aboveleft),
    .ofs_take          (ofs_take),
    .rd_a_en           (rd_a_en),
    .rd_a_bank         (rd_a_bank),
    .rd_a_addr         (rd_a_addr),
    .rd_a_data         (rd_a_data),
    .rd_b_en           (rd_b_en),
    .rd_b_bank         (rd_b_bank),
    .rd_b_addr         (rd_b_addr),
    .rd_b_data         (rd_b_data),
    .g_valid           (g_valid),
    .g_ready           (g_ready),
    .g_lane_valid      (g_lane_valid),
    .g_chroma          (g_chroma),
    .g_row             (g_row),
    .g_col             (g_col),
    .g_sb_first        (g_sb_first),
    .g_sample          (g_sample),
    .g_luma_avg        (g_luma_avg),
    .g_meta            (g_meta),
    .g_sb_x            (g_sb_x),
    .g_sb_y            (g_sb_y),
    .g_ofs_cur         (g_ofs_cur),
    .g_ofs_left        (g_ofs_left),
    .g_ofs_above       (g_ofs_above),
    .g_ofs_aboveleft   (g_ofs_aboveleft),
    .credit_return     (credit_return),
    .sb_done           (sb_done),
    .idle              (reader_idle)
  );

  owr_tmpl u_tmpl (
    .clk             (clk_be),
    .clk_bank        (clk_g),
    .rst_n           (rst_int_n),
    .grain_apply     (grain.apply_grain),
    .grain_overlap   (grain.overlap),
    .tl_valid        (tl_valid),
    .tl_ready        (tl_ready),
    .tl_bank         (tl_bank),
    .tl_addr         (tl_addr),
    .tl_data         (tl_data),
    .g_valid         (g_valid),
    .g_ready         (g_ready),
    .g_lane_valid    (g_lane_valid),
    .g_chroma        (g_chroma),
    .g_row           (g_row),
    .g_col           (g_col),
    .g_sb_first      (g_sb_first),
    .g_sample        (g_sample),
    .g_luma_avg      (g_luma_avg),
    .g_meta          (g_meta),
    .g_sb_x          (g_sb_x),
    .g_sb_y          (g_sb_y),
    .g_ofs_cur       (g_ofs_cur),
    .g_ofs_left      (g_ofs_left),
    .g_ofs_above     (g_ofs_above),
    .g_ofs_aboveleft (g_ofs_aboveleft),
    .o_valid         (o_valid),
    .o_lane_valid    (o_lane_valid),
    .o_meta          (o_meta),
    .o_chroma        (o_chroma),
    .o_cr            (o_cr),
    .o_sample        (o_sample),
    .o_luma_avg      (o_luma_avg),
    .o_g_cur         (o_g_cur),
    .o_g_left        (o_g_left),
    .o_g_above       (o_g_above),
    .o_g_aboveleft   (o_g_aboveleft),
    .o_hblend        (o_hblend),
    .o_vblend        (o_vblend),
    .idle            (tmpl_idle),
    .bist_sel        (bist_sel),
    .bist_ce         (bist_ce),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_wdata      (bist_wdata),
    .bist_check      (bist_check),
    .bist_expect     (bist_expect),
    .bist_fail       (tmpl_fail)
  );

  // Lane 0 carries the row metadata and marks every group, since a group always fills lane 0.
  // With an even lane count a chroma group starts on Cb, so even lanes see only Cb and odd lanes
  // only Cr; when 32 is a multiple of the lane count, block seams fall on lanes 0 and 1 only.
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    localparam int LANE_META_W = (i == 0) ? META_W : 1;
    localparam int LANE_PLANE = (LANES % 2 != 0) ? 0 : ((i % 2 == 0) ? 1 : 2);
    localparam bit LANE_SEAMS = (32 % LANES != 0) || (i < 2);

    logic [LANE_META_W-1:0] meta_in;
    logic [LANE_META_W-1:0] meta_out;

    assign meta_in = (i == 0) ? LANE_META_W'(o_meta) : '0;

    owr_lane #(
      .META_W       (LANE_META_W),
      .CHROMA_PLANE (LANE_PLANE),
      .SEAMS        (LANE_SEAMS)
    ) u_lane (
      .clk            (clk_be),
      .rst_n          (rst_int_n),
      .in_valid       (o_valid && o_lane_valid[i]),
      .in_meta        (meta_in),
      .in_chroma      (o_chroma[i]),
      .in_cr          (o_cr[i]),
      .in_sample      (o_sample[i]),
      .in_luma_avg    (o_luma_avg[i]),
      .in_g_cur       (o_g_cur[i]),
      .in_g_left      (o_g_left[i]),
      .in_g_above     (o_g_above[i]),
      .in_g_aboveleft (o_g_aboveleft[i]),
      .in_hblend      (o_hblend[i]),
      .in_vblend      (o_vblend[i]),
      .grain          (grain),
      .y_delta        (y_delta),
      .cb_delta       (cb_delta),
      .cr_delta       (cr_delta),
      .bitdepth10     (frame.bitdepth10),
      .out_valid      (lane_valid[i]),
      .out_sample     (lane_sample[i]),
      .out_meta       (meta_out)
    );

    if (i == 0) begin : g_meta_out
      assign lane_meta = META_W'(meta_out);
    end else begin : g_meta_unused
      logic unused_meta;
      assign unused_meta = ^meta_out;
    end
  end

  owr_packer #(
    .DEPTH (GROUP_CREDITS)
  ) u_packer (
    .clk           (clk_be),
    .rst_n         (rst_int_n),
    .frame         (frame),
    .in_valid      (lane_valid[0]),
    .in_lane_valid (lane_valid),
    .in_sample     (lane_sample),
    .in_meta       (lane_meta),
    .credit_return (credit_return),
    .aw_push       (aw_push),
    .aw_addr       (aw_addr),
    .aw_beats      (aw_beats),
    .aw_room       (aw_room),
    .w_push        (w_push),
    .w_data        (w_data),
    .w_strb        (w_strb),
    .w_last        (w_last),
    .w_room        (w_room),
    .idle          (packer_idle)
  );

  owr_axi_wr u_axi_wr (
    .clk         (clk_be),
    .rst_n       (rst_int_n),
    .port_rst_n  (port_rst_n),
    .aw_push     (aw_push),
    .aw_addr     (aw_addr),
    .aw_beats    (aw_beats),
    .aw_room     (aw_room),
    .w_push      (w_push),
    .w_data      (w_data),
    .w_strb      (w_strb),
    .w_last      (w_last),
    .w_room      (w_room),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_awcache (axi_awcache),
    .axi_awprot  (axi_awprot),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .burst_done  (burst_done),
    .axi_err     (axi_err),
    .idle        (axi_idle)
  );

  owr_tap u_tap (
    .tck        (tck),
    .rst_n      (rst_n),
    .tap_tms    (tap_tms),
    .tap_tdi    (tap_tdi),
    .tap_tdo    (tap_tdo),
    .tap_tdo_en (tap_tdo_en),
    .tap_rst_n  (tap_rst_n),
    .bist_req   (bist_req),
    .bist_ack   (bist_ack),
    .bist_busy  (bist_busy),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  owr_mbist u_mbist (
    .clk         (clk_g),
    .rst_n       (rst_int_n),
    .tap_rst_n   (tap_rst_n),
    .bist_req    (bist_req),
    .bist_ack    (bist_ack),
    .frame_idle  (bist_clear),
    .busy        (bist_busy),
    .done        (bist_done),
    .fail        (bist_fail),
    .active      (bist_active),
    .bist_sel    (bist_sel),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   ({offset_fail, tmpl_fail, stripe_fail})
  );

  // Chains are stitched after placement, so the scan outputs stay low here.
  assign scan_out = '0;

  logic unused_ports;

  assign unused_ports = ^{scan_in, slot_first, burst_done};

endmodule

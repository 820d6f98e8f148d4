// APB register file

module owr_regs
  import owr_pkg::*;
(
  input  logic         pclk,
  input  logic         rst_n,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         irq,

  output owr_frame_t   frame_p,
  output owr_grain_t   grain_p,
  output logic [1:0]   tmpl_bank,
  output logic [7:0]   tmpl_addr,
  output logic [119:0] tmpl_data,
  output logic [4:0]   clear_mask,

  output logic         cmd_valid,
  output logic [4:0]   cmd_kind,
  input  logic         cmd_ready,
  input  logic         cmd_done,
  input  logic         cmd_refused,
  input  logic         cmd_aborted,

  input  logic         clk_reset_active,
  input  logic         busy,
  input  logic         tmpl_valid,
  input  logic         bist_busy,
  input  logic [4:0]   sticky
);

  localparam logic [31:0] ID_VALUE = 32'h4F57_5202;

  // name the command bits
  localparam int CMD_START = 0;
  localparam int CMD_WRITE = 1;
  localparam int CMD_SET = 2;
  localparam int CMD_CLEAR = 3;
  localparam int CMD_STATUS = 4;

  // name the word addresses
  localparam logic [9:0] A_ID = 10'h000;
  localparam logic [9:0] A_CTRL = 10'h001;
  localparam logic [9:0] A_STATUS = 10'h002;
  localparam logic [9:0] A_IRQ_ENABLE = 10'h003;
  localparam logic [9:0] A_FRAME_SIZE = 10'h004;
  localparam logic [9:0] A_CROP_ORIGIN = 10'h005;
  localparam logic [9:0] A_OUT_SIZE = 10'h006;
  localparam logic [9:0] A_FORMAT = 10'h007;
  localparam logic [9:0] A_BASE_Y_LO = 10'h008;
  localparam logic [9:0] A_BASE_Y_HI = 10'h009;
  localparam logic [9:0] A_STRIDE_Y = 10'h00A;
  localparam logic [9:0] A_BASE_C_LO = 10'h00C;
  localparam logic [9:0] A_BASE_C_HI = 10'h00D;
  localparam logic [9:0] A_STRIDE_C = 10'h00E;
  localparam logic [9:0] A_GRAIN_CTRL = 10'h010;
  localparam logic [9:0] A_GRAIN_NUM = 10'h011;
  localparam logic [9:0] A_CB_COEF = 10'h012;
  localparam logic [9:0] A_CR_COEF = 10'h013;
  localparam logic [9:0] A_Y_POINT = 10'h020;
  localparam logic [9:0] A_CB_POINT = 10'h030;
  localparam logic [9:0] A_CR_POINT = 10'h040;
  localparam logic [9:0] A_TMPL_ADDR = 10'h080;
  localparam logic [9:0] A_TMPL_DATA0 = 10'h084;
  localparam logic [9:0] A_TMPL_DATA3 = 10'h087;
  localparam logic [9:0] A_TMPL_CTRL = 10'h088;

  // register the bus inputs
  logic        psel_q;
  logic        penable_q;
  logic        pwrite_q;
  logic [9:0]  word;
  logic [31:0] wdata;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      psel_q <= 1'b0;
      penable_q <= 1'b0;
      pwrite_q <= 1'b0;
    end else begin
      psel_q <= apb_psel;
      penable_q <= apb_penable;
      pwrite_q <= apb_pwrite;
    end
  end

  always_ff @(posedge pclk) begin
    if (apb_psel) begin
      word <= apb_paddr[11:2];
      wdata <= apb_pwdata;
    end
  end

  // hold local state
  logic [5:0]  irq_enable;
  logic        start_aborted;
  logic [31:0] tmpl_word [4];

  // decode address groups
  logic y_point;
  logic cb_point;
  logic cr_point;
  logic param_range;
  logic tmpl_range;
  logic tmpl_data_word;
  logic [3:0] point;

  assign point = word[3:0];
  assign y_point = (word[9:4] == A_Y_POINT[9:4]) && (point < 4'd14);
  assign cb_point = (word[9:4] == A_CB_POINT[9:4]) && (point < 4'd10);
  assign cr_point = (word[9:4] == A_CR_POINT[9:4]) && (point < 4'd10);
  assign param_range = (word >= A_FRAME_SIZE) && (word < A_TMPL_ADDR);
  assign tmpl_range = (word >= A_TMPL_ADDR) && (word <= A_TMPL_CTRL);
  assign tmpl_data_word = (word >= A_TMPL_DATA0) && (word <= A_TMPL_DATA3);

  // decode the access
  logic       access;

  // Hold the first access after a pclk reset until the status synchronizers carry the clk side's state,
  // so that STATUS never reads the synchronizers' reset value in mid-frame.
  logic [1:0] settle_count;
  logic       status_settled;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else if (!status_settled) begin
      settle_count <= settle_count + 2'd1;
    end
  end

  assign status_settled = (settle_count == 2'd3);
  logic       answered;
  logic       write;
  logic       start;
  logic       status_clear;
  logic       tmpl_commit;
  logic       tmpl_command;
  logic       needs_clk;
  logic       start_error;
  logic       error;
  logic [4:0] kind;

  assign access = psel_q && penable_q && !answered && status_settled;
  assign write = access && pwrite_q;
  assign start = write && (word == A_CTRL) && wdata[0];
  assign status_clear = write && (word == A_STATUS) && (wdata[12:8] != 5'd0);
  assign tmpl_commit = write && (word == A_TMPL_DATA3);
  assign tmpl_command = write && (word == A_TMPL_CTRL) && (wdata[1:0] != 2'd0);
  assign needs_clk = start || status_clear || tmpl_commit || tmpl_command;

  // check a start request
  assign start_error = busy
                    || bist_busy
                    || (grain_p.apply_grain && !tmpl_valid)
                    || frame_p.crop_left[0]
                    || frame_p.crop_top[0]
                    || ((frame_p.out_format == FORMAT_PACKED10) && (frame_p.crop_left[1:0] != 2'd0));

  assign error = (write && (param_range || tmpl_range) && busy)
              || (start && start_error)
              || (needs_clk && clk_reset_active);

  always_comb begin
    kind = '0;
    kind[CMD_START] = start;
    kind[CMD_WRITE] = tmpl_commit;
    kind[CMD_SET] = tmpl_command && !wdata[1];
    kind[CMD_CLEAR] = tmpl_command && wdata[1];
    kind[CMD_STATUS] = status_clear;
  end

  // sequence the access
  typedef enum logic [1:0] {
    ACCESS_IDLE = 2'd0,
    ACCESS_WAIT = 2'd1
  } access_state_t;

  access_state_t state;
  logic          respond;
  logic          respond_error;
  logic          local_write;

  assign local_write = write && !error && !needs_clk && (state == ACCESS_IDLE);
  assign cmd_valid = access && !error && needs_clk && cmd_ready && (state == ACCESS_IDLE);

  always_comb begin
    respond = 1'b0;
    respond_error = 1'b0;
    if (state == ACCESS_WAIT) begin
      respond = cmd_done || cmd_aborted;
      respond_error = cmd_aborted || (cmd_done && cmd_refused);
    end else if (access) begin
      respond = error || !needs_clk;
      respond_error = error;
    end
  end

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      state <= ACCESS_IDLE;
      cmd_kind <= '0;
    end else if (cmd_valid) begin
      state <= ACCESS_WAIT;
      cmd_kind <= kind;
    end else if (respond) begin
      state <= ACCESS_IDLE;
    end
  end

  // Hold off a second answer while the bridge still shows the finished access, because the inputs arrive one edge late.
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      answered <= 1'b0;
    end else if (!penable_q) begin
      answered <= 1'b0;
    end else if (respond) begin
      answered <= 1'b1;
    end
  end

  // select read data
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    unique0 case (word)
      A_ID:          read_data = ID_VALUE;
      A_STATUS:      read_data = {18'd0, start_aborted, sticky, 4'd0, clk_reset_active, bist_busy, tmpl_valid, busy};
      A_IRQ_ENABLE:  read_data = {18'd0, irq_enable, 8'd0};
      A_FRAME_SIZE:  read_data = {2'd0, frame_p.height, 2'd0, frame_p.width};
      A_CROP_ORIGIN: read_data = {2'd0, frame_p.crop_top, 2'd0, frame_p.crop_left};
      A_OUT_SIZE:    read_data = {2'd0, frame_p.out_height, 2'd0, frame_p.out_width};
      A_FORMAT:      read_data = {27'd0, frame_p.bitdepth10, 2'd0, frame_p.out_format};
      A_BASE_Y_LO:   read_data = frame_p.base_y[31:0];
      A_BASE_Y_HI:   read_data = {24'd0, frame_p.base_y[39:32]};
      A_STRIDE_Y:    read_data = {12'd0, frame_p.stride_y};
      A_BASE_C_LO:   read_data = frame_p.base_c[31:0];
      A_BASE_C_HI:   read_data = {24'd0, frame_p.base_c[39:32]};
      A_STRIDE_C:    read_data = {12'd0, frame_p.stride_c};
      A_GRAIN_CTRL:  read_data = {grain_p.seed, 4'd0, grain_p.scaling_shift, 3'd0, grain_p.chroma_from_luma,
                                  grain_p.mc_identity, grain_p.clip_restricted, grain_p.overlap, grain_p.apply_grain};
      A_GRAIN_NUM:   read_data = {12'd0, grain_p.num_cr, 4'd0, grain_p.num_cb, 4'd0, grain_p.num_y};
      A_CB_COEF:     read_data = {7'd0, grain_p.cb_offset, grain_p.cb_luma_mult, grain_p.cb_mult};
      A_CR_COEF:     read_data = {7'd0, grain_p.cr_offset, grain_p.cr_luma_mult, grain_p.cr_mult};
      A_TMPL_ADDR:   read_data = {22'd0, tmpl_bank, tmpl_addr};
      default: begin
        if (y_point) begin
          read_data = {16'd0, grain_p.y_scale[point], grain_p.y_x[point]};
        end else if (cb_point) begin
          read_data = {16'd0, grain_p.cb_scale[point], grain_p.cb_x[point]};
        end else if (cr_point) begin
          read_data = {16'd0, grain_p.cr_scale[point], grain_p.cr_x[point]};
        end else if (tmpl_data_word) begin
          read_data = tmpl_word[word[1:0]];
        end
      end
    endcase
  end

  // Gate each register group's clock by the decode that loads it, and open every gate in reset
  logic frame_word;
  logic grain_word;
  logic frame_enable;
  logic grain_enable;
  logic tmpl_enable;
  logic read_enable;
  logic pclk_frame;
  logic pclk_grain;
  logic pclk_tmpl;
  logic pclk_read;

  assign frame_word = (word >= A_FRAME_SIZE) && (word <= A_STRIDE_C);
  assign grain_word = ((word >= A_GRAIN_CTRL) && (word <= A_CR_COEF)) || y_point || cb_point || cr_point;
  assign frame_enable = !rst_n || (local_write && frame_word);
  assign grain_enable = !rst_n || (local_write && grain_word);
  assign tmpl_enable = !rst_n || (local_write && tmpl_data_word) || (cmd_valid && tmpl_commit);
  assign read_enable = !rst_n || respond;

  owr_icg u_frame_gate (
    .clk         (pclk),
    .enable      (frame_enable),
    .test_enable (1'b0),
    .gclk        (pclk_frame)
  );

  owr_icg u_grain_gate (
    .clk         (pclk),
    .enable      (grain_enable),
    .test_enable (1'b0),
    .gclk        (pclk_grain)
  );

  owr_icg u_tmpl_gate (
    .clk         (pclk),
    .enable      (tmpl_enable),
    .test_enable (1'b0),
    .gclk        (pclk_tmpl)
  );

  owr_icg u_read_gate (
    .clk         (pclk),
    .enable      (read_enable),
    .test_enable (1'b0),
    .gclk        (pclk_read)
  );

  // register the response
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready <= respond;
      apb_pslverr <= respond && respond_error;
    end
  end

  always_ff @(posedge pclk_read) begin
    if (!rst_n) begin
      apb_prdata <= '0;
    end else if (respond) begin
      apb_prdata <= (pwrite_q || respond_error) ? 32'd0 : read_data;
    end
  end

  // write frame parameters
  always_ff @(posedge pclk_frame) begin
    if (!rst_n) begin
      frame_p <= '0;
    end else if (local_write) begin
      unique0 case (word)
        A_FRAME_SIZE: begin
          frame_p.width <= wdata[13:0];
          frame_p.height <= wdata[29:16];
        end
        A_CROP_ORIGIN: begin
          frame_p.crop_left <= wdata[13:0];
          frame_p.crop_top <= wdata[29:16];
        end
        A_OUT_SIZE: begin
          frame_p.out_width <= wdata[13:0];
          frame_p.out_height <= wdata[29:16];
        end
        A_FORMAT: begin
          frame_p.out_format <= wdata[1:0];
          frame_p.bitdepth10 <= wdata[4];
        end
        A_BASE_Y_LO: frame_p.base_y[31:0] <= wdata;
        A_BASE_Y_HI: frame_p.base_y[39:32] <= wdata[7:0];
        A_STRIDE_Y:  frame_p.stride_y <= wdata[19:0];
        A_BASE_C_LO: frame_p.base_c[31:0] <= wdata;
        A_BASE_C_HI: frame_p.base_c[39:32] <= wdata[7:0];
        A_STRIDE_C:  frame_p.stride_c <= wdata[19:0];
        default: begin
        end
      endcase
    end
  end

  // write film grain parameters
  always_ff @(posedge pclk_grain) begin
    if (!rst_n) begin
      grain_p <= '0;
    end else if (local_write) begin
      unique0 case (word)
        A_GRAIN_CTRL: begin
          grain_p.apply_grain <= wdata[0];
          grain_p.overlap <= wdata[1];
          grain_p.clip_restricted <= wdata[2];
          grain_p.mc_identity <= wdata[3];
          grain_p.chroma_from_luma <= wdata[4];
          grain_p.scaling_shift <= wdata[11:8];
          grain_p.seed <= wdata[31:16];
        end
        A_GRAIN_NUM: begin
          grain_p.num_y <= wdata[3:0];
          grain_p.num_cb <= wdata[11:8];
          grain_p.num_cr <= wdata[19:16];
        end
        A_CB_COEF: begin
          grain_p.cb_mult <= wdata[7:0];
          grain_p.cb_luma_mult <= wdata[15:8];
          grain_p.cb_offset <= wdata[24:16];
        end
        A_CR_COEF: begin
          grain_p.cr_mult <= wdata[7:0];
          grain_p.cr_luma_mult <= wdata[15:8];
          grain_p.cr_offset <= wdata[24:16];
        end
        default: begin
          if (y_point) begin
            grain_p.y_x[point] <= wdata[7:0];
            grain_p.y_scale[point] <= wdata[15:8];
          end else if (cb_point) begin
            grain_p.cb_x[point] <= wdata[7:0];
            grain_p.cb_scale[point] <= wdata[15:8];
          end else if (cr_point) begin
            grain_p.cr_x[point] <= wdata[7:0];
            grain_p.cr_scale[point] <= wdata[15:8];
          end
        end
      endcase
    end
  end

  // write interrupt enables
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      irq_enable <= '0;
    end else if (local_write && (word == A_IRQ_ENABLE)) begin
      irq_enable <= wdata[13:8];
    end
  end

  // Store DATA3 only when its commit is sent, so that a refused commit leaves the staging register as it was.
  always_ff @(posedge pclk_tmpl) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        tmpl_word[i] <= '0;
      end
    end else if (local_write && tmpl_data_word) begin
      tmpl_word[word[1:0]] <= wdata;
    end else if (cmd_valid && tmpl_commit) begin
      tmpl_word[3] <= wdata;
    end
  end

  assign tmpl_data = {tmpl_word[3][23:0], tmpl_word[2], tmpl_word[1], tmpl_word[0]};

  // step the template address
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      tmpl_bank <= '0;
      tmpl_addr <= '0;
    end else if (local_write && (word == A_TMPL_ADDR)) begin
      tmpl_bank <= wdata[9:8];
      tmpl_addr <= wdata[7:0];
    end else if ((state == ACCESS_WAIT) && cmd_done && !cmd_refused && cmd_kind[CMD_WRITE]) begin
      tmpl_addr <= tmpl_addr + 8'd1;
    end
  end

  // hold the clear mask
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      clear_mask <= '0;
    end else if (cmd_valid && status_clear) begin
      clear_mask <= wdata[12:8];
    end
  end

  // record an aborted start
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      start_aborted <= 1'b0;
    end else if ((state == ACCESS_WAIT) && cmd_aborted && cmd_kind[CMD_START]) begin
      start_aborted <= 1'b1;
    end else if (local_write && (word == A_STATUS) && wdata[13]) begin
      start_aborted <= 1'b0;
    end else if ((state == ACCESS_WAIT) && cmd_done && !cmd_refused && cmd_kind[CMD_STATUS] && wdata[13]) begin
      start_aborted <= 1'b0;
    end
  end

  // drive the interrupt
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= ({start_aborted, sticky} & irq_enable) != 6'd0;
    end
  end

  logic unused_bits;

  assign unused_bits = ^{tmpl_word[3][31:24], apb_paddr[1:0]};

endmodule

// Clock domain crossings

module owr_cdc (
  input  logic         pclk,
  input  logic         prst_n,
  input  logic         cmd_valid,
  input  logic [4:0]   cmd_kind,
  output logic         cmd_ready,
  output logic         cmd_done,
  output logic         cmd_refused,
  output logic         cmd_aborted,
  output logic         clk_reset_active,
  output logic         busy_p,
  output logic         tmpl_valid_p,
  output logic         bist_busy_p,
  output logic [4:0]   sticky_p,

  input  logic [1:0]   tmpl_bank_p,
  input  logic [7:0]   tmpl_addr_p,
  input  logic [119:0] tmpl_data_p,
  input  logic [4:0]   clear_mask_p,

  input  logic         clk,
  input  logic         clk_g,
  input  logic         rst_n,
  output logic         request,

  input  logic         tck_rst_n,
  input  logic         tck_bist_req,
  output logic         bist_request,

  output logic         frame_start,
  output logic         tmpl_set,
  output logic         tmpl_clear,
  output logic         status_clear,
  output logic [4:0]   clear_mask,
  output logic         tl_valid,
  input  logic         tl_ready,
  output logic [1:0]   tl_bank,
  output logic [7:0]   tl_addr,
  output logic [119:0] tl_data,

  input  logic         frame_busy,
  input  logic         tmpl_valid,
  input  logic         bist_busy,
  input  logic [4:0]   sticky,
  output logic         idle
);

  localparam int CMD_START = 0;
  localparam int CMD_WRITE = 1;
  localparam int CMD_SET = 2;
  localparam int CMD_CLEAR = 3;
  localparam int CMD_STATUS = 4;

  logic pclk_req;
  logic pclk_reset_flag;
  logic pclk_ack_ok;
  logic pclk_ack_refused;
  logic pclk_ack;
  logic pclk_sees_clk_reset;
  logic pclk_echo;

  logic clk_req;
  logic clk_reset_flag;
  logic clk_ack_ok;
  logic clk_ack_refused;
  logic clk_sees_pclk_reset;
  logic clk_echo;
  logic clk_blocked;

  // synchronize into pclk
  owr_sync #(.WIDTH(4)) u_pclk_sync (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     ({clk_ack_ok, clk_ack_refused, clk_reset_flag, clk_sees_pclk_reset}),
    .q     ({pclk_ack_ok, pclk_ack_refused, pclk_sees_clk_reset, pclk_echo})
  );

  owr_sync #(.WIDTH(8)) u_status_sync (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     ({frame_busy, tmpl_valid, bist_busy, sticky}),
    .q     ({busy_p, tmpl_valid_p, bist_busy_p, sticky_p})
  );

  // Synchronize into clk on the ungated clock, so that a request can wake the root gate.
  owr_sync #(.WIDTH(3)) u_clk_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({pclk_req, pclk_reset_flag, pclk_sees_clk_reset}),
    .q     ({clk_req, clk_sees_pclk_reset, clk_echo})
  );

  // Keep a copy of the BIST request for waking the clock only. The engine synchronizes its own copy on the gated clock.
  logic bist_req_seen;
  logic tap_ready;

  owr_sync #(.WIDTH(2)) u_tap_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({tck_rst_n, tck_bist_req}),
    .q     ({tap_ready, bist_req_seen})
  );

  assign bist_request = bist_req_seen && tap_ready;

  // hold the pclk reset flag until echoed
  assign pclk_ack = pclk_ack_ok || pclk_ack_refused;

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      pclk_reset_flag <= 1'b1;
    end else if (pclk_echo && !pclk_req && !pclk_ack) begin
      pclk_reset_flag <= 1'b0;
    end
  end

  // raise and drop the request
  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      pclk_req <= 1'b0;
    end else if (cmd_valid) begin
      pclk_req <= 1'b1;
    end else if (pclk_ack || pclk_sees_clk_reset) begin
      pclk_req <= 1'b0;
    end
  end

  assign cmd_ready = !pclk_reset_flag && !pclk_sees_clk_reset && !pclk_req && !pclk_ack;
  assign cmd_done = pclk_req && pclk_ack;
  assign cmd_refused = pclk_ack_refused;
  assign cmd_aborted = pclk_req && !pclk_ack && pclk_sees_clk_reset;
  assign clk_reset_active = pclk_sees_clk_reset;

  // hold the clk reset flag until echoed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clk_reset_flag <= 1'b1;
    end else if (clk_echo && !clk_req) begin
      clk_reset_flag <= 1'b0;
    end
  end

  // Take no request on the edge at which the reset first arrives, before the flag is set.
  assign clk_blocked = clk_reset_flag || clk_sees_pclk_reset || !rst_n;
  assign request = clk_req && !clk_blocked;

  // pass the held command data
  assign tl_bank = tmpl_bank_p;
  assign tl_addr = tmpl_addr_p;
  assign tl_data = tmpl_data_p;
  assign clear_mask = clear_mask_p;

  // serve the command
  typedef enum logic [1:0] {
    SERVE_IDLE   = 2'd0,
    SERVE_WRITE  = 2'd1,
    SERVE_ANSWER = 2'd2,
    SERVE_HOLD   = 2'd3
  } serve_state_t;

  serve_state_t state;
  logic         take;
  logic         refuse;

  assign take = (state == SERVE_IDLE) && request;
  assign refuse = cmd_kind[CMD_START] && bist_busy;

  assign frame_start = take && cmd_kind[CMD_START] && !bist_busy;
  assign tmpl_set = take && cmd_kind[CMD_SET];
  assign tmpl_clear = take && cmd_kind[CMD_CLEAR];
  assign status_clear = take && cmd_kind[CMD_STATUS];

  always_ff @(posedge clk_g) begin
    if (!rst_n) begin
      state <= SERVE_IDLE;
      tl_valid <= 1'b0;
      clk_ack_ok <= 1'b0;
      clk_ack_refused <= 1'b0;
    end else begin
      unique case (state)
        SERVE_IDLE: begin
          if (take && cmd_kind[CMD_WRITE]) begin
            state <= SERVE_WRITE;
            tl_valid <= 1'b1;
          end else if (take) begin
            state <= SERVE_ANSWER;
            clk_ack_refused <= refuse;
          end
        end
        SERVE_WRITE: begin
          if (tl_ready) begin
            state <= SERVE_ANSWER;
            tl_valid <= 1'b0;
          end
        end
        SERVE_ANSWER: begin
          state <= SERVE_HOLD;
          clk_ack_ok <= !clk_ack_refused;
        end
        SERVE_HOLD: begin
          if (!clk_req || clk_sees_pclk_reset) begin
            state <= SERVE_IDLE;
            clk_ack_ok <= 1'b0;
            clk_ack_refused <= 1'b0;
          end
        end
        default: begin
          state <= SERVE_IDLE;
        end
      endcase
    end
  end

  assign idle = (state == SERVE_IDLE) && !clk_req;

endmodule

// Test access port

module owr_tap (
  input  logic        tck,
  input  logic        rst_n,
  input  logic        tap_tms,
  input  logic        tap_tdi,
  output logic        tap_tdo,
  output logic        tap_tdo_en,
  output logic        tap_rst_n,
  output logic        bist_req,
  input  logic        bist_ack,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [10:0] bist_fail
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'd0,
    RUN_TEST_IDLE    = 4'd1,
    SELECT_DR        = 4'd2,
    CAPTURE_DR       = 4'd3,
    SHIFT_DR         = 4'd4,
    EXIT1_DR         = 4'd5,
    PAUSE_DR         = 4'd6,
    EXIT2_DR         = 4'd7,
    UPDATE_DR        = 4'd8,
    SELECT_IR        = 4'd9,
    CAPTURE_IR       = 4'd10,
    SHIFT_IR         = 4'd11,
    EXIT1_IR         = 4'd12,
    PAUSE_IR         = 4'd13,
    EXIT2_IR         = 4'd14,
    UPDATE_IR        = 4'd15
  } tap_state_t;

  localparam logic [3:0]  IR_BIST = 4'b1000;
  localparam logic [3:0]  IR_IDCODE = 4'b1110;
  localparam logic [3:0]  IR_CAPTURE = 4'b0001;
  localparam logic [31:0] IDCODE_VALUE = 32'h20A7_E001;

  tap_state_t  state;
  tap_state_t  state_next;
  logic [3:0]  ir;
  logic [3:0]  ir_shift;
  logic [31:0] dr_shift;
  logic        tap_reset;
  logic        select_bist;
  logic        select_idcode;
  logic        request_wait;
  logic        result_ack;
  logic        result_busy;
  logic        result_done;
  logic [10:0] result_fail;
  logic        result_pass;
  logic        request_start;
  logic [15:0] bist_status;

  // synchronize the chip reset to tck
  owr_rst_sync u_rst_sync (
    .clk    (tck),
    .arst_n (rst_n),
    .rst_n  (tap_rst_n)
  );

  // advance the controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tap_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tap_tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tap_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tap_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tap_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tap_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tap_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tap_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tap_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tap_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tap_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tap_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tap_tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck) begin
    if (!tap_rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Treat Test-Logic-Reset like the chip reset. Five TCK cycles with TMS high reach it from any state.
  assign tap_reset = !tap_rst_n || (state == TEST_LOGIC_RESET);

  // capture and shift the instruction
  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tap_tdi, ir_shift[3:1]};
    end
  end

  // update the instruction
  always_ff @(posedge tck) begin
    if (tap_reset) begin
      ir <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      ir <= ir_shift;
    end
  end

  // decode the instruction, with bypass for every other code
  assign select_bist = (ir == IR_BIST);
  assign select_idcode = (ir == IR_IDCODE);

  // synchronize the engine results
  owr_sync #(.WIDTH(14)) u_result_sync (
    .clk   (tck),
    .rst_n (tap_rst_n),
    .d     ({bist_ack, bist_busy, bist_done, bist_fail}),
    .q     ({result_ack, result_busy, result_done, result_fail})
  );

  // form the BIST status
  assign result_pass = result_done && (result_fail == '0);
  assign bist_status = {2'b00, result_fail, result_pass, result_done, result_busy || bist_req || request_wait};

  // capture and shift the selected data register
  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      if (select_idcode) begin
        dr_shift <= IDCODE_VALUE;
      end else if (select_bist) begin
        dr_shift <= {16'h0000, bist_status};
      end else begin
        dr_shift <= '0;
      end
    end else if (state == SHIFT_DR) begin
      if (select_idcode) begin
        dr_shift <= {tap_tdi, dr_shift[31:1]};
      end else if (select_bist) begin
        dr_shift[15:0] <= {tap_tdi, dr_shift[15:1]};
      end else begin
        dr_shift[0] <= tap_tdi;
      end
    end
  end

  // request a run on Update-DR with bit 0 set
  assign request_start = (state == UPDATE_DR) && select_bist && dr_shift[0] && !bist_req && !request_wait;

  // Refuse a new request after a reset or a finished run until the engine has dropped
  // its acknowledge and busy, so that a request never lands on a run that is still ending.
  always_ff @(posedge tck) begin
    if (tap_reset) begin
      bist_req <= 1'b0;
      request_wait <= 1'b1;
    end else if (bist_req) begin
      if (result_ack) begin
        bist_req <= 1'b0;
        request_wait <= 1'b1;
      end
    end else if (request_wait) begin
      if (!result_ack && !result_busy) begin
        request_wait <= 1'b0;
      end
    end else if (request_start) begin
      bist_req <= 1'b1;
    end
  end

  // drive TDO on the falling edge
  logic tdo;
  logic tdo_en;

  always_ff @(negedge tck) begin
    if (!tap_rst_n) begin
      tdo <= 1'b0;
      tdo_en <= 1'b0;
    end else begin
      tdo <= ((state == SHIFT_IR) && ir_shift[0]) || ((state == SHIFT_DR) && dr_shift[0]);
      tdo_en <= (state == SHIFT_IR) || (state == SHIFT_DR);
    end
  end

  // Hold TDO and its enable low while the TAP's reset is asserted. That reset follows rst_n at once, but the flops above
  // change only on a TCK edge, and TCK may be stopped.
  assign tap_tdo = tdo && tap_rst_n;
  assign tap_tdo_en = tdo_en && tap_rst_n;

endmodule

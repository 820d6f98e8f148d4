// Memory BIST engine

module owr_mbist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         tap_rst_n,
  input  logic         bist_req,
  output logic         bist_ack,
  input  logic         frame_idle,
  output logic         busy,
  output logic         done,
  output logic [10:0]  fail,
  output logic         active,
  output logic         bist_sel,
  output logic         bist_ce,
  output logic         bist_we,
  output logic [7:0]   bist_addr,
  output logic [127:0] bist_wdata,
  output logic         bist_check,
  output logic [127:0] bist_expect,
  input  logic [10:0]  bist_fail
);

  typedef enum logic [2:0] {
    IDLE  = 3'd0,
    WAIT  = 3'd1,
    RUN   = 3'd2,
    DRAIN = 3'd3,
    ACK   = 3'd4
  } mbist_state_t;

  // March C- elements
  localparam logic [2:0] UP_W0 = 3'd0;
  localparam logic [2:0] UP_R0_W1 = 3'd1;
  localparam logic [2:0] UP_R1_W0 = 3'd2;
  localparam logic [2:0] DOWN_R0_W1 = 3'd3;
  localparam logic [2:0] DOWN_R1_W0 = 3'd4;
  localparam logic [2:0] UP_R0 = 3'd5;

  // backgrounds
  localparam logic [1:0] BACKGROUND_ZERO = 2'd0;
  localparam logic [1:0] BACKGROUND_CHECKER = 2'd2;

  // The last read result reaches the sticky bits four cycles after its request.
  localparam logic [2:0] DRAIN_CYCLES = 3'd4;

  mbist_state_t state;
  logic         tap_ready;
  logic         request_seen;
  logic         request_valid;
  logic [1:0]   background;
  logic [2:0]   element;
  logic [7:0]   address;
  logic         second_op;
  logic [2:0]   drain_count;
  logic         two_ops;
  logic         op_write;
  logic         op_value;
  logic         descending;
  logic         last_address;
  logic [7:0]   address_up;
  logic [7:0]   address_down;
  logic         last_op;
  logic         pattern_even;
  logic         pattern_odd;
  logic         data_even;
  logic         data_odd;
  logic         check_stage;
  logic         expect_stage_even;
  logic         expect_stage_odd;
  logic         expect_even;
  logic         expect_odd;

  // synchronize the request and the TAP reset level
  owr_sync #(.WIDTH(2)) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({tap_rst_n, bist_req}),
    .q     ({tap_ready, request_seen})
  );

  // Ignore the request until the TAP has seen TCK edges in reset, because its flops power up unknown.
  assign request_valid = request_seen && tap_ready;

  // decode the current operation
  assign two_ops = (element != UP_W0) && (element != UP_R0);
  assign op_write = (element == UP_W0) || second_op;
  assign descending = (element == DOWN_R0_W1) || (element == DOWN_R1_W0);
  assign last_address = descending ? (address == 8'd0) : (address == 8'd255);
  assign address_up = address + 8'd1;
  assign address_down = address - 8'd1;
  assign last_op = (background == BACKGROUND_CHECKER) && (element == UP_R0) && last_address;

  always_comb begin
    if (op_write) begin
      op_value = (element == UP_R0_W1) || (element == DOWN_R0_W1);
    end else begin
      op_value = (element == UP_R1_W0) || (element == DOWN_R1_W0);
    end
  end

  // form the background: all zero, all one, or a checkerboard by bit and address parity
  assign pattern_even = (background == BACKGROUND_CHECKER) ? address[0] : background[0];
  assign pattern_odd = (background == BACKGROUND_CHECKER) ? !address[0] : background[0];

  // sequence a run
  // Leave reset through ACK, so that a request cut off by a clk reset is acknowledged without a run
  // and no new one is taken before the TAP drops it. The bist mode holds the bist_sel register at 1
  // by case analysis, so it must stay one named register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= ACK;
      busy <= 1'b0;
      done <= 1'b0;
      bist_ack <= 1'b0;
      bist_sel <= 1'b0;
    end else begin
      unique case (state)
        IDLE: begin
          if (request_valid) begin
            state <= WAIT;
            busy <= 1'b1;
          end
        end
        WAIT: begin
          if (!request_valid) begin
            state <= IDLE;
            busy <= 1'b0;
          end else if (frame_idle) begin
            state <= RUN;
            done <= 1'b0;
            bist_sel <= 1'b1;
          end
        end
        RUN: begin
          if (last_op) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (drain_count == DRAIN_CYCLES) begin
            state <= ACK;
            busy <= 1'b0;
            done <= 1'b1;
            bist_sel <= 1'b0;
            bist_ack <= request_valid;
          end
        end
        ACK: begin
          bist_ack <= request_valid;
          if (!request_valid) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= ACK;
        end
      endcase
    end
  end

  // step through backgrounds, elements and addresses
  always_ff @(posedge clk) begin
    if (state != RUN) begin
      background <= BACKGROUND_ZERO;
      element <= UP_W0;
      address <= 8'd0;
      second_op <= 1'b0;
    end else if (two_ops && !second_op) begin
      second_op <= 1'b1;
    end else if (!last_address) begin
      second_op <= 1'b0;
      address <= descending ? address_down : address_up;
    end else if (element == UP_R0) begin
      second_op <= 1'b0;
      background <= background + 2'd1;
      element <= UP_W0;
      address <= 8'd0;
    end else begin
      second_op <= 1'b0;
      element <= element + 3'd1;
      address <= ((element == UP_R1_W0) || (element == DOWN_R0_W1)) ? 8'd255 : 8'd0;
    end
  end

  // count the drain cycles
  always_ff @(posedge clk) begin
    if (state != DRAIN) begin
      drain_count <= 3'd0;
    end else begin
      drain_count <= drain_count + 3'd1;
    end
  end

  // drive the request bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_ce <= 1'b0;
      bist_we <= 1'b0;
      bist_addr <= 8'd0;
      data_even <= 1'b0;
      data_odd <= 1'b0;
    end else begin
      bist_ce <= (state == RUN);
      bist_we <= (state == RUN) && op_write;
      bist_addr <= address;
      data_even <= pattern_even ^ op_value;
      data_odd <= pattern_odd ^ op_value;
    end
  end

  // Drive the data bus from one flop for the even bits and one for the odd bits,
  // because every background repeats every two bits. Layout buffers the fanout.
  assign bist_wdata = {64{data_odd, data_even}};

  // align the compare with read data, two cycles after the request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_stage <= 1'b0;
      bist_check <= 1'b0;
      expect_stage_even <= 1'b0;
      expect_stage_odd <= 1'b0;
      expect_even <= 1'b0;
      expect_odd <= 1'b0;
    end else begin
      check_stage <= bist_ce && !bist_we;
      bist_check <= check_stage;
      expect_stage_even <= data_even;
      expect_stage_odd <= data_odd;
      expect_even <= expect_stage_even;
      expect_odd <= expect_stage_odd;
    end
  end

  assign bist_expect = {64{expect_odd, expect_even}};

  // collect sticky fail bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= '0;
    end else if ((state == WAIT) && request_valid && frame_idle) begin
      fail <= '0;
    end else if (bist_sel) begin
      fail <= fail | bist_fail;
    end
  end

  // keep the clock running while a request or a run is in flight
  assign active = (state != IDLE) || request_valid;

endmodule

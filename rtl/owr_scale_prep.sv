// Scaling segment slopes

module owr_scale_prep (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 start,
  // only the scaling points are read here
  /* verilator lint_off UNUSEDSIGNAL */
  input  owr_pkg::owr_grain_t  grain,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                 busy,
  output logic                 done,
  output logic [12:0][23:0]    y_delta,
  output logic [8:0][23:0]     cb_delta,
  output logic [8:0][23:0]     cr_delta
);

  typedef enum logic [2:0] {
    S_IDLE,
    S_SETUP,
    S_DIVIDE,
    S_MULTIPLY,
    S_STORE
  } state_t;

  state_t           state;
  logic [1:0]       plane;
  logic [3:0]       segment;
  logic [4:0]       step;
  logic [16:0]      dividend;
  logic [7:0]       divisor;
  logic [7:0]       remainder;
  logic [16:0]      quotient;
  logic [7:0]       magnitude;
  logic             negative;
  logic [23:0]      product;
  logic             present;

  logic [15:0][7:0] points;
  logic [15:0][7:0] scales;
  logic [3:0]       count;
  logic [3:0]       last_segment;
  logic [8:0]       delta_y;
  logic [8:0]       trial;
  logic [7:0]       point_step;

  // Pick the plane's points
  always_comb begin
    case (plane)
      2'd1: begin
        points = {48'd0, grain.cb_x};
        scales = {48'd0, grain.cb_scale};
        count = grain.num_cb;
        last_segment = 4'd8;
      end
      2'd2: begin
        points = {48'd0, grain.cr_x};
        scales = {48'd0, grain.cr_scale};
        count = grain.num_cr;
        last_segment = 4'd8;
      end
      default: begin
        points = {16'd0, grain.y_x};
        scales = {16'd0, grain.y_scale};
        count = grain.num_y;
        last_segment = 4'd12;
      end
    endcase
  end

  assign point_step = points[segment + 4'd1] - points[segment];
  assign delta_y = {1'b0, scales[segment + 4'd1]} - {1'b0, scales[segment]};
  assign trial = {remainder[7:0], dividend[16]};

  // Divide 65536 + dx/2 by dx, then multiply by |dy|, one bit a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_IDLE;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        S_IDLE: begin
          if (start) begin
            plane <= 2'd0;
            segment <= 4'd0;
            state <= S_SETUP;
          end
        end

        S_SETUP: begin
          divisor <= point_step;
          dividend <= 17'h10000 + 17'(point_step >> 1);
          remainder <= '0;
          quotient <= '0;
          magnitude <= delta_y[8] ? 8'(-delta_y) : delta_y[7:0];
          negative <= delta_y[8];
          present <= ({1'b0, segment} + 5'd1) < {1'b0, count};
          step <= 5'd16;
          state <= S_DIVIDE;
        end

        S_DIVIDE: begin
          if (trial >= {1'b0, divisor}) begin
            remainder <= 8'(trial - {1'b0, divisor});
            quotient <= {quotient[15:0], 1'b1};
          end else begin
            remainder <= trial[7:0];
            quotient <= {quotient[15:0], 1'b0};
          end
          dividend <= {dividend[15:0], 1'b0};
          if (step == 5'd0) begin
            product <= '0;
            step <= 5'd7;
            state <= S_MULTIPLY;
          end else begin
            step <= step - 5'd1;
          end
        end

        S_MULTIPLY: begin
          product <= (product << 1) + (magnitude[step[2:0]] ? 24'(quotient) : 24'd0);
          if (step == 5'd0) begin
            state <= S_STORE;
          end else begin
            step <= step - 5'd1;
          end
        end

        S_STORE: begin
          if (segment == last_segment) begin
            segment <= 4'd0;
            if (plane == 2'd2) begin
              state <= S_IDLE;
              done <= 1'b1;
            end else begin
              plane <= plane + 2'd1;
              state <= S_SETUP;
            end
          end else begin
            segment <= segment + 4'd1;
            state <= S_SETUP;
          end
        end

        default: state <= S_IDLE;
      endcase
    end
  end

  // Store the signed slope modulo 2**24, which is all the lanes' products need
  logic [23:0] delta;

  assign delta = !present ? 24'd0 : (negative ? -product : product);

  always_ff @(posedge clk) begin
    if (state == S_STORE) begin
      case (plane)
        2'd1: cb_delta[segment] <= delta;
        2'd2: cr_delta[segment] <= delta;
        default: y_delta[segment] <= delta;
      endcase
    end
  end

  assign busy = (state != S_IDLE);

endmodule

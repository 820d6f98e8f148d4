// Clock gating and reset

module owr_clkrst (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic scan_mode,

  input  logic lf_valid,
  input  logic st_ready_next,
  input  logic request,
  input  logic bist_request,
  input  logic axi_outstanding,

  input  logic stager_idle,
  input  logic stager_pipe_idle,
  input  logic back_end_idle,
  input  logic back_end_work,
  input  logic core_idle,
  input  logic tmpl_write,
  input  logic bist_active,
  input  logic bist_hold,

  output logic rst_int_n,
  output logic port_rst_n,
  output logic clk_g,
  output logic clk_st,
  output logic clk_be,
  output logic lf_ready
);

  localparam logic [2:0] RESET_EDGES = 3'd4;
  localparam logic [1:0] CLOSE_DELAY = 2'd3;

  logic gate_test;

  // synchronize and stretch the reset
  logic       rst_sync_n;
  logic [2:0] hold_count;

  owr_rst_sync u_rst_sync (
    .clk    (clk),
    .arst_n (rst_n),
    .rst_n  (rst_sync_n)
  );

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      hold_count <= '0;
    end else if (hold_count != RESET_EDGES) begin
      hold_count <= hold_count + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    rst_int_n <= rst_sync_n && (hold_count == RESET_EDGES);
  end

  // Reset the handshake ports from the first edge after rst_n falls, one edge ahead of the internal reset, so that
  // no port completes a transfer while the logic behind it is already in reset.
  assign port_rst_n = rst_sync_n && rst_int_n;

  // Force every gate open from the moment rst_n is asserted until the internal reset ends, so that the port
  // registers see the first edge and each gated flop sees at least four reset edges. The synchronizer output
  // reaches the gates' test enables through their latches, which hold it while the clock is high.
  assign gate_test = scan_en || scan_mode || !port_rst_n;

  // register the wake sources ungated
  logic axi_pending;
  logic lf_seen;
  logic idle_all;

  always_ff @(posedge clk) begin
    if (!rst_int_n) begin
      axi_pending <= 1'b0;
      lf_seen <= 1'b0;
      idle_all <= 1'b0;
    end else begin
      axi_pending <= axi_outstanding;
      lf_seen <= lf_valid;
      idle_all <= stager_idle && back_end_idle && !back_end_work && core_idle && !tmpl_write && !bist_active;
    end
  end

  // Close the root gate after four quiet cycles, and only once lf_ready is already low, so that no handshake can fall on a stopped clock.
  logic       quiet;
  logic [1:0] quiet_count;
  logic       root_enable;
  logic       root_enable_next;

  assign quiet = idle_all && !lf_valid && !lf_seen && !lf_ready && !axi_pending && !request && !bist_request;

  always_ff @(posedge clk) begin
    if (!rst_int_n) begin
      quiet_count <= '0;
    end else if (!quiet) begin
      quiet_count <= '0;
    end else if (quiet_count != CLOSE_DELAY) begin
      quiet_count <= quiet_count + 2'd1;
    end
  end

  assign root_enable_next = !(quiet && (quiet_count == CLOSE_DELAY));

  always_ff @(posedge clk) begin
    if (!rst_int_n) begin
      root_enable <= 1'b1;
    end else begin
      root_enable <= root_enable_next;
    end
  end

  owr_icg u_root_gate (
    .clk         (clk),
    .enable      (root_enable),
    .test_enable (gate_test),
    .gclk        (clk_g)
  );

  // Keep the branch enables in the ungated group, so that the stager branch opens on the same edge as the root.
  logic stager_enable;
  logic stager_enable_next;
  logic back_end_enable;
  logic back_end_enable_next;

  assign stager_enable_next = root_enable_next && (lf_valid || !stager_pipe_idle);
  assign back_end_enable_next = root_enable_next && (!back_end_idle || back_end_work || tmpl_write || bist_active || axi_pending);

  always_ff @(posedge clk) begin
    if (!rst_int_n) begin
      stager_enable <= 1'b1;
      back_end_enable <= 1'b1;
    end else begin
      stager_enable <= stager_enable_next;
      back_end_enable <= back_end_enable_next;
    end
  end

  owr_icg u_stager_gate (
    .clk         (clk_g),
    .enable      (stager_enable),
    .test_enable (gate_test),
    .gclk        (clk_st)
  );

  owr_icg u_back_end_gate (
    .clk         (clk_g),
    .enable      (back_end_enable),
    .test_enable (gate_test),
    .gclk        (clk_be)
  );

  // raise lf_ready only for an open stager edge
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      lf_ready <= 1'b0;
    end else begin
      lf_ready <= stager_enable_next && st_ready_next && !bist_hold;
    end
  end

endmodule

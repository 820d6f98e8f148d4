// Root and back-end gates during BIST

module owr_bist_gate;

  longint unsigned busy_cycles = 0;
  longint unsigned closed_cycles = 0;
  real first_close_ns = -1.0;
  longint unsigned active_cycles = 0;
  longint unsigned back_end_closed = 0;
  logic was_active = 1'b0;

  // check every clk cycle after the internal reset has ended
  always @(negedge owr_tb.clk) begin
    if (owr_tb.dut.u_clkrst.rst_int_n === 1'b1 && owr_tb.dut.bist_busy === 1'b1) begin
      busy_cycles++;
      if (owr_tb.dut.u_clkrst.root_enable !== 1'b1) begin
        closed_cycles++;
        if (first_close_ns < 0.0) begin
          first_close_ns = $realtime / 1ns;
          $error("owr_bist_gate: root gate enable low while BIST is busy at %0.1f ns", first_close_ns);
        end
      end
    end
  end

  // check the back-end gate one edge after each cycle of an active March, since its enable is registered
  always @(negedge owr_tb.clk) begin
    if (owr_tb.dut.u_clkrst.rst_int_n === 1'b1) begin
      if (was_active) begin
        active_cycles++;
        if (owr_tb.dut.u_clkrst.back_end_enable !== 1'b1) begin
          back_end_closed++;
          if (back_end_closed == 1)
            $error("owr_bist_gate: back-end gate enable low after a cycle of active BIST at %0.1f ns", $realtime / 1ns);
        end
      end
      was_active = owr_tb.dut.bist_active === 1'b1;
    end else begin
      was_active = 1'b0;
    end
  end

  // report and judge at the end of the run
  final begin
    bit passed;
    passed = busy_cycles > 0 && closed_cycles == 0 && active_cycles > 0 && back_end_closed == 0;
    $display("owr_bist_gate: %0d cycles with BIST busy, root gate enable low in %0d of them", busy_cycles, closed_cycles);
    $display("owr_bist_gate: %0d cycles after active BIST, back-end gate enable low in %0d of them", active_cycles, back_end_closed);
    if (busy_cycles == 0) $display("owr_bist_gate: BIST was never busy, so nothing was checked");
    $display("owr_bist_gate: %s", passed ? "PASS" : "FAIL");
  end

endmodule

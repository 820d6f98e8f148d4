// Clock gate open-cycle counters

module owr_gate_counters;

  localparam int GATES = 3;
  localparam string NAMES[GATES] = '{"root", "stager", "back_end"};

  // The root gate stays open through the four quiet cycles that its close delay counts. A branch enable is
  // registered from its work term, so it stays open for one cycle after the work ends.
  localparam int LONGEST_IDLE[GATES] = '{4, 1, 1};

  longint unsigned total = 0;
  longint unsigned open[GATES] = '{0, 0, 0};
  longint unsigned open_idle[GATES] = '{0, 0, 0};
  longint unsigned periods[GATES] = '{0, 0, 0};
  int idle_run[GATES] = '{0, 0, 0};
  int longest_idle[GATES] = '{0, 0, 0};
  logic [GATES-1:0] enable;
  logic [GATES-1:0] work;
  logic [GATES-1:0] enable_before = '0;
  bit counting = 0;

  // take the enables and the terms that open them
  always_comb begin
    enable[0] = owr_tb.dut.u_clkrst.root_enable;
    enable[1] = owr_tb.dut.u_clkrst.stager_enable;
    enable[2] = owr_tb.dut.u_clkrst.back_end_enable;
    work[0] = !owr_tb.dut.u_clkrst.quiet;
    work[1] = owr_tb.dut.u_clkrst.lf_valid || !owr_tb.dut.u_clkrst.stager_idle;
    work[2] = !owr_tb.dut.u_clkrst.back_end_idle || owr_tb.dut.u_clkrst.back_end_work || owr_tb.dut.u_clkrst.tmpl_write
           || owr_tb.dut.u_clkrst.bist_active || owr_tb.dut.u_clkrst.axi_pending;
  end

  // count each clk cycle of the power window
  always @(negedge owr_tb.clk) begin
    counting = owr_tb.power_start_ns >= 0.0 && owr_tb.power_end_ns < 0.0;
    if (counting) begin
      total++;
      for (int g = 0; g < GATES; g++) begin
        if (enable[g] === 1'b1) open[g]++;
        if (enable[g] === 1'b1 && work[g] !== 1'b1) begin
          open_idle[g]++;
          idle_run[g]++;
          if (idle_run[g] > longest_idle[g]) longest_idle[g] = idle_run[g];
        end else begin
          idle_run[g] = 0;
        end
        if (enable[g] === 1'b1 && enable_before[g] !== 1'b1) periods[g]++;
      end
    end
    enable_before = enable;
  end

  // report and judge at the end of the run
  final begin
    int errors;
    errors = 0;
    if (owr_tb.power_start_ns < 0.0 || owr_tb.power_end_ns < 0.0 || total == 0) begin
      $display("owr_gate_counters: no power window was seen");
      errors++;
    end else begin
      $display("owr_gate_counters: window %0.1f to %0.1f ns, %0d clk cycles", owr_tb.power_start_ns, owr_tb.power_end_ns, total);
      for (int g = 0; g < GATES; g++) begin
        $display("GATE %-8s open %0d of %0d cycles (%0.1f%%) in %0d periods, %0d open cycles with no work (%0.1f%% of open), longest %0d",
                 NAMES[g], open[g], total, 100.0 * open[g] / total, periods[g], open_idle[g],
                 open[g] == 0 ? 0.0 : 100.0 * open_idle[g] / open[g], longest_idle[g]);
        if (longest_idle[g] > LONGEST_IDLE[g]) begin
          $display("owr_gate_counters: %s gate open for %0d cycles in a row with no work, at most %0d allowed",
                   NAMES[g], longest_idle[g], LONGEST_IDLE[g]);
          errors++;
        end
      end
      for (int g = 1; g < GATES; g++) begin
        if (open[g] == total) begin
          $display("owr_gate_counters: %s gate never closed in the window", NAMES[g]);
          errors++;
        end
      end
    end
    $display("owr_gate_counters: %s", errors == 0 ? "PASS" : "FAIL");
  end

endmodule

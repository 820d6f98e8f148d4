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
    work[1] = owr_tb.dut.u_clkrst.lf_valid || !owr_tb.dut.u_clkrst.stager_pipe_idle;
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

  // Local gates of register groups. Each opens on the load of its group, so it may stay open for at most one
  // cycle in a row with no work. The frame gate's work is a start, a bank write gate's work is the macro write on the
  // next edge, and a pclk group's work is an APB write answered to the group's addresses (a response for the read
  // data register). A reset opens every group's gate and counts as work. The share of open cycles is counted over
  // the power window, and the closing rule over the whole run, since loads are rare inside the window.
  localparam int LOCALS = 7;
  localparam string LOCAL_NAMES[LOCALS] = '{"frame_copy", "tmpl_write", "stripe_write",
                                           "pclk_frame", "pclk_grain", "pclk_tmpl", "pclk_read"};
  localparam int LOCAL_LONGEST_IDLE = 1;

  longint unsigned local_total[LOCALS] = '{default: 0};
  longint unsigned local_open[LOCALS] = '{default: 0};
  longint unsigned local_open_idle[LOCALS] = '{default: 0};
  longint unsigned run_open[LOCALS] = '{default: 0};
  longint unsigned run_work[LOCALS] = '{default: 0};
  int local_idle_run[LOCALS][16] = '{default: '{default: 0}};
  int local_longest_idle[LOCALS] = '{default: 0};
  longint unsigned pclk_cycles = 0;
  logic [3:0] tmpl_enable_before = '0;
  logic [5:0] stripe_enable_before = '0;

  // count one group of gates that share a work term, open and work given per gate
  function automatic void count_local(int g, int gates, logic [15:0] open_now, logic [15:0] work_now);
    for (int i = 0; i < gates; i++) begin
      if (counting) begin
        local_total[g]++;
        if (open_now[i] === 1'b1) local_open[g]++;
        if (open_now[i] === 1'b1 && work_now[i] !== 1'b1) local_open_idle[g]++;
      end
      if (open_now[i] === 1'b1) run_open[g]++;
      if (work_now[i] === 1'b1) run_work[g]++;
      if (open_now[i] === 1'b1 && work_now[i] !== 1'b1) begin
        local_idle_run[g][i]++;
        if (local_idle_run[g][i] > local_longest_idle[g]) local_longest_idle[g] = local_idle_run[g][i];
      end else begin
        local_idle_run[g][i] = 0;
      end
    end
  endfunction

  // clk gates: the enable seen one edge earlier against the macro's write on this one
  always @(negedge owr_tb.clk) begin
    logic [15:0] open_now;
    logic [15:0] work_now;
    begin
      open_now = '0;
      work_now = '0;
      open_now[0] = owr_tb.dut.u_frame.frame_enable;
      work_now[0] = owr_tb.dut.u_frame.frame_start || !owr_tb.dut.u_frame.rst_n;
      count_local(0, 1, open_now, work_now);
      open_now = '0;
      work_now = '0;
      for (int b = 0; b < 4; b++) open_now[b] = tmpl_enable_before[b];
      work_now[0] = owr_tb.dut.u_tmpl.g_bank[0].u_bank.ce_q && owr_tb.dut.u_tmpl.g_bank[0].u_bank.we_q;
      work_now[1] = owr_tb.dut.u_tmpl.g_bank[1].u_bank.ce_q && owr_tb.dut.u_tmpl.g_bank[1].u_bank.we_q;
      work_now[2] = owr_tb.dut.u_tmpl.g_bank[2].u_bank.ce_q && owr_tb.dut.u_tmpl.g_bank[2].u_bank.we_q;
      work_now[3] = owr_tb.dut.u_tmpl.g_bank[3].u_bank.ce_q && owr_tb.dut.u_tmpl.g_bank[3].u_bank.we_q;
      count_local(1, 4, open_now, work_now);
      open_now = '0;
      work_now = '0;
      for (int b = 0; b < 6; b++) open_now[b] = stripe_enable_before[b];
      work_now[0] = owr_tb.dut.u_stripe_buf.g_bank[0].u_sram.ce_q && owr_tb.dut.u_stripe_buf.g_bank[0].u_sram.we_q;
      work_now[1] = owr_tb.dut.u_stripe_buf.g_bank[1].u_sram.ce_q && owr_tb.dut.u_stripe_buf.g_bank[1].u_sram.we_q;
      work_now[2] = owr_tb.dut.u_stripe_buf.g_bank[2].u_sram.ce_q && owr_tb.dut.u_stripe_buf.g_bank[2].u_sram.we_q;
      work_now[3] = owr_tb.dut.u_stripe_buf.g_bank[3].u_sram.ce_q && owr_tb.dut.u_stripe_buf.g_bank[3].u_sram.we_q;
      work_now[4] = owr_tb.dut.u_stripe_buf.g_bank[4].u_sram.ce_q && owr_tb.dut.u_stripe_buf.g_bank[4].u_sram.we_q;
      work_now[5] = owr_tb.dut.u_stripe_buf.g_bank[5].u_sram.ce_q && owr_tb.dut.u_stripe_buf.g_bank[5].u_sram.we_q;
      count_local(2, 6, open_now, work_now);
    end
    tmpl_enable_before = {owr_tb.dut.u_tmpl.g_bank[3].u_bank.write_enable, owr_tb.dut.u_tmpl.g_bank[2].u_bank.write_enable,
                          owr_tb.dut.u_tmpl.g_bank[1].u_bank.write_enable, owr_tb.dut.u_tmpl.g_bank[0].u_bank.write_enable};
    stripe_enable_before = {owr_tb.dut.u_stripe_buf.g_bank[5].u_sram.write_enable,
                            owr_tb.dut.u_stripe_buf.g_bank[4].u_sram.write_enable,
                            owr_tb.dut.u_stripe_buf.g_bank[3].u_sram.write_enable,
                            owr_tb.dut.u_stripe_buf.g_bank[2].u_sram.write_enable,
                            owr_tb.dut.u_stripe_buf.g_bank[1].u_sram.write_enable,
                            owr_tb.dut.u_stripe_buf.g_bank[0].u_sram.write_enable};
  end

  // pclk gates: an answered write to the group's words, or a response for the read data register
  always @(negedge owr_tb.pclk) begin
    logic [15:0] open_now;
    logic [15:0] work_now;
    logic reset;
    logic write;
    begin
      if (counting) pclk_cycles++;
      reset = !owr_tb.dut.u_regs.rst_n;
      write = owr_tb.dut.u_regs.write;
      open_now = '0;
      work_now = '0;
      open_now[0] = owr_tb.dut.u_regs.frame_enable;
      work_now[0] = reset || (write && owr_tb.dut.u_regs.word >= 10'h004 && owr_tb.dut.u_regs.word <= 10'h00E);
      count_local(3, 1, open_now, work_now);
      open_now[0] = owr_tb.dut.u_regs.grain_enable;
      work_now[0] = reset || (write && ((owr_tb.dut.u_regs.word >= 10'h010 && owr_tb.dut.u_regs.word <= 10'h013)
                                        || (owr_tb.dut.u_regs.word >= 10'h020 && owr_tb.dut.u_regs.word <= 10'h04F)));
      count_local(4, 1, open_now, work_now);
      open_now[0] = owr_tb.dut.u_regs.tmpl_enable;
      work_now[0] = reset || (write && owr_tb.dut.u_regs.word >= 10'h084 && owr_tb.dut.u_regs.word <= 10'h087);
      count_local(5, 1, open_now, work_now);
      open_now[0] = owr_tb.dut.u_regs.read_enable;
      work_now[0] = reset || owr_tb.dut.u_regs.respond;
      count_local(6, 1, open_now, work_now);
    end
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
      $display("owr_gate_counters: %0d pclk cycles in the window", pclk_cycles);
      for (int g = 0; g < LOCALS; g++) begin
        $display("GATE %-12s open %0d of %0d gate cycles (%0.2f%%), %0d open cycles with no work; whole run: open %0d, work %0d, longest open with no work %0d",
                 LOCAL_NAMES[g], local_open[g], local_total[g],
                 local_total[g] == 0 ? 0.0 : 100.0 * local_open[g] / local_total[g], local_open_idle[g],
                 run_open[g], run_work[g], local_longest_idle[g]);
        if (local_total[g] == 0) begin
          $display("owr_gate_counters: %s gate was not counted in the window", LOCAL_NAMES[g]);
          errors++;
        end
        if (local_longest_idle[g] > LOCAL_LONGEST_IDLE) begin
          $display("owr_gate_counters: %s gate open for %0d cycles in a row with no work, at most %0d allowed",
                   LOCAL_NAMES[g], local_longest_idle[g], LOCAL_LONGEST_IDLE);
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

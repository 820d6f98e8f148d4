// Unknown outputs after reset

`timescale 1ns / 1ps

module owr_xprop_tb;

  localparam int RESET_TCK_CYCLES = 8;
  localparam int TMS_TCK_CYCLES = 6;
  localparam int WATCH_CLK_CYCLES = 400;
  localparam int PULSE_CLK_CYCLES = 8;
  localparam real TCK_PERIOD_NS = 40.0;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         lf_valid = 1'b0;
  logic         lf_ready;
  logic [63:0]  lf_data = '0;
  logic [7:0]   lf_sb_x = '0;
  logic [7:0]   lf_sb_y = '0;
  logic         lf_first = 1'b0;
  logic [3:0]   axi_awid;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic [3:0]   axi_awcache;
  logic [2:0]   axi_awprot;
  logic         axi_awvalid;
  logic         axi_awready = 1'b0;
  logic [127:0] axi_wdata;
  logic [15:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_wvalid;
  logic         axi_wready = 1'b0;
  logic [3:0]   axi_bid = '0;
  logic [1:0]   axi_bresp = '0;
  logic         axi_bvalid = 1'b0;
  logic         axi_bready;
  logic         pclk = 1'b0;
  logic         presetn;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;
  logic         tck = 1'b0;
  logic         tap_tms = 1'b1;
  logic         tap_tdi = 1'b0;
  logic         tap_tdo;
  logic         tap_tdo_en;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  owr dut (.*);

  // With +tck_stopped, TCK is held low from power-up to the end
  bit tck_stopped;

  initial tck_stopped = $test$plusargs("tck_stopped");

  // Run the bench clocks, each from its own phase
  always #0.5 clk = ~clk;
  always #5 pclk = ~pclk;
  always #20 tck = tck_stopped ? 1'b0 : ~tck;

  // Gather the control outputs, which must be 0 or 1, and the payload outputs, which must not float
  localparam int CONTROLS = 8;
  localparam int PAYLOADS = 13;
  localparam int WIDEST = 128;

  logic [CONTROLS-1:0] control;
  string control_name [CONTROLS] = '{"lf_ready", "axi_awvalid", "axi_wvalid", "axi_bready",
                                     "apb_pready", "apb_pslverr", "irq", "tap_tdo_en"};
  assign control = {tap_tdo_en, irq, apb_pslverr, apb_pready, axi_bready, axi_wvalid, axi_awvalid, lf_ready};

  logic [WIDEST-1:0] payload [PAYLOADS];
  string payload_name [PAYLOADS] = '{"axi_awid", "axi_awaddr", "axi_awlen", "axi_awsize", "axi_awburst",
                                     "axi_awcache", "axi_awprot", "axi_wdata", "axi_wstrb", "axi_wlast",
                                     "apb_prdata", "tap_tdo", "scan_out"};
  int payload_width [PAYLOADS] = '{4, 40, 8, 3, 2, 4, 3, 128, 16, 1, 32, 1, 16};
  assign payload[0] = WIDEST'(axi_awid);
  assign payload[1] = WIDEST'(axi_awaddr);
  assign payload[2] = WIDEST'(axi_awlen);
  assign payload[3] = WIDEST'(axi_awsize);
  assign payload[4] = WIDEST'(axi_awburst);
  assign payload[5] = WIDEST'(axi_awcache);
  assign payload[6] = WIDEST'(axi_awprot);
  assign payload[7] = axi_wdata;
  assign payload[8] = WIDEST'(axi_wstrb);
  assign payload[9] = WIDEST'(axi_wlast);
  assign payload[10] = WIDEST'(apb_prdata);
  assign payload[11] = WIDEST'(tap_tdo);
  assign payload[12] = WIDEST'(scan_out);

  int unknown_seen [CONTROLS];
  int float_seen [PAYLOADS];
  bit watching = 0;
  int failures;

  // With TCK stopped the TAP stays in reset from the first rst_n on, so
  // tap_tdo_en must be 0 in every sample, the reset included
  int tdo_en_seen = 0;

  always @(negedge clk) begin
    if (tck_stopped && tap_tdo_en !== 1'b0) begin
      if (tdo_en_seen == 0) begin
        $display("owr_xprop_tb: tap_tdo_en is %b with TCK stopped at %0t ps", tap_tdo_en, $time);
      end
      tdo_en_seen++;
    end
  end

  function automatic bit floats(logic [WIDEST-1:0] value, int width);
    for (int index = 0; index < width; index++) begin
      if (value[index] === 1'bz) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Sample every output at each falling clk edge of the watch window
  always @(negedge clk) begin
    if (watching) begin
      for (int port = 0; port < CONTROLS; port++) begin
        if ($isunknown(control[port])) begin
          if (unknown_seen[port] == 0) begin
            $display("owr_xprop_tb: %s is %b at %0t ps", control_name[port], control[port], $time);
          end
          unknown_seen[port]++;
        end
      end
      for (int port = 0; port < PAYLOADS; port++) begin
        if (floats(payload[port], payload_width[port])) begin
          if (float_seen[port] == 0) begin
            $display("owr_xprop_tb: %s floats at %0t ps", payload_name[port], $time);
          end
          float_seen[port]++;
        end
      end
    end
  end

  initial begin
    for (int port = 0; port < CONTROLS; port++) begin
      unknown_seen[port] = 0;
    end
    for (int port = 0; port < PAYLOADS; port++) begin
      float_seen[port] = 0;
    end

    // Assert both resets just after power-up. A reset that is low from time 0 gives the asynchronous resets no falling
    // edge, and with TCK stopped the TAP's reset synchronizer would then never be reset.
    #0.1;
    rst_n = 1'b0;
    presetn = 1'b0;

    // Hold both resets and TMS high from power-up. A stopped TCK is stood in for by the time of its cycles.
    $display("owr_xprop_tb: rst_n and presetn low, tap_tms high for %0d TCK cycles%s", RESET_TCK_CYCLES,
             tck_stopped ? " of time, TCK stopped" : "");
    if (tck_stopped) #(RESET_TCK_CYCLES * TCK_PERIOD_NS * 1ns);
    else repeat (RESET_TCK_CYCLES) @(negedge tck);

    // Release the resets, then keep TMS high long enough to reset the TAP by itself
    rst_n = 1'b1;
    presetn = 1'b1;
    $display("owr_xprop_tb: resets released at %0t ps, tap_tms high for %0d more TCK cycles", $time, TMS_TCK_CYCLES);
    if (tck_stopped) #(TMS_TCK_CYCLES * TCK_PERIOD_NS * 1ns);
    else repeat (TMS_TCK_CYCLES) @(negedge tck);
    tap_tms = 1'b0;

    // Watch every output with all inputs idle
    $display("owr_xprop_tb: watching the outputs for %0d clk cycles from %0t ps", WATCH_CLK_CYCLES, $time);
    watching = 1;
    repeat (WATCH_CLK_CYCLES) @(negedge clk);

    // Pulse rst_n once more with TCK still stopped and keep watching
    if (tck_stopped) begin
      $display("owr_xprop_tb: rst_n low for %0d clk cycles at %0t ps, then %0d more clk cycles", PULSE_CLK_CYCLES, $time,
               WATCH_CLK_CYCLES);
      rst_n = 1'b0;
      repeat (PULSE_CLK_CYCLES) @(negedge clk);
      rst_n = 1'b1;
      repeat (WATCH_CLK_CYCLES) @(negedge clk);
    end
    watching = 0;

    // Judge every port
    failures = 0;
    for (int port = 0; port < CONTROLS; port++) begin
      $display("owr_xprop_tb: %s %s", control_name[port],
               unknown_seen[port] == 0 ? "known" : $sformatf("unknown in %0d samples", unknown_seen[port]));
      failures += unknown_seen[port] != 0;
    end
    for (int port = 0; port < PAYLOADS; port++) begin
      failures += float_seen[port] != 0;
    end
    if (tck_stopped) begin
      $display("owr_xprop_tb: tap_tdo_en with TCK stopped %s",
               tdo_en_seen == 0 ? "0 in every sample" : $sformatf("not 0 in %0d samples", tdo_en_seen));
      failures += tdo_en_seen != 0;
    end
    if (failures == 0) begin
      $display("owr_xprop_tb: PASS %0d control outputs known, no output floats%s", CONTROLS,
               tck_stopped ? ", tap_tdo_en 0 with TCK stopped" : "");
    end else begin
      $error("owr_xprop_tb: FAIL %0d outputs unknown or floating", failures);
    end
    $finish;
  end

endmodule

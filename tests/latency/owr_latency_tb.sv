// First stripe write after a wake

`timescale 1ns / 1ps

package owr_latency_pkg;

  // macro activity, filled by the probes bound into the macro models
  int macros = 0;
  real last_edge_ns = -1.0;
  int unsigned stripe_writes = 0;
  int unsigned enable_toggles = 0;
  real first_write_ns = -1.0;
  bit armed = 0;

  function automatic int register_macro();
    macros++;
    return macros - 1;
  endfunction

endpackage

module owr_latency_probe (
  input logic clk,
  input logic ce_in,
  input logic we_in
);

  bit stripe;

  initial begin
    string path;
    path = $sformatf("%m");
    stripe = 1'b0;
    for (int k = 0; k + 12 <= path.len(); k++)
      if (path.substr(k, k + 11) == "u_stripe_buf") stripe = 1'b1;
    void'(owr_latency_pkg::register_macro());
  end

  always @(posedge clk) begin
    owr_latency_pkg::last_edge_ns = $realtime;
    if (stripe && ce_in === 1'b1 && we_in === 1'b1) begin
      owr_latency_pkg::stripe_writes++;
      if (owr_latency_pkg::armed && owr_latency_pkg::first_write_ns < 0.0) owr_latency_pkg::first_write_ns = $realtime;
    end
  end

  always @(ce_in) owr_latency_pkg::enable_toggles++;

endmodule

bind fakeram_256x128 owr_latency_probe u_latency_probe (.clk(clk), .ce_in(ce_in), .we_in(we_in));
bind fakeram7_256x32 owr_latency_probe u_latency_probe (.clk(clk), .ce_in(ce_in), .we_in(we_in));

module owr_latency_tb;

  localparam real PERIOD = 1.0;
  localparam int BEATS = 1536;
  localparam int FRAMES = 3;
  localparam int MAXIMUM_EDGES = 6;
  localparam int QUIET_CYCLES = 2000;
  localparam int GAP_CYCLES = 400;
  localparam int IDLE_CYCLES = 2000;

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
  logic         axi_awready = 1'b1;
  logic [127:0] axi_wdata;
  logic [15:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_wvalid;
  logic         axi_wready = 1'b1;
  logic [3:0]   axi_bid = '0;
  logic [1:0]   axi_bresp = '0;
  logic         axi_bvalid = 1'b0;
  logic         axi_bready;
  logic         pclk = 1'b0;
  logic         presetn = 1'b0;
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

  // Run clk and pclk from their own phases, TCK stays stopped
  initial begin
    #0.31;
    forever #(PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    #3.7;
    forever #5 pclk = ~pclk;
  end

  int errors = 0;

  function automatic void fail(string text);
    errors++;
    $display("[%0.1f ns] ERROR: %s", $realtime, text);
  endfunction

  function automatic bit gate_closed();
    return owr_latency_pkg::last_edge_ns < $realtime - 3.0 * PERIOD;
  endfunction

  // Answer every burst one cycle after its last beat
  int unsigned bursts_done = 0;
  int unsigned responses = 0;
  bit response_ready = 0;

  always @(negedge clk) begin
    if (axi_wvalid === 1'b1 && axi_wlast === 1'b1) bursts_done++;
    if (axi_bvalid && response_ready) begin
      axi_bvalid = 1'b0;
      responses++;
    end
    if (!axi_bvalid && responses < bursts_done) axi_bvalid = 1'b1;
    response_ready = (axi_bready === 1'b1);
  end

  // Check that no beat is taken at an edge that the macros did not see
  bit ready_before_edge = 0;
  int unsigned beats_taken = 0;

  always @(negedge clk) begin
    if (rst_n && ready_before_edge && owr_latency_pkg::last_edge_ns < $realtime - 0.75 * PERIOD)
      fail("lf_ready high at an edge that did not reach the macros");
    ready_before_edge = (lf_ready === 1'b1);
  end

  // Time each wake from the first edge with lf_valid high
  real wake_ns;
  int wakes = 0;
  int worst = 0;

  always @(negedge clk) begin
    int edges;
    if (owr_latency_pkg::armed) begin
      if (owr_latency_pkg::first_write_ns >= 0.0) begin
        edges = $rtoi((owr_latency_pkg::first_write_ns - wake_ns) / PERIOD + 1.5);
        $display("LATENCY first_write_edges %0d", edges);
        wakes++;
        if (edges > worst) worst = edges;
        if (edges > MAXIMUM_EDGES) fail($sformatf("first stripe write at edge %0d of the wake", edges));
        owr_latency_pkg::armed = 1'b0;
      end else if ($realtime > wake_ns + 12.0 * PERIOD) begin
        fail("no stripe write within 12 edges of the wake");
        owr_latency_pkg::armed = 1'b0;
      end
    end
  end

  // APB access
  task automatic apb(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] result);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    do @(negedge pclk); while (apb_pready !== 1'b1);
    result = apb_prdata;
    if (apb_pslverr !== 1'b0) fail($sformatf("PSLVERR on 0x%03h", address));
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Offer beats first to last of superblock (0,0), one at a time
  task automatic send(int first, int last);
    for (int beat = first; beat <= last; beat++) begin
      @(negedge clk);
      if (gate_closed() && !owr_latency_pkg::armed) begin
        owr_latency_pkg::first_write_ns = -1.0;
        owr_latency_pkg::armed = 1'b1;
        wake_ns = $realtime + PERIOD / 2.0;
      end
      lf_valid = 1'b1;
      lf_first = (beat == 0);
      lf_data = {16'(4 * beat + 3), 16'(4 * beat + 2), 16'(4 * beat + 1), 16'(4 * beat)} & {4{16'h03ff}};
      while (lf_ready !== 1'b1) @(negedge clk);
      beats_taken++;
    end
    @(negedge clk);
    lf_valid = 1'b0;
  endtask

  task automatic wait_quiet(string what);
    repeat (QUIET_CYCLES) @(negedge clk);
    if (!gate_closed()) fail($sformatf("root gate still open %0d cycles after %s", QUIET_CYCLES, what));
  endtask

  logic [31:0] value;
  int unsigned writes;
  int unsigned toggles;

  initial begin
    // power up and release both resets
    // Drive rst_n low after time 0, because the TAP's reset synchronizer asserts on its falling edge
    $display("owr_latency_tb: power-up");
    #1;
    rst_n = 1'b0;
    #200;
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (20) @(negedge pclk);
    if (owr_latency_pkg::macros != 11) fail($sformatf("%0d macro models found, expected 11", owr_latency_pkg::macros));

    // program a 64x64 P010 frame without grain
    apb(1'b1, 12'h010, 32'h0040_0040, value);
    apb(1'b1, 12'h018, 32'h0040_0040, value);
    apb(1'b1, 12'h01C, 32'h0000_0011, value);
    apb(1'b1, 12'h020, 32'h1000_0000, value);
    apb(1'b1, 12'h028, 32'd128, value);
    apb(1'b1, 12'h030, 32'h1001_0000, value);
    apb(1'b1, 12'h038, 32'd128, value);

    for (int frame = 0; frame < FRAMES; frame++) begin
      $display("owr_latency_tb: frame %0d", frame);
      apb(1'b1, 12'h004, 32'h1, value);
      wait_quiet("START");

      // single beat, gap, then the rest back to back
      writes = owr_latency_pkg::stripe_writes;
      send(0, 0);
      repeat (GAP_CYCLES) @(negedge clk);
      send(1, BEATS - 1);

      // wait for DONE and clear it
      do apb(1'b0, 12'h008, 32'h0, value); while (!value[8]);
      apb(1'b1, 12'h008, 32'h100, value);
      if (owr_latency_pkg::stripe_writes - writes != BEATS)
        fail($sformatf("%0d stripe writes for %0d beats", owr_latency_pkg::stripe_writes - writes, BEATS));
    end

    // idle window with the macro clocks and enables still
    wait_quiet("the last frame");
    writes = owr_latency_pkg::stripe_writes;
    toggles = owr_latency_pkg::enable_toggles;
    repeat (IDLE_CYCLES) @(negedge clk);
    if (!gate_closed()) fail("macro clocks running while idle");
    if (owr_latency_pkg::enable_toggles != toggles) fail("macro enables toggled while idle");
    $display("owr_latency_tb: %0d wakes, worst %0d edges to the first stripe write", wakes, worst);
    if (wakes < FRAMES) fail($sformatf("%0d wakes timed, expected at least %0d", wakes, FRAMES));

    if (errors == 0) begin
      $display("owr_latency_tb: PASS");
      $display("BENCH PASS");
    end else begin
      $display("owr_latency_tb: FAIL, %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #200us;
    fail("watchdog: run still going after 200 us");
    $display("owr_latency_tb: FAIL");
    $display("BENCH FAIL");
    $finish;
  end

endmodule

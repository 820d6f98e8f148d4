// Scan shift testbench

`timescale 1ns / 1ps

module owr_scan_tb;

  `include "scan_chains.svh"

  localparam int PATTERN_BITS = 128;
  localparam int SHOWN_ERRORS = 4;

  logic         clk = 1'b1;
  logic         rst_n = 1'b1;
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
  logic         pclk = 1'b1;
  logic         presetn = 1'b1;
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
  logic         scan_en = 1'b1;
  logic         scan_mode = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  owr dut (.*);

  // Run both scan clocks in phase at 100 MHz, falling edge first
  always #5 clk = ~clk;
  always #5 pclk = ~pclk;

  // Walking one, walking zero, alternating bits, then pairs (0011)
  function automatic logic pattern(int index);
    if (index < 16) begin
      return index == 5;
    end
    if (index < 32) begin
      return index != 21;
    end
    if (index < 64) begin
      return index[0];
    end
    return index[1];
  endfunction

  int longest;
  int errors [SCAN_CHAINS];
  int checked [SCAN_CHAINS];
  int failed_chains;

  initial begin
    longest = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      errors[chain] = 0;
      checked[chain] = 0;
      if (CHAIN_LENGTH[chain] > longest) begin
        longest = CHAIN_LENGTH[chain];
      end
      $display("owr_scan_tb: chain %0d has %0d flops on %s, %s", chain, CHAIN_LENGTH[chain],
               CHAIN_ON_PCLK[chain] ? "pclk" : "clk", CHAIN_INVERTS[chain] ? "inverting" : "not inverting");
    end
    $display("owr_scan_tb: shifting %0d cycles with scan_mode and scan_en at 1", longest + PATTERN_BITS);

    // Compare each scan_out, then drive the next bit, at every falling edge
    // Edge number shift has clocked in bits 0 to shift-1, so a chain of length L shows bit shift-L.
    for (int shift = 0; shift < longest + PATTERN_BITS; shift++) begin
      @(negedge clk);
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        int bit_index;
        logic expected;
        bit_index = shift - CHAIN_LENGTH[chain];
        if (bit_index >= 0 && bit_index < PATTERN_BITS) begin
          expected = pattern(bit_index) ^ CHAIN_INVERTS[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (errors[chain] <= SHOWN_ERRORS) begin
              $display("owr_scan_tb: chain %0d bit %0d after %0d edges: scan_out %b, expected %b",
                       chain, bit_index, shift, scan_out[chain], expected);
            end
          end
          if (bit_index == PATTERN_BITS - 1) begin
            $display("owr_scan_tb: chain %0d done, %0d of %0d bits wrong", chain, errors[chain], checked[chain]);
          end
        end
      end
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        scan_in[chain] = pattern(shift);
      end
    end

    // Judge every chain
    failed_chains = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      if (errors[chain] != 0 || checked[chain] != PATTERN_BITS) begin
        failed_chains++;
      end
    end
    if (failed_chains == 0) begin
      $display("owr_scan_tb: PASS %0d chains shifted %0d bits each", SCAN_CHAINS, PATTERN_BITS);
    end else begin
      $error("owr_scan_tb: FAIL %0d of %0d chains", failed_chains, SCAN_CHAINS);
    end
    $finish;
  end

endmodule

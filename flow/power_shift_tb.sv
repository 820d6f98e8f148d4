// Scan shift with a dump for power

`timescale 1ns / 1ps

module owr_power_shift_tb;

  owr_scan_tb bench ();

  string dump_file;
  real window_start;

  // Dump from the edge after the longest chain has filled, when no flop holds X, to the end of the shift
  initial begin
    if (!$value$plusargs("power_vcd=%s", dump_file)) begin
      $fatal(1, "owr_power_shift_tb: no +power_vcd=FILE given");
    end
    #1;
    window_start = 10.0 * bench.longest + 10.0;
    $display("owr_power_shift_tb: dumping %s from %0.1f ns", dump_file, window_start);
    $display("FIGURE power_start_ns %0.1f", window_start);
    #(window_start - 1.0);
    $dumpfile(dump_file);
    $dumpvars(0, bench.dut);
  end

  final begin
    $display("FIGURE power_end_ns %0.1f", $realtime);
    if (bench.failed_chains == 0 && bench.longest > 0) begin
      $display("owr_power_shift_tb: PASS shift dumped over %0.1f ns", $realtime - window_start);
    end else begin
      $display("owr_power_shift_tb: FAIL the shift did not pass");
    end
  end

endmodule

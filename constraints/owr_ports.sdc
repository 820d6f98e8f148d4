# Output writer interfaces

# Drive every input and load every output, the far AXI fabric twice as much
set axi_out [get_ports {axi_awid* axi_awaddr* axi_awlen* axi_awsize* axi_awburst* axi_awcache* axi_awprot* axi_awvalid
                        axi_wdata* axi_wstrb* axi_wlast axi_wvalid axi_bready}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 $axi_out

source /opt/signoff/sdc.tcl

# Loop-filter stream
set clk_ports [at_mean_arrival clk]
set stream_in [get_ports {lf_valid lf_data* lf_sb_x* lf_sb_y* lf_first}]
set_input_delay {*}$clk_ports -max 400 $stream_in
set_input_delay {*}$clk_ports -min 0 $stream_in
set_output_delay {*}$clk_ports -max 400 [get_ports lf_ready]
set_output_delay {*}$clk_ports -min 0 [get_ports lf_ready]

# AXI4 write manager
set axi_in [get_ports {axi_awready axi_wready axi_bid* axi_bresp* axi_bvalid}]
set_input_delay {*}$clk_ports -max 550 $axi_in
set_input_delay {*}$clk_ports -min 0 $axi_in
set_output_delay {*}$clk_ports -max 550 $axi_out
set_output_delay {*}$clk_ports -min 0 $axi_out

# APB and interrupt
set pclk_ports [at_mean_arrival pclk]
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr irq}]
set_input_delay {*}$pclk_ports -max 4500 $apb_in
set_input_delay {*}$pclk_ports -min 0 $apb_in
set_output_delay {*}$pclk_ports -max 4500 $apb_out
set_output_delay {*}$pclk_ports -min 0 $apb_out

# Test port at 45% of TCK
set tck_ports [at_mean_arrival tck]
set_input_delay {*}$tck_ports -max 18000 [get_ports {tap_tms tap_tdi}]
set_input_delay {*}$tck_ports -min 0 [get_ports {tap_tms tap_tdi}]
set_output_delay {*}$tck_ports -max 18000 [get_ports {tap_tdo tap_tdo_en}]
set_output_delay {*}$tck_ports -min 0 [get_ports {tap_tdo tap_tdo_en}]

# Scan at 40% of the clk period, the last two chains on pclk
set scan_budget [expr {0.4 * $clk_period}]
set scan_clk_in [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
                            scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set scan_clk_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
                             scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_input_delay {*}$clk_ports -max $scan_budget $scan_clk_in
set_input_delay {*}$clk_ports -min 0 $scan_clk_in
set_output_delay {*}$clk_ports -max $scan_budget $scan_clk_out
set_output_delay {*}$clk_ports -min 0 $scan_clk_out
set_input_delay {*}$pclk_ports -max 4000 [get_ports {scan_in[14] scan_in[15]}]
set_input_delay {*}$pclk_ports -min 0 [get_ports {scan_in[14] scan_in[15]}]
set_output_delay {*}$pclk_ports -max 4000 [get_ports {scan_out[14] scan_out[15]}]
set_output_delay {*}$pclk_ports -min 0 [get_ports {scan_out[14] scan_out[15]}]

# The resets assert asynchronously and are released through synchronizers, so they are bounded, not clocked.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# Every crossing is a synchronized four-phase handshake or data that it qualifies, bounded to one clk period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]

# Synchronizers take care of hold between the asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# Output writer synthesis

set out [lindex $argv 0]
set sdc [lindex $argv 1]
set sources [lrange $argv 2 end]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set vts $::env(SYNTH_VTS)
set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner, RVT first, the SRAMs last
foreach vt $vts {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_256x32.lib

# Bar the platform's congestion cells and the scan flops
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*}

# Keep flops and clock cells off SLVT, which leaks too much for the idle budget
if {"SLVT" in $vts} {
  set_dont_use {DFF*_SL DHL*_SL DLL*_SL ICG*_SL BUF*_SL}
}

# Keep every register under its RTL name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Infer clock gates with the kit cell
set_clock_gating -cells ICGx1_ASAP7_75t_R

read_rtl -top owr {*}$sources
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/stages
write_hints $out/hints

# Write the netlist and reports
write_netlist $out/owr.v
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
write_register_record $out/registers.tsv

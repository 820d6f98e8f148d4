# Taps and power grid

source flow/settings.tcl
source flow/platform.tcl

read_db $::env(LAYOUT_DIR)/2_scan.odb
read_sdc $::env(SDC)

# Cut rows round the macros and place taps
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid from rails to the M8 and M9 meshes
# VDD and VSS alternate on M9 every 5 um from the bump columns, so that every 16 um pad of the checkerboard
# covers a whole strap of its own net. Only supplies use M8 and M9, so both are made wide.
set core_x [expr {[[[ord::get_db_block] getCoreArea] xMin] / double([[ord::get_db] getDbuPerMicron])}]
set m9_width 4.0
set m9_gap 1.0
set m9_pitch [expr {2 * ($m9_width + $m9_gap)}]
set m9_offset [expr {fmod($bump_offset - $core_x - ($m9_width + $m9_gap) / 2.0, $m9_pitch)}]
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_gap -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the M6 to M7 cuts wider, since the default 34 nm breaks the V6 spacing rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# Space the M8 to M9 cuts too, or the merged layout fails its wire check.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the SRAM supply pins on M4 to the M5 straps that cross them
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram7_256x32} -halo $macro_halo -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Stop on a supply that is not connected
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $::env(LAYOUT_DIR)/3_power.odb
write_def $::env(LAYOUT_DIR)/3_power.def

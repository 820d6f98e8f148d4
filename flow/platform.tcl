# ASAP7 views for the layout

set platform $::env(PLATFORM_DIR)

# Read the technology, cells and SRAMs
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VTS) {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x32.lef

# Read the slow corner, RVT first
foreach vt $::env(VTS) {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib

# Set wire values, with M8 and M9 from the extraction rules
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.3e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.3e-1

# Bar the congestion cells, and the scan flops that only the swap may place
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* ICG*}

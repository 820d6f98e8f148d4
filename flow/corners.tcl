# ASAP7 views at the slow and fast corners, or at those in view_corners

set platform $::env(PLATFORM_DIR)

# Read the technology, cells and SRAMs
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VTS) {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x32.lef

# Read the corners, RVT first
# The fast corner ships two SIMPLE libraries, and the older one matches the slow corner's date.
if {![info exists view_corners]} {
  set view_corners {slow fast}
}
define_corners {*}$view_corners
foreach corner $view_corners {
  set tag [dict get {slow SS fast FF} $corner]
  foreach vt $::env(VTS) {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
      read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]] 0]
    }
  }

  # The SRAMs have a typical view alone, so it stands in at both corners and the SDC derates it.
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeram7_256x32.lib
}

# Set wire values, with M8 and M9 from the extraction rules
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.3e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.3e-1

# Bar the congestion cells, the scan flops and the clock inverters, but free the HB delay cells for hold repair
# Repair used CKINVDC cells in the scan_en tree, where the scan check does not follow them.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* ICG* CKINVDC*}
unset_dont_use {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}

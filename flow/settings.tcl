# Layout settings

# Floorplan
# The outline is frozen at the size of the first full pass, 2:1 at about 54% utilization.
set die_width 315.36
set die_height 157.68
set core_margin 2.16
set macro_channel 16.0
set east_free 30.0
set stripe_pattern u_stripe_buf.*
set template_pattern u_tmpl.*
set offset_store_orient MY
set signal_layers M2-M7
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Taps
set tap_distance 25
set macro_halo 2.0

# Power grid
set bump_pitch 50.0
set bump_offset 25.0
set bump_pad 16.0

# Scan
set clk_chains 14
set pclk_chains 2
set scan_exclude {*rst_sync.* u_tap.*}
set sync_first_stage *sync.meta*

# Placement
set place_density 0.62

# Spare cells
# A site keeps its cluster where any logic cell lies within reach, and gets a second one between grid points where
# the logic is 1.3 times as dense as the mean.
set spare_pitch_x 24.0
set spare_pitch_y 22.0
set spare_reach 30.0
set spare_min_cells 1
set spare_dense_ratio 1.3

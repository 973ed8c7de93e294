# t2_estimator flow settings

set design_name t2_estimator

# Floorplan
# The core is 265 rows of 3.78 um by 10,622 sites of 0.48 um, which the
# specification derives from the floorplan's measured cell area at 46%.
# The die, 5,121.60 x 1,024.38 um, is five times as long as it is high to
# within the 0.48 um site.
set site_width 0.48
set row_height 3.78
set core_width [expr {10622 * $site_width}]
set core_height [expr {265 * $row_height}]
set die_margin_x 11.52
set die_margin_y 11.34

# Macros: instance, row, west edge from the core's west edge, orientation.
# The bank cluster and the table sit one TopMetal1 strap pitch east of the
# plan's places, near the middle of the derived outline, so that a strap
# still crosses the gap between u_bank1 and the table.
set macro_table {
  u_p1_sample_ram  north 0.0    R0
  u_p1_product_ram south 0.0    MX
  u_bank0          north 1425.6 R0
  u_bank2          south 1425.6 MX
  u_bank1          north 2770.6 R0
  u_bank3          south 2770.6 MX
  u_weight_table   north 3614.6 R0
}
set macro_halo_x 10.08
set macro_halo_y 3.78

# Center column between the bank pairs, which the FFT and estimate pins face
set center_west 2210.08
set center_east 2770.6

# Bank-side register band along each bank's pin edge, kept free of other logic
set bank_band_rows 4
set bank_band_height [expr {$bank_band_rows * $row_height}]
set bank_banks {u_bank0 u_bank1 u_bank2 u_bank3}

# Pins
set pin_layer_vertical Metal4
set pin_layer_horizontal Metal3
set pin_width 0.30
set pin_length 1.00
set west_pin_span {346.0 640.0}

# Power grid
set rail_width 0.44
set strap_width 2.20
set top_strap_pitch 75.60
set top_strap_offset 13.60
set metal5_strap_pitch 37.80
set macro_strap_width 2.20
set macro_strap_pitch 18.90

# Routing
set min_routing_layer Metal2
set max_routing_layer Metal5
set track_pitch_x 0.48
set track_pitch_y 0.42

# Placement
set place_density 0.62

# Placed utilization of the core by cells and macros. The tree, hold buffers
# and repair add about 8 points after placement, and 68% is the most that
# routed clean on four signal layers.
set max_placed_utilization 60.0

# Logic cells allowed in the soft blockages, where the detailed placer can
# spill a few cells over the edge. Registers, buffers and ties are not counted.
set max_blockage_logic_cells 10

# Layout settings of lsa16

# outline
set core_utilization 0.53
set core_aspect 1.5
set core_margin 1.08

# The core was sized at the first synthesis at 16 lanes from 12,185 um2 of cells and 19,966 um2
# of macros at the starting utilization and aspect above, on the site and row grids.
set core_sites 5586
set core_rows 745

# macro columns
set west_strip 60.0
set pair_channel 12.0
set macro_columns channel

# keep-outs around macros
set macro_halo_x 1.08
set macro_halo_y 1.08
set macro_back_gap 0.072

# rows and taps
set tap_distance 25

# pins
set west_pin_layers {M4 M6}
set east_pin_layers {M4 M6}
set north_pin_layers {M5 M7}
set south_pin_layers {M5 M7}
set result_pin_pitch 1.0
set ahb_pin_pitch 0.48
set tap_pin_pitch 1.0

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# power grid
set rail_width 0.018
set m5_width 0.12
set m5_pitch 5.4
set m6_width 0.288
set m6_pitch 5.4
set m8_width 1.6
set m8_pitch 8.0
set m9_width 1.6
set m9_pitch 8.0

# placement
set place_density 0.62

# flops left out of the scan chains
set scan_exempt {u_lsa.u_tap.*}

# Layout repairs read the mbist constraints. They time every functional path as well as the
# BIST inputs of the SRAM wrappers, which the functional mode holds still.
set layout_sdc constraints/lsa16_mbist.sdc

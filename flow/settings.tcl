# floorplan
# The outline is fixed at the RTL freeze, where 48% utilization in a 1.5:1
# core gave these figures. Later cells raise the utilization inside it.
set core_width 175.284
set core_height 262.98
set core_utilization 0.48
set core_aspect_ratio 1.5
set core_margin 2.16
set macro_halo_x 2.16
set macro_halo_y 1.08
set hop_channel 30.0
set pin_layer_side M4
set pin_layer_top M5
set pin_pitch 0.144
set tap_distance 25

# routing
set min_signal_layer M2
set max_signal_layer M7
set min_clock_layer M4

# power grid
set pdn_m7_pitch 10.8
set pdn_bump_pitch 50.0
set pdn_top_strap_width 1.8
set pdn_top_strap_pitch 4.0
set pdn_m8_bundle 3
set pdn_m9_bundle 4

# place
set place_density 0.62
set large_net_pins 1000
set place_padding 1
set detail_padding 0
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

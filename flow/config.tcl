# kit
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set signal_layers {M2 M7}
set clock_layers {M5 M6}
set supply_layers {M8 M9}

# floorplan
set core_width 413.100
set core_height 82.620
set core_margin 2.16
set bank_channel 15.12
set row_min_width 14.0
set macro_y_grid 0.048
set row_halo_x 0.432
set row_halo_y 0.27
set pin_halo 2.16
set stream_pin_span 40.0
set north_pin_pitch 0.48
set south_pin_pitch 0.24

# scan
set scan_chains 16
set scan_flops {DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R}

# power
set rail_width 0.018
set m5_width 0.12
set m5_pitch 5.4
set m5_offset 0.3
set m5_spacing 0.072
set m6_width 0.288
set m6_pitch 21.6
set m7_width 0.288
set m7_pitch 21.6
set m8_width 1.6
set m8_pitch 5.4
set m9_width 1.6
set m9_pitch 15.0
set macro_m5_pitch 2.16
set macro_m5_offset 1.08
set macro_m6_pitch 5.4
set macro_m7_pitch 4.32
set macro_m7_offset 1.08
set macro_grid_halo_y 0.6

# placement
set place_density 0.62
set cell_padding 1
set tie_separation 5.0
set fanout_tree_min 64
set fanout_tree_group 24
set fanout_tree_buffer BUFx6f_ASAP7_75t_R

# timing repair
set repair_corners {SS FF}
set setup_margin 0
set repair_tns 100
set repair_tns_after_tree 50
set repair_iterations_after_tree 1500
set repair_max_utilisation 75
set slvt_share_max 28.0

# Routing took 50 ps of setup from the placed block (run 15), so the repair after the tree keeps
# 40 ps. Its hold margin of 25 ps put 16,341 scan and data endpoints under it and spent a buffer
# budget of 10% of the instances (run 17), so it keeps 10 ps with a budget of 20%. The budget counts
# instances, and the specification's limit of 10% of the standard-cell area, which the hold report
# judges, is reached only at about three times as many small buffers. The eco on the extracted
# block keeps a smaller hold margin. The repair on the global routes keeps 10 ps of setup, about
# what the extraction took from them in run 17. The eco's setup repair keeps 5 ps: with no margin
# it left run 21 at +0.27 ps in its own estimate and +0.03 ps at sign-off, since the nets that it
# changes count as wire-free until the final extraction.
set tree_setup_margin 40
set tree_hold_margin 10
set hold_buffer_percent 20
set route_setup_margin 10
set route_hold_margin 10
set eco_hold_margin 8
set eco_setup_margin 5

# clock tree
# The SRAM clock pins are joined ahead of the flops by each shape's modelled internal clock
# latency, an estimate, since the views give no internal clock. It counts one internal driver
# (25 ps) and a spine from the clock pin to the far corner of the array at 0.5 ps a micron:
# 40.1 um for the 128x64 register file, 34.0 um for the 64x64 and 20.5 um for the 64x28 SRAM.
set macro_clock_latency {fakeregfile_128x64 45.0 fakeregfile_64x64 42.0 fakeram7_64x28 35.0}
set clock_gate ICGx4_ASAP7_75t_R
# In run 17 the nine flop clock pins over the slew limit lay behind gates of 8 to 15 flops spread
# over up to 22 x 38 um, so a gate copy now drives at most 16 flops within 16 um.
set clock_gate_flops 16
set clock_gate_span 16.0
set clock_gate_large ICGx8DC_ASAP7_75t_R
set clock_leaf_buffer BUFx4f_ASAP7_75t_L
set clock_leaf_flops 24
set clock_leaf_span 24.0
set clock_leaf_large BUFx6f_ASAP7_75t_L
set clock_leaf_load 10.0
set clock_tree_fanouts {1 2 2 8 8}
# The seven buffers of the top three levels are SLVT, which takes about 20 ps off the
# insertion at SS. They are common to every sink, so the spread does not change.
set clock_tree_buffers {BUFx24_ASAP7_75t_SL BUFx24_ASAP7_75t_SL BUFx24_ASAP7_75t_SL BUFx24_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# routing
set clock_route_layers {M4 M7}
set route_adjustment 0.25
set route_layer_adjustments {M2 0.5 M3 0.35}
set route_congestion_iterations 50
set route_end_iteration 24

# finish
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# stages after the tree, and after routing
set clocked_stages {cts scan postcts global_route route eco final}
set routed_stages {route eco final}

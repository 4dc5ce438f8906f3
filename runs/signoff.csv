name,figure,value
goppingen_msd,bench_bin_rate_ratio,0.987
goppingen_msd,bench_cycles,8839
goppingen_msd,bench_handoff_fixed_cycles,7
goppingen_msd,cell_area_um2,18164.7
goppingen_msd,core_area_um2,34130.3
goppingen_msd,die_area_um2,36290.5
goppingen_msd,die_aspect_ratio,4.80124
goppingen_msd,excepted_endpoints,4
goppingen_msd,exceptions,5
goppingen_msd,hold_slack_ns,0.004896
goppingen_msd,max_delays_ns,6.11111
goppingen_msd,period_ns,1.1111
goppingen_msd,power_mw,122.206
goppingen_msd,setup_slack_ns,0.001105
goppingen_msd,synth_cells,106770
goppingen_msd,timed_endpoints,124886
goppingen_msd,wire_length_um,733224
goppingen_msd_bcw,bench_bin_rate_ratio,0.9934
goppingen_msd_bcw,bench_cycles,6806
goppingen_msd_bcw,bench_handoff_fixed_cycles,7
goppingen_msd_bcw,cell_area_um2,17160.5
goppingen_msd_bcw,core_area_um2,34130.3
goppingen_msd_bcw,die_area_um2,36290.5
goppingen_msd_bcw,excepted_endpoints,4
goppingen_msd_bcw,exceptions,5
goppingen_msd_bcw,hold_slack_ns,5.1e-05
goppingen_msd_bcw,max_delays_ns,6.11111
goppingen_msd_bcw,period_ns,1.1111
goppingen_msd_bcw,power_mw,122.045
goppingen_msd_bcw,setup_slack_ns,0.00209
goppingen_msd_bcw,synth_cells,98418
goppingen_msd_bcw,timed_endpoints,118076
goppingen_msd_bcw,wire_length_um,750141

source [file dirname [info script]]/common.tcl
load_stage postcts $repair_corners
set block [ord::get_db_block]
set reports $build/global_route/reports
file mkdir $reports

read_clocked_constraints func $reports/sdc_func.log
set_parasitic_estimates

# global routing
set_route_layers
global_route -congestion_iterations $route_congestion_iterations -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
puts "before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# repair on the global routes
# The placement estimate read 110 ps more setup slack than the extracted block (run 17: -19.7 ps
# after the tree, -129.6 ps extracted), while the global routes came within 9 ps of it (-121.0 ps).
# So the repairs after the tree run again here on the global routes, and the eco on the routed
# block starts close to its goal. Each round ends with the changed nets routed again.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route_setup_margin -repair_tns $repair_tns_after_tree -max_utilization $repair_max_utilisation \
  -skip_buffering -skip_gate_cloning -max_iterations $repair_iterations_after_tree -verbose
repair_hold $route_hold_margin
puts "after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# hold in shift
read_constraints constraints/shift.sdc $reports/sdc_shift.log
repair_hold $route_hold_margin
check_slvt_share
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_timing.rpt

# antennas
check_antennas -report_file $reports/antennas_before.txt
repair_antennas -iterations 3
check_antennas -report_file $reports/antennas.txt

# checks
check_placement -verbose
connect_supplies
check_supplies
check_macros

save_stage global_route

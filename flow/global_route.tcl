source [file dirname [info script]]/common.tcl
load_stage postcts
set block [ord::get_db_block]
set reports $build/global_route/reports
file mkdir $reports

read_clocked_constraints func $reports/sdc_func.log
set_parasitic_estimates

# global routing
set_route_layers
global_route -congestion_iterations $route_congestion_iterations -congestion_report_file $reports/congestion.rpt -verbose

# antennas
check_antennas -report_file $reports/antennas_before.txt
repair_antennas -iterations 3
check_antennas -report_file $reports/antennas.txt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# checks
check_placement -verbose
connect_supplies
check_supplies
check_macros

save_stage global_route

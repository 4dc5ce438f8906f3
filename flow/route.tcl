source [file dirname [info script]]/common.tcl
load_stage global_route $repair_corners
set block [ord::get_db_block]
set reports $build/route/reports
file mkdir $reports

# global route again
# The eco below reroutes incrementally in this session, which needs the global router's own
# state, so the repaired placement is routed globally again here.
set_route_layers
global_route -congestion_iterations $route_congestion_iterations

# detailed routing
detailed_route -output_drc $reports/drc.rpt -droute_end_iter $route_end_iteration -verbose 1

# antennas after routing
check_antennas -report_file $reports/antennas.txt

save_stage route

# eco
# The repair of the routed block runs in the router's own session, so that the second detailed
# route is incremental. In a new session on the routed database the router diverged in three
# tries, with 327,947 to 1,135,120 violations in its first iteration (run records, Closure).
source [file dirname [info script]]/eco.tcl

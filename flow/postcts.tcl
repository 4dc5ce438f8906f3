source [file dirname [info script]]/common.tcl
load_stage scan $repair_corners
set block [ord::get_db_block]
set reports $build/postcts/reports
file mkdir $reports

read_clocked_constraints func $reports/sdc_func.log
set_parasitic_estimates
estimate_parasitics -placement

# setup at the slow corner, hold at both
# With the tree in place a single buffering move on a clock-gate enable ran for minutes, so
# the setup repair here only sizes, swaps Vt and swaps pins, within a bounded number of moves.
# The repair passes over nets held by case analysis, so scan_en is freed for the design repair.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $tree_setup_margin -repair_tns $repair_tns_after_tree -max_utilization $repair_max_utilisation \
  -skip_buffering -skip_gate_cloning -max_iterations $repair_iterations_after_tree -verbose
repair_hold $tree_hold_margin

# hold in shift
# Case analysis turns the scan paths off in the functional mode, so their hold is repaired
# with the shift constraints read over it.
read_constraints constraints/shift.sdc $reports/sdc_shift.log
repair_hold $tree_hold_margin
check_slvt_share

# legalise
detailed_placement
optimize_mirroring
check_placement -verbose

# checks
connect_supplies
check_supplies
check_macros

save_stage postcts
report_design_area

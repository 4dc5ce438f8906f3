source [file dirname [info script]]/common.tcl
load_stage scan $repair_corners
set block [ord::get_db_block]
set reports $build/postcts/reports
file mkdir $reports

read_clocked_constraints func $reports/sdc_func.log
set_parasitic_estimates
estimate_parasitics -placement

# The hold repair stops with RSZ-0060 once its buffer budget is spent. The flow goes on with the
# misses that are left, which the timing reports and sign-off then show.
# The configuration's margin of 25 ps put 16,341 scan and data endpoints under it and spent the
# budget of 10% of the instances on them (run 17), so this repair keeps 10 ps with a budget of 20%.
# The specification's limit of 10% of the standard-cell area is held by the hold report, and the
# small hold buffers reach it only at about three times this count. The eco repairs the rest.
set hold_margin_after_tree 10
set hold_budget_after_tree 20
proc repair_hold {} {
  global hold_margin_after_tree hold_budget_after_tree repair_max_utilisation
  if {[catch {repair_timing -hold -hold_margin $hold_margin_after_tree -max_buffer_percent $hold_budget_after_tree \
                -max_utilization $repair_max_utilisation} message]} {
    if {![string match *RSZ-0060* $message]} {
      fail $message
    }
    puts "FLOW-WARNING: hold repair stopped at its buffer budget, worst hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
  }
}

# setup at the slow corner, hold at both
# With the tree in place a single buffering move on a clock-gate enable ran for minutes, so
# the setup repair here only sizes, swaps Vt and swaps pins, within a bounded number of moves.
# The repair passes over nets held by case analysis, so scan_en is freed for the design repair.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $tree_setup_margin -repair_tns $repair_tns_after_tree -max_utilization $repair_max_utilisation \
  -skip_buffering -skip_gate_cloning -max_iterations $repair_iterations_after_tree -verbose
repair_hold

# hold in shift
# Case analysis turns the scan paths off in the functional mode, so their hold is repaired
# with the shift constraints read over it.
read_constraints constraints/shift.sdc $reports/sdc_shift.log
repair_hold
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

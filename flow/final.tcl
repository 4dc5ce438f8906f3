source [file dirname [info script]]/common.tcl
load_stage eco $repair_corners
set block [ord::get_db_block]
set reports $build/final/reports
file mkdir $reports

# setup on the routed eco
# The eco's repair judges the nets that it changes without wires (EST-0027), so its figures are
# optimistic: in run 41 it reported +5.2 ps of setup at SS, and the extraction of the routed eco
# read -15.9 ps. The routed eco is extracted here, and each data cell on a path under the eco's
# setup margin is swapped to a faster Vt (flow/eco_vt.tcl), which changes no wire. The extraction
# runs in a session of its own (flow/extract.tcl), since it rewrites the wires that it reads.
source [file dirname [info script]]/eco_vt.tcl
read_clocked_constraints func $reports/sdc_func.log
set_parasitic_estimates
estimate_parasitics -placement
set spef $reports/routed.spef
set env(SPEF) $spef
set env(STAGE) eco
file delete $spef
exec openroad -no_init -no_splash -threads [ord::thread_count] -exit [file dirname [info script]]/extract.tcl \
  >@ stdout 2>@ stderr
if {![file exists $spef]} {
  fail "final: the extraction wrote no $spef"
}
foreach corner $repair_corners {
  read_spef -corner $corner $spef
}
puts "routed eco"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "Vt swaps after routing: [swap_vt_on_paths $eco_setup_margin 8]"
puts "after the Vt swaps"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 100 -endpoint_path_count 1 -digits 2 -format end > $reports/worst_routed.txt
report_checks -path_delay min -group_path_count 100 -endpoint_path_count 1 -digits 2 -format end > $reports/worst_hold_routed.txt
check_slvt_share

# fill
# Filler cells carry only the rails, so they go in after routing. Decap cells are left out,
# because their M1 could break spacing to the routed wires.
filler_placement $fill_cells
check_placement -verbose
connect_supplies
check_supplies

# net names
# A Verilog module has one name space for nets and instances, and the flow's own buffers were
# given the same name as the net they drive (fanout_tree_N, macro_fanoutN). Such a net takes a
# _net suffix, so that the written netlist can be read back.
set instance_names [dict create]
foreach inst [$block getInsts] {
  dict set instance_names [$inst getName] 1
}
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $instance_names $name]} continue
  set new_name ${name}_net
  while {[$block findNet $new_name] ne "NULL" || [dict exists $instance_names $new_name]} {
    append new_name _
  }
  $net rename $new_name
  incr renamed
}
puts "nets renamed apart from instances: $renamed"

save_stage final
write_verilog $build/final/$design.v
